Sign-off of the partition, run 1
================================

The first whole ``signoff run signoff/sre_port.toml`` on the routed
partition. The layout was built by routing_3 (commit 8c74298). RTL, bench
and configuration came from commit b58acfa, whose partition RTL is the same
as that of 8c74298. The run took 40 minutes with six cores.

Verdict: SIGNOFF FAIL, 24 checks passed, 5 failed.

===========  ========  ==============================================================
Check        Result    Figure or cause
===========  ========  ==============================================================
slack        pass      setup +1.351 ns, hold +0.065 ns, every mode and corner
electrical   pass      19 of 19 items
clocks       pass      skew 0.275 ns, latency 1.468 ns
drc, lvs     pass      the kit's main and extra rules, no marker
routing      pass      0 router violations, 2.09 m of signal wire
antenna      pass
grid, ir     pass      0.04% static drop, 12.47 mW (see below)
coverage     pass      98.0% of lines, 96.6% of branches
rtl, equiv   pass      final netlist against the RTL and the synthesized netlist
structure    fail      nine lockup latches not listed under ``[[allow]]``
crossings    fail      90 crossings of the ring node and the two reset
                       synchronizers not listed
gatesim      fail      every run, from seed 2 and all ones: the top's RTL assertion
                       ``packet_bitmap: read and write in one cycle`` fired before
                       reset had acted
mutants      fail      19 of 30 caught over all modules (63%, bar 85%), 16 of 20 in
                       control logic (80%, bar 70%)
record       error     ``runs/signoff.csv`` has no row for ``sre_port``
===========  ========  ==============================================================

Fixes that followed
-------------------

- Structure and crossings: the configuration now allows the lockup latches
  and lists the crossings (commit 7952797). The synchronizer entries cover
  the toggle request, acknowledge and link flags of the ring node; the
  answer and the request address and data are listed as qualified by them;
  both resets go through their reset synchronizers in ``func``.
- Gatesim: the top's assertions now wait until the reset has been seen low
  at three edges in a row (commit ed19708). The bench then passes all ten
  runs from the zero start, from seed 2 and from all ones in Verilator.
- Neither fix has been through a whole run yet.

Mutants
-------

The survivors sit in the payload buffer's write buffer (the bank busy
compare), the page allocator's find-first-set, the ring stop's answer to a
response, the stream lookup's tag clear and select state, the parser's
broadcast flag and the descriptor builder's reset. They need tests that
drive the write buffer with a read and a waiting write in the same bank,
allocate with a sparse free mask, and check the broadcast and tag-clear
paths. These tests are still to be written, and the mutants check stays
in the pending list.

IR drop
-------

The drop was computed with the supply fed over every TopMetal1 strap, the
partition's pins. That is the partition's share alone. The top's share and
real feed points from the chip grid were not modelled, so the figure says
little about the 3% budget of the whole block.
