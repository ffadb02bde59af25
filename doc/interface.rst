Drongo-CE interface
===================

This page fixes what is seen at the ports and registers of ``drongo_ce``:
every field and width, the order of events, and the outcome wherever two
requests can meet on one tag, slot, bank or register. The testbench and the
reference model are written from it. Internal structure is in the
specification; only what an outside observer can see is binding here.

Conventions
-----------

Every handshake port is AXI-style valid/ready: a transfer happens on a rising
edge of ``clk`` at which both are high, and a source holds its payload stable
while valid is high and ready low. While valid is low the payload carries no
meaning and may be unknown, after reset too. Multi-byte data is little-endian: byte
``i`` of a 512-bit beat is bits ``8*i+7 : 8*i``. Addresses are byte addresses.
Virtual addresses (VA) have 49 bits and physical addresses (PA) 47 bits, both
with a 4 KiB page. ``NUM_STREAMS`` (6 in this implementation, 6 to 12
allowed) is a parameter of the top level; it is chosen by the block's size.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ====================================================
port              dir    width  description
================  =====  =====  ====================================================
``clk``           in     1      core clock, 1.0 GHz
``rst_n``         in     1      core reset, active low, asynchronous assertion
``ring_clk``      in     1      register ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``    in     1      ring reset, active low, asynchronous assertion
``scan_en``       in     1      scan shift enable (0 in functional operation)
``test_mode``     in     1      scan test mode (0 in functional operation)
``scan_in``       in     16     scan chain inputs
``scan_out``      out    16     scan chain outputs (0 in the RTL; chains are
                                stitched during layout)
================  =====  =====  ====================================================

Descriptor port (west)
~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==================================
port              dir    width  description
================  =====  =====  ==================================
``desc_valid``    in     1
``desc_ready``    out    1
``desc_data``     in     256    one copy descriptor, fields below
================  =====  =====  ==================================

===========  ==========  ==============================================================
bits         field       meaning
===========  ==========  ==============================================================
3:0          stream      stream number, below ``NUM_STREAMS``
4            release     end the copy with a semaphore release write
5            fence       start the copy only after every earlier copy of its stream
                         has retired
7:6          (reserved)  ignored
56:8         src_va      first source byte
105:57       dst_va      first destination byte
137:106      length      bytes to copy, 0 to 2\ :sup:`32`-1
186:138      sem_va      semaphore address; bits 2:0 are ignored (taken as 0)
218:187      payload     32-bit value written by the release
255:219      (reserved)  ignored
===========  ==========  ==============================================================

A descriptor whose stream is ``NUM_STREAMS`` or above is accepted and dropped,
and counts in ``COUNT_BAD_DESC``. A descriptor with ``length`` 0 and
``release`` clear is accepted and has no further effect (it does not count
in ``COUNT_COPIES``). A copy with
``length`` 0 and ``release`` set makes only the release write. Source and
destination may have any byte alignment, must not overlap each other, and must
not wrap the top of the address space; otherwise the destination contents are
undefined.

``desc_ready`` is high while a descriptor slot is free (256 slots are shared by
all streams) and the core is out of reset. A slot is free one cycle after its
copy retires (*Operation and ordering*), and ``desc_ready`` rises for it in that
cycle.

Translation port (north)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ====================================================
port                   dir    width  description
=====================  =====  =====  ====================================================
``mmu_req_valid``      out    1
``mmu_req_ready``      in     1
``mmu_req_tag``        out    8      chunk tag
``mmu_req_stream``     out    4      stream of the chunk
``mmu_req_src_va``     out    49     VA of the chunk's first source byte
``mmu_req_dst_va``     out    49     VA of the chunk's first destination byte
``mmu_rsp_valid``      in     1
``mmu_rsp_ready``      out    1
``mmu_rsp_tag``        in     8
``mmu_rsp_fault``      in     1      1: the translation faulted
``mmu_rsp_code``       in     8      fault code, copied into the fault record
``mmu_rsp_src_pa``     in     47     PA of the source byte (valid without fault)
``mmu_rsp_dst_pa``     in     47     PA of the destination byte (valid without fault)
=====================  =====  =====  ====================================================

