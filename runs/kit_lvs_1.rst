LVS in the kit's own runner, run 1
==================================

While sign-off's LVS has no verdict at the top, ``make kit-lvs-top`` runs the kit's KLayout LVS runner
(``run_lvs.py --run_mode=deep``, KLayout 0.30.8) on the routing_5 layouts, against a schematic that
OpenROAD's ``write_cdl`` writes from each level's DEF. ``checks/kit_lvs.sh`` edits a copy of the kit's
deck in the build folder, and passes only when the runner ends with status 0, its log says that the
netlists match and the report database can be read with every circuit paired. The runner itself ends
with status 0 on a mismatch. Times are wall clock, and the peaks are the runner's resident memory.

======================================  =========  =========  ============================================
Run                                     Time       Peak (MB)  Result
======================================  =========  =========  ============================================
Kit 512x64 SRAM, its GDS and CDL        74 s       954        mismatch in RSC_IHPSG13_CDLYX1_DUMMY and
                                                              RSC_IHPSG13_WLDRVX8
Kit 256x64 SRAM                         45 s       686        the same two cells
Kit 1024x32 SRAM                        79 s       954        RSC_IHPSG13_CDLYX1_DUMMY
Partition, kit deck, SRAMs blanked      69 min     1,496      stopped after an hour without a log line, in
                                                              the deck's first ``Netlist::purge``
Partition, ``kit_lvs.sh`` of 3a6fe2a    712 s      1,542      PASS, 51 circuits paired
Partition, two nets swapped             732 s      1,541      FAIL, 10 nets and 10 subcircuits unmatched
Top, whole partitions, one thread       51 min     2,308      stopped in the ESD derivations, which had
                                                              run for 33 min
Top, whole partitions, four threads     90 min     7,021      stopped in the netlist extraction, an hour
                                                              without a log line
Top, partition as a black box           22 min     3,724      stopped in the netlist extraction to free
                                                              memory for another run
Top, partition as a black box, again    68 min     5,995      "PASS", 59 circuits paired, but void: the
                                                              partition had dropped out of both netlists
Pair of black-box chains, pins traded   under 1    412        "PASS" with the script of c090487: void
                                        min
Partition, ``kit_lvs.sh`` of 1eb55ca    742 s      1,768      PASS, 51 circuits paired
Top, ``kit_lvs.sh`` of 1eb55ca          69 min     6,122      PASS, 60 circuits paired
======================================  =========  =========  ============================================

The SRAM runs, the first three partition runs and the first top run used one thread, the last
partition run three, and the other top runs four. A sign-off run of the top's DRC was on the machine
for the runs above the void top match. The last partition and top runs ran one after the other, not
as ``make kit-lvs-top``.

The kit's SRAMs
---------------

Each SRAM's own GDS against its own CDL fails with the kit's deck unchanged. In
``RSC_IHPSG13_CDLYX1_DUMMY`` the CDL has an ``lvsres`` resistor where the deck extracts ``res_metal1``
(L 0.6 um, W 0.26 um), and in ``RSC_IHPSG13_WLDRVX8`` the layout lacks the CDL's two NMOS of W 1.8 and
1.41 um and its VSS pin. The SRAMs are therefore black boxes in our check, compared at their pins: the
schematic holds only each SRAM's pin list, and the deck's copy blanks them on both sides before the
comparison.

The deck's first purge
----------------------

With the kit's deck as it is, the partition stood in the deck's first ``Netlist::purge`` (in its RF
MOS model mapping) from 8.7 minutes after the start until it was stopped an hour later. A stack trace
showed the loop: for every instance of a circuit whose pins have no device behind them, the purge
searches the parent net's whole list of subcircuit pins. The partition places 87,507 fill cells and
255,015 via cells, all such circuits. A model of it in KLayout took 2.2 s at 8,000 instances, and 0.02
s when those circuits were flattened first. Our copy of the deck now flattens every layout circuit
without a device at any depth as soon as the netlist is extracted (98 circuits on the partition), and
the purge then takes about a second. ``write_cdl`` writes the fill cells too, so that a decap would be
compared, and the schematic's fill cells are flattened before the alignment.

The partition
-------------

On the partition's own GDS, the check matched in 712 s: 221 pins, 30,590 nets and 24,813 cell
instances of ``sre_port``, 49 standard cells, and the 512x64 SRAM at its 351 pins. The antenna diode
cell is compared with its two diodes. A copy of the DEF in which a scan flip-flop's ``RESET_B`` and an
``a22oi``'s ``B2`` trade nets fails, with 10 nets and 10 subcircuits of ``sre_port`` unmatched.
``make test-kit-lvs-fails`` shows the same script on a small case in CI: a chain of two inverters, an
antenna diode and a fill cell matches, and fails with its middle wire cut.

The top
-------

With the four partitions whole, the top did not end. On one thread its ESD derivations alone had run
for 33 minutes when it was stopped. On four threads the derivations ended after 29 minutes, and the
netlist extraction then wrote no log line for an hour, in KLayout's building of the connections across
the hierarchy, and was stopped by the check after 90 minutes.

The check now takes a hardened block as a black box. ``checks/lvs_abstract.py`` cuts the partition's
cell in a copy of the top's GDS down to its 336 pin shapes (219 on Metal4 and 117 TopMetal1 stripes),
and names each from the partition's LEF, because the GDS labels only one stripe of each supply. The
deck joins the pieces of a pin by their labels and blanks the partition on both sides, and the
partition's own run covers its inside. The top then reached its netlist extraction after 17 minutes,
against 29 with the partitions whole. That run was stopped after 22 minutes, when the machine's free
memory had fallen to 2 GB: a sign-off run of the top's DRC alone held 39 GB of the machine's 47, and
43 GB a quarter of an hour later.

With the machine free again, the same top run (``checks/kit_lvs.sh`` of commit c090487 with one
assignment moved two lines up, which changes no command) ended with status 0 after 4,010 s at a peak
of 5,995 MB and said that the netlists match, with 59 circuits paired. That match was void: the report
paired no ``sre_port``. The partition's cut-down cell holds no device, so the deck's first purge had
dropped it from the layout's netlist with every connection to it, and the schematic's copy was not
blanked either, because the SPICE reader capitalizes names and ``blank_circuit`` matches case. A small
case of two inverter chains as black boxes showed it: with one chain's in and out traded in the DEF,
the script of c090487 still said PASS with 2 circuits paired. It also showed that the black box had an
unnamed pin for the substrate under it.

The script now blanks its black boxes in the layout's netlist before that purge, blanks a block in the
schematic under its name in capitals too, drops a block's unnamed pins, and fails when a black box is
not among the matched circuits. With the early blanking taken out of a copy of the script, the intact
pair fails with ``black box chain is not among the matched circuits``. ``make test-kit-lvs-fails`` runs
the pair in CI: it matches, and the traded pair fails with 2 nets of ``pair`` unmatched.

With the script of commit 1eb55ca the top matches: status 0 after 4,080 s in the runner, 1 h 9 min in
all, a peak of 6,122 MB, and 60 of 60 circuits paired, ``sre_port`` among them (its one unnamed pin
removed). The partition matches again with the same script in 742 s, 51 of 51 circuits paired.

Not checked here: the top's copy of the partition's cell against the partition's own GDS, shorts
between the top's wires and the partition's inside, which the black box hides, and the inside of the
kit's SRAMs, which do not match their own CDL under the kit's deck.
