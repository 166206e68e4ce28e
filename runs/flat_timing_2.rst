Flat timing, run 2
==================

``sre_top`` timed flat on sign-off's own netlists and parasitics of the routing_5 layouts: the top's
``layout/final.v`` and ``parasitics/CORNER.spef`` from the run signoff_top_1, the partition's from
signoff_port_4, read with ``-path`` into each of ``g_port[0].u_port`` to ``g_port[3].u_port``. It ran
with ``make flat-timing FLAT_TOP_RUN=... FLAT_PORT_RUN=...`` and took 53 s for the four modes and corners.

Slack in ns. Ring hops and corridor paths are defined as in flat timing run 1.

=====================  ===========  ===========  ============  ============
Figure                 func, slow   func, fast   shift, slow   shift, fast
=====================  ===========  ===========  ============  ============
Setup                  +0.143       +2.785       +17.280       +18.860
Hold                   +0.238       +0.071       +0.120        +0.028
Ring hop setup         +18.220      +20.460      +18.220       +20.460
Ring hop hold          +1.179       +0.393       +1.179        +0.393
Corridor setup         +0.469       +6.296       +30.760       +36.590
Corridor hold          +0.932       +0.283       +0.932        +0.283
Partition hold, flat   +0.238       +0.079       +0.120        +0.028
Partition hold, alone  +0.238       +0.079       +0.238        +0.079
=====================  ===========  ===========  ============  ============

Every mode and corner passes. The worst setup path at slow is the AXI4 input ``axi_wready`` into
``u_scatter.u_sequencer.axi_wdata[27]``, inside the top. The worst corridor path runs from
``g_port[0].u_port``'s ``u_buffer.rd_rsp_valid`` register to ``u_scatter.response_data[63]``.

The least hold, +0.028 ns in ``shift`` at fast, is the ring node's crossing inside ``g_port[2].u_port``
from ``u_ring_node.u_ring_stop.frame[46]`` (``ring_clk``) to ``access_address[14]`` (``core_clk``),
which ``shift`` times because both clocks come from one tester clock. The partition alone has +0.079 ns
on this check. Flat, the top's trees bring ``ring_clk`` to that copy's pin at 0.411 ns and ``core_clk`` at
0.481 ns (our extraction at the fast corner), the widest gap of the four copies, so the crossing loses
most of that difference. The margin is thin and is
listed as a weakness. The ring hops have at least 18.22 ns of setup and 0.393 ns of hold, so the
partition-to-partition failure that the design review found for unregistered ring pins does not occur.

On our own extraction of the same layouts (routing_5), the check gave +0.114 ns of setup at slow,
+0.083 ns of hold at fast and +0.038 ns of hold in ``shift`` at fast.
