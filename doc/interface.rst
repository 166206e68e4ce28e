Interface
=========

This document gives everything that can be seen at the ports and registers
of ``sre_top`` and ``sre_port``. A testbench and a reference model can be
written from it alone. Byte order on every stream is wire order: ``tdata[7:0]``
is the first byte of a beat. Multi-byte fields on the wire are big-endian, as
in the Ethernet, IPv4, UDP, GVSP and GVCP standards. Host memory is
little-endian: byte ``n`` of a 64-bit beat is ``wdata[8n+7:8n]``.

The sizing parameter ``STREAMS_PER_PORT`` (written S below) is set in
``sre_pkg``. From it, P is 4 x S rounded up to a power of two, the top serves
stream slots 0 to P-1, stream ``s`` of port ``k`` context ``c`` is
``s = k * (P/4) + c``, every stream owns 256/P bitmap rows (a window of
W = 64 x 256/P packets) and 1024/P host buffer slots.

======================  ==  =====  ======  ==================
S                       P   W      slots   streams in use
======================  ==  =====  ======  ==================
4 (chosen, see runs)    16  1024   64      16
8                       32  512    32      32
9 to 12                 64  256    16      36 to 48
======================  ==  =====  ======  ==================

Top ports
---------

================================  =====  =============================================
Port                              Dir    Use
================================  =====  =============================================
core_clk, ring_clk                in     clocks
core_rst_n, ring_rst_n            in     resets, active low
test_mode, scan_en                in     test controls
scan_in[79:0], scan_out[79:0]     in,    scan chains: 0 to 15 the top's own, 16k + 16
                                  out    to 16k + 31 those of ``u_port``\ k
mac0_* to mac3_*                  in     MAC streams, one for each port
resend_*                          out    resend stream
axi_*                             out    AXI4 master, write channels only
ring_in_*, ring_out_*             in,    register ring
                                  out
================================  =====  =============================================

Scan outputs are 0 in the RTL. The chains are stitched into the netlist by
the layout flow.

Clocks and resets
-----------------

=============  =====  ==========================================================
Port           Dir    Use
=============  =====  ==========================================================
core_clk       in     9.708 ns in function, 40 ns in scan shift
ring_clk       in     40 ns, asynchronous to ``core_clk`` in function
core_rst_n     in     core domain reset, active low
ring_rst_n     in     ring domain reset, active low
test_mode      in     1 in scan modes: reset synchronizers bypassed, SRAM read
                      data taken from a register
scan_en        in     1 during scan shift
=============  =====  ==========================================================

Both resets are sampled by a reset synchronizer in each level and domain, so
that assertion and release both reach the flip-flops on a clock edge of their
own domain. ``core_clk`` must run while ``core_rst_n`` is low, and a reset
pulse must last at least 4 cycles of its clock. In ``test_mode`` the
synchronizers are bypassed and the port drives the flip-flops' reset pins.
The sequencers take a ring reset as no reset of theirs. When both resets
fall together, or the ring reset falls while a core reset lets the
sequencers finish, they finish exactly as for a core reset alone. At
power-up their state is unknown, and they are reset by the drain bound
within 1,030 cycles of ``core_clk`` running with ``core_rst_n`` low. Until
then the AXI4 write channels and the resend stream may offer transfers.

