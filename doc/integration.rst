Integration notes
=================

The unit is delivered as one hard block, ``rst_unit``, with seven ``rst_slice`` partitions inside. Chip integration
sees only the top's ports, which the interface document lists.

Clock and reset
---------------

- One clock, ``clk``, at 909 ps. The pin is on the west edge at the height of the central channel. The unit's own
  insertion delay is planned at about 550 ps from that pin, within the specification's 595 ps.
- ``rst_n`` is synchronous and active low, with a 455 ps input budget. The memory side that answers ``mreq`` must be
  reset together with the unit, so that no fill answers a request made before the reset.
- ``in_ready`` rises within eight cycles after ``rst_n`` is released. No port takes a transfer before then.

Port budgets
------------

The unit meets these budgets, counted from the mean clock arrival at its registers. Every port has a minimum delay of 0
for hold, a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

==============  ===========  ============
Ports           Input (ps)   Output (ps)
==============  ===========  ============
``in_*``        410          410
``fill_*``      455          ..
``mreq_*``      455          455
``res_*``       365          365
``rst_n``       455          ..
``scan_*``      40%          40%
==============  ===========  ============

Physical
--------

- Outline about 626 x 308 um, 2:1. Pins: ``clk``, ``rst_n``, ``in_*`` and ``scan_*`` on the west edge, ``mreq_*`` and
  ``fill_*`` on the north edge over the west strip, ``res_*`` on the east edge in slice order from the south.
- Signals use M1 to M7. A third of the M7 tracks over the whole unit are blocked for the GPU top, and the unit's LEF
  carries those blockages as obstructions. M8 and M9 carry power, with the unit's supply pins on M9.
- The memories are the kit's ``fakeram_256x128`` and ``fakeregfile_64x64``, which have one typical timing view and no
  layout. Timing that rests on them carries a 10% derate, and they are black boxes in DRC and LVS.

Test
----

``scan_en`` high shifts 32 chains: chains 0 to 3 in the top and chains 4+4s to 7+4s in slice s. The scan cells have only
an inverted output, so a chain may invert. The layout flow writes each level's chain order and inversion in
``build/<level>/scan_chains.txt``. Mode ``shift`` is timed at 10 ns.

Views
-----

``make signoff`` rebuilds every level from a clean checkout to GDS and runs the sign-off. The slice's abstract (LEF and
one Liberty view a corner, each written in a session of its own from constraints without driving cells) carries its
clock-port latency and port budgets. The hand-off views of the unit (GDS, LEF, Liberty, netlist, SPEF, SDC) are built
under ``build/rst_unit`` and are not committed.
