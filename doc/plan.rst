Implementation plan of the shear transform unit
===============================================

The shear transform unit sits between the traversal unit and the triangle edge-test lanes of a ray-tracing core. It
keeps each ray in ray space, with its dominant direction axis permuted to z and its shear factors precomputed, and
streams every vertex of a leaf, translated and sheared, to the lanes. There is one unit per ray-tracing core.

The unit ``rst_unit`` is built in ASAP7 at 1.1 GHz as ``SLICES`` copies of one hardened partition, ``rst_slice``, plus
top logic. This release has seven slices. The ports, packet formats, arithmetic and ordering rules are in the interface
document. This plan gives the targets, the structure, and the sizes and margins derived from them.

Targets
-------

The block specification sets these targets. Every figure measured against them names the run that made it, in the
README and in ``runs/``.

========================  ===============================================================================
Item                      Target
========================  ===============================================================================
Clock                     909 ps (1.1 GHz) at SS, 0.63 V, 100 C with OCV; hold also at FF
Uncertainty               27 ps setup, 8 ps hold
Modes                     ``func``, and ``shift`` at 100 MHz with four chains per slice and four at the top
Input delay               ingress 410 ps, fill 455 ps
Output delay              memory request 455 ps, results 365 ps
Insertion delay           350 ps from a slice's clock pin, 595 ps from the unit's clock pin
Skew                      80 ps within a slice or the top, 100 ps flat
Hold buffers              under 10% of the standard-cell area, flat
Vt                        SLVT at most 35% of cells at each level
Floorplan                 about 2:1, slice utilization 52%, plain channels of at most 12 um
Layers                    slices M1 to M5, top up to M7 less a third of M7, M8 and M9 for power
Static IR drop            3% a rail, shared 1.5% to a slice and 1.5% to the top
Hit latency               14 cycles or fewer, ingress pin to result pin
Throughput                one vertex per slice per cycle on hits
========================  ===============================================================================

Structure
---------

The top holds the ingress buffer, the setup pipeline with its reciprocal, the ray scoreboard and parking buffer, the
dispatcher, the miss merge with its table of outstanding indices, the fill broadcast and one result egress buffer per
slice. Each slice holds an input queue, the leaf sequencer, the ray table, the two-way vertex cache, the miss queue, the
transform array and its result port.

========================  =======  ================================================================================
Unit                      Level    Size
========================  =======  ================================================================================
Ingress buffer            top      two entries of 256 bits
Setup pipeline            top      12 stages: dominant axis, permutation, reciprocal (8), two products (2)
Parking buffer            top      four packets
Merge table               top      16 vertex indices
Egress buffers            top      two entries of 114 bits for each slice
Input queue               slice    eight dispatch items
Ray table                 slice    64 rays of 192 bits in three 64x64 register files, axis order in flops
Vertex cache              slice    two ways of 256 sets in two 256x128 single-port memories, valid and LRU in flops
Miss queue                slice    eight entries, each with its vertex and a copy of its ray's data
Transform                 slice    six stages: subtract, multiply, subtract
========================  =======  ================================================================================

Size and slice count
--------------------

The block specification estimates 26,000 cells for a slice and 17,000 for the top, about 225,000 in all, and accepts
six to eight slices. The slice count was set from the first synthesis of each level at the full RTL, with the
register-keeping settings that equivalence and sign-off need (run ``r01`` in ``runs/``).

=====================  ===========  ==============  ==============================================
Level                  Cells        Registers       Note
=====================  ===========  ==============  ==============================================
Slice                  29,112       7,952           binary32 units about 11,400 of it
Top, 6 slices          27,796       6,567           reciprocal about 5,900, egress buffers grow with
                                                    the slice count by about 1,000 cells a slice
Top, 8 slices          29,844       7,179
=====================  ===========  ==============  ==============================================