There is one request per chunk, and one more each time the chunk is replayed.
A stream's new chunks are requested in the order they are cut.
For a release chunk both VAs are the semaphore address. Responses may come in
any order. The block uses bits 46:12 of each PA and takes the page offset from
the VA. A response whose tag is not waiting for a translation is dropped and
counts in ``COUNT_STRAY_RSP``. Within one copy, the block translates only the
first chunk of each destination page and reuses that page's PA for the rest of
the page, so the MMU must keep a mapping fixed while a copy uses it.

Responses take effect in the order they were accepted. When a response takes
effect, it counts in ``COUNT_STRAY_RSP`` or updates ``STREAM_FAULT`` and
``STREAM_AT_MMU``, and a fault starts to limit its stream's tags (*Tags*). A
response takes effect at most 4 cycles after its handshake, plus every cycle
in which it, or a response ahead of it, waits:

- a good response of a data chunk with a read waits while the block holds
  five ARs that have not been taken, which happens only while ``axi_arready``
  holds them back and for one cycle after;
- a good response of a chunk that starts a destination page (every release
  chunk does) also waits for a cycle in which the drain does not read the
  chunk table (*Drongo-CE specification*, section *Chunk table*);
- a faulted response waits while four translation faults are already queued in
  the fault log, which builds one record at a time, those of AXI errors first.

Fault record port (north)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ======================
port                   dir    width  description
=====================  =====  =====  ======================
``mmu_flt_valid``      out    1
``mmu_flt_ready``      in     1
``mmu_flt_data``       out    128    one record, below
=====================  =====  =====  ======================

=========  ========  ===============================================================
bits       field     meaning
=========  ========  ===============================================================
1:0        kind      0 translation fault, 1 read error, 2 write error
9:2        tag       tag of the chunk
13:10      stream    stream of the chunk
21:14      code      kind 0: ``mmu_rsp_code``; kinds 1 and 2: the AXI response
                     (``RRESP`` or ``BRESP``) in bits 15:14, zero above
22         release   the chunk is a release chunk
71:23      src_va    VA of the chunk's first source byte
120:72     dst_va    VA of the chunk's first destination byte
127:121    (zero)
=========  ========  ===============================================================

Each tag holds at most one record that has not been sent. Records of different
tags may leave in any order. A translation fault logs its record when the
response arrives. An AXI error logs one record for the chunk when the chunk
retires (a read error takes precedence over a write error in ``kind``), and the
chunk's tag is freed only after that record has been sent. A write that returns
an error marks every chunk with bytes in that write, so a write shared by two
chunks gives a record for each. Where several writes of a chunk fail, its
record carries the response of the first of them in write order. The fault buffer
therefore never overflows, and ``mmu_flt_ready`` held low stops only the chunks
that have records to send.

Replay port (north)
~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ===========================================
port                   dir    width  description
=====================  =====  =====  ===========================================
``mmu_rpl_valid``      in     1
``mmu_rpl_ready``      out    1      high whenever the core is out of reset
``mmu_rpl_data``       in     16     bits 7:0 tag; bits 15:8 reserved, ignored
=====================  =====  =====  ===========================================

A replay is accepted when its tag is faulted, the tag's fault record has been
sent, and no replay is already pending for the tag. A replay on the edge at
which its tag's record is taken is accepted. An accepted replay counts in
``COUNT_REPLAYS`` and re-issues the chunk's translation request (same tag,
stream and VAs). Any other replay is dropped and counts in
``COUNT_REPLAY_DROPS``. A re-issued translation may fault again, and then logs
a new record.

The block rebuilds accepted replays from the fault buffer one at a time, about
one every four cycles, in an order that is free. While ``mmu_req_ready`` is
high, a replay's request is taken at most 8 cycles after the replay's
handshake, plus 5 cycles for each other replayed request taken in between. New
chunks' requests leave while replays are rebuilt, so three replays accepted
while ``mmu_req_ready`` is low, for example, leave about four cycles apart once
it rises, with new chunks' requests between them.

