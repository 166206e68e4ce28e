Hessonite-SRE plan
==================

Hessonite-SRE takes GigE Vision streams from four 1000BASE-T MACs and writes
the payload of every packet straight into host memory, at the place that its
block and packet ID give. It asks the camera to resend what was lost, and it
releases every block to the host in order. The block runs at 103 MHz on IHP
SG13G2. Each port's payload buffer is built from four 512x64 SRAMs, because
the kit's release no longer offers the 1024x64 of which the earlier plan used
two.

What is seen at the ports and registers is specified in Interface, and this
plan does not repeat it.

Levels
------

==========  ==========  =================================  ====================
Level       Module      Instances                          Planned cells
==========  ==========  =================================  ====================
Top         sre_top     one                                15,000 of its own
Partition   sre_port    ``u_port0`` to ``u_port3``,        16,000 each
                        hardened once, placed four times
==========  ==========  =================================  ====================

Both cell counts are estimates from the requirements. Together they make about
79,000 placed cells, with 18 SRAMs. The netlists name the partitions
``g_port[0].u_port`` to ``g_port[3].u_port``, from the generate loop of
``sre_top``. These documents call them ``u_port0`` to ``u_port3``.

The size is set by ``STREAMS_PER_PORT`` (S below), a localparam of the package
``sre_pkg`` that both levels read. It cannot be a module parameter, because a
hardened block is instantiated without overrides. The top's bitmap and page
table have fixed shapes, so the package divides them into P stream slots, with
P equal to 4 x S rounded up to a power of two. Each stream gets 256/P bitmap
rows and 1024/P host buffer slots.

====  ==  =============  ======================  ==============  ==============
S     P   Rows a stream  Window (packets)        Slots a stream  Streams used
====  ==  =============  ======================  ==============  ==============
4     16  16             1,024                   64              16 of 16
5-8   32  8              512                     32              20 to 32 of 32
9-12  64  4              256                     16              36 to 48 of 64
====  ==  =============  ======================  ==============  ==============

An elaboration check in the RTL refuses any S outside 4 to 12. We plan S = 8.
It is set once, after the first synthesis, to the value that brings both
levels nearest their planned cell counts. Note that S = 9 halves every
stream's window and host buffer slots, and leaves 28 of the 64 slots unused.

Port partition
--------------

A frame enters ``gvsp_parser`` at up to one 32-bit beat a cycle, and
``mac_tready`` stays 1 outside a core reset, so the MAC never has to hold a
frame back. The parser checks the Ethernet, IPv4, UDP and GVSP headers in the
order that Interface gives in section MAC streams. At the end of the UDP
header it knows the payload length. For a payload packet it takes up to
three pages from ``page_allocator`` and starts packing payload bytes into
64-bit words of the payload buffer while the frame is still arriving. Five
cycles after ``tlast`` the packet either passes, and the partition sends the
top its descriptor, or fails a check, and its pages go straight back to the
free mask. Every drop is counted by its cause. What the parser knew at the
frame's end travels down that pipeline with the frame, so the next frame can
start at once.

``stream_lookup`` hashes the source address and UDP port with the port's
seed onto one context and compares that context's tag only. A context holds
the current block and the block before it, with block ID, expected count,
host buffer slot and payload size, until the top releases the older one. A
leader opens a new block only when the context has slot credit and a free
entry, so a third block is refused while two are open.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
``gvsp_parser``      Header checks, GVSP decode with extended IDs, payload
                     packing into 64-bit words, drop counters, descriptors
``stream_lookup``    Hash and tag compare, contexts with two block entries,
                     slot credit, release of entries
``page_allocator``   32 pages of 512 bytes, free mask, find-first-set
                     allocation of up to three pages a packet
``payload_buffer``   Four banks of ``sram_512x64``, read port for the top, a
                     two-entry write buffer
``port_ring_node``   Ring stop, the partition's registers, the crossing into
                     ``core_clk``
===================  ==========================================================

