..  ---------------------------------------------------------------------------
..  014-grade-135-skew.rst
..  The 135 MHz grade's skew at slow and the core-reset stimulus
..  ---------------------------------------------------------------------------

==================================================================
Run 014: The 135 MHz Grade's Skew at Slow and the Core-Reset Run
==================================================================

1 Purpose
=========

Run 013 left the grade with two misses: the clock skew of 0.6 ns at slow
(fclk 0.669 ns, tclk 0.759 ns) and the testbench's core-reset run, which
never reached its trigger at 7.407 ns. This run repairs the stimulus, aims
the capture groups at the read slack that the specification keeps, balances
the tclk legs in shift mode, and lays the grade out again. Releases 1.0 and
1.1 keep their layouts.

The layout below is that of commit d0adaf3 (flow) with the ECO fix of its
try 6; later commits change reports, cases and documents only. The figures
come from ``signoff run signoff/bitplane_formatter_135.toml --record`` in
the development build (rows of runs/signoff.csv, commit 5ce3aff) and from
the project's reports of the same layout (``make grade-checks``,
``make grade-cts-clock``).

2 Core-Reset Stimulus
=====================

test_core_reset stopped video and then waited for a read burst at its
fourth beat while the memory held a write. Whether a write was still
pending when video stopped depended on the ratio of fclk to pclk: at
7.407 ns the block had written every beat before the hold began, and the
run ended at the watchdog. The repair (commit acaf4d6) lies inside the body
of test_core_reset: the memory holds writes while video still runs, video
stops once a write waits, and the wait for the fourth beat follows. Each
wait ends with the test's own error after 40,000 fclk cycles, above four
lines of video at 135 MHz, and the test prints its trigger. Every check of
the run is kept, and no other test changed.

=========  ===============================  ==================  ================================
Period     Write held after hold began      Trigger             After video stopped
=========  ===============================  ==================  ================================
8.51 ns    44 fclk cycles                   memory cycle 64,890  0 cycles (the beat was at hand)
7.407 ns   972 fclk cycles                  memory cycle 71,752  4 cycles
=========  ===============================  ==================  ================================

The figures are the bench logs of the signoff runs named below. The
bounded waits were seen to fail on a bad stimulus, in a scratch copy whose
test stopped video and let 20,000 fclk cycles pass before holding the
writes, as the old order did at 7.407 ns: the run ended ``BENCH FAIL 2
errors`` at 8.51 and at 7.407 ns, with "no write held by the memory in
40000 fclk cycles with video running" and "no read burst at its fourth beat
with a write held in 40000 fclk cycles", and not at the watchdog. The
test's printed line "write held ... after the hold began" then gives the
bound, since it is printed after the error. The patch
rule now applies eco/load_late.patch with ``--fuzz=0`` and prints patch's
messages (commit ffa3277): the patch applies with offsets of 18 lines in
hunks 20 to 25 of the testbench, and no fuzz.

The function items were run with the repaired testbench at every level
(``signoff run CONFIG --only lock,design,bench,coverage,mutants,gatesim``,
each with its own --out, four cores, beside the layout work):

==================  =====  ========  ========  ============  ===========================
Level               bench  coverage  gatesim   mutants       survivors
==================  =====  ========  ========  ============  ===========================
release 1.0         19/19  3/3       24/24     28 of 30      21, 27 (all); 99, 106 (control)
release 1.1         19/19  3/3       not run   28 of 30      22, 28 (all); 99, 106 (control)
grade, 7.407 ns     19/19  3/3       24/24     28 of 30      as release 1.1
==================  =====  ========  ========  ============  ===========================

Release 1.0 and 1.1 kill as many mutants as before (28 of 30, control 18
of 20) with the same survivors. Release 1.1's gate simulation could not run
in that partial run, because the development build held no synthesized
netlist of release 1.1 (``files.synth: there is no file``); the clean run
of section 8 runs it. The grade's figures are those of its --record run.

