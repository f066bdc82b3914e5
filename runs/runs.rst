Runs
====

One row for each run that decided something. Slack is at SS in mode ``func`` with 27 ps uncertainty, 5% derates and
10% on the typical-only memories. Placement-stage figures use ideal clocks and estimated wires, and the top's rest on
the slice's placed-stage timing view, so they are estimates. Hold is with ideal clocks. Cells exclude taps. Area is
standard-cell area.

=====  ========  ========  ====================  ========  =======  ========  ========  =====  ==========  ===============
Run    Slices    Level     Stage                 WNS ps    TNS ps   Hold ps   Overflow  DRC    Cells       Cell area um2
=====  ========  ========  ====================  ========  =======  ========  ========  =====  ==========  ===============
r01    8         slice     synthesis             met (1)   ..       ..        ..        ..     29,112      ..
r01    8         top       synthesis             met (1)   ..       ..        ..        ..     29,844      ..
r02    8         slice     placement             +5.2      0        -15.1     ..        ..     31,142      5,296
r03    8         top       placement             -74       -1,690   +18       ..        ..     38,177      5,757
r04    6         slice     placement             +48.9     0        -9.0      ..        ..     31,176      5,303
r05    6         top       placement             +52.5     0        +12.3     ..        ..     34,338      ..
r06    7         slice     placement             +35.0     0        -8.9      ..        ..     31,236      5,296
r07    7         top       placement             -123.4    -1,082   +12.7     ..        ..     40,194      6,045
r08    7         top       placement             +36.2     0        +11.6     ..        ..     38,228      ..
r09    7         slice     detailed route        +1.5      0        +1.2 FF   1-2 (2)   0 (3)  38,060      5,805
r10    7         slice     sign-off              +2.3      0        +0.6 FF   ..        0      38,060      5,805
r11    7         slice     detailed route        +0.5      0        +6.8 FF   ..        0 (3)  38,267      5,854
r12    7         slice     detailed route        +16.3     0        +10.9 FF  ..        0 (3)  39,304      5,929
r13    7         top       clock tree            -86.0     -2,691   +6.9 FF   ..        ..     40,644      5,683
r14    7         top       clock tree            -31.1     -180     +9.3 FF   ..        ..     40,859      5,747
r15    7         top       clock tree            +2.1      0        +9.1 FF   ..        ..     40,390      5,620
r16    7         top       global route (4)      -249.5    -95,063  +8.0 FF   70,785    ..     54,391      6,813
r17    7         top       detailed route        -75.8     -40,199  +10.1 FF  69,607    0 (3)  52,856      6,720
r18    7         top       detailed route        +3.5      0        +8.8 FF   0 (5)     0 (3)  43,171      6,099
r19    7         slice     sign-off              +23.5     0        +9.3 FF   ..        0      39,304      5,929
r20    7         top       sign-off              +9.8      0        +8.2 FF   ..        0      43,171      6,099
r21    7         top       detailed route (6)    +9.6      0        +9.2 FF   ..        0 (3)  43,825      6,167
r22    7         slice     detailed route (6)    +24.8     0        +11.4 FF  ..        0 (3)  38,904      5,871
r23    7         top       detailed route (6)    +14.5     0        +8.6 FF   ..        0 (3)  42,896      6,066
r24    7         slice     sign-off (7)          ..        ..       ..        ..        0      38,904      5,871
r25    7         top       sign-off              +14.2     0        +8.8 FF   ..        2,577  42,896      6,066
r26    7         slice     sign-off              +27.9     0        +11.1 FF  ..        0      38,904      5,871
r27    7         top       DRC check (8)         ..        ..       ..        ..        30     42,896      6,066
r28    7         top       DRC check (8)         +14.5     0        +8.6 FF   ..        0      42,896      6,066
r29    7         top       IR check (8)          ..        ..       ..        ..        ..     42,896      6,066
r30    7         slice     sign-off (9)          ..        ..       ..        ..        ..     38,904      5,871
r31    7         slice     sign-off              +27.9     0        +11.1 FF  ..        0      38,904      5,871
r32    7         top       sign-off (10)         +14.2     0        +8.8 FF   ..        0      42,896      6,066
r33    7         both      function checks       ..        ..       ..        ..        ..     ..          ..
r34    7         both      function checks       ..        ..       ..        ..        ..     ..          ..
r35    7         top       mutant check          ..        ..       ..        ..        ..     ..          ..
r36    7         top       sign-off (11)         +14.2     0        +8.8 FF   ..        0      42,896      6,066
r37    7         top       detailed route        +1.3      0        +8.7 FF   ..        0 (3)  43,504      6,066
r38    7         top       detailed route (12)   +1.5      0        +12.3 FF  ..        0 (3)  45,192      6,163
r39    7         top       detailed route        +16.2     0        +12.3 FF  ..        0 (3)  45,196      6,163
r39    7         top       sign-off (13)         +21.6     0        +10.3 FF  ..        ..     45,196      6,163
r40    7         top       sign-off (14)         +21.6     0        +10.3 FF  ..        0      45,196      6,163
r41    7         top       sign-off (15)         +21.6     0        +10.3 FF  ..        0      45,196      6,163
r42    7         slice     sign-off (16)         +27.9     0        +11.1 FF  ..        0      38,904      5,871
r43    7         top       sign-off (17)         +21.6     0        +10.3 FF  ..        0      45,196      6,163
r44    7         slice     sign-off (18)         +27.9     0        +11.1 FF  ..        0      38,904      5,871
r45a   7         top       global route (19)     ..        ..       ..        GRT-0116  ..     ..          ..
r45b   7         top       detailed route (19)   -138.5    -28,397  +0.8 FF   2         ..     42,804      6,095
r45c   7         top       detailed route (19)   +21.6     0        +13.0 FF  0 (5)     0 (3)  46,699      6,219
r45d   7         top       detailed route (19)   -51.1     -8,878   +10.1 FF  0 (5)     0 (3)  45,986      6,446
r46    7         top       sign-off (20)         +28.2     0        +12.9 FF  ..        0      46,699      6,219
r47    7         slice     sign-off (21)         +22.0     0        +6.1 FF   ..        0      38,958      5,909
r48    7         top       sign-off (22)         +19.5     0        +12.8 FF  ..        0      45,056      6,149
=====  ========  ========  ====================  ========  =======  ========  ========  =====  ==========  ===============

