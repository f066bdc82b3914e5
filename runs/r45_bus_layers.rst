Runs r45a to r45d: the top's buses on M6 and M7
================================================

The placement's layer rule was meant to keep the top's nets over 100 um on M6 and M7, but its hook passed each net
as an argument of its own and the command took only the first, so every layout up to r43 held one net (and the net
of a buffer put on it). The hook now passes the list and fails when the command's report lacks a net that it was
given (``tools/README.rst``, Hooks). Each run below rebuilt the top from placement on main's RTL, with the slice of
r42 (its GDS byte for byte, checksum ``25e74e5b4993be63``). Figures are the flow's reports unless named.

r45a: every net over 100 um
---------------------------

With the hook fixed and the old choice, 2,810 nets took the rule before the placement's repair. Global routing
then stopped exactly where r38a had:

::

    [INFO GRT-1286] Routing has little room in the area from (352.3, 139.1) to (420.1, 159.6) um: 1977 nets must cross its edge, and at these settings the router counts 2200 tracks across it. Macros there: slices\[2\].u_slice, slices\[6\].u_slice. ...
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

We read the nets that cross that area's edge on the tree's database. 8,247 nets carried the rule there, not 2,810:
every buffer that repair put on a net with the rule passed it to both of its nets, including the fan-out trees of
the dispatch and fill buses in front of each slice. Of the 2,023 nets with a pin in the area, 1,837 carried the rule.
1,580 of those joined only top cells, mostly repeaters and fan-out branches in front of slices 2 and 6, and 257 were
drops to the slices' pins. The rule sent them all up to M6 and M7 in a channel 19.44 um wide. Only 163 nets with the rule
passed through the area. The channel's M6 tracks and the M7 tracks left beside the reservation cannot take
drops as well as through traffic, so the choice, not the floorplan, overflowed it.

Fix
---

The rule now goes to the bus nets, chosen from the layout (``flow/bus_nets.tcl``):

- A bus is traced from the slices' result, miss, dispatch and fill pins through the top's buffers and inverters.
- The floorplan gives columns: the x range of the slices above one another, widened to the middle of the channels
  beside them, with the west strip before the first and the east strip after the last.
- A bus segment takes the rule when a whole column lies between two of its pins, so that it crosses a slice.
  Segments within one slice's front, the drops to the pins among them, stay on the lower layers.
- The choice is made before the placement's repair, so that repair estimates those nets on M6 and M7, and again
  on the legal placement after repair, with every inherited rule first taken off.

Two wider choices were tried and dropped:

- r45b: every bus segment whose pins lie in two columns or more. 2,823 nets before repair, 6,635 carrying the rule
  after it, 4,185 kept. Global routing finished, but detailed routing stopped after two rounds with 176,146
  violations, 61,210 of them shorts on M6 and 32,517 on M7. Setup read -138.5 ps at global route.
- r45d: the choice of r45c before repair, and after it every segment that inherited the rule and has pins in two
  columns, 2,261 nets. Placement ended at +43.6 ps, but global route read -115.9 ps, repair on global routes ended at
  -144.1 ps, and detailed routing needed ten rounds (145,606 violations in the first). Routed, setup read -51.1 ps at
  SS, with 16 nets given a halfway slew buffer. The repair placed the chains' buffers for straight M6 and M7 wires
  that the routes, which climb out of the channel and back, did not give.

r45c: bus segments that cross a slice
-------------------------------------

834 bus nets took the rule before repair and 75 after it (3,644 inherited rules were taken off), 93 at the routed
stage with the nets of later buffers, all on their layers (``report_net_routing``: 0 of 93 miss). Global routing
left 3,375 gcell edges over the adjusted capacity by 3,418 tracks, all with free tracks, and 2,981 edges by 3,015
tracks after repair, all with free tracks. Detailed routing ended with no violation.

Of the 610 other nets with over 150 um of routed wire, the router put 79% of that wire on M6 and M7 by itself; 17
run over 100 um on M2 and M4 in the central channel. The placement's last report reads +9.8 ps, since the segments
that were buffered for M6 and M7 are then estimated on the lower layers again.

The halfway slew buffer was still needed on one net, ``net13159``: a segment of slice 5's miss bus from a repair
buffer in front of slice 5 to the capture logic in the west strip (165.2 um), made by a repair after the
placement's choice, so that it carried no rule. The step stays.

=====================================  ======================  ======================
Figure                                 r39 (r43's layout)      r45c
=====================================  ======================  ======================
Nets holding the M6/M7 rule            1 and its buffer's net  75 placed, 93 routed
Setup at SS, global route              -55.6 ps                -113.0 ps
Setup at SS, after repair there        -67.8 ps                -41.9 ps
Setup at SS, routed (flow)             +16.2 ps                +21.6 ps
Hold at FF, routed (flow)              +12.3 ps                +13.0 ps
Setup / hold, sign-off timing groups   +21.6 / +10.3 ps        +28.2 / +12.9 ps
Worst slew at SS (limit 320 ps)        279.8 ps                290.8 ps
Nets given a halfway slew buffer       8                       1
Router markers                         0                       0
Top cells / area                       45,196 / 6,163 um2      46,699 / 6,219 um2
Hold buffers, flat share               7.27%                   7.30%
SLVT share of the top's cells          19.0%                   20.9%
Flat insertion / flat skew at SS       462.7 / 78.3 ps         486.1 / 75.6 ps
Skew of the top's registers at SS      45.4 ps                 58.3 ps
=====================================  ======================  ======================

The sign-off timing groups of r45c (``signoff run -j 4 signoff/rst_unit.toml --only
slack,corners,electrical,clocks,parasitics``, 26 minutes) passed all five:

::

    PASS  parasitics   3 of 3 items passed, 909 s
    PASS  electrical   13 of 13 items passed, 909 s
    PASS  slack        36 of 36 items passed, 910 s
    PASS  corners      11 of 11 items passed, 910 s
    PASS  clocks       10 of 10 items passed, 1558 s
    figures: period_ns=0.909 setup_slack_ns=0.028246 hold_slack_ns=0.012875

The own checks on r45c (``make own-checks LEVEL=rst_unit STAGE=final``) passed floorplan, scan, reset, Vt, hold
buffers and clocks. The flat timing and flat drop figures of this layout are those of the whole run in the
release record.

Open
----

- 17 long nets still run on M2 and M4 in the central channel; each is a bus segment between two neighbouring
  columns, which the choice leaves free.
- Why detailed routing broke down in r45b was not traced beyond the count of shorts by layer.
