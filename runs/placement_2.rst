Placement 2
===========

Both levels again from commit 7498677, with the constraint fixes of placement_1 and the RTL as it stood
then. We ran ``make port-place port-views top-place`` in a clean export of that commit.

========================  ===============  ===============
Figure                    sre_port         sre_top
========================  ===============  ===============
Cells after synthesis     18,575           57,298
Registers                 5,280            20,294
Placed cells              22,716           73,531
Cell area (um2)           520,288          1,891,156
Die (um)                  1458.24 x        8581.44 x
                          1580.04          1712.34
Utilization at placement  50.0%            40.0%
Setup WNS (ns)            +1.318           +0.467
Setup TNS (ns)            0.000            0.000
Scan chains               16 of 330        16 of 1,268 to
                                           1,269
Lockup latches            5                5
========================  ===============  ===============

The top's utilization counts its core less the partitions, so the corridor, the south band and the
channels are in it. The floorplan check passed at both levels.

Both levels meet the clock at placement. The top's longest paths are still those from
``u_release.walk_stream`` into ``u_resend.last_most`` and ``u_resend.state``, with 0.467 ns to spare
before the clock tree.

The top is far larger than the plan, which gave it about 15,000 cells of its own. It has 57,298 cells
with 20,294 registers, of which 8,576 are the block entries of ``u_release`` and 3,584 the per-stream
destination registers of ``u_resend``, and its cells take 1.77 mm2 with scan. The top region is 2,708 um
wide in place of about 850 um, and the die is 8581 x 1712 um, 5.0:1 in place of about 4:1. The partition, with 5,280 registers
in place of about 3,500, is 1458 x 1580 um in place of about 1370 x 1450 um.

Not run: clock tree, routing and anything after them, hold, the fast corner, and the corridor's global
route (design review R11).