Payload buffer
  The buffer holds 16 KB as 2,048 words of 64 bits. A word address has the
  page in bits [10:6] and the word in bits [5:0]. The bank is address bits
  [1:0] and the row within the bank is bits [10:2], so consecutive words of a
  page fall in consecutive banks. The top reads a packet's words in order,
  which turns its read to the next bank every cycle. A read always takes its
  bank in the cycle it asks, so its latency never varies. A parser write that
  meets a read in its bank waits in the write buffer and goes in the next
  cycle, when the read has moved on to the next bank. Each bank is its own
  SRAM, so a waiting write and a new write to another bank go in the same
  cycle.

  A bank could be read twice in a row only where one packet's reads end and
  the next packet's begin, because every packet starts at word 0 of a page,
  in bank 0. A run of one-word packets (8 payload bytes or fewer) would then
  read bank 0 every cycle and hold its writes back for as long as the run
  lasts. The scatter engine prevents this. Between two packets it spends at
  least two cycles on the next packet's first burst and reads nothing, so no
  bank is ever read in two cycles running. A waiting
  write therefore always goes in the cycle after it met the read, before the
  parser's next word, which comes two cycles later at the earliest. The
  second entry of the write buffer is margin.

  Throughput is the same as with the two 1024x64 banks of the earlier plan.
  There, the bank was address bit 0, reads alternated between the two banks,
  and a write waited at most one cycle. Both buffers give one read every
  cycle and one write every second cycle, which is the most the parser can
  produce from one 32-bit beat a cycle.

Special cases
  A packet that finds too few free pages is dropped and counted, and resend
  recovers it. A ring write that changes a tag, the seed or a payload size
  takes effect between frames. A release from the top frees the older entry
  of the named context. After a core reset the parser discards beats up to
  the next ``tlast``, so it never starts in the middle of a frame.

Top
---

``descriptor_arbiter`` takes descriptors from the four ports round robin. For
a payload or trailer descriptor, ``packet_bitmap`` turns the packet ID into
the stream's running packet number and checks it against the stream's window,
on the window base register, before it issues an operation. A packet that
passes is marked in the bitmap. If its bit was clear it is new, and
``block_release`` counts it towards its block. ``scatter_engine`` then looks
up the block's host buffer slot in the page table, computes the host address
as the slot's base plus (packet ID - 1) x payload size in a pipelined
multiplier, reads the packet's words from the partition and writes them into
host memory through its write FIFO. It writes one 64-bit beat a cycle, in
AXI4 bursts of up to 256 beats that never cross a 4 KB boundary. Each page
goes back to its partition after its last read. A leader opens the block at
the top and is written to host memory as a leader record before any of the
block's payload.

A block is complete when its payload packets and its trailer have all been
counted. ``block_release`` then waits for the B responses of the block's
bursts, writes the completion record and sends ``release_valid`` to the
partition. Per stream, the older block is always released first.

=======================  ======================================================
Unit                     Function
=======================  ======================================================
``descriptor_arbiter``   Round robin over the four descriptor streams
``packet_bitmap``        ``sram_256x64``, window checks, mark, sweep and scan
                         operations
``resend_generator``     Timer and scan pointer per stream, PACKETRESEND frames
``scatter_engine``       ``sram_1024x32`` page table, address multiplier, read
                         requests, write FIFO, AXI4 bursts
``block_release``        Current and previous block per stream, completion
                         and timeout, records, ``release_valid``
``top_ring_node``        Ring stop, the top's registers, page table access
=======================  ======================================================

Bitmap pipeline
  The bitmap is one single-port SRAM, and every access goes through one
  operation register that issues at most one operation every second cycle.
  There are three operations. A mark sets the packet's bit and returns the
  old one, which decides between new and duplicate. A sweep clears the bits
  that the base passes and finds how far the base can move in that row. A
  scan only reads, and finds the first clear bit from an offset for the
  resend generator.

  ===========  ==================================================================
  Edge         Step of an operation issued at edge 0
  ===========  ==================================================================
  0            operation register loaded
  1            the macro captures the read
  2            row data register loaded from ``A_DOUT``
  2 to 3       merge: new row, old bit and first clear bit, with the bypass
  3            write-back register and result registers loaded
  4            the macro captures the write (mark and sweep only)
  ===========  ==================================================================

  Reads fall on odd edges and writes on even edges, so they never meet. The
  next operation, issued at edge 2, reads its row at edge 3, one edge before
  this operation writes at edge 4. When both use the same row, the merge
  therefore takes that row from the write-back register instead of the row
  data register. An operation issued four or more cycles later reads the row
  as written and needs no bypass. There is no other stall or bypass. The base
  register moves only with a sweep's result, at edge 3. On this second tight
  path of the requirements, the macro's read and the find-first-zero each get
  a cycle of their own.

  Running number r of stream s lies in row (256/P) x s + (r / 64) mod (256/P),
  at bit r mod 64.

