Sign-off of the top, run 6
==========================

The layouts were those of signoff_top_4 and signoff_top_5, still in the build folder, with the
partition's SIGNOFF PASS of signoff_port_5 beside them, and later of signoff_port_6 and 7. No file under ``rtl/``, ``flow/`` or
``constraints/`` had changed since, apart from the hand-off views of handoff_1, which left every file
that sign-off reads byte for byte as it was. Each run below has its own ``--out`` folder.

Levels alone
------------

Until now the levels check had only been started in the same runs as LVS, and never reached.
``signoff run signoff/sre_top.toml --only levels --out build/signoff/top_levels``:

::

    PASS  levels       1 of 1 items passed, 18 s
            note: nothing fails under the pending row sre_top:levels in signoff 1.6d: remove the row if its fault is mended

Its one item reads "build/signoff/sre_port/report.json says PASS". The pending row sre_top:levels went
in aed7558, and ``make partition-levels`` no longer stands in for it.

Every check but DRC and LVS
---------------------------

``--only`` with every check of the top except ``drc``, ``lvs`` and ``record``, with ``--record``
(top_groups, from 4dbeffa), started beside the LVS run below:

::

    FAIL  gatesim      22 of 24 items passed, 389 s
            fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at core
            cycle 6022 (58467100): no ring response to the access of 0006 at hop 2
            fail final/test=test_mode: (the same)
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  routing      6 of 6 items passed, 784 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sre_top (not signed off): 27 passed; failed: gatesim; not applicable: frozen, rebuilt,
    faults, record; not run: drc, lvs

The whole set took 13 minutes. In signoff_top_2 the same checks took up to 3 h 14 min because they ran
beside DRC and LVS, whose reading of the layout held one core and up to 42 GB. The figures are those of
signoff_top_1 (setup +0.056 ns, hold +0.071 ns, 70.10 mW), and they now stand in runs/signoff.csv
(84f7277).

The test_mode failure
---------------------

The bench run ``test_mode`` was added after signoff_top_2 (2c60539), so this is its first gate
simulation by sign-off. It writes the page table over the ring, raises ``test_mode`` with both resets
released, and reads back. In sign-off's simulation of both netlists the top's ring node answers
nothing once ``test_mode`` is high, and then status 1 (core reset) to every access:

::

    ERROR at core cycle 6022 (58467100): no ring response to the access of 0006 at hop 2
    ERROR at core cycle 6102 (59247100): ring response of type 1 for 0007 with data 80000001, to a write of 0007 with 80000001
    ERROR at core cycle 6259 (60767100): test mode: page table entry 0 reads 00000000, expected the last write 80000001

Status 1 comes from the core side of the ring stop while its reset is low. That reset is one mux in the
synthesized netlist (``_38299_``, ``test_mode ? core_rst_n : core_run``), and all three of its inputs are
1 when ``test_mode`` rises. We rebuilt the command's own simulation of the synthesized netlist from its
logged commands in a scratch folder, with one display of the mux's output and inputs added:

::

    DBG 18127000 mux=1 tm=1 rst=1 n4=1 n6=1 run=1
    DBG 18127000 mux=0 tm=1 rst=1 n4=1 n6=1 run=1
    DBG 75967000 mux=0 tm=0 rst=1 n4=1 n6=0 run=1

The output falls to 0 while every input reads 1 and stays there for 58 us, against the one assignment
that drives it. The same bench run in the simulator, four-state from X with the kit's cell models and the
partitions as RTL, passes on both netlists, and a copy of the synthesized netlist with ``test_mode`` held
at 0 inside fails it:

::

    gate bench synth  test_mode      BENCH PASS
    gate bench final  test_mode      BENCH PASS
    gate bench of a netlist with test_mode stuck at 0: refused, as it must

