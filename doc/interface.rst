==========================
mtp interface description
==========================

This is what you see at the ports and registers of ``mtp``, and what you must
do to drive it. The record formats, the arithmetic and the cluster format are
in the specification. Everything here is enough to build a testbench or a
driver without reading the RTL.

Ports
=====

==================  ===  =====  ========  =====  ================================================
Port                Dir  Width  Clock     Edge   Description
==================  ===  =====  ========  =====  ================================================
clk                 in   1      -         north  core clock, 909 ps
cfg_clk             in   1      -         north  register port clock, 4 ns, asynchronous
rst_n               in   1      -         north  core reset, active low, asynchronous
cfg_rst_n           in   1      -         north  register port reset, active low, asynchronous
scan_en             in   1      -         north  scan shift enable, low in functional mode
scan_in             in   16     -         north  scan chain inputs
scan_out            out  16     -         north  scan chain outputs
s_axis_tdata        in   256    clk       west   input record beat
s_axis_tuser        in   2      clk       west   record kind
s_axis_tlast        in   1      clk       west   last beat of a record
s_axis_tvalid       in   1      clk       west   input beat valid
s_axis_tready       out  1      clk       west   input beat accepted when high with tvalid
m_axis_tdata        out  512    clk       east   output cluster beat
m_axis_tuser        out  2      clk       east   bit 0 first beat of a cluster, bit 1 batch end
m_axis_tlast        out  1      clk       east   last beat of a cluster
m_axis_tvalid       out  1      clk       east   output beat valid
m_axis_tready       in   1      clk       east   output beat accepted when high with tvalid
cfg_req             in   1      cfg_clk   north  register request
cfg_ack             out  1      cfg_clk   north  register acknowledge
cfg_write           in   1      cfg_clk   north  high for a write
cfg_addr            in   12     cfg_clk   north  byte address
cfg_wdata           in   32     cfg_clk   north  write data
cfg_rdata           out  32     cfg_clk   north  read data, valid while cfg_ack is high after a read
==================  ===  =====  ========  =====  ================================================

Every output comes straight from a flip-flop. The timing budgets of the
streams are 410 ps (west) and 365 ps (east) of the 909 ps period on inputs and
outputs alike, counted from the mean clock arrival at the registers, and 2 ns
of the 4 ns ``cfg_clk`` period on the register port.

Streams
=======

Both streams follow AXI4-Stream. A beat moves in a cycle in which ``tvalid``
and ``tready`` are both high. Once ``m_axis_tvalid`` is high, the block keeps
the beat unchanged until it is taken. The block never waits for
``s_axis_tvalid`` before it raises ``s_axis_tready``, and ``s_axis_tready``
does not depend on the input in the same cycle.

``s_axis_tready`` is low while the core is in reset, until the first
configuration has reached the core (STATUS bit 3), while the descriptor or
block memory has no room, and while a level record waits for the descriptors
before it to finish their level reads. ``s_axis_tready`` rises at the ``clk``
edge after config valid is set, unless another reason above holds it low.
With an always-ready sink and a saturated source, ``s_axis_tready`` stays high
through a batch of small triangles whose levels are loaded.

Record order
------------

Records must come in batches, as the specification's section Batches
describes: level records (the first with batch start), then each descriptor
with its blocks, then an end-of-batch record. The block relies on this order
and does not check it. It does check record lengths against
``s_axis_tlast`` (STATUS bit 1).

Drive ``s_axis_tuser`` with the record's kind on both beats of a two-beat
record. The decoder ignores it on a second beat, except while it discards.

Output order
------------

Clusters leave in the order in which they are closed. A cluster's beats are
consecutive. No other beat comes between them, and ``m_axis_tvalid`` stays
high from the first to the last. A cluster closes when a unit does not fit or
at the end of a batch, so the last cluster of a batch leaves only after its
end-of-batch record has been accepted.

Registers
=========

The register port is four-phase on ``cfg_clk``. You drive ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``. The block performs the
access and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. You then
drop ``cfg_req``, and the block drops ``cfg_ack``. A new access may start once
``cfg_ack`` is low. Keep the request fields stable while ``cfg_req`` is high.

