..  ---------------------------------------------------------------------------
..  releases.rst
..  Release histories of the block
..  ---------------------------------------------------------------------------

=================
Release Histories
=================

This document holds what the README no longer carries: how each release
came about, the core-reset test and the lock, the figures of release 1.1,
and the weak points of releases 1.0 and 1.1. The records in runs/ hold the
full runs; the integration notes say what each release changes for the
chip.

1 Release 1.0
=============

Release 1.0 is the layout of commit ccfdfb1, and ``make`` still rebuilds
it byte for byte. Its
release run (record 010) ended in ``SIGNOFF PASS bitplane_formatter: 30
passed; not applicable: frozen, rebuilt, levels, faults``. The RTL and the
outline have been frozen since commit 7885b29. The one RTL change since
then holds the assertions off until reset has acted and leaves the netlist
unchanged (run 009).

doc/layout.png is drawn by ``make picture`` from the final DEF of release
1.0: the four banks in two rows with the capture and plane-select channel
between them and the spine in the middle, the degamma tables in the
south-west and the sequence table in the south-east.

2 Release 1.1
=============

Release 1.1 adds the status bit STATUS.LOAD_LATE, which tells the chip's
firmware that a mirror row went out late because its data had not arrived
from frame memory in time (interface specification, section 7.7). It was
made as an ECO on the routed database of release 1.0, whose RTL and scripts
stay unchanged: the RTL and testbench change is the patch
eco/load_late.patch, and flow/eco_load_late.tcl adds 37 cells in free
sites, moves and removes none, and reroutes 123 nets (specification,
section 14, record 011). Nothing changes at the pins. Scan chain 4 grows by
one flop.

Release 1.1 is the layout of commit ea99fa6. ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of ea99fa6 (6,012 s, record 011) rebuilt release 1.0 and judged
it, then applied the patch, synthesized it, ran the ECO and judged that,
both with the release bars:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults

Since the testbench took the core-reset repair (section 7), the patch
applies with ``--fuzz=0`` as before, but its six hunks after
test_core_reset land 18 lines later (patch log of ``make eco-source``).

2.1 Figures of Release 1.1
--------------------------

The clock trees of release 1.1 at each corner, from ``make eco-checks``
(record 011). Insertion is the late arrival with the constraints' 5% derate
over every sink, SRAM clock pins included; the last column is the spread
from the earliest early arrival to the latest late one.

=====  ======  =====  ========  =========  ========  =========  ==================
Clock  Corner  Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Early to late (ns)
=====  ======  =====  ========  =========  ========  =========  ==================
fclk   slow    5785   1.600     1.715      1.796     0.196      0.348
fclk   typ     5785   1.019     1.091      1.146     0.127      0.224
fclk   fast    5785   0.675     0.731      0.785     0.110      0.175
lclk   slow    148    1.614     1.634      1.656     0.042      0.196
lclk   typ     148    1.028     1.046      1.063     0.035      0.133
lclk   fast    148    0.684     0.712      0.726     0.042      0.107
pclk   slow    911    1.003     1.017      1.036     0.033      0.128
pclk   typ     911    0.640     0.650      0.660     0.020      0.081
pclk   fast    911    0.437     0.446      0.455     0.018      0.059
rclk   slow    132    0.701     0.720      0.724     0.024      0.090
rclk   typ     132    0.443     0.457      0.460     0.017      0.059
rclk   fast    132    0.300     0.311      0.314     0.014      0.042
tclk   slow    6976   1.590     1.722      1.824     0.234      0.386
tclk   typ     6976   1.004     1.093      1.163     0.159      0.254
tclk   fast    6976   0.686     0.736      0.798     0.112      0.177
=====  ======  =====  ========  =========  ========  =========  ==================

lclk leads fclk by 0.081, 0.045 and 0.019 ns at slow, typ and fast, and
the SRAM clock pins lead the fclk register mean by at most 0.115, 0.072 and
0.056 ns. The hold cells by cause, each counted once under the mode and
corner of its least slack (every cell binds at fast, 673 in func and 179 in
shift):

==========================  =====  ==========  ======  ====================
Cause                       Cells  Area (um2)  Share   Allotment
==========================  =====  ==========  ======  ====================
SRAM input pins             646    9,583.7     1.387%  2.5%
cross-domain, fclk to lclk  44     399.2       0.058%  1% with lclk to fclk
cross-domain, lclk to fclk  1      7.3         0.001%
scan shift                  71     517.1       0.075%  2.5%
other (input ports)         90     898.1       0.130%  1%
total                       852    11,405.3    1.651%  8%
==========================  =====  ==========  ======  ====================

3 The 135 MHz Grade and Release 1.2
===================================

The grade is release 1.1's function for the chip's faster product, with
fclk at 135 MHz (7.407 ns) and lclk at 67.5 MHz, so a plane loads in 91 us
instead of 105 us. It is laid out again from synthesis to GDS and is a
drop-in for release 1.1: same outline, ports, pin shapes and pin order,
macro places and grid (specification, section 15; integration notes,
section 13). Its settings enter the flow by variables whose defaults build
release 1.0, so the rebuild of releases 1.0 and 1.1 stays byte for byte.

