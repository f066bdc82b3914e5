Interface of the shear transform unit
=====================================

The unit ``rst_unit`` takes ray setups and leaf tests from the traversal unit and streams every vertex of a leaf, translated
and sheared into the ray's own space, to the triangle edge-test lanes. It is built from ``SLICES`` copies of ``rst_slice``
(7 in this release) and the top logic. Each ray belongs to one slice, and that slice produces every vertex for the ray.

This document gives what can be seen at the pins, fully enough to write a testbench and a reference model from it.
Cycle counts are in cycles of ``clk``. An edge is a rising edge of ``clk``, and edges are numbered where the ports are
sampled: a value that a register takes at edge N is first sampled at edge N + 1. A transfer on a valid/ready interface
happens at an edge at which both valid and ready are sampled high.

Top-level ports
---------------

==============  =====  ===============  =====================================================================
Port            Dir    Width            Description
==============  =====  ===============  =====================================================================
``clk``         in     1                Core clock, 909 ps
``rst_n``       in     1                Synchronous reset, active low
``in_valid``    in     1                Ingress packet valid
``in_ready``    out    1                Ingress ready, from a register
``in_data``     in     256              Ingress packet
``mreq_valid``  out    1                Vertex fetch request valid, from a register
``mreq_ready``  in     1                Memory accepts the request
``mreq_data``   out    64               Vertex fetch request
``fill_valid``  in     1                Vertex fill valid. There is no ready: one fill can arrive every cycle
``fill_data``   in     128              Vertex fill
``res_valid``   out    SLICES           Result valid, one per slice, from a register
``res_ready``   in     SLICES           Lane accepts the result, one per slice
``res_data``    out    114 x SLICES     Results, slice s in bits ``[114*s+113 : 114*s]``
``scan_en``     in     1                Scan shift enable, 0 in functional operation
``scan_in``     in     4 + 4 x SLICES   Scan chain inputs. Chains 0 to 3 are in the top, chains 4+4s to 7+4s in slice s
``scan_out``    out    4 + 4 x SLICES   Scan chain outputs
==============  =====  ===============  =====================================================================

Every valid/ready interface follows the usual rules. A sender keeps valid high and its data stable until the transfer.
The unit never makes ``in_ready`` depend on ``in_valid`` in the same cycle, and never makes ``mreq_valid`` or
``res_valid`` depend on ``mreq_ready`` or ``res_ready`` in the same cycle.

Ingress packets
---------------

The packet kind is ``in_data[255:253]``. Bits not listed are ignored.

====  ===============  =================================================================================
Kind  Packet           Fields
====  ===============  =================================================================================
0     Ray setup        origin x ``[31:0]``, y ``[63:32]``, z ``[95:64]``; direction x ``[127:96]``,
                       y ``[159:128]``, z ``[191:160]``; ray id ``[200:192]``
1     Instance entry   the same fields as a ray setup
2     Leaf test        first vertex index ``[31:0]``, triangle count minus one ``[34:32]``, ray id ``[200:192]``
3     Configuration    vertex-buffer base ``[31:0]``, write base ``[64]``, invalidate cache ``[65]``
4-7   Reserved         accepted and discarded
====  ===============  =================================================================================

All values are IEEE 754 binary32 unless stated. The ray id is 9 bits. Bits ``[8:6]`` select the slice and bits ``[5:0]``
the ray's slot in that slice. A setup, instance entry or leaf test whose slice field is ``SLICES`` or more names no slice,
and is accepted and discarded like a reserved kind.

A ray setup and an instance entry have the same effect. Both replace the ray's data in its slice. Traversal sends an
instance entry when it enters an instance, with the ray already transformed into the instance's space.

A leaf test of count ``n`` (1 to 8 triangles) names the ``3n`` vertices with indices ``first + 3t + c`` for triangle
``t`` (0 to n-1) and corner ``c`` (0 to 2). Index arithmetic wraps modulo 2^32.

Ray setup
---------

For a setup or instance entry with origin ``o`` and direction ``d``, the unit computes:

1. The dominant axis ``kz``: x if ``|dx| >= |dy|`` and ``|dx| >= |dz|``, else y if ``|dy| >= |dz|``, else z. The
   magnitudes are compared as the unsigned integers in bits ``[30:0]``, after denormals are read as zero.
