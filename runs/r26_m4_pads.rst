Runs r26 to r29: the M4 pads over the memories, and the slice's whole run on the trimmed pads
=============================================================================================

- 3267ac3 trims the M4 pad of each slice via onto a memory's 96 nm supply pin to one 24 nm bar per row of cuts
  (1,552 vias a slice). The flow's figures are unchanged: slice +24.8 ps SS, +11.4 ps FF; top +14.5 / +8.6 ps.
- r26: ``signoff run -j 4 signoff/rst_slice.toml --record`` on the build of 3267ac3: SIGNOFF PASS, 27 checks, in
  7,909 s (setup +27.9 ps, hold +11.1 ps, 48.15 mW; drc drew 40 of 196 windows). ``runs/signoff.csv`` holds its figures.
- r27: ``signoff run --only drc`` on the unit of 3267ac3: the 2,547 M4.W.3 markers are gone; 30 M4.S.2 remain, where
  a strap crosses the pin edge of the second vertex-cache memory and the via on each supply pin's end stands 24 nm
  from the signal pin beside it.
- r28: the next commit leaves out the vias within 40 nm end to end (24 nm side to side) of a memory's signal pin,
  33 a slice. The unit's drc check on that layout: no marker beyond the stock blocks' rules (366 of 1,830 windows);
  flow figures unchanged.
- r29: the unit's ir check tried again on r28's layout: 2.85% / 3.01% at the slices' centre nodes, as before; the
  tool item stays, and the flat analysis stands in (not run again on this layout).

Open: no slice run has judged r28's GDS (levels), and the flat drop analysis and the unit's whole run are not run
on it.
