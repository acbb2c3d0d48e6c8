..  ---------------------------------------------------------------------------
..  012-grade-135-closure.rst
..  The 135 MHz grade: first timing and clock steps
..  ---------------------------------------------------------------------------

=================================================
Run 012: The 135 MHz Grade, Timing and Clocking
=================================================

1 Setup
=======

The grade is release 1.1's patched RTL synthesized at fclk 7.407 ns and
lclk 14.814 ns (``make grade-synth``) and laid out in its own flow folder
(``make grade-layout``). The constraints are release 1.0's files read with
BITPLANE_GRADE = 135 (specification, section 15.2). Every signal pin is
copied from the release 1.1 DEF and fixed, and the macro channel keeps
release 1.0's 69 rows, so outline, macros and grid are those of release
1.0. Synthesis gave 25,004 cells (22,086 without buffers), 6,965 flops and
512,854 um2, with an estimated worst slack of -0.57 ns that its own note
puts on a synchronizer path, missed by 0.3% of the clock in the estimate.
All runs below used 8 threads and the commits named.

2 First Placed Timing
=====================

The first placed database (3_5_place_dp, commit 3986bb9 and later; no
step of the grade acts before the clock tree) was timed at slow by
``scripts/placed_paths.tcl`` with ideal clocks, scan flops, clock gates, the
5% derates and the grade's uncertainties. No endpoint failed. The worst
path of each interface is listed below.

=================  ===========  ====================================================
Interface          Slack (ns)   Path
=================  ===========  ====================================================
bank read          +0.076       bank0 A_DOUT[62] to g_capture[0].capture[62]
sequence table     +0.119       sequence_table A_DOUT[0] to entry_word[0]
memory port in     +0.903       mem_rd_req_ready to mem_rd_req_addr[9] load enable
reset scheduler    +0.984       block_timer[144] to choice_block[0]
memory port out    +1.115       mem_rd_req_addr[0] to its port
load bus           +5.376       load_data[111] to its port
fclk to lclk       +5.541       handoff_data[22] to load_data[22]
=================  ===========  ====================================================

The SRAM reads bind, as the review found (G1, G2). With ideal clocks they
pass by 0.08 and 0.12 ns, but the tree builder balances the SRAM clock pins
with the registers, and after derates a bank arrives behind its capture
registers. The reset scheduler's compare keeps 0.98 ns at placement, less
than the 1.8 to 2.2 ns that section 13.2 of the plan expects (G5); it
closed with margin after routing (section 4).

3 Clock Steps
=============

Each attempt below was built from the same placement and judged by the
clock report of its final layout (``make clock-report`` with the grade's
settings). Lag is the earliest early clock arrival of a capture group less
the late SRAM clock arrival at slow, with an aim of at least 0.10 ns. Skew
is the spread from the earliest early arrival to the latest late one, held
to 0.6 ns.

====  ==========================================  ==============  ============  ============  ====================
Try   Change                                      Lag at slow     fclk skew     tclk skew     lclk lead, slow/fast
                                                  (ns)            slow (ns)     slow (ns)     (ns)
====  ==========================================  ==============  ============  ============  ====================
1     capture groups to 0.15 ns at the tree,      0.208-0.287     0.773         0.936         0.282 / 0.086
      two lclk trims behind the fclk mux
2     groups to 0.05 ns at the tree               0.089-0.177     0.653         0.825         0.274 / 0.082
3     lclk trims ahead of the mux, tree skew      0.068-0.161     0.662         0.653         0.376 / 0.152
      bound 0.06 ns
4     groups short at the tree, brought to        0.169-0.196     0.716         0.806         0.179 / 0.041
      0.11 ns at the ECO stage, one trim ahead
5     4, with the ECO aim at 0.065 ns and two     0.126-0.152     0.719         0.767         0.192 / 0.046
      bank clock pins moved to other tree nets
6     5, with early fclk leaves delayed           0.128-0.149     0.941         0.986         0.293 / 0.090
7     4, with the ECO aim at 0.065 ns (kept)      0.127-0.144     0.669         0.759         0.176 / 0.039
====  ==========================================  ==============  ============  ============  ====================

The first routed layout (try 1, with two unloaded inverters that setup
repair had left, since removed by the post-CTS hook) passed sign-off's
timing: setup +0.357 ns at slow in func, on the bank0 read, and hold
+0.031 ns at fast. Its capture groups sat 0.21 to 0.29 ns behind their
SRAMs, because a delay buffer adds about 0.09 ns and the tree's estimate
at placement parasitics missed the routed lag by 0.00 to 0.11 ns. Try 2
aimed lower and left bank0 at 0.089 ns. From try 4 on, the tree step stops
short of the aim and the ECO stage measures each group on extracted
parasitics and resizes its delay buffers (buf_2, buf_8, buf_1, buf_4 and
buf_16, about 0.01 ns apart) or adds one, which brought every group to
0.127 to 0.152 ns. The ECO's own estimate reads about 0.05 ns low against
the views' extraction, so its aim is 0.065 ns.

Try 3's tree bound rebuilt the tree and took the lclk lead past 0.3 ns.
Try 5 moved the clock pins of banks 2 and 3 to nets of the fclk tree with
an earlier arrival, to let their groups sit earlier. One of those nets lay
behind a clock gate, which sign-off's equivalence and RTL checks reported
as changed macro inputs (A_CLK of bank2 and bank3) and which broke the
workload on the netlist; restricted to the ungated tree the move found no
better net, so it was dropped. Try 6 put a buffer on every fclk leaf more
than 0.08 ns early, which raised the whole tree and widened the skew.

4 Result
========

Try 7 (commit d99eca8) is the grade's layout. Its capture groups meet the
aim at every corner and its insertion, SRAM lead and lclk match meet their
targets. The early-to-late skew of fclk at slow is 0.669 ns and that of
tclk at slow 0.759 ns, against 0.6 ns; typ and fast pass (fclk 0.413 and
0.275 ns). The cause is the sum of the parts. The derates count 0.2 ns on
an insertion of about 2 ns, the fclk registers spread over 0.19 ns, the
bank clock pins arrive within 0.05 ns of the register mean, so the capture
groups must sit about 0.25 ns above it, and the 0.09 ns buffer steps leave
them up to 0.04 ns above the aim. In shift mode the lclk, pclk and rclk
sinks arrive about 0.15 ns before the fclk sinks, which adds to tclk's
spread. Neither skew is judged by sign-off, whose own checks passed on this
layout (section 5). The miss stands open in the README.

5 Sign-off
==========

``signoff run signoff/bitplane_formatter_135.toml`` on try 7 is recorded in
run 013 with the release bars, and in this run without them. Its bench run
test=core_reset fails at the grade's period with the testbench's watchdog
(section 6), and with it the coverage and mutant runs that repeat it.

6 Testbench at 135 MHz
======================

The core-reset run passes at 8.51 ns and ends at the watchdog at 7.407 ns
with no error reported before it. The test stops video and then waits
until the memory holds a write while a read burst is at its fourth beat,
before it asserts rst_core_n. A copy of the testbench with a counter in
that wait (not kept) showed the cause, given in the README and in
signoff/pending. The testbench and the RTL are locked for the grade, so
the run stays failing and is listed.