2. ``kx = (kz + 1) mod 3`` and ``ky = (kx + 1) mod 3``, with x, y, z numbered 0, 1, 2. If the sign bit of ``d[kz]`` is
   set, ``kx`` and ``ky`` are swapped, which keeps the winding order of the triangles.
3. ``Sz = 1 / d[kz]``, ``Sx = d[kx] * Sz`` and ``Sy = d[ky] * Sz``, each one rounded operation.
4. The ray data: the permuted origin ``(o[kx], o[ky], o[kz])``, the shear factors ``Sx``, ``Sy``, ``Sz`` and the axis
   order ``(kx, ky, kz)``.

The ray data replaces the slot's earlier data for every packet of that ray that reaches the ingress after it.

Vertex transform
----------------

For a vertex ``v`` (x, y, z) of a leaf test, and the ray data in force for that leaf test:

==========  ===============================================
Step        Value
==========  ===============================================
translate   ``tx = v[kx] - o[kx]``, ``ty = v[ky] - o[ky]``, ``tz = v[kz] - o[kz]``
shear       ``x' = tx - Sx * tz``, ``y' = ty - Sy * tz``, ``z' = Sz * tz``
==========  ===============================================

Each subtraction and multiplication is one rounded operation. There is no fused multiply-add.

Floating-point rules
--------------------

Every operation of the unit (subtraction, multiplication, reciprocal) follows these rules.

- Denormal operands are read as zero of the same sign.
- Results are rounded to nearest, ties to even, with an unbounded exponent range.
- A nonzero rounded result whose magnitude is below 2^-126 is delivered as zero with the sign of the exact result.
- A rounded result above the largest finite number is delivered as infinity of its sign.
- Any NaN operand gives ``0x7FC00000``. The sum of infinities of opposite signs and the product of zero and infinity give
  ``0x7FC00000``.
- A sum that cancels exactly is +0. The sum of two zeros is -0 only if both are -0. The sign of a product is the exclusive
  OR of the operands' signs, also for zero and infinite products.
- ``1/(±0)`` is ±infinity, ``1/(±inf)`` is ±0, and the reciprocal of a NaN is ``0x7FC00000``. Otherwise the reciprocal is
  the correctly rounded value under the rules above.

A ray whose direction is zero therefore gets ``Sz = ±inf`` and ``Sx = Sy = 0x7FC00000``. Its vertices are still delivered.

Results
-------

Each slice has its own result port. ``res_data`` of one slice holds:

=============  ==========  ===========================================================
Bits           Field       Description
=============  ==========  ===========================================================
``[31:0]``     x'          Transformed x
``[63:32]``    y'          Transformed y
``[95:64]``    z'          Transformed z
``[101:96]``   slot        Ray id bits ``[5:0]``. The port gives bits ``[8:6]``
``[104:102]``  triangle    Triangle number ``t`` in the leaf
``[106:105]``  corner      Corner ``c``, 0 to 2
``[107]``      last        Set on the vertex of the last triangle's corner 2, whatever the order of arrival
``[113:108]``  leaf        Leaf number, see below
=============  ==========  ===========================================================

Every vertex of every leaf test is delivered exactly once, on the port of the ray's slice.

Order. A slice issues the vertices of its leaf tests in the order the leaf tests were dispatched to it, and within a leaf
by triangle and then corner. Leaf tests of one ray are dispatched in the order they reached the ingress. Leaf tests of
different rays of one slice may be dispatched out of ingress order, since a parked leaf test is passed by others. Results leave in that order, except that a vertex that missed in the cache leaves once its
fill has arrived: with ``N`` the edge that sampled the fill, it is transformed after the vertices that its slice issued up
to edge ``N + 4`` and ahead of every vertex issued later (a hit issued at edge ``X`` is sampled on its port at ``X + 10``
while ``res_ready`` is high). There is no order between slices.

Leaf number. Each slice numbers the leaf tests it starts. The first leaf test after reset gets 0. Each later one gets the
next number modulo 64 that no entry of that slice's miss queue carries, whether the entry still waits for its fill or has
been filled and not yet transformed. The queue has eight entries, so the search never delays a leaf. Every result of a leaf test leaves the port before any result of a later leaf test
of that slice with the same number.

