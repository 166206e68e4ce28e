Sign-off of the partition, run 3
================================

A whole ``signoff run signoff/sre_port.toml --record`` on the partition of routing_5 (commit e79e80a),
with the bench and configuration of commit 2136592. It took 30 minutes, DRC 29 of them.

Verdict: SIGNOFF FAIL. 27 checks passed, and mutants failed only because its pending row had nothing
left to excuse.

===========  ========  ==============================================================
Check        Result    Figure or cause
===========  ========  ==============================================================
slack        pass      setup +1.144 ns, hold +0.055 ns, every mode and corner
clocks       pass      latency 1.522 ns, skew 0.255 ns, port skew 0.068 ns
structure    pass      the six lockup latches allowed
crossings    pass      90 crossings, each by its listed scheme
bench        pass      ten runs, line rate 100.00%, read latency 6 cycles
gatesim      pass      20 of 20, synthesized and final netlists
coverage     pass      98.0% of lines, 96.6% of branches
rtl, equiv   pass      5 of 16,767 compare points rest on 20,000 random cycles
drc, lvs     pass      the kit's main and extra rules, no marker
routing      pass      0 router violations, 1.87 m of signal wire
ir, power    pass      0.033% static drop at 11.51 mW
mutants      fail      26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic (bar 70%)
                       passed, but the pending row for mutants was still listed
===========  ========  ==============================================================

The surviving mutants are the write buffer's bank-busy compare (two), the lookup's select state, an
entry gate of the write buffer and, in control logic, the bank read of the write buffer's first entry.
The next whole run, without the row, is signoff_port_4.
