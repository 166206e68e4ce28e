Sign-off of the top, run 3
==========================

Checks of the top run one group at a time, on the layout of routing_5 as ``make port-final port-views
top-final`` rebuilt it (the same figures as before), with the partition's SIGNOFF PASS of
signoff_port_4 beside it.

DRC
---

``signoff run signoff/sre_top.toml --only drc --out build/signoff/top_drc``, from commit fd7bbda:

::

    PASS  drc          3 of 3 items passed, 16012 s
            note: black boxes, not checked inside: sre_port (passed in .../signoff/sre_port/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
            note: nothing fails under the pending row sre_top:drc in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PARTIAL sre_top (not signed off): 1 passed; not run: lock, design, bench, ...

Its items are gds/wires (0 shapes of the database missing from the GDS), gds/cells (0 cells differ) and
the deck (590 KLayout rules, 0 markers). So the top's DRC has a verdict, PASS, and its pending row is
removed. Like the partition's, it leaves out density, and it leaves out the kit's extra rules as the
configuration asks.

The run took 4 h 27 min. For 4 h 20 min its process read the layout on one core, between 1 and 14 GB for
the first three hours and then rising to 44 GB, with 6 GB in swap. The kit's deck then ran in three parts of
about 7 minutes each. Our own DRC and LVS runners ran beside it for part of that time. So even a run of
this one check fills most of a working session, and a whole run, with LVS and the record, does not end
within one (signoff/pending, row sre_top:record).

Mutants
-------

``--only lock,design,bench,coverage,mutants`` at commit 8ab91b9 (folder top_mutants): 30 of 30 and 18 of
20 caught, lines 98.7% and branches 97.8% covered. runs/mutants_2.rst gives the survivors.

The kit's DRC runner
--------------------

Beside sign-off's DRC, ``make kit-drc-top`` runs the kit's own DRC runner on the same GDS. Since commit
5a0a271 it also runs each kit SRAM that the GDS places alone, from the kit's GDS, and sets apart the
markers that match that lone run inside an instance. Alone, the 512x64 and 256x64 give 1,024 Metal1 pin
off-grid markers each and the 1024x32 gives 512.

Read with that script, the report databases of kit_drc_top_1 hold no marker of the design. Each of the
53,760 markers lies inside a kit SRAM and matches its lone run (17,920 distinct ones, 16 x 1,024 +
1,024 + 512, each written three times into the runner's merged database). That run had ended 34 of its
37 tables.

kit_drc_top_2, with the same script, was stopped twice, once after 25 minutes (three parts and three
filler threads) and once after 21 minutes (two parts and four threads). Each time the Activ filler
table had reached 23 to 26 GB while sign-off's DRC held 10 to 14 GB, and under 2 GB of memory was left,
so we stopped ours to keep sign-off's run going. The three filler tables have still not ended on the
top, so the stand-in's result stays FAIL. The kit's deck logs 0 polygons on every filler and no-fill
layer of this GDS, and each of the ten rules in those tables takes one of those layers as an operand.
We therefore expect them to find nothing, but that is reasoned from the deck, not seen in a run.
