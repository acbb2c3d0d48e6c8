..  ---------------------------------------------------------------------------
..  007-first-signoff.rst
..  First sign-off of the routed block
..  ---------------------------------------------------------------------------

=================================
Run 007: First Sign-off
=================================

1 Run
=====

``signoff run ... --only gatesim,logic,timing,layout,decks`` on the layout of
commit 70b2729, with the function checks run apart (run 006). Everything
passed but three checks:

::

    FAIL  structure    5 of 6 items passed
            fail latch: 3 latches not listed under [[allow]] what = "latch":
            scan_lockup_0_0, scan_lockup_4_1, scan_lockup_4_2
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1193 crossings with no [[crossing]] entry
    FAIL  gatesim      11 of 22 items passed
            fail final/test=workload: fails from seed3: BENCH FAIL 1 errors,
            after: ERROR 4.3 ns: load beat for row 472 while no load is due

Passed: size, equiv, rtl, placement, antenna, grid, parasitics, electrical,
slack (30 items), corners, lvs (12 items), power, constrained, clocks, sdc,
exceptions, ir, routing, macros and drc. DRC ran the deck's main and extra
rules and found no marker, in 93 minutes, most of them in one part of the
extra rules on one core. Later runs leave the extra rules out as at a
release, which the kit's deck allows over 10,000 cells.

2 Causes and Fixes
==================

* Lockup latches: they are the scan chains' own, and are now listed as
  allowed latches.
* Crossings: the configuration listed none. The reset ports, the two-flop
  synchronisers and the held data of the FIFO and the register handshake are
  now listed, and fclk and lclk are declared related. With those, one real
  fault remained: the synchroniser first stage of the register acknowledge
  fed a lockup latch, because the chain order put it just ahead of a change
  of clock tree. The stitch now moves such a stage away from the change.
* Gate-level simulation: from a random start, the testbench's window in which
  outputs are not judged started at a random value, so a load strobe from
  the random state was judged at the first lclk edge. The window now starts
  set.
* The exceptions check notes five exceptions that remove a hold check inside
  one clock in some mode. The specification (section 5.5) gives the reason
  each is safe.

3 Figures
=========

The run's own figures are given below (report.json of the run).

==============================  =====================
Figure                          Value
==============================  =====================
Setup slack, worst              +1.101 ns
Hold slack, worst               +0.060 ns (shift, fast)
Synthesized cells               24,972
Cell area                       687,660 um2
Die area                        2.919 mm2
Wire length                     2.53 m
Power (workload)                40.2 mW
Run time                        93 minutes
==============================  =====================