Six slices give about 202,000 cells, seven about 233,000 and eight about 263,000. Seven come nearest to 225,000, so
``SLICES`` is 7. The slice is larger than its estimate because each binary32 adder and multiplier takes about 1,200 to
1,800 cells at 909 ps. We neither cut function nor pad to reach the estimate.

Hit latency
-----------

==================================================  =======  ======
Stage                                               Level    Cycles
==================================================  =======  ======
Ingress buffer                                      top      1
Decode and dispatch register                        top      1
Slice input register                                slice    1
Sequencer, memory and ray-table address             slice    1
Memory access, tag compare, way select              slice    1
Transform                                           slice    6
Slice result register                               slice    1
Egress buffer                                       top      1
Total                                               ..       13
==================================================  =======  ======

The limit is 14. The spare cycle covers one competing dispatch, and the interface document states the conditions under
which the bound holds.

Clocking
--------

There is one clock, ``clk``, with no generated or asynchronous clock. Reset is synchronous.

The insertion-delay limit of 595 ps from the unit's pin is split between the levels. We plan 300 ps inside a slice
(limit 350) and 250 ps from the unit's pin to each slice's clock pin, so every register is clocked about 550 ps after
the unit's pin and 45 ps remain. Skew is planned at 60 ps within a slice (limit 80) and balanced to 100 ps flat.

- Slice. The tree starts at the slice's ``clk`` pin, in the middle of its interface edge. It reaches the flops, the
  clock gates and the five memory clock pins. The memories' clock pins are taken off the tree builder's macro branch and
  hung on the register tree, so they are clocked with the hit register and not ahead of it.
