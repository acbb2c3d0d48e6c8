..  ---------------------------------------------------------------------------
..  008-signoff.rst
..  Whole sign-off of the frozen block
..  ---------------------------------------------------------------------------

=================================
Run 008: Whole Sign-off
=================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` on commit 4bf6673 rebuilt the layout
from synthesis, wrote the views, ran the project's own checks and their
failing cases and the floorplan check, and then the whole sign-off. Two
runs before it failed, and their causes were fixed first:

* The clock lead of the red degamma table came to 0.157 ns after routing,
  against 0.15 ns, once the stitch had changed the placement. Each SRAM clock
  pin that leads by more than 0.06 ns after the tree now gets a buffer of
  its own (commit a280218).
* The electrical check found scan_in[5] reaching its first scan flop with
  no buffer. The other inputs had one only because hold repair had put it
  there. The stitch now adds one where a scan input has none (commit
  4bf6673).

The run's summary lines follow.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  rtl          6 of 6 items passed, 404 s
    PASS  crossings    7 of 7 items passed, 422 s
    PASS  grid         7 of 7 items passed, 426 s
    PASS  antenna      1 of 1 items passed, 437 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  lvs          12 of 12 items passed, 610 s
    PASS  placement    3 of 3 items passed, 640 s
    PASS  bench        19 of 19 items passed, 1231 s
    PASS  parasitics   3 of 3 items passed, 1234 s
    PASS  electrical   19 of 19 items passed, 1235 s
    PASS  slack        30 of 30 items passed, 1236 s
    PASS  corners      12 of 12 items passed, 1236 s
    PASS  coverage     3 of 3 items passed, 1257 s
    PASS  constrained  19 of 19 items passed, 1324 s
    PASS  clocks       19 of 19 items passed, 1324 s
    PASS  exceptions   3 of 3 items passed, 1325 s
    PASS  sdc          26 of 26 items passed, 1325 s
    PASS  power        6 of 6 items passed, 1351 s
    PASS  macros       15 of 15 items passed, 1361 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  gatesim      24 of 24 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  mutants      2 of 2 items passed, 1562 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bitplane_formatter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The figures below are from the run's report and from the own checks of the
same build.

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Setup slack, func, slow / typ / fast   +1.034 / +2.456 / +2.978 ns
Setup slack, shift, slow / typ / fast  +3.056 / +3.440 / +3.640 ns
Hold slack, func, slow / typ / fast    +0.185 / +0.108 / +0.049 ns
Hold slack, shift, slow / typ / fast   +0.256 / +0.153 / +0.075 ns
Insertion, slow (own check)            fclk 1.72, lclk 1.61, pclk 1.01,
                                       rclk 0.72, tclk 1.75 ns
Skew, slow (own check)                 fclk 0.203, tclk 0.203 ns
lclk against fclk, slow                0.055 ns early
SRAM clock lead, slow                  0.131 ns
Hold cells                             852 cells, 11,405 um2, 1.65%
IR drop                                VDD 0.062%, VSS 0.043%
Power (workload)                       40.3 mW
DRC, LVS, router violations            0, clean, 0
Cells (synthesized, logic)             24,972, 22,091
Cell area, utilization                 690,366 um2, 52.6%
Plane load (bench workload)            6,144 lclk
Mutants caught                         28 of 30, 18 of 20 in control
=====================================  ======================================

3 Not Checked
=============

DRC left out the deck's extra rules, as at a release over 10,000 cells
(run 007 ran them on an earlier layout and found no marker). The clock and
hold figures rest on the platform's nominal extraction rules with sign-off's
corner scaling, and the SRAM timing on the kit's Liberty views.
runs/signoff.csv holds the run's main figures for the record check.
