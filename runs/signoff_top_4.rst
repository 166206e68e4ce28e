Sign-off of the top, run 4
==========================

On a new machine ``make port-final port-views top-final`` rebuilt both levels from commit 74e0a0e in
11 minutes at eight threads. The top's finish report gives routing_5's figures (setup +0.054 ns,
hold +0.076 ns, 58,236 cells). The partition's whole run
``signoff run signoff/sre_port.toml --record --out build/signoff/sre_port`` (signoff_port_5) took 29
minutes, partly beside the top's rebuild, and wrote the same figures as signoff_port_4, which left
runs/signoff.csv unchanged:

::

    figures: ... synth_cells=18672 ... period_ns=9.708 setup_slack_ns=1.1438 hold_slack_ns=0.055494 ...
    SIGNOFF PASS sre_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

LVS and levels of the top
-------------------------

``signoff run signoff/sre_top.toml --only lvs,levels --out build/signoff/top_lvs2`` started at 18:10,
right after signoff_port_5, as the first long job of the working session. The times below are from the
folder's file dates and from ``ps`` on the command's process.

==============  ==========================================================================================
Elapsed         What the run had done
==============  ==========================================================================================
1 min           layout export and the database's shape list (``decks/database.tsv``, 23 MB)
50 min          the routing shapes (``routing/shapes.tsv``, 28 MB)
50 min to 3 h   its own process on one core, growing from 1 to 13.5 GB, with no further file
3 h 18 min      the same process, down to 4.9 GB, then growing again to 10.7 GB
4 h 49 min      the same process, down to 3.7 GB, still with no further file
4 h 53 min      stopped by us, with no verdict
==============  ==========================================================================================

We stopped it at 23:03 so that the working session could end between runs. It ran 2 h 20 min longer
than top_lvs and had still written nothing after its first 50 minutes, so we cannot tell how much of the
command's LVS remained. The rows sre_top:lvs, sre_top:levels and sre_top:record stay pending. The kit's
LVS runner still stands in (kit_lvs_1).

Our kit DRC runner and CI ran beside it for part of the time (below), on other cores. At 19:18 the
memory ran out, with 23 GB in swap, before a memory guard stopped our first DRC run, and the command's
process was partly swapped out then. After that our runs were held to the free memory by the guard.

The kit's DRC runner, filler tables
-----------------------------------

The three filler tables of the kit's deck (Activ, GatPoly and Metal filler) have never ended on the top.
A first ``checks/kit_drc.sh`` run of all 37 tables beside top_lvs2 (five parts, four filler threads)
filled the memory after 68 minutes. The Activ filler table held 25 GB and two of the other parts 11 and
8 GB, so our guard stopped it. ``checks/kit_drc.sh`` now takes ``KIT_DRC_TABLES``, which runs only the
named tables and can end PARTIAL at best, never PASS. With the three filler tables alone (kit_drc_top_3):

::

    RM_IHPSG13_1P_1024x32_c2_bm_bist: status 0 after 19 s
    RM_IHPSG13_1P_256x64_c2_bm_bist: status 0 after 32 s
    RM_IHPSG13_1P_512x64_c2_bm_bist: status 0 after 46 s
    2026-12-22 19:48:35 +0000: Memory Usage (1484668K) : Tiling mode is enabled for Activ:filler table.
    2026-12-22 19:48:35 +0000: Memory Usage (1484668K) : Executing rule AFil.c1

The first rule of the Activ filler table, a spacing from Activ to an Activ filler layer that holds no
shape in this GDS, ran in the deck's 500 um tiles for 47 minutes and grew to 30.6 GB. The guard stopped
it when under 3 GB of memory was left, to keep top_lvs2 going. The filler tables therefore still have no
result on the top, and the stand-in stays FAIL there.

CI
--

``.ci/run`` on a clean export of 0cbe388, with top_lvs2 beside it, passed 13 of 13 steps in 20 min 32 s
(the mutant 93 proof, new in this commit, took 22 s).