=======  ===============  ======  ==========  =========================================================
Address  Name             Access  Reset       Fields
=======  ===============  ======  ==========  =========================================================
0x000    ID               RO      0x4D545001  constant
0x004    CLUSTER_LIMITS   RW      0x00004040  6:0 vertex limit, 14:8 triangle limit (each taken as at
                                              most 64); other bits read 0
0x008    STATUS           RO      0           0 idle, 1 framing error, 2 discarding, 3 config valid
0x00C    CLUSTER_COUNT    RO      0           clusters sent since rst_n, wrapping
0x010    TRIANGLE_COUNT   RO      0           base triangles set up since rst_n, wrapping
=======  ===============  ======  ==========  =========================================================

Other addresses read 0 and ignore writes. The status registers are snapshots
of the core, refreshed continuously through the status crossing, so a read
returns a value a few ``cfg_clk`` cycles old.

STATUS bit 0 (idle) is high when no accepted record is still being worked on
and no cluster beat is waiting to leave. Idle is low while a cluster is open,
from a batch's first unit until the cluster that its end-of-batch record
closes has left. Bit 1 (framing error) is set when a beat's ``s_axis_tlast``
disagrees with its record's length and stays set until ``rst_n``. Bit 2
(discarding) is high after a core reset until a level record with batch start
arrives. Bit 3 (config valid) is high once the core holds a copy of the
configuration.

A new CLUSTER_LIMITS value reaches the core a few ``cfg_clk`` cycles after the
write. The core uses it for every unit that it places after that, so change it
only while STATUS shows idle if you need a defined result.

Resets
======

Each reset acts on its own clock domain. Both clocks must run while a reset is
asserted.

``cfg_clk`` may stop between register accesses while neither reset is
asserted. The streams go on with the core's copy of the limits. After
``rst_n``, ``s_axis_tready`` waits for ``cfg_clk``, because config valid needs
a configuration transfer.

Register timing
---------------

The block samples ``cfg_req`` at every rising edge of ``cfg_clk``. It performs
the access and raises ``cfg_ack`` at the first edge that finds ``cfg_req``
high, so ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must be valid together
with ``cfg_req``. ``cfg_rdata`` is loaded at that edge and stays valid while
``cfg_ack`` is high. ``cfg_ack`` falls at the first edge that finds
``cfg_req`` low. An access therefore takes four ``cfg_clk`` cycles if you
answer each edge at the next one.

=============================================================================================================  ================================
Event                                                                                                          Bound
=============================================================================================================  ================================
``cfg_ack`` after ``cfg_req`` is first sampled high                                                            1 ``cfg_clk`` cycle
a CLUSTER_LIMITS write in use on ``clk``, after its acknowledge                                                10 ``cfg_clk`` cycles (40 ns)
age of a count from its event, at the edge that acknowledges its read                                          13 ``cfg_clk`` cycles (52 ns)
age of a STATUS bit from the ``clk`` edge of the beat that changes it, at the edge that acknowledges its read  13 ``cfg_clk`` cycles (52 ns)
internal reset applied, after its pin falls                                                                    4th edge of the domain's clock
                                                                                                               (5th if the synchronizer
                                                                                                               resolves late)
logic running again, after its pin rises                                                                       6th edge (7th)
config valid, after the later of ``rst_n`` and ``cfg_rst_n`` rises                                             17 ``cfg_clk`` cycles (68 ns)
first status snapshot after ``cfg_rst_n`` rises, alone                                                         17 ``cfg_clk`` cycles (68 ns)
first status snapshot after ``rst_n`` rises, alone                                                             10 ``cfg_clk`` cycles (40 ns)
first status snapshot after the later rise, both resets                                                        17 ``cfg_clk`` cycles (68 ns)
=============================================================================================================  ================================

The bounds include one late synchronizer resolution per crossing, and rest on
the constraints, which hold the path from each handshake flip-flop to the
first stage of its synchronizer to 182 ps, clock-to-output and setup included.
A reset is alone when the other reset pin stays high from 17 ``cfg_clk``
cycles before its pin falls until the snapshot arrives. In every other case,
for example when both resets are released within 17 ``cfg_clk`` cycles of
each other, the row for both resets applies.

Reset widths
------------