Core reset alone
  Two core cycles after ``core_rst_n`` falls, the AXI4 and resend sequencers
  stop accepting work from the datapath. One cycle later the datapath is
  cleared: stream contexts, page masks, bitmap state, timers, FIFOs and all
  core registers take their reset values. A descriptor that a partition is
  sending to the top is dropped, and no part of it is taken after the reset.
  The bitmap SRAM is cleared one row a cycle after the
  reset, and the top takes no descriptor until that is done (256 cycles). The sequencers finish what they started and then take
  the reset themselves: an AXI4 write burst whose AW was accepted gets its
  remaining W beats with ``wstrb`` 0 and ``wlast`` on the last one, every
  outstanding B response is accepted, and an open resend frame is ended by one
  beat with ``tlast`` 1 and ``tkeep`` 0001. The beat on offer when the reset
  comes keeps its data and strobes until it is accepted; every later beat has
  ``wstrb`` 0. An AW that is offered when the reset comes stays
  offered until it is accepted, as AXI4 requires, and its burst then gets all
  its W beats with ``wstrb`` 0. They start nothing new. A
  sequencer that has not finished 1,024 cycles after the reset was asserted
  (a slave that holds ``wready`` or ``tready`` low) is reset all the same.
  Each partition leaves reset three cycles after ``core_rst_n`` rises, and
  its ``mac*_tready`` is 1 from the next cycle. The top leaves reset then, or
  when its sequencers are idle, whichever is later. Until then it holds
  ``desc_ready`` at 0 and its ring node answers with status 1. After the reset each parser discards beats up to and
  including the next ``tlast``, so a MAC that was idle loses its first frame;
  discarded beats are not counted. Ring accesses to core registers during a
  core reset get status 1 with no wait, and so does a configuration write
  that was still waiting for a frame boundary when the reset came.

Ring reset alone
  ``ring_out_valid`` is 0 from two ring cycles after ``ring_rst_n`` falls,
  when the synchronized reset reaches the last node, until the reset ends, and
  any frame in flight is lost.
  The core keeps running on the configuration it holds. The first frame that
  starts after ``ring_rst_n`` rises is taken normally. An access that a node
  still holds when the ring reset comes, such as a configuration write
  waiting for a frame boundary, is finished and its answer is lost, so the
  write may take effect or not. The node takes its next access only after
  that, so an access sent right after the reset waits for it.

The core and ring sides of each ring node exchange one access at a time with
a request flag and an acknowledge flag, raised and lowered in turn, each
through a two-flop synchronizer. A reset that lowers the request withdraws
it. A core reset can be shorter than one ring
cycle, so the ring side does not sample the core's reset directly: it holds
a link flag that drops when the synchronized core status shows the core in
reset and rises again only after the ring side has seen it out of reset.
After a core reset the core side starts no access until it has seen the ring
side drop the link. A node starts no core access while the link is down, and an access that a
reset interrupts is answered with status 1. A reset of one side therefore
never replays an access or reports one as done.

MAC streams
-----------

Each port has a 32-bit AXI4-Stream slave, ``mac0_*`` to ``mac3_*`` at the top
and ``mac_*`` at the partition.

===========  =====  ================================================
Port         Dir    Use
===========  =====  ================================================
tdata[31:0]  in     frame bytes, first byte in [7:0]
tkeep[3:0]   in     valid bytes; only the last beat may have zeros,
                    and only at the top (1111, 0111, 0011, 0001)
tlast        in     last beat of a frame
tuser        in     with ``tlast``: the MAC found an error (FCS)
tvalid       in     beat valid
tready       out    1 whenever the port is out of reset
===========  =====  ================================================

A frame is an Ethernet frame from the destination address on, without
preamble and FCS. ``tready`` never falls outside a core reset, so the MAC can
send at line rate with no buffer of its own.

Accepted frames
  A frame is stored and described to the top when all of the following hold,
  in this order of checking. The first rule that fails decides the drop
  counter.

=====  =========================================================  =============
Step   Rule                                                       Counter
=====  =========================================================  =============
1      the port is enabled (``CONTROL`` bit 0)                    DROP_DISABLED
2      ``tuser`` is 0 on the last beat                            DROP_MAC_ERROR
3      destination MAC is ``MAC_HIGH:MAC_LOW`` or broadcast,       DROP_ETHERNET
       EtherType 0x0800
4      IPv4 version 4, IHL 5, header checksum good (the ones'      DROP_IP
       complement sum over the header is 0xFFFF, so 0xFFFF in
       place of a computed 0 passes), MF 0 and fragment offset
       0, protocol 17, destination address is ``IP_ADDRESS``,
       total length at least 28 and not beyond the frame
