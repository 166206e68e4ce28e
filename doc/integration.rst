Integration notes
=================

Hessonite-SRE is handed to the chip as one hard block, ``sre_top``, which
holds four placed copies of the hardened partition ``sre_port`` and 18 SRAMs
of the IHP SG13G2 kit. It sits between the MAC cluster to the south and the
PCIe controller to the north. Its frozen outline is 7,103.04 um by
1,890.00 um (runs/rtl_freeze.rst), against the plan's estimate of about
6.4 mm by 1.6 mm. What the block does at its ports is in Interface.

Views
-----

``make handoff`` builds every view of both levels from a clean checkout and
gathers them in ``build/handoff/sre_top/`` and ``build/handoff/sre_port/``,
with a ``SHA256SUMS`` file. Nothing under the build folder is kept in the
repository. Each file is named after its level (``sre_top.gds`` and so on).

======================  ==============================================================
File                    Content
======================  ==============================================================
``.odb``, ``.def``      Routed database of the level
``.gds``                ``sre_top`` with the four partitions and all SRAMs merged in,
                        and ``sre_port`` alone
``.lef``                Abstract: outline, signal pins, TopMetal1 supply pins and
                        obstructions on Metal1 to TopMetal1
``_slow.lib``,          Timing view at slow (1.08 V, 125 C), typical (1.20 V, 25 C)
``_typ.lib``,           and fast (1.32 V, -40 C)
``_fast.lib``
``.v``                  Routed netlist, with the scan chains stitched
``_slow.spef``,         Parasitics at each corner
``_typical.spef``,
``_fast.spef``
``_func.sdc``,          Constraints of each mode, with the port budgets resolved to
``_shift.sdc``          numbers against the routed clock tree
``_pins.txt``           Pin order (section Pins)
======================  ==============================================================

Each Liberty view is written with its own corner alone loaded. With several
corners loaded, the fast view would carry the slow clock-to-output delay and
hide hold misses at the chip. The views are written from an SDC without its
driving cells, so that no arc counts a driver that the chip supplies. They
leave out the exceptions that name a ``-through`` or ``-to`` point, so they
can be tighter than the block on those paths. In a flat timing run, the partition's netlist and SPEF apply to each
of ``u_port0`` to ``u_port3`` through its instance path, ``g_port[0].u_port``
to ``g_port[3].u_port``.

Pins
----

The pin order of each level, ``sre_top_pins.txt`` and ``sre_port_pins.txt``,
is written from the routed database. It lists every signal pin by edge, with
its place along the edge from west to east or from south to north, its layer
and its centre in um. It is the reference for the chip's routing to the
block. The sides are as follows.

=====  ===========================================================  =====
Edge   Ports                                                        Count
=====  ===========================================================  =====
north  ``axi_*`` over the middle of the block, and ``core_clk``,    152
       ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``test_mode``
       and ``scan_en`` in the middle
south  ``mac0_*`` to ``mac3_*``, each under its own port's           361
       partition, ``resend_*`` under the middle, and ``scan_in``
       and ``scan_out`` under each level
west   ``ring_in_*``                                                9
east   ``ring_out_*``                                               9
=====  ===========================================================  =====

The block is placed R0, with the south edge towards the MACs. The views and
the pin order are written for R0. An orientation that flips north and south
would put the AXI4 master next to the MACs.

Clocks and resets
-----------------

=================  ============================================================
Port               What the chip must supply
=================  ============================================================
``core_clk``       103 MHz (9.708 ns) in ``func``, 25 MHz in ``shift``.
                   It must run while ``core_rst_n`` is low.
``ring_clk``       25 MHz, asynchronous to ``core_clk`` in ``func``. In
                   ``shift`` it is the same tester clock as ``core_clk``.
``core_rst_n``     Active low, asserted and released at any time, at least
``ring_rst_n``     4 cycles of its own clock long. At power-up
                   ``core_rst_n`` must stay low for at least 1,100
                   ``core_clk`` cycles, and the AXI4 interconnect and the
                   MAC's transmit path must take no transfer from the block
                   before then.