- Top. The clock pin is on the west edge at the height of the central channel. One tree reaches the top's registers
  and the seven slices' clock pins. Each slice's timing view, written from the routed slice one corner a session,
  states its tree's insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``: 192 to 259 ps at SS, 116
  to 154 ps at FF, by slew), and the tree builder clocks each slice's pin earlier than the top's registers by that
  much. The top's flops that launch into or capture from a slice (dispatch, fill broadcast, miss capture and egress)
  are thus clocked with the slice's own registers, from the same kind of buffer tree, so their arrival tracks the
  slice's from SS to FF (review finding R7); hold repair at FF on extracted wires mends the rest. The plan first had
  a hand-built trunk with a matched branch beside each slice; the tree builder's balance against the views met the
  same bounds (routed, run r18: flat insertion 375.4 to 460.1 ps, flat skew 84.6 ps, the top's registers 72.4 ps),
  so no trunk was built by hand.

Hold is closed at FF with extracted parasitics, at each level and flat. Hold buffers must stay under 10% of the
standard-cell area. Flat hold inside a slice reads a few picoseconds worse than alone, so the slice keeps that margin.

Floorplan
---------

The slices sit in two rows, the south row mirrored, since a slice's pins are on its south edge, so every slice's
interface edge faces the central channel.
The clock tree's upper levels, the dispatch and fill buses and the result buses then never cross a slice from north to south. The
west strip holds the ingress, setup, dispatch and miss merge, the east strip the egress buffers.

In a slice, the two cache ways stand at the west and east edges with their pins facing the centre (way 0 mirrored),
the tag compare and way select between them, the transform in the middle and the ray-table memories along the edge away
from the interface. All slice pins are on the interface edge, with ``clk`` in its middle.

Seven slices stand in two rows of four and three. The slice's core area is its placed cell, tap and memory area over
the placement utilization (0.48, which the clock tree, hold buffers and repair raise to the routed 52%). Its shape
then follows from the unit's: four slices across plus the west strip (32.4 um), three channels (8.64 um each), the east
strip (10.8 um) and the margins, against two slices high plus the central channel (19.44 um), at 2:1.

=========================  ===========================  ==============================================
Item                       Size                         Note
=========================  ===========================  ==============================================
Slice                      133.5 x 139.1 um             52.8% routed (r47), memories 3,511 um2
Unit                       607.4 x 299.7 um             2.03:1 (r48)
Channels within a row      8.64 um                      limit 12 um, repeaters and hold buffers only
Central channel            19.44 um                     clock tree, slice-facing flops, hold buffers
West strip                 32.4 um                      ingress, setup, dispatch, miss merge
East strip                 10.8 um                      result buffers of the south row
Eighth place               one slice outline            result buffers of the north row
=========================  ===========================  ==============================================

The central channel is not a plain channel: it carries the top's clock tree and the flops that face the slices, so the 12 um
limit applies to the channels between slices in a row. Each slice's ``slice_id`` is tied by its own three tie cells,
placed in the row in front of that slice's pins.

The top routes on M1 to M7. It keeps off a third of the M7 tracks over the unit with a pattern of routing blockages,
and the unit's LEF leaves those tracks free, because the GPU top reserves them. A segment of the result, miss, dispatch or fill
buses that crosses a slice, with a whole column of slices between two of its pins, is held to M6 and M7 over the
slices, and the drops to the slices' pins stay on the lower layers in the central channel (runs r45c and r48).

Slice port budgets
------------------

The slice's port budgets are the project's own. They count from the mean clock arrival at the slice's registers, and
are checked at SS with a 5% late derate for setup and at FF with a 5% early derate for hold. Of the 909 ps period,
27 ps go to uncertainty, so 882 ps are shared between the top and the slice on each port.

- The top clocks its slice-facing flops from a branch matched to the slice's tree. We allow 30 ps between such a flop
  and the slice's mean arrival.
- An SDFH flop at SS has 60 ps clock-to-output and 30 to 33 ps setup. At FF it has 27 ps clock-to-output and at most 2 ps
  hold. An ICG enable needs 39 ps of setup at SS.
- A 570 um route with five BUFx8 repeaters on M4 and M5 takes 432 ps from the top flop's clock to the far flop's pin
  (373 ps on M6).

==========================================  ===========  ===========  ======  ===========  ==============
Ports                                       Top needs    Slice needs  Budget  Slice keeps  Margin top/slice
==========================================  ===========  ===========  ======  ===========  ==============
Registered inputs (``disp_*``, ``fill_*``,  462          about 165    600     282          138 / 117
``rst_n``, ``slice_id``)
``res_ready``, ``miss_ready``               462          about 295    520     362          58 / 67
Outputs, all from flops                     435          125          600     282          165 / 157
``scan_*`` in mode ``func``                 about 664    about 100    680     202          16 / 100
Every port in mode ``shift``                4.4 ns       under 0.2    50%     4.97 ns      large
==========================================  ===========  ===========  ======  ===========  ==============

Budgets are in ps. The two readies drive control logic with no boundary register (review finding R1), so they keep
more of the period inside the slice. For hold, the unit's ports have a minimum delay of 0. The slice takes -20 ps on its
inputs and -35 ps on its outputs, except the scan pins: ``scan_in`` takes +40 ps and ``scan_out`` +20 ps, since they
face only the unit's scan ports, across the unit's port buffers and at least 60 um of its wire, and the unit's hold
repair holds each pin to its bound. With -20 ps the slice padded its chain heads with delay cells up to 0.6 ps of hold
slack at FF; at SS the same cells took about 100 ps of the 680 ps path, which the route from the unit's west edge to
the farthest slice (about 490 um) needs. A top flop clocked 30 ps early gives -3 ps at the slice pin, and flat timing reads hold
inside a slice 4 to 6 ps worse than alone, so -20 ps leaves margin. On outputs, a top capture flop clocked 30 ps late,
with 2 ps hold and 8 ps uncertainty, needs the data held 40 ps past the mean, which -35 ps with the wire covers.

Power
-----

Each slice has its own grid from M1 to M5: rails on M1 and M2, and M5 straps of 0.216 um every 5.4 um that run on over
its memories and are its supply pins. The top has M5 straps every 2.7 um in its strips and channels, M6 straps every
5.4 um that run over the slices and take their M5 pins where they cross them, M7 pairs every 12.3 um in the bands
between the reserved M7 tracks, and an M8 and M9 mesh, with the unit's supply pins on M9.

The static IR-drop limit of 3% a rail is shared, since the drops of the two levels add: 1.5% inside a slice and 1.5%
from the unit's pins to the slices' pins. Each 256x128 memory is taken at 4.0 mW and each 64x64 memory at 1.2 mW, so the
memories of one slice draw 11.6 mW and those of the unit 92.8 mW. The unit's analysis loads each slice's supply pins with
that slice's own workload power, cells and memories together, so the top mesh carries the whole unit's current (review
case R15). An analysis that finds a slice without load is a failed run.

Since the slices' pins are thin straps that the top reaches only where its M6 crosses them, the drop is also judged
flat: the top's layout with every slice's own grid, cells and memories in place, each at its measured power. There
the top's cells and the slices' pins are held to the top's 1.5%, and every cell of a slice to the whole 3%. The grid
above was sized on that analysis (``runs/r21_power_grid.rst``).

Scan
----

Flops are replaced by scan flops after the floorplan and stitched by location after global placement. Every slice has
four chains and the top four, and no chain crosses a level. ``scan_en`` reaches the flops and clock-gate test pins
through buffers only, never a register, so case analysis holds it in every slice. The scan cells have only an inverted
output, so a chain may invert. Mode ``shift`` times the chains at 10 ns with ``scan_en`` held at 1, and ``func`` holds it
at 0.

Verification
------------

The interface document is the specification of the bench and the reference model. The reference model is written in
SystemVerilog from that document and is bit-exact. The self-checking testbench of the unit is written from the document
alone, independently of the RTL. The miss, merge, fill and invalidate protocol was model-checked before the
cache and miss-merge RTL.

Protocol model
--------------

The miss, merge, fill and invalidate protocol is checked by two Murphi models (``make model``, outside CI, about ten
minutes): one of the messages between the slices, the merge table and memory, and one of a slice's lookup pipeline
cycle by cycle with the merge table. They check data (every delivered vertex is memory's value under the current base),
delivery exactly once, ownership of cache ways, order where it is promised, deadlock, and that a lookup that would hit
never waits for room in the miss queue. The models found five counterexamples against the rules as first written,
which decided C1 to C5. A sixth rule, found by the bench's all-hit leaf test behind held misses, is reproduced by the
pipeline model as C6.

- C1. A lookup that misses while the fill for its index is being written records its own entry and request. Its fill
  then lands in the other way while the index is valid, so both ways can hold one index. We keep this rule, since the data
  stay correct, and way 0 wins a double hit. The cost is one memory request and one cache way.
- C2. A hit waiting in the access stage for a stalled transform compared the memory outputs again after a fill had written
  them. The slice never lets the access stage wait: a lookup starts only when the transform is sure to take it.
- C3. With the merge entry freed as its fill left the top, a request could reach memory again and its fill arrive after
  a configuration, caching a vertex of the old base. The entry is now held until its fill has left the broadcast stages,
  and a configuration also waits for the broadcast to drain.
- C4. A request already offered on a slice's miss port still reaches memory after its fill has arrived. With C3's fix
  this costs a wasted request only, and the port keeps the usual valid and ready rules.
- C5. If the memory side were not reset with the unit, a fill could answer a request made before the reset. The memory
  side is reset with the unit (review finding R6).
- C6. Issue control kept a free miss-queue entry for every lookup in flight, so hits waited for memory while the queue
  was full. A lookup now issues without asking for room, and a miss that finds every entry taken is replayed: the
  lookup issued behind it is cancelled, and the sequencer issues the missed vertex again once an entry is free.

Each counterexample is written as a bench scenario in ``tests/cases``. The models leave out the top's skid buffers and
merge register, use one or two merge entries, one or two miss-queue entries and a transform of depth one, and model
reset as one step.