Run 015 puts the testbench back as locked and keeps the repair as
tb/core_reset.patch, because the lock check cannot be left open and CI
failed on it.

3 Attempts
==========

Each try is one run of the grade's flow from the tree (about three minutes
with eight threads), judged on the flow's own estimate, then with the clock
report on the views' parasitics.

=====  =======================================  ===============================================
Try    Change                                   Result and cause
=====  =======================================  ===============================================
1      ECO aims each group at a read slack of   The flow's session mixed tclk's arrival into the
       0.06 ns, as sign-off times it; sizes     SRAM clock pins (credited lags read -0.45 to
       and added stages only                    -0.63 ns), and groups above the aim could not
                                                come down: reads kept 0.121 to 0.244 ns.
2      scan_mode held at 0 while aiming; a      Credited lags now sane (0.007 to 0.188 ns at the
       stage may be taken out                   ECO); removing the named delay cell by the
                                                router's buffer removal left it in place, and
                                                the stage stopped.
3      delay cell taken out by odb, loads       The layout tool refused to move a pin of the
       moved to its input net                   next cell of the chain, which is dont_touch
                                                (message in tools/README.rst).
4      dont_touch cleared around the move;      Skew at slow 0.445 ns (fclk) and 0.447 ns
       no forced first stage at the tree;       (tclk). Bank 3 kept 0.060 ns by the flow's
       the head of each group's own subtree     estimate and 0.018 ns at sign-off's parasitics:
       sized as well                            the estimate reads 0.042 ns high.
5      kept slack 0.07 ns (specification,       Skew 0.442 and 0.445 ns, bank 3 0.027 ns. The
       section 15.3)                            net that a removed cell rewired kept its old
                                                wire (no new or moved cell on it).
6      that net routed again                    56 nets routed again, figures as try 5. Kept.
=====  =======================================  ===============================================

The tclk legs were balanced from try 1 on: the tree step put one buffer on
the lclk leg and two each on the pclk and rclk legs, which brought the means
of their registers under tclk from 0.120, 0.190 and 0.193 ns before fclk's
to 0.019, -0.007 and -0.004 ns. At the ECO the groups ended as below (try 6).

==========================  ===========================  ==================  =================
Group                       Delay cells, subtree head    Read slack, ECO     Credited lag, ECO
==========================  ===========================  ==================  =================
bank 0                      1 stage buf_1, head buf_8     +0.073             +0.011
bank 1                      1 stage buf_8, head buf_8     +0.073             +0.010
bank 2                      none, head buf_8              +0.085             +0.024
bank 3                      1 stage buf_8, head buf_8     +0.070             +0.013
sequence table              none                          +0.089             -0.015
==========================  ===========================  ==================  =================

Bank 2 and the sequence table keep more than 0.07 ns with no delay at all:
their fastest assignment is the one that stands. The assignments of one or
two cells near the aim lie 0.003 to 0.02 ns apart (the ECO log lists every
timed slack).

4 Clock Figures
===============

At the tree, on placement parasitics (``make grade-cts-clock``, with lclk's
lead listed but not judged, since routing adds about 0.035 ns to it):

======  ===========  ===========  =====================
Corner  fclk skew    tclk skew    lclk lead (listed)
======  ===========  ===========  =====================
slow    0.420        0.463        0.128
typ     0.273        0.290        0.045
fast    0.192        0.210        -0.002
======  ===========  ===========  =====================

