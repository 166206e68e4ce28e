Routing 4
=========

Both levels from synthesis to GDS, from a clean export of commit 5f866a5 with
``make port-final port-views top-final``, after the release and parser fixes of that commit. The build
took 12 minutes on eight threads, the partition's detailed route 5 minutes of it.

=====================================  =============  =============
Figure                                 sre_port       sre_top
=====================================  =============  =============
Setup WNS, slow, after global route    +1.469         +0.351
Setup WNS, slow, routed                +1.483         +0.245
Hold WNS, fast, routed                 +0.066         +0.071
Overflow after global route            15 tracks      3 tracks
Router violations                      0              0
Cells (no fill)                        24,864         57,376
Cell area (um2)                        561,090        1,342,819
=====================================  =============  =============

The whole sign-off run of this partition is signoff_port_2, and flat timing run 1 timed this pair.
Sign-off's crossing check found that the ring reset synchronizer's first stage fed a lockup latch as the
last ring flop of its chain, which the scan stitch of routing_5 mends.
