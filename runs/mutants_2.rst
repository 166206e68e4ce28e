Mutants of the top, run 2
=========================

The top's whole sign-off run signoff_top_2 left three mutants alive, above both bars. We added one bench
run and one bench of our own, and reran
``signoff run signoff/sre_top.toml --only lock,design,bench,coverage,mutants`` at commit 8ab91b9
(folder top_mutants, 312 s for the mutants).

=======================  =================  =================
Figure                   signoff_top_2      top_mutants
=======================  =================  =================
Mutants caught, all      29 of 30 (96.7%)   30 of 30 (100%)
Control logic            18 of 20 (90%)     18 of 20 (90%)
Bench runs               11                 12
=======================  =================  =================

The draw is the same in both runs, since the RTL did not change.

Survivor 29, killed
-------------------

The mutant inverts bit 31 of the page table's test-data register where the read mux selects it. No run
raised ``test_mode``, so nothing read a memory through that path. The new run ``test_mode`` writes six
patterns to the page table over the ring, raises ``test_mode`` with ``scan_en`` low, and then writes each
pattern to one entry and reads another, which must give the word just written. With ``test_mode`` low
again every entry must read what was stored, since the macro takes every write in both modes. With the
mutant applied by hand to a scratch copy of the RTL the run fails with "test mode: page table entry 0
reads 00000001, expected the last write 80000001". The run takes 0.2 s. Sign-off's run names it as the
run that caught mutant 29.

Survivor 93, not killed
-----------------------

The mutant inverts the enable of ``gvsp_length_ok`` in port 2's parser, so that the register loads in
every cycle but the one in which ``accumulated`` is high. We argue that no input sequence can tell it
apart. This was reasoned from the RTL, not proved by a tool; sign-off's own proof left it undecided.

- ``gvsp_length_ok`` is read only in the verdict. The parser acts on the verdict (a record, a counted
  drop or freed pages) only while ``folded`` is high, and ``folded`` is ``accumulated`` two cycles later.
- ``accumulated`` is high in the third cycle after a frame's last beat. The design samples
  ``udp_length`` at the end of that cycle, and the mutant at the end of the next one.
- ``udp_length`` loads only from beat 9 of a frame. The beat counter returns to 0 at each frame's last
  beat, so the next frame's beat 9 is taken in the tenth cycle after it at the earliest.

So the two samples always see the same ``udp_length``. The same mutant in the other ports is not in this
draw.

Survivor 101, not killed by the sign-off bench
----------------------------------------------

The mutant holds bit 24 of an event counter's increment at 0, which shows only after 2^24 events. The
bench's runs stay far below that, and sign-off asks for runs under 40 s together. A bench of our own,
``make counter-carry`` (checks/counter_carry_tb.sv), raises every event input of the ring node for
2^24 + 37 core cycles and requires each of the nine counters to read 01000025. It passes in 0.3 s in
the simulator. Its refusal (``make test-counter-carry-fails``) applies this mutant to a copy of the ring
node, where every counter reads 00000025. Both run in CI. Sign-off does not see this bench, so mutant
101 stays a survivor in its count.
