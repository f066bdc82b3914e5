Design review
=============

The plan was reviewed by reading it against the block specification, before the RTL was written. The review worked
concrete cases through the plan (the floorplan, clocking across the corners, the power plan and the design's own
hazards) and kept only faults that a failing case shows. A second reading of the plan added four cases
(R12 to R15), and writing the interface document found one more (R11).

The table gives each case, its severity, the fix as built and what covers it now. Bench runs are named by their
plusargs. The sign-off command's bench check runs all twelve of them, and it passed in the slice's whole run r47 and
in the unit's whole run r48, on the current RTL. The unit's own checks (``make own-checks LEVEL=rst_unit
STAGE=final``) ran on the layout of r48. Limits are the block specification's.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slice registers ``res_ready`` and ``miss_ready`` like its other inputs. When ready falls, the slice sends one
       more vertex, which the full egress buffer drops. A lost miss request leaves a miss with no fill, and the slice
       then stalls for good. Lowering ready a cycle early instead halves throughput.
     - serious
     - Both readies come from a top flop and drive the slice's skid-buffer and miss-queue control directly.
     - ``test=backpressure`` (every vertex exactly once under random ready) and ``test=workload`` (one vertex per
       slice per cycle), r47 and r48. The slice's whole run r47 meets the readies' port budgets.
   * - R2
     - Two rays of one slice miss the same vertex and the top merges the requests. The fill went straight to the
       transform, which takes one vertex a cycle and has no backpressure on the fill side, so one waiter was lost. A
       stalled result port lost a waiter the same way.
     - serious
     - Each miss-queue entry stores its vertex. A fill is stored in every matching entry, and filled entries enter the
       transform under its normal stall.
     - The protocol models (``make model``, outside CI). ``test=misses`` under result backpressure, r47 and r48.
   * - R3
     - A configuration changes the vertex-buffer base while leaf tests are still queued in a slice. A queued leaf test
       later misses and fetches from the new buffer.
     - serious
     - A configuration waits until the parking buffer is empty, every slice is idle and no miss is outstanding.
     - ``test=config``, r47 and r48.
   * - R4
     - A setup and an instance entry of one ray are both in the setup pipeline. With one busy bit, the first ray write
       clears it and a leaf test passes the instance entry.
     - serious
     - A count of setups in flight for each ray, kept as a match against every setup stage.
     - ``test=order``, r47 and r48.
   * - R5
     - A leaf test waits at decode for its ray's setup, and all-hit leaf tests of other rays behind it take about 22
       cycles against the 14 allowed.
     - serious
     - A four-entry parking buffer that other rays' packets pass. The latency bound is stated for a leaf test whose ray
       has no setup in flight.
     - ``test=latency``, and ``test=order`` with six busy rays against the parking buffer, r47 and r48.
   * - R6
     - A reset in mid-traffic leaves a fill due. The fill answers a new request for the same index under a new base,
       and stale data is cached. Fills were also taken during reset.
     - serious
     - The memory side is reset with the unit. Fills during reset, and fills with no merge-table entry, are dropped.
     - ``test=reset``, r47 and r48. ``make test-reset`` (resets of one to seven cycles in mid-traffic) in the CI
       run on c0a3e06.
   * - R7
     - The top's slice-facing flops hang on a branch matched to the slice's tree at the slow corner only. At the fast
       corner the slice flops are clocked about 32 ps later and the dispatch and fill paths into the slices fail hold by
       about 42 ps.
     - serious
     - The top's slice-facing flops are clocked with the slice's own registers: the tree builder balances the top's
       registers against each slice's insertion delay from its timing view of that corner, with the same kind of
       buffer tree (the plan, Clocking). Hold repair at FF on extracted wires mends the rest.
     - Flat timing on the layout of r48 (``make check-flat-timing LEVEL=rst_unit STAGE=final``). Hold at FF reads
       +13.30 ps at the top and +11.18 ps in every slice in mode ``func``, and +13.31 ps and +11.18 ps in mode
       ``shift``. On the same layout hold buffers are 7.53% of the cell area flat (``make check-hold-buffers``,
       limit 10%) and the flat skew is 67.5 ps at SS (``make check-clocks``, limit 100 ps). The unit's whole run
       r48 reads +12.8 ps of hold at FF.
   * - R8
     - Registering ``scan_en`` at the slice boundary puts that register on a chain, so case analysis stops at it.
     - minor
     - ``scan_en`` is buffered only.
     - ``make check-scan`` shifts through every chain of the routed slice (4 chains, 7,956 flops, r47) and of the
       unit (32 chains, 6,908 flops, r48). The slice's whole run r47 times mode ``shift``, and its flat
       timing reads +7.41 ps of hold at FF in that mode (r47).
   * - R9
     - Six slices in two rows of three give about 1.55:1, short of 2:1.
     - minor
     - Seven slices stand in two rows of four and three, and the eighth place holds the result buffers of the north
       row (the plan, Floorplan).
     - The unit's floorplan check on the layout of r48 (32 items, among them the outline held to 1.8:1 to
       2.2:1).
   * - R10
     - A hit with two fill writes in its lookup window takes 15 cycles.
     - minor
     - The 14-cycle bound is stated for hits with no fill write in their window.
     - ``test=latency``, r47 and r48.
   * - R11
     - Setup S1, leaf test L and setup S2 of one ray arrive in that order. L parks behind S1, but S2 enters the setup
       pipeline and L is released only when both are dispatched, so L is transformed with S2's data.
     - serious
     - A setup or instance entry whose ray has a packet parked waits at decode until that ray has none.
     - ``test=order``, r47 and r48.
   * - R12
     - A configuration directly behind a leaf test takes effect while the leaf test sits in the dispatch register. Its
       slice still looks idle, the leaf test misses later and fetches under the new base.
     - serious
     - Each slice has a registered idle output, and a configuration also waits for an empty dispatch register and for
       every credit to return. Idle falls no later than the credit return of the item that made the slice busy.
     - ``test=config`` (a configuration right behind one leaf test), r47 and r48.
   * - R13
     - The result tag had three bits of leaf sequence. A vertex of leaf 0 waits for a slow fill while leaves 1 to 8 of
       the same ray hit, and leaf 8 carries the same tag as the missing vertex.
     - serious
     - The tag carries the slot (the port gives the slice) and a six-bit leaf number. A slice never gives a new leaf a
       number that a waiting miss entry carries.
     - ``test=wrap``, r47 and r48.
   * - R14
     - A ray write waits at the head of the in-order input queue for a miss of that ray to be filled. All-hit leaf
       tests of other rays behind it wait about 100 cycles, and a full queue stops the dispatcher for every slice.
     - serious
     - Each miss entry keeps a copy of its ray's data, so a ray write waits for memory only behind a vertex of its
       slot that waits for a free miss-queue entry.
     - ``test=latency`` (a ray write behind a slow fill), r47 and r48.
   * - R15
     - The unit's IR-drop analysis loads the top mesh with the top's cells only, while the slices hold most of the
       power. Both levels pass their 1.5% alone while the real total exceeds 3%.
     - serious
     - The unit's sign-off analysis loads each slice at 48.2 mW, the slice's measured power (48.10 mW in r47). The
       flat drop analysis solves the top's layout with every slice's grid, cells and memories in place, each at its
       measured power. It holds the top's cells and the slices' pins to the top's 1.5% and every cell of a slice to
       the whole 3% (the plan, Power).
     - Flat drop on the layout of r48 (``make check-flat-ir``). The top's cells read 0.669% / 0.495% (VDD / VSS)
       and the slices' pins 0.341% / 0.340%, against 1.5%. Every cell and memory of a slice reads at most
       2.395% / 2.663%, against 3%. The slice alone reads 0.56% / 1.20% (r47). The unit's sign-off analysis reads
       2.86% / 3.01% in r48 at the single node a slice where it draws the slice's current, so it stays open as a
       tool item and the flat analysis stands in for it.