Memory requests and fills
-------------------------

A vertex that misses in its slice's cache is fetched from memory. The top takes the slices' misses one at a time in
round-robin order. After a miss of slice ``s``, whether it makes a request or merges, the next is taken from the
lowest-numbered slice above ``s`` that has a miss waiting, or else from the lowest-numbered slice that has one, and after
reset the search starts at slice 0.

==============================  ==============================================================
Field                           Description
==============================  ==============================================================
``mreq_data[31:0]``             Vertex index
``mreq_data[63:32]``            Vertex-buffer base, in units of 16 bytes
``fill_data[95:0]``             The vertex: x ``[31:0]``, y ``[63:32]``, z ``[95:64]``
``fill_data[127:96]``           The vertex index that the fill answers
==============================  ==============================================================

The vertex is stored at byte address ``16 * (base + index)``. Memory answers each request with one fill of that index,
after any delay and in any order. The unit keeps a table of 16 outstanding indices. A miss whose index is already in the
table sends no second request, and a fill whose index is not in the table is dropped at the fill register and never
enters the broadcast stages. A table entry is freed when its fill leaves the last of the two broadcast stages, so a miss
of the same index that reaches the table after that makes a new request. A request that a slice had already offered
before the fill reached it, or that reaches the table in the cycles around the fill, can therefore be sent again, and
memory then sends two fills. The unit accepts both, and the second fill is written nowhere unless a vertex waits for it.

A fill is passed to every slice. A slice that has a vertex waiting on that index stores the fill for every such vertex and
writes it into its cache. Other slices drop it.

Configuration
-------------

A configuration packet is a barrier. It waits at the ingress decode until every packet ahead of it has been fully
processed: no setup in flight, no packet parked, every slice idle (input queue, sequencer, lookup, miss queue, transform
and result buffer empty), every dispatch credit returned, no miss outstanding at the top, no fill in the broadcast stages and three cycles since
the last one left them, so that no fill of the old base can still reach a slice. Results already in the top's result
buffers may still be waiting for ``res_ready``. The configuration then takes effect in one cycle.

Counted at the ports, a fill sampled at edge ``N`` spends one cycle in the fill register at the memory port and leaves the
second broadcast stage at edge ``N + 3``. If that fill is the last condition met, the configuration leaves decode at edge
``N + 8``, and the packet behind it is decoded as one accepted at that edge.

- With write base set, the vertex-buffer base is replaced. Every request made after it carries the new base.
- With invalidate set, every slice clears all the valid bits of its cache.

Packets behind the configuration are decoded once it has taken effect. A leaf test that reached the ingress before the
configuration always fetches under the old base. Changing the base without invalidating leaves old vertices in the caches,
and lookups of their indices still hit.

Ordering of packets of one ray
------------------------------

Packets of one ray are processed in the order they reached the ingress. A leaf test always uses the ray data of the last
setup or instance entry of its ray that reached the ingress before it.

Packets of different rays are not ordered against each other. A leaf test whose ray has a setup in flight is parked in a
four-entry buffer, and later packets of other rays pass it. A later packet of the same ray parks behind it. A setup or
instance entry whose ray has a packet parked waits at decode until that ray has none. Decode stalls when the parking buffer
is full.

Latency and throughput
----------------------

Hit latency. Let a leaf test be accepted at edge ``E``. Vertex ``k = 3t + c`` of the leaf is sampled on its result port,
with ``res_valid`` high, at edge ``E + 13 + k``, provided that

- its ray has no setup in flight and no packet parked,
- no other item is dispatched ahead of it,
- its slice's input queue is empty and its sequencer is idle when it arrives,
- every vertex of the leaf hits in the cache and no fill is written into that cache while the leaf is looked up,
- the slice's ``res_ready`` stays high.

If the second condition fails only because one other item is dispatched ahead of it, the limit is edge ``E + 14 + k``.

Setup latency. A leaf test that directly follows its ray's setup, with all of its vertices hits, has its first vertex
sampled on the result port no later than 32 edges after the edge that accepted the setup, when the rest of the unit is
idle and ``res_ready`` stays high.

