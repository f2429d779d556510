=========================================
mtp micro-triangle packer: specification
=========================================

The micro-triangle packer (``mtp``) sits in the geometry unit of a ray-tracing
GPU, one instance per graphics cluster. It takes base triangles and their
displacement blocks from the L2 fabric, subdivides each base triangle into
micro-triangles on a barycentric grid, displaces every grid vertex along its
interpolated direction, closes cracks against coarser neighbors, and packs the
result into clusters of at most 64 vertices and 64 triangles for the BVH
builder. It is one flat ASAP7 block with nine single-port SRAM macros, clocked
at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

The grid is built by forward differencing, as in section 2.1 (Subdivision
Using Forward Difference) of the thesis on low-complexity subdivision for a
geometry engine. That section and section 2.2 (Edge Function Recovery Scheme)
show how rounded forward differences make the two sides of a shared edge
disagree. This block avoids the problem at its source: every intermediate
value is exact, and a vertex is rounded once, at the output, so a vertex on an
edge depends only on the two corners of that edge and its own displacement.

The ports, registers and the order rules that you need to drive the block are
in the interface description. This document defines what the block computes,
how it is built, and the sizes and margins behind the floorplan.

Records
=======

The input stream carries four kinds of record, told apart by
``s_axis_tuser`` on the first beat of the record. A record has a fixed length,
and ``s_axis_tlast`` must be high on its last beat only.

==========  ======  =====  ================================================
Kind        tuser   Beats  Contents
==========  ======  =====  ================================================
descriptor  0       2      one base triangle
block       1       2      one displacement block of 45 displacements
level       2       1      up to 8 level-table entries
end         3       1      end of batch (data ignored)
==========  ======  =====  ================================================

A record of two beats is taken as one 512-bit word, the first beat in bits
255 to 0. The decoder takes the length from the kind. If ``s_axis_tlast``
disagrees with that length on a beat, the framing-error status bit is set and
the beat is still taken as the length says.

Descriptor
----------

A vertex or direction is three 21-bit two's complement coordinates, x in bits
20 to 0, y in bits 41 to 21 and z in bits 62 to 42 of a 63-bit field.

===========  =========================================================
Bits         Field
===========  =========================================================
62:0         position P0
125:63       position P1
188:126      position P2
251:189      direction D0
318:256      direction D1
381:319      direction D2
389:382      neighbor across edge 0 (level-table address)
397:390      neighbor across edge 1
405:398      neighbor across edge 2
408:406      neighbor valid, bit 406 for edge 0
423:416      own level-table address
431:424      scale s, unsigned, 7 fraction bits (0 to 255/128)
439:432      bias b, two's complement, 7 fraction bits (-1 to 127/128)
===========  =========================================================

All other bits are ignored. Edge 0 runs from corner 0 to corner 1, edge 1 from
corner 1 to corner 2, and edge 2 from corner 2 to corner 0.

Block
-----

Displacement k (k from 0 to 44) is an unsigned 11-bit fraction d/2048 in bits
11k+10 to 11k of the 512-bit block. Bits 511 to 495 are ignored. Which grid
vertex displacement k belongs to is given under Grid and blocks.

Level record
------------

A level record holds eight 32-bit entries, entry e in bits 32e+31 to 32e.

=====  ===============================================================
Bits   Field
=====  ===============================================================
7:0    level-table address
10:8   subdivision level (6 and 7 are taken as 5)
11     decimation enable
30     batch start (read in entry 0 only)
31     entry valid
=====  ===============================================================

Each valid entry writes one word of the level table: the level in bits 2 to 0
(after the clamp) and the decimation enable in bit 3, the other bits zero.

Batches
-------

Records come in batches. A batch is one or more level records, the first of
which has batch start set, then for each base triangle its descriptor followed
by its blocks in block order, then one end-of-batch record. A base triangle of
level 3 or less has one block, level 4 has 4 and level 5 has 16. The 256
level-table entries must cover every triangle of the batch and every neighbor
that a descriptor of the batch names, including neighbors outside the batch,
which get a level entry but no descriptor. An edge shared by two batches is
therefore decimated alike on both sides. An entry keeps its value until a
level record writes it again, across batches and ``rst_n``, so a batch may
rely on entries written before it. After power-up the entries are undefined.

A level record may also come between the descriptors of a batch, and is then
written into the table in stream order with respect to the descriptors: the decoder holds the input until every descriptor accepted
before the level record has finished its level reads, and only then writes
the entries. The result never depends on output back-pressure.

