Runs r44 and r46: make signoff for release 1.0
==============================================

``make signoff`` ran in its two halves, each on a clean clone with an empty build folder, one after the other:

- r44, ``make signoff-start signoff-slice`` on 2acf6d3: the slice built from synthesis to GDS, its whole run
  ``signoff run -j 4 signoff/rst_slice.toml`` and the slice's own checks.
- r46, ``make signoff-unit SIGNOFF_ARGS=--record`` on b94f85e: both levels built again from the same sources, the
  unit's whole run ``signoff run -j 8 signoff/rst_unit.toml --record`` and the unit's own checks, then ``make
  handoff HANDOFF_RUN=r46``.

The halves ran apart so that the bus-net change of r45c could be made while the slice's run went on. Between the two
commits the slice's RTL, constraints and sign-off configuration did not change. The slice's GDS came out byte for
byte the same in both clones (SHA-256 ``25e74e5b4993be63...``), which the unit's check ``levels`` compares with the
slice's run. The unit's layout in r46 equals r45c's (GDS ``312b82e51cce8783...``, netlist ``65463ec10d1109f8...``).

Slice (r44)
-----------

::

    PASS  rtl          7 of 7 items passed, 11821 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=29107 die_area_um2=18569 core_area_um2=17985 cell_area_um2=5871.4 wire_length_um=2.3938e+05 power_mw=48.153 period_ns=0.909 setup_slack_ns=0.027889 hold_slack_ns=0.011074 timed_endpoints=33180 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rst_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die-area goal passed at 18,569 um2 against 18,600. The own checks passed:

::

    OWN PASS floorplan-rst_slice      25 items
    OWN PASS scan-rst_slice           4 chains, 7952 flops each on one chain in place
    OWN PASS reset-x-rst_slice        every control output known from edge 2 on
    OWN PASS vt-rst_slice             SLVT 7.7% of 38904 cells, limit 35%
    OWN PASS hold-buffers-rst_slice   7159 hold buffers, 7.74% of standard-cell area, limit under 10%
    OWN PASS clocks-rst_slice         insertion delay 225.2 ps (limit 350), skew 31.7 ps (limit 80)
    OWN PASS flat-timing-rst_slice    func SS setup +25.35 ps, func FF hold +11.41 ps, shift FF hold +11.54 ps

Unit (r46)
----------

::

    OPEN  ir           0 of 2 items passed, 3801 s
            fail drop/VDD: 2.8503 % (at most 1.5), 20 mV at slices[5].u_slice (244.288, 229.095) [open: tool: ...]
            fail drop/VSS: 3.0087 % (at most 1.5), 21.1 mV at slices[5].u_slice (244, 229.093) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 4015 s
    PASS  drc          3 of 3 items passed, 5135 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=28891 die_area_um2=1.8244e+05 core_area_um2=1.8048e+05 cell_area_um2=6219.1 wire_length_um=1.0335e+06 power_mw=355.78 period_ns=0.909 setup_slack_ns=0.028246 hold_slack_ns=0.012875 timed_endpoints=34284 exceptions=2 excepted_endpoints=0 vertices_per_slice_cycle=1
    SIGNOFF OPEN rst_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run took 5,135 s at eight jobs. ``levels`` read the slice's run r44 as PASS on the same GDS and RTL, and the
die-area goal passed at 182,440 um2 against 182,700. Coverage reads 99.7% of lines and 99.6% of branches, and the
mutants 29 of 30 (19 of 20 in control logic), with the two survivors listed in the README. The drop analysis is the
pending tool item ``rst_unit:ir``, which read the same 2.85% and 3.01% at slice 5's centre node as in r40, r41 and
r43. ``--record`` renewed the unit's rows of ``runs/signoff.csv``.

Own checks of the unit
----------------------

``make signoff-unit`` goes on to the unit's own checks after the whole run. In the release clone floorplan, scan,
reset-x, vt, hold-buffers and clocks had passed when this record was written; flat timing and flat drop were still
running, and their result there was not read. The same checks ran on the identical layout in the working
build (r45c: GDS, netlist and DEF with the same SHA-256 sums) and passed, the flat drop check with this run's power
of each instance:

::

    OWN PASS floorplan-rst_unit       32 items
    OWN PASS scan-rst_unit            32 chains, 6908 flops each on one chain in place
    OWN PASS reset-x-rst_unit
    OWN PASS vt-rst_unit              SLVT 20.9% of 46699 cells, limit 35%
    OWN PASS hold-buffers-rst_unit    7.30% of standard-cell area flat, limit under 10%
    OWN PASS clocks-rst_unit          flat insertion 486.1 ps (limit 595), flat skew 75.6 ps (limit 100), top 58.3 ps
    OWN PASS flat-timing-rst_unit     func SS setup +22.36 ps; func FF hold +11.92 ps top, +11.41 ps slices;
                                      shift FF hold +11.98 ps top, +11.54 ps slices
    OWN PASS flat-ir-rst_unit         top 0.433% / 0.423%, slice pins 0.345% / 0.347%, slice cells 2.424% / 2.638%

Hand-off
--------

``make handoff HANDOFF_RUN=r46`` in the same clone ended ``handoff: 25 files in build/handoff, verdict: PASS``. Its
clock report names commit b94f85e "with uncommitted changes", the rows of ``runs/signoff.csv`` that ``--record``
had just rewritten, and its table equals the one below, made on the identical layout:

::

    Corner  Group              Sinks  Unit early  Unit late  Own early  Own late  Skew  Skew limit  Verdict
    SS      slices[3].u_slice  7960   440.2       479.4      197.3      229.4     39.2  80          pass
    SS      top                6908   427.7       486.1      ..         ..        58.3  80          pass
    SS      flat               62628  410.5       486.1      ..         ..        75.6  100         pass
    FF      slices[3].u_slice  7960   277.4       305.0      115.7      138.3     27.6  80          pass
    FF      top                6908   261.4       310.3      ..         ..        48.9  80          pass
    FF      flat               62628  249.4       310.3      ..         ..        60.9  100         pass
    verdict: PASS

Not checked
-----------

- The unit's flat timing and flat drop checks inside the release clone were not read (above).
- No CI run was made on the commits of this record before landing.
