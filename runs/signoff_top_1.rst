Sign-off of the top, run 1
==========================

The first whole ``signoff run signoff/sre_top.toml --record`` on the top of routing_5, as ``make
port-final port-views top-final`` rebuilt it from commit 309f5f0, with the partition's [[macro]] views
and the partition's PASS of signoff_port_4 beside it. The kit's extra DRC rules are left out at this
level (``[decks] extra_rules = false``), and the partitions run them in their own sign-off.

Verdict: none. The run was stopped after 4 h 48 min, with 23 checks passed and none failed, because it
would not have ended within the working day and its process had grown to 37 GB of the machine's 47.
DRC, LVS, levels, mutants, the RTL-to-netlist proof and the record were not judged by it, and they stand
in signoff/pending.

::

    PASS  slack        45 of 45 items passed, 1909 s
    PASS  crossings    9 of 9 items passed, 1927 s
    PASS  gatesim      20 of 20 items passed, 3633 s
    PASS  clocks       16 of 16 items passed, 3870 s
    PASS  routing      6 of 6 items passed, 10902 s
    PASS  power        4 of 4 items passed, 14534 s

===========  ========  ==============================================================
Check        Result    Figure or cause
===========  ========  ==============================================================
slack        pass      setup +0.056 ns (func, slow), hold +0.071 ns (func and shift,
                       fast), with the partition timed by its Liberty views
clocks       pass      reference arrival of ``core_clk`` 2.780 ns at slow, 1.171 ns at
                       fast; ``ring_clk`` 1.644 ns and 0.719 ns
crossings    pass      the ring node's synchronizers and qualified buses, the resets
bench        pass      ten runs, line rate 100.00%, read latency 6 cycles
gatesim      pass      20 of 20, synthesized and final netlists
coverage     pass      98.7% of lines, 96.9% of branches (figures of the CI run of the
                       same RTL and bench, whose report we read)
equiv        pass      with ``scan_en`` and ``test_mode`` at 0
grid         pass      the partitions' TopMetal1 straps continued and joined
antenna      pass      the router's check, 898 diodes in the top
routing      pass      0 router violations
power        pass      70.10 mW, each partition counted with its own 11.51 mW
ir           pass      0.054% static drop (0.644 mV), fed over 398 VDD and 391 VSS
                       TopMetal1 pin shapes, in ``--only power,ir`` (folder top_power_ir)
drc          open      not judged; a run of drc alone had not reached the kit's deck
                       after 1 h 14 min of reading the layout
lvs, levels  open      not judged; the same for a run of lvs and levels alone
mutants      open      not judged in this run; the CI run of the same RTL and bench
                       caught 96.7% of all mutants and 90% in control logic
rtl          open      not judged; stopped in its proof
===========  ========  ==============================================================

Timing
------

The worst setup path at slow ends in ``u_scatter.u_sequencer`` on the AXI4 write data, as in flat
timing, where the same layouts gave +0.143 ns on sign-off's parasitics (flat_timing_2). The top's own
check reads the partition through its Liberty view, so its slack leaves out paths inside the copies,
which flat timing covers.

Run time
--------

The whole run spent most of its time in the checks that read the whole die in the sign-off command's
own process: routing ended after 3 h 2 min and power after 4 h 2 min, where the same power and IR
checks alone took 8 minutes. To have every check judged within the working day, DRC, LVS and the
levels check were also run alone, each with its own ``--out``, while the whole run went on.
Those two runs were stopped after 1 h 14 min, each at 14 GB and still in the command's own reading of
the layout, before either had started the kit's deck. The top's DRC and LVS therefore have no verdict
from this session.

Checks of our own on this layout
--------------------------------

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Current density, top                   PASS, worst VDD Metal1 0.213 mA/um against 1 (21.3%), every
                                       via within 1.8% of its limit, from the ``ir`` folder of
                                       top_power_ir
Current density, partition             PASS, worst VSS Metal1 0.143 mA/um (14.3%), from
                                       signoff_port_4
Stricter antenna deck (a probe)        no marker in the top's GDS, in 34 minutes: the kit's antenna
                                       deck with the credit for a diode that only a higher metal
                                       joins taken out, run by hand and not kept in the repository
=====================================  ==============================================================
