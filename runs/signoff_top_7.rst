Sign-off of the top, run 7
==========================

The sign-off command was at version 1.6d. The first two runs below retried the two ``tool:`` rows on the
layout of routing_5, before the repair. The others ran on routing_6, the repaired RTL laid out again (Repair 1,
Routing 6). Each run has its own ``--out`` folder.

Retries on routing_5
--------------------

``--only gatesim`` (top_gatesim7) fails the test_mode run on both netlists exactly as before, and passes the
other 22 items in 142 s:

::

    OPEN  gatesim      22 of 24 items passed, 142 s
            fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at core
            cycle 6022 (58467100): no ring response to the access of 0006 at hop 2

``--only lvs`` (top_lvs5) held one core and 14.1 GB for 1 h 25 min with no verdict. It wrote its routing
shapes in its first 28 minutes and nothing after. It was stopped to give its memory to the DRC of routing_6.

The partition on routing_6
--------------------------

signoff_port_8 ran on the first build of the repaired RTL, whose partition had grown by three rows. It passed
(setup +1.675 ns, hold +0.062 ns), but that outline was not kept (Routing 6). signoff_port_9 ran on routing_6 and
was stopped in its DRC once the bench's power-up reset had changed. signoff_port_10 is the whole run on
routing_6 with the final bench:

::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 2, 14, 22 (payload buffer), 32 (gvsp_parser.sv:445, udp_length_ok), 95 (payload
            buffer), 99 (descriptor_builder.sv:102, active is never reset)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sre_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +1.687 ns, hold +0.071 ns, 11.68 mW, 24,899 cells. Mutants: 26 of 30 (86.7%, bar 85%) and 18 of 20 in
control logic (90%, bar 70%). Mutant 32 changes only what ``udp_length_ok`` holds after its load, and the
verdict reads that register in the cycle after the load (``folded`` follows ``length_checked``), so no test
can see it. Mutant 99 is new in this draw, and no run caught it: with ``active`` left set by a core reset, the
builder sends its held descriptor again after the reset. The core_reset run now ends with eleven 4-cycle core
resets, 44 to 74 cycles after the last beat of a leader on port 2, and fails if any record is written after one
of them (7521a5f). On a copy of the RTL without that reset, the twelve runs passed before this test from zero
and all-ones starts, and core_reset fails with it from both, with "leader record 0 for stream 8, which opened
no block". The real RTL passes all twelve from zero, all-ones and random starts. The run grew from 91,784 to
112,016 core cycles. signoff_port_11 is the partition's whole run with that bench: SIGNOFF PASS with the same
figures, and mutant 99 caught, so 19 of 20 in control logic (95%).

The top on routing_6
--------------------

top_groups5 ran every check but DRC, LVS and levels with the bench before its power-up change, beside
signoff_port_9. It passed 26 and left gatesim open as before, but its power check read 23.97 mW, because the
partition's run folder, whose power each partition counts with, was being emptied by signoff_port_9 at the
time, and the check passed without the partitions. Its figures were replaced by those of top_groups6.

top_groups6 ran every check but DRC and LVS, after signoff_port_10, with ``--record``:

::

    PASS  slack        45 of 45 items passed, 186 s
    OPEN  gatesim      22 of 24 items passed, 411 s
            fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at core
            cycle 6900 (66987100): no ring response to the access of 0006 at hop 2
    PASS  power        4 of 4 items passed, 415 s
            note: each sre_port counts with the 11.68 mW of its own run
    PASS  mutants      2 of 2 items passed, 735 s
            note: survivor 100 (control): rtl/top/top_ring_node.sv:204: bit 24 of 'counter[index] + 1'b1'
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL sre_top (not signed off): 27 passed; open: gatesim; not applicable: frozen, rebuilt,
    faults, record; not run: drc, lvs

======================  =================  =================
Figure                  routing_5          routing_6
======================  =================  =================
Setup slack (ns)        +0.056             +0.615
Hold slack (ns)         +0.071             +0.051
Power (mW)              70.10              70.70
Synthesized cells       41,041             41,514
Cell area (um2)         1,352,430          1,362,380
Coverage, lines         98.7%              98.7%
Coverage, branches      97.8%              97.6%
Mutants                 30/30, 18/20       30/30, 19/20
======================  =================  =================

The gate simulation's test_mode failure is the same as on routing_5. The simulator passes the run on both
netlists of routing_6 (``make gate-bench``), once the bench's power-up reset falls with the clock running: from
a reset low at time zero, the four-state gate runs of both netlists left the W channel, ``bready`` and the
resend stream unknown after the reset, because the sequencers now reach a known state only through the drain
bound.

top_groups7 ran the same checks without ``--record``, after signoff_port_11, on the bench with the test for
mutant 99:

::

    PASS  mutants      2 of 2 items passed, 658 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PARTIAL sre_top (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt,
    faults; not run: drc, lvs

Every figure equals top_groups6's, and the record check finds them as runs/signoff.csv holds them. The whole set
took 11 minutes.

DRC of the top on routing_6
---------------------------

``--only drc`` (top_drc2) started beside signoff_port_10 and ran alone after 02:40. It wrote its layout and
routing folders in its first 32 minutes and nothing more. Its one process held 5 to 15 GB for three hours, then
rose to 40 GB within the next hour, and the kernel's out-of-memory killer ended it at 48.9 GB after 4 h 4 min,
before its deck had started (the machine has 47 GB and no swap):

::

    Out of memory: Killed process 30098 (python3) total-vm:58701788kB, anon-rss:48940916kB

On routing_5 the same check passed alone after 4 h 27 min with peaks of 39 to 43 GB (top_drc). There is no
verdict on routing_6, and the DRC stands in signoff/pending as a ``tool:`` row.

Our own checks on routing_6
---------------------------

``make antenna-strict`` (antenna_strict_2): no marker in 31 rules on either level (8.5 minutes for the
partition, 33 for the top). ``make kit-lvs-top``
(kit_lvs_2, 82 minutes): the partition's netlists match, 57 of 57 circuits paired in 723 s at a peak of
1,945 MB, and the top's match with the partition and the kit SRAMs as black boxes, 59 of 59 circuits paired in
4,145 s at a peak of 5,971 MB. The script fails when a black box is not among the matched circuits, so the
partition is in both netlists. The counts differ from kit_lvs_1 (51 and 60) with the cell types that each
layout uses.

``make density-port`` (density_3, 4.5 minutes) on routing_6 still fails, as the block carries no fill: Activ
32.57%, Metal1 25.53%, Metal5 7.24% and TopMetal1 12.20% against minimums of 35, 35, 35 and 25%, and only
GatPoly (25.36%) above its minimum. ``make layout-current`` on signoff_port_10
and top_groups6: the worst segment is at 18.2% of the technology LEF's limit in both levels, on Metal1.