(1) By the synthesis tool's own estimate of the layout, within a few picoseconds of the period.
(2) Tracks over capacity left by the incremental global route after repair.
(3) Markers of the router's own check. Run r10 is the sign-off command's whole run on the same layout: OPEN, only
    ``record`` open; the record is in ``r09_slice_route.rst``.
(4) After repair on global routes.
(5) No gcell edge over its full capacity. 2,778 edges were over the adjusted capacity before repair on global
    routes and 2,527 after it, all with free tracks; r16 and r17 give the incremental route's overflow.
(6) Experiment builds for the power grid, each from r18/r19 with the changed levels rebuilt from the grid on;
    their drop figures are in ``r21_power_grid.rst``. r23 has the grid that is committed.
(7) Stopped by the kernel for memory in its RTL check, after 26 checks had passed; ``r24_make_signoff.rst``.
(8) ``signoff run --only drc`` or ``--only ir`` on the unit, on experiment builds; ``r26_m4_pads.rst``. r28's slack is the
    flow's report on that build.
(9) Stopped after 68 minutes, in its bench build, to start again on the bench that builds in minutes;
    ``r31_make_signoff.rst``.
(10) Started at eight jobs beside the slice's own checks once r31 had passed; ``r31_make_signoff.rst``.
(11) OPEN on the tool item of the drop analysis alone, with the flat checks on the same layout;
     ``r36_unit_signoff.rst``.
(12) Trials on r37's clock tree, one of them stopped in global routing; ``r37_reset_stretch_route.rst``.
(13) The sign-off command's timing groups alone (``--only slack,corners,electrical,clocks,parasitics``).
(14) Whole run on the layout of r39, FAIL on the check levels alone besides the tool item, with the own checks;
     ``r40_reset_signoff.rst``.
