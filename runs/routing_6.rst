Routing 6
=========

Both levels from synthesis to GDS on the repaired RTL (Repair 1), with ``make handoff`` at commit 4febf8c. The
first build of the repaired RTL, on 2fec2a9, gave two things to mend before sign-off:

- The partition's floorplan sized its core from the cell area, and the repair's 58 parser flip-flops and the ring
  stops' flags asked for three rows more, so the partition grew to 1,769.04 um and the top to 1,901.34 um. The
  outline was frozen at the RTL freeze, so the floorplan now keeps its 19 grid pitches and 459 rows, and fails
  if the cells need more than a point above the planned utilization.
- Flat timing at the fast corner failed on ``axi_awready`` into ``u_scatter.u_sequencer.axi_awvalid`` at
  -0.008 ns, where the top's own flow had +0.077 ns. The port budgets count from the register nearest the mean
  clock arrival, and flat timing takes that mean over the partitions' registers as well, which put the
  reference at 0.886 ns. The flow's constraints now hold the core inputs against 0.1 ns less hold time.

Both builds took under seven minutes on eight threads.

=====================================  =============  =============
Figure                                 sre_port       sre_top
=====================================  =============  =============
Setup WNS, slow, after global route    +1.905         +0.814
Setup WNS, slow, routed                +1.702         +0.535
Hold WNS, fast, routed                 +0.065         +0.083
Overflow after global route            8 tracks       12 tracks
Router violations                      0              0
Cells (no fill)                        24,899         59,045
Cell area (um2)                        562,410        1,362,380
Scan chains                            343 or 344     830 or 831
Lockup latches                         9              3
Die (um)                               1,323.84 x     7,103.04 x
                                       1,757.70       1,890.00
=====================================  =============  =============

Slack is on our own extraction. The partition's synthesis gave 18,960 cells (18,676 before the repair) and the
top's 41,647 (41,047).

Own checks on this pair, with ``make scan-shift xprop flat-timing layout-area layout-floorplan corridor-usage``:

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Scan shift                             PASS, 16 partition chains and 80 top chains, 1,087 clocks
Reset states (RTL and netlist)         PASS, partition through 1,057 and top through 2,162 core cycles
Flat timing, func slow                 setup +0.535, hold +0.198, ring hop +18.630, corridor +1.676
Flat timing, func fast                 hold +0.071, ring hop +0.405, corridor +0.213
Flat timing, shift fast                hold +0.050 (+0.077 in the partition alone)
Partition utilization                  51.41% of the core, target 52%
Channels                               20.16 um between the pairs, 10.08 um to the top region
SRAMs                                  18
Floorplan check, routed layouts        PASS at both levels
=====================================  ==============================================================

.. image:: pictures/routing_6_sre_top.png

.. image:: pictures/routing_6_sre_port.png
