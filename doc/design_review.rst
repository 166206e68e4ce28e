Design review
=============

The plan was reviewed against the requirements before any design work.
Each fault below comes with a concrete case, and the plan and the Interface
were fixed as the table says. R1 to R14 come from the first review and S1 to
S5 from a second review of the fixed plan. M1 to M3 come from the protocol
models and T1 from the top's RTL work, and changed the plan in the same way.
B1 and B2 are faults of the RTL that the bench found, fixed before the RTL freeze.
Bench runs are named by their ``+test`` argument. The message
model is one of the two Murphi models that ``make model`` runs (Protocol
models).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Packet 723 of block 7 is lost and block 8's leader follows. A context
       with one block lets block 8 replace block 7, so the resend reply lands
       in block 8 or is dropped.
     - Contexts and ``block_release`` keep the current and the previous
       block until the older one is released. The bitmap window follows a
       running packet number per stream.
     - ``loss``, message model
   * - R2
     - serious
     - Packet 100 arrives twice after a resend and packet 400 is lost. A
       count taken before the duplicate check reaches E, and the block is
       released with a hole.
     - Completion counts only packets that the bitmap found new.
     - ``duplicates``, message model
   * - R3
     - serious
     - Two cameras on one port. Resend headers kept per port send camera B's
       request to camera A.
     - Destination MAC and IPv4 address per stream, source fields per port.
     - ``sources``
   * - R4
     - moderate
     - Eight holes and a 1 ms timeout. A scan from the base asks for the
       first hole again at every timeout, and the window stalls.
     - A scan pointer per stream moves past each requested run.
     - ``loss`` (several holes, resend count checked)
   * - R5
     - moderate
     - The short last packet of a block. With only its length in the
       descriptor, it is placed at the wrong offset and overwrites another
       packet.
     - Every payload descriptor carries the block's payload size and host
       buffer slot.
     - ``boundaries``, scoreboard of every host byte
   * - R6
     - serious
     - A core reset alone after an odd number of ring accesses. The toggle
       handshake replays the last access or reports the next one done at
       once, and a ring reset alone invents an access.
     - A request flag and an acknowledge flag, raised and lowered in turn. A
       reset lowers the request, and the core side starts no access until the
       ring side has seen the link down and the node has answered what it
       held. The answer has no reset.
     - ``core_reset``, ``ring_reset``, each with a ring access in the first
       cycle after the reset, short core resets on a write inside a node and
       a ring reset under a held write; ``make ring-stop``, the ring stop
       alone under every reset at every point of an access
   * - R7
     - serious
     - ``STREAMS_PER_PORT`` of 9 needs 288 bitmap rows and 1,152 page table
       entries, so stream 32 aliases stream 0.
     - P = 4 x S rounded up to a power of two, 256/P rows and 1024/P slots a
       stream, elaboration check on 4 to 12.
     - ``make elaborate`` at 4, 8, 9 and 12, bench at the chosen value
   * - R8
     - serious
     - Eight cameras on one port hash onto eight contexts directly. They get
       distinct contexts only once in 416 cases.
     - A 20-bit seed per port, written over the ring and chosen by the
       driver. A miss is dropped and counted.
     - ``sources`` (colliding tags, before and after a seed change)
   * - R9
     - serious
     - A core reset alone 100 beats into a 181-beat burst. The slave still
       expects 81 beats, every later burst lands 648 bytes off, and an open
       resend frame merges with the next.
     - The AXI4 and resend sequencers finish what they started, with null W
       beats, every B response and ``tlast``, and start nothing new.
     - ``core_reset`` in mid-burst and mid-frame, with an AXI4 protocol
       checker, and with both resets falling together in mid-burst;
       ``ring_reset`` with a ring reset while a core reset drains
   * - R10
     - serious
     - Block N is released by timeout, and its late packet 100 arrives after
       block N+1's packet 100 and marks its bit. Payload ID 0 would be placed
       at base + (2^32 - 1) x size.
     - Packets of a block that is not open, ID 0 and IDs above E are dropped
       and their pages returned.
     - ``errors``, message model
   * - R11
     - serious
     - At the corridor's cut into the top region, about 315 nets need 111%
       of the 284 tracks of a 60 um corridor.
     - Descriptor bus narrowed to 32 bits, about 260 nets. The corridor is
       about 100 um.
     - ``make corridor-usage`` on the global route of routing_6: 216 nets
       on 216 of 486 tracks (44%) at the east cut, 181 nets on 203 tracks
       (42%) at the west cut, in a corridor of 102.06 um. The whole top
       kept 12 tracks of overflow after repair, which detailed routing
       cleared.
   * - R12
     - moderate
     - Clock, reset, test and ring pins in the middle of the partition's
       north edge fall over the SRAM stack, which blocks Metal1 to Metal4.
     - Every north-edge pin lies over the east column.
     - ``make floorplan-check`` on the placement, and ``make
       layout-floorplan`` on the routed partition of routing_6: 147 north
       pins, all east of x 799.6 um, the SRAM stack's east edge and its halo
   * - R13
     - moderate
     - TopMetal1 straps placed merely symmetric put VSS where the top has
       VDD in the MY copies, and continuing them shorts the rails.
     - VDD and VSS alternate at half the pitch, the pattern maps onto itself
       under MY, and partition origins lie on the pitch.
     - The top's grid and LVS in sign-off, ``make floorplan-check``. On
       routing_6 the floorplan check finds 679 TopMetal1 straps on the
       67.2 um pitch with VSS at half a pitch and the MY copies on the
       pitch, and sign-off's grid check passes (top_groups6). Sign-off's LVS
       of the top passes on routing_6 with no open or short (top_lvs6).
       The kit's LVS runner matches the top with the partition as a black
       box (kit_lvs_1 on routing_5, kit_lvs_2 on routing_6).
   * - R14
     - moderate
     - With unregistered ring pins, each partition meets its 18 ns ring
       budget while the hop between two partitions fails by 3.2 ns flat.
     - The ring is registered at the partition's pins like every other
       interface.
     - Flat timing across the hierarchy (flat_timing_2, on sign-off's
       parasitics): the ring hops have +18.22 ns of setup at slow and
       +0.393 ns of hold at fast in ``func``
   * - S1
     - serious
     - A second resend reply arrives after the window has moved 512 numbers
       on. It marks the bit of a packet that was never received, and a block
       with a hole is released complete.
     - The running number is compared with the window base first. Behind
       the base is a duplicate, and base + W or beyond is dropped unmarked.
     - ``duplicates``, message model
   * - S2
     - serious
     - The driver is slow to take a block. The engine wraps round its host
       buffer slots and overwrites a slot that the driver still reads.
     - A ``SLOT_CREDIT`` register per context, written by the driver. A
       leader without credit is refused.
     - ``exhaustion``
   * - S3
     - serious
     - An asynchronous reset assertion reaches the AXI4 and resend
       sequencers mid-transfer, and can catch a ring node's toggle and make
       a false register write.
     - The assertion is synchronized. The sequencers stop taking input two
       cycles after the reset falls, and the datapath clears a cycle later.
     - ``core_reset``, ``ring_reset``, sign-off's crossing check
   * - S4
     - serious
     - The partition is never told that the top released a block, so its
       two entries fill and every later leader is refused.
     - ``release_valid`` and ``release_context[3:0]`` from the top. A third
       block's leader while two are open is refused.
     - ``workload`` (many blocks per context), ``exhaustion``
   * - S5
     - moderate
     - Packets lost at the end of the last block are never requested,
       because the scan stops at the highest received packet.
     - After a timeout with no new packet, the scan runs on to the open
       block's trailer within the window.
     - ``loss`` (loss at the end of the last block), message model
   * - M1
     - serious
     - A copy of a leader arrives after its block was released, or a
       leader is overtaken by the next block's. It opens the block again
       on a new slot and a second completion record follows, out of order.
     - A context keeps the newest block ID it opened and refuses a leader
       that is not above it.
     - message model, ``duplicates``, ``boundaries``
   * - M2
     - serious
     - With E near 65,000, a late copy of packet 1 of a complete block
       falls inside the next block's window modulo 2^16 and is counted
       twice.
     - Running numbers of 18 bits, compared with the base by signed
       difference.
     - message model (a bench run would need 65,000 packets; not run)
   * - M3
     - serious
     - The bitmap op issued right after a sweep was checked against the
       old base, so a duplicate could be counted as new and a second sweep
       could move the base back.
     - No op is issued in the slot after a sweep.
     - pipeline model, ``duplicates``, ``loss``
   * - T1
     - serious
     - A resend timer restarted by every new packet never fires while a
       newer block streams in, so a hole near the end of the older block
       is never requested and the block times out.
     - The timer runs per round and new packets do not restart it.
     - ``loss`` (hole at the end of a block while the next streams)
   * - B1
     - serious
     - A copy of a packet reaches the top while a complete block's record
       waits for its B responses. The packet processor was held for the
       whole release, so the copy was decided after it and counted
       NOT_OPEN instead of as a duplicate.
     - The processor is held only in the cycle a release starts and while
       a timed-out block's release runs (Interface, Release).
     - ``duplicates``
   * - B2
     - moderate
     - A frame of 14 to 16 bytes with a good MAC and EtherType was counted
       as an Ethernet drop where the Interface gives an IPv4 drop, because
       the parser judged the EtherType one edge before its beat.
     - Frames that end on the EtherType's beat are judged on that beat.
     - ``errors``