Throughput. Each slice issues one vertex per cycle, with no gap between leaf tests, and its result port delivers one vertex
per cycle while ``res_ready`` is high. The dispatcher sends one item per cycle: a ray write, a leaf test or an invalidate. A setup
or instance entry among leaf tests therefore costs the ingress one cycle, and every slice stays busy on a stream of leaf
tests of three or more triangles.

Reset
-----

There is one reset, ``rst_n``, for the whole unit. The memory side must be reset with the unit, so that no fill answers a
request made before the reset.

Let ``R`` be an edge at which ``rst_n`` is sampled low after being sampled high. A reset lasts at least three cycles: the
unit takes ``rst_n`` as low at ``R + 1`` and ``R + 2`` whatever it is sampled as, so a pulse of one cycle is legal. The
reset ends at ``F``, the first edge at which ``rst_n`` is sampled high that is at least three edges after the last ``R``.
At power-up ``rst_n`` must be sampled low for at least three edges, and the first of them is ``R``. After that a pulse of
any length is legal.

- Transfers at ``R`` and later, until ``F``, are discarded: packets, fills and requests alike.
- From edge ``R + 2`` on, ``in_ready``, ``mreq_valid`` and every ``res_valid`` are sampled low, and they stay low until
  ``F``.
- Reset clears every queue, the parking buffer, the setup pipeline, the merge table, every cache valid bit and the leaf
  numbers, and sets the vertex-buffer base to 0. The ray data in the slices is not cleared. A leaf test of a ray that has had
  no setup since reset gives results with unspecified coordinates, but with correct tags, count and order.

The slices leave reset a few cycles after the top. ``in_ready`` rises once every slice is out of reset and is sampled
high no later than edge ``F + 8``. A packet offered in that first cycle is accepted and processed normally. Fills that
arrive before the first request after the reset are dropped.

Test mode
---------

With ``scan_en`` high, every flop of the unit shifts along its chain at the edge, ``scan_in[i]`` feeding chain ``i`` and
the chain's last flop driving ``scan_out[i]``. The scan cells have only an inverted output, so a chain may invert. The
order and inversion of each chain are written by the layout flow in ``build/<level>/scan_chains.txt``. In functional
operation ``scan_en`` must be low. The RTL drives ``scan_out`` low, since the chains are stitched after placement.

Slice ports
-----------

Chip integration sees only the top. The slice's ports are given for the partition's abstract and for tests of one slice.
Every slice input is registered at the slice boundary except ``clk``, the scan pins, ``res_ready`` and ``miss_ready``.
Every slice output leaves from a register.

================  =====  =====  =================================================================
Port              Dir    Width  Description
================  =====  =====  =================================================================
``clk``           in     1      Core clock
``rst_n``         in     1      Reset from the top's reset pipeline
``slice_id``      in     3      Slice number, tied at the top, decodes the dispatch bus
``disp_valid``    in     1      Dispatch item valid, shared by all slices
``disp_data``     in     209    Dispatch item
``disp_credit``   out    1      One pulse for each input-queue entry freed
``slice_idle``    out    1      Slice empty, see below
``fill_valid``    in     1      Broadcast fill valid
``fill_data``     in     128    Broadcast fill, as on ``fill_data`` of the top
``miss_valid``    out    1      Miss request valid
``miss_ready``    in     1      Top accepts the miss request
``miss_index``    out    32     Vertex index of the miss
``res_valid``     out    1      Result valid
``res_ready``     in     1      Top's egress buffer has room
``res_data``      out    114    Result, as on the top's result port
``scan_en``       in     1      Scan shift enable, buffered only
``scan_in``       in     4      Scan chain inputs
``scan_out``      out    4      Scan chain outputs
================  =====  =====  =================================================================

Dispatch items. The top drives one dispatch bus and one ``disp_valid`` to every slice. ``disp_data[1:0]`` is the item
kind, ``disp_data[7:2]`` the slot and ``disp_data[10:8]`` the slice. A slice takes a ray write or a leaf test only when the
slice field equals its ``slice_id``, and takes every invalidate.

