Mutants of the partition, run 1
===============================

The partition's whole sign-off run signoff_port_4 left five mutants alive, above both bars. We looked at
each against the RTL and the bench, added one bench run and reran
``signoff run signoff/sre_port.toml --only lock,design,bench,coverage,mutants`` with it.

=======================  =================  =================
Figure                   signoff_port_4     with release_race
=======================  =================  =================
Mutants caught, all      26 of 30 (86.7%)   27 of 30 (90.0%)
Control logic            19 of 20 (95%)     19 of 20 (95%)
Bench runs               10                 11
Coverage, lines          98.0%              98.0%
Coverage, branches       97.2%              97.2%
=======================  =================  =================

The top's bench (``--only lock,design,bench,coverage`` on ``signoff/sre_top.toml``) passes its eleven
runs too.

Survivor 16, killed
-------------------

The mutant loads the lookup's ``current_match`` in every state but SELECT. A payload packet whose
block is released by the top while the lookup is between SELECT and DECIDE is then judged with a compare
from before the release. The partition passes it, and the top counts it NOT_OPEN, where the design drops
it at the partition as DROP_NOT_OPEN. The totals of both look alike, since a release in flight also gives
NOT_OPEN at the top, so no earlier run told them apart.

The new run ``release_race`` sends a one-packet block on port 0 and then a copy of its packet at a chosen
cycle, with each trial a fixed time after the previous release so that the timing repeats to the cycle.
It finds by bisection where the drop moves into the partition and then sweeps every cycle from six below
to three above. After each trial exactly one of DROP_NOT_OPEN, the top's NOT_OPEN and DUPLICATES must
have moved by one, the outcome must move monotonically with the copy's lead over the completion record,
and two copies one cycle apart must fall on both sides of the partition's drop. On the RTL the boundary
lies between a lead of 10 cycles (NOT_OPEN at the top) and 9 (dropped at the partition). With the
mutant applied by hand to a scratch copy of the RTL, the run fails with "a copy 7 cycles ahead of the
completion record has rank 2, one 6 cycles ahead rank 1". The run takes 2.3 s.

Survivors 2, 14, 23 and 95, not killed
--------------------------------------

All four sit in the payload buffer's write entries, and we argue that none changes what the partition
does where it stands. The argument rests on two properties of its neighbours, and was reasoned from the
RTL, not proved by a tool.

- The top never reads one bank in two consecutive cycles. Its read address is the token's page and a
  beat index that rises by one each read, so banks run 0, 1, 2, 3 within a packet, and the scatter engine
  asserts at least two idle cycles between packets.
- The parser never writes one bank in two consecutive cycles. Back-to-back writes happen only where a word
  completes and the tail flush follows it, and those are consecutive words (word 63 in bank 3 is followed
  by word 0 in bank 0).

So a write waits in entry 0 only when a read takes its bank, and entry 0 drains in the next cycle, when
the read has moved to another bank. Entry 1 is never loaded. Mutant 23 (entry 1 never valid) and mutant 95
(entry 0 blind to a read of its bank) therefore change nothing, and mutant 14 (entry 0 busy on bank B xor
2) would matter only if the next write went to bank B or B+2, while it goes to B+1. Mutant 2 sends every
write through the entries and delays it by one or two cycles. No write is lost, every read returns the
same word, and the top reads a packet only after its descriptor, many cycles after the last write.

At the partition's own pins, where nothing stops two reads of one bank in consecutive cycles, the four
are not equivalent, so only a test that drives those pins directly could kill them, and the bench tests
the partition where it stands in the top. They stay listed as survivors.