After ``rst_n``, the decoder discards input. While it discards, it looks at
every beat on its own, and the first beat with ``s_axis_tuser`` = 2 and bit 30
set ends the discard and is taken as a level record. Batch start is read only
to end the discard after ``rst_n``. Elsewhere it is ignored. A core reset in
the middle of a batch therefore drops the rest of that batch, and the fabric
must restart with a new batch.

Numbers
=======

All arithmetic is exact binary fixed point until the single rounding at the
output. Widths are given in bits including the sign.

Setup, once per base triangle, forms for each corner c the biased position
and the scaled direction, both in units of 2^-7::

    P'c = Pc * 2^7 + b * Dc        (29 bits)
    D'c = s * Dc                   (29 bits)

Because abs(Pc * 2^7) and abs(b * Dc) are each at most 2^27, abs(P'c) is below
2^28, and abs(D'c) is at most 255 * 2^20, below 2^28.

For a base triangle of level L (0 to 5) there are N = 2^L segments per edge.
The grid vertex (i, j), with i, j >= 0 and i + j <= N, has the position and
direction below, in units of 2^-12::

    Pg(i, j) = P'0 * 2^5 + (i * (P'1 - P'0) + j * (P'2 - P'0)) * 2^(5 - L)
    Dg(i, j) = D'0 * 2^5 + (i * (D'1 - D'0) + j * (D'2 - D'0)) * 2^(5 - L)

Both are exact: 2^(5 - L) is an integer for every level up to 5. Pg is a
convex combination of the three corners, so abs(Pg) is below 2^33 and fits in
34 bits, and so does Dg. The lanes reach these values by forward differencing:
they add steps that are the edge differences shifted left by 5 - L. Every
accumulator and step is held modulo 2^34. A step can exceed 34 bits, but each
accumulated value is a grid value, which fits, so the wrap-around cancels and
the result is exact.

A vertex with displacement d (0 to 2047) is then, in units of 2^-23::

    S = Pg * 2^11 + Dg * d         (46 bits)

abs(Pg * 2^11) and abs(Dg * d) are each below 2^44, so abs(S) is below 2^45.
Each coordinate is rounded once, to nearest with ties away from zero, and
saturated to 21 bits::

    r = (S + 2^22 - (1 if S < 0 else 0)) >> 23     (arithmetic shift)
    coordinate = min(max(r, -2^20), 2^20 - 1)

Grid and blocks
===============

The packing and the displacement data come in blocks. A block is a level-3
sub-triangle of the grid, or the whole triangle when the level is 3 or less.
Each block has its own local grid of Nb segments per edge, with Nb = N for
levels 0 to 3 and Nb = 8 for levels 4 and 5.

Local vertices are numbered row by row: row j from 0 to Nb, and in each row i
from 0 to Nb - j. Local vertex (i, j) has the number::

    k(i, j) = j * (Nb + 1) - j * (j - 1) / 2 + i

and takes displacement k of its block. A block has (Nb + 1)(Nb + 2)/2
vertices: 3, 6, 15 or 45. A block of level 0 to 2 uses only the first 3, 6 or
15 displacements.

At levels 4 and 5 the triangle is cut into M = 2^(L - 3) sub-triangles per
edge, M^2 blocks in all. Upright block U(p, q) and inverted block I(p, q) map a
local vertex to the base grid as follows::

    U(p, q): (i, j) -> (8p + i, 8q + j)             for p + q <= M - 1
    I(p, q): (i, j) -> (8p + 8 - i, 8q + 8 - j)     for p + q <= M - 2

Blocks are numbered in this order: for q from 0 to M - 1, for p from 0 to
M - 1 - q, first U(p, q) and then, if p + q <= M - 2, I(p, q). At level 4 the
order is U(0,0), I(0,0), U(1,0), U(0,1).

The local micro-triangles of a block, in their fine order, are: for each row
j from 0 to Nb - 1 and each i from 0 to Nb - 1 - j, the upright triangle
((i, j), (i+1, j), (i, j+1)) and then, if i <= Nb - 2 - j, the inverted
triangle ((i+1, j), (i+1, j+1), (i, j+1)). That gives Nb^2 triangles, all
wound alike. An inverted block maps its local grid by a half turn, which keeps
the winding.

Crack fixing
============

Edge e of a base triangle is decimated when the triangle's decimation enable
is set, its neighbor across edge e is valid, and that neighbor's level is
exactly one less than its own. The finer side then drops the odd vertices of
the edge, so that both sides emit the same edge vertices, computed from the
same two corners. A neighbor two or more levels coarser is outside the
contract: the sender must keep the levels of neighbors within one of each
other, and such an edge is not decimated.

The local edges of a block are edge 0 (j = 0), edge 1 (i + j = Nb) and edge 2
(i = 0). For levels 0 to 3 the local edges are the base edges. For levels 4
and 5, local edge 0 of U(p, 0) lies on base edge 0, local edge 2 of U(0, q)
lies on base edge 2, and local edge 1 of U(p, q) with p + q = M - 1 lies on
base edge 1. Such a local edge is decimated when its base edge is. No other
local edge is ever decimated.

On a decimated local edge the vertices at odd positions are dropped, and each
is merged into its neighbor on the edge, always in the same turning sense:

===========  ================================  ==============================
Local edge   Dropped vertices                  Merged into
===========  ================================  ==============================
0            (i, 0), i odd                     (i - 1, 0)
1            (Nb - t, t), t odd                (Nb - t + 1, t - 1)
2            (0, j), j odd                     (0, j + 1)
===========  ================================  ==============================

Every vertex of every fine triangle is replaced by the vertex it is merged
into, and a triangle that then has two equal vertices is removed. Each dropped
vertex removes exactly one triangle, and the merge sense keeps every remaining
triangle wound alike and non-degenerate, also at a corner where two decimated
edges meet. With n decimated local edges, a block keeps::

    V = (Nb + 1)(Nb + 2)/2 - n * Nb/2 vertices
    T = Nb^2 - n * Nb/2 triangles

Surviving vertices keep their local order, and surviving triangles keep their
fine order. A level-0 triangle has no odd edge vertex and is never decimated.

Clusters
========

The packing unit is a block. Units come in stream order: base triangles in
descriptor order, and the blocks of a triangle in block order. Units never
split.

The limits are Vmax = min(vertex limit, 64) and Tmax = min(triangle limit,
64), from the CLUSTER_LIMITS register (64 and 64 after reset). The open
cluster holds Vc vertices, Tc triangles and Uc units. A unit with V vertices
and T triangles joins it when Uc = 0, or when Vc + V <= Vmax and
Tc + T <= Tmax. Otherwise the open cluster is closed and the unit opens a new
one. An end-of-batch record closes the open cluster, if it holds a unit.

A unit that joins takes the vertex slots Vc to Vc + V - 1 and the triangle
slots Tc to Tc + T - 1, in its own order. A triangle holds the slot numbers of
its three vertices.

Cluster format
--------------

A vertex is 64 bits: x in bits 20 to 0, y in bits 41 to 21, z in bits 62 to
42, and bit 63 zero. A triangle is 32 bits: the slots of its first, second and
third vertex in bits 5 to 0, 11 to 6 and 17 to 12, and bit 31 set. The other
bits are zero.

A cluster with V vertices and T triangles takes B = max(ceil(V/4),
ceil(T/8) + 1) beats of 512 bits. Beat r carries vertex row r (slots 4r to
4r + 3, slot 4r + m in bits 64m + 63 to 64m) in its low half. Beat 0 carries
the header in its high half, and beat r from 1 on carries index row r - 1
(triangle slots 8(r-1) to 8(r-1) + 7, slot 8(r-1) + m in bits 256 + 32m + 31 to
256 + 32m). Slots beyond V or T, and rows beyond the cluster's, are zero.

The header, in bits 511 to 256 of beat 0:

========  ===========================================================
Bits      Field (bit offsets within the header)
========  ===========================================================
6:0       vertex count V
14:8      triangle count T
20:16     unit count
31:24     level-table address of the first unit's base triangle
35:32     block number of the first unit
38:36     level of the first unit's base triangle
63:48     cluster sequence number, from 0 after rst_n, modulo 2^16
========  ===========================================================

``m_axis_tuser[0]`` is high on beat 0 of every cluster, so that a receiver can
drop a cluster cut short by a reset. ``m_axis_tuser[1]`` is high on every beat
of a cluster that an end-of-batch record closed. ``m_axis_tlast`` is high on
the last beat of every cluster.

Performance
===========

With an always-ready sink, the block sustains one level-3 block every 12
cycles at four lanes and one base triangle of level 2 or less every 4 cycles
over a batch whose levels are loaded. The level load is not part of that
rate, because the single-port level table is fully booked by the four level
reads of each small triangle. A level record holds ``s_axis_tready`` low for
3 cycles plus one for each valid entry, once the descriptors before it have
made their level reads.

A level-3 unit here is the block of a level-3 base triangle. The testbench
measures ``level3_block_cycles`` and ``alternating_pair_cycles`` at the
output, from the cycles at which the header beats (``m_axis_tuser[0]`` high,
accepted) of clusters a and b appear, and ``small_triangle_cycles`` at the
input, because a cluster's header can wait for the banks to swap:

``level3_block_cycles``
    Over a stretch of consecutive clusters that each hold one level-3 unit,
    (cycle of header b - cycle of header a) / (b - a), with a the second
    cluster of the stretch and b the last.

``small_triangle_cycles``
    Over the descriptors that follow the last level record of a batch of base
    triangles of level 2 or less, sent by a saturated source, (cycle at which
    the first beat of the last of them is taken - cycle at which the first
    beat of the first is taken) divided by their number less one.

``alternating_pair_cycles``
    Over a stretch of clusters that alternate between one level-3 unit and one
    level-1 unit, (cycle of header b - cycle of header a) divided by the number
    of level-3 units in clusters a to b - 1, with a the first level-3 cluster
    after the first pair and b the last cluster of the stretch. The work of a
    pair is 12 cycles of lanes and 4 cycles of setup, so the bound is 16.

Each run with an always-ready sink that contains such a stretch or batch
prints the figure as ``FIGURE NAME X``. The limits bound the largest value over all runs:
12 for ``level3_block_cycles`` and 4 for ``small_triangle_cycles``. The bound
of 16 on ``alternating_pair_cycles`` is the project's own.

Architecture
============

Records arrive on the west edge and clusters leave on the east edge, and
every unit sits on that line.

===================  ====================  =============================================  ===========================
Unit                 Module                Work                                           Rate
===================  ====================  =============================================  ===========================
Input decoder        record_decoder        sorts records, writes the descriptor, block    one beat a cycle
                                           and level memories
Triangle setup       triangle_setup        one descriptor read and four level reads,      one base triangle per
                                           bias and scale, forward-difference steps,      4 cycles
                                           decimated edges
Block gather         block_gather          reads block rows just in time and hands each   one level-3 block per
                                           lane its displacement and its steps            12 cycles
Vertex lanes         vertex_lane (LANES)   forward differencing, product, sum, rounding   one vertex per lane per
                                                                                          cycle
Crack fixer          crack_fixer           marks dropped vertices and their ranks         matched to the lanes
Triangle assembler   triangle_assembler    merged, renumbered and compacted triangles     up to 8 per cycle
Cluster packer       cluster_packer        slot-offset loop, vertex and index rows,       one vertex row and one
                                           bank swap                                      index row per cycle
Output streamer      cluster_streamer      reads finished clusters, sends beats           one beat per cycle
Register file        register_file         four-phase register port on cfg_clk            one access per handshake
===================  ====================  =============================================  ===========================

Lanes
-----

``LANES`` sets the size. A level-3 block has 45 vertices and takes
ceil(45/LANES) cycles: 15, 12 or 9 at three, four or five lanes. Three lanes
need 5 cycles for the 15 vertices of a level-2 triangle and miss the 4-cycle
rate. At five lanes the vertex buffer, which takes one 4-vertex row a cycle,
still holds a block to 12 cycles, so the fifth lane adds cells and no rate.
Only four lanes meet both rates, so ``LANES`` is 4.
The first synthesis gave 95,348, 107,979 and 116,547 cells at three, four
and five lanes, so a lane costs about 9,000 cells.

A lane group is the set of vertices that the lanes take in one cycle: lane l
of group c carries local vertex k = LANES * c + l of its block.

Pipeline and latency
--------------------

The path from a block RAM read to the cluster vertex RAM write is one
fixed-depth pipeline. The crack fixer and the triangle assembler form a second
pipeline of the same depth beside the lanes, so their results meet the lane
outputs at the packer.

The latency is counted for every lane group, from the read of the last block
RAM row that holds its displacements to the write of the cluster vertex row
that holds its last surviving vertex, and is at most 12 cycles without
stalls. The allocation is:

=======================================  ======
Stage                                    Cycles
=======================================  ======
block RAM read                           1
hold buffer                              1
lane operand select (issue)              1
position and direction step              1
product                                  2
sum                                      1
round and saturate                       1
compaction                               1
row write                                1
waiting for a row read, a row to fill    2
or the row write queue
=======================================  ======

A displacement occupies 11 bits, so the 128-bit block rows do not align with
lane groups. At level 3, row 3 holds the displacements of groups 8 to 11, and
a single read of it would make group 11 wait three cycles. Block rows are
therefore read just in time and read again, so that no group starts more than
one cycle after the read of its rows. At levels 0 to 2 each block row is read
once, which keeps each block RAM at 2 writes and 1 read per 4 cycles.

A vertex row is written when it is full, or, when no full row is ready, as a
part-filled row that is written again when it fills. The last row of a
cluster and the first row of the next can be ready in the same cycle, so each
cluster RAM has a short row queue in front of its write port, and its cycle is
counted in the latency.

Stalls and hold buffers
-----------------------

The pipeline never holds data mid-flight on its own. It advances on one
registered enable, which reaches the stage groups through their clock gates.
The enable falls when the packer cannot take the next lane group without
losing it or delaying it inside the latency path:

- the group belongs to a cluster whose bank the streamer is still draining,
- a row queue in front of a cluster RAM, or the header register, would
  overflow,
- the cluster would not fit in the rows left in its bank.

With an always-ready sink the enable falls only around a bank change, for
example after an end-of-batch record. When the output is held off, it falls
as soon as the streamer stops draining and the packer needs the other bank.

SRAM clocks are never gated and an SRAM read is never stalled. The data of
every read is caught the next cycle in an ungated buffer of two entries, and a
read is issued only when an entry is reserved for its data. A gated stage
takes the oldest entry when it advances. A single hold register would not do:
with reads in two consecutive cycles and the enable falling in between, the
second read would overwrite the first.

The enable register resets to 1 and is forced on while the core reset is
asserted, so a reset clears every stage even when the output is held off.
Every valid bit, ``m_axis_tvalid`` among them, is on a flip-flop that the
reset always reaches.

Cluster banks
-------------

Each bank is one vertex RAM and one index RAM of 64 rows. The packer writes
whole clusters into one bank while the streamer drains every finished cluster
of the other bank. They swap at a cluster boundary, once the streamer has
emptied its bank. The vertex RAMs change owner as soon as the packer has
written the last vertex row of its last cluster, and the index RAMs as soon
as it has written that cluster's last index row and header, so that the next
cluster's rows of one RAM never wait for the other RAM. The streamer takes the
old bank once both have changed owner. A short cluster between two long ones
then costs no stall.

A cluster needs at most 16 vertex rows. The packer moves the next cluster to
the other bank when fewer than 16 vertex rows, or too few index rows for a
whole cluster, would be left after the cluster that closes, when an
end-of-batch record closes a cluster, and when the streamer has at most one
row left to read. While the streamer still reads its bank, the cluster's
first lane group and at most one more enter compaction, and the pipeline then
stops before the cluster's first row write until the streamer has emptied its
bank. The rows of the old bank that are still queued do not stop it, because
the new cluster's rows queue behind them as they would in the same bank. An
open cluster therefore never reaches the end of a bank. With an always-ready
sink no lane group waits for a swap inside the latency path. While the sink
holds the output off, the two groups let in can wait for it.

Memories
========

=============================================  ================  =============  ==========================================  =====================================
Instances                                      Macro             Size (um)      Contents                                    Accesses
=============================================  ================  =============  ==========================================  =====================================
``u_block_ram0``, ``u_block_ram1``             fakeram_256x128   16.72 x 84.0   128 blocks, two 128-bit rows of each        2 writes, 1 to 8 reads per block
                                                                                block in each RAM
``u_descriptor_ram0``, ``u_descriptor_ram1``   fakeram7_64x256   33.25 x 46.8   64 descriptors, low half in RAM 0           1 write and 1 read per triangle
``u_level_ram``                                fakeram7_256x32   8.36 x 42.0    level and decimation enable of 256          4 reads per triangle, writes from
                                                                                base triangles                              level records
``u_vertex_ram0``, ``u_vertex_ram1``           fakeram7_64x256   33.25 x 46.8   cluster vertices, 4 a row                   1 write or 1 read a cycle
``u_index_ram0``, ``u_index_ram1``             fakeram7_64x256   33.25 x 46.8   cluster headers and triangles, 8 a row      1 write or 1 read a cycle
=============================================  ================  =============  ==========================================  =====================================

Block row r of block slot b (r from 0 to 3, 128 bits each) is in block RAM
r mod 2 at address 2b + r div 2, so the first beat of a block record writes
address 2b of both RAMs and the second beat writes address 2b + 1. Every RAM
sits behind a wrapper (``sram_256x128``, ``sram_64x256``, ``sram_256x32``).
The macros have no write mask, so rows are assembled in registers before they
are written. Their Liberty views are typical only, so their timing is derated
by 10% at SS and FF, and every figure that rests on them is an estimate. The
kit has no Verilog model of fakeram7_64x256, and its models of the other two
macros OR a write into the old word, so the testbench uses models of the
project's own.

Clocks, resets and test
=======================

=========  =========  ==============================  =============================================
Clock      Port       Period                          Domain
=========  =========  ==============================  =============================================
clk        clk        909 ps (1.1 GHz)                everything but the register file
cfg_clk    cfg_clk    4 ns (250 MHz), asynchronous    register file and its side of the crossings
=========  =========  ==============================  =============================================

``clk`` is the L2 fabric's own clock, so the two wide streams need no
crossing. In mode ``shift`` (``scan_en`` high) both clocks run at 10 ns.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. Each is synchronized inside by two flip-flops
and then held for two more cycles, and the result is applied synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. The clock must run
during reset. No port accepts a transfer while the logic behind it is in
reset: ``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are low.

Configuration crosses from ``cfg_clk`` to ``clk``, and status from ``clk`` to
``cfg_clk``, through four-phase request and acknowledge handshakes that repeat
continuously. Each synchronizer is a ``sync_cell`` of two flip-flops. The
interface description states what each reset alone does to a handshake in
flight.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. Scan is full scan: flip-flops are swapped to SDFH cells
after synthesis and stitched by location into 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), none mixing the two clocks and none ending on a
synchronizer's first stage. The scan ports are in the RTL, with the outputs
tied low until insertion.

Chain 15 holds every ``cfg_clk`` flip-flop and the other chains hold the
``clk`` flip-flops, so the scan ports of chain 15 are timed against
``cfg_clk`` and the others against ``clk``. Each scan port has 40% of its
clock's period as its budget, 4 ns in mode ``shift``. In mode ``shift`` the
stream and register ports keep their functional budgets. ``scan_en`` is
constant in mode ``func``, so it has no budget there. In mode ``shift`` it is
timed to the clock gates with a budget of 4 ns. During implementation it is
bounded to 6 ns, the part of the shift period that its 4 ns budget leaves, so
that the flow buffers it and repairs hold on the shift paths.

Status age
----------

STATUS, CLUSTER_COUNT and TRIANGLE_COUNT are read from a snapshot that the
status crossing carries to ``cfg_clk``, so a read shows the core as it was
some time before the ``cfg_clk`` edge that acknowledges it. The age of a
count is measured from the ``clk`` edge of the event that it counts to that
edge. For CLUSTER_COUNT the event is the edge that takes the last beat of a
cluster, and for TRIANGLE_COUNT it is the edge at which triangle setup hands
a triangle's record to block gather. Both counters register the event and
count it one edge later, so that the 32-bit carry starts from a flip-flop. In
the derivation below Tc is the ``clk`` period (0.909 ns), Tf the ``cfg_clk``
period (4 ns), and every synchronizer may resolve one cycle late.

===============================================================  =======  ===========
Step                                                             Longest  With a late
                                                                          resolution
===============================================================  =======  ===========
from the event to the ``clk`` edge of a snapshot that misses it  1 Tc     1 Tc
from the snapshot edge to the ``cfg_clk`` edge that captures it  3 Tf     4 Tf
from that capture to the next one                                6 Tf     8 Tf
===============================================================  =======  ===========

The request rises at the snapshot edge, the first synchronizer stage samples
it at most one ``cfg_clk`` cycle later, and the capture follows two edges
after that. Between two captures the acknowledge crosses to ``clk``, the
request falls and crosses back, the acknowledge falls and crosses to ``clk``,
and the next request crosses again. A crossing to ``clk`` spends at most
4 Tc (3.6 ns) of ``clk`` edges even when it resolves late. The constraints
hold the path from each request and acknowledge flip-flop to the first stage
of its synchronizer to (Tf - 4 Tc) / 2 (182 ps), clock-to-output and setup
included, so a round trip through ``clk`` fits one ``cfg_clk`` cycle and only
the two crossings to ``cfg_clk`` add whole cycles. The bound of 10
``cfg_clk`` cycles on a CLUSTER_LIMITS write rests on the same paths. A read
acknowledged at the edge of the next capture still returns the old snapshot.
The largest age is therefore 12 Tf + Tc (48.9 ns), within the 13 ``cfg_clk``
cycles (52 ns) that the interface description gives.

The STATUS bits travel in the same snapshot. A bit changes at most two ``clk``
edges after the edge that takes the beat that changes it (idle rises two
edges after the last beat of a batch leaves), so the first step takes 2 Tc
and the age of a bit is at most 12 Tf + 2 Tc (49.8 ns), within the same 13
cycles.

A capture comes more than two ``cfg_clk`` cycles after its snapshot edge, the
first read that returns it is acknowledged one cycle after the capture or
later, and a counted event is at least 2 Tc older than the snapshot edge. A
count therefore never holds an event younger than 3 Tf + 2 Tc (13.8 ns), and
the testbench checks it against 3 ``cfg_clk`` cycles (12 ns). A count that
shows a younger event means that the held snapshot changed while its request
was up. Triangle setup is not seen at the ports, so the testbench bounds
TRIANGLE_COUNT from the descriptors taken and from the batches whose last
cluster has left.

The first snapshot after both resets comes latest when the ``cfg_clk`` side
has taken no transfer since its reset, because it discards the first one. The
status side runs again at the 6th ``clk`` edge after ``rst_n`` rises and
raises its first request 15 edges later. The ``cfg_clk`` side runs again at
the 6th ``cfg_clk`` edge after ``cfg_rst_n`` rises (7 Tf with a late
resolution) and captures a request that is already waiting at that edge.

=============================================================  =======  ===========
Step                                                           Longest  With a late
                                                                        resolution
=============================================================  =======  ===========
from the rise of ``rst_n`` to the first request                21 Tc    22 Tc
from the request to the capture that is discarded              3 Tf     4 Tf
from that capture to the next one                              6 Tf     8 Tf
=============================================================  =======  ===========

When ``rst_n`` rises last, the first snapshot therefore arrives at most
22 Tc + 12 Tf (68.0 ns) after it. When ``cfg_rst_n`` rises last, the
discarded capture comes at most 7 Tf after that rise or 22 Tc + 4 Tf after
the earlier rise of ``rst_n``, whichever is later, and the bound is the same.
Both fit the 17 ``cfg_clk`` cycles (68 ns) that the interface description
gives for both resets.

Floorplan
=========

The data flow sets the floorplan. Records enter on the west edge and clusters
leave on the east edge, so the block buffers form a west band, the cluster
buffers an east band, and the lanes fill the middle. Every macro signal pin is
on one edge of the macro (west in R0, on M4), and the macros block M1 to M4.
Macro columns therefore face each other in pairs across a shared channel that
holds their registers, address logic and hold buffers, and only registered
buses cross the back of a column, on M6. No column faces the back of another.

=============================================  ===========  ================================================
Macros                                         Orientation  Position
=============================================  ===========  ================================================
``u_descriptor_ram0``, ``u_descriptor_ram1``,  MY           one column against the west core edge, from the
``u_level_ram``                                             south, pins facing east into the decoder channel
``u_block_ram0``                               MY           against the north edge, east of the decoder
                                                            channel
``u_block_ram1``                               R0           facing ``u_block_ram0`` across the hold channel
``u_vertex_ram0``, ``u_vertex_ram1``           MY           one column, centered north to south, west of the
                                                            packer channel
``u_index_ram0``, ``u_index_ram1``             R0           one column against the east core edge, facing the
                                                            vertex column across the packer channel
=============================================  ===========  ================================================

Stacked SRAMs stand 0.048 um apart. The lowest signal pin of each SRAM
(``rd_out[0]``) lies 0.048 um above its south edge, and the SRAM below blocks
M4 up to its north edge with a shape that counts as wide metal, from which M4
must keep 0.072 um. The gap must therefore be at least 0.024 um, and one M4
pitch (0.048 um) keeps the pins of both SRAMs on the M4 tracks. With the SRAMs
abutting, the router left one spacing violation at each such pin.

The lane buses leave the hold channel eastward across ``u_block_ram1`` on M6.
The lanes run west to east across the middle, north of the keep-out, and the
crack fixer and triangle assembler, whose bus is narrower, pass south of it.
The streamer's output crosses the index column to the east edge on M6. The
register file sits at the north edge.

Pins
----

The input stream is on the west edge, the output stream on the east edge, and
the register port, clocks, resets and scan ports on the north edge. West and
east pins are on M6 and north pins on M5, because the macros along the west
and east core edges block M1 to M4.

Keep-out
--------

The monitor keep-out is 24 x 24 um, centered across the core width, with its
center one third of the core height above the south core edge. It holds no
cells (no taps, fill or decap either) and no shape on M1 to M4. The rows are
cut at its edge, so the M1 and M2 rails stop there, and M5 to M7 signals and
straps may cross it.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch)
and M6 straps (0.288 um, 5.4 um pitch) over the cells and over the macros' M4
supply pins, M7 straps (0.544 um, 10.8 um pitch), and M8 and M9 straps
(1.6 um, 10.8 um pitch). M8 and M9 carry only power, and the block's supply
pins are on them. The static drop limit is 3% per rail, fed at the block
pins. The macros use 3 mW each, the level table 1 mW.