Each reset pin passes through two synchronizer flip-flops of its own domain
and is then held for two more cycles. The internal reset lasts two cycles
longer than the pin was sampled low, and never less than three cycles. It is
applied at the 4th edge after the pin falls, or the 5th if the synchronizer
resolves late, so a pulse of two cycles is caught but may end before the
logic is in reset. The least width of a reset pulse is therefore five cycles
of its domain's clock: 4.55 ns on ``rst_n`` and 20 ns on ``cfg_rst_n``. With
that width, ``s_axis_tready`` and ``m_axis_tvalid`` (or ``cfg_ack``) are low
before the pin rises, and an access in the first cycle after the pin rises is
refused until the block is ready. Beats accepted between the fall of
``rst_n`` and the edge that applies the internal reset are lost, like the rest
of the interrupted batch. At power-up, assert both resets together
and hold them for at least five ``cfg_clk`` cycles (20 ns), so that the
``cfg_clk`` side is in reset before the ``clk`` side leaves it.

``rst_n`` alone
---------------

- Every stage of the core is cleared. The pipeline enable is forced on during
  the reset, so stages behind a closed clock gate are cleared too.
- ``s_axis_tready`` and ``m_axis_tvalid`` are low from the edge that applies
  the internal reset. A cluster that was partly sent is not finished. The
  next cluster starts with a beat whose ``m_axis_tuser[0]`` is high, so a
  receiver drops the part it has.
- The decoder discards input until a level record with batch start, so the
  rest of the interrupted batch (descriptors, blocks and orphan level
  records) is dropped.
- The cluster sequence number, CLUSTER_COUNT and TRIANGLE_COUNT restart at 0,
  and the framing error is cleared.
- The register port keeps working. The ``clk`` side sets its copy of the
  limits to 64 and 64 and clears config valid, then discards the first
  configuration transfer after the reset, because it can date from before the
  reset, and sets config valid with the next one. ``s_axis_tready`` stays low
  until then.
- The status side sends nothing until 15 ``clk`` cycles after its internal
  reset ends. Until the first new snapshot arrives, reads return the last
  snapshot taken before the reset.

``cfg_rst_n`` alone
-------------------

- ``cfg_ack`` falls at the edge that applies the internal reset, and no access
  is performed while it is applied. A request that you hold high through the
  reset is performed at the edge at which the logic runs again.
  A request that you withdraw during the reset is not performed.
- CLUSTER_LIMITS returns to 0x00004040, so a write acknowledged just before
  the reset may be lost. The configuration handshake restarts and carries the
  reset value to the ``clk`` side, which keeps its old copy and config valid
  until then.
- The ``cfg_clk`` side discards the first status transfer after the reset.
  STATUS, CLUSTER_COUNT and TRIANGLE_COUNT read 0 until a fresh snapshot
  arrives.
- The streams go on without a break. Units that the core places once the
  reset value has arrived are packed with limits 64 and 64.

Handshakes in flight
--------------------

Request and acknowledge are levels, and a side in reset holds its own signal
low. The sender raises its request only when it sees the acknowledge low, and
loads the data that it holds only at that moment. The receiver acknowledges
for as long as it sees the request. If the receiver is reset, the sender sees
the acknowledge fall, and the receiver acknowledges whatever request it finds
once it is released. If the sender is reset, the receiver sees the request
fall and drops its acknowledge, and the sender starts again once it sees that
low. The status sender waits 15 ``clk`` cycles after its reset before its
first request, so that a request cut by the reset has left the receiving
synchronizer before new data is loaded.

Shared resources
================

Where requests can meet on one address or resource, the outcome is fixed as
follows.

- Level table: a level record's entries are written only after every
  descriptor accepted before it has made its four level reads, so a read
  never meets a write of a later record. Two valid entries of one record with
  the same address are written in entry order, so the higher entry wins.
- Descriptor and block memories: slots are reused in order, and a slot is
  written again only after its last read. The decoder never writes a RAM in a
  cycle in which that RAM is read, because reads take the port first.
- Vertex and index memories: the packer writes one bank while the streamer
  reads the other, and they never meet on a bank.
- Registers: an access is performed whole at one ``cfg_clk`` edge, so a read
  of CLUSTER_LIMITS after its write acknowledge returns the new value.
  Status values are snapshots, and the order in which status bits change
  within one snapshot is free.