The same netlist in Verilator with the kit's own cell models fails elsewhere and earlier, from core cycle
153 at a random start and from cycle 4201 with registers at zero, so that attempt decides nothing. We therefore read the failure as one of sign-off's gate
simulation, list it as a 'tool:' row, and let ``make gate-bench`` stand in.

With the row in place
---------------------

The same checks with ``record`` added and without ``--record`` (top_groups2, from 84f7277):

::

    OPEN  gatesim      22 of 24 items passed, 401 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PARTIAL sre_top (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt,
    faults; not run: drc, lvs

The record check passes, so its pending row went in b49c653.

==========================  ===========================  ==========================
Top's checks                Before (signoff_top_2 to 5)  After (this run)
==========================  ===========================  ==========================
Passed by sign-off          25, and DRC alone            28, and DRC alone
Levels                      no verdict                   PASS
Record                      no figures                   PASS, 16 figures
Gate simulation             22 of 22                     22 of 24, test_mode open
LVS                         no verdict                   no verdict
==========================  ===========================  ==========================

Entering test mode under reset
------------------------------

The run raised ``test_mode`` with both resets released, which no chip test sequence needs, and in silicon
a reset bypass mux could glitch on such an edge. So a run ``test_mode_reset`` (4bb0c6a) changed
``test_mode`` only while both resets were low and checked the same reads, and the macro's contents across
both resets. It passed in RTL, in the simulator's RTL run and on both netlists in the simulator, and it
failed in RTL with the page table's test-data register inverted (6 misses, "test mode after reset: page
table entry 0 reads 7ffffffe, expected the last write 80000001"). In the rebuilt copy of sign-off's
simulation of the synthesized netlist it failed as test_mode does, at all three seeds:

::

    ERROR at core cycle 6063 (58867100): no ring response to the access of 0006 at hop 2

So the failure does not come from a change of ``test_mode`` in mid-run. Sign-off's design check then
refused the bench (top_groups3, from be75fa6):

::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/runs: 13 runs (at most 12)

The entry under reset therefore moved into the test_mode run itself (28ae749), after its entry in
mid-run, with its own patterns at entries 200 to 205. The run still finds the inverted test-data register
in RTL, 6 times in each part, and passes in RTL at three start states and in the simulator on both
netlists. The pending row covers it.

The checks again with the merged run (top_groups4, from 0b29d5a):

::

    PASS  bench        16 of 16 items passed, 80 s
    OPEN  gatesim      22 of 24 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PARTIAL sre_top (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt,
    faults; not run: drc, lvs

Coverage stays at 98.7% of lines and 97.8% of branches, and the mutants at 30 of 30 and 18 of 20, with
survivors 93 and 101 as before (runs/mutants_2.rst).



The partition again
-------------------

The bench files changed twice, and the partition's bench reads them, so the partition's whole run was
repeated each time (``signoff run signoff/sre_port.toml --record``): signoff_port_6 from 81501a9 and
signoff_port_7 from 0b29d5a, 29 minutes each.

::

    PASS  gatesim      22 of 22 items passed, 463 s
    PASS  lvs          10 of 10 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1931 s
    figures: ... synth_cells=18672 ... setup_slack_ns=1.1438 hold_slack_ns=0.055494 ...
    SIGNOFF PASS sre_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Both ended the same way, signoff_port_7 with its DRC in 2,161 s. The figures are those of signoff_port_4
and signoff_port_5, so runs/signoff.csv did not change. The partition's bench does not list the test_mode run, which exercises the top's page table.

LVS alone, fifth attempt
------------------------

``signoff run signoff/sre_top.toml --only lvs --out build/signoff/top_lvs4`` started at 05:31, as the
session's first long job. It wrote the layout export and the database's shape list in its first minute
and the routing shapes at 50 minutes, as top_lvs2 and top_lvs3 did, and then ran in one process on one
core, up to 13.4 GB, with no further file. We stopped it after 6 h 17 min, with no verdict, to end the
working session. This is the longest of the five attempts, and the pending LVS row adds it.
