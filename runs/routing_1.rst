Routing 1
=========

The first clock tree and routes of the partition, from a clean export of commit de40d13 with the
routing stages that landed in 4efb465 (``make port-final``). It decided the tree's settings and the
global route's layer adjustments.

Clock tree
----------

With clusters of eight sinks and nothing else set, the tree builder gave ``core_clk`` nine levels and
481 ps of skew between registers (latency 1.29 to 1.77 ns), because it spends skew on timing unless its
own bound stops it. A bound of 0.15 ns and buffers of every drive strength gave:

==============================  =============  =============
``core_clk`` tree               bound only     bound, buffers
==============================  =============  =============
Levels                          9              8
Latency at registers (ns)       1.52 to 1.70   1.39 to 1.58
Skew by the builder (ps)        187            192
==============================  =============  =============

Global route
------------

With the adjustments that sign-off's closing notes suggest for large IHP blocks (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) the global route left 1,111 tracks over the adjusted capacity on 845 gcell edges, 382
of them on TopMetal1:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          131280         34242           26.08%             0 /  5 / 313
   Metal3          231763         48898           21.10%             4 /  0 / 293
   TopMetal1        35770         10537           29.46%             0 /  1 / 382

The congestion report put the overflow in the two SRAM pin channels, at their east mouths and in the
10 um strip between the stack and the die's west edge, and over the SRAMs themselves. The SRAM's
obstructions and supply pins cover Metal1 to Metal4, so a net can cross the stack upright only on
TopMetal1, whose straps already take 40% of its capacity. An adjustment on top of that was the main
loss. TopMetal1 at 0, Metal2 at 0.4, Metal3 at 0.2 and Metal4 and Metal5 at 0.1 left 15 tracks on 14
edges, all with free tracks, and the route went on.

Result
------

================================  ===========
Figure                            de40d13
================================  ===========
Router violations                 0
Antenna violations                0
Setup WNS, slow, extracted (ns)   +0.174
Hold WNS, fast, extracted (ns)    +0.054
Cells                             20,111
Cell area (um2)                   447,524
Detailed route                    1 min 56 s
================================  ===========

The worst setup path was an SRAM read into ``u_buffer.g_bank[2].data_register[32]``, whose last gate
drove 163 fF over 990 um with a slew of 2.1 ns. Placement had put 14 of bank 2's 64 data registers in
the upper pin channel, across two SRAMs from their bank. That placement question is still open and is
followed up in the next run.

Not run here: sign-off's checks, the top.
