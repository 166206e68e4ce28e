Placement 3
===========

Both levels from commit db2760f, after the partition's outline was made to follow the top's measured
area. We ran ``make port-place port-views top-place`` in a clean export of that commit.

In placement_2 the top region took 4.35 mm2, three times the plan, and the die came out at 5.0:1. The
partition's height now settles with the top region's width that it implies, so the partitions are
taller and narrower and the die returns to about 4:1.

========================  ===============  ===============  ===============  ===============
Figure                    sre_port (2)     sre_port (3)     sre_top (2)      sre_top (3)
========================  ===============  ===============  ===============  ===============
Cells after synthesis     18,575           18,094           57,298           57,319
Registers                 5,280            5,284            20,294           20,294
Placed cells              22,716           22,509           73,531           72,965
Cell area (um2)           520,288          517,810          1,891,156        1,886,903
Die (um)                  1458.24 x        1323.84 x        8581.44 x        7842.24 x
                          1580.04          1735.02          1712.34          1867.32
Die aspect                                                  5.01:1           4.20:1
Setup WNS (ns)            +1.318           +0.699           +0.467           -0.026
Setup TNS (ns)            0.000            0.000            0.000            -0.026
Lockup latches            5                7                5                5
========================  ===============  ===============  ===============  ===============

The partition's RTL also changed between the two runs, so its figures do not show the outline alone.
The partition's least slack is now a reset recovery path through the test-mode bypass, and its least on
core_clk is 1.601 ns, from ``release_context`` to its pin register.

The top misses by 0.026 ns on one path, from the input ``axi_bresp[0]`` with its 4.9 ns budget to
``u_ring_node.counter[8][31]``, the BRESP_ERRORS count. The response is counted in the cycle it arrives,
through the 32-bit increment, with no register at the port, which needs a register after the port in
the RTL. Between registers the top's least slacks are:

=====================================================  ========
Endpoint                                               Slack
=====================================================  ========
``u_resend.u_frame.header_sum[17]``                    +0.46
``u_processor.mark_number[15]``                        +0.61
``u_release.jump_target[15]``                          +0.66
``u_scatter.table_read_data[31]`` (page table read)    +0.67
=====================================================  ========

These leave little for the clock tree's skew and the routed wires.

The top's region is 2,507 um wide, and the rounding of the partitions and the top region to the grid
pitch leaves the die at 4.20:1. Both floorplan checks passed, and the placement's check of untimed
endpoints passed at both levels.

Not run: clock tree, routing and anything after them, hold, the fast corner, and the corridor's global
route (design review R11).