On the routed layout (``make grade-checks``, views' parasitics), in ns,
earliest early to latest late:

=====  ======  =====  ======  ======  =============  ==========
Clock  Corner  Mean   Max     Skew    Early to late  Limit
=====  ======  =====  ======  ======  =============  ==========
fclk   slow    1.883  2.042   0.274   0.442          0.6
fclk   typ     1.182  1.273   0.157   0.263          0.6
fclk   fast    0.784  0.841   0.104   0.174          0.6
lclk   slow    1.719  1.747   0.060   0.221          0.6
pclk   slow    1.035  1.044   0.015   0.113          0.6
rclk   slow    0.763  0.767   0.062   0.129          0.6
tclk   slow    1.912  2.067   0.274   0.445          0.6
tclk   typ     1.200  1.287   0.157   0.265          0.6
tclk   fast    0.802  0.853   0.104   0.175          0.6
=====  ======  =====  ======  ======  =============  ==========

lclk leads fclk by 0.163, 0.080 and 0.033 ns at slow, typ and fast (early
at every corner, 0.080 ns at typ within 0.05 to 0.15 ns). The leading SRAM
clock pin leads the fclk register mean by 0.092, 0.055 and 0.039 ns
(limit 0.15 ns). Insertion stays at 2.042 ns for fclk and 2.067 ns for tclk
(limits 2.7 and 3.5 ns).

Capture groups at slow, both ways (clock report):

================  ==========  ===============  ============  =============
SRAM              Lag (ns)    Credited lag     Credit (ns)   Read slack
================  ==========  ===============  ============  =============
bank 0            -0.072      +0.009           0.079         +0.072
bank 1            -0.054      +0.025           0.079         +0.093
bank 2            -0.064      -0.003           0.061         +0.060
bank 3            -0.092      -0.030           0.061         +0.027
sequence table    -0.153      -0.017           0.136         +0.088
================  ==========  ===============  ============  =============

The clock report's per-corner lead judgement was seen to fail on the
tree database before the note for that stage existed ("lclk lead typ:
0.045 ns", "lclk early fast: lclk mean -0.002 ns before fclk mean"). The
clock report gives the same table at typ and fast. Its new judgement
(credited lag at most 0.12 ns, read slack zero or more) fails on the layout
of run 013 at every group (0.188 to 0.281 ns), and the case
clock_report_capture_lag holds a bound that this layout exceeds.

5 Worst Paths at Slow and Fast
==============================

From ``make worst-paths`` with the grade's settings (views' parasitics).
The five worst setup paths of func at slow run from bank 3's A_DOUT into
its capture registers at +0.027 to +0.033 ns, limited by the SRAM's access
(6.80 ns) with the capture clock 0.030 ns before the bank's after credit.
The named sets:

===========================  ==========  ===========================================  =======
Set                          Check       Path                                         Slack
===========================  ==========  ===========================================  =======
bank capture registers       setup slow  g_capture[0].capture[13] to corner_turn      +2.866
                                         column[37], 6 stages
sequence table entry_word    setup slow  entry_word[8] to register_file read_data[8]  +3.622
reset scheduler              setup slow  block_timer[2] to choice_block[2], 26 stages  +0.681
bank capture registers       hold fast   g_capture[3].capture[19] to load_formatter   +0.213
                                         hold_data[83]
sequence table entry_word    hold fast   entry_word[5] to next_duration[5]            +0.385
reset scheduler              hold fast   block_eligible[6] to choice_valid             +0.380
===========================  ==========  ===========================================  =======

The trim made the capture registers earlier, which eases the paths they
launch and costs them hold; the worst of those keeps +0.213 ns at fast.
The reset scheduler keeps 0.68 ns, as in run 013, not the plan's 1.8 to
2.2 ns.

The worst hold path is now in shift mode at fast: reg_addr[8] into
register_file port_address[8] at +0.016 ns (run 013: +0.078 ns, in func).
The tclk legs delay the rclk tree by about 0.19 ns in shift, and the
register port's inputs are referred to tclk's mean arrival, so their hold
in shift tightened; the ECO's hold repair kept it positive. The worst
functional hold at fast is pix_valid at +0.082 ns.

6 Sign-off
==========

``signoff run signoff/bitplane_formatter_135.toml --record`` (development
build, seven cores, 2,619 s):

::

    SIGNOFF FAIL bitplane_formatter_135 (not signed off): 29 passed; failed: lock;
        not applicable: rebuilt, levels, faults, record

Every check but the lock passed: bench 19 of 19 at 7.407 ns, gate
simulation 24 of 24, coverage, mutants 28 of 30, slack 30 of 30 (setup
+0.027 ns, hold +0.016 ns), clocks, electrical, DRC, LVS, antenna, IR
(0.057%), power (44.93 mW), and the frozen check of ports, pins, pin order
and outline against the release 1.1 DEF. The lock fails because
tb/bitplane_formatter_tb.sv differs from the locked copy. signoff refuses a
pending row on the lock ("the lock can't be left open", also with a
'tool:' reason), so the verdict is FAIL on the lock alone rather than OPEN,
and the rows stand in signoff/pending as comments. No run with the release
bars was made.

Hold cells by cause (hold report): SRAM input pins 1.457%, fclk-to-lclk
hand-off 0.166% of its 1.0%, scan shift 0.100%, other 0.122%; 1.844% as
built, against 8%.

The deck's extra DRC rules ran apart on the same layout (``make
grade-drc-extra`` in the development build, four cores): 862 rules, no
marker, 0 shapes missing from the GDS, in 4,541 s.