AXI4 manager (south)
~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ========================================================
port                   dir    width  description
=====================  =====  =====  ========================================================
``axi_arvalid``        out    1
``axi_arready``        in     1
``axi_arid``           out    8      chunk tag
``axi_araddr``         out    47     64-byte aligned
``axi_arlen``          out    8      0 or 1 (one or two beats)
``axi_arsize``         out    3      always 6 (64 bytes)
``axi_arburst``        out    2      always 1 (INCR)
``axi_rvalid``         in     1
``axi_rready``         out    1
``axi_rid``            in     8
``axi_rdata``          in     512
``axi_rresp``          in     2      any value other than 0 (OKAY) is an error
``axi_rlast``          in     1      not used; the block counts beats by ``axi_arlen``
``axi_awvalid``        out    1
``axi_awready``        in     1
``axi_awid``           out    4      stream
``axi_awaddr``         out    47     64-byte aligned
``axi_awlen``          out    8      always 0
``axi_awsize``         out    3      always 6
``axi_awburst``        out    2      always 1 (INCR)
``axi_wvalid``         out    1
``axi_wready``         in     1
``axi_wdata``          out    512
``axi_wstrb``          out    64     a contiguous run of bytes
``axi_wlast``          out    1      always 1
``axi_bvalid``         in     1
``axi_bready``         out    1      high whenever the core is out of reset
``axi_bid``            in     4
``axi_bresp``          in     2      any value other than 0 (OKAY) is an error
=====================  =====  =====  ========================================================

Reads. Each data chunk lies inside one 128-byte source block, so its read is
one or two beats of one INCR burst, ``ARID`` = tag. Beats of one ID return in
order; beats of different IDs may interleave in any way. The subordinate must
return exactly ``ARLEN`` + 1 beats for each AR.

Every source beat is read once. Where a destination page boundary falls inside
a source beat, the chunks on either side of it share that beat, and one of
them reads it. The earlier chunk reads it, unless the copy starts inside that
beat and the beat has bit 6 of its address set, or the copy's last byte lies
in that beat; the later chunk reads it then. The other chunk's read leaves the
shared beat out, so its read is one beat shorter, and a chunk that lies wholly
inside the shared beat has no read and no AR.

Writes. Every write is a single beat to one 64-byte destination block,
``AWID`` = stream, with the strobes set for exactly the bytes that the copy
writes in that block. W beats follow AW order (AXI4 has no WID); an AW may be
issued before or after its W beat, and AWs may lead their W beats by up to 72
beats. A stream's B responses return in AW order, as AXI4 requires for one ID.
Bytes without a strobe carry undefined data.

Release write. One beat to the 64-byte block that holds ``sem_va``'s
translation, with strobes on the eight bytes at ``sem_pa[5:3]``. Bytes 0 to 3
of those eight hold ``payload``, byte 4 holds the copy's status (bit 0: some
read of the copy returned an error; bit 1: some write of the copy returned an
error), and bytes 5 to 7 are zero.

Register ring
~~~~~~~~~~~~~

====================  =====  =====  ================================================
port                  dir    width  description
====================  =====  =====  ================================================
``ring_in_valid``     in     1      a flit is present
``ring_in_done``      in     1      the flit was already served by an earlier node
``ring_in_hop``       in     4      hops left to the target node
``ring_in_write``     in     1      1 write, 0 read
``ring_in_addr``      in     8      register address
``ring_in_data``      in     32     write data, or read data once served
``ring_out_*``        out           the same six fields, toward the next node
====================  =====  =====  ================================================

All ring ports are on ``ring_clk``. A flit with ``valid`` set and ``done``
clear is served by this node when ``hop`` is 0: a write updates the register, a
read replaces ``data`` with the register's value, and the flit leaves with
``done`` set and ``hop`` 0. Such a flit with ``hop`` above 0 leaves with
``hop`` one lower. A flit with ``done`` set leaves unchanged. Every flit leaves
on ``ring_out_*`` exactly two ``ring_clk`` cycles after it arrives; there is no
back-pressure. A write to a read-only or unused address has no effect, and a
read of an unused address returns 0.

Registers
---------

Control registers live on the ring side and are copied to the core. Status
registers and counters are read from ring-side snapshots that the core side
refreshes continuously: a value read on the ring was taken by the core at most
16 ``ring_clk`` cycles earlier. Two cases are exempt. From a ring reset until
the first snapshot after it, status and counters read their reset values. While
the core is in reset, and until its first snapshot after the reset, reads
return the last snapshot taken before the reset. Counters are 32 bits, wrap, and are cleared only
by a core reset.

=======  ======================  ======  =========  ======================================================
address  name                    access  reset      description
=======  ======================  ======  =========  ======================================================
0x00     ``ID``                  RO      see text   bits 7:0 ``NUM_STREAMS``, bits 15:8 revision (1 in both
                                                    Rev A and Rev B), bits 31:16 0xDCE0
