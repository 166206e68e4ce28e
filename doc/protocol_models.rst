Protocol models
===============

The windowing, duplicate, resend, timeout and release rules of the packet
bitmap decide where every payload byte lands and when a block is handed to
the host, so we checked them in two Murphi models before writing the RTL of
``packet_bitmap``, ``resend_generator`` and ``block_release``. The message
model runs one stream of one context through a camera, a network, the
partition and the top. The pipeline model runs the bitmap's read-modify-write
pipeline edge by edge against a sequential reference. Both are sized at the
smallest point where requests collide, and ``make model`` runs them (see
Running the models).

Message model
-------------

The model holds one camera, a network, one partition context and the top's
state for its stream. The camera sends its blocks in order (leader, payload
packets, trailer) and answers every resend request with the requested packets
that it has already sent. The network delivers packets in any order, loses
any of them and delivers copies, so packets of the two open blocks overtake
each other and resend answers can arrive after their block was released. The
partition opens blocks against its slot credit, sends descriptors through a
FIFO and frees its oldest open entry on each ``release_valid``. The top keeps
the current and previous block, the bitmap, base, next number, scan pointer
and highest number received, and applies the rules of the interface
specification (section Packet bitmap, resend and release). The driver reads
completion records in order and gives each slot back as one credit.

Resend and block timeouts are events without a time: either may fire at any
point at which the specification lets its timer run. A message that no state
expects is an error, for example a ``release_valid`` with no open entry, a
leader that reaches the top while two blocks are open, or a resend scan that
finds a number of no open block.

=====================  =====  ===================================================
Size                   Model  Full design
=====================  =====  ===================================================
Blocks sent            3      unbounded
Payload packets (E)    2      1 to 65,534
Window (W)             4      1,024 at 4 streams per port
Running numbers        16     65,536 (see Findings)
Longest resend run     2      64
Host buffer slots      2      64
Packets in flight      2      unbounded
Descriptor FIFO        1      per port
Releases in flight     2      registered pins
=====================  =====  ===================================================

With E = 2 a block covers three numbers, so the tail of one block and the head
of the next share the window of four, and packets of the newer block are
dropped as ahead while the older one waits for its last packets.

The checks are:

Ownership
  A set bit belongs to exactly one packet, of an open block, inside the window.
  A host slot is given to a second block only after the driver has read the
  record of the first.

Data
  A new packet is written once, into the slot of its own block. A block
  released complete has each of its payload packets written exactly once. The
  block named by a descriptor's current or previous bit is the block the
  partition meant, or it has been released. No block is counted beyond
  E + 1 packets.

Order
  Blocks are released in block order, each after the B responses of its
  writes. Each ``release_valid`` frees at the partition the block that the top
  released, also with two of them in flight.

Progress
  From every state the stream can reach idle: every open block released and
  every record read (Murphi's liveness property, which asks for a path to such
  a state, not for fairness). On a network without loss and without block
  timeouts every block can also be released complete.

The last check needs the camera to pace its leaders, because a leader that
meets two open blocks or no credit is refused and its block is lost by design.
On the fair network the camera sends the leader of block k only after block
k - 1 is open and block k - 2 is released and its record read.

