r19 and r20: whole sign-off runs of the routed slice and the routed unit
========================================================================

Both runs used the layouts of runs r12 and r18 (the unit with the per-track M7 blockages of commit cd071d8; its
timing figures are those of r18), the RTL of commit c75b727, the constraints and configurations of commit cd071d8,
and the bench of commit 73a9096 with the assertion hold of commit 758fc74 (the bench's later stimulus was not yet in).
Each ran with ``signoff run -j 4 ... --record``; ``runs/signoff.csv`` holds their figures.

r19, rst_slice: SIGNOFF PASS
----------------------------

27 checks passed; frozen, antenna, rebuilt, levels, goals, faults and record not applicable.

=================================  ===================================================================
Setup, func, SS / TT / FF           +23.5 / +102.0 / +128.1 ps
Hold, func, SS / TT / FF            +23.0 / +16.1 / +9.3 ps (shift the same)
Clock                               latency 216 ps at SS (161 TT, 129 FF), skew 21.2 ps, port skew 9.9 ps,
                                    slew 23.3 ps
Utilization                         52.9% (39,304 cells, 5,929 um2 of cells, 3,511 um2 of memories)
Power, IR drop                      48.2 mW on the unit's workload (memories 36.0 mW); 0.98%
DRC, LVS                            0 beyond the stock classes (13,504 stock markers); LVS pass
Coverage, mutants                   lines 99.4%, branches 99.3%; 29 of 30, control 20 of 20
=================================  ===================================================================

r20, rst_unit: SIGNOFF OPEN
---------------------------

27 checks passed; open: mutants and levels; frozen, antenna, rebuilt, faults and record not applicable.

=================================  ===================================================================
Setup, func, SS / TT / FF           +9.8 / +142.3 / +201.7 ps
Hold, func, SS / TT / FF            +23.4 / +15.7 / +8.2 ps (shift the same)
Clock                               the top's registers: latency 441 ps at SS (344 TT, 289 FF), skew 36.0 ps,
                                    port skew 12.3 ps, slew 30.6 ps
Power, IR drop                      18.1 mW, the top's own cells; 1.44% (see below: the slices were not loaded)
DRC, LVS, routing                   0 beyond the stock classes (153,370 stock markers on 366 of 1,830 windows);
                                    LVS pass; routing pass
Coverage                            lines 99.7%, branches 99.6%
=================================  ===================================================================

- mutants: 24 of 30 (needs 26), control 19 of 20, as the pending row of that bench said. The bench of commit 758fc74
  catches 27 of 30 and 19 of 20 (``--only mutants`` on the unit); the survivors are in that commit's message.
- levels: the slice's run had not ended when the unit's check read it. Run again once r19 had passed
  (``--only levels``), its item for the slice passed.

What the runs found, and what followed
--------------------------------------

- A first whole run of the unit, stopped after an hour, failed three checks:

  - structure: ``in_data[252:201]`` unread. The interface leaves those bits out of every packet kind; they are
    listed under ``[[allow]]`` with that reason.
  - gatesim, 0 of 24: ``rst_slice.sv:298: Assertion failed ... access_moves`` at time 0 in every run. From a
    random start the slices' registered resets may begin released, so their assertions judged random state. The
    bench now holds the design's assertions off until it has held reset for six cycles; r20 passed 24 of 24.
  - routing: 3,672 ``Metal Spacing/M7 ... and obstruction``. One blockage over each reserved band of M7 is
    wider than 0.033 um, and M7's spacing table then asks 0.072 um of every wire beside it, where the router had kept
    0.032 um. Each reserved track now has a blockage of the least width; r20 passed routing.

- A first whole run of the slice was killed by the kernel for memory (exit 137) after 1.5 hours, when four heavy jobs
  ran side by side; its main process held 25 GB. r19 ran again with only the unit's run beside it.

- The unit's ``power`` note says that the slices' power is only what Liberty and ``power.macro_mw`` state, and the
  slice's Liberty views state none: r20's drop of 1.44% counts the top's own 18.1 mW alone, which is the case that
  review finding R15 warns of. The configuration now gives each slice the 48.2 mW of r19, and ``--only power,ir``
  on the same layout then read 355.5 mW and failed:

  ::

      FAIL  ir           0 of 2 items passed, 1295 s
              fail drop/VDD: 7.2361 % (at most 1.5), 50.7 mV at slices[4].u_slice (101.632, 229.097)
              fail drop/VSS: 6.6937 % (at most 1.5), 46.9 mV at slices[5].u_slice (244, 229.088)

  In the analysis's node voltages each slice is one node at its centre, which draws that slice's whole current,
  and the seven worst nodes of each rail are these (VDD 0.649 to 0.651 V); the top's own cells read 0.6963 V or more,
  under 0.5% of drop. Whether the top's grid meets 1.5% once each slice's current is spread over its M5 supply pins
  has not been shown. It is open in ``signoff/pending``; the next steps are an analysis that spreads each slice's
  current over its pins, and then, if the drop stays, more M6 and M7 straps over the slices.

The project's own checks on the same routed views
-------------------------------------------------

=============================================  =================================================================
``make check-flat-timing LEVEL=rst_unit``       PASS: func SS setup +5.96 ps; func FF hold +8.76 ps at the top and
``STAGE=final``                                 +10.95 ps inside each slice; shift SS and FF met
``make check-flat-timing LEVEL=rst_slice``      PASS: func SS setup +16.72 ps, func FF hold +10.51 ps
``make check-clocks LEVEL=rst_unit``            PASS: flat 375.4 to 460.1 ps (limit 595), flat skew 84.6 ps
                                                (limit 100), top 72.4 ps, slices 54.3 to 54.9 ps (limit 80)
``make check-scan LEVEL=rst_unit``              PASS: 32 chains (4 of the top, 1,726 or 1,727 flops; 28 of the
                                                slices, 1,988 flops) shift with their listed lengths and inversions
``make check-scan LEVEL=rst_slice``             PASS: four chains of 1,988 flops
``make check-reset-x LEVEL=rst_unit``           PASS: every control output known from edge 2, rst_n sampled high
                                                from edge 9
``make check-reset-x LEVEL=rst_slice``          PASS, as above
``make check-hold-buffers LEVEL=rst_unit``      PASS: 7.40% of the standard-cell area, flat (limit under 10%)
``make check-vt LEVEL=rst_unit``                PASS: SLVT 23.9% of the top's cells (slice 8.1%; limit 35%)
``make check-floorplan``                        PASS at both levels (placed); the routed DEFs pass too
=============================================  =================================================================

All with ``STAGE=final`` where the target takes it. ``make signoff``, which rebuilds both levels from a clean
checkout and runs all of the above in one go, has not been run: the two whole sign-off runs alone take about two
and a half hours here, one after the other, and the session had room for them side by side only.
