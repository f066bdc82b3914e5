# Lenzburg-RST shear transform unit

`rst_unit` is the ray-space shear transform unit of a GPU ray-tracing core. It takes ray setups and leaf tests from the
traversal unit, keeps each ray with its dominant axis permuted to z and its shear factors precomputed, and streams every
vertex of a leaf, translated and sheared into ray space, to the triangle edge-test lanes at one vertex per slice per
cycle. It is built in ASAP7 at 1.1 GHz from seven hardened `rst_slice` partitions, each with a 64-ray table, a two-way
512-vertex cache and its own result port, plus top logic that computes the shear factors, dispatches work and merges
cache misses onto one memory port.

![Routed unit: seven slices in two rows, the top's buses on M6 and M7 over them](runs/rst_unit_final.png)

**Status: both levels are routed to GDS at full size after the miss-queue replay change; the slice is signed off,
and the unit is open on one tool item.** On commit a4f631e the slice's whole sign-off run ended SIGNOFF PASS (r47)
and the unit's whole run ended SIGNOFF OPEN on the drop analysis alone, which `signoff/pending` lists as the tool
item `rst_unit:ir`, with 28 checks passed, levels, goals and DRC among them (r48). The project's own checks pass on
both levels, flat timing, flat clocks and flat drop included. The RTL is frozen at commit c75b727, with two changes
since (below).

## Release run

The release run is on commit a4f631e, on a clean clone with an empty build folder (`runs/r47_replay_signoff.rst`):

- r47: `make signoff-start signoff-slice SIGNOFF_ARGS=--record`. The slice's whole run: SIGNOFF PASS, 28 checks
  passed, then the slice's own checks, all passed.
- r48: the unit's whole run, `signoff run -j 8 signoff/rst_unit.toml --record`, its own checks, and `make handoff
  HANDOFF_RUN=r48`: SIGNOFF OPEN, 28 checks passed, `rst_unit:ir` open as a tool item. The hand-off holds 25 views and
  its checks passed.

The unit's run was started beside the slice's first and stopped for memory; the run that counts began after r47
had passed. The unit's own checks ran in the same clone on the same layout: all but the flat drop in the make of a
start that was stopped, the flat drop after r48 with its power. `make signoff` did not run as one command.

Both levels' layouts are the same in the working build and in the release clone (GDS SHA-256 `1575237705e56d52...`
for the slice and `1257e7ba8741aca8...` for the unit). Commits after a4f631e change only documents, the protocol
model, run records and pictures, `runs/signoff.csv` and the reason of the pending row `rst_unit:ir`.

What is signed off: the slice (SIGNOFF PASS, r47). What stays open, with its reason:

- `rst_unit:ir`, a tool item: the sign-off command's drop analysis of the unit draws each slice's whole current at
  one node at the slice's centre, so it cannot judge this design. The flat drop analysis stands in and passes (r48).
- Mutant survivors: the ray table's register-file write clock inverted (slice and unit), and a slice's registered
  reset stuck released in its queue head's ray-write condition (unit); see Open items.
- Limits of the bench and of the bus-layer rule, and the CI time above its 20-minute aim; see Open items.
- The memories have one typical view and no layout, so every figure that rests on them is an estimate.

## Targets and results

Every figure names its run. r47 and r48 were made on commit a4f631e in one clean clone; the flat checks are the
project's own checks on r48's routed layout in that clone (flat drop with the power of r47 and r48).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, routed, SS | 909 ps | slice sign-off +22.0 ps; unit sign-off +19.5 ps; flat +15.13 ps | r47, r48 |
| Hold, routed, FF | 0 ps | slice sign-off +6.1 ps; unit sign-off +12.8 ps; flat +13.30 ps at the top, +11.18 ps inside every slice (shift +13.31 / +11.18 ps) | r47, r48 |
| Throughput | 1 vertex per slice per cycle | 1.000 (7.000 vertices per cycle, 7 slices) | bench `test=workload`, r47, r48 |
| Hit latency | 14 cycles or fewer | 13 cycles on every checked vertex, also with seven and eight miss-queue entries held; setup to first vertex 26 of 32 | bench `test=latency`, r47, r48 |
| Cells | about 225,000 | about 231,000 at synthesis; 317,762 routed (top 45,056, slice 38,958) | r01, r47, r48 |
| SLVT share | at most 35% per level | slice 3.8%, top 24.1% | r47, r48 |
| Outline | about 2:1 | 607.4 x 299.7 um, 2.03:1; die 182,035 um2 (goal at most 182,700) | r48 |
| Slice outline | 52% utilization | 133.488 x 139.050 um, die 18,562 um2 (goal at most 18,600); 52.8% routed | r47 |
| Channels between slices | at most 12 um | 8.64 um | r48 |
| Insertion delay | 350 ps in a slice, 595 ps from the unit's pin | 226.3 ps alone, 231.7 to 238.7 ps in the unit; 493.1 ps flat at SS | r47, r48 |
| Skew | 80 ps a level, 100 ps flat | slice alone 36.7 ps, slices in the unit 44.0 to 44.7 ps, top 51.4 ps, flat 67.5 ps at SS | r47, r48 |
| Hold buffers | under 10% of cell area, flat | 7.53% (slice alone 8.06%) | r47, r48 |
| M7 reservation | a third of the tracks | 3,155 of 9,491 tracks (33.2%), left free in the unit's LEF | r48 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +22.0 ps, hold +6.1 ps, 48.10 mW | r47 |
| Unit sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, levels, goals and DRC among them; ir open (tool item); setup +19.5 ps, hold +12.8 ps, 355.4 mW | r48 |
| Static IR drop | 3% a rail: 1.5% a slice, 1.5% the top | slice 0.56% / 1.20%; the unit's sign-off analysis 2.86% / 3.01% at one node a slice (tool item); flat: top cells 0.67% / 0.50%, slice pins 0.34% / 0.34%, every slice cell and memory at most 2.40% / 2.66% | r47, r48 |
| Coverage | 90% of lines and branches | slice 99.4% / 99.3%, unit 99.7% / 99.6% | r47, r48 |
| Mutants | 85% of 30, 70% of 20 | slice 29 / 30 and 20 / 20; unit 29 / 30 and 19 / 20 | r47, r48 |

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
specification's slice utilization, so they follow the RTL: on the current RTL the slice is 133.488 x 139.050 um
(core 131.33 x 136.89 um), and the unit is 607.392 x 299.700 um (2.03:1). After freeze an RTL change needs a reason from a report, a review finding or a failing
test. Two changes have been made since:

- 09f0c69 holds the top's own reset for at least three cycles, because the short-reset test (`make test-reset`, r35)
  lost and repeated leaf tests after a reset of one or two cycles. It changes only `rtl/rst_reset_pipeline.sv`, which
  the slice does not contain.
- a190c6a lets a slice issue a lookup whether or not its miss queue has a free entry, and replays a miss that finds
  every entry taken, because an all-hit leaf test waited for memory while seven or eight entries were held (one
  vertex every other cycle with seven, none with eight). The bench's `test=latency` now holds seven and then eight
  entries and times such a leaf test at exactly E+13+k; it fails on the RTL before the change. Both levels were laid
  out and signed off again on it (r47, r48). No ECO script or metal change was made for it.

## Open items

These are known and not yet mended. The pending rows of the sign-off command stand in `signoff/pending`.

- The unit's drop analysis in the sign-off command cannot judge the design (`rst_unit:ir`, above). The flat drop
  analysis stands in.
- Mutants that the bench does not catch (r33, r35, again in r47 and r48). No legal port sequence shows either one, as
  traced in `runs/r35_reset_mutants.rst`:

  | Level | Mutant | Why no run sees it |
  |---|---|---|
  | slice, unit | the ray table's register-file write clock inverted | a write on the falling edge is invisible to a zero-delay simulation, since a ray write and a read of its slot never meet at one edge in any state |
  | unit | a slice's registered reset stuck released in its queue head's ray-write condition | it acts only at the first edge of the slice's registered reset (R+3), where the input queue's credit register is cleared, so no credit returns. The head's ray is written into the ray table, and only a leaf test of a ray with no setup since the reset reads it, whose coordinates the interface leaves unspecified |

- Limits of the bench. The configuration barrier behind a slice's last vertex is checked as a bound of 13 to 24
  edges (it measures 16), because the interface does not give the delay of a slice's idle report. The check of the
  miss merge's round-robin order assumes that identical slices send their misses in dispatch order, and the order
  after reset acts only on a first grant that never has two slices waiting, so no port shows it. A fill is taken as
  the barrier's last condition after 64 quiet edges, an allowance of the bench's own. The held-miss phases infer an
  empty input queue, an idle sequencer and the miss queue's occupancy from idle edges and the requests that memory
  took, since no port shows them; they hold seven and eight entries, not one to six, and give no timing for the hits
  behind a miss that waits for a free entry, which the interface does not give either.
- The top's bus segments that cross a slice are held to M6 and M7 (`runs/r45_bus_layers.rst`): 33 nets at the routed
  stage in r48's layout, none off those layers. Eight segments of the fill bus between neighbouring columns of
  slices run 109 to 142 um on M2 and M4 in the central channel. No net needed the halfway slew buffer after routing
  in r48; the step stays in the route stage for layouts that need it.
- The CI run (1,033 s on a clean clone of 8fb731d and 1,289 s on one of b5fe168 beside a sign-off run, both with an
  empty HOME here, 1,503 s for the landing of 5a6e211) is near or above the 20 minutes aimed at. The
  unit's mutant check is most of it.

## Building

The tools needed are the synthesis, layout, equivalence and simulation tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off.

- `make ci` is the test command. It runs the sign-off command's lock, design, bench, coverage and mutant checks of
  both levels side by side with the layout steps: the slice flow to GDS, the equivalence proof of the placed slice,
  the slice's timing views, the top through placement, the early sign-off of both levels and the floorplan check,
  and the short-reset test (`make test-reset`, resets of one to seven cycles in mid-traffic).
  `.ci/run` installs what it needs and calls it. It took 21 to 30 minutes on clean clones here (r33, r34, r40, c0a3e06, b5fe168), most of it in the
  unit's mutant check, while a whole sign-off run used four to eight of the machine's cores.
- `make bench` runs the twelve bench runs in Verilator, `make bench-four-state` in the four-state simulator.
- `make model` runs the protocol models (outside CI, about ten minutes, Debian package `rumur`).
- `make slice-final unit-final` builds both levels to GDS; `make handoff` collects the hand-off views (GDS, LEF,
  Liberty a corner, netlists, SPEF, constraints of each mode, scan chains and the flat clock report at SS and FF) in
  `build/handoff`, as listed in the hand-off notes; `make signoff` rebuilds every level
  and runs, one level after the other, the sign-off command's whole run and the project's own checks
  (`make own-checks LEVEL=... STAGE=final`, `mk/checks.mk`); it took about five hours in r44 and r46 (the slice's
  run 3.3 hours at four jobs in r44, 1.8 hours in r47). Its halves `make signoff-slice` and `make signoff-unit` can run apart, on checkouts
  whose slice sources agree. Two whole runs side by side need more than this machine's 47 GB.

`build/` is where everything is built. It is never committed.

## Documents

- `doc/plan.rst`: targets, structure, sizes, clocking, floorplan, power, scan, port budgets and the protocol model.
- `doc/interface.rst`: ports, packet formats, arithmetic, ordering, reset and latency, fully enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each case.
- `doc/handoff.rst`: the hand-off views, their corners and modes, and the limits that go with them.
- `runs/runs.rst`: the table of runs and the records of the runs that decided something.