(15) The same whole run with the pending row of levels: SIGNOFF OPEN on ir and levels; ``r40_reset_signoff.rst``.
(16) Whole run on a clean clone of 98d8ace, on the current RTL: SIGNOFF PASS, 28 checks; ``r42_final_signoff.rst``.
(17) Whole run after r42, without the pending row of levels: SIGNOFF OPEN on the tool item of the drop analysis
     alone, with levels passed; ``r42_final_signoff.rst``.
(18) The slice's half of make signoff (``make signoff-start signoff-slice``) on a clean clone of 2acf6d3 with an empty
     build folder: SIGNOFF PASS, 29 checks, 11,821 s, and the slice's own checks; ``r46_release_signoff.rst``.
(19) The top's bus nets on M6 and M7, from placement on; ``r45_bus_layers.rst``. r45a stopped in global routing,
     r45b's figures are at global route, and its detailed routing ended with 176,146 violations. r45c is kept.
(20) The unit's half of make signoff on a clean clone of b94f85e, after r44: SIGNOFF OPEN on the tool item of the
     drop analysis alone, 28 checks passed, levels and goals among them; ``r46_release_signoff.rst``.
(21) After the miss-queue replay (a190c6a): the slice's half of make signoff on a clean clone of a4f631e with an
     empty build folder, SIGNOFF PASS, 28 checks, and the slice's own checks; ``r47_replay_signoff.rst``.
(22) The unit's whole run in the same clone after r47, and its own checks; ``r47_replay_signoff.rst``.

Runs r11 to r18 are from the flow of this commit's parents up to the commit that brought the top's tree and
routing; ``r11_unit_route.rst`` gives each change. From r13 on, the top's figures rest on the routed slice's timing
views (extracted wires, propagated tree), and the top's tree is timed propagated at both corners.

Runs r01 to r05 were made on working states before the count of seven slices was fixed. Runs r06 and r08 were made on
the RTL of commit c75b727 with the flow of commit c9a5be1, and r09 with the stages of commit 88df11d.

Records
-------

- ``r01_slice_count.rst``: first synthesis of both levels and the choice of seven slices.
- ``r03_eight_slice_top.rst``: the first placement of the top and why it missed.
- ``r07_seven_slice_top.rst``: the seven-slice top, from -123 ps to +36 ps at placement.
- ``r09_slice_route.rst``: the seven-slice slice through clock tree, routing and GDS.
- ``r11_unit_route.rst``: slice utilization and scan bounds, and the top through clock tree, routing and GDS.
- ``r19_signoff.rst``: the whole sign-off runs of both routed levels, and what they found.
- ``r21_power_grid.rst``: the flat drop analysis, and the power grid sized on it.
- ``r24_make_signoff.rst``: make signoff on a clean clone with the new grid: both levels' runs and the own checks.
- ``r26_m4_pads.rst``: the M4 pads over the memories, the slice's whole run on the trimmed pads, and the drop check
  tried again.
- ``r31_make_signoff.rst``: make signoff on a clean clone of the current layout, the bench build time, and the CI
  run on the bench with the new barrier and round-robin checks.
- ``r35_reset_mutants.rst``: the unit's two surviving mutants traced through the reset pipeline, and resets shorter
  than three cycles.
- ``r36_unit_signoff.rst``: the unit's whole run reading OPEN on the tool item alone, and the flat timing and drop
  checks on the layout before the reset change.
- ``r37_reset_stretch_route.rst``: the top's slews and setup after the reset change, the repair on extracted wires
  and the slew buffers after routing.
- ``r40_reset_signoff.rst``: the unit's whole run and own checks after the reset change, and the stale slice run.
- ``r42_final_signoff.rst``: the slice's whole run on the current RTL, and the unit's whole run after it, open on the
  tool item alone.
- ``r45_bus_layers.rst``: the layer-rule hook mended, and the choice of the top's bus nets for M6 and M7.
- ``r46_release_signoff.rst``: make signoff in two halves on clean clones, the own checks, and the hand-off.
- ``r47_replay_signoff.rst``: both levels laid out and signed off again after the miss-queue replay, with the own
  checks and the hand-off.
