..  ---------------------------------------------------------------------------
..  023-frame-buffer.rst
..  Release 1.5 laid out again with the frame buffer mend
..  ---------------------------------------------------------------------------

=================================================
Run 023: Release 1.5 With the Frame Buffer Mend
=================================================

1 Cause
=======

A write stall across the end of a frame let the next frame choose the
buffer of the frame whose last plane words were still held, and that frame
was then made complete in it. With mem_wr_ready held from 37 pixels before
frame 1's last pixel until 97 fclk cycles into frame 2, with 279 pclk of
blanking, the bench run
frame_stall on release 1.4's corner turn gave:

::

    ERROR 12636158.6 ns: newest_not_written: newest complete buffer 1 is the buffer being written while a frame is written
    ERROR 12636611.3 ns: frame_status_newest_written: FRAME_STATUS 00010015 shows newest complete buffer 1 as the buffer being written, 92 fclk cycles after ready rose
    ERROR 12675811.3 ns: held_frame_buffer: frame 1 made complete in buffer 1, which frame 2 is writing (FRAME_STATUS 00010015)

The second seed (held from 10 pixels before the end until 128 cycles into
frame 2, 343 pclk of blanking) and TILE_WIDTH 64 failed with the same three
lines. eco/frame_buffer.patch gives such a frame
up at the next frame start with STATUS.OVERFLOW (interface specification,
section 6.4). On the mended RTL both seeds pass at both widths, and every
other run of the bench passes. The kept bad input (the release 1.5 source
without the mend) is ``make power-bench-frame-case``.

2 Proof
=======

With the golden of the enable proof left at release 1.4's RTL, the proof
ended INCONCLUSIVE (exit 2) and named the registers that differ:

::

    diagnosis: points that differ ... u_corner_turn.newest_buffer[0]$_DFFE_PP_:data,
    u_corner_turn.newest_buffer[1]$_DFFE_PP_:data, u_corner_turn.newest_valid$_DFFE_PP_:data,
    u_corner_turn.closing_intact$_DFFE_PP_:data and 2 more

With the mend in a copy of the golden (build/power/golden), ``make
power-proof`` gives EQUIVALENT, and its kept bad input and the FIFO mutant's
form give NOT-EQUIVALENT.

3 Layouts
=========

Each layout of the level bitplane_formatter_135-power was built from the
mended netlist on eight threads.

======  ==========  ==================================================  =============================
Layout  Commit      Change                                              Outcome
======  ==========  ==================================================  =============================
A       408ed68     the mend alone                                      sign-off PASS, spare reach
                                                                        100.1 um (spare check FAIL)
B       (stopped)   clusters inserted for a reach of 92 um              227 clusters, 7.3% of area
C       73e2ab7     registers beyond 90 um pulled toward their cluster  sign-off PASS, reach 99.1 um
D       013f5b8     spares joined to the supplies at insertion          sign-off PASS, the release
======  ==========  ==================================================  =============================

In layout A the insertion left every register within 94.9 um of a cluster,
but detailed placement moved a plane register of the corner turn to
99.2 um and the legalization after the tree to 100.1 um, over the 100 um
of the spare check. Inserting for 92 um (layout B) added clusters all over
the grid, whose own farthest points lie at 95 um, and was stopped at the
tree. Layout C pulls the 360 registers that lay beyond 90 um toward their
nearest cluster, by at most 4.9 um, before detailed placement. The farthest
register then ends at 99.1 um, a flop of the memory port in the channel.

CI's new run through global placement then found the spares' 6,536 supply
pins unconnected in the placed database, since the flow joined them to the
supplies only at the clock tree. Layout D runs global_connect in the spare
hook. Releases 1.3 and 1.4 rebuilt byte for byte with it, but release 1.5's
layout changed: the repair moves cells away from the supply rails that sag
most, and it now sees the spares on the rails from placement on.

4 Sign-off
==========

``signoff run signoff/bitplane_formatter_135_power.toml --record`` ran on
layouts A, C and D, on 12 and 13 threads, partly beside other work; on
layout D it took 2,596 s and renewed release 1.5's rows of runs/signoff.csv.
Its DEF has the SHA-256
8d7704126791863137497400da215b3973e5c345282b7fcdee2432ef5a51aa5f. The
figures of each sign-off are given below beside those of run 021.

==============================  ============  ============  ============  ============
Figure                          Run 021       Layout A      Layout C      Layout D
==============================  ============  ============  ============  ============
verdict                         PASS          PASS          PASS          PASS
power, typ, workload (mW)       37.178        36.914        36.904        36.902
setup, func, slow (ns)          +0.087        +0.076        +0.088        +0.092
hold, worst (ns)                +0.069        +0.077        +0.081        +0.079
cell area (um2)                 725,613       727,220       727,070       726,769
mutants, all / control          28 / 16       28 / 16       28 / 16       28 / 16
==============================  ============  ============  ============  ============

The six surviving mutants are those of run 021: two comparator mutants of
the reset scheduler, the FIFO gate's group select (93), sent_block[1]
inverted (95), and the pixel-reset mutants of the corner turn and the
dither. None lies in the mended logic.

On layout A the view check's arcs, run apart, were within 8.3 ps of flat
timing at every corner, mem_wr_ready's hold within 0.8 ps. The 23.3 ps of
run 022 at that input did not come back, and its cause was not found. The
view check passes on layout C (worst input hold arc 7.5 ps at slow).

5 CI
====

CI at commit 73a28f0, in a fresh clone with an empty HOME, beside the sign-off of
layout C, took 2,305 s and failed in ci-grade and ci-levels on the placed
check of releases 1.3 and 1.5:

::

    FAIL: 6536 supply pins are not connected, such as spare_gate_00/VDD ...
    FAIL: func: check_setup finds 166 unclocked register/latch pins

The first is mended by layout D. The second counts the spare flops behind
spare gates tied low, which have no clock by design. The check now leaves
out a spare flop whose clock net a spare gate drives, and still fails on a
functional gate held off the same way (tests/cases/check_placed_gated_functional.sdc,
192 flops). ci-grade and ci-levels then passed at commit afe8178, with
SIGNOFF PARTIAL and lock, sdc, constrained and exceptions passed at each of
the six levels.

6 Own Checks on Layout D
========================

Every own check of release 1.5 passed on layout D (make power-checks with
LAYOUTS_BUILT set, after the views): clock report, hold report, worst
paths, exceptions, scan shift through six chains of 1,161 flops, four-state
reset, floorplan, and the spare check with its kept bad input. The view
check passed against the sign-off of layout D. Its figures are given below
beside those of run 021.

==================================  ================  ================
Figure                              Run 021           Layout D
==================================  ================  ================
fclk insertion, slow (ns)           2.055             1.881
fclk skew, early to late (ns)       0.466             0.422
tclk skew, early to late (ns)       0.479             0.504
lclk lead, slow / typ / fast (ns)   0.162 / 0.093     0.129 / 0.084
                                    / 0.060           / 0.065
SRAM clock lead, slow (ns)          0.137             0.096
hold cells (share, cells)           1.740%, 999       1.460%, 820
spare reach, area                   99.9 um, 5.08%    99.1 um, 5.01%
spare gates                         56                57
==================================  ================  ================

The fclk skew stays above release 1.4's 0.385 ns, within sign-off's
0.6 ns, for the cause that record 021 gives. The deck's extra DRC rules
were not run on layout D.
