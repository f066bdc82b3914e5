Runs r47 and r48: both levels after the miss-queue replay
=========================================================

Cause and fix
-------------

A slice's issue control asked the miss queue for one free entry for every lookup in flight, whether the lookup went on
to hit or not. With seven entries held by misses whose fills memory kept back, an all-hit leaf test issued one vertex
every other cycle, and with all eight held no lookup issued until a fill freed an entry. Commit a190c6a issues a lookup
whenever the transform moves and the cache port is free. A lookup that misses while every entry is taken is replayed:
it is not recorded, the lookup issued behind it in that cycle is cancelled (a leaf whose first vertex that was stays at
the head of the input queue, and no credit returns), the sequencer is set back to the missed vertex from the access
stage's tags, and it issues that vertex again once an entry is free. A ray write also waits while a lookup of its slot
is in the access stage, so that a replayed vertex reads the same ray.

The bench's ``test=latency`` (seed 7) now ends with three held-miss phases: memory keeps back the fills of seven, then
eight misses of one ray, and after 40 idle edges a leaf test of three triangles of hits must give vertex ``k`` at
exactly ``E + 13 + k``. The third phase sends a further miss with the queue full, whose request must wait for the
release. On the RTL before the change (5a6e211) the run fails: with seven entries held the vertices came at ``E + 13``,
``E + 15``, ... ``E + 29``, and with eight none came. On a190c6a it passes, and the other runs' cycle counts are
unchanged. The pipeline model reproduces the old rule as C6 (``pipeline_room_reserved``); ``make model`` gives all 17
runs their expected results.

Layout
------

Both levels were built again from synthesis with the flow unchanged. On this machine the RTL before the change rebuilt
to the layouts of r44 and r45c bit for bit (GDS SHA-256 ``25e74e5b...`` and ``312b82e5...``), which gives the left
column. The working build and the release clone built the same GDS from a4f631e (slice ``15752377...``, unit
``1257e7ba...``).

==========================================  ======================  ======================
Figure                                      Before (r44, r45c)      After (r47, r48)
==========================================  ======================  ======================
Slice cells / cell area                     38,904 / 5,871.4 um2    38,958 / 5,909.1 um2
Slice setup at SS / hold at FF, flow        +24.8 / +11.4 ps        +9.0 / +11.2 ps
Slice setup / hold, sign-off                +27.9 / +11.1 ps        +22.0 ps / +6.1 ps
Top cells / cell area                       46,699 / 6,219.1 um2    45,056 / 6,149.2 um2
Top setup at SS / hold at FF, flow          +21.6 / +13.0 ps        +19.5 / +13.3 ps
Unit setup / hold, sign-off                 +28.2 / +12.9 ps        +19.5 ps / +12.8 ps
Router markers                              0 / 0                   0 / 0
Bus nets held to M6 and M7, routed          93                      33
Nets given a halfway slew buffer            1                       0
Flat setup at SS, func                      +22.36 ps               +15.13 ps
Flat hold at FF, top / slices               +11.92 / +11.41 ps      +13.30 / +11.18 ps
Hold buffers, flat share                    7.30%                   7.53%
SLVT share of the top's cells               20.9%                   24.1%
Flat insertion / flat skew at SS            486.1 / 75.6 ps         493.1 / 67.5 ps
Skew of the slices in the unit at SS        37.3 to 39.2 ps         44.0 to 44.7 ps
==========================================  ======================  ======================

The slice's flow ends 15.8 ps lower at SS on the result port. Its worst paths run from the result buffer's registers,
clocked 23 ps after the register that the port budget refers to, through the hold buffers that the port's -35 ps
bound asks for, to ``res_data``. Sign-off reads the slice at +22.0 ps and its worst hold at +6.1 ps, on
``fill_data[55]`` into its boundary register, which the fill's clock gate clocks 19 ps after the reference register.
Both are met, and the flat timing of the unit, which sees the real clock arrivals at the top's registers, holds
+11.18 ps inside every slice.

