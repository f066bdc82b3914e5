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

The tree itself has 257.6 to 271.5 ps of insertion and 13.9 ps of skew by the flow's report; spreads of 61 ps read
earlier were the early and late derates, not skew. The memory clock pins land at 217 to 258 ps at SS, inside the
registers' window.

A whole sign-off run on this layout (``make slice-signoff``, four jobs, about 135 minutes) ended:

::

    SIGNOFF OPEN rst_slice (not signed off): 27 passed; open: record
    setup_slack_func_SS_ns 0.002305   hold_slack_func_FF_ns 0.000588
    clock_latency_ns 0.238            clock_skew_ns 0.021          port_skew_ns 0.0066
    ir_drop_pct 0.79                  power_mw 47.9                utilisation_pct 49.0

No item failed. The run has not been recorded in ``runs/signoff.csv`` yet, which needs one more whole run with
``--record``. Hold at FF has only 0.6 ps, on the four paths from ``scan_in`` to the first flop of each chain, below the
4 to 6 ps by which flat hold reads worse at the top, so flat timing is expected to fail there. The slice's abstract
written from this layout carries 0 ps of clock-port latency, because its script does not propagate the clock; the
top's balancing needs that fixed first.
