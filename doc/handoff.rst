Hand-off notes
==============

The unit is handed over as one hard block, ``rst_unit``, with its seven routed ``rst_slice`` partitions inside. The
slice goes along with its own abstract and the budgets it was closed to, so that a team that builds a new top around
it can time the slice's pins from the hand-off alone. ``make handoff`` builds every view from a clean checkout into
``build/handoff``, checks it and writes ``MANIFEST.sha256`` with the SHA-256 sum of every other file in the folder.
The views are built, never committed.

Views of the unit
-----------------

The Liberty views are written one corner a session from the constraints without driving cells, so that neither the
slow corner's clock-to-output nor the clock port's driver enters another corner's arcs.

==============================  ===========  ===========  ==========================================================
View                            Corner       Mode         Purpose
==============================  ===========  ===========  ==========================================================
``rst_unit.gds``                ..           ..           Routed unit with the seven routed slices and the kit's
                                                          cells merged in. The memories are empty cells.
``rst_unit.lef``                ..           ..           Outline 607.392 x 299.700 um, pins, and obstructions on M1
                                                          to M9 over the whole outline, except on the reserved M7
                                                          tracks (below).
``rst_unit_ss.lib``             SS           ``func``     Timing view. The clock pin states the flat insertion delay
                                                          as ``min_clock_tree_path`` and ``max_clock_tree_path``.
``rst_unit_tt.lib``             TT           ``func``     As above.
``rst_unit_ff.lib``             FF           ``func``     As above.
``rst_unit_func.sdc``           ..           ``func``     Constraints as the routed unit reads them. Port budgets
                                                          count from a named register clock pin at the mean arrival.
``rst_unit_shift.sdc``          ..           ``shift``    As above, at 10 ns with ``scan_en`` held at 1.
``rst_unit.v``                  ..           ..           Routed netlist without taps and fillers. It instantiates
                                                          ``rst_slice`` seven times.
``rst_unit.spef``               ..           ..           Extracted parasitics of the top. One set of rules serves
                                                          every corner.
``rst_unit_scan_chains.txt``    ..           ``shift``    Order and inversion of all 32 chains, every flop of the
                                                          unit (below).
``rst_unit_clocks.txt``         SS, FF       ..           Flat clock report (below).
==============================  ===========  ===========  ==========================================================

The chip reserves a third of the M7 tracks over the unit, 16 of every 48 (3,155 of 9,491 in run r48). The routed unit keeps a
blockage of M7's least width on each of them. In the LEF, M7 is obstructed by one rectangle over each run of free
tracks, from the outer edge of its first track's wire to that of its last, with ``DESIGNRULEWIDTH`` set to M7's least
width. A chip wire on a reserved track can therefore stand at M7's least spacing from the unit's wires beside it, and
the wide-wire spacing of the layer does not apply to the obstruction.

Views of the slice
------------------

==============================  ===========  ===========  ==========================================================
View                            Corner       Mode         Purpose
==============================  ===========  ===========  ==========================================================
``rst_slice.gds``               ..           ..           Routed slice, as merged into the unit's GDS.
``rst_slice.lef``               ..           ..           Outline 133.488 x 139.050 um, pins on M5, and obstructions
                                                          on M1 to M5 over the whole outline.
``rst_slice_ss.lib``            SS           ``flow``     Timing view, with the clock-port latency as
                                                          ``min_clock_tree_path`` and ``max_clock_tree_path``.
``rst_slice_tt.lib``            TT           ``flow``     As above.
``rst_slice_ff.lib``            FF           ``flow``     As above.
``rst_slice_ss.latency.rpt``    SS           ``flow``     Earliest and latest register clock arrival from ``clk``,
                                                          with the constraints' derates.
``rst_slice_tt.latency.rpt``    TT           ``flow``     As above.
``rst_slice_ff.latency.rpt``    FF           ``flow``     As above.
``rst_slice_func.sdc``          ..           ``func``     The slice's budgets as it was closed to them.
``rst_slice_shift.sdc``         ..           ``shift``    As above, at 10 ns.
``rst_slice.v``                 ..           ..           Routed netlist without taps and fillers.
``rst_slice.spef``              ..           ..           Extracted parasitics of the slice. The unit's netlist takes
                                                          them for each of its seven instances.
``rst_slice_scan_chains.txt``   ..           ``shift``    Order and inversion of the slice's four chains.
==============================  ===========  ===========  ==========================================================

The slice's Liberty views are written in mode ``flow``, which leaves ``scan_en`` free. They hold the functional arcs
and the shift arcs together, as the top's layout needs them.

The slice's budgets count from the mean clock arrival at its registers. The written constraints name the register
whose clock pin is nearest that mean as every port's reference pin, so they need none of this project's scripts. The
latency reports and the Liberty clock paths give the earliest and latest register arrival from the slice's ``clk``
pin at each corner, between which that mean lies. The derivation of the budgets is in the implementation plan (Slice
port budgets). The constraints keep the driving cell on every input (``BUFx4_ASAP7_75t_L``) and the 5 fF load on
every output, as the slice was closed.

Flat clock report
-----------------

