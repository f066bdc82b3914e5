Runs r21 to r23: the power grid against the flat drop analysis
===============================================================

The static IR-drop limit is 3% a rail, shared out as 1.5% to the top and 1.5% to each slice (block specification,
Static IR drop; plan, Power). The sign-off command's analysis of the unit loads each slice with its measured
48.2 mW, but draws that current at one node at the slice's centre, joined to the slice's M5 supply pins along the
one row through that node. On the layout of r18 it read 7.24% on VDD and 6.69% on VSS, worst at those nodes.

The flat analysis
-----------------

``checks/flat_ir`` (``make check-flat-ir``) builds the unit flat for the drop analysis alone: the top's routed
layout, with each slice's supply wires, vias, cells and memories copied in from the slice's routed DEF at the
slice's place and orientation. Every cell draws the power that the sign-off runs of its level measured on their
workloads; each memory draws its Liberty power plus the access power that the limits give it (4.0 mW a 256x128,
1.2 mW a 64x64), as the sign-off command counts it. Both rails are solved from the unit's M9 pins, with the layers'
sheet resistance from the platform's per-micron estimates at least width (M8 and M9 take M7's). Judged:

- the top's cells, and each slice's supply pins (the slice instance, kept in the layout at no load, reads them),
  against the top's share of 1.5%;
- every cell and memory in the slices against the whole rail budget of 3%, since there the drops of both levels
  add.

It takes about 8 minutes and 8 GB at 318,000 cells. Seen to fail on too few arguments, a missing DEF, a time-out, a
power report of another layout, and an unreadable power line.

Results
-------

r18/r19 is the routed layout that sign-off runs r19 and r20 judged; r21 to r23 are experiment builds from it, each
rebuilding the changed levels from the power grid on. Their cells were renamed by the rebuild, so in r21 some of
the top's cells had no power row (14.2 of 18.1 mW counted), and in r22 and r23 every renamed cell was given the mean
power of its cell type from the measured reports (slice 47.8 mW, top 16.8 and 18.9 mW). Drops in percent of 0.7 V,
VDD / VSS; slice cells without the memories.

=====  ==============================================  ===========  ===========  ==================  ===========
Run    Grid                                            Top cells    Slice pins   Slice cells         Memories
=====  ==============================================  ===========  ===========  ==================  ===========
r18    slice straps 0.12 um; top M6 10.8 um, M7        1.61 / 1.41  1.17 / 0.98  3.34 / 3.35         7.04 / 6.51
       pairs 24.6 um, strip straps 5.4 um
r21    top M6 5.4 um, strip straps 2.7 um              0.78 / 0.75  0.64 / 0.63  2.16 / 2.67         4.33 / 4.21
r22    and slice straps 0.216 um                       0.73 / 0.71  0.59 / 0.58  2.02 / 2.41         3.38 / 3.34
r23    and M7 pairs 12.3 um                            0.42 / 0.46  0.34 / 0.35  1.25 / 1.69         2.43 / 2.64
=====  ==============================================  ===========  ===========  ==================  ===========

What limited each step:

- r18: the east strip beside slice 3 holds the result buffers (2.7 mW in 11.5 x 140 um) on row rails fed every
  5.4 um; the slices' M5 straps (0.12 um, 3.9 ohm/um) reached the top only every 10.8 um, and each M6 strap carried
  its share up to 12 um to an M7 pair. The worst cells stand beside the 64x64 memories at the slices' outer edges,
  each drawing 7.25 mW on 8.4 x 28 um.
- r21: the memories, fed through one or two slice straps each.
- r22: the M6 straps' run to the M7 pairs.
- r23: passes every bar, 0.36% short of the rail budget at the memories.

Timing and routing of the experiment builds: r21 top +9.6 ps setup SS, +9.2 ps hold FF; r22 slice +24.8 ps and
+11.4 ps (38,904 cells); r23 top +14.5 ps and +8.6 ps (42,896 cells). None had a router marker, and the floorplan
checks pass on r22's slice and r23's top. The grid of r23 is the one committed; the sign-off runs of the rebuilt
levels are in ``runs.rst``.

The sign-off command's analysis on r21's top read 5.29% on VDD and 5.51% on VSS: at the slices' centre nodes again,
and the top's cells there read 3.0%, where the flat analysis reads 0.77% on the same top. It is listed as a tool
item in ``signoff/pending``, and the flat analysis stands in for it.