At the top the rule of ``flow/bus_nets.tcl`` chose 844 bus nets before repair and 29 after it, and 33 carry it at the
routed stage, none off M6 and M7 (``report_net_routing``). Of the 323 other signal nets with over 150 um of wire,
79.9% of the wire is on M6 and M7. Eight segments of the fill bus run 109 to 142 um on M2 and M4 in the central
channel, each between neighbouring columns of slices, so the rule leaves them. No pin came within 10% of its slew
limit after routing, so the route stage's halfway slew buffer step inserted nothing.

The slice (r47)
---------------

``make signoff-start signoff-slice SIGNOFF_ARGS=--record`` ran on a clean clone of a4f631e with an empty build folder.
The flow built the slice in 115 s, and ``signoff run -j 4 signoff/rst_slice.toml --record`` ended SIGNOFF PASS, the RTL
check's comparison again the longest:

::

    PASS  ir           2 of 2 items passed, 2390 s
    PASS  drc          3 of 3 items passed, 2454 s
    PASS  gatesim      24 of 24 items passed, 2496 s
    PASS  mutants      2 of 2 items passed, 2563 s
    PASS  rtl          7 of 7 items passed, 6410 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=28882 die_area_um2=18562 core_area_um2=17977 cell_area_um2=5909.1 wire_length_um=2.3876e+05 power_mw=48.103 period_ns=0.909 setup_slack_ns=0.022032 hold_slack_ns=0.006101 timed_endpoints=33196 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rst_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Drop 0.56% on VDD and 1.20% on VSS (limit 1.5%), 48.10 mW, die 18,562 um2 against the goal of 18,600, coverage 99.4% of
lines and 99.3% of branches, 29 of 30 and 20 of 20 mutants caught; the survivor is the ray table's write clock
inverted, as before. ``--record`` renewed the slice's rows of ``runs/signoff.csv``. The own checks followed in the same
make and all passed:

::

    OWN PASS floorplan-rst_slice      25 items
    OWN PASS scan-rst_slice           4 chains, 7956 flops each on one chain in place
    OWN PASS reset-x-rst_slice        every control output known from edge 2 on
    OWN PASS vt-rst_slice             SLVT 3.8% of 38958 cells, limit 35%
    OWN PASS hold-buffers-rst_slice   7434 hold buffers, 8.06% of standard-cell area, limit under 10%
    OWN PASS clocks-rst_slice         insertion delay 226.3 ps (limit 350), skew 36.7 ps (limit 80)
    OWN PASS flat-timing-rst_slice    func SS setup +15.13 ps, func FF hold +6.44 ps, shift FF hold +7.41 ps

The unit (r48)
--------------

