Routing 2
=========

The routed partition against sign-off's slack, electrical, placement, routing and antenna checks, from
a clean export of commit 4efb465. Each run below is one sign-off run on a new route, after these changes:

1. none, the flow as it landed in 4efb465;
2. the shift mode timed in the flow beside the flow mode, slew and load 20% in hand before routing;
3. repair on extracted wires after the route, with the wire capacitance scaled per corner;
4. no global route in the strip beside the SRAM stack, adjustments of 0.3 on Metal2, 0.1 on Metal4 and
   none on the horizontal layers, half of each slew limit in hand, no wire over 1 mm without a buffer;
5. up to three rounds of repair on extracted wires.

Placement, routing and antenna passed every time.

===  ===========  ==========  =======================================================================
Run  Setup (ns)   Hold (ns)   What failed
===  ===========  ==========  =======================================================================
1    +1.585       -0.477      hold in shift at all corners, 51 ends; load of one data register,
                              333 fF of 300
2    +1.614       +0.060      slew at one SRAM address pin, 0.628 ns of 0.595; load of two data
                              registers, 326 fF
3    +1.609       +0.088      the same slew
4    +1.463       +0.073      slew at 7 pins, up to 3.26 ns of 2.51; load of two registers, up to
                              487 fF
5    +1.517       +0.074      nothing
===  ===========  ==========  =======================================================================

Hold in shift
-------------

Sign-off times the scan shift mode, where ``ring_clk`` and ``core_clk`` come from one tester clock. The
flow's own constraints false-path hold between the two clocks, as in function, so no repair saw these
paths, and the ring tree (0.57 ns) reached its registers 1 ns before the core tree (1.57 ns):

::

   Startpoint: u_ring_node.u_ring_stop.request_toggle$_DFFE_PP0P_ (ring_clk)
   Endpoint: u_ring_node.u_ring_stop.u_request_sync.first_stage$_DFF_PP0_ (core_clk)
                                        0.9101   data arrival time
                                        1.3875   data required time
                                       -0.4774   slack (VIOLATED)

The stages from the tree on now load the shift mode beside the flow mode, at both corners, and repair
hold in all four scenes.

Slew and load
-------------

Every failing net ran between the two SRAM pin channels or to an SRAM of the other pair. The partition
has 203 nets with pins in both channels. Over the SRAMs only TopMetal1 runs upright, about 95 tracks
across the stack, so the global route sent the rest round the stack through the east column, and where
a channel's mouth was full, round the north edge of the die: ``net7311`` took 2.4 mm for a distance of
440 um. The detailed router could not use what the global route had planned in the 10 um strip west of
the stack either, and took such nets the long way round.

Sign-off reads the wires with 12% more capacitance at slow than the extraction's nominal, and its slew at
the end of a long route is about twice our timer's (0.63 ns against 0.34 ns at
``u_buffer.g_bank[1].u_sram.u_macro/A_ADDR[0]``). The flow now scales the extracted capacitance per
corner, keeps half of each slew limit in hand and 5% of each load limit after routing, and leaves the
strip out of the global route. Nets that a repair routes again can take new detours, so repair on the
extracted wires runs in up to three rounds. In the last run they touched 359, 81 and 30 nets.

The detours come from the placement: the 4:1 read select stands in the upper channel, so the read data of
banks 2 and 3 cross the stack, while the Hessonite-SRE plan (Floorplan) puts the read registers that the
select feeds in the east column. A region for the select and the read registers there would take most of
the 203 nets off the stack.

Not run here: the remaining sign-off checks, the top.
