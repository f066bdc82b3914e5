Runs
====

One row for each run that decided something. Slack is at SS in mode ``func`` with 27 ps uncertainty, 5% derates and
10% on the typical-only memories. Placement-stage figures use ideal clocks and estimated wires, and the top's rest on
the slice's placed-stage timing view, so they are estimates. Hold is with ideal clocks. Cells exclude taps. Area is
standard-cell area.

=====  ========  ========  ==================  ========  =======  ========  ========  =====  ==========  ===============
Run    Slices    Level     Stage               WNS ps    TNS ps   Hold ps   Overflow  DRC    Cells       Cell area um2
=====  ========  ========  ==================  ========  =======  ========  ========  =====  ==========  ===============
r01    8         slice     synthesis           met (1)   ..       ..        ..        ..     29,112      ..
r01    8         top       synthesis           met (1)   ..       ..        ..        ..     29,844      ..
r02    8         slice     placement           +5.2      0        -15.1     ..        ..     31,142      5,296
r03    8         top       placement           -74       -1,690   +18       ..        ..     38,177      5,757
r04    6         slice     placement           +48.9     0        -9.0      ..        ..     31,176      5,303
r05    6         top       placement           +52.5     0        +12.3     ..        ..     34,338      ..
r06    7         slice     placement           +35.0     0        -8.9      ..        ..     31,236      5,296
r07    7         top       placement           -123.4    -1,082   +12.7     ..        ..     40,194      6,045
r08    7         top       placement           +36.2     0        +11.6     ..        ..     38,228      ..
r09    7         slice     detailed route      +1.5      0        +1.2 FF   1-2 (2)   0 (3)  38,060      5,805
r10    7         slice     sign-off            +2.3      0        +0.6 FF   ..        0      38,060      5,805
=====  ========  ========  ==================  ========  =======  ========  ========  =====  ==========  ===============

(1) By the synthesis tool's own estimate of the layout, within a few picoseconds of the period.
(2) Tracks over capacity left by the incremental global route after repair.
(3) Markers of the router's own check. Run r10 is the sign-off command's whole run on the same layout: OPEN, only
    ``record`` open; the record is in ``r09_slice_route.rst``.

Runs r01 to r05 were made on working states before the count of seven slices was fixed. Runs r06 and r08 were made on
the RTL of commit c75b727 with the flow of commit c9a5be1, and r09 with the stages of commit 88df11d.

Records
-------

- ``r01_slice_count.rst``: first synthesis of both levels and the choice of seven slices.
- ``r03_eight_slice_top.rst``: the first placement of the top and why it missed.
- ``r07_seven_slice_top.rst``: the seven-slice top, from -123 ps to +36 ps at placement.
- ``r09_slice_route.rst``: the seven-slice slice through clock tree, routing and GDS.