7 Before and After
==================

=================================  ===================  ===================
Figure                             Run 013              Run 014
=================================  ===================  ===================
fclk skew, slow / typ / fast       0.669 / 0.413 /      0.442 / 0.263 /
                                   0.275                0.174
tclk skew, slow / typ / fast       0.759 / 0.466 /      0.445 / 0.265 /
                                   0.300                0.175
fclk insertion max, slow           2.267                2.042
tclk insertion max, slow           2.293                2.067
credited capture lag, slow         0.188 to 0.281       -0.030 to 0.025
capture lag uncredited, slow       0.127 to 0.144       -0.153 to -0.054
lclk lead, slow / typ / fast       0.176 / 0.089 /      0.163 / 0.080 /
                                   0.039                0.033
SRAM lead, slow                    0.106                0.092
setup slack, func slow             +0.256               +0.027
hold slack, worst                  +0.078 (func fast)   +0.016 (shift fast)
reset scheduler, setup slow        +0.688               +0.681
hold cells as built                1.678%               1.844%
cell area (um2)                    691,773              692,649
power, typ (mW)                    45.11                44.93
IR drop                            0.112%               0.057%
core_reset at 7.407 ns             watchdog             passes
sign-off                           FAIL: bench,         FAIL: lock
                                   coverage, mutants,
                                   gatesim, record
=================================  ===================  ===================

8 Clean Run
===========

``make signoff`` without the release bars ran in a clean checkout of
commit ea56fde with an empty build folder, beside CI for part of the time
(6,618 s, exit status 2 from the lock). A first start at commit 495df21
stopped after release 1.0's sign-off, because the target ended at the first
failed sign-off; commit ea56fde lets each level write its hand-off set and
the next level run. The verdicts:

::

    SIGNOFF FAIL bitplane_formatter (not signed off): 29 passed; failed: lock;
        not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL bitplane_formatter-eco (not signed off): 30 passed; failed: lock;
        not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bitplane_formatter_135 (not signed off): 30 passed; failed: lock;
        not applicable: rebuilt, levels, faults

=======================  ==================================================================
Level                    Judged DEF (SHA-256), delivered DEF and GDS
=======================  ==================================================================
release 1.0              67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d, same
release 1.1              7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2, same
grade                    0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d, same
=======================  ==================================================================

The DEFs of releases 1.0 and 1.1 equal those of their release manifests,
and the grade's equals the development build's layout of this run, so its
record item passed against the rows of commit 5ce3aff. Each manifest names
commit ea56fde, a clean work tree and its verdict; the grade's names run
013 as its record, since the Makefile named run 014 only from a later
commit. The own checks of every level passed in the same run, the grade's
clock report at the tree and routed, its capture-lag case, hold report,
worst paths, scan shift of six chains, reset check, floorplan check and
view check among them. No run with the release bars was made.