Clock tree
----------

Each clock has one tree of BUFx12f buffers, with its wires estimated on M5,
and no dummy loads. Of the 37 clock gates of ``clk``, the 26 of the record
decoder, the triangle setup and the block gather's record, origin, hold and
keep registers, which are enabled in 2% to 21% of the cycles of the sustained
workload, stay in front of their registers, and the tree builder gives each
its own subtree, so that the subtree idles with its enable. The other 11 are
taken out before the tree is built, so that one tree reaches their registers,
and put back at its leaves: each leaf gets one copy of every gate whose
registers it feeds, with that gate's enable and test enable, placed among
those registers, and one buffer of about a gate's delay in front of its
ungated registers. That buffer is BUFx4f for up to 8 registers, BUFx6f for
up to 16 and BUFx12f for more, or for registers spread over more than 40 um
(half perimeter). A leaf buffer that then drives only gate copies and such
buffers is swapped to BUFx4f. A gate copy is therefore clocked
about 30 ps ahead of its registers. The SRAM clock pins are taken off the
clock net while the tree is built, because the tree builder would otherwise
clock them on a macro tree well ahead of the registers. Each is then driven
by a copy of the buffer three stages above the nearest ungated leaf, placed
beside that buffer. The SRAMs are therefore clocked ahead of the
registers' mean at SS (about 35 ps in release 1.1's run 9), because the fakeram views hold every input 50 ps after
the clock at every corner, which a register writing an SRAM misses when both
are clocked alike. A leaf buffer that stands more than 10 um from the middle
of its registers is moved there. The scan chains are reordered by clock leaf
after the tree, and the port budgets count from the mean clock arrival at the
registers.