5      UDP destination port is ``UDP_PORT``, UDP length equals     DROP_UDP
       IPv4 total length minus 20, checksum good or 0
6      GVSP header: status 0 or 0x0100                             DROP_GVSP
       (GEV_STATUS_PACKET_RESEND), EI bit 1, packet format 1, 2
       or 3, UDP length at least 28; leader and trailer as
       below; payload length at most 1,536 bytes and at most the
       payload size of the context c that the hash selects,
       whether its tag matches or not
7      source address and source port hash to a context whose      DROP_MISS
       tag matches and is valid
8      leader: the context can open a block (see below)            DROP_REFUSED
       payload, trailer: its block ID is the context's current     DROP_NOT_OPEN
       or previous open block
9      payload: enough free pages for its length                   DROP_NO_PAGE
=====  =========================================================  =============

  A frame that ends before a field that a rule reads fails that rule.
  Frames may follow each other at one beat a cycle with no idle cycle
  between them, and be of any length from 1 byte. Each is decided on its own
  bytes and counted once, under one counter. Bytes
  after the UDP length (Ethernet padding) are ignored. Every frame that
  passes is counted in ``GOOD_PACKETS`` and in its context's ``RX_PACKETS``.
  Frames that pass the parser wait for the stream lookup in a queue of four,
  behind the descriptor that is being sent. A leader also holds one of four
  leader entries from its first payload word until its descriptor has been
  sent or the lookup drops it. A frame that finds the queue full, or a leader
  that finds no free entry, is dropped and counted as DROP_NO_PAGE, whatever
  steps 7 and 8 would give. E is
  computed in 46 core cycles for one leader at a time, in leader order, while
  the frames ahead of it are decided. At 1000BASE-T wire timing, where frames
  end at least 69 core cycles apart and leaders at least 100, no frame is
  dropped this way while ``desc_ready`` is 1, whatever the mix of frames.
  Frames that arrive while ``desc_ready`` is 0 wait in the queues. For
  example, four leaders sent back to back, each followed by short payloads,
  wait out 400 core cycles of ``desc_ready`` at 0 without a drop.

GVSP header (extended IDs)
  The UDP payload starts with 20 header bytes: status (2), flags (2), a byte
  with EI in bit 7 and the packet format in bits 3:0 (bits 6:4 are
  ignored), three reserved bytes,
  the block ID (8) and the packet ID (4). Payload bytes follow from byte 20.

Leader (format 1)
  Packet ID 0. After the header: reserved (2), payload type (2), timestamp
  (8), pixel format (4), size x (4), size y (4), offset x (4), offset y (4),
  padding x (2), padding y (2). At least these 36 bytes. The expected count
  of payload packets of the block is

  ``E = ceil(size_x * size_y * pixel_format[23:16] / (8 * PAYLOAD_SIZE))``

  where ``PAYLOAD_SIZE`` is that of the context c that the hash selects,
  whether its tag matches or not.

  with ``size_x`` and ``size_y`` below 65,536. A leader with another packet
  ID, a size at or above 65,536, E of 0, E above 65,534 or a payload size of 0
  is dropped as DROP_GVSP.

Payload (format 3)
  Packet IDs 1 to E carry the block's bytes, at most ``PAYLOAD_SIZE`` each.
  A payload of length 0 is dropped as DROP_GVSP. The length of a packet below
  E is not otherwise checked, so a short one leaves host bytes unwritten. The
  check of the ID range is made at the top.

Trailer (format 2)
  Reserved (2), payload type (2), size y (4). Packet ID E + 1 is expected;
  the top checks it. A trailer needs only the 20 header bytes; its body is
  not read.