====  ==============  =====================================================================================
Kind  Item            Payload
====  ==============  =====================================================================================
0     Ray write       permuted origin ``[42:11]``, ``[74:43]``, ``[106:75]``; ``Sx [138:107]``, ``Sy [170:139]``,
                      ``Sz [202:171]``; axis order ``kx [204:203]``, ``ky [206:205]``, ``kz [208:207]``
1     Leaf test       first vertex index ``[42:11]``, triangle count minus one ``[45:43]``
2     Invalidate      none. Clears every valid bit of the cache when it leaves the input queue
3     Unused          not sent
====  ==============  =====================================================================================

Credits. The input queue has eight entries. The top starts with eight credits for each slice after reset, spends one for
each item it dispatches to the slice (an invalidate spends one of every slice), and regains one for each ``disp_credit``
pulse.

Idle. ``slice_idle`` is high when the slice's input register, input queue, sequencer, lookup stages, miss queue, transform
and result buffer are all empty. It falls no later than the credit return of the item that made the slice busy.

Slice latency. A leaf test sampled on an idle slice's dispatch port at edge ``T``, with every vertex a hit and
``res_ready`` high, has vertex ``k`` sampled on the slice's result port at edge ``T + 10 + k``. The top samples the
packet at edge ``E``, the slice at ``E + 2`` and the lane at ``E + 13``, which gives the 13 cycles of the hit latency.

Miss queue. A lookup is issued whether or not the miss queue has a free entry. A lookup that misses while all eight
entries are taken is not recorded: the slice cancels the lookup issued behind it and issues the missed vertex again once
an entry is free, so the vertices behind it in that slice wait for memory.

Miss port. A miss is recorded in the slice's miss queue before its request is offered on ``miss_valid``. An entry whose
request has not yet been offered drops it when its index is filled. A request once offered stays on the port until
``miss_ready`` takes it.

Memories
--------

Each slice holds its ray table in three ``fakeregfile_64x64`` register files (one read and one write port, both on
``clk``) and its vertex cache in two ``fakeram_256x128`` single-port memories. Both are reached only through their
wrappers, ``rst_sram_1r1w_64x64`` and ``rst_sram_sp_256x128``, whose behavioural models are the project's own.

====================  =========================================================================================
Case                  Outcome
====================  =========================================================================================
Register file read    The read data appear after the edge that samples the read address, and hold until the next
                      read.
Same address          A read and a write of the same address at one edge return the old data. The slice never does
                      this, since a ray write and the lookups of that slot go through the in-order input queue.
Single-port read      The read data appear after the edge that samples the address with write enable low.
Single-port write     A write stores the whole word. The read data after a write edge are unspecified, and the
                      slice does not use them.
====================  =========================================================================================

Cache word. Way 0 and way 1 hold the vertex in bits ``[95:0]``, the tag ``index[31:8]`` in bits ``[119:96]`` and zero in
bits ``[127:120]``. The set is ``index[7:0]``. When both ways hold an index, way 0 is used.

Where requests meet
-------------------

====================================================  ================================================================
Case                                                  Outcome
====================================================  ================================================================
Two rays of one slice wait on one vertex              One request. The fill is stored for both, and both vertices are
                                                      delivered, each with its own ray's data
Misses of one index in several slices                 One request while the first is outstanding. Every waiting slice
                                                      takes the one fill
A fill and a lookup in the same cycle                 The fill write takes the cache port, and the lookup is one
                                                      cycle later
A lookup of an index whose fill is being written      The lookup misses and makes a new request, which memory answers
                                                      again. The second fill may land in the other way, and way 0
                                                      then wins the double hit
A ray write and leaf tests of that slot               In the order they reached the ingress. Vertices already looked
                                                      up carry the old ray data with them, including those waiting
                                                      for a fill, so a ray write waits for memory only behind a
                                                      vertex of its slot that waits for a free miss-queue entry
A configuration and queued leaf tests                 The configuration waits until they are finished
A ray-table read and write of one address             Never at one edge, see Memories
Merged misses and the fill of the first               A request that reaches the table after the fill left the
                                                      broadcast is sent again
Reserved packet kinds                                 Accepted and discarded
====================================================  ================================================================
