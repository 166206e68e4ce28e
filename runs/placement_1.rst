Placement 1
===========

The first synthesis and placement of both levels, from commit 8e37fd5, with the full RTL of each level.
We ran ``make port-place port-views top-place`` in a clean export of that commit.

Synthesis gave the partition 18,196 cells with 5,303 registers (402,712 um2 of cells besides the four
SRAMs), and the top 57,093 cells with 20,294 registers of its own. The partition's outline came out at
1458.24 x 1580.04 um, planned at 51.9% with the scan flip-flops and 15% for the tree and repair.

The partition met the clock at placement with 1.529 ns to spare, and the floorplan check passed. The top
missed by 0.609 ns (TNS -11.124 ns) on three groups of paths:

=========================================================  ========  ==========================================
Path                                                       Slack     Cause
=========================================================  ========  ==========================================
``core_rst_n`` to ``g_port[0].u_port``                     -0.609    the reset bound of half a core period
                                                                     left nothing for the 4 mm route from the
                                                                     north pin to u_port0 at the top
``test_mode`` to ``g_port[3].u_port``                      -0.523    the flow's 2.0 ns budget on a control
                                                                     that holds still in every sign-off mode
``u_release.walk_stream[3]`` to ``u_resend.last_most[*]``  -0.546    logic: a 32-way select of the walked
                                                                     stream's fields, then comparisons and
                                                                     the resend state update in one cycle
=========================================================  ========  ==========================================

The first two were constraint faults. At the top the reset bound is now one core period, of which the
partition keeps half from its own pin, and in the flow the test controls are timed from the clock edge
(commit 7498677). The third is in the RTL: in the select the path passes a ``sg13g2_nand4_1`` of 1.1 ns on
a 60 fF load, and the logic after it takes over 4 ns more. It met in the next synthesis (placement_2)
with 0.467 ns to spare, but it stays the top's longest path, and a register after the stream select would
give it room for the clock tree.
