Routing 3
=========

Both levels from synthesis to GDS, from a clean export of commit 8c74298 with
``make port-final port-views top-final``. It is the first run of the partition with its leader and
record queues (commit 463ef5c), which took it from 4,299 to 5,430 registers, and the first top routed
against views of a routed partition. Slack is on our own extraction, with 12% more wire capacitance at
slow and 12% less at fast, in the flow mode (function with the test controls free) and the shift mode.

Figures
-------

=====================================  =============  =============
Figure                                 sre_port       sre_top
=====================================  =============  =============
Setup WNS, slow, after the tree        +1.499         +0.250
Hold WNS, fast, after the tree         +0.055         +0.051
Setup WNS, slow, after global route    +0.681         +0.348
Setup WNS, slow, routed                +1.112         +0.153
Setup TNS, slow, routed                0.000          0.000
Hold WNS, fast, routed                 +0.069         +0.075
Hold WNS, slow, routed                 +0.252         +0.231
Hold WNS, shift, fast, routed          +0.069         +0.075
Overflow after global route            24 tracks      4 tracks
Router violations                      0              0
Antenna violations                     0              0
Cells (no fill)                        24,971         57,805
Cell area (um2)                        561,526        1,335,769
Antenna diodes                         10             919
=====================================  =============  =============

The overflow counts tracks over the adjusted capacity, on edges that all kept free tracks. Setup in shift
is over 15 ns at every corner.

Sign-off on the partition, ``--only slack,electrical,placement,routing,antenna``, passed all five checks
with +1.351 ns of setup and +0.065 ns of hold (``setup_slack_ns``, ``hold_slack_ns``) and 2,093 mm of
signal wire. The top was not run through sign-off.

Run times
---------

On eight threads, with other work on the machine.

===============================  =========  =========
Stage                            sre_port   sre_top
===============================  =========  =========
9_cts, tree and repair           32 s       75 s
10_grt, global route and repair  26 s       84 s
11_drt, detailed route, rounds   19 min 45  1 min 57
12_finish, fill and final views  8 s        21 s
GDS                              under 1 s  under 1 s
Timing views, three corners      14 s
===============================  =========  =========

The whole command took 27 minutes.

Clock trees
-----------

The partition's ``core_clk`` tree reaches 5,340 sinks in nine levels, with 1.47 to 1.57 ns of latency at
slow and 103 ps of skew by the builder. Its view gives 1.31 to 1.58 ns of insertion from the clock pin at
slow (``min_clock_tree_path`` and ``max_clock_tree_path`` at the smallest slew).

At the top the tree runs from the ``core_clk`` pin along the corridor to each partition's clock pin, four
or five buffers of eight and sixteen, and reaches those pins at 0.85 to 0.90 ns on extracted wires. With
the view's insertion the partitions' registers are clocked at about 2.43 to 2.48 ns, and the top's own
registers at 2.49 to 2.74 ns, so the top's registers come up to 0.3 ns later than the partitions'. Its
SRAMs are clocked at 2.44 and 2.46 ns.

The partition's detailed route
------------------------------

The first detailed route took 7 min 22 s and left setup at -0.199 ns. The three rounds of repair on
extracted wires routed 428, 139 and 60 nets again and brought it to +1.112 ns, and took the other
12 minutes. The cause is the one found in the second routing run: 243 nets now join the two SRAM pin
channels, where TopMetal1 is the only layer upright over the stack, and many take detours round it.
The picture shows them on Metal5 and TopMetal1 over the SRAMs. A region that keeps the 4:1 read select
and the read registers in the east column, as the plan has them, is the fix to try next.

ECO
---

``flow/eco.tcl`` was tried on the partition of the second routing run, with sign-off's own parasitics
from its last run there. Read in our session, they gave +1.514 ns of setup and +0.074 ns of hold, where
sign-off had reported +1.517 and +0.074. Three rounds of repair routed 43, 21 and 6 nets again, and the
ECO ended at +1.508 and +0.073 ns, with no router violation. No ECO is needed now.

Not run here: sign-off on the top, DRC and LVS of either GDS, and flat timing across the hierarchy.

.. image:: pictures/routing_3_sre_port.png
   :width: 300

.. image:: pictures/routing_3_sre_top.png