==========  =========================================================================
Run         What it decided
==========  =========================================================================
012         the capture groups of the bank and sequence-table reads delayed behind
            their clock gates; skew at slow open (fclk 0.669, tclk 0.759 ns)
013         release run at 3d8b4cb: SIGNOFF FAIL on the core-reset run and the
            record; not signed off
014         each capture group aimed at the read slack that the specification keeps,
            tclk legs delayed to fclk's in shift: skew closed (0.442, 0.445 ns);
            the core-reset repair in the testbench
015         the repair kept as a patch beside the locked testbench, since signoff
            refuses a pending row on the lock; grade SIGNOFF OPEN on its four
            core-reset items
016         the lock takes the repair; release run of release 1.2
==========  =========================================================================

Release 1.2 is the grade's layout of run 014 (flow of commit d0adaf3),
judged with the release bars by run 016. Its figures stand in the README's
table and in record 016.

4 Release 1.3: Spare Cells
==========================

Release 1.3 is release 1.2 laid out again with spare cells, so that a fix
after tape-out can be made in metal alone. The function, RTL, testbench,
constraints, limits and pins are release 1.2's, and the layout is a flow
variant of the grade's from its floorplan on (specification, section 16;
integration notes, section 14). 168 clusters of 19 cells stand on a
staggered grid of 95 um pitch, and every register lies within 98.6 um of
one.

==========  =========================================================================
Run         What it decided
==========  =========================================================================
017         the staggered grid, hard blockages and channel mouths as keep-outs with
            an 8 um margin, the spare tie nets named apart from their tie cells;
            the spare check and the chain check with their bad inputs
018         release run of release 1.3, with releases 1.0 to 1.2 beside it
==========  =========================================================================

Release 1.3 is the spare variant's layout of commit bef7827, judged with
the release bars by run 018. Its figures stand in the README's table and in
record 018.

5 Release 1.4: Single-Pass Mode in Metal
========================================

Release 1.4 adds CONTROL[2] SINGLE_PASS to release 1.3 in Metal1 to Metal5
and their vias alone, so that a resin printer or a 3D scanner can run one
pass of the sequence a start. It is the first change made on the spare
cells: ten spares of two clusters are reconnected, the spare flop is
stitched into scan chain 4, and 25 nets are routed again, with every cell,
fill and tap in its place (specification, section 17; interface
specification, section 7.8; integration notes, section 15).

==========  =========================================================================
Run         What it decided
==========  =========================================================================
019         the mapping onto spare_009 and spare_038, chain 4 between acknowledge
            and active, the sequence_run buffer, the checks of used spares and the
            changed-mask list with their bad inputs, the extra DRC of 1.3 and 1.4
020         release run of release 1.4, with releases 1.0 to 1.3 beside it
==========  =========================================================================

Release 1.4 is the metal variant's layout of commit 7ab4b48, judged with
the release bars by run 020. Its figures stand in the README's table and in
record 020.

6 Release 1.5: Power Recovery
=============================

Release 1.5 is release 1.4's function laid out again at 135 MHz with at
least 8% less power, to replace release 1.4 in the chip. The analysis
of release 1.4's sign-off tables found the power in clock pins that toggle
while their flops hold, so the release gates them: clock gates in the RTL
on low-duty register groups, held macro-pin registers checked against
simulation-only copies, spare flops behind spare gates tied low, and
downsizing with a slack floor (specification, section 18; integration
notes, section 16). Pins, outline, straps, timing targets and the rule of
the spare clusters are those of release 1.4. At the interface only the
frame buffer mend of section 9 differs.

==========  =========================================================================
Run         What it decided
==========  =========================================================================
021         the power analysis of release 1.4, the gates and their enable proof,
            eight FIFO gates of four entries each in place of 32 for the
            testbench's time, the spare gates, the lclk trim, the slack floor,
            the skew bound kept at the grade's
022         release run of release 1.5, with releases 1.0 to 1.4 beside it
023         the frame buffer mend (section 9) laid out again, registers pulled
            toward their spare cluster before legalization, spares joined to the
            supplies at insertion
024         release run of release 1.5 with the mend, stopped with releases 1.0,
            1.2 and 1.3 judged
025         release run of release 1.5 with the mend, with releases 1.0 to 1.4
            beside it
026         the tree stage's capture lag bound, release 1.5 laid out again
027         release run of release 1.5 with the capture lag bound, with releases
            1.0 to 1.4 beside it
==========  =========================================================================

Release 1.5 is the power variant's layout of commit 98518fa (run 026), with
the frame buffer mend and the tree stage's capture lag bound, judged with
the release bars by run 027 at commit e165f8e. Its figures stand in the
README's table and in records 026 and 027. The layout of commit 013f5b8
(runs 023 and 025), whose tree put bank 3's capture group past the clock
report's bound, and that of commit 528a9f3 (runs 021 and 022), which lacks
the mend, are replaced.

7 The Core-Reset Test and the Lock
==================================

