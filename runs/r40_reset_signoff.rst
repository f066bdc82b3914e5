Run r40: the unit's whole run after the reset change, and its own checks
========================================================================

The reset change (09f0c69) and the route-stage repair of runs r37 to r39 rebuilt the top. The merge 15d84be rebuilt
both levels byte for byte as r39 (slice and unit DEF, GDS, netlists and SPEF compared by checksum), and we ran the
sign-off command's whole run of the unit on that layout at eight jobs. It took 4,639 s:

::

    PASS  slack        36 of 36 items passed, 2232 s
    OPEN  ir           0 of 2 items passed, 3249 s
            fail drop/VDD: 2.8503 % (at most 1.5), 20 mV at slices[5].u_slice (244.288, 229.095) [open: tool: ...]
            fail drop/VSS: 3.0087 % (at most 1.5), 21.1 mV at slices[5].u_slice (244, 229.093) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4639 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rst_slice: build/signoff/rst_slice/report.json says PASS, but changed since: rtl/rst_reset_pipeline.sv
    SIGNOFF FAIL rst_unit (not signed off): 28 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every check of the unit's own layout passed. The check levels compares the slice's whole run with the RTL files that
the slice's configuration names, and those include the top's modules, which the slice's bench instantiates. The
slice's own RTL, netlist and layout are those of r31, but its pass now counts as stale until its whole run (about three
hours here) is made again. ``signoff/pending`` lists this as ``rst_unit:levels``. Run r41 is the same whole run with that
row in place, on 8c8382e. It took 4,872 s and read the same figures:

::

    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN rst_unit (not signed off): 28 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults

===============================  ==================  ==================
Figure                           r36 (before)        r40
===============================  ==================  ==================
Setup, SS (sign-off)             +14.2 ps            +21.6 ps
Hold, FF (sign-off)              +8.8 ps             +10.3 ps
Cells of the top                 42,896              45,196
Cell area of the top             6,066 um2           6,163 um2
Power                            355.8 mW            355.9 mW
Drop of the tool item            2.85% / 3.01%       2.85% / 3.01%
DRC in 366 windows               0                   0
Unit coverage, lines / branches  99.7% / 99.6%       99.7% / 99.6%
Unit mutants, all / control      29 of 30, 19 of 20  29 of 30, 19 of 20
===============================  ==================  ==================

Own checks
----------

The project's own checks ran on the same layout (``make check-... LEVEL=rst_unit STAGE=final``), all passing:

=================  =========================================================================================
Check              Result
=================  =========================================================================================
floorplan          32 items, channels 9.02 um, M7 reservation 33.3%
scan               32 chains, 6,908 flops, each shifted through with its listed length and inversion
reset-x            every control output known from edge 2 on
vt                 SLVT 19.0% of the top's 45,196 cells (r36: 24.9%)
hold buffers       7.27% of the standard-cell area, flat (r36: 7.01%)
clocks             flat insertion delay 384.4 to 462.7 ps, flat skew 78.3 ps (r36: 96.0 ps), top skew 45.4 ps,
                   each slice 229.4 to 236.6 ps from its pin with 44.8 to 46.1 ps of skew
flat timing        func SS setup +16.35 ps; func FF hold +7.20 ps at the top and +11.41 ps in every slice;
                   shift FF hold +7.78 ps and +11.54 ps
flat drop          top cells 0.486% / 0.475% (VDD / VSS), slices' pins 0.345% / 0.347% (limit 1.5%), every
                   cell and memory of a slice at most 2.424% / 2.638% (limit 3%)
=================  =========================================================================================

The flat hold at the top is lowest on the input port ``in_data[24]`` into the ingress register, a path that the
sign-off command times at +10.3 ps or more with its own port model.

CI
--

``.ci/run`` on a clean clone of 15d84be passed in 1,812 s, beside the whole run. Slice coverage was 99.4% of lines
and 99.3% of branches, with 29 of 30 and 20 of 20 mutants caught. The unit's figures are those of the table. The
short-reset test passed for resets of one to seven cycles, with the design's assertions on and at the pins alone.
