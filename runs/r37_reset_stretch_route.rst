Runs r37 to r39: the top's slews and setup after the reset change
=================================================================

The reset change of 09f0c69 adds three history flops to the top and leaves the slice as it was. ``make
unit-final`` rebuilt the top from synthesis (r37). The slice came out byte for byte as before, and so did every
stage of the top up to and including the clock tree, but the routed top broke the slew limit on six pins and kept
only 1.3 ps of setup:

::

    Pin                                    Limit    Slew   Slack
    ------------------------------------------------------------
    rebuffer19283/A                       320.00  440.20 -120.20 (VIOLATED)
    rebuffer24489/A                       320.00  427.53 -107.53 (VIOLATED)
    rebuffer24457/A                       320.00  404.36  -84.36 (VIOLATED)

Cause
-----

Each of the six pins is the far end of a two-pin net of 164 to 196 um between two repair buffers, run along the
central channel between x = 270 um and x = 450 um, on paths from the north slices' ``res_data``, ``res_valid``
and ``miss_index`` pins to the strips. Four of them lie on M2 for 124 to 145 um of their length and the other two
on M4. The paths have slack (53 ps on the worst), so nothing asked for a faster wire.

- Repair on global routes made the chains. It removed 1,467 buffers, inserted 2,395 and resized 8,364 cells, most
  of them on paths that met, and left eleven pins over the limit at global route (rebuffer24489/A 363 ps). r23's
  repair did the same and left nine.
- The top has design repair off on global routes, since it buffers every net over the slices. The repair on
  extracted wires was meant to mend what is left, but it calls the same design repair whenever a pin is over its
  limit. It buffered about 1,250 nets over the slices in each round and lost 100 to 150 ps of setup, so all three
  rounds were undone, with their hold repair. On r23 its rounds were undone the same way, and that layout
  met the limit only because its first detailed route happened to leave no pin over it.
- The long-net rule of the placement, which is to keep nets over 100 um on M6 and M7, has reached only the first of
  its 2,810 nets, through a fault in the layout hook (``tools/README.rst``, Hooks). Every layout so far was made so.
  Given all of them (r38a), placement ended at +46.2 ps and the tree at +12.9 ps, but global routing stopped on
  the central channel between slices 2 and 6, where 1,977 nets had to cross about 2,200 tracks. The hook is left
  as it is.

Setup fell in the reciprocal's division stages of ``u_setup``, which are logic-bound (686 ps of gates on the worst
path) and differ between the two netlists. Repair on global routes ended at +13.2 ps by its own figure where r23's
ended at +26.2, and detailed routing took about 12 ps from each. No repair on extracted wires was kept to win it
back.

Fix
---

Both changes sit in the route stage, so the top's placement and tree stay as in r37.

- The repair on extracted wires leaves design repair out where a level keeps it off on global routes, and at the
  top it aims at 15 ps of setup (``route_setup_margin``), the routed margin of r23.
- After it, every net with a pin within the slew margin (10%) of its limit gets a BUFx6f halfway between its
  driver and its farthest load, and is routed again. The margin covers the change from the extraction
  before the buffers to the final one after fill: in r38b, without it, rebuffer24401/A read under 320 ps there and
  321.6 ps at the end.

The slice keeps its design repair and a margin of 0, and its layout was rebuilt byte for byte.

::

    route: 8 nets within 10% of their slew limit
    route: buffer on net24000 at (367.3, 156.7) um, halfway along 162.5 um

In r39 the slews at the far end of each half read 74 to 138 ps, where the six pins had read 320 to 440 ps.

Results
-------

r37 is the branch at 09f0c69, r38 are trials on r37's tree, and r39 is ``make unit-final`` at a9305d5, made again
at 998df3a (comments only) with the same routed DEF, netlist and GDS byte for byte. Figures are the flow's reports
(``build/rst_unit/reports``).

=============================  ==========  ==========  ==========  ============  ==============  =======
Stage                          Run         Setup SS    Hold FF     Slew viol.    Cells           Markers
=============================  ==========  ==========  ==========  ============  ==============  =======
clock tree                     r37, r39    +3.9        +9.2        0             41,488          ..
global route                   r37, r39    -55.6       +7.8        2             41,488          ..
after repair on global routes  r37, r39    -67.8       +10.0       11            43,504          ..
routed                         r23         +14.5       +8.6        0             42,896          0
routed                         r37         +1.3        +8.7        6             43,504          0
routed                         r38b        +1.5        +12.3       1             45,192          0
routed                         r39         +16.2       +12.3       0             45,196          0
=============================  ==========  ==========  ==========  ============  ==============  =======

r38b had the repair on extracted wires without design repair and the slew buffers without a margin, and no
setup margin. Of the 1,692 cells that r39 adds over r37, 1,684 are hold buffers: with its rounds kept, the repair
now holds the level's 10 ps hold margin, which no routed top had kept before.

The own checks on r39:

- ``make check-hold-buffers LEVEL=rst_unit STAGE=final``: PASS, 7.27% of the flat standard-cell area (r23 7.01%);
  the top's 3,979 hold buffers are 4.15% of its own.
- ``make check-clocks LEVEL=rst_unit STAGE=final``: PASS, flat insertion delay 462.7 ps (limit 595), flat skew
  78.3 ps (limit 100), top skew 45.4 ps, each slice 44.8 to 46.1 ps. The tree is r37's. r23's flat skew was 96.0 ps.

The sign-off command's timing groups on r39 (``signoff run -j 4 signoff/rst_unit.toml --only
slack,corners,electrical,clocks,parasitics``) passed all five, in 21 minutes:

::

    PASS  parasitics   3 of 3 items passed, 756 s
    PASS  electrical   13 of 13 items passed, 756 s
    PASS  slack        36 of 36 items passed, 756 s
    PASS  corners      11 of 11 items passed, 756 s
    PASS  clocks       10 of 10 items passed, 1265 s
    figures: period_ns=0.909 setup_slack_ns=0.021616 hold_slack_ns=0.010339

Setup reads +21.6 ps at SS in mode ``func`` and hold +10.3 ps at FF, against +14.2 and +8.8 ps in r32's whole run
on r23. The worst slew at SS is 279.8 ps (rebuffer24099/A, limit 320). The other groups were not run, so the
command reports SIGNOFF PARTIAL.

Merging
-------

The change touches only the route stage. On main's RTL it would rebuild the slice byte for byte (the stamps see
the changed scripts) and the top from its route stage on, so r23's routed layout and its sign-off figures would be
made again.

Open
----

- The long-net rule of the placement reaches one net, and the floorplan has no room for all of them on M6 and M7.
- The flat timing, flat drop and whole sign-off runs have not been made on r39.
