Streams per port
================

``STREAMS_PER_PORT`` sets the number of stream contexts in each partition and
the number of stream slots at the top. We synthesized both levels at the
values below and chose the one that comes nearest the planned counts of
16,000 cells per partition and 15,000 at the top. Counts are the
synthesized cells at the slow corner, before placement.

=====  ==================  ==============  ==========================================
S      sre_port cells      sre_top cells   Source
=====  ==================  ==============  ==========================================
4      15,465              40,148          commit 1705e68, clean export, ``make
                                           port-views top-synth``
8      18,094              57,319          placement_3 (commit db2760f)
12     21,085              not run         partition synthesis during RTL work, two
                                           small RTL changes before db2760f
=====  ==================  ==============  ==========================================

Four is the smallest value the specification allows, and it is nearest both
planned counts. The partition lands within 4% of its plan. The top stays far
above its 15,000, because its per-stream state is held in registers: the two
block entries of every stream (block ID, expected and counted packets, base
number, timer and slot) take about 280 flip-flops a stream, and the resend
destination registers another 112. At eight streams per port the top would
also break the sign-off size bar, which allows 1.5 times the locked 30,000
cells.

With S = 4 the top serves 16 stream slots, so each stream owns 16 bitmap rows
(a window of 1,024 packets) and 64 host buffer slots.