Stream lookup
  The tag is the source IPv4 address A and the source UDP port U. With
  ``x = {U, A}`` (48 bits) and the port's ``HASH_SEED`` (20 bits)::

    y = x[19:0] ^ x[39:20] ^ {12'b0, x[47:40]}
    h = (y + HASH_SEED) mod 2^20
    c = (h[19:10] ^ h[9:0]) mod S

  Context ``c`` matches when ``TAG_PORT`` bit 31 is 1 and its tag equals
  (A, U). Only context ``c`` is compared. With four contexts, some sets of
  four tags have no seed that separates them. The driver then moves one
  camera to another source port.

Blocks in a context
  A context holds up to two open blocks, the current and the previous one.
  A leader opens a block when the context has a free slot credit and its
  previous entry is free. The current block then becomes the previous one,
  the new block becomes current on the next host buffer slot, and one credit
  is taken. A leader that finds no credit, or both entries held, is dropped
  as DROP_REFUSED, and so are, as DROP_NOT_OPEN, all packets of that block.
  The context keeps the block ID of the newest block it opened, also after
  that block is released. A leader whose block ID is not above it is dropped
  as DROP_NOT_OPEN, and so are the packets of its block, so a resent or late
  leader never opens a block twice. A leader that is both stale and without
  credit counts as DROP_NOT_OPEN. The ID is cleared by the core reset and by
  a write of ``TAG_PORT``, so block ID 0, which GVSP never sends, opens
  nothing. The clear acts in frame order like the tag itself: it reaches the
  first frame of the context that reads the new tag. The driver writes
  ``TAG_PORT`` only while the context has no open block, because after the
  clear a leader equal to an open block would open it a second time. A block
  stays open until the top releases it.
  Slots are taken in order 0, 1, ..., 1024/P - 1 and then 0 again.

Port partition to top
---------------------

Every partition port is registered at the pin, except clocks, resets, test
controls and scan. All valid signals below are one-cycle pulses that transfer
a word each cycle they are 1. Only ``desc_ready`` has a ready.

=====================  ====  ====================================================
Partition port         Dir   Use
=====================  ====  ====================================================
rd_req_valid           in    read one payload word
rd_req_addr[10:0]      in    word address: page in [10:6], word in [5:0]
rd_rsp_valid           out   read data valid, three cycles after the request is
                             taken into the pin register
rd_rsp_data[63:0]      out   payload word
desc_valid             out   descriptor word valid
desc_last              out   last word of a descriptor
desc_data[31:0]        out   descriptor word
desc_ready             in    the partition may send; sampled in its pin register
free_valid             in    return one page
free_page[4:0]         in    the page
release_valid          in    the top released the oldest open block of a context
release_context[3:0]   in    the context
=====================  ====  ====================================================

Descriptor flow control
  The partition sends a word only in a cycle after its pin register held
  ``desc_ready`` at 1. The top keeps ``desc_ready`` at 1 while its descriptor
  FIFO for the port has room for at least four more words, and accepts every
  word that arrives.

Descriptors
  Word 0 of every descriptor:

=======  ============================================================
Bits     Field
=======  ============================================================
31:30    type: 0 leader, 1 payload, 2 trailer
29:26    context
25       block: 0 current, 1 previous (always 0 for a leader)
24:23    pages: 0 for leader and trailer, 1 to 3 for payload
22:17    host buffer slot of the block
16:15    0
14:10    third page
9:5      second page
4:0      first page
=======  ============================================================

  A payload descriptor has three words: word 0, the packet ID, and
  ``{PAYLOAD_SIZE[15:0], 5'b0, length[10:0]}`` with the payload length in
  bytes. A trailer descriptor has two words: word 0 and the packet ID. A
  leader descriptor has thirteen: word 0, block ID bits 63:32, block ID bits
  31:0, ``{16'b0, E}``, timestamp bits 63:32, timestamp bits 31:0, pixel
  format, size x, size y, offset x, offset y, ``{padding x, padding y}`` and
  ``{16'b0, payload type}``.

Payload buffer
  Payload byte ``i`` of a packet is byte ``i mod 8`` of word
  ``(i / 8) mod 64`` of page ``i / 512`` of the descriptor's page list. A
  page goes back to the free mask when ``free_valid`` names it. The top
  returns every page of a descriptor exactly once, after its last read, or
  unread when it drops the packet.

Conflicts in the partition
  A read from the top always takes its bank in the cycle it asks. A write of
  the parser that meets it waits in a two-entry write buffer and goes in the
  next cycle that its bank is free; a read that follows in that buffer's
  bank sees the waiting word (the buffer is searched). Between the last read of one packet and the
  first read of the next, the top leaves at least two cycles without a read,
  so that a waiting write gets its bank even when every packet starts in
  bank 0. A page returned in the
  same cycle as an allocation can be allocated again from the next cycle on.
  A register write over the ring that changes a tag, the seed or a payload
  size during traffic takes effect between two frames: a frame in the parser
  uses the values it found at its first beat.

Release
  The top sends ``release_valid`` once for every block it releases, in the
  order it releases them. The partition frees the previous entry of that
  context if it holds one, and the current entry otherwise. Packets of a
  released block are then dropped as DROP_NOT_OPEN.

Read path
  Counted in core cycles from the edge that loads the top's read request
  register to the edge that writes the word into the top's write FIFO, an
  uncontended read takes six cycles: request register, partition request
  register, SRAM address, bank data register, partition response register,
  top response register, write FIFO. The bound is seven. ``READ_LATENCY``
  holds the longest one measured since reset.

Top outputs
-----------

AXI4 master (write channels)
  ``axi_awaddr[43:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]`` (always 3),
  ``axi_awburst[1:0]`` (always INCR), ``axi_awid[3:0]`` (always 0),
  ``axi_awvalid``, ``axi_awready``, ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``,
  ``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``,
  ``axi_bid[3:0]``, ``axi_bvalid``, ``axi_bready``. Bursts are at most 256
  beats and never cross a 4 KB boundary. Every burst is aligned to 8 bytes in
  ``awaddr`` and uses ``wstrb`` for the bytes it does not write. A burst's AW
  is never issued after its first W beat. An error response is counted in
  ``BRESP_ERRORS`` and the write is not repeated.

Payload placement
  A new payload packet of block slot ``n`` of stream ``s`` with packet ID
  ``p`` and length ``L`` is written to bytes ``[a, a + L)`` with
  ``a = (PAGE_TABLE[s * 1024/P + n] << 12) + (p - 1) * PAYLOAD_SIZE``. No
  other host byte is written for it. ``PAYLOAD_SIZE`` must be a multiple of 4.

Records
  The top writes 64-byte records into a ring of 64 at ``RECORD_BASE << 12``.
  Record ``r`` (counting from 0 since reset) goes to offset
  ``(r mod 64) * 64``, as one 8-beat burst with every strobe set.

=======  =========================  =========================================
Bytes    Leader record (type 1)     Completion record (type 2)
=======  =========================  =========================================
0        1                          2
1        stream                     stream
2        slot                       slot
3        0                          status: 0 complete, 1 timed out
4-7      record number r            record number r
8-15     block ID                   block ID
16-23    timestamp                  E (16 bits), packets counted (16),
                                    the trailer included, so E + 1 for a
                                    complete block, then 4 bytes of 0
24-27    pixel format               0
28-31    size x                     0
32-35    size y                     0
36-39    offset x                   0
40-43    offset y                   0
44-47    padding x, padding y       0
48-49    payload type               0
50-51    E                          0
52-63    0                          0
=======  =========================  =========================================

  Fields are little-endian in host memory. A block's leader record is
  written before any of its payload. Its completion record is written only
  after the B responses of all its payload bursts, and records of one stream
  follow block order.

Resend stream
  ``resend_tdata[31:0]``, ``resend_tkeep[3:0]``, ``resend_tlast``,
  ``resend_tdest[1:0]`` (the port), ``resend_tvalid``, ``resend_tready``.
  Each frame is a 70-byte GVCP PACKETRESEND_CMD without FCS, in 18 beats, the
  last with ``tkeep`` 0011:

=======  =====================================================================
Bytes    Field
=======  =====================================================================
0-5      ``DST_MAC`` of the stream
6-11     ``SRC_MAC`` of the port
12-13    0x0800
14-33    IPv4: 0x45, 0x00, total length 56, identification (the request
         ID below), 0x4000, TTL 64, protocol 17, header checksum, ``SRC_IP`` of
         the port, ``DST_IP`` of the stream
34-41    UDP: ``SRC_UDP`` of the port, ``DST_UDP[15:0]`` of the stream,
         length 36, checksum 0
42-49    GVCP: 0x42, flags 0x10 (extended ID), command 0x0040, length 20,
         request ID (one 16-bit count for all frames, in the order they
         leave, from 1, skipping 0)
50-69    stream channel (``DST_UDP[31:16]``), 0 (2 bytes), first packet ID,
         last packet ID, block ID (8)
=======  =====================================================================

Packet bitmap, resend and release
---------------------------------

Numbering
  Each stream keeps a running packet number. Every leader that reaches the
  top gives its block the base ``b`` (the stream's next number) and
  moves the next number on by E + 1, so packet ID ``p`` of the block is
  number ``b + p - 1`` and the trailer is ``b + E``. Numbers count modulo
  2^18. A number is compared with the base by its difference from the base
  modulo 2^18, and a difference of 2^17 or more lies below the base.

Window
  The stream's window starts at ``base``: every number below it has been
  received or given up. The window holds W numbers. For a payload or trailer
  descriptor with number ``r`` the top decides, in this order:

=====================================================  ==============  =======
Case                                                   Action          Counter
=====================================================  ==============  =======
block (current or previous) not open at the top        drop            NOT_OPEN
payload ID 0 or above E; trailer ID other than E + 1   drop            MALFORMED
r below base                                           drop            DUPLICATES
r at base + W or beyond                                drop, unmarked  AHEAD
bit of r already set                                   drop            DUPLICATES
otherwise                                              mark, count,    none
                                                       write to host
=====================================================  ==============  =======

  A dropped packet's pages are returned unread. The base moves past each
  number once its packet has been received, clearing the bits it passes, so
  a bit is set only for a received number inside the window.

Resend
  Each stream has a scan pointer and a resend timer. The timer starts from
  zero when a leader opens a block in a stream with none open, runs while the
  stream has an open block, and starts from zero again at the end of every
  round. New packets
  do not restart it, so a hole in an older block is asked for while a newer
  block streams in. When the timer has reached ``RESEND_TIMEOUT`` ticks, a
  round starts as soon as the top's walk over the streams next comes to this
  stream while no request frame is being built, after the rounds and releases
  of the streams before it. The timer is judged when the walk comes to the
  stream, however long the walk was away. In the
  round the top looks for the first number at or above
  ``max(pointer, base)`` whose bit is clear, up to the scan end, and asks for
  the run of clear bits that starts there, at most 64 numbers and not beyond
  the scan end or the end of its block. The pointer moves past the run. The
  scan end is the highest number received plus one, except in a round with
  no new packet since the previous round, when it is the number after the
  trailer of the newest open block, and at most base + W; a round whose scan
  end is not above its start, as when only a leader has come since, or when a
  timed-out release moved the base beyond it, finds nothing. When nothing is
  found the pointer goes back to the base and no frame is sent that round. A
  leader counts as a new packet here. A hole that stays unanswered is
  therefore asked for again every second round, and so is a packet that the
  camera has not sent yet when an idle round extends the scan end. The request
  names the block that owns the run.

  A round ends when the frame builder takes its request, so a round whose
  frame waits for ``resend_tready`` holds up no release of any stream. From a
  round's request until just after its frame's last beat is offered, the walk
  starts no round, and ring accesses to the source and destination registers
  wait. The walk then goes back to the first stream that it passed over with
  its timer reached, so rounds keep the walk's order. A frame that waits for
  ``resend_tready`` can leave after the block that it names has been
  released. While ``CONTROL`` bit 0 is 0 no round
  starts; the timers and pointers run on, and a stream whose timer has
  reached ``RESEND_TIMEOUT`` starts its round once the bit is 1.

Release
  A block is complete when its E payload packets and its trailer have been
  counted. A block times out when ``BLOCK_TIMEOUT`` ticks pass with no new
  packet of it. Its age is judged when the walk comes to the stream, however
  long the walk was away. Per stream, the previous block is released before the
  current one. Release writes the completion record, once the B responses of
  the block's bursts are in, and then sends ``release_valid`` to the
  partition. A block that is complete when its turn comes is released as
  complete, even if it also waited longer than ``BLOCK_TIMEOUT``. The top's
  NOT_OPEN counter counts descriptors that reach the top after their block
  was released there (a block is released at the top when its completion
  record is handed to the scatter engine, before the record is written and
  before ``release_valid``), which only a release in flight can cause, since the
  partition drops packets of blocks it does not hold. A descriptor reaches the
  top when the packet processor takes it from the descriptor arbiter. The
  processor takes none in the cycle a release starts, nor while a timed-out
  block's release runs; while a complete block's record waits for the B
  responses, it goes on taking descriptors and decides them against the open
  block. When a timed-out block
  is released, the base moves to the
  number after its trailer, if it is not already beyond, and then past every
  number already received, as above.

Register ring
-------------

===================  =====  ===========================================
Port                 Dir    Use
===================  =====  ===========================================
ring_in_data[7:0]    in     frame byte
ring_in_valid        in     frame byte valid
ring_out_data[7:0]   out    frame byte
ring_out_valid       out    frame byte valid
===================  =====  ===========================================

The ring runs from ``ring_in`` at the top through ``u_port0``, ``u_port1``,
the top's own node, ``u_port2`` and ``u_port3`` to ``ring_out``. A frame is
seven bytes on seven consecutive cycles with valid 1: a header, the register
address (two bytes, high first) and the data (four bytes, high first).

========  =================================================================
Header    Field
========  =================================================================
7:6       0 read request, 1 write request, 2 read response, 3 write response
5:3       hop count: 0 for ``u_port0``, 1 ``u_port1``, 2 the top, 3
          ``u_port2``, 4 ``u_port3``
2:0       status in a response: 0 done, 1 core domain in reset, 2 no such
          register
========  =================================================================

A node takes a request whose hop count is 0, does it and sends the response
in its place, with the same address, hop count 0 and, for a read, the data
read. A write response carries the request's data field as sent. It passes any other request
with the hop count less one, and any response unchanged, two ring cycles
after it came in. The top registers ``ring_in`` once more before ``u_port0``,
so a frame that passes every node leaves ``ring_out`` eleven ring cycles
after it entered. The ring carries one access at a time: the controller
starts a request only after the previous response has left ``ring_out``. A
request that no node takes leaves the ring as a request with hop count
(H - 5).

Partition registers
  Registers are 32 bits. Unused bits read 0. Counters wrap and are cleared by
  the core reset. A write to a read-only register is ignored and answered with
  status 0. Addresses and MACs are held in wire order from the most
  significant bit, so byte 0 of the MAC is ``MAC_HIGH[15:8]`` and the first
  byte of an IPv4 address is bit 31:24.

=================  ======  ======  ==============================================
Address            Access  Reset   Use
=================  ======  ======  ==============================================
0x0000             RW      0       CONTROL: bit 0 enables frame reception
0x0001             RW      0       MAC_HIGH: bytes 0 and 1 of the port's MAC
0x0002             RW      0       MAC_LOW: bytes 2 to 5
0x0003             RW      0       IP_ADDRESS
0x0004             RW      0       UDP_PORT [15:0]
0x0005             RW      0       HASH_SEED [19:0]
0x0006             RO      32      FREE_PAGES [5:0]
0x0010             RO      0       GOOD_PACKETS
0x0011 to 0x001A   RO      0       DROP_DISABLED, DROP_MAC_ERROR, DROP_ETHERNET,
                                   DROP_IP, DROP_UDP, DROP_GVSP, DROP_MISS,
                                   DROP_REFUSED, DROP_NOT_OPEN, DROP_NO_PAGE
0x0100 + 16c       RW      0       TAG_IP of context c
0x0101 + 16c       RW      0       TAG_PORT: [15:0] port, bit 31 valid
0x0102 + 16c       RW      0       PAYLOAD_SIZE [15:0], bits 1:0 read 0
0x0103 + 16c       RW      0       SLOT_CREDIT: a write adds [6:0] to the
                                   credit, which stops at 1024/P; a read gives it
0x0104 + 16c       RO      0       RX_PACKETS
=================  ======  ======  ==============================================

Top registers
  Hop count 2.

=================  ======  ======  ==============================================
Address            Access  Reset   Use
=================  ======  ======  ==============================================
0x0000             RW      0       CONTROL: bit 0 enables resend requests
0x0001             RW      0       RECORD_BASE: host address [43:12] of the ring
0x0002             RO      0       RECORD_COUNT: records written
0x0003             RW      103     TICK_CYCLES [7:0]: core cycles a tick
0x0004             RW      1000    RESEND_TIMEOUT [15:0] in ticks
0x0005             RW      20000   BLOCK_TIMEOUT [15:0] in ticks
0x0006             RW      0       PAGE_INDEX [9:0]: page table entry for 0x0007,
                                   plus one after each access of 0x0007
0x0007             RW      none    PAGE_DATA: host address [43:12] of the entry
0x0008             RO      0       READ_LATENCY: longest uncontended read
0x0010 to 0x0018   RO      0       NOT_OPEN, MALFORMED, DUPLICATES, AHEAD,
                                   RESEND_REQUESTS, BLOCKS_COMPLETE,
                                   BLOCKS_TIMED_OUT, PACKETS_WRITTEN
                                   (payload packets only, not trailers),
                                   BRESP_ERRORS
0x0020 + 4k        RW      0       SRC_MAC_HIGH of port k [15:0]
0x0021 + 4k        RW      0       SRC_MAC_LOW of port k
0x0022 + 4k        RW      0       SRC_IP of port k
0x0023 + 4k        RW      0       SRC_UDP of port k [15:0]
0x0100 + 4s        RW      0       DST_MAC_HIGH of stream s [15:0]
0x0101 + 4s        RW      0       DST_MAC_LOW of stream s
0x0102 + 4s        RW      0       DST_IP of stream s
0x0103 + 4s        RW      3956    DST_UDP of stream s: [15:0] port, [31:16]
                                   stream channel
=================  ======  ======  ==============================================

  Slots whose context number is S or above have no ``DST_*`` registers: an
  access gets status 2.

Conflicts at the top
  A ring access to the page table waits for a cycle in which the scatter
  engine does not read it; a lookup in the same cycle as a ring write of the
  same entry reads the old entry. A bitmap update and a resend scan of the
  same row are ordered by the bitmap's single port: the update goes first and
  the scan reads the row as updated. The bitmap issues at most one operation
  every second cycle, on a fixed phase, and none in the slot after a base
  update, so every window check and scan sees the base as updated. An update
  issued two cycles after another of the same row takes that row through the
  bypass. A release and a new packet of
  the same block in one cycle: the packet is counted first. Configuration
  written during traffic takes effect for the next packet or request that
  reads it.