The core-reset run of the testbench as first locked waited, after video
stopped, for a write held by the memory during a read burst. Whether a
write is still pending then depends on the ratio of fclk to pclk, and at
the grade's 7.407 ns the block had written every beat before the hold
began, so the run ended at the watchdog (run 012); it passed at 8.51 ns.

The repair changes only the body of test_core_reset: the memory holds the
writes while video still runs, video stops once a write waits, and each
wait ends with its own error after 40,000 fclk cycles. Every check of the
run is kept. Put into the locked file (run 014), it failed the lock check
at every level, and CI with it, since signoff refuses a pending row on the
lock with or without a 'tool:' reason. The testbench therefore went back
to the locked text and the repair was kept as a patch, applied by a make
target to copies of releases 1.0 and 1.1 (run 015). The lock then took the
repair, the testbench was made equal to it (commit b3db9ea), and the patch,
its target and the grade's four core-reset rows were removed (commit
6817bcf).

With the repaired test the trigger comes at memory cycle 64,890 at
8.51 ns (write held 44 fclk cycles after the hold began) and at 71,752 at
7.407 ns (972 cycles), in every run since 014. In the failure case the
line "write held N fclk cycles after the hold began" prints the bound of
40,000 after the error instead of a held write. This is a weakness of the
locked test's message and is listed, not changed.

8 Weak Points of Releases 1.0 and 1.1
=====================================

* The whole sign-off runs leave out the deck's extra DRC rules, as a
  release over 10,000 cells allows. They ran apart with no marker on the
  layout of release 1.0 (``make drc-extra``, 4,216 s, record 010) and on
  that of release 1.1 (``make eco-drc-extra``, 5,216 s, record 011), and
  CI does not run them.
* That a LOAD_LATE event in the very cycle of a clearing write keeps the
  bit set is checked by a checker bound into the register file, in ``make
  eco-bench`` only. Sign-off's bench sees it only through a sustained
  starvation, in which every cycle has an event (record 011).
* Two drawn mutants survive in the reset scheduler (28 of 30 caught, bar
  26). Both change the winner only when a higher-numbered eligible block
  has a strictly lower timer than a lower-numbered one. The sequencing
  rules never produce that, because blocks are loaded and reset in block
  order and every block of an entry takes the same duration
  (specification, section 12.2). The testbench assertion
  eligible_timers_ordered checks the rule in every cycle of ``make bench``
  and fails on the kept bad input of ``make bench-case`` (runs 006 and
  009). Sign-off's bench leaves it out, because it is bound inside the
  design.
* Two control mutants of the pixel reset survive as well (18 of 20).
  Mutant 106 (dither) is equivalent under the minimum reset lengths.
  Mutant 99 (corner_turn) makes a pixel reset cut off one fclk cycle
  earlier, which the interface's two-to-three-cycle reset latency allows,
  so no check from the specification can catch it. A sweep of rst_pix_n
  over 64 offsets was tried in a scratch build and did not kill it; the
  sweep is not in the bench (specification, section 12.2, record 011).
* The run from a random start is part of ``make bench`` (and CI), not of
  sign-off's bench list, which holds its maximum of twelve runs and draws
  its own starts for the gate-level runs. The simulator's two-state mode
  does not honour ``disable iff`` at the first clock edge, so random
  starts are drawn in Verilator only (run 009, tools/README.rst).
* lclk leads fclk by 0.081, 0.045 and 0.019 ns at slow, typ and fast in
  release 1.1, early at every corner and within the 0.3 ns match, but short
  of about 0.1 ns at typ, the aim that the specification states for the
  grade (section 6); the clock report lists the typ figure for these
  releases without judging it.
* The Liberty models are written for func only, and cannot express the
  maximum-delay bound of the three reset inputs, which they read 0.27 to
  0.91 ns more optimistic than flat timing. Shift and the resets are timed
  flat at the chip (integration notes, section 2).
* The mutants are drawn at the default TILE_WIDTH 256 only. The testbench
  passes at 64 and 128 too.
* The worst-paths report times in the router's timer, which read the
  shift hold of reg_rdata at fast 5 ps below sign-off's in release 1.1
  (+0.070 against +0.075 ns). The view check times in sign-off's timer and
  agrees within 1.9 ps.

9 Frame Buffer Fault of Releases 1.0 to 1.4
===========================================

Releases 1.0 to 1.4 choose the buffer of a new frame without regard to a
frame whose last plane words are still waiting on the write channel. When
mem_wr_ready stays low across the end of a frame and into the next one, the
next frame can take the waiting frame's buffer, and the waiting frame is then
made complete in it. FRAME_STATUS shows the buffer being written as the
newest complete frame, STATUS.OVERFLOW stays 0, and a pass started then loads
a torn picture. It takes a stall beyond the interface's back-pressure limit
or a vertical blanking shorter than 256 pclk cycles. Release 1.5 abandons
such a frame at the next frame start with STATUS.OVERFLOW (interface
specification, section 6.4); the bench run ``frame_stall`` fails on release
1.4's corner turn and passes on release 1.5's.
