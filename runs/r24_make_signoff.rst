Runs r24 and r25: make signoff on a clean clone, with the new power grid
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit cafcea3 (the grid of r23, see
``r21_power_grid.rst``), with ``build/`` empty. It rebuilt both levels to GDS in about eight minutes; the slice's
routed DEF was byte for byte r22's and the unit's r23's. Then it started the slice's whole run (r24) and, 40
minutes later, the unit's.

What happened
-------------

1. The unit's run stopped its LVS and DRC on a missing ``build/rst_unit/final.gds``. The unit's final stage had
   passed without one: the GDS merge stopped because the slice's via cell ``VIA_VIA45_1_2_58_58`` now differs from
   the top's, but under ``klayout -r`` a ``sys.exit`` with a message ends with status 0 and prints nothing. The
   unit's run and the recipe were stopped (the slice's run went on), the merge was mended in 414b36a (it now fails
   with status 1, and renames a block's via cells that differ from the top's), the clone was brought to 414b36a,
   and ``make unit-final`` (only the unit's final stage ran again; its DEF was the same as before) and the unit's
   whole run (r25, ``signoff run -j 8 signoff/rst_unit.toml --record``) were started by hand. The slice's GDS is the
   same byte for byte with the mended merge.
2. The slice's run r24 was stopped by the kernel for memory (its main process held 24 GB in the RTL check) while
   the unit's ran beside it, after 26 checks had passed: lock, size, structure, design, grid, placement, crossings,
   lvs, equiv, parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc, macros, bench,
   coverage, routing, power, ir (0.54% VDD, 0.88% VSS), drc (40 of 196 windows), gatesim and mutants. rtl, levels,
   goals, faults and record did not run.
3. The unit's run r25 ended SIGNOFF FAIL after 3,825 s: 26 checks pass; failed drc and levels; open ir (the tool
   item in ``signoff/pending``). Figures: setup +14.2 ps at SS, hold +8.8 ps at FF, top skew 35.2 ps, latency 428.5
   ps, port skew 19.2 ps, clock slew 34.0 ps, 42,896 cells, coverage 99.7% / 99.6%, mutants 27 of 30 and 19 of 20.
   The analysis of the command read 2.85% / 3.01% at the slices' centre nodes, as on r23. It wrote its figures to
   ``runs/signoff.csv`` (``--record``); the unit's power figure now counts the seven slices (355.8 mW).

   - drc: 2,547 M4.W.3 and 30 M4.S.2 markers, all inside the slices over their memories: the 96 nm tall M4 pads of
     the vias from the 0.216 um slice straps onto the memories' 0.096 um M4 pins (via4_5_216_96_2_1_250_58, and
     VIA45_1_2_58_58 as the wider straps redefine it) are an even multiple of M4's 24 nm (M4.W.3), and some stand
     24 nm from their neighbours (M4.S.2). With 0.12 um straps the pads were 24 nm tall, and r19 and r20 had none.
     The slice's own run r24 drew other windows and passed. add_pdn_connect -max_rows 1 on the memories' grid was
     tried on a copy of this build: the pads stayed 96 nm tall (via4_5_216_96_1_1_250_58), so it is not committed.
   - levels: no run of the slice's own has judged this GDS, since r24 was stopped.

The project's own checks (``make own-checks``, run by hand on the clone once r25 had its power report):

=================  ===========================================================================================
Check              Result on the clean build
=================  ===========================================================================================
floorplan          PASS both levels; slice utilization 52.6% routed; widest channel 9.02 um; central 19.44 um
scan               PASS: 4 chains in the slice, 32 in the unit shift with their lengths and inversions
reset-x            PASS both levels: every control output known from edge 2 on
vt                 PASS: SLVT 7.7% of the slice's 38,904 cells, 24.9% of the top's 42,896
hold buffers       PASS: 7.74% of the slice's cell area; 7.01% flat (top and seven slices)
clocks             PASS: slice 225.2 ps, skew 31.7 ps alone; in the unit 231 to 234 ps, skew 49.8 to 53.4 ps a
                   slice, top skew 67.8 ps; flat 469.5 ps from the unit's pin (limit 595), flat skew 96.0 ps
                   (limit 100)
flat timing        PASS: slice func SS +25.35 ps, FF hold +11.41 ps; unit func SS +12.62 ps, FF hold +9.13 ps
                   (top), +11.41 ps in every slice; shift SS and FF met
flat drop          PASS with the measured power (slice 48.15 mW, top 18.42 mW): top cells 0.43% / 0.46%, slice
                   pins 0.35% / 0.35%, every slice cell and memory 2.42% / 2.64% (limit 3%)
=================  ===========================================================================================

The flat clock skew (96.0 ps against 100) has 4 ps left; it was 84.6 ps on r18.

Next
----

Mend the M4 pads (a strap width that M4's rules take, such as 0.312 um, or narrower pads over the memories),
check the flat drop again, and run the slice's whole run alone before the unit's: two whole runs side by side
need more than this machine's 47 GB when the slice's RTL check and the unit's run peak together.
