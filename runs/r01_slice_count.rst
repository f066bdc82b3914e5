r01: first synthesis and the slice count
========================================

Both levels were synthesized at full size at the slow corner, LVT first with SLVT allowed, with register names and
polarity kept for the equivalence proof and the RTL's clock gates held.

========================  ======  =========  ============================================
Level                     Cells   Registers  Synthesis estimate at 909 ps
========================  ======  =========  ============================================
``rst_slice``             29,112  7,952      missed by 2 ps on ``res_data`` output path
``rst_unit``, 8 slices    29,844  7,179      met
``rst_unit``, 6 slices    27,796  6,567      met by 5 ps, latest path in the reciprocal
========================  ======  =========  ============================================

The top grows by about 1,000 cells a slice, mostly result buffers. The unit then holds about 202,000 cells with six
slices, 233,000 with seven and 263,000 with eight. Seven come nearest to the specification's 225,000, so ``SLICES`` is
7. The binary32 units are the main reason the slice exceeds its 26,000-cell estimate: five adders and three multipliers
take about 11,400 cells, and the top's reciprocal about 5,900.

A trial with six slices was carried through placement first (runs r04 and r05) before the count was fixed from these
figures. Its floorplan scripts stay general for six to eight slices.
