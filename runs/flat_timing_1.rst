Flat timing, run 1
==================

The first timing of ``sre_top`` flat, with the partition's routed netlist and parasitics in each of the
four copies ``g_port[0].u_port`` to ``g_port[3].u_port`` in place of its Liberty view. It ran with
``make flat-timing`` on the layouts of run routing_4 (commit 5f866a5). Parasitics are our own extraction, with 12% more
wire capacitance at slow and 12% less at fast. Each mode and corner took about 24 s on two threads, and
the four took 1 min 36 s.

Results
-------

Slack in ns. A ring hop is a ``ring_clk`` path from one ring stop's output register to the next stop's
input register (or to the ``ring_out`` port, against its 18 ns budget). The corridor paths are those
through the buffer read, descriptor, page and release pins of the partitions.

=====================  ===========  ===========  ============  ============
Figure                 func, slow   func, fast   shift, slow   shift, fast
=====================  ===========  ===========  ============  ============
Setup                  +0.422       +3.062       +15.970       +18.400
Hold                   +0.158       +0.071       +0.158        +0.066
Ring hop setup         +18.590      +20.620      +18.590       +20.620
Ring hop hold          +1.074       +0.363       +1.074        +0.363
Corridor setup         +1.801       +6.780       +32.090       +37.070
Corridor hold          +0.727       +0.217       +0.727        +0.217
Partition hold, flat   +0.230       +0.084       +0.216        +0.066
Partition hold, alone  +0.230       +0.084       +0.230        +0.084
=====================  ===========  ===========  ============  ============

Every mode and corner passes. The worst setup path is the page table's read into
``u_scatter.table_read_data``, inside the top.

Ring hops
  Between two partitions the hop has 33.90 ns of setup slack at slow
  (``g_port[0].u_port`` to ``g_port[1].u_port``) and 34.48 ns
  (``g_port[2].u_port`` to ``g_port[3].u_port``). The hop from
  ``g_port[1].u_port`` into the top's ring node has 36.96 ns, and from the
  node to ``g_port[2].u_port`` 36.30 ns. The partition-to-partition failure
  that the design review found for unregistered ring pins is therefore gone.
  The least hold on a hop is 0.363 ns at fast, from the top's ``ring_in``
  register into ``g_port[0].u_port``.

Corridor
  The worst corridor path at slow runs from ``g_port[0].u_port``'s
  ``u_buffer.rd_rsp_valid`` register to ``u_scatter.response_data[14]``, with
  1.801 ns, and the next from ``g_port[3].u_port`` with 1.877 ns. These are the
  two far partitions, as the plan expects. The least corridor hold is
  0.217 ns at fast, from ``u_scatter.rd_req_valid[1]`` into
  ``g_port[1].u_port``.

Hold inside the partitions
  In ``func`` every copy has the same hold between its own registers flat as
  the partition alone. In ``shift`` ``g_port[1].u_port`` has 18 ps less at
  fast (0.066 against 0.084 ns) on the ring node's crossing from
  ``frame[32]`` (``ring_clk``) to ``access_address[0]`` (``core_clk``).
  ``shift`` times that crossing. Flat, the top's trees bring ``ring_clk`` to
  that copy's clock pin at 0.344 ns and ``core_clk`` at 0.413 ns, where the
  partition alone sees both pins driven alike.

Earlier layouts and sign-off's extraction
------------------------------------------

The same check on the routing_3 layouts (commit 8c74298) gave +0.433 ns of
setup at slow and +0.065 ns of hold at fast on our extraction. On sign-off's
own extraction of the same layouts it gave +0.503 and +0.037 ns. The top's
sign-off timing of that layout, with the partition's Liberty view, reported
+0.503 and +0.064 ns. Setup agrees. Hold flat is worse on the top's AXI4
input paths (``axi_awready`` to ``u_scatter.u_sequencer``), because the port
budgets count from the mean clock arrival, and flat that mean takes in the
partitions' registers, which are clocked up to 0.3 ns before the top's.

Bad input
---------

``make test-flat-timing-corner`` gives a slow session the partition's fast
SPEF. The check stops before any timing with the line
``flat timing func_slow: FAIL before timing, ... has a capacitance unit of
0.88 PF, where the slow corner has 1.12`` and exit 1, as it must. A top netlist
without ``g_port[3].u_port``, a partition netlist with an unknown cell, a
partition SPEF without five nets (20 unannotated nets flat), a missing file
and the partition's SPEF in the top's place each stopped the check too, by
hand.

Not run: the typical corner, and the flow's ``flow`` mode.
