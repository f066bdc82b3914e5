r09: the slice through clock tree, routing and GDS
==================================================

The seven-slice slice (137.9 x 143.4 um) was carried from placement to GDS with four threads: clock tree 28 s, routing
39 s, final stage and GDS 42 s. The figures below are the layout tool's own estimates. The sign-off command has not yet
run on this layout, so none of them is signed off.

==========================  ===============  ===============  ===============
Figure                      Clock tree       Global route     Final
==========================  ===============  ===============  ===============
Setup WNS at SS             +2.0 ps          ..               +1.5 ps
Hold WNS at FF              +2.3 ps          ..               +1.2 ps
Setup WNS at FF             +90.9 ps         ..               +94.3 ps
Cells                       36,998           ..               38,060
Cell area                   5,751 um2        ..               5,805 um2
Router markers              ..               ..               0
==========================  ===============  ===============  ===============

Right after the tree, before repair, setup read -28.3 ps and hold -61.9 ps. Hold repair at FF then found 4,901
endpoints below its 10 ps margin and inserted 5,271 delay cells. Most are on scan paths and on the registered inputs,
whose minimum input delay is -20 ps. The project's own checks on the final netlist:

::

    CHECK PASS hold-buffers rst_slice 6397 hold buffers, 7.16% of standard-cell area (the slice alone), limit under 10%
    CHECK PASS vt rst_slice SLVT 8.1% of 38060 cells, limit 35%
    CHECK PASS scan rst_slice 4 chains shift with the listed lengths and inversions, 7952 flops each on one chain in place
    CHECK PASS reset-x rst_slice every control output known from edge 2 on, rst_n sampled high from edge 9

The flow's latency report gives 207 to 268 ps from the slice's clock pin and 61 ps of skew at SS (plan 300 and 60 ps,
limits 350 and 80), and 123 to 159 ps with 36 ps of skew at FF. An earlier report over both corners at once put the fast
corner's earliest arrival beside the slow corner's latest and read 145 ps of skew; the report is now written one corner
at a time. The clock check of the project needs extracted parasitics of the routed slice, which the flow does not
write yet, so it has not run.

Not run on this layout: the sign-off command, the top's clock tree and routing, flat timing and the IR-drop analysis.
An earlier whole sign-off run of the slice was made on the six-slice outline and is not counted here.