Resend
  Each stream has a timer and a scan pointer. When the timer expires, scan
  operations look for the first clear bit from the pointer, and the resend
  generator asks for the run of clear bits found there in one GVCP
  PACKETRESEND frame on the resend stream, with ``resend_tdest`` naming the
  port. The destination MAC and IPv4 address come from per-stream registers,
  so two cameras on one port each get their own requests. The pointer moves
  past the run, so a later timeout asks for the next hole and not the first
  one again.

Special cases
  A packet whose block is not open, whose ID is out of range, whose number
  lies behind the base or whose bit is already set is dropped and its pages
  are returned unread. A packet at base + W or beyond is dropped without
  touching the bitmap, so a late resend reply can never mark a bit that now
  belongs to a packet W numbers later. After a timeout with no new packet
  the scan runs on to the open blocks' trailer, so that packets lost at the
  end of the last block are requested too. A block that times out is released
  with status timed out, and the base jumps past its trailer. The rules, in
  order, are in Interface, section Packet bitmap, resend and release.

Protocol models
---------------

The windowing, duplicate, resend, timeout and release rules decide whether a
block reaches the host whole, so they are model-checked in Murphi before the
RTL of ``packet_bitmap``, ``resend_generator`` and ``block_release`` is
written. One model covers the messages between camera, partition and top,
with loss, duplication, reordering across two open blocks and a resend reply
that arrives after its block was released. The other covers the bitmap
pipeline above, cycle by cycle, with its bypass. ``make model`` runs both,
outside CI. Their sizes, what they leave out and what they found are in
Protocol models, and every counterexample is a bench test.

Clocks, resets and modes
------------------------

==============  ===========================  ===================================
Clock           func                         shift
==============  ===========================  ===================================
``core_clk``    9.708 ns (103 MHz)           40 ns
``ring_clk``    40 ns, asynchronous to       40 ns, the same tester clock as
                ``core_clk``                 ``core_clk``
==============  ===========================  ===================================

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1. The
SDC's clock names are the port names. There is no divided or generated clock.

Each level samples each reset in a reset synchronizer of its own domain, so
both the assertion and the release reach the flip-flops on a clock edge. In
``test_mode`` the synchronizers are bypassed, and the tester drives the
flip-flops' reset pins from the ports. Interface, section Clocks and resets,
gives the cycle counts of what follows.

Core reset alone
  The AXI4 and resend sequencers stop taking work from the datapath first,
  and the datapath is cleared a cycle later. Contexts, page masks, bitmap
  state, timers and FIFOs take their reset values. Each partition leaves
  reset three cycles after ``core_rst_n`` rises and takes frames from the next
  cycle, while the top waits for its sequencers as well. The sequencers are
  the exception, because the
  AXI4 slave and the MAC are not reset with us. They finish what they
  started, with null W beats for an accepted AW, every outstanding B response
  accepted and an open resend frame ended with ``tlast``, and then reset
  themselves. A sequencer that a stalled slave keeps busy is reset all the
  same after a fixed number of cycles. A ring reset ends no drain. The assertion is synchronized because
  an asynchronous one could reach the sequencers' flip-flops in the middle of
  a transfer, and could catch a ring node's request flag half-way and make a false
  register write. The ring stays up, and answers an access to a core register
  during the reset with an error status and no wait.

Ring reset alone
  ``ring_out_valid`` stays 0 and any frame in flight is lost. The core runs
  on, because its configuration is held in core-domain registers.

Ring node crossing
  The two domains meet only in each level's ring node. One access at a time
  crosses as a request flag and an acknowledge flag, raised and lowered in
  turn, each through a two-flop synchronizer, with address and data held
  stable while the request is raised. A reset of either side drops the link
  and lowers the request. The core side comes up only after the ring side has
  seen it down, and only once its node has answered any access it holds. The
  answer has no reset and stays unchanged until the ring side has loaded it.
  Without this a reset of one side alone would replay the last access, make
  it after the reset had cleared its register, or report the next one done
  at once.

