Integration notes
=================

The unit is delivered as one hard block, ``rst_unit``, with seven ``rst_slice`` partitions inside. Chip integration
sees only the top's ports, which the interface document lists.

Clock and reset
---------------

- One clock, ``clk``, at 909 ps. The pin is on the west edge at the height of the central channel. The unit's
  registers, the slices' included, are clocked 425.6 to 493.1 ps after that pin at SS and 264.3 to 322.9 ps at FF
  (run r48 on a4f631e, flat clock report of the hand-off), within the specification's 595 ps. The unit's Liberty
  views state it as ``min_clock_tree_path`` and ``max_clock_tree_path`` (426 to 493 ps at SS and 264 to 323 ps at
  FF, at the sharpest clock slew).
- ``rst_n`` is synchronous and active low, with a 455 ps input budget. The memory side that answers ``mreq`` must be
  reset together with the unit, so that no fill answers a request made before the reset.
- ``in_ready`` is sampled high no later than eight edges after the reset ends (``F + 8`` in the interface document,
  Reset). No port takes a transfer before then.
- At power-up ``rst_n`` must be sampled low for at least three edges, and the first of them is ``R`` (interface
  document, Reset). After that a pulse of any length is legal. The unit holds its own reset for at least three cycles,
  because the slices clear their input queues two cycles after the top.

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

- Outline 607.392 x 299.700 um, 2.03:1. Pins: ``clk``, ``rst_n``, ``in_*`` and ``scan_*`` on the west edge, ``mreq_*`` and
  ``fill_*`` on the north edge over the west strip, ``res_*`` on the east edge in slice order from the south.
- Signals use M1 to M7. A third of the M7 tracks over the whole unit (16 of every 48, 3,155 of 9,491 in run r48) are reserved
  for the GPU top. The unit keeps off them with a blockage of M7's least width along each, and its LEF leaves them
  free, with M7 obstructed only over the runs of free tracks. A wire of the GPU top on a reserved track may stand at
  M7's least spacing from the unit's wires on the free track beside it. M8 and M9 carry power, with the unit's supply
  pins on M9.
- The memories are the kit's ``fakeram_256x128`` and ``fakeregfile_64x64``, which have one typical timing view and no
  layout. Timing that rests on them carries a 10% derate, and they are black boxes in DRC and LVS.

Test
----

``scan_en`` high shifts 32 chains: chains 0 to 3 in the top and chains 4+4s to 7+4s in slice s. The scan cells have only
an inverted output, so a chain may invert. The hand-off lists each level's chain order and inversion, traced on the
routed layout. Mode ``shift`` is timed at 10 ns.

Views
-----

``make signoff`` rebuilds every level from a clean checkout to GDS and runs the sign-off. ``make handoff`` collects the
hand-off views in ``build/handoff``, with a manifest of checksums; they are built, never committed:

- ``rst_unit.gds`` (the routed slices inside), ``rst_unit.lef``, ``rst_unit_ss.lib``, ``rst_unit_tt.lib`` and
  ``rst_unit_ff.lib`` (mode ``func``, each written in a session with that corner alone, from constraints without
  driving cells), ``rst_unit.v``, ``rst_unit.spef``, and ``rst_unit_func.sdc`` and ``rst_unit_shift.sdc`` as the routed
  unit reads them (port budgets against a named register's clock pin at the mean arrival);
- the slice's ``rst_slice.gds``, ``rst_slice.lef``, one Liberty view and one latency report a corner, its budgets as
  ``rst_slice_func.sdc`` and ``rst_slice_shift.sdc``, ``rst_slice.v`` and ``rst_slice.spef``, which the unit's netlist
  and SPEF instantiate seven times;
- each level's scan chains and the flat clock report at SS and FF.

The hand-off notes list every view with its corner, mode and purpose, and the limits that go with them.
