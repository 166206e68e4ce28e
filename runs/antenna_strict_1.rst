Strict antenna check, run 1
===========================

Sign-off's antenna check and the router's read a hardened partition through its abstract, which states
no antenna data. A gate at the top that a partition drives, or a partition input that our wires charge,
is therefore judged by neither. The global route stage puts an antenna diode beside each partition input
and beside each top-level gate that a partition output drives (891 diodes on the current top), and until
now nothing had checked the result in the GDS. The kit's own antenna deck would not show a miss either,
since it decides once per net whether a diode is present and then judges every metal layer against the
limit with a diode, so a driver that only a higher metal joins also protects the layers below it.

``make antenna-strict`` (checks/antenna_strict.sh, commit b9b9a78) writes a stricter copy of the kit's deck
at run time. A layer's area counts only where no diffusion has joined the gate's net by that layer, and
every net is judged against the limit without a diode (a cumulative ratio of 200 for metal, 20 for vias).

Refusal test
------------

``make test-antenna-strict-fails`` builds two layouts from the kit's inverters, a receiver 300 um from
its driver on a 0.4 um Metal2 wire. Where the wire lands on the driver's Via1 the check passes. Where it
reaches the driver only over a short Metal3 bridge, the check fails, and the kit's deck unchanged passes
the same layout with no marker::

    strict antenna deck on long_wire: status 0 after 4 s
      Ant.b_Metal2: 2 markers, worst cumulative ratio 494.2
      ...
    FAIL: 12 markers in 6 rules

The two markers are the receiver's two gates. The test runs in CI with the other refusals.

Results
-------

Both levels' GDS from the rebuild recorded in signoff_top_4, at two threads, beside sign-off's LVS run
top_lvs3 on the top.

==========  =======  ===========  ===========  ==========
Level       Markers  Rules read   Run time     Peak memory
==========  =======  ===========  ===========  ==========
sre_port    0        31           9 min 35 s   1.7 GB
sre_top     0        31           36 min 41 s  4.5 GB
==========  =======  ===========  ===========  ==========

::

    strict antenna deck on sre_top: status 0 after 2202 s
    PASS: no marker in 31 rules

So the diodes at the partitions' pins hold in the GDS, and no gate in either level exceeds the ratio
without a diode at the layer where its net is charged. The check is in ``make signoff`` from now on.
It was not run on a layout without the diodes, so we have no figure for what they prevent.
