Sign-off of the top, run 2
==========================

The second whole ``signoff run signoff/sre_top.toml --record`` on the top of routing_5, from commit
03074f7, on the layout that ``make port-final port-views top-final`` built from commit 309f5f0 (no file
under ``rtl/``, ``flow/`` or ``constraints/`` has changed since), with the partition's [[macro]] views
and the partition's SIGNOFF PASS of signoff_port_4 beside it. Unlike signoff_top_1 it ran alone on the
machine, and the pending list was empty, so that every check it reached would be judged.

Verdict: none. The run was stopped after 4 h 13 min, with 25 checks passed and none failed. Its process
had grown from 16 GB to 42 GB of the machine's 47 within half an hour, once DRC, LVS and IR had begun,
and one of its threads had used the whole of one core from the start. DRC, LVS, IR, levels, the
RTL-to-netlist proof and the record had no verdict. A working session ends at eight hours, and a run
has to end well before that to be recorded, so a whole run of the top cannot end within one at this
size. That is why the top's DRC, LVS, levels and record stand in signoff/pending with reasons that
begin with 'tool:'.

::

    PASS  antenna      1 of 1 items passed, 574 s
    PASS  grid         7 of 7 items passed, 620 s
    PASS  slack        45 of 45 items passed, 1766 s
    PASS  crossings    9 of 9 items passed, 1780 s
    PASS  equiv        6 of 6 items passed, 1798 s
    PASS  clocks       16 of 16 items passed, 3508 s
    PASS  gatesim      22 of 22 items passed, 5466 s
    PASS  routing      6 of 6 items passed, 11329 s
    PASS  power        4 of 4 items passed, 11329 s
    PASS  mutants      2 of 2 items passed, 11625 s

The 25 checks that passed: lock, design, size, structure, placement, bench, antenna, grid, parasitics,
electrical, slack, corners, crossings, equiv, macros, coverage, exceptions, clocks, constrained, sdc,
gatesim, routing, power and mutants, with rebuilt and frozen N/A, as the configuration lists no rebuilt
view and freezes nothing. The run wrote no report.json, since it did not end, so its figures are not
in runs/signoff.csv; the slack figures of signoff_top_1 on the same layout (+0.056 ns setup, +0.071 ns
hold) stand.

Mutants in the whole run
------------------------

The whole run judged the mutants for the first time at this level and passed them, with three survivors
that it names:

- survivor 29 (all mutants): ``rtl/common/sram_1024x32.sv`` line 51, bit 31 of ``test_data`` inverted
  in the page table's test-mode read mux;
- survivor 93 (control logic): ``rtl/port/gvsp_parser.sv`` line 428, the condition ``accumulated``
  inverted in ``g_port[2].u_port.u_parser``;
- survivor 101 (control logic): ``rtl/top/top_ring_node.sv`` line 204, bit 24 of a ring-node counter
  stuck at 0.

One of 30 and two of 20 survive, the 96.7% and 90% that CI's run of the same RTL and bench gives. No
test has yet been written to kill them; they stay listed as weaknesses of the bench at this level.
Survivor 101 sets bit 24 of a counter only after 2^24 (16,777,216) counted events, which no bench run
of ours reaches; survivor 29 lies on the read path that only ``test_mode`` selects, and the bench runs
with ``test_mode`` at 0. These are reasons why the bench misses them, not arguments that they are
equivalent.

Checks run alone, each with its own ``--out``
---------------------------------------------

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
``--only rtl`` (folder top_rtl)        PASS, 7 of 7 items in 174 s; 27 of 40,216 compare points rest
                                       on 20,000 random cycles rather than a proof
                                       (``u_scatter.product_high`` bits and 24 more), with
                                       ``scan_en`` and ``test_mode`` at 0
``--only power,ir`` (top_power_ir)     power PASS, 4 of 4 items in 150 s, 70.10 mW with each
                                       partition counted at its own 11.51 mW; ir PASS, 2 of 2 items
                                       in 721 s: 0.054% (0.644 mV) on VSS and 0.047% (0.562 mV) on
                                       VDD, static, with ideal supplies on the TopMetal1 pin shapes
=====================================  ==============================================================

Both ran from commit 03074f7 on the same layout, after the whole run had been stopped.

The RTL proof that had no verdict after 4 h 13 min in the whole run passed in under three minutes
alone, and power, which the whole run judged after 3 h 9 min, took 150 s. The whole run's time is
spent in the command's own process, not in the tools that it calls.

DRC in the kit's own runner
---------------------------

While sign-off's DRC has no verdict at the top, ``make kit-drc-top`` runs the kit's KLayout DRC
runner on the same GDS, with the main rules and without the extra rules and density, as sign-off's DRC
of the top is configured (``[decks] extra_rules = false``). ``make test-kit-drc-fails`` shows the script
refusing a GDS with one Metal1 width and one Metal1 spacing fault (two markers, M1.a and M1.b).
Its result on the top, run kit_drc_top_1 with the script of commit 94981af (7 parts of two threads and the
filler tables at four threads), was stopped unfinished, so it is a FAIL:

- 34 tables ran in parts and ended after 3,224 s with the runner's status 1. Their only markers are
  53,760 of ``metal1_pin_Offgrid`` (rule 3.1, a 5 nm drawing grid): 3,072 reported in the kit's cell
  ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 1,536 in ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and 49,152 in
  the top cell. The first two lie in the kit's SRAM layouts, which sign-off treats as black boxes. The
  49,152 in the top cell are 16 times 3,072, as many as the 16 512x64 SRAMs in the partitions, but
  they have not been located yet, so they are not explained.
- The Activ filler table, run alone at four threads, had not ended after 75 minutes at 23 GB and more
  in swap, and was stopped at the end of the working session. The GatPoly and Metal filler tables
  did not start.

An earlier attempt at the runner's default of one thread a core ran the machine out of memory in the
Activ and GatPoly filler tables, which is why the script now runs them one at a time.

The partition's whole run
-------------------------

``make partition-levels`` reads the partition's report of signoff_port_4 and compares the SHA-256 of
every GDS, layout and RTL file that it lists with the files that the top reads now: PASS, with 44 of
its 46 inputs unchanged and all 34 GDS, layout and RTL files among them. The two that changed are the
bench package and the partition's design file, which gained the bench run ``release_race`` after that
run. ``make test-partition-levels-fails`` shows it refusing a partial run whose GDS and RTL differ.
This stands in for sign-off's levels check at the top, which also waits on the top's LVS.
