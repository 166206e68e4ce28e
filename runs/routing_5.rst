Routing 5
=========

Both levels from synthesis to GDS, from a clean export of commit e79e80a with
``make port-final port-views top-final``. The only change from routing_4 is the scan stitch, which now
runs each synchronizer's first stage straight into its second (6 in the partition, 7 at the top). The
build took 12.5 minutes on eight threads, with other runs on the machine.

=====================================  =============  =============
Figure                                 sre_port       sre_top
=====================================  =============  =============
Setup WNS, slow, after global route    +1.418         +0.162
Setup WNS, slow, routed                +1.161         +0.054
Hold WNS, fast, routed                 +0.010         +0.076
Overflow after global route            18 tracks      1 track
Router violations                      0              0
Cells (no fill)                        24,809         58,236
Cell area (um2)                        558,901        1,352,432
Scan chains                            339 or 340     822 or 823
Lockup latches                         6              4
=====================================  =============  =============

Slack is on our own extraction. The partition's least hold, +0.010 ns, is the write data from
``u_parser.write_data[10]`` into ``A_DIN[10]`` of the third payload SRAM, against the macro's 0.379 ns
hold time and 0.15 ns of uncertainty. It was +0.073 ns after global route.

Own checks on this pair, with ``make BUILD=... scan-shift xprop flat-timing layout-area layout-floorplan``:

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Scan shift                             PASS, 16 partition chains and 80 top chains, 1,079 clocks
Reset states (RTL and netlist)         PASS at both levels, 1,057 core cycles
Flat timing, func slow                 setup +0.114, ring hop +18.260, corridor +0.327
Flat timing, func fast                 hold +0.083, ring hop +0.409, corridor +0.254
Flat timing, shift fast                hold +0.038 (+0.083 in the partition alone)
Partition utilization                  51.25% of the core, target 52%
Channels                               20.16 um between the pairs, 10.08 um to the top region
SRAMs                                  18
Floorplan check, routed layouts        PASS at both levels
=====================================  ==============================================================

.. image:: pictures/routing_5_sre_top.png

.. image:: pictures/routing_5_sre_port.png
