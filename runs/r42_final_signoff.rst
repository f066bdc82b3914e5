Runs r42 and r43: the slice's whole run on the current RTL, and the unit's whole run after it
=============================================================================================

The slice's whole run r31 predates the reset change of 09f0c69, so the unit's check levels read it as stale (r40,
r41). Both levels were rebuilt on a clean clone of 98d8ace with ``build/`` empty, on a newly set-up machine of the
same kind: the slice in 230 s of flow stages, the unit in 599 s. The slice's GDS has the same checksum as before
(sha256 25e74e5b...), and the unit's flow reports read the figures of r39: 45,196 cells, 6,163.4 um2, setup
+16.2 ps at SS, hold +12.3 ps at FF, no router marker.

The slice (r42)
---------------

``signoff run -j 4 signoff/rst_slice.toml`` on 98d8ace ended SIGNOFF PASS after 11,429 s (06:56 to 10:17 by the
clock of the machine), the RTL check's random-cycle comparison again being the last two hours:

::

    PASS  ir           2 of 2 items passed, 2785 s
    PASS  drc          3 of 3 items passed, 3551 s
    PASS  gatesim      24 of 24 items passed, 3689 s
    PASS  mutants      2 of 2 items passed, 3801 s
    PASS  rtl          7 of 7 items passed, 11429 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rst_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal r31's: setup +27.9 ps at SS, hold +11.1 ps at FF, 48.15 mW, 38,904 cells, drop 0.54% / 0.88%
(VDD / VSS), no DRC violation, insertion delay 216.9 ps at SS, coverage 99.4% of lines and 99.3% of branches, 29 of
30 and 20 of 20 mutants caught. The survivor is the ray table's write clock inverted, as listed in the README.

The slice's own checks (``make own-checks LEVEL=rst_slice STAGE=final``) ran beside it and all passed: floorplan,
scan (4 chains, 7,952 flops), reset-x, SLVT 7.7% of 38,904 cells, hold buffers 7.74% of the cell area, insertion
delay 225.2 ps and skew 31.7 ps, and flat timing with no negative slack (func SS setup +25.35 ps, func FF hold
+11.41 ps, shift FF hold +11.54 ps).

The unit (r43)
--------------

Once r42 had passed, 5dfa7d3 removed the pending row of levels, and ``signoff run -j 8 signoff/rst_unit.toml
--record`` ran on it, on the same build. It took about 4,700 s (10:24 to 11:43):

::

    OPEN  ir           0 of 2 items passed, 2837 s
            fail drop/VDD: 2.8503 % (at most 1.5), 20 mV at slices[5].u_slice (244.288, 229.095) [open: tool: ...]
            fail drop/VSS: 3.0087 % (at most 1.5), 21.1 mV at slices[5].u_slice (244, 229.093) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4218 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN rst_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The check levels now reads the slice's run as current (``build/signoff/rst_slice/report.json says PASS``). The tool
item of the drop analysis was tried again and reads what it read in r29, r36, r40 and r41, at the same node of
``slices[5].u_slice``; it stays in ``signoff/pending``. ``--record`` renewed the unit's rows of
``runs/signoff.csv``, which still held the figures of the layout before the reset change:

===============================  ==================  ==================
Figure                           signoff.csv before  r43
===============================  ==================  ==================
Setup, SS                        +14.2 ps            +21.6 ps
Hold, FF                         +8.8 ps             +10.3 ps
Cell area of the top             6,066 um2           6,163 um2
Power                            355.8 mW            355.8 mW
Wire length                      1.010 m             1.015 m
Timed endpoints                  34,272              34,284
===============================  ==================  ==================

Unit coverage was 99.7% of lines and 99.6% of branches, with 29 of 30 and 19 of 20 mutants caught, the survivors
being those listed in the README; no DRC violation in the deck's 258 rules.

The unit's own checks (``make own-checks LEVEL=rst_unit STAGE=final``) ran beside r42 and read r40's figures: floorplan
(32 items), scan (32 chains, 6,908 flops), reset-x, SLVT 19.0% of 45,196 cells, hold buffers 7.27% of the cell area
flat, clocks (flat insertion delay up to 462.7 ps, flat skew 78.3 ps, top skew 45.4 ps, each slice 229.4 to 236.6 ps
with 44.8 to 46.1 ps of skew), and flat timing (func SS setup +16.35 ps, func FF hold +7.20 ps at the top and
+11.41 ps in every slice, shift FF hold +7.78 ps and +11.54 ps). The flat drop check failed there on its missing
input, the unit run's power per instance (``no file build/signoff/rst_unit/power/instances.tsv``), since it ran before
the unit's run, and was run again once r43 had written it: it passed with r40's figures, the top's cells at
0.486% / 0.475% (VDD / VSS), the slices' pins at 0.345% / 0.347% (limit 1.5%), and every cell and memory of a slice at
most 2.424% / 2.638% (limit 3%).

CI
--

``.ci/run`` on a clean clone of c0a3e06 passed in 1,265 s, with no sign-off run beside it: 10 steps passed, none
failed.
