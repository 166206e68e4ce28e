Sign-off of the partition, run 2
================================

A whole ``signoff run signoff/sre_port.toml --record`` on the partition of routing_4 (commit 5f866a5),
with the configuration of commit 686f91b. It took 30 minutes, most of it in DRC.

Verdict: SIGNOFF FAIL, 25 checks passed, 3 failed, mutants open.

===========  ========  ==============================================================
Check        Result    Figure or cause
===========  ========  ==============================================================
slack        pass      setup +1.457 ns, hold +0.073 ns, every mode and corner
clocks       pass      latency 1.452 ns, skew 0.236 ns, port skew 0.080 ns
structure    pass      the six lockup latches allowed
gatesim      pass      20 of 20, synthesized and final netlists
coverage     pass      98.0% of lines, 96.6% of branches
drc, lvs     pass      the kit's main and extra rules, no marker
ir           pass      0.031% static drop at 11.56 mW
crossings    fail      the ring reset synchronizer's first stage fed the lockup latch
                       ``scan_lockup_15`` as well as its second stage
bench        fail      the pending rows of the duplicates and errors runs, which now pass
record       fail      the pending row of the record, which this run wrote
mutants      open      21 of 30 (70%, bar 85%), 18 of 20 in control logic
===========  ========  ==============================================================

The scan stitch was changed so that a first stage feeds only its second stage (routing_5).
