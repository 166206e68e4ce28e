Hand-off views, run 1
=====================

Until this run the build wrote the partition's abstract and Liberty for the top, but nothing of the
top for the chip, and no pin order, although the integration notes named both. The views stage is now
shared by both levels (cd001d2), and ``make handoff`` gathers each level's database, GDS, abstract,
Liberty of each corner, netlist, parasitics, constraints of each mode and pin order in
``build/handoff/``, with their checksums.

``make handoff`` ran twice on the layouts of routing_5, once on a copy of the build folder and once on
the build folder itself, and gave the same checksums for all 28 files. The views of both levels took
under a minute at eight threads. The partition's abstract and Liberty came out byte for byte as before,
so nothing that the top or sign-off reads changed.

=================  ==============  ==============
Figure             sre_port        sre_top
=================  ==============  ==============
Signal pins        219             531
Pins north         147             152
Pins south         72              361
Pins west, east    0, 0            9, 9
Liberty pins       219             531
=================  ==============  ==============

The top's pin counts per edge are those of the integration notes. The Liberty views leave out the
exceptions that name a ``-through`` or ``-to`` point, which the writer reports, so on those paths they
can be tighter than the block. The constraints of each mode are written with the port budgets resolved
against the routed clock tree, as set_input_delay and set_output_delay lines with a reference pin.

Cost of the rebanking
---------------------

``make layout-area`` on the routed partition now measures the bank data registers and the read select,
the cells in the fan-in of the 64 response registers back to the bank registers and the forwarding
register:

::

    layout area sre_port: FIGURE bank registers: 256 flops, 17650 um2
    layout area sre_port: FIGURE read select: 391 cells, 3509 um2

Half of the bank registers are new with the rebanking, 8,825 um2, and the whole select is at most
3,509 um2, so the rebanking added at most 12,334 um2 of cells to each partition, 2.2% of its cells.
The integration notes give these figures beside the SRAMs' growth.

Density (density_1)
-------------------

``make density-port`` runs the kit's density rules on the partition's GDS, which carries no fill. It
took 9 minutes and fails:

::

    Activ      Density % = 32.56%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 25.39%  [Min = 15.00%]
    Metal1     Density % = 25.48%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  6.98%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 11.78%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'M2Fil.h', 'M2.j', 'M1.j', 'M4Fil.h', 'M4.j', 'TM2.c', 'M3.j', 'AFil.g', ...}

Sign-off's DRC leaves density out, as its note at both levels says. Every layer but GatPoly is below its
minimum, and TopMetal2, which belongs to the chip, is empty. Fill was not added. The same rules on the top
(``make density-top``, density_2) were stopped after 3 h 16 min, still computing Metal5 at 30 GB, so the
top's density was not measured. The integration notes say what the chip must then do.