The kept gates' subtrees spread as widely as their registers, up to 186 x
124 um, so a register at the early end of one can capture a path that the
repair cannot shorten. After the tree's setup repair, every register that
captures a path with less than the repair's 10 ps margin gets a BUFx2 (RVT)
in front of its clock pin, about 18 ps at SS, when the paths that it launches
keep at least 30 ps. This is repeated up to three times, and hold is repaired
after it.

==========================================  ===============  ===============
Clock arrival at register and SRAM pins     SS               FF
==========================================  ===============  ===============
``clk``, registers                          341.8 to 453.1   216.7 to 308.1
                                            ps               ps
``clk``, SRAMs                              317.4 to 410.3   203.0 to 295.5
                                            ps               ps
``clk``, clock gates (kept and copies)      189.3 to 419.2   128.6 to 284.6
                                            ps               ps
``cfg_clk``, registers                      98.4 to 106.8    57.0 to 63.7 ps
                                            ps
==========================================  ===============  ===============

These figures come from the final database of back-end run 9, release 1.1's
run, with its extracted wires (``make clock-report CHECK_STAGE=6_final``).
The kept gates are the early end of the gate row: each is clocked 92 to
185 ps ahead of its registers at SS. The registers and SRAMs spread by 135.7
ps at SS, and the port registers of ``clk`` by up to 57.6 ps from their
mean, over the 45.45 ps that sign-off allows (a miss of release 1.1).

