# Lenzburg-RST shear transform unit

`rst_unit` is the ray-space shear transform unit of a GPU ray-tracing core. It takes ray setups and leaf tests from the
traversal unit, keeps each ray with its dominant axis permuted to z and its shear factors precomputed, and streams every
vertex of a leaf, translated and sheared into ray space, to the triangle edge-test lanes at one vertex per slice per
cycle. It is built in ASAP7 at 1.1 GHz from seven hardened `rst_slice` partitions, each with a 64-ray table, a two-way
512-vertex cache and its own result port, plus top logic that computes the shear factors, dispatches work and merges
cache misses onto one memory port.

![Routed unit: seven slices in two rows, the top's buses on M6 and M7 over them](runs/rst_unit_final.png)

**Status: release 1.0. Both levels are routed to GDS at full size; the slice is signed off, and the unit is open on
one tool item.** In the release run the slice's whole sign-off run ended SIGNOFF PASS (r44) and the unit's whole run
passed 28 checks, levels, goals and DRC among them, and reads SIGNOFF OPEN on the drop analysis alone, which
`signoff/pending` lists as the tool item `rst_unit:ir` (r46). The project's own checks pass on both levels, flat
timing, flat clocks and flat drop included. The RTL is frozen at commit c75b727, with one change since (below).

## Release 1.0

Release 1.0 is tag `v1.0`. Its run is `make signoff` in two halves on clean clones with empty build folders, then
`make handoff` (`runs/r46_release_signoff.rst`):

- r44: `make signoff-start signoff-slice` on 2acf6d3. The slice's whole run: SIGNOFF PASS, 29 checks.
- r46: `make signoff-unit SIGNOFF_ARGS=--record` on b94f85e, then `make handoff HANDOFF_RUN=r46`. The unit's whole
  run: SIGNOFF OPEN, 28 checks passed, `rst_unit:ir` open as a tool item. The hand-off holds 25 views and
  its checks passed.

The slice's sources and GDS are the same in both halves (GDS SHA-256 `25e74e5b4993be63...`), which the unit's check
`levels` compares. Commits after b94f85e up to `v1.0` change only documents, run records and `runs/signoff.csv`,
which the unit's run rewrote with `--record`.

What is signed off: the slice (SIGNOFF PASS, r44). What stays open, with its reason:

- `rst_unit:ir`, a tool item: the sign-off command's drop analysis of the unit draws each slice's whole current at
  one node at the slice's centre, so it cannot judge this design. The flat drop analysis stands in and passes (r46).
- Mutant survivors: the ray table's register-file write clock inverted (slice and unit), and a slice's registered
  reset stuck released in its queue head's ray-write condition (unit); see Open items.
- Limits of the bench and of the bus-layer rule, and the CI time above its 20-minute aim; see Open items.
- The memories have one typical view and no layout, so every figure that rests on them is an estimate.

## Targets and results

Every figure names its run; r44 was made on commit 2acf6d3, r45c and r46 on b94f85e's flow (r45c on 3984091 with
the same layout scripts), and the flat checks ran on the routed layout of r46 within `make signoff-unit`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, routed, SS | 909 ps | slice sign-off +27.9 ps; unit sign-off +28.2 ps; flat +22.36 ps | r44, r46 |
| Hold, routed, FF | 0 ps | slice sign-off +11.1 ps; unit sign-off +12.9 ps; flat +11.92 ps at the top, +11.41 ps inside every slice (shift +11.98 / +11.54 ps) | r44, r46 |
| Throughput | 1 vertex per slice per cycle | 1.000 (7.000 vertices per cycle, 7 slices) | bench `test=workload`, r44, r46 |
| Hit latency | 14 cycles or fewer | 13 cycles on every checked vertex; setup to first vertex 26 of 32 | bench `test=latency`, r44, r46 |
| Cells | about 225,000 | about 233,000 at synthesis; 319,027 routed (top 46,699, slice 38,904) | r01, r44, r46 |
| SLVT share | at most 35% per level | slice 7.7%, top 20.9% | r44, r46 |
| Outline | about 2:1 | 608.7 x 299.7 um, 2.03:1; die 182,440 um2 (goal at most 182,700) | r46 |
| Slice outline | 52% utilization | 133.542 x 139.050 um, die 18,569 um2 (goal at most 18,600); 52.6% routed | r44 |
| Channels between slices | at most 12 um | 9.02 um | r46 |
| Insertion delay | 350 ps in a slice, 595 ps from the unit's pin | 225.2 ps alone, 229.4 to 234.2 ps in the unit; 486.1 ps flat at SS | r44, r46 |
| Skew | 80 ps a level, 100 ps flat | slice alone 31.7 ps, slices in the unit 37.3 to 39.2 ps, top 58.3 ps, flat 75.6 ps at SS | r44, r46 |
| Hold buffers | under 10% of cell area, flat | 7.30% (slice alone 7.74%) | r44, r46 |
| M7 reservation | a third of the tracks | 3,168 of 9,512 tracks (33.3%), left free in the unit's LEF | r46 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +27.9 ps, hold +11.1 ps, 48.15 mW | r44 |
| Unit sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, levels, goals and DRC among them; ir open (tool item); setup +28.2 ps, hold +12.9 ps, 355.8 mW | r46 |
| Static IR drop | 3% a rail: 1.5% a slice, 1.5% the top | slice 0.54% / 0.88%; the unit's sign-off analysis 2.85% / 3.01% at one node a slice (tool item); flat: top cells 0.43% / 0.42%, slice pins 0.35% / 0.35%, every slice cell and memory at most 2.42% / 2.64% | r44, r46 |
| Coverage | 90% of lines and branches | slice 99.4% / 99.3%, unit 99.7% / 99.6% | r44, r46 |
| Mutants | 85% of 30, 70% of 20 | slice 29 / 30 and 20 / 20; unit 29 / 30 and 19 / 20 | r44, r46 |