0x01     ``CONTROL``             RW      0          bit 0 ``HOLD_ON_MISS``; other bits read 0
0x02     ``TAG_SHARE``           RW      64         bits 8:0: tags that a stream with a pending fault
                                                    may hold, 2 to 256 (values below 2 act as 2)
0x10     ``STREAM_FAULT``        RO      0          bit s: stream s has a faulted chunk not yet
                                                    translated again
0x11     ``STREAM_AT_MMU``       RO      0          bit s: some chunk of stream s has been cut and
                                                    not yet translated without a fault
0x12     ``TAGS_FREE``           RO      256        free tags. A tag is free one cycle after its
                                                    chunk retires, or after the handshake of its
                                                    record if it has one
0x13     ``SLOTS_FREE``          RO      256        free descriptor slots. A slot is free one cycle
                                                    after its copy retires
0x20     ``COUNT_COPIES``        RO      0          copies retired. A copy retires with its last
                                                    chunk (*Operation and ordering*)
0x21     ``COUNT_FAULTS``        RO      0          translation fault records sent
0x22     ``COUNT_REPLAYS``       RO      0          replays accepted
0x23     ``COUNT_REPLAY_DROPS``  RO      0          replays dropped
0x24     ``COUNT_AXI_ERRORS``    RO      0          read and write error records sent
0x25     ``COUNT_STRAY_RSP``     RO      0          translation responses dropped
0x26     ``COUNT_REPLAY_WAIT``   RO      0          cycles in which a stream whose head chunk is a
                                                    replay asked the drain for a beat and another
                                                    stream, whose head chunk is not, was served
0x27     ``COUNT_BAD_DESC``      RO      0          descriptors dropped for a stream out of range
=======  ======================  ======  =========  ======================================================

``HOLD_ON_MISS`` is reserved in Rev A: it is stored, synchronized to ``clk`` and
has no effect. In Rev B it stops a stream at the splitter while the stream's
bit of ``STREAM_AT_MMU`` is set. A write to ``TAG_SHARE`` reaches the core
within 16 ``ring_clk`` cycles; a second write before the first has reached the
core is not lost, and the core ends with the last value written.

Rev A and Rev B
~~~~~~~~~~~~~~~

Both revisions have the same ports, fields and register map, and ``ID`` reads
the same in both. The revision field is a constant of the RTL, and Rev B changes
metal only and spends its spare gates on the two changes below, so the two
revisions are told apart outside the block. They differ only here:

=========================  ==============================  ==============================================
item                       Rev A                           Rev B
=========================  ==============================  ==============================================
``CONTROL.HOLD_ON_MISS``   stored, synchronized to         once set and copied to the core, a stream whose
                           ``clk``, no effect              ``STREAM_AT_MMU`` bit is set has no further
                                                           chunk cut until that bit clears (after the
                                                           chunk's replay, if it faulted). Chunks cut
                                                           before the bit reached the core may still be
                                                           requested
order of writes between    two streams with a beat ready   a stream whose oldest chunk not yet written is
streams                    are served round-robin          a replayed chunk whose data has arrived is
                                                           served ahead of every stream whose oldest
                                                           chunk is not; round-robin within each group
``COUNT_REPLAY_WAIT``      counts the cycles in which      stays 0
                           such a stream waited
=========================  ==============================  ==============================================

Within a stream nothing changes: every port keeps the per-stream order of
*Operation and ordering*, and records and the other counters are the same.
A ring reset returns ``HOLD_ON_MISS`` to 0 in both revisions, and the core
follows once the value arrives. The rates of *Rates and latencies* assume
``HOLD_ON_MISS`` clear; with it set in Rev B, each stream has one chunk in
flight to the MMU and the rate falls with the translation time, to 27% of
cycles in the specification's measurement with translations of 8 to 60 cycles
(*Drongo-CE specification*, section *Rev B*, which also bounds how long a
replayed chunk waits for the drain).

Operation and ordering
----------------------

Chunks. A copy is cut, in address order, into chunks. A chunk ends at the
copy's end, at a 128-byte source boundary and at a 4 KiB destination
boundary, whichever comes first, so a data chunk is 1 to 128 bytes. A copy
with ``release`` set ends with a release chunk. Each chunk takes a tag (256
tags are shared by all streams) from the cycle it is cut until it retires, or,
if it has an AXI error, until its record has been sent.

Streams run independently. Within one stream:

- copies are cut in descriptor order, and a copy's chunks in address order;
- translations and reads may run ahead of writes and may complete in any order;
- writes are issued in stream order, beat by beat, so a faulted chunk stops its
  stream's writes until the chunk has been replayed and read;
- chunks retire in stream order. A chunk retires once the B of the write that
  carries its last byte has been credited, and a chunk with an AXI error once
  its record has also been handed to the fault log, even while the record
  waits for ``mmu_flt_ready``. B responses are credited one step a cycle, a
  step for each chunk that the write ends. A write that ends no chunk shares
  the step of the next write of its stream when that write's B has already
  returned, and takes a step of its own otherwise. A step is taken at the earliest 2 cycles after the B's handshake, and
  while B responses of several streams wait, the streams take steps in turn, so
  a waiting stream takes a step at least once in every ``NUM_STREAMS`` cycles.
  The block retires one chunk at a time for all streams and hands over one
  record at a time. A chunk retires at most 3 cycles after the step that
  credits it, plus 2 cycles for each chunk that retires in between, plus 19
  cycles for each of these chunks, and for the chunk itself, that has an AXI
  error (and one more for each descriptor accepted meanwhile);
- the release write is issued only after the B of every earlier write of its
  copy, so every replayed chunk of the copy lands before its release;
- a copy without ``fence`` may read its source before earlier copies of its
  stream have written it, so the outcome of overlapping copies is undefined
  unless the later copy has ``fence`` set. A copy with ``fence`` waits at the
  splitter, holding no tag, until every earlier copy of its stream has retired,
  so its first translation request comes after the last B of those copies.
  A chunk with an AXI error counts as retired once its record has been handed
  to the fault log, so the copy does not wait for ``mmu_flt_ready``. It waits
  for retirement, not success: if an earlier write failed, that copy's release
  reports it.

Read errors. A chunk whose read returns an error is still written in order,
and its destination bytes are undefined afterwards; its fault record and the
copy's release status report the error. An error on a shared source beat
(*AXI4 manager*) is recorded only for the chunk that read it, and the bytes that the
other chunk takes from that beat are undefined as well.

Descriptor slots. The 256 slots are shared, and the descriptor port cannot skip
a descriptor that waits for a slot, so a stream whose fault is not serviced can
fill every slot and stop the other streams at the port. Software that relies on
one stream's fault not stopping the others keeps at most 256 / ``NUM_STREAMS``
copies outstanding in each stream.

Tags. A stream has work from the sixth cycle after the handshake of a
descriptor for it until its last copy has retired and every tag it took is
free again (``TAGS_FREE``). A descriptor that is dropped, or that has no
further effect (*Descriptor port*), gives no work. A stream with work has a
reserve of 3 tags, less the tags it holds, and an idle stream has none. A
stream may take a tag only while it holds fewer than 256 - 3 x
(``NUM_STREAMS`` - 1) tags and the free tags left after it would still cover
the reserve of every other stream with work. The reserve of a stream that
goes idle returns together with its last tag. A stream alone therefore
reaches exactly 256 - 3 x (``NUM_STREAMS`` - 1) tags, and beside *k* other
streams with work that hold no tags it reaches the smaller of that and 256 -
3 *k*. When an idle stream gets a copy while the free tags do not cover its
reserve, no other stream takes a tag beyond its own reserve until tags have
been freed for it.

A stream with a pending fault (``STREAM_FAULT``) may not take a tag while it
holds ``TAG_SHARE`` tags or more. The limit applies from the second cycle
after the fault takes effect (*Translation port*), because the splitter
judges eligibility a cycle ahead of its pick. Tags taken before then are
kept, so the stream may hold more than the limit, and up to five of its
chunks cut before then may still wait for the request channel and be
requested after it. Because no stream holds more than 256 - 3 x
(``NUM_STREAMS`` - 1) tags, the tags outside a stream with an unserviced
fault cover a reserve for every other stream once their own chunks retire.
One stream's unserviced fault therefore never stops the others, and an idle
stream that gets a copy can start.

Meeting on one resource. Two translation responses, or two replays, for the
same tag cannot be outstanding at once in correct operation; the second is
dropped and counted. A rebuilt replay and a new chunk's request that are
ready in the same cycle leave replay first. Replays are rebuilt one at a time
(*Replay port*), so new requests can leave between replays that were accepted
together. Two streams with a beat ready in the same cycle are served
round-robin; which one goes first is free. The order of fault records of
different tags is free. A ring write and a core-side update of the same control
register cannot happen: control registers are written only from the ring.

Rates and latencies
-------------------

With no back-pressure and no other stream with data ready to write, a read
beat that completes a chunk at the head of its stream appears on W at most 9
``clk`` cycles after its R handshake. The bound is for the first write with
bytes of that beat. Where that write's block also needs later source beats
that are already present, it leaves one cycle later for each. Where a
destination page boundary splits a source beat between two chunks, the one R
beat that carries it completes both, and a chunk without a read of its own is
complete only once its translation response has also taken effect
(*Translation port*). So where that beat has bit 6 of its address set and the
earlier chunk reads it, the write of the block that ends the page counts from
the later of the beat's R handshake and the cycle in which the later chunk's
translation response takes effect. A chunk counts as at the
head when every earlier chunk of its stream had all its data at least 3 cycles
before the chunk's own last beat, and every earlier write of its stream has
left on W by the cycle after that beat.

The block accepts one R beat and issues one W beat each cycle. Full rate (98%
of cycles with an R beat and with a W beat, over a steady window) holds when
copies are 4 KiB or more, at least four streams are active, the MMU answers
within 64 cycles, the subordinate presents read data within 256 cycles of AR
(waiting for a busy R channel not counted) and write responses within 128
cycles of the last W beat (counting any wait for the B channel). Then 256
tags cover the round trip at one chunk every two cycles, and the drain,
which reads one reorder bank a cycle and each stream's beats in order, finds
a beat in the bank whose turn it is in nearly every cycle (*Drongo-CE
specification*, *Bank choice*). A copy adds one
drain cycle for its release and one for a final partial destination block.
Both are W beats, so they lower the read rate and not the write rate.

Resets
------

``rst_n`` is the reset of the core and also of the fabric hub's AXI4 port and of
the MMU's side of the three MMU ports: AXI4 resets both ends of an interface
together, and a stale response would otherwise land on a reused tag.

Core reset. The falling edge of ``rst_n`` is synchronized: the core logic
enters reset on the second rising edge of ``clk`` after it, and every AXI4 and
MMU valid and ready output is low from the falling edge itself (asynchronously),
as AXI4 asks of a manager in reset. ``desc_ready`` falls together with the core
logic's reset, on a clock edge, because the descriptor source is not reset with
the core and must see a clean synchronous edge; a descriptor accepted before
that edge is lost with the rest of the core's state. While the core is in
reset, no port accepts or offers a transfer. So ``desc_ready`` is low at
every edge from the third after the fall of ``rst_n``, and the first transfer
after a reset can happen on the fifth edge after its rise. After ``rst_n`` rises, the core
leaves reset on the fourth rising edge of ``clk``, and its ports may transfer
from that cycle on. A core reset loses every copy, tag, record and counter
in the core, and leaves the register ring running: reads return the last
snapshot, the ring side sends every control register to the core again once the
core is out of reset, and the counters read 0 once a new snapshot has arrived.
``rst_n`` must stay low for at least two ``clk`` cycles. The ring side learns of
a core reset by sampling a core-up bit on ``ring_clk``, and a shorter pulse can
pass unseen, so that ``TAG_SHARE`` is not sent to the core again.

Ring reset. ``ring_rst_n`` falls asynchronously; the ring logic enters reset on the second rising
edge of ``ring_clk`` after the fall and leaves reset on
the fourth rising edge of ``ring_clk`` after it rises. While the ring is in
reset, ``ring_out_valid`` is low and incoming flits are lost. A flit that
arrives on the first edge after the fall, or on the fourth edge after the rise,
may be served or lost. Control registers
return to their reset values and are sent to the core again; the core keeps
copying with its old control values until the new ones arrive. Nothing else in
the core is disturbed. ``ring_rst_n`` may be of any width, because the ring
side stretches its reset and sends the control registers again itself.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift both
clock ports carry the 100 MHz shift clock; sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``, fifteen on ``clk`` and one on ``ring_clk``.
