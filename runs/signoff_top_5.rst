Sign-off of the top, run 5
==========================

The layouts were those of signoff_top_4, still in the build folder, and no file under ``rtl/``,
``flow/`` or ``constraints/`` has changed since. The partition's SIGNOFF PASS of signoff_port_5 lay
beside them.

LVS and levels of the top
-------------------------

``signoff run signoff/sre_top.toml --only lvs,levels --out build/signoff/top_lvs3`` started at 23:29 as
the first job of the working session, with nothing else on the machine. The only other jobs were our
strict antenna check, the CI test and the kit DRC runner's filler tables (below). Each of them used one
core, or eight for the CI test's 21 minutes, of the machine's 15. Memory comes from ``ps``, read every
five minutes.

==============  ==========================================================================================
Elapsed         What the run had done
==============  ==========================================================================================
1 min           layout export and the database's shape list (``decks/database.tsv``)
45 min          the routing shapes (``routing/shapes.tsv``), five minutes sooner than in top_lvs2
45 min to 3 h   its own process on one core, growing from 3 to 14.0 GB, with no further file
3 h 7 min       the same process, down to 4.1 GB, then growing again to 11.2 GB
4 h 37 min      down to 4.7 GB, then growing again to 9.6 GB
5 h 28 min      stopped, with no file after the first 45 minutes and no verdict
==============  ==========================================================================================

The process grew and fell in the same way as in top_lvs2, about once every 90 minutes, and wrote
nothing. It gives no sign of how far it had come. This is the longest of the four attempts
(2 h 33 min, 4 h 53 min and now 5 h 28 min alone). A run has to end within a working session to be
recorded, so sign-off's LVS of the top stays without a verdict, and the pending rows for LVS, levels
and the record keep their 'tool:' reasons with this run added. The kit's LVS runner still stands in
(kit_lvs_1).

Kit DRC filler tables, one thread
---------------------------------

In signoff_top_4 the Activ filler table's first rule, AFil.c1, grew to 30.6 GB in 47 minutes at four
threads. This time ``KIT_DRC_TABLES="activfiller gatpolyfiller metalnfiller" checks/kit_drc.sh ... 1 1``
(kit_drc_top_4) ran the same tables at one thread, beside top_lvs3, with our memory guard set at 10 GB
of free memory.

===========  ===============  ===============
Elapsed      AFil.c1 memory   Rule
===========  ===============  ===============
30 min       4.6 GB           AFil.c1
1 h          11.3 GB          AFil.c1
2 h          13.9 GB          AFil.c1
3 h 30 min   17.8 GB          AFil.c1
3 h 45 min   9.4 GB           AFil.c1
===========  ===============  ===============

It was stopped after 3 h 51 min with the same session's end in view, still in the table's first rule.
At one thread the memory stays well within the machine's, but the time does not fit a working session
either. The kit runner's filler tables therefore still have no result on the top, and
``make kit-drc-top`` still fails. Sign-off's own DRC of the top passed in top_drc (signoff_top_3).

Other runs of this session
--------------------------

- antenna_strict_1 (its own record): no marker on either level.
- CI: ``.ci/run`` on a clean export of bcd10f9 passed 13 of 13 steps in 20 min 52 s, beside top_lvs3.