Memories
--------

=====================  ======================================  =====  ==================  ===============
Use                    Macro                                   Count  Size (um)           Read access,
                                                                                          slow (ns)
=====================  ======================================  =====  ==================  ===============
Payload banks          ``RM_IHPSG13_1P_512x64_c2_bm_bist``     16     784.48 x 191.34     6.31 to 6.73
Packet bitmap          ``RM_IHPSG13_1P_256x64_c2_bm_bist``     1      784.48 x 118.78     5.04 to 5.46
Page table             ``RM_IHPSG13_1P_1024x32_c2_bm_bist``    1      416.64 x 336.46     7.14 to 7.55
=====================  ======================================  =====  ==================  ===============

Sizes are from the kit's LEF of each macro. Access times span the whole
clock-slew and load table of ``A_DOUT`` in the kit's Liberty at 1.08 V and
125 C. The same views of the 512x64 ask up to 0.97 ns of input setup at the
slow corner and up to 0.67 ns of hold at the fast corner, so the paths into
the macros need hold buffers. Every SRAM is single-port, with one access a
cycle.

Every SRAM output goes straight into a register. The page table leaves as
little as 9.708 - 0.3 - 7.55 = 1.86 ns of the cycle after its access, too
little for any logic. The wrappers ``sram_512x64``, ``sram_256x64`` and
``sram_1024x32`` tie the BIST inputs inactive, ``A_DLY`` high as the kit's
datasheet recommends and the bit masks high. In ``test_mode`` each wrapper
drives its read data from a register that holds the last write data. No
unknown value from a macro can then reach a scan flop, which matters because
the chip's XOR compactor cannot tolerate one. The flow deletes
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` from its macro list by script, so
nothing can instantiate it.

Rebanking
  Each partition had two 1024x64 banks and now has four 512x64 banks of the
  same 16 KB. The word address keeps its meaning, and only the bank and row
  split changes, from bit [0] and bits [10:1] to bits [1:0] and bits [10:2].
  The throughput is unchanged, as section Port partition shows. The cost is a
  4:1 select in the read path in place of a 2:1, two more bank data
  registers of 64 bits, and 72,517 um2 more macro area in each partition
  (Integration notes, section Rebanking cost).

Read path
---------

The requirements bound a read, from the top's read request to the data in
its write FIFO, at 7 core cycles without contention. The path has a register
at every boundary and one stage for the macro.

====  ==============  ======================================================
Edge  Place           Register loaded
====  ==============  ======================================================
0     top             read request register (``rd_req_valid``,
                      ``rd_req_addr``)
1     partition pins  request input register
2     SRAM            address latched by the macro
3     bank channel    bank data register, from ``A_DOUT``
4     partition pins  4:1 bank select into ``rd_rsp_data``
5     top             response input register
6     top             write FIFO
====  ==============  ======================================================

The count runs from edge 0 to the edge that writes the FIFO, which is 6
cycles against the bound of 7. We keep the spare cycle for the corridor wire
to the far partitions, in case it needs a register of its own. The
``READ_LATENCY`` register holds the longest read seen, an assertion in the
RTL checks every read, and the workload run prints the figure.

The three cycles with the most in them are estimated below. Each cycle has
9.708 - 0.3 = 9.41 ns after the setup uncertainty.

* Edge 2 to 3: the macro's access of up to 6.73 ns leaves 2.68 ns for clock
  skew, the short wire into the bank data register beside the macro and its
  setup.
* Edge 3 to 4: the 4:1 select and the wire from the far end of a pin channel
  to the response register at the north edge of the east column, up to about
  0.8 mm east and 0.7 mm north (estimate).
* Edge 4 to 5: the corridor wire from ``u_port0`` or ``u_port3`` into the top
  region, about 1.8 mm (estimate). At the platform's Metal3 values of
  1.54 ohm and 0.183 fF per um, such a wire is 2.8 kohm and 0.33 pF, which
  repeaters cross in well under half the cycle.

Throughput
----------

=============================================  ==================================
Quantity                                       Value and derivation
=============================================  ==================================
Line rate                                      4 x 1 Gb/s = 4 Gb/s
Payload rate of one port, at most              1 Gb/s x 1,536 / 1,622 = 947 Mb/s
                                               (1,536 payload bytes in 1,622 byte
                                               times with headers, FCS, preamble
                                               and gap)
Top's writes                                   64 bits x 103 MHz = 6.59 Gb/s,
                                               so 4 x 0.947 / 6.59 = 57% busy
Parser input of one port                       32 bits x 103 MHz = 3.30 Gb/s
Buffer writes of one port                      one word every second cycle,
                                               3.30 Gb/s
Smallest GVSP frame                            86 byte times = 688 ns = 71 cycles
Bitmap operations needed                       one mark every 71 / 4 = 18
                                               cycles at four ports of smallest
                                               frames, against one every 2
Buffer depth                                   32 pages hold 10 full packets,
                                               130 us of one port at line rate
=============================================  ==================================

The buffer depth is how long the top can be held up, by ``axi_wready`` low for
example, before a port drops packets as DROP_NO_PAGE.

A tick is ``TICK_CYCLES`` = 103 cycles, 1.000 us. The default resend timeout
of 1,000 ticks is therefore 1.0 ms and the default block timeout 20 ms. The
window is how far the camera can run past the oldest hole before new packets
are dropped as AHEAD. A 1,500-byte IP packet takes 1,538 byte times, 12.3 us,
on the wire. One stream that uses the whole port then covers its window of
512 packets in 6.3 ms, so a hole has 6.3 ms, six resend timeouts, to be
filled. At S = 9 to 12 the 256-packet window lasts 3.15 ms, and at S = 4 the
1,024-packet window lasts 12.6 ms. Streams that share a port run slower and
have correspondingly longer.

Floorplan
---------

Every area, length and width in this section is an estimate. The first
synthesis's areas replace them, and the 52% rule sets the outline at RTL
freeze.

Order and corridor
  The partitions run west to east as ``u_port0``, ``u_port1``, the top
  region, ``u_port2`` and ``u_port3``. ``u_port0`` and ``u_port1`` are placed
  R0, ``u_port2`` and ``u_port3`` MY, so that every partition's north-edge
  pins lie at the end that faces the top region. The channels between
  ``u_port0`` and ``u_port1`` and between ``u_port2`` and ``u_port3`` are
  30 um wide, the requirements' limit, which is too narrow for a bus. Both
  partitions on each side therefore reach the top region through a
  top-level corridor along the north edge, with rows for repeaters and the
  clock trunk.

  The corridor is fullest where it meets the top region. There it carries
  the interfaces of two partitions, 123 signals each (77 for buffer reads,
  35 for descriptors, 6 for pages and 5 for releases), one ring hop of 9
  signals and 6 clocks, resets and test controls, 261 nets in all. Metal3
  and Metal5 run east to west at a pitch of 0.42 um (the kit's technology
  LEF). At 70% use, 261 nets need 261 / 0.7 / 2 = 187 tracks on each
  layer, which is 78 um. With the rows and the Metal5 supply joins, the
  corridor is 100 um tall. The top's global route decides the final figure.

Partition size
  ===================================================  ==============
  Item                                                 Area (mm2)
  ===================================================  ==============
  3,500 scan flops x 68.95 um2 (``sg13g2_sdfrbp_1``)   0.241
  12,500 other cells x 11 um2                          0.138
  clock tree and repair, 15%                           0.057
  four 512x64 SRAMs x 0.150                            0.600
  total                                                1.036
  core at 52% utilization                              1.99
  ===================================================  ==============

  The flop area is from the kit's LEF, and the flop count and average cell
  are estimates. We take the core as 1.37 mm wide and 1.45 mm tall. The
  SRAM stack is 784.48 um wide and 4 x 191.34 + 2 x 60 = 885 um tall, which
  leaves an east column 586 um wide and a south band 565 um tall for logic.

Die size
  The top region is 0.85 mm wide, set by the 784.48 um width of the bitmap
  macro with its halo. The same cell mix as a partition gives the top's
  15,000 cells 0.41 mm2, and its two SRAMs add 0.23 mm2, which fills
  0.85 x 1.45 = 1.23 mm2 to 52%. The die is then 4 x 1.37 + 0.85 + 2 x 0.03
  = 6.39 mm wide, and 1.45 + 0.10 = 1.55 mm tall, plus a band of 25 um along
  each edge for the pin wires. That is about 6.4 mm by 1.6 mm, an outline of
  4:1.

Inside a partition
  In the R0 view, the four SRAM strips form two facing pairs. In each pair
  the lower strip is placed MX and the upper R0, so that the pins of both,
  which lie along one long edge of the macro, face a shared pin channel of
  about 60 um. The channel holds the bank data registers and the write-side
  muxes. The two pairs stack flush in the north-west corner. The parser sits
  in the south band by the MAC pins. ``stream_lookup``, ``page_allocator``
  and the read and descriptor registers fill the east column. The strips
  block Metal1 to Metal4, so every north-edge pin lies over the east column,
  east of the stack.

Top region
  The page table, ``scatter_engine`` and the AXI4 registers sit in the north
  by the AXI4 pins. ``packet_bitmap`` and ``resend_generator`` sit in the
  south by the resend pins, and ``descriptor_arbiter`` between them.

Pins
  ======================  =====================================  =====  ===============
  Edge                    Ports                                  Count  Pitch
  ======================  =====================================  =====  ===============
  die north               AXI4 master over the top region,       152    5.6 um over
                          clocks, resets and test controls              0.85 mm
                          in the middle
  die south               MAC stream and scan chains under       72     19 um over
                          each partition                                1.37 mm
  die south               resend stream and the top's scan       73     11.6 um over
                          chains under the top region                   0.85 mm
  die west                ``ring_in_*``                          9
  die east                ``ring_out_*``                         9
  partition north         buffer read, descriptors, pages,       147    4.0 um over
                          release, ring, clocks, resets, test           0.586 mm
  partition south         ``mac_*``, scan chains                 72     19 um over
                                                                        1.37 mm
  ======================  =====================================  =====  ===============

  The die has 531 signal pins. The order of each edge is the flow's Pin
  order.

Port budgets
------------

The requirements give the die's budgets, counted from the mean clock arrival
at the port registers.

=====================================  ======================================
Ports                                  Input and output delay, func (ns)
=====================================  ======================================
``mac*``                               3.9
``axi_*``                              4.9
``resend_*``                           4.4
``ring_in_*``, ``ring_out_*``          18
=====================================  ======================================

The partition's budgets follow from these and from the top's wires. Every
partition port except clocks, resets, test controls and scan has a register
at the pin, so the partition needs little of each cycle, and the top's wire
gets the rest.

=====================  ==========  ==============================================
Partition ports        Delay (ns)  Derivation
=====================  ==========  ==============================================
``mac_*``              4.3         3.9 at the die plus 0.4 for the top's port
                                   buffer, the wire across the south band and
                                   the offset between the two levels' trees
to and from the top    6.0         the partition keeps 9.41 - 6.0 = 3.4 ns for
                                   a pin register and a buffer, and the top's
                                   register and corridor wire, about 2.3 mm to
                                   the far partition, get 6.0 ns
``ring_*``             22          18 at the die plus up to 4 ns for the top's
                                   wire from the west edge to ``u_port0`` or
                                   from ``u_port3`` to the east edge, so a hop
                                   between two partitions gets
                                   40 - 0.3 - 2 x 17.7 = 4.3 ns
``scan_*``             12.4        in shift, the die's 12 plus 0.4 for the wire
                                   across the south band
=====================  ==========  ==============================================

Flat timing across the hierarchy in ``func`` checks these sums, because each
level's sign-off sees only its own side.

Power grid
----------

Each level has Metal1 rails along the rows, Metal5 horizontal straps over
every SRAM and TopMetal1 vertical straps, which are its supply pins. The rails
reach the TopMetal1 straps through stacked vias. TopMetal2 is left to the
chip's grid.

The SRAMs bring their supply up as Metal4 pins. ``VSS!`` runs their whole
height, ``VDD!`` covers the 38.8 um band along the pin edge and
``VDDARRAY!`` the array above 45.5 um (the kit's LEF of each macro). Each
macro therefore gets at least one Metal5 VDD strap in its pin-edge band and
VDD and VSS straps over its array. In a facing pair both pin-edge bands lie
beside the shared channel.

The block's supply nets must be whole without TopMetal2, so the top continues
the partitions' TopMetal1 straps through the corridor and the channels and
joins them there with Metal5. The partitions' straps therefore sit on the
top's pitch p, with VDD and VSS alternating at exactly p/2. In partition
coordinates VDD lies at x0 + k x p and VSS at x0 + p/2 + k x p. MY maps x to
W - x, and the pattern maps onto itself when W - 2 x x0 is a whole multiple of
p. We take x0 = p/4 and a partition width W of an odd number of half
pitches, and place every partition's origin on the pitch. A pattern that is
merely symmetric would put VSS where the top has VDD in the mirrored copies.
For example, at the platform's stock pitch of 75.6 um, a width near 1.37 mm
becomes 37 half pitches, 1.399 mm.

The requirements allow a static drop of 3% on each rail. The drops of the two
levels add, so the partition gets 2.0% and the top 1.0%. At the typical
corner's 1.20 V that is 24 mV and 12 mV. The pitch and width of the straps are set in the grid script from the first drop
run.

Clock and test structure
------------------------

The top's ``core_clk`` tree starts at the north pin in the middle of the die
and runs along the corridor to each partition's clock pin and to the top's
own registers and SRAMs. It is balanced against the insertion delay that the
partition's timing views give. The kit's Liberty limits every pin's fanout to
8, clock buffers included, so the leaves are clusters of at most eight
sinks. ``ring_clk`` has a small tree of its own to the ring nodes.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable, so every gated register shifts in ``shift``.
Synchronizers and reset synchronizers are behind wrappers too.

Scan uses ``sg13g2_sdfrbp_1``. Each level has 16 chains, balanced to within
one flop, so a partition's chain holds about 3,500 / 16 = 219 flops
(estimate), which shift in 219 x 40 ns = 8.8 us. The chains are short and
balanced because the chip's decompressor and XOR compactor sit outside the
block. A lockup latch, ``sg13g2_dllrq_1`` with its reset tied off, sits where a
chain passes from ``ring_clk`` flops to ``core_clk`` flops, because the two
trees are not balanced against each other. No chain ends on a synchronizer's
first stage. The layout flow stitches the chains by location after the first
global placement. Chain k of the top is ``scan_in[k]`` to ``scan_out[k]``, and
chain k of ``u_port``\ n is ``scan_in[16n + 16 + k]`` to
``scan_out[16n + 16 + k]``.

Verification
------------

The specification and a transaction-level reference model come before the
RTL. The self-checking top-level testbench scores against the model and
tests ``sre_port`` where it stands. Each run is chosen by ``+test=NAME``.

==================  ===========================================================
Run                 Traffic
==================  ===========================================================
``workload``        all four MACs at 1000BASE-T wire timing with back-to-back
                    frames, printing ``FIGURE line_rate_pct`` and
                    ``FIGURE read_latency_cycles``
``loss``            losses inside and at the end of blocks, the next block
                    already started, several holes in one block
``duplicates``      resent packets arriving twice and late, with losses
``sources``         two cameras on one port, colliding tags, a seed change
``boundaries``      short last packets, 4 KB and page boundaries, window edges
``errors``          bad headers, MAC errors, malformed IDs, late replies after
                    release
``exhaustion``      no free page, no slot credit, a third open block
``backpressure``    ``axi_wready``, ``axi_awready`` and ``resend_tready`` held
                    low
``core_reset``      core reset alone in mid-burst and mid-frame, a ring access
                    in the first cycle after it
``ring_reset``      ring reset alone in mid-traffic, a ring access in the
                    first cycle after it
``release_race``    a late copy of a block's only payload packet, moved one
                    cycle at a time across the block's release on port 0
``test_mode``       page table writes and reads over the ring with
                    ``test_mode`` high, where a read gives the last word
                    written, and low again, where every entry reads back.
                    Test mode is entered once in mid-run and once with both
                    resets low, as a chip test enters it
==================  ===========================================================

The limits hold the line rate to at least 100% of what is offered on the
slowest port and the read latency to at most 7 cycles. Short scripts of the
project cover a scan shift through every chain, a four-state simulation in
which no control output is unknown after reset, flat timing across the
hierarchy, and the carry of the ring node's event counters past bit 23,
which needs 2^24 events. Design review lists what covers each fault that the reviews of
this plan found.