Left out
  Malformed packet IDs (the top drops them before any state changes, covered
  by the bench's ``errors`` run), leader records, several streams and ports,
  page returns, burst splitting, the record ring, core reset (covered by
  ``core_reset``), and the wrap of running numbers, which the pipeline model
  covers. Timer values are not modelled, so orders that real timers forbid are
  also checked.

Pipeline model
--------------

The model follows the agreed pipeline edge by edge: SRAM rows, op register,
the op of the data register, the SRAM output, the row data register, the
write-back register and the base register. An op is issued on an even edge,
the SRAM captures its read on the next odd edge and its write on the fourth
edge after issue, and the merge takes the row from the write-back register
when the op issued two cycles earlier wrote the same row. MARK, SWEEP and
SCAN ops are issued in any order and at any slot. A MARK's window checks are
made at issue on the base register. A SWEEP carries the base at issue and a
target (the base itself, or the number after a timed-out block's trailer) and
moves the base at its edge 3.

A sequential reference applies each op at issue, in issue order. The model
checks every MARK verdict (new, duplicate, behind, ahead), every new row
written, every base that a SWEEP sets and every SCAN result against the
reference, and the SRAM and base against the reference whenever the pipeline
is empty.

Sizes are 2 rows of 3 bits (a window of 6), running numbers modulo 24 with
the 12 below the base counted as behind, MARKs from one number behind the
base to the first number beyond the window, SWEEP targets across the whole
window and SCANs of every row and offset. The base wraps in the explored
states. Several streams, the row mapping of the stream slot and the resend
pointer's logic are left out, because they do not change the timing of the
ops.

Decisions
---------

These points are open or ambiguous in the interface specification, and the
models decide them as follows.

1. Running numbers are compared by their difference from the base, taken as
   a signed number: negative is behind, from 0 to W - 1 is inside the window,
   and the rest is ahead.
2. The top accepts every leader that the partition sends. It never refuses
   one, because the partition has already checked credit and entries. The
   model shows that a leader never reaches the top while two blocks are open.
3. The descriptor's current or previous bit is resolved against the top's own
   entries. The top's entry named by it always holds the same block or has
   been released, because both sides change their entries in the same order
   of leaders and the top releases before the partition frees.
4. After a timed-out release the base moves to the number after the trailer
   and then on past every number already received, as after any other move.
5. After a timeout with no new packet, the scan end is the number after the
   trailer of the newest open block, and never beyond base + W. A request may
   then name packets that the camera has not sent yet. The camera answers
   only what it has sent, and the rest arrives as first copies.
6. A resend run stops at the scan end, at the trailer of its block and after
   RUN numbers, so it never spans two blocks.
7. The SWEEP of the pipeline takes its base from the op register, which is
   loaded at issue, and ops issue only on even edges (fixed phase), because an
   op issued on an odd edge would read in the same cycle as the previous op
   writes.

Findings
--------

Stale leader reopens a released block
  A copy of a leader that arrives after its block was released opens the
  block again. The partition takes a second slot, the top gives the block new
  numbers and writes a second completion record for it, out of block order.
  The same happens to a leader that arrives after a later block's leader. Fix
  in the partition: it keeps the ID of the newest block opened in each
  context after that block is released, and a leader opens a block only when
  its block ID is above it. The ID is cleared by a core reset and by a write
  of the context's ``TAG_PORT``. Configuration ``message_stale_leader``
  shows the counterexample, bench cases ``duplicates`` (stale_leader) and
  ``boundaries`` (leader_overtaken).

16-bit running numbers alias between the two open blocks
  With two open blocks of up to 65,535 numbers each, a packet of an open
  block can lie from 131,070 numbers behind the base to 131,069 ahead of it,
  while a 16-bit difference tells behind from ahead only within 32,768. A copy of packet 1 of a complete block
  of 65,000 packets, arriving while the block waits for its B responses and
  100 packets of the next block have moved the base, is 65,101 numbers behind
  the base and falls inside the window modulo 2^16. It is counted a second
  time and written twice, and its bit hides a packet of the next block. The
  model shows this with 8 running numbers against two blocks of 3
  (configuration ``message_narrow_numbers``). Fix: running numbers count
  modulo 2^18, which holds every distance from -131,070 to +131,069 as a
  signed difference. The bench case is ``boundaries`` (number_alias_behind).

Stale base after a SWEEP in the bitmap pipeline
  The agreed pipeline has three faults, all because the base register moves at
  edge 3 of a SWEEP while the op issued in the next slot (edge 2) was checked
  or set up at issue with the old base.

  * Number 1 is marked new, then a SWEEP from base 0 with target 1 (a
    timed-out release) is issued at edge 0 and will move the base to 2, and a
    MARK of number 6 is issued at edge 2. Against base 0 the MARK is ahead and
    is dropped unmarked, while the reference, with base 2, marks it new
    (``bitmap_pipeline_agreed``, bench ``loss``, bitmap_ahead_after_jump).
  * A MARK of number 0 is new at edge 0, the SWEEP it starts is issued at
    edge 2 and clears bit 0, and a copy of number 0 is issued as a MARK at
    edge 4, still against base 0. Its merge takes the row from the SWEEP's
    write-back register, finds bit 0 clear and counts the copy as new. With a
    jump the same happens to a number the release gave up. A merge-stage
    check of the MARK against the base would cure this case alone
    (``bitmap_pipeline_agreed_loss``, bench ``duplicates``,
    bitmap_duplicate_after_sweep).
  * Number 1 is marked new, a SWEEP with target 2 is issued at edge 0 and
    moves the base from 0 to 2, and a SWEEP issued at edge 2 captured base 0.
    It finds bit 0 clear in the bypassed row and moves the base back to 0, so
    given-up numbers return into the window. This remains when only MARK and
    SCAN wait (``bitmap_pipeline_mark_stall``, bench ``loss``,
    bitmap_sweep_after_jump).

  Fix: no op is issued in the slot after a SWEEP. The next op issues at edge
  4 at the earliest, after the base register has taken the SWEEP's result at
  edge 3, so every window check and every captured base is current. The
  bypass stays as agreed. A SWEEP then costs two slots (four cycles), which
  leaves a MARK and a SWEEP per packet within the 17 cycles between
  minimum-size frames on four ports. The corrected pipeline matches the
  reference in every explored state (configuration ``bitmap_pipeline``).

Specification wording
---------------------

The models ask for these changes to the interface specification.

Numbering
  "Numbers count modulo 2^18. A number is compared with the base by
  its difference from the base modulo 2^18: 2^17 or more is below the base."
  replaces "Numbers count modulo 2^16 and are compared within the window."
  "A leader that the bitmap accepts" becomes "Every leader that reaches the
  top".

Blocks in a context
  "A leader whose block ID equals an open block's is a resent leader and is
  dropped as DROP_NOT_OPEN too." becomes "The context keeps the block ID of
  the newest block it opened, also after that block is released. A leader
  whose block ID is not above it is dropped as DROP_NOT_OPEN, and so are the
  packets of its block. The ID is cleared by the core reset and by a write of
  ``TAG_PORT``."

Release
  "the base moves to the number after its trailer, if it is not already
  beyond." gains "and then past every number already received, as above."

Resend
  "the number after the open blocks' trailer, within the window" becomes "the
  number after the trailer of the newest open block, and at most base + W".

Conflicts at the top
  Add: "The bitmap issues at most one operation every second cycle, on a fixed
  phase, and issues none in the slot after a base update, so every window
  check and scan sees the base as updated."

Running the models
------------------

``make model`` installs the model checker if it is missing, generates and
compiles each configuration and runs it with 4 threads and a limit of five
minutes. A configuration that must pass fails on any error or on the limit.
The configurations that keep a counterexample pass only while the model still
finds it. Figures below were measured on the 15-core build machine.

=============================  ==========================  ===============  ======
Configuration                  Change from the model file  States           Time
=============================  ==========================  ===============  ======
message_lossy                  safety only                 18,080,563       111 s
message_idle                   3 blocks -> 2               1,954,327        31 s
message_fair                   no loss, no block timeout   792,321          14 s
message_stale_leader           old leader rule             counterexample   0 s
message_narrow_numbers         8 running numbers           counterexample   2 s
bitmap_pipeline                none (stall after SWEEP)    2,112,128        27 s
bitmap_pipeline_agreed         agreed pipeline             counterexample   0 s
bitmap_pipeline_agreed_loss    agreed, stale ahead = loss  counterexample   1 s
bitmap_pipeline_mark_stall     only MARK and SCAN wait     counterexample   0 s
=============================  ==========================  ===============  ======

The liveness property of the message model is checked with two blocks and
with the fair network. With three blocks on the lossy network the liveness
search proved about 7,000 states a second against 18 million, about 40
minutes, so that configuration checks safety only.
The inputs that replay each counterexample are kept with the test cases.
