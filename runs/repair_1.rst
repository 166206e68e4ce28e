Repair 1
========

Eight defects at the ports of ``sre_top`` were mended in one change of the RTL after routing_5, and each got a
test in our own testbench. Every test below was run on the RTL of 4dc7c79 (``make BENCH_REVISION=...``, which
builds a committed RTL with the working bench) and failed there, and passes on the repaired RTL. The layout was
then built again from synthesis (routing_6) and signed off again (signoff_port_8 and signoff_top_7).

Causes and fixes
----------------

Timeouts missed between visits of the walk
  Block and resend ages were 16-bit differences that the walk compared only while it stood on the stream, so an
  age passed its limit unseen whenever the walk was away for the few ticks in which the difference read as
  expired. The tick count and the stamps now have 17 bits, and every block entry and every resend timer also marks
  itself when the top two bits of the time stand three steps past those of its stamp, which happens only after more
  than 65,536 ticks. A walk that comes back after any absence finds the mark, and nothing is marked early.

A held resend stream stopped every release
  The walk waited in its resend state until the request frame's last beat, so a MAC that held ``resend_tready`` low
  stopped every release. The frame builder now takes the request and keeps the block ID, and the round ends at once.
  While a frame is being built the walk starts no round, and once the frame has gone it goes back to the first
  stream that it passed over. Without that return the loss run failed on the merged RTL (rounds of one stream 1,644
  cycles apart against the 1,500-cycle timer).

Ring accesses cut by a short core reset
  The core side of a ring stop read its link synchronizer right after the reset had cleared it, took the 0 as "the
  ring side has seen the link down", and made the cut access after the reset. It now reads the synchronizer only
  once it holds a sample taken after the reset. The toggles became a request flag and an acknowledge flag, raised
  and lowered in turn, and the answer registers lost their reset, so that a core reset cannot change an answer that
  the ring side is loading.

A configuration write left armed by a ring reset
  The port's waiting write kept its flag while the next access reloaded the address and data that the commit
  reads. The core side of the ring stop now stays busy until its node answers, also across a ring reset, and comes
  up again only after that.

A good frame lost behind a very short frame
  The parser decides a frame five cycles after its last beat, from end-of-frame registers and length checks that a
  following frame of up to 16 bytes overwrote. That record now travels down the pipeline with its frame, and the
  length checks load in the last stage from the frame's own byte count.

Both resets together cut an accepted burst
  The core reset controller reset both sequencers as soon as the synchronized ring reset was low. The ring reset no
  longer reaches the sequencers. At power-up they reach an idle state through the drain bound of 1,024 cycles, so
  the power-up core reset must last at least 1,100 cycles (Integration notes, section Clocks and resets).

A resent packet with status 0x0100 dropped
  The parser took only status 0. It now takes GEV_STATUS_PACKET_RESEND as well.

Tests
-----

==========================================  ==========================  ==================================================
Defect                                      Test                        On 4dc7c79
==========================================  ==========================  ==================================================
Timeouts between visits                     ``make bench-extra``,       FAIL: no block timeout of 65,535 ticks within
                                            run ``timeouts``            75,000 cycles; no request within 75,000 cycles
Held resend stream                          ``backpressure``            FAIL: block not released in time, third leader
                                                                        refused
Short core reset on a ring write            ``core_reset``;             FAIL: register 0003 at node 4 reads c0a80b35
                                            ``make ring-stop``          after status 1; ring stop alone: 245 errors
Ring reset under a held write               ``ring_reset``              FAIL: register 0004 at node 4 reads 0000beef
Answer cleared by a core reset              assertion in the ring stop  fired at node 4: the answer changed while the
                                            under ``core_reset``        ring side loaded it
Short frame behind a payload                ``errors``                  FAIL: GOOD_PACKETS 0x10 for 0x29, DROP_NOT_OPEN 0
                                                                        for 3
Both resets during a burst                  ``core_reset``,             FAIL: the cut burst got 5 of its 192 beats; W beat
                                            ``ring_reset``              changed before it was accepted
Resent packet with status 0x0100            ``loss``                    FAIL: released with status 1, DROP_GVSP 0x0b
==========================================  ==========================  ==================================================

All twelve runs and ``timeouts`` pass on the repaired RTL (``make bench bench-extra`` on 76bf6c2). The bench's
host buffers of each core reset's generation now lie 1 GB apart, because the core_reset run with its new short
resets reached a generation whose page entries overflowed the 44-bit host address.

What was not done
-----------------

- Rounds of other streams wait while a frame is being built, rather than running, because a second waiting request
  would need about 100 bits a stream and could not leave during a pause anyway.
- No test holds a resend frame open at the moment both resets fall; the AXI4 burst takes the same path through the
  reset controller.
- The answer's stability is a timing window that zero-delay simulation cannot show; the assertion checks the
  order of events only.