Derived sizes
-------------

The core was sized from the synthesized netlist at RTL freeze: cell area and
macro area together filled 47% of it, the die is 1.6 times as wide as it is
tall, and a margin of four rows (1.08 um) surrounds the core. Since the freeze
the floorplan takes the die and core below as fixed figures, so that a change
of synthesis moves neither. Each channel holds the
registers beside its macro pins and five hold buffers for every macro input
that faces it, at a third of the channel's area, and the macros keep their
halo from the rows.

==================================  ============================
Figure                              Value
==================================  ============================
Standard cells after synthesis      109,635 (LANES = 4)
Cell area after synthesis           14,493 um2
Macro area                          12,497 um2
Core                                303.858 x 189.000 um
Die                                 306.018 x 191.160 um
Starting utilization                47%
Decoder channel                     12.74 um (570 macro inputs)
Hold channel                        17.60 um (276 macro inputs)
Packer channel                      28.35 um (1,056 macro inputs)
Keep-out                            141.009 to 165.009 um in x,
                                    52.08 to 76.08 um in y
==================================  ============================

These figures come from placement run 3 (commit 5dcfe82), recorded in runs/.
Placement adds port and repair buffers, which gave 111,764 cells. The plan's
estimate of about 50,000 cells and 6,000 um2 of cells was low by a factor of
two. The datapath is wider than the estimate allowed, mainly the exact 46-bit
sums of the four lanes, the block register with its per-lane selection, and
the setup arithmetic. The size is corrected here to about 110,000 cells and
14,500 um2 of cells after synthesis. The synthesized netlist may hold at most
150,000 cells, which is 1.5 times the 100,000 cells that the limits name.

RTL freeze
----------

The RTL is frozen at commit 5dcfe82, the RTL of placement run 3 that the
back-end stages take to GDS. The frozen floorplan is the one in the table
above: a die of 306.018 x 191.160 um (1.6:1), a core of 303.858 x 189.000 um,
and a starting utilization of 47% of the core, from which the 47% rule sized
the core. After the freeze, an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are recorded in
runs/.
