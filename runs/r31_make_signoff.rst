Runs r30 to r33: make signoff on the current layout, and a bench that builds in minutes
=========================================================================================

``make signoff SIGNOFF_ARGS=--record`` was started on a clean clone of commit 6eba3b8 (the grid with the trimmed M4
pads and without the vias beside the memories' signal pins), with ``build/`` empty. Both levels rebuilt to GDS in a
few minutes with the same figures as before: slice +24.8 ps at SS and +11.4 ps at FF, 38,904 cells; top +14.5 ps and
+8.6 ps, 42,896 cells.

The bench build
---------------

The slice's whole run (r30) was still building its bench 24 minutes after it started. The bench's main process had
become one C++ function of 424,000 lines in a 41 MB file, which the compiler takes on one core. Every check of the
bench called the error report, and the error report held the state dump and the run's summary, so each call was
compiled as a copy of both. Counted in that file, the state dump's variables appeared 58,788 times.

The fix (277f873) raises a flag when the error limit or a watchdog is reached, and one process dumps the state and
ends the run. The bench behaves the same: all twelve runs pass with the same cycle counts, and a run cut short by
``+max_cycles=500`` still ends BENCH FAIL with the state dump.

===========================================  ============  ============
Bench build at the command's settings        Before        After
===========================================  ============  ============
Largest generated file                       41 MB         8 MB
Main process, lines of C++                   424,281       111,393
Build (-O1, four jobs)                       24 min (1)    212 s
===========================================  ============  ============

(1) Inside r30, beside the run's other checks. The 212 s were measured alone.

r30 was stopped after 68 minutes and the clone brought to 277f873. The same layout rebuilt.

The slice (r31)
---------------

The slice's whole run ended SIGNOFF PASS, 27 checks, in about three hours (18:48 to 21:49 by the clock of the
machine), of which the RTL check's random-cycle comparison took the last two. The figures equal those of r26 and
``runs/signoff.csv`` was left unchanged by ``--record``.

::

    PASS  drc          3 of 3 items passed, 3020 s
    PASS  gatesim      24 of 24 items passed, 3347 s
    PASS  mutants      2 of 2 items passed, 3454 s
    SIGNOFF PASS rst_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +27.9 ps at SS, hold +11.1 ps at FF, 48.15 mW, drop 0.88%, no DRC violation, skew 18.8 ps, latency 216.9 ps.

The slice's own checks (``make own-checks LEVEL=rst_slice STAGE=final``) all passed on the clone: floorplan (25
items), scan (4 chains, 7,952 flops), reset-x (every control output known from edge 2), SLVT 7.7% of 38,904 cells,
hold buffers 7.74% of the cell area, insertion delay 225.2 ps and skew 31.7 ps, and flat timing in both modes at
both corners with no negative slack.

The unit (r32)
--------------

The unit's whole run was started at eight jobs once r31 had passed, beside the slice's own checks, since
``make signoff`` runs them one after the other. It ended after 4,630 s with 27 checks passed, ir open (the tool
item) and one failure:

::

    PASS  drc          3 of 3 items passed, 4630 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row rst_unit:levels: remove the row
    SIGNOFF FAIL rst_unit (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slice's pass was read, so the pending row of levels is removed; with it gone, the same layout reads SIGNOFF OPEN
on the tool item alone (not run again). Setup +14.2 ps at SS, hold +8.8 ps at FF, 42,896 cells, 355.8 mW, top skew
35.2 ps, latency 428.5 ps, no DRC violation in 366 windows, and the drop of the tool item at 3.01% as before. The
figures equal those of ``runs/signoff.csv``. This run's bench was that of 277f873 (unit mutants 27 of 30). The unit's
own checks on this layout passed floorplan (32 items), scan (32 chains, 6,905 flops), reset-x, SLVT (24.9% of 42,896
cells), hold buffers (7.01% flat) and clocks (flat insertion delay 469.5 ps, flat skew 96.0 ps against 100, top skew
67.8 ps); flat timing and the flat drop analysis had not ended when these records were written.

The function checks on the new bench (r33)
------------------------------------------

The bench then gained an exact check of the configuration barrier behind a lone fill and a check of the miss merge's
round-robin order (0be081d). ``.ci/run`` on a clean clone of b45453e passed in 1,666 s, beside the slice's whole run
r31 on four cores. The function checks of that run:

======  ===============  =====================  =========================
Level   Coverage         Mutants, all           Mutants, control logic
======  ===============  =====================  =========================
slice   99.4% / 99.3%    29 of 30               20 of 20
unit    99.7% / 99.6%    29 of 30               19 of 20
======  ===============  =====================  =========================

The unit caught 27 of 30 on the previous bench. r34 is the same on a clean clone of 72f33b1, with the unit's function
checks at eight jobs and the whole run started at the lowest priority beside r32: 1,576 s, the same figures, the
unit's mutant check 1,572 s of it. Its survivors are the ray table's register-file write clock,
inverted (as in the slice), and a slice's registered reset stuck released in its queue head's ray-write condition,
which the README lists with their reasons.
