RTL freeze
==========

The RTL is frozen at commit 5f866a5. Every later change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, named in its commit message.

The freeze follows the first whole sign-off runs of both levels in this state, the layouts of routing_5
and the own checks on them. The last RTL changes before the freeze mended the two faults that the bench
found: a copy decided after the release of its block, and the parser's verdict on frames of 14 to 16
bytes.

Cells
-----

From routing_5 (commit e79e80a, RTL of 5f866a5). Placed cells leave out filler and tap cells and count
antenna diodes.

================  ==================  ==============  =======
Level             Synthesized cells   Placed cells    SRAMs
================  ==================  ==============  =======
sre_port          18,676              24,809          4
sre_top           41,047              58,236          2
Four partitions   74,704              99,236          16
Whole block       115,751             157,472         18
================  ==================  ==============  =======

Outline
-------

Each partition's core is sized for 52% utilization of standard cells and SRAMs after the tree and
repair. The routed partition uses 51.25% of its core.

=============================  ===================  ===========  =========================
Part                           Width x height (um)  Area (um2)   Note
=============================  ===================  ===========  =========================
Partition die                  1,323.84 x 1,757.70  2,326,914    four copies
Partition core                 1,303.68 x 1,735.02  2,261,911
Channel within a pair          20.16 x 1,757.70     35,435       two, without rows
Strip to the top region        10.08 x 1,757.70     17,718       two, inside the top's rows
Top region                     1,767.36 x 1,787.94  3,159,970    under the corridor
North corridor                 7,103.04 x 102.06    724,936      along the whole die
South band                     7,103.04 x 30.24     214,796      along the whole die
Top die                        7,103.04 x 1,890.00  13,424,746   3.76:1
=============================  ===================  ===========  =========================

The partitions stand flush with the west and east edges, u_port0 and u_port1 in R0 and u_port2 and
u_port3 in MY, each origin on the 67.2 um strap pitch. A strip of 15.12 um without rows along the north
edge holds the Metal5 straps that join the supply straps.
