..  ---------------------------------------------------------------------------
..  017-spare-cells.rst
..  Spare-cell clusters on the 135 MHz grade
..  ---------------------------------------------------------------------------

=========================================
Run 017: Spare Cells on the 135 MHz Grade
=========================================

1 Purpose
=========

Release 1.3 is the 135 MHz grade laid out again with clusters of spare
cells, so that a later change can be made in metal alone (specification,
section 16). This run builds the spare variant from the grade's floorplan,
finds where the clusters can stand, and judges the layout with the project's
checks and a partial sign-off before the record is renewed. Releases 1.0,
1.1 and 1.2 keep their layouts.

The layouts below were made in the development build with the flow of
commit 15049e3, one try after another, each read before the next was
started.

2 Tries
=======

The table lists each try with what it showed and what changed for the next.
Cluster and area figures are those that the insertion printed and that the
spare check measured on the routed layout.

=====  ==========================================  =======================================================
Try    Layout                                      Result and change
=====  ==========================================  =======================================================
1      square grid, 100 um pitch, every blockage   200 grid clusters (80 points dropped), 43,908 um2.
       a keep-out                                  A register at 637.7, 1302.0 was 253 um from any
                                                   cluster with no legal place near it. The grid was
                                                   made staggered (section 3), and a register that
                                                   no cluster can reach is passed over.
2      staggered grid, 95 um pitch                 102 grid clusters and 42 added, 144 in all. The tree
                                                   stage stopped: the post-tree removal of cells that
                                                   drive nothing tried to take out a spare flop and
                                                   disconnect its reset from the dont_touch tie net.
                                                   The step now skips spare_* cells.
3      as try 2, step fixed                        Routed. The spare check failed: the farthest
                                                   register lay 275.4 um from a cluster (a memory port
                                                   flop at 596.2, 1321.1 in the north band over bank 0),
                                                   and the cells of one cluster overlapped the lower
                                                   channel mouth (10 items). The macro placer's soft
                                                   blockages over the north band had been taken as
                                                   keep-outs, though rows and registers lie under them.
                                                   Only hard blockages are keep-outs now, and every
                                                   keep-out is widened by 4 um at insertion.
4      hard blockages only, 4 um margin            163 clusters, 35,785 um2 (4.94%), farthest register
                                                   99.3 um. Two spare flops slid 1.9 um into the lower
                                                   mouth in the legalization after the tree. The
                                                   margin became 8 um.
5      8 um margin                                 110 grid clusters and 58 added, 168 in all,
                                                   36,883 um2 (5.05% of 730,514 um2), farthest register
                                                   98.6 um. Every spare check item passed. The first
                                                   whole sign-off failed nine checks on one cause: each
                                                   tie net had its tie cell's name (spare_000_tiehi),
                                                   which a netlist cannot hold, so every check that
                                                   reads the final netlist stopped, and the parasitics
                                                   of the 672 tie nets were not found.
6      tie nets named spare_NNN_low0 to low2       The same placement and figures. SIGNOFF PASS.
       and spare_NNN_high
=====  ==========================================  =======================================================

Try 6 is the layout of release 1.3, from the flow of commit bef7827 (DEF
SHA-256 3a40abf8...cdf63).

3 Grid
======

A square grid has its farthest point one pitch (Manhattan) from a cluster,
in the middle of a grid square. A staggered grid, rows one pitch apart and
clusters two pitches apart along a row with every other row shifted by one
pitch, has the same reach with half the clusters. At a pitch of 100 um the
square grid of try 1 took 6.3% of the cell area, against 4.5% planned. At
95 um the staggered grid leaves 5 um of the check's 100 um for the
legalization, and the clusters added along the halo edges, where grid
points fall inside a halo, bring the count from 110 to 168.

4 Closure
=========

The grade's closure steps ran as they stand: the lclk lead at the tree, the
tclk legs balanced to fclk's, the capture groups aimed at the kept read
slack, and the ECO stage on extracted parasitics. A partial sign-off of try
5 (``--only slack,electrical,clocks,antenna``) passed its four checks, and
the whole sign-off of try 6, which renewed the level's rows of
runs/signoff.csv, passed every check::

    PASS  slack        30 of 30 items passed, 1019 s
    figures: period_ns=7.407 setup_slack_ns=0.071657 hold_slack_ns=0.050844
    SIGNOFF PASS bitplane_formatter_135-spare: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of the layout (``make spare-checks``) passed, and against
