Runs
====

Setup slack is at slow_1p08V_125C with 5% derates and 0.3 ns of uncertainty. Placed runs are timed
with ideal clocks on placed wire estimates, with scan flip-flops and clock gates in, and hold before the
clock tree is not meaningful there. Routed runs are timed with the clock trees on our own extraction, with
12% more wire capacitance at slow and 12% less at fast, and their hold is the worst of the fast corner.
Overflow counts tracks over the global route's adjusted capacity after repair, and DRC the detailed
router's violations. Area is standard-cell area without the SRAMs, partitions or filler cells. The
routing_1 run was timed on the extraction's nominal capacitance at both corners. The sign-off row gives
the sign-off command's own figures with its extraction, signoff_port_1 on the routing_3 layout,
signoff_port_2 on routing_4 and signoff_port_3 and 4 on routing_5; DRC there is the router's checker run
afresh (the kit's deck found nothing either). signoff_port_4 and signoff_top_1 ran on routing_5 as rebuilt
on a new machine, which gave the same figures to the last digit. signoff_top_2 ran on the same layout and
wrote no figures, since it was stopped; its record gives the checks it passed. kit_drc_top_1, in the same
record, is the kit's DRC runner on the top alone: 53,760 markers, all of them the kit SRAMs' own as
signoff_top_3 shows, and stopped before its filler tables ended. top_drc is sign-off's DRC of the top in
a run of its own, which passed, and kit_drc_top_2 the kit's runner again, stopped to leave top_drc the
memory; both are in signoff_top_3. kit_lvs_1 is the kit's LVS runner: the partition matches, and so does the
top with the partition as a black box (with the script of 1eb55ca; an earlier top match was void). top_lvs is sign-off's LVS and levels of the top in a run of their own on an otherwise idle machine: the command
exported the layout and the routing shapes in its first 25 minutes, then ran in its own process on one core, at
4.2 GB, with no further file, until it was stopped after 2 h 33 min to end the working session between runs; it
has no verdict. signoff_port_5, top_lvs2 and kit_drc_top_3 are in signoff_top_4: the partition's whole run
again on the rebuilt layout, with the same figures, sign-off's LVS and levels of the top again, stopped after
4 h 53 min with no verdict, and the kit's DRC runner with its three filler tables alone, stopped by our memory
guard at 30.6 GB. top_lvs3 and kit_drc_top_4 are in signoff_top_5: sign-off's LVS and levels of the top alone once more, stopped after
5 h 28 min with no verdict, and the kit's DRC filler tables at one thread, stopped after 3 h 51 min in their first
rule. antenna_strict_1 is our stricter copy of the kit's antenna deck on both levels' GDS, where the
DRC column counts its markers. top_levels, top_groups, top_groups2 and top_lvs4 are in signoff_top_6: the levels
check alone, which passed, every check but DRC and LVS in 13 minutes, once with --record and once with the
record check and the test_mode gate simulation as a pending row, and sign-off's LVS of the top alone a fifth
time. top_groups3 and top_groups4, in the same record, are the same checks after the bench changed: the first
refused a thirteenth bench run, the second passed 28 with the gate simulation open. signoff_port_6 and
signoff_port_7 are the partition's whole run again after each change of the bench, with the same figures. handoff_1 builds the hand-off views of both levels, and density_1, in the same record, runs the kit's
density rules on the partition, where the DRC column counts the rules it breaks, and density_2 the same on
the top, stopped after 3 h 16 min. top_gatesim7 and top_lvs5, in signoff_top_7, retried both pending rows on
routing_5 with the command's version 1.6d, with the same gate simulation failure and no LVS verdict. The RTL
was then repaired (repair_1) and laid out again in the frozen outline (routing_6). signoff_port_8 ran on the
first build of the repaired RTL, whose partition had grown by three rows, and was not kept; signoff_port_9 and
top_groups5 ran on routing_6 before the bench's power-up change, the first stopped and the second with a power
figure that left out the partitions. signoff_port_10 and 11 are the partition's whole runs on routing_6 before
and after the bench's test for mutant 99, top_groups6 and 7 the top's checks but DRC and LVS after each, and
top_drc2 sign-off's DRC of the top on routing_6, which the kernel ended for lack of memory, all in signoff_top_7, with antenna_strict_2 and kit_lvs_2.
In signoff_top_8, view_corners_1 holds both levels' timing views of routing_6 to their corners, gatesim_dfg_1
rebuilds sign-off's gate simulation of the test_mode run with Verilator options changed one at a time, and
gatesim_pins is sign-off's gate simulation after the bench change that it led to; signoff_port_12 and
top_groups8 are the partition's whole run and the top's checks but DRC and LVS on that bench; top_lvs6 and
top_drc3 are sign-off's LVS and DRC of the top alone, which passed, the DRC with a swap file added.
Each run has a record under its name.

=====================  ========  ===========  ========  ========  =========  ========  ===  ========  ============
Run                    Level     Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells     Area (um2)
=====================  ========  ===========  ========  ========  =========  ========  ===  ========  ============
placement_1            sre_port  placed       +1.529    0.000                               22,540    519,849
placement_1            sre_top   placed       -0.609    -11.124                             72,929    1,884,193
placement_2            sre_port  placed       +1.318    0.000                               22,716    520,288
placement_2            sre_top   placed       +0.467    0.000                               73,531    1,891,156
placement_3            sre_port  placed       +0.699    0.000                               22,509    517,810
placement_3            sre_top   placed       -0.026    -0.026                              72,965    1,886,903
placement_4            sre_port  placed       +0.839    0.000                               19,061    426,282
placement_4            sre_top   placed       -0.290    -0.290                              49,980    1,218,273
routing_1              sre_port  routed       +0.174    0.000     +0.054     15        0    20,111    447,524
routing_2              sre_port  routed       +1.500    0.000     +0.073     3         0    20,935    454,143
routing_3              sre_port  routed       +1.112    0.000     +0.069     24        0    24,971    561,526
routing_3              sre_top   routed       +0.153    0.000     +0.075     4         0    57,805    1,335,769
signoff_port_1         sre_port  signed off   +1.351    0.000     +0.065               0    24,971    561,530
routing_4              sre_port  routed       +1.483    0.000     +0.066     15        0    24,864    561,090
routing_4              sre_top   routed       +0.245    0.000     +0.071     3         0    57,376    1,342,819
signoff_port_2         sre_port  signed off   +1.457    0.000     +0.073               0
routing_5              sre_port  routed       +1.161    0.000     +0.010     18        0    24,809    558,901
routing_5              sre_top   routed       +0.054    0.000     +0.076     1         0    58,236    1,352,432
signoff_port_3         sre_port  signed off   +1.144    0.000     +0.055               0    24,809    558,901
signoff_port_4         sre_port  signed off   +1.144    0.000     +0.055               0    24,809    558,901
flat_timing_2          flat      routed       +0.143    0.000     +0.028
signoff_top_1          sre_top   stopped      +0.056    0.000     +0.071
signoff_top_2          sre_top   stopped
kit_drc_top_1          sre_top   stopped
top_drc                sre_top   DRC alone                                             0
kit_drc_top_2          sre_top   stopped
kit_lvs_1              sre_port  matched
kit_lvs_1              sre_top   matched
signoff_port_5         sre_port  signed off   +1.144    0.000     +0.055               0    24,809    558,901
top_lvs2               sre_top   stopped
kit_drc_top_3          sre_top   stopped
antenna_strict_1       sre_port  antenna                                               0
antenna_strict_1       sre_top   antenna                                               0
top_lvs3               sre_top   stopped
kit_drc_top_4          sre_top   stopped
top_levels             sre_top   levels
top_groups             sre_top   failed       +0.056    0.000     +0.071
top_groups2            sre_top   open         +0.056    0.000     +0.071
top_lvs4               sre_top   stopped
signoff_port_6         sre_port  signed off   +1.144    0.000     +0.055               0    24,809    558,901
top_groups3            sre_top   failed
top_groups4            sre_top   open         +0.056    0.000     +0.071
signoff_port_7         sre_port  signed off   +1.144    0.000     +0.055               0    24,809    558,901
handoff_1              both      views
density_1              sre_port  density                                               13
density_2              sre_top   stopped
top_gatesim7           sre_top   open
top_lvs5               sre_top   stopped
signoff_port_8         sre_port  signed off   +1.675    0.000     +0.062               0    25,080    564,264
routing_6              sre_port  routed       +1.702    0.000     +0.065     8         0    24,899    562,410
routing_6              sre_top   routed       +0.535    0.000     +0.083     12        0    59,045    1,362,380
signoff_port_9         sre_port  stopped
top_groups5            sre_top   open         +0.615    0.000     +0.051                    59,045    1,362,380
signoff_port_10        sre_port  signed off   +1.687    0.000     +0.071               0    24,899    562,410
top_groups6            sre_top   open         +0.615    0.000     +0.051                    59,045    1,362,380
antenna_strict_2       sre_port  antenna                                               0
antenna_strict_2       sre_top   antenna                                               0
signoff_port_11        sre_port  signed off   +1.687    0.000     +0.071               0    24,899    562,410
top_groups7            sre_top   open         +0.615    0.000     +0.051                    59,045    1,362,380
kit_lvs_2              sre_port  matched
kit_lvs_2              sre_top   matched
density_3              sre_port  density                                               13
top_drc2               sre_top   stopped
view_corners_1         both      views
gatesim_dfg_1          sre_top   diagnosis
gatesim_pins           sre_top   passed
signoff_port_12        sre_port  signed off   +1.687    0.000     +0.071               0    24,899    562,410
top_groups8            sre_top   passed       +0.615    0.000     +0.051                    59,045    1,362,380
top_lvs6               sre_top   LVS clean
top_drc3               sre_top   DRC clean                                             0
=====================  ========  ===========  ========  ========  =========  ========  ===  ========  ============
