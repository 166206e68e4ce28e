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

Survivor 93, equivalent where the port reads it
-----------------------------------------------

The mutant inverts the enable of ``gvsp_length_ok`` in port 2's parser, so that the register loads in
every cycle but the one in which ``accumulated`` is high. Sign-off's own bounded check, from a start of
all zeros, had ended undecided. The verdict reads the register only while ``folded`` is high, two cycles
after ``accumulated``, and ``udp_length`` cannot change in between, since it loads from beat 9 and the
beat counter returns to 0 at each last beat. Our first argument stopped there and held that no output
could tell the mutant apart. That is not so at the parser's own pins. ``drop_cause`` loads the verdict's
cause in every cycle, whether ``drop_valid`` is high or not, and the mutant's ``gvsp_length_ok`` follows
``udp_length`` within a frame. The port reads ``parser_event_cause`` only in the ring node's counter
steps, together with ``parser_event_valid``. We took that from the RTL and did not prove it with a tool.
The parser has no parameters, so the four copies are alike.

We built a miter of the parser and a copy with this one enable inverted (``checks/parser_miter.sv``,
with the copy written at build time by ``checks/parser_mutant.py``). Both copies start in reset, and
every register without a reset starts at any value, the same in both. We ran it with SymbiYosys v0.68
and Yices 2.7.0, one core for each engine.

===============  ====================================  ==============  =================================  ====
Run              Compared                              Mode, depth     Result                             Time
===============  ====================================  ==============  =================================  ====
``every_cycle``  every output in every cycle           BMC, 20         counterexample at ``drop_cause``,  64 s
                                                                       step 17
``proof``        ``drop_cause`` under ``drop_valid``,  k-induction, 8  proved by k-induction              31 s
                 every other output in every cycle
``proof``        the same                              k-induction, 1  proved by k-induction              12 s
===============  ====================================  ==============  =================================  ====

In the counterexample the start state holds an accepted frame's checks and ``udp_length`` 30. The next
frame's beat 9 loads ``udp_length`` 20, the mutant's ``gvsp_length_ok`` falls a cycle later, and at
step 17 ``drop_cause`` reads 6 (GVSP) in the mutant against 0 in the design, with ``drop_valid`` low in
both. The equivalence checker found the same difference on its own, at ``drop_cause[1]`` after
2 min 23 s. With ``drop_cause`` read only under ``drop_valid`` it gave no answer within its 600 s
budget, so the proof was made by induction instead (Tools, section Equivalence).

``make mutant-93-proof`` runs the proof. It needs these invariants, each of them proved as an assertion
in the same run:

- every register of the two copies but ``gvsp_length_ok`` and ``drop_cause`` is equal;
- ``beat_index`` is at most 0, 1, 2, 3 and 4 while ``sum_last``, ``add_last``, ``accumulated``,
  ``length_checked`` and ``folded`` are high;
- the mutant's ``gvsp_length_ok`` equals ``udp_length >= 28`` while ``accumulated`` is high, and both
  copies' do while ``length_checked`` or ``folded`` is high.

With these the induction step holds at depth 1. The make target runs depth 8 so that its base case
covers the first eight cycles after reset, where the refusal below fails.

The refusals (``make test-mutant-93-proof-fails``, 6 min 23 s together) must end with a counterexample
and a nonzero exit. We first tried the enable stuck at 1 as the bad input, but the same proof passes it
(44 s), for the same reason, so the refusal uses a ``gvsp_length_ok`` that never loads.

==============================  ====================  ==============================================  =====
Mutant                          Run                   Counterexample                                  Time
==============================  ====================  ==============================================  =====
``gvsp_length_ok`` never loads  ``proof``             invariant on the mutant at ``accumulated``,     45 s
                                                      step 7
``gvsp_length_ok`` never loads  ``outputs``, BMC, 24  ``outputs_equal`` at step 20, ``record_valid``  272 s
                                                      high in the mutant only, for a frame with
                                                      ``udp_length`` 12
mutant 93                       ``every_cycle``       ``drop_cause_equal`` at step 17                 64 s
==============================  ====================  ==============================================  =====

The proof runs in CI and in ``make signoff``. The refusals run only in ``make signoff``, since they take
over six minutes. Sign-off does not see this proof, so mutant 93 stays a survivor in its count. The
proof covers the parser at the committed ``STREAMS_PER_PORT`` of 4. The enable of ``udp_length_ok``
was not tried, because the invariants are written for ``gvsp_length_ok``.

Survivor 101, not killed by the sign-off bench
----------------------------------------------

The mutant holds bit 24 of an event counter's increment at 0, which shows only after 2^24 events. The
bench's runs stay far below that, and sign-off asks for runs under 40 s together. A bench of our own,
``make counter-carry`` (checks/counter_carry_tb.sv), raises every event input of the ring node for
2^24 + 37 core cycles and requires each of the nine counters to read 01000025. It passes in 0.3 s in
the simulator. Its refusal (``make test-counter-carry-fails``) applies this mutant to a copy of the ring
node, where every counter reads 00000025. Both run in CI. Sign-off does not see this bench, so mutant
101 stays a survivor in its count.