``test_mode``      0 in ``func``, 1 in ``shift``, static in each mode
``scan_en``        0 in ``func``, 1 during shift
=================  ============================================================

No port uses a divided clock, and the block needs no phase relation between
its two clocks in ``func``. Each level synchronizes both edges of each reset
in its own clock domain, so the chip needs no reset synchronizer of its own
for this block. The behaviour of a reset of one domain alone is in Interface,
section Clocks and resets. The clock insertion delay into the block is in its
Liberty views, and the chip's tree balances against it.

The clock report (``make clock-report``) gives these arrivals from each
clock pin of the block, on the routing_6 layouts with our extraction and
without derates, in ns. The partition's registers are counted from its own
clock pin.

============================================  ==============  ==============
Sinks                                         Slow            Fast
============================================  ==============  ==============
``core_clk``, top registers                   2.422 to 2.680  0.964 to 1.077
``core_clk``, partition clock pins            0.980 to 1.137  0.391 to 0.443
``core_clk``, partition registers             1.366 to 1.604  0.541 to 0.621
``ring_clk``, top registers                   1.535 to 1.646  0.624 to 0.688
``ring_clk``, partition clock pins            0.954 to 1.011  0.393 to 0.424
============================================  ==============  ==============

A partition register's arrival at the chip is its partition pin's arrival
plus the partition's own figure, so at slow the partitions' registers see
``core_clk`` from about 2.35 to 2.74 ns, against 2.42 to 2.68 ns at the top's
own registers.

The port budgets are counted from the mean clock arrival at the block's port
registers.

=================================  =========================================
Ports                              Input and output delay in ``func`` (ns)
=================================  =========================================
``mac*``                           3.9
``axi_*``                          4.9
``resend_*``                       4.4
``ring_in_*``, ``ring_out_*``      18
=================================  =========================================

Scan
----

========================================  ============================
Scan bits                                 Chains of
========================================  ============================
``scan_in[15:0]``, ``scan_out[15:0]``     ``sre_top``, its own flops
``scan_in[31:16]``, ``scan_out[31:16]``   ``u_port0``
``scan_in[47:32]``, ``scan_out[47:32]``   ``u_port1``
``scan_in[63:48]``, ``scan_out[63:48]``   ``u_port2``
``scan_in[79:64]``, ``scan_out[79:64]``   ``u_port3``
========================================  ============================

Each bit is one chain from ``scan_in`` to the ``scan_out`` of the same index.
Each level has 16 chains balanced to within one flop. In the routed layouts
of run routing_6 a partition's chains hold 343 or 344 flops and the top's own
chains 830 or 831, as the scan shift check traced them. The chains shift at
25 MHz with ``test_mode`` and ``scan_en`` at 1. ``core_clk`` and ``ring_clk``
must then come from one tester clock, in phase within half a period, because
the lockup latches hold data for half a cycle only.
The chip's decompressor drives all 80 inputs and its XOR compactor takes all
80 outputs.

In ``test_mode`` the reset synchronizers are bypassed, so the tester holds
``core_rst_n`` and ``ring_rst_n`` high during shift. Every SRAM then returns
the last data written to it from a register, so no unknown value reaches a
scan flop or the compactor. Where a chain passes from ``ring_clk`` flops to
``core_clk`` flops, a lockup latch holds the data for half a cycle.

Supply
------

The block has one supply, VDD, and one ground, VSS. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are joined to VDD and their ``VSS!`` to VSS inside the block.
The supply pins are vertical TopMetal1 straps over the whole outline, VDD and
VSS alternating at half the block's strap pitch. The partitions' straps lie on
the same pitch as the top's, so the pattern runs unbroken across the block.
Both nets are whole without TopMetal2, so the block's own LVS needs no metal
of the chip.

The chip's grid runs horizontal TopMetal2 straps over the block and drops
TopVia2 at every crossing with a TopMetal1 strap of the same net. The block
routes nothing on TopMetal2.

