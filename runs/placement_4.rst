Placement 4
===========

Both levels at ``STREAMS_PER_PORT`` = 4, from commit 1705e68, in a clean
export with ``make port-place port-views top-place``. Flow, constraints and
RTL equal those of placement_3 apart from the stream count.

========================  ===============  ===============  ===============  ===============
Figure                    sre_port (3)     sre_port (4)     sre_top (3)      sre_top (4)
========================  ===============  ===============  ===============  ===============
Cells after synthesis     18,094           15,465           57,319           40,148
Registers                 5,284            4,299            20,294           12,768
Placed cells              22,509           19,061           72,965           49,980
Cell area (um2)           517,810          426,282          1,886,903        1,218,273
Utilization               50.1%            50.2%            39.9%            38.0%
Setup WNS (ns)            +0.699           +0.839           -0.026           -0.290
Setup TNS (ns)            0.000            0.000            -0.026           -0.290
========================  ===============  ===============  ===============  ===============

All placed cells of the design come to 4 x 19,061 + 49,980 = 126,224,
against about 79,000 in the plan. The difference is the top's register
state, described in the streams per port record.

The top's one violation is not a register path. It runs from the input
``test_mode`` into the partition's ``test_mode`` pin, whose timing view
carries 5.57 ns of setup for the reset bypass inside the partition:

::

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: g_port[0].u_port (rising edge-triggered flip-flop clocked by core_clk)
                                     4.128   data arrival time
                           -5.571    3.837   library setup time
                                    -0.290   slack (VIOLATED)

The flow times the test controls as free inputs so that one placement
serves both modes. Sign-off holds ``test_mode`` constant in each mode, where
this path does not exist. We keep it in the flow's report as a reminder that
the buffer tree on ``test_mode`` is long (4.1 ns to the far partitions).
Between registers the top's least setup slack is +0.87 ns, and the
partition's is +0.84 ns.

Both floorplan checks passed: the partition at 50.2% utilization with 16
chains of 268 or 269 flops and three lockup latches, the top with 16 chains
of 798 flops.

.. image:: pictures/placement_4_sre_port.png
   :width: 300

.. image:: pictures/placement_4_sre_top.png

Not run: clock tree, routing, hold after the tree, the fast corner, and the
corridor's global route.
