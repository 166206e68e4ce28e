Sign-off of the partition, run 4
================================

A whole ``signoff run signoff/sre_port.toml --record`` on the partition as ``make port-final port-views``
rebuilt it from commit 309f5f0 on a new machine. The layout is that of routing_5: the same RTL, flow and
thread count gave the same slack, cell count and area to the last digit. The run took 21 minutes, DRC
20 of them.

Verdict: SIGNOFF PASS, 28 checks passed, and frozen, rebuilt, levels, goals, faults and record had
nothing to judge (the record was written by this run).

::

    PASS  slack        39 of 39 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 404 s
    PASS  drc          3 of 3 items passed, 1233 s
    SIGNOFF PASS sre_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

===========  ==============================================================
Check        Figure
===========  ==============================================================
slack        setup +1.144 ns (func, slow), hold +0.055 ns (func and shift, fast)
clocks       core_clk latency 1.522 ns at slow, 0.628 ns at fast; ring_clk 0.778 ns at slow;
             skew 0.255 ns, port skew 0.068 ns, clock slew 58 ps
crossings    90 crossings, each by its listed scheme
bench        ten runs, line rate 100.00%, read latency 6 cycles
gatesim      20 of 20, synthesized and final netlists
coverage     98.0% of lines, 97.2% of branches
rtl, equiv   5 of 16,767 compare points rest on 20,000 random cycles
mutants      26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic (95%, bar 70%)
drc, lvs     the kit's main and extra rules, no marker; density was not checked
routing      0 router violations, 1.87 m of signal wire, 217,933 vias
ir, power    0.033% static drop (0.398 mV) at 11.51 mW
utilization  51.25% of the core, 24,809 placed cells
===========  ==============================================================

The four surviving mutants are the same as in signoff_port_3: two in the write buffer's bank-busy
compare, the lookup's select state and the second entry's gate in the write buffer, and in control logic
the bank read of the write buffer's first entry. They are above the bars, and no test kills them yet.

The static drop is read with the supply fed over all 117 TopMetal1 pin shapes, as the partition is fed
at the top. The part that the top's grid adds is in the top's run, signoff_top_1.
