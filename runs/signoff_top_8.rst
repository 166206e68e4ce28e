Sign-off of the top, run 8
==========================

The sign-off command was at version 1.6d, and every run below is on the layout of routing_6. Each run has its
own ``--out`` folder.

Timing views, one corner a session (view_corners_1)
---------------------------------------------------

Each level's views are written by ``flow/views.tcl`` in three sessions, one corner loaded in each. A view written
with several corners loaded can carry the slow corner's clock-to-output in the fast view, which would hide hold
misses at the top. The new check ``make view-corners`` reads both levels' three Liberty views and interpolates
every clock-to-output and clock tree delay at two points (0.05 ns and 0.005 pF, 0.5 ns and 0.1 pF):

======================  ==================  ==================
Figure                  sre_port            sre_top
======================  ==================  ==================
Delay tables            500                 1,044
Delays compared         1,000               2,088
Ordered fast<typ<slow   all                 all
Highest fast/slow       0.416               0.417
======================  ==================  ==================

For example, ``desc_last`` of the partition leaves 2.38 ns after ``core_clk`` at slow, 1.47 ns at typical and
0.94 ns at fast (light load). ``make test-view-corners-fails`` shows the check refusing a fast view that carries
the slow delays on one output and lacks the arc of another.

The gate simulation's test_mode run (gatesim_dfg_1, gatesim_pins)
-----------------------------------------------------------------

The test_mode run had failed in sign-off's gate simulation of both top netlists since routing_5, with no ring
response once ``test_mode`` was high (a ``tool:`` row in signoff/pending). Sign-off's own command lines of
top_groups7 (flatten, Verilator 5.046, build, run) were rebuilt in a scratch folder outside the repository, on
the same flattened netlists and bench, and options were added to Verilator one change at a time (gatesim_dfg_1).
The variants ran the routed netlist from seed 1 unless said otherwise:

- as sign-off builds it: fails on both netlists, from seeds 1 to 3 and all ones, with the same 25 errors as in
  sign-off;
- with ``-O0``, ``-fno-gate`` or ``--output-split-cfuncs 0``: fails;
- with any one of ``-fno-dfg-peephole``, ``-fno-dfg-pre-inline``, ``-fno-dfg-post-inline``,
  ``-fno-dfg-scoped``, ``-fno-dfg-push-down-sels`` and ``-fno-dfg-break-cycles``, or any two of the
  pre-inline, post-inline and scoped ones: fails;
- with ``-fno-dfg-pre-inline -fno-dfg-post-inline -fno-dfg-scoped``: passes;
- with ``-fno-dfg``: passes on both netlists, from seeds 1 to 3 and from all ones.

In the C++ that Verilator wrote, its DFG pass had folded ``test_mode & core_rst_n`` of the ring stop's reset
mux (``test_mode ? core_rst_n : core_run``) into a new variable that read the bench's ``bench_pins`` interface
directly. That variable was assigned only in the time-zero settle function, never in the evaluation loop, so
it kept its time-zero value, 0, and the mux never passed ``core_rst_n`` once ``test_mode`` rose. That fold
would also explain the display seen in the rebuilt run on routing_5, where the mux's output read 0 while its
three inputs read 1; the C++ of that run was not read.

The bench drove the design's ``core_rst_n`` and ``test_mode`` by continuous assignments from the interface,
which the runs write. They now come from two processes that copy each edge of the interface's pins, and
both start at the interface's values (``core_rst_n`` now 1 at time zero, so no edge falls then; the bench's
start-up still raises it for four cycles and then lowers it, as before). A first try with one process
sensitive to both pins without edges failed as before, since Verilator again took it as combinational logic.

With that bench, sign-off's gate simulation alone (gatesim_pins) passes:

::

    PASS  gatesim      24 of 24 items passed, 144 s
            note: nothing fails under the pending row sre_top:gatesim:*/test=test_mode in signoff 1.6d:
            remove the row if its fault is mended