The requirements allow a static drop of 3% on each rail inside the block,
2.0% in a partition and 1.0% at the top, counted from the TopMetal1 pins as
if each were fed along its length. The drop in the chip's TopMetal2 grid, and
along a TopMetal1 strap between two TopMetal2 crossings, is the chip's share.
TopMetal1 has 0.021 ohm a square (the kit's technology LEF), so the chip's
TopMetal2 pitch sets that part of the drop.

Placement
---------

The block obstructs Metal1 to TopMetal1 over its whole outline, and the chip
places no cells and routes no wires on those layers inside it. TopMetal2 over
the block belongs to the chip's grid. We ask for a strip of 10 um free of
chip cells along each edge, so that the chip's wires reach every pin
straight. The width is an estimate, and the first route at the chip should
confirm it.

Rebanking cost
--------------

The kit's release withdrew ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, of which
each port's payload buffer used two. It now uses four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` of the same 16 KB. Sizes are from the
kit's LEF of each macro.

==============================  ==================  ============  =====  =============
Payload buffer of one port      Macro size (um)     Area (um2)    Count  Total (um2)
==============================  ==================  ============  =====  =============
Earlier plan, 1024x64           784.48 x 336.46     263,946.14    2      527,892.28
Rebanked, 512x64                784.48 x 191.34     150,102.40    4      600,409.61
Difference                                                               +72,517.33
==============================  ==================  ============  =====  =============

The macros of one port grow by 72,517 um2 (13.7%), and those of the four
ports by 290,069 um2, 0.29 mm2. At the partitions' 52% utilization the core
of each partition grows by 72,517 / 0.52 = 139,456 um2, and the four by
0.56 mm2, about 5% of a 6.4 mm by 1.6 mm die (estimate). With the SRAMs in
facing pairs around 60 um channels, the stack grows from
2 x 336.46 + 60 = 733 um to 4 x 191.34 + 2 x 60 = 885 um tall. The
kit's typical Liberty gives both buffers the same leakage, 4 x 396 nW against
2 x 792 nW.

The rebanking also adds logic, a 4:1 select in place of a 2:1 on the 64-bit
read data and two more 64-bit bank data registers. The layout area check
(``make layout-area``) measures both in the routed partition of run
routing_6. The read select is every cell in the fan-in of the 64 response
registers back to the bank registers and the forwarding register, so it
includes the forwarding mux, which the earlier plan had too.

===========================================  ======================================
Figure                                       Value
===========================================  ======================================
Bank data registers, four of 64 flops        256 flops, 17,650 um2, of which the
                                             rebanking added half, 8,825 um2
Read select, with the forwarding mux         403 cells, 3,614 um2
Cell area added, at most                     12,439 um2 a partition, 2.2% of its
                                             562,410 um2 of cells
Partition die                                1,323.84 x 1,757.70 um, 2,326,914 um2
Partition core                               2,261,911 um2, 51.41% used
Top die                                      7,103.04 x 1,890.00 um, 13,424,746 um2
===========================================  ======================================

The bound of 12,439 um2 counts the whole read select as new. The macros'
growth of 72,517 um2 a partition is therefore most of the rebanking's cost.

Fill and density
----------------

The block carries no metal or active fill. The kit's density rules, run on
the partition's GDS alone (``make density-port``, run density_1), find the
partition below every minimum but GatPoly.

=========  =========  ================
Layer      Density    Kit's bounds
=========  =========  ================
Activ      32.56%     35% to 55%
GatPoly    25.39%     at least 15%
Metal1     25.48%     35% to 60%
Metal2     13.73%     35% to 60%
Metal3     16.34%     35% to 60%
Metal4     16.58%     35% to 60%
Metal5     6.98%      35% to 60%
TopMetal1  11.78%     25% to 70%
=========  =========  ================

Because the block's abstract obstructs Metal1 to TopMetal1 over its whole
outline, a fill step of the chip that honours the abstract leaves these
layers unfilled. The chip's fill must therefore run over the block's GDS,
or the block must carry its own fill. Neither has been done. A run of the
same rules on the top was stopped after 3 h 16 min without a figure.