The report times the routed netlists of both levels flat, each slice instance on the slice's parasitics, once with
the slow and once with the fast cell views, without derates. For every slice, for the top's own registers and for the
whole unit it gives the number of clock sinks (register and memory clock pins), the earliest and latest rising arrival
from the unit's ``clk`` pin, the same from the slice's own ``clk`` pin, and the skew. The slice's own figures count from
the driver of the top's net into the slice's pin, so the top's last wire counts against the slice.

Each row is judged against the specification's limits: 350 ps from a slice's clock port, 595 ps from the unit's clock
pin, 80 ps of skew within a slice or the top, and 100 ps of skew flat. The report names the commit that made it (with a
note where the work tree held uncommitted changes) and the run, which ``make handoff HANDOFF_RUN=name`` sets.

Scan chains
-----------

Each chain file has one line a flop, in shift order from ``scan_in``: the chain, the position from 0, the instance
name without escapes, and 1 where the flop's ``QN`` shows the chain's scan input inverted. A line
``# end chain`` closes each chain with its length and the inversion at its ``scan_out``. The unit's file lists chains 0
to 3 through the top's flops and chains 4 to 31 through the slices, with each slice flop named as the slice instance
and the flop (``slices[2].u_slice/slice_number[2]$_DFF_P_``). A line ``# chain N runs through`` names the slice instance
and the slice's scan input on each of those chains.

The order is traced on each level's routed database, from ``scan_in`` through buffers and inverters to the next scan
input, up to ``scan_out``. The trace must find exactly one way on at each step, and the flops it finds must equal the
order that placement stitched, flop for flop and with the same inversions, or the hand-off stops.

Checks of the hand-off
----------------------

``make handoff`` stops, naming the view, when a view is missing or empty, when a Liberty view lacks
``min_clock_tree_path`` or ``max_clock_tree_path``, when written constraints still source a script or define no clock,
or when the unit's LEF leaves no M7 track free. The earlier hand-off folder is removed first, so that a failed run
leaves none behind. With the slice's ``func`` constraints emptied it ends as follows:

::

    handoff: view rst_slice_func.sdc is empty (build/rst_slice/abstract/rst_slice_func.sdc)
    make: *** [mk/handoff.mk:90: handoff] Error 1

The clock report fails when a log of the clock check is missing, holds no verdict, or lacks a row for a slice, the top
or the whole unit, when a figure does not parse or is not positive, and when a figure is over its limit.

Provenance
----------

Every view of a hand-off comes from one build. The current hand-off was built by run r48 on commit a4f631e
(``make handoff HANDOFF_RUN=r48`` after the unit's whole run, in the clone of r47 and r48), and its clock report names
both. Its 25 files passed every check above. The clock report read, at SS, 425.6 to 493.1 ps from the unit's pin with
67.5 ps of flat skew, 231.7 to 238.7 ps from each slice's own pin with 44.0 to 44.7 ps of skew, and 51.4 ps of skew
among the top's registers. At FF it read 264.3 to 322.9 ps with 58.6 ps flat, 139.2 to 144.2 ps from each slice's pin
with 28.6 to 29.2 ps, and 47.5 ps among the top's registers.

Known limits
------------

- The memories (``fakeram_256x128`` and ``fakeregfile_64x64``) have one typical timing view, which stands in at every
  corner with a 10% derate, twice the cells'. Every figure that rests on them is an estimate.
- The memories have no layout. They are empty cells in both GDS files and black boxes in DRC and LVS.
- The unit is not signed off. Its whole sign-off run ends SIGNOFF OPEN on the drop analysis alone, which the sign-off
  configuration lists as the tool item ``rst_unit:ir``. That analysis draws each slice's whole current at one node at
  the slice's centre and reads 2.86% on VDD and 3.01% on VSS there, against the top's 1.5% (run r48). The flat drop
  analysis stands in for it, with every slice's supply wires, cells and memories in place. It reads 0.67% and 0.50% at
  the top's cells and 0.34% at the slices' pins, within the top's 1.5%, and at most 2.40% and 2.66% at any cell or
  memory of a slice, within the rail's 3% (run r48). The slice is signed off (run r47).
- Two mutants survive the bench. The ray table's register-file write clock inverted survives at both levels, and a
  slice's registered reset stuck released in its queue head's ray-write condition survives at the unit. The slice
  kills 29 of 30 mutants (20 of 20 in control logic), the unit 29 of 30 (19 of 20). No legal port sequence shows
  either survivor, as traced in run r35 (The registered reset in the ray-write condition, The register file's write
  clock).
- The unit's Liberty views are in mode ``func`` only. Shift timing at the unit's pins is in ``rst_unit_shift.sdc``.
- The unit's own latency reports are left out, because they count each slice's ``clk`` pin as a sink. The flat clock
  report gives the unit's figures.
- The scan shift simulation is not part of ``make handoff``. We ran it once on each routed level with the traced
  files of that build, and every chain shifted with the listed lengths and inversions. At the unit it read chains 0
  to 3 from the unit's file and the slices' chains from the slice's file, so the unit's flat listing of chains 4 to
  31 was checked through the slice's file and the slices' places on the chains, not line by line.