The flat figures come from the project's own checks (`make check-flat-timing` and `make check-clocks` with
`LEVEL=rst_unit STAGE=final`, and `make check-flat-ir`), which time both levels' routed netlists flat with each
slice's parasitics, and solve the drop on the top's layout with every slice's grid and cells in place.

The sign-off command's drop analysis of the unit draws each slice's whole current at one node at the slice's centre,
fed only along the row of the slice's supply pins through it, so it cannot judge this design: `rst_unit:ir` stays
open in `signoff/pending` as a tool item, and the flat drop analysis (`checks/flat_ir`) stands in for it. It holds
the top's cells and the slices' pins to the top's 1.5% and every cell of a slice to the whole rail budget of 3%. The runs
and the commits they were made on are listed in `runs/runs.rst`. The memories have one typical view and no layout, so
every figure that rests on them is an estimate.

## RTL freeze

The RTL is frozen at commit c75b727 (`rtl/`, `designs/`). The outlines derive from the measured cell area at the
specification's slice utilization: the slice is 133.542 x 139.050 um (core 131.38 x 136.89 um, routed at 52.9%; 52.6% on the current grid),
and the unit is 608.742 x 299.700 um (2.03:1). After freeze an RTL change needs a reason from a report, a review
finding or a failing test. One change has been made since: 09f0c69 holds the top's own reset for at least three
cycles, because the short-reset test (`make test-reset`, r35) lost and repeated leaf tests after a reset of one or two
cycles. It changes only `rtl/rst_reset_pipeline.sv`, which the slice does not contain.

## Open items

These are known and not yet mended. The pending rows of the sign-off command stand in `signoff/pending`.

- The unit's drop analysis in the sign-off command cannot judge the design (`rst_unit:ir`, above). The flat drop
  analysis stands in.
- Mutants that the bench does not catch (r33, r35). No legal port sequence shows either one, as traced in
  `runs/r35_reset_mutants.rst`:

  | Level | Mutant | Why no run sees it |
  |---|---|---|
  | slice, unit | the ray table's register-file write clock inverted | a write on the falling edge is invisible to a zero-delay simulation, since a ray write and a read of its slot never meet at one edge in any state |
  | unit | a slice's registered reset stuck released in its queue head's ray-write condition | it acts only at the first edge of the slice's registered reset (R+3), where the input queue's credit register is cleared, so no credit returns. The head's ray is written into the ray table, and only a leaf test of a ray with no setup since the reset reads it, whose coordinates the interface leaves unspecified |

- Limits of the bench. The configuration barrier behind a slice's last vertex is checked as a bound of 13 to 24
  edges (it measures 16), because the interface does not give the delay of a slice's idle report. The check of the
  miss merge's round-robin order assumes that identical slices send their misses in dispatch order, and the order
  after reset acts only on a first grant that never has two slices waiting, so no port shows it. A fill is taken as
  the barrier's last condition after 64 quiet edges, an allowance of the bench's own.
- The top's bus segments that cross a slice are held to M6 and M7 (r45c, `runs/r45_bus_layers.rst`). 17 long bus
  segments between neighbouring columns of slices still run on M2 and M4 in the central channel, and one net needs
  the halfway slew buffer after routing. Wider choices of nets broke detailed routing (r45b) or setup (r45d).
- The CI run (1,265 s on a clean clone of c0a3e06, 1,385 s for the landing of 6569214, up to 30 minutes in r33 and
  r34) is above the 20 minutes aimed at. The unit's
  mutant check is most of it.

## Building

The tools needed are the synthesis, layout, equivalence and simulation tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off.

- `make ci` is the test command. It runs the sign-off command's lock, design, bench, coverage and mutant checks of
  both levels side by side with the layout steps: the slice flow to GDS, the equivalence proof of the placed slice,
  the slice's timing views, the top through placement, the early sign-off of both levels and the floorplan check,
  and the short-reset test (`make test-reset`, resets of one to seven cycles in mid-traffic).
  `.ci/run` installs what it needs and calls it. It took 21 to 30 minutes on clean clones here (r33, r34, r40, c0a3e06), most of it in the
  unit's mutant check, while a whole sign-off run used four to eight of the machine's cores.
- `make bench` runs the twelve bench runs in Verilator, `make bench-four-state` in the four-state simulator.
- `make model` runs the protocol models (outside CI, about ten minutes, Debian package `rumur`).
- `make slice-final unit-final` builds both levels to GDS; `make handoff` collects the hand-off views (GDS, LEF,
  Liberty a corner, netlists, SPEF, constraints of each mode, scan chains and the flat clock report at SS and FF) in
  `build/handoff`, as listed in the hand-off notes; `make signoff` rebuilds every level
  and runs, one level after the other, the sign-off command's whole run and the project's own checks
  (`make own-checks LEVEL=... STAGE=final`, `mk/checks.mk`); it takes about five hours here (the slice's run 3.3
  hours at four jobs in r44). Its halves `make signoff-slice` and `make signoff-unit` can run apart, on checkouts
  whose slice sources agree. Two whole runs side by side need more than this machine's 47 GB.

`build/` is where everything is built. It is never committed.

## Documents

- `doc/plan.rst`: targets, structure, sizes, clocking, floorplan, power, scan, port budgets and the protocol model.
- `doc/interface.rst`: ports, packet formats, arithmetic, ordering, reset and latency, fully enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each case.
- `doc/handoff.rst`: the hand-off views, their corners and modes, and the limits that go with them.
- `runs/runs.rst`: the table of runs and the records of the runs that decided something.
