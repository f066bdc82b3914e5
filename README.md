# Lenzburg-RST shear transform unit

`rst_unit` is the ray-space shear transform unit of a GPU ray-tracing core. It takes ray setups and leaf tests from the
traversal unit, keeps each ray with its dominant axis permuted to z and its shear factors precomputed, and streams every
vertex of a leaf, translated and sheared into ray space, to the triangle edge-test lanes at one vertex per slice per
cycle. It is built in ASAP7 at 1.1 GHz from seven hardened `rst_slice` partitions, each with a 64-ray table, a two-way
512-vertex cache and its own result port, plus top logic that computes the shear factors, dispatches work and merges
cache misses onto one memory port.

![Placed unit](runs/rst_unit_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full size, and the slice has been carried
through its clock tree and routing to GDS. A whole sign-off run of the slice ended OPEN with only the run record open
(r10). The top's clock tree and routing, flat timing and the unit's sign-off are open, and every open item stands in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, placement | 909 ps | slice +35.0 ps, top +36.2 ps slack (estimate, ideal clocks) | r06, r08 |
| Throughput | 1 vertex per slice per cycle | 1.000 (7.000 vertices per cycle, 7 slices) | bench `test=workload` |
| Hit latency | 14 cycles or fewer | 13 cycles on every checked vertex; setup to first vertex 26 of 32 | bench `test=latency` |
| Cells | about 225,000 | about 233,000 at synthesis (slice 29,112, top about 28,800) | r01 |
| SLVT share | at most 35% per level | slice 8.1% routed, top 14.6% at placement | r09, r08 |
| Outline | about 2:1 | 626.1 x 308.3 um, 2.03:1 | r08 |
| Channels between slices | at most 12 um | 8.96 um | r08 |
| Slice sign-off | SIGNOFF PASS | OPEN: 27 checks pass, only the run record is open; +2.3 ps setup at SS, +0.6 ps hold at FF | r10 |
| Slice utilization, routed | 52% | 49.0% | r09 |
| Insertion delay, skew | 350 / 595 ps, 80 / 100 ps | slice 238 ps mean, 21 ps skew (sign-off); top not built | r10 |
| Hold buffers | under 10% of cell area, flat | slice alone 7.16%; flat not measured | r09 |
| Static IR drop | 1.5% a level | slice 0.79%; top not built | r10 |
| Sign-off | SIGNOFF PASS at both levels | not run on the seven-slice layout | |

The runs and the commits they were made on are listed in `runs/runs.rst`. Figures from placement use ideal clocks and estimated wires, and the top's rest on the slice's placed-stage view, so
they are estimates. The memories have one typical view and no layout, so every figure that rests on them is an
estimate too.

## Building

The tools needed are the synthesis, layout, equivalence and simulation tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off.

- `make ci` is the test command. It runs the sign-off command's lock, design, bench and mutant checks on both levels,
  the slice flow through placement, the equivalence proof of the placed slice, the top through placement, the early
  sign-off of both levels and the floorplan check. `.ci/run` installs what it needs and calls it.
- `make bench` runs the twelve bench runs in Verilator, `make bench-four-state` in the four-state simulator.
- `make model` runs the protocol models (outside CI, about ten minutes, Debian package `rumur`).
- `make slice-place unit-place` builds both levels through placement; `make signoff` rebuilds every level and runs the
  sign-off and the project's own checks (`mk/checks.mk`).

`build/` is where everything is built. It is never committed.

## Documents

- `doc/plan.rst`: targets, structure, sizes, clocking, floorplan, power, scan, port budgets and the protocol model.
- `doc/interface.rst`: ports, packet formats, arithmetic, ordering, reset and latency, fully enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each case.
- `runs/runs.rst`: the table of runs and the records of the runs that decided something.