The row was removed. The twelve runs also pass in Verilator from zero and from random starts
(``make bench``), in the simulator (``make bench-simulator``), ``timeouts`` passes (``make bench-extra``),
and the simulator's four-state runs of test_mode on both netlists pass (``make gate-bench``).

The partition on the new bench (signoff_port_12)
------------------------------------------------

The partition's whole run, into a folder of its own so that the top's DRC and LVS runs, which were reading
the layout at the time, kept the partition's earlier run folder:

::

    SIGNOFF PASS sre_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +1.687 ns, hold +0.071 ns, 11.68 mW, lines 97.9%, branches 96.9%, mutants 26 of 30 and 19 of 20 in control
logic, with the same survivors as signoff_port_11 (2, 14, 22, 32, 95). Every figure equals signoff_port_11's.

The top on the new bench (top_groups8)
--------------------------------------

Every check but DRC and LVS, without ``--record``:

::

    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PARTIAL sre_top (not signed off): 29 passed; not applicable: frozen, rebuilt, faults; not run:
    drc, lvs

Setup +0.615 ns, hold +0.051 ns, 70.70 mW, lines 98.7%, branches 97.6%, mutants 30 of 30 and 19 of 20 in
control logic (survivor 100, bit 24 of a ring node counter). Nothing is open among these 29 checks. The
levels check read the partition's run folder of signoff_port_11, on the same GDS and RTL.

LVS of the top (top_lvs6)
-------------------------

``--only lvs`` on routing_6, started at the session's start beside the DRC run top_drc3, on a machine to which a
48 GB swap file had been added for the DRC run (no swap was used by the time LVS ended). Its own process held one
core, at up to 14.3 GB in five-minute samples, falling back to about 4 GB several times while it read the layout; Magic's extraction
began after 2 h 45 min and the run ended after 2 h 50 min (10,212 s):

::

    PASS  lvs          12 of 12 items passed, 10212 s
            note: black boxes, not checked inside: sre_port (passed in .../signoff/signoff_port_12/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
            RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: nothing fails under the pending row sre_top:lvs in signoff 1.6d: remove the row if its fault
            is mended

The top compared 244,674 instances, 72,272 nets and 533 ports, with no open, short, port or device fault and
no fault at the edge of the partition or of either kit SRAM. The partition counts as a black box through its
whole run signoff_port_12 on the same GDS. The pending row for the top's LVS was removed. Earlier runs of this
check on routing_5 were stopped after 2 h 33 min to 6 h 17 min with no verdict (top_lvs to top_lvs5); why
this run ended sooner was not found, and is not claimed.

DRC of the top (top_drc3)
-------------------------

``--only drc`` on routing_6 again, from the session's start, beside top_lvs6 until that ended. top_drc2 had been
ended by the kernel's out-of-memory killer at 48.9 GB on this machine of 47 GB with no swap, so a swap file of
48 GB was added to the machine (outside the repository) before this run; the command and its configuration are
unchanged. Its own process stayed between 2 and 15 GB for three hours, rose from 15 GB to 47.5 GB between
3 h 10 min and 4 h 0 min, with up to 10 GB of the machine in swap (five-minute samples), then fell as the deck
began. It ended after 4 h 20 min (15,580 s):

::

    PASS  drc          3 of 3 items passed, 15580 s
            note: black boxes, not checked inside: sre_port (passed in .../signoff/signoff_port_12/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
            RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
            note: nothing fails under the pending row sre_top:drc in signoff 1.6d: remove the row if its fault
            is mended

No shape of the database is missing from the GDS, no cell differs, and the deck ran 590 rules with no marker.
As on routing_5 (top_drc), the kit's extra rules and density were not run at the top. The pending row was
removed, and the pending list is now empty.

Every check of the top's configuration has now passed on routing_6, in top_groups8, top_lvs6 and top_drc3.
No whole run holds them all, so the top has no SIGNOFF PASS: such a run needs the DRC's and LVS's hours
together with the rest, and has not been started within a working session.
