..  ---------------------------------------------------------------------------
..  018-release-1-3.rst
..  Release run of release 1.3 beside releases 1.0 to 1.2
..  ---------------------------------------------------------------------------

===========================================
Run 018: Release 1.3, the Grade with Spares
===========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit 3977ec4 with an empty build folder, with nothing else running on
the machine. It synthesized the three netlists, built the four layouts one
after another (release 1.0, its ECO release 1.1, the grade release 1.2 and
the spare variant release 1.3), each at eight threads as its release was
built, and then ran the four levels side by side: views, own checks and
bad-input cases, the whole sign-off with the release bars on four threads
each, and the hand-off set. It took 5,336 s
(1 h 29 min) and exited 0, within the five hours allowed for a clean run.
The release 1.1 patch applied with ``--fuzz=0``, and the record check
passed at every level with the rows of runs/signoff.csv committed before
the release commit.

The verdict lines:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults

2 Layouts
=========

The DEFs (SHA-256 of 6_final.def) of the clean build are below. Releases
1.0, 1.1 and 1.2 rebuilt byte for byte, and release 1.3 equals the layout
of run 017.

===========  =====================================================================
Release      DEF SHA-256
===========  =====================================================================
1.0          67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
1.1          7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2
1.2          0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d
1.3          3a40abf8a3e5ab4b1506c165bd48f11cab31980221c6ea7e6dacd428458cdf63
===========  =====================================================================

The GDS of release 1.3 has SHA-256
d34dc4adff8eb2a514b97885627993f7784135377c3ad9c86bcdf4cf8b44b981.

3 Own Checks
============

Every own check passed at every level it runs at: the clock report, the
hold report by cause, the worst paths, the exception report, the scan
shift through six chains, the four-state reset check and the view check at
all four levels; the floorplan check at releases 1.0, 1.2 and 1.3; the
spare check at release 1.3 (168 clusters, 5.05% of the cell area, every
register within 98.6 um); the LEF pin comparisons of releases 1.2 and 1.3
against release 1.1's table and LEF, beside sign-off's frozen check of both
against the release 1.1 DEF. The scan shift and the floorplan check of
release 1.3 named the 168 spare flops outside the chains.

Every kept bad input failed its check as it must, among them the two new
ones, spare_check_north_band (reach) and chain_check_unchained_flop, the
latter at releases 1.0 and 1.3. The clock and hold reports of release 1.3
equal those of run 017 line for line.

4 Release 1.3 against Release 1.2
=================================

The table gives the figures of release 1.3 from this run beside those of
release 1.2 from run 016. Slacks, power, IR drop, DRC and LVS come from
sign-off, clock figures from the clock report, hold cells from the hold
report.

=====================================  ======================  ======================
Figure                                 Release 1.2             Release 1.3
=====================================  ======================  ======================
synthesized cells                      25,004                  25,004
placed cells                           33,645                  36,820
spare cells                            none                    3,192 in 168 clusters
standard-cell area                     692,649 um2             730,514 um2
utilization, routed                    52.7%                   54.1%
setup, func, slow / typ / fast (ns)    +0.027 / +1.473 /       +0.072 / +1.418 /
                                       +1.988                  +1.972
hold, func, slow / typ / fast (ns)     +0.230 / +0.136 /       +0.228 / +0.135 /
                                       +0.082                  +0.083
setup, shift, slow / typ / fast (ns)   +3.205 / +3.508 /       +3.198 / +3.505 /
                                       +3.683                  +3.681
hold, shift, slow / typ / fast (ns)    +0.151 / +0.076 /       +0.187 / +0.114 /
                                       +0.016                  +0.051
skew, fclk / tclk, slow (ns)           0.442 / 0.445           0.385 / 0.406
insertion, fclk / tclk, slow (ns)      2.042 / 2.067           1.951 / 1.932
lclk lead, slow / typ / fast (ns)      0.163 / 0.080 / 0.033   0.214 / 0.120 / 0.066
SRAM clock lead, slow (ns)             0.092                   0.084
power, workload, typ (mW)              44.9                    47.4
clock power (mW)                       8.3                     9.8
IR drop, VDD / VSS                     0.057% / 0.044%         0.122% / 0.073%
DRC markers, LVS                       0, clean                0, clean
router violations                      0                       0
=====================================  ======================  ======================

The hold cells, each counted once under the cause of its least slack, are
these:

==========================  ==========================  ==========================
Cause                       Release 1.2                 Release 1.3
==========================  ==========================  ==========================
SRAM input pins             696 cells, 1.457%           703 cells, 1.385%
cross-domain, fclk to lclk  118 cells, 0.166%           108 cells, 0.130%
cross-domain, lclk to fclk  none                        1 cell, 0.001%
scan shift                  90 cells, 0.100%            89 cells, 0.088%
other                       76 cells, 0.122%            103 cells, 0.150%
total                       980 cells, 1.844%           1,004 cells, 1.755%
==========================  ==========================  ==========================

The two margins that release 1.2 kept both grew: the bank reads from
+0.027 to +0.072 ns and shift hold from +0.016 to +0.051 ns. The reset
scheduler's compare lost 0.26 ns (+0.681 to +0.424 ns), and the spare
flops raised clock power by 1.5 mW and the worst VDD drop to 0.122%; record
017 gives the causes. The spares take 5.05% of the cell area and every
register lies within 98.6 um of a cluster.

5 Hand-off
==========

build/handoff-spare/ holds the routed database, DEF, GDS, LEF, Liberty and
SPEF per corner, netlist, the SDC of func and shift, the hold report by
cause, the hold cell list and the spare list (bitplane_formatter_spares.txt:
instance, cell, place, orientation and cluster of each of the 3,192
spares). Its manifest names commit 3977ec4, a clean work tree, run 018
(release true) and the PASS verdict, and the delivered DEF and GDS are the
files that sign-off judged. The hand-off sets of releases 1.0, 1.1 and 1.2
were written beside it.

6 Not Checked
=============

* The deck's extra DRC rules were not run on release 1.3; the whole runs
  leave them out, as a release over 10,000 cells allows.
* No metal-only change has been made on the spares, so the antenna and
  frozen base-layer checks of such a change have not run.
* CI was timed after this run, at the final commit (README).