``make signoff-unit SIGNOFF_ARGS=--record`` was started in the same clone while the slice's run went on, with the
unit's processes marked first for the kernel's out-of-memory choice. The first start was stopped by a memory watch
when the two runs together reached 44 GB. The second was stopped by the kernel after the unit's grid check, and its
make went on to the unit's own checks. A third, at four jobs, was stopped by hand once the slice's run had ended. The unit's whole run that counts is ``signoff run -j 8 signoff/rst_unit.toml --record`` in that clone,
started after r47 had passed (05:33 to 06:25 by the machine's clock):

::

    PASS  mutants      2 of 2 items passed, 2753 s
    PASS  routing      6 of 6 items passed, 2874 s
    PASS  drc          3 of 3 items passed, 3146 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  ir           0 of 2 items passed, 1877 s
            fail drop/VDD: 2.8569 % (at most 1.5), 20 mV at slices[5].u_slice (243.856, 229.095) [open: tool: ...]
            fail drop/VSS: 3.0116 % (at most 1.5), 21.1 mV at slices[5].u_slice (243.568, 229.093) [open: tool: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=28917 die_area_um2=1.8204e+05 core_area_um2=1.8008e+05 cell_area_um2=6149.2 wire_length_um=9.6946e+05 power_mw=355.38 period_ns=0.909 setup_slack_ns=0.019473 hold_slack_ns=0.012842 timed_endpoints=34284 exceptions=2 excepted_endpoints=0 vertices_per_slice_cycle=1
    SIGNOFF OPEN rst_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` read r47 as PASS on the same GDS and RTL, and the die-area goal passed at 182,035 um2 against 182,700 (the
outline is 607.392 x 299.700 um, since the slice's outline follows its cell area and is now 133.488 um wide). The
unit draws 355.4 mW. Coverage reads 99.7% of lines and 99.6% of branches, and the mutants 29 of 30 (19 of 20 in
control logic).

The drop analysis is the pending tool item ``rst_unit:ir`` and read 2.86% and 3.01% at slice 5's centre node, as in
every run since r23. Its pending row now names this run. The two surviving mutants are those listed in the README.

The unit's own checks ran in the same clone on the same layout. Floorplan, scan, reset-x, Vt, hold buffers, clocks and
flat timing ran in the make of the second start, which went on to them when its sign-off step was stopped; the flat
drop ran alone (``make own-check-flat-ir``) once the whole run had measured the unit's power:

::

    OWN PASS floorplan-rst_unit       32 items
    OWN PASS scan-rst_unit            32 chains, 6908 flops each on one chain in place
    OWN PASS reset-x-rst_unit         every control output known from edge 2 on
    OWN PASS vt-rst_unit              SLVT 24.1% of 45056 cells, limit 35%
    OWN PASS hold-buffers-rst_unit    7.53% of standard-cell area flat, limit under 10%
    OWN PASS clocks-rst_unit          flat insertion 493.1 ps (limit 595), flat skew 67.5 ps (limit 100), top 51.4 ps
    OWN PASS flat-timing-rst_unit     func SS setup +15.13 ps; func FF hold +13.30 ps top, +11.18 ps slices;
                                      shift FF hold +13.31 ps top, +11.18 ps slices
    OWN PASS flat-ir-rst_unit         top 0.669% / 0.495%, slice pins 0.341% / 0.340%, slice cells 2.395% / 2.663%

Hand-off
--------

``make handoff HANDOFF_RUN=r48`` in the same clone ended ``handoff: 25 files in build/handoff, verdict: PASS``. Its
clock report names commit a4f631e "with uncommitted changes", the rows of ``runs/signoff.csv`` that ``--record`` had
rewritten:

::

    Corner  Group              Sinks  Unit early  Unit late  Own early  Own late  Skew  Skew limit  Verdict
    SS      slices[2].u_slice  7964   448.4       493.1      200.9      238.7     44.7  80          pass
    SS      top                6908   439.3       490.8      ..         ..        51.4  80          pass
    SS      flat               62656  425.6       493.1      ..         ..        67.5  100         pass
    FF      slices[3].u_slice  7964   285.0       314.2      114.9      139.2     29.2  80          pass
    FF      top                6908   275.4       322.9      ..         ..        47.5  80          pass
    FF      flat               62656  264.3       322.9      ..         ..        58.6  100         pass
    verdict: PASS

The unit's LEF is 607.392 x 299.700 um and leaves the reserved M7 tracks free; the floorplan check counts 3,155
blockages over 33.2% of the 9,491 M7 tracks.

CI
--

``.ci/run`` on a clean clone of b5fe168 (the sources of a4f631e), with an empty HOME and only PATH in the
environment, passed in 1,289 s beside the unit's run: ``ci: 10 passed, 0 failed``.

Not checked
-----------

- The make of the second start ran the unit's own checks after its sign-off step was stopped; they read the same
  layout that r48 judged (same GDS, netlist and DEF), but not after r48 in one make. ``make signoff`` did not run as
  one command.
- The held-miss phases give no timing for the hits behind a miss that waits for a free entry, and hold seven and eight
  entries, not one to six.