release 1.2 (run 016) the sign-off and the own reports give the following.

=====================================  =================  =================
Figure                                 Release 1.2        Release 1.3
=====================================  =================  =================
setup, func, slow (bank 3 read)        +0.027 ns          +0.072 ns
hold, shift, fast                      +0.016 ns          +0.051 ns
                                       (reg_addr)         (pix_data)
hold, func, fast                       +0.082 ns          +0.083 ns
power, workload, typ                   44.9 mW            47.4 mW
clock power                            8.3 mW             9.8 mW
IR drop, VDD / VSS                     0.057 / 0.044%     0.122 / 0.073%
skew, fclk / tclk, slow                0.442 / 0.445 ns   0.385 / 0.406 ns
insertion, fclk / tclk, slow           2.042 / 2.067 ns   1.951 / 1.932 ns
lclk lead, slow / typ / fast           0.163 / 0.080 /    0.214 / 0.120 /
                                       0.033 ns           0.066 ns
SRAM lead, slow                        0.092 ns           0.084 ns
hold cells, as built                   1.844%             1.755%
reset scheduler compare, slow          +0.681 ns          +0.424 ns
standard-cell area                     692,649 um2        730,514 um2
=====================================  =================  =================

The bank reads and shift hold, the two margins that release 1.2 kept, both
grew. The bank 3 read is the worst in both layouts, and now keeps
+0.071 ns, close to the 0.07 ns at which the ECO stage aims each capture
group (release 1.2's stopped at +0.027 ns). Its capture registers lie
0.008 ns after the bank as the read is timed. The worst shift hold moved
from the register port's inputs to the pixel inputs.

The reset scheduler's compare lost 0.257 ns. Its worst path in release 1.2
started at block_timer[2] and ran through 26 stages (5.669 ns of cells); in
release 1.3 it starts at block_timer[225] and runs through 32 stages
(5.858 ns), and the timer's own clock-to-output grew from 0.411 to 0.493 ns
under a larger load. The comparator chain is the same logic in both layouts.
The 29 clusters in the south-east quarter, where the sequencer and the
scheduler lie, displaced their cells in legalization, and the timing repair
then buffered the fan-out of the timers differently. The path keeps
0.424 ns, and no limit binds it below the period, so the clusters were not
moved.

The 168 spare flops are fclk sinks, so the tree grew, and clock power rose
by 1.5 mW. The worst VDD drop now lies at an fclk leaf buffer in the upper
spine, at 0.122% against the limit of 3%.

5 Checks Added
==============

The spare check (scripts/spare_check.tcl) judges the routed layout as
section 16.8 of the specification lists, and its kept bad input
tests/cases/spare_check_north_band.txt takes the north-band cluster nearest
the middle of the north edge out: 12 of 6,989 registers then lie beyond
100 um, the farthest 119.0 um (memory port write data). The chain check in
the scan-shift set-up names the 168 spare flops outside the chains and fails
on tests/cases/chain_check_unchained_flop.txt ("1 flops are in no chain and
are not spares"). The floorplan check names the spare flops outside the
chains and checks that their scan enable is tied low; its utilization
target counts the cells without the spares (52.53%, and 53.86% with them).
In a scratch copy of the placed database whose spare_000_flop took its
scan enable from scan_en, the check failed with "167 of 168 spare flops
have it tied low".
The parasitic fit of the own reports now lets an open output pin pass: the
spare outputs had made every report stop with "2184 drivers lack
parasitics".

6 Whole Run
===========

``make signoff`` now builds the four layouts one after another at their
own thread count and then runs the four levels side by side. Its first
trial, with ``SIGNOFF_FLAGS=--record`` in the development build, showed
that the steps of one level inherited the top make's four jobs: release
1.0's own checks ran while its views were still being written, and its
sign-off never started. Each level's steps now run with -j 1. The grade and
release 1.1 passed in that trial with their rows unchanged.

A second trial from a clean clone of commit bef7827, with ``--only lock``
in place of the whole sign-off, ran every layout, own check, bad-input case
and hand-off set in 1,305 s. All four DEFs equalled those of the
development build: releases 1.0, 1.1 and 1.2 byte for byte (67696a4b...,
7901609d... and 0b21e031...), release 1.3 3a40abf8.... The view checks
failed there, as they must without sign-off's slack figures, and so did
the floorplan check of release 1.3 on the spare flops and the utilization,
before the changes above. The grade's hand-off failure then kept its own
checks from running; they now run whatever the hand-off gives.
