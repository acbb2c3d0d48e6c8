..  ---------------------------------------------------------------------------
..  026-capture-lag-bound.rst
..  Release 1.5 laid out again with the tree stage's capture lag bound
..  ---------------------------------------------------------------------------

=============================================
Run 026: Release 1.5 with a Capture Lag Bound
=============================================

1 Cause
=======

In release run 025 the clock report of release 1.5's tree, on placement
parasitics, failed on bank 3's capture group: 0.143 ns after its SRAM clock
at slow (credited), against the report's 0.12 ns. The tree stage's hook
delays each capture group in whole steps of buf_2 cells until its read
keeps the aim, and it had timed the bank 3 read at 0.070 ns, less than half
a picosecond short of the 0.07 ns aim. It then added one buf_2 on each of
the group's eight leaf clock nets, and that step moved the whole group by
0.144 ns. The hook only added delay, so a read that missed its aim by less
than a step still took the full step.

Commit 98518fa gives the hook a bound on the credited lag
(BITPLANE_CTS_LAG_MOST, 0.11 ns for the levels of the 135 MHz grade). After
each step the read is timed again, and a step that would put the group past
the bound is taken back: the loads of each new buffer return to the net
they were cut from, and the buffer and its net are removed. The read is
then left to the ECO stage. The bound lies 0.01 ns inside the clock
report's 0.12 ns, since the report read 0.003 ns more lag on the same
layout than the hook (0.143 against 0.140 ns).

2 Run
=====

``make signoff SIGNOFF_FLAGS="--release --record"`` ran in a clean
checkout with an empty build folder, from 13:32, with the flow of commit
98518fa before one comment of the hook was reworded. It built the six
layouts one after another by 13:45, at eight threads each. Sign-off refused each
level's run, as it refuses a release run that writes the record:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks of releases 1.2 to 1.5 ran after those refusals
until the target was stopped at 13:55, with the frame checks of release
1.5 and part of the checks of releases 1.0 and 1.1 unfinished. Release 1.5's
sign-off was then run alone on that layout, on fifteen threads, with
``--record``, from 13:55 to 14:46:

::

    signoff run signoff/bitplane_formatter_135_power.toml -j 15 --record
    SIGNOFF PASS bitplane_formatter_135-power: 30 passed; not applicable: rebuilt, levels, faults, record

Its fourteen figures replace release 1.5's rows in runs/signoff.csv. The
power report and the view check ran afterwards on its report, and both
passed. The release bars were not applied in this run; record 027 holds
the release run.

3 Layouts
=========

The layouts of releases 1.0 to 1.4 rebuilt byte for byte; their capture
groups stay within the bound, so the hook took nothing back. Release 1.5's
layout changed. The SHA-256 of each DEF is given below.

=======  ================================================================
Release  SHA-256 of 6_final.def
=======  ================================================================
1.0      67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
1.1      7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2
1.2      0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d
1.3      3a40abf8a3e5ab4b1506c165bd48f11cab31980221c6ea7e6dacd428458cdf63
1.4      12ad5d14b41a68be27288531e0b98743911fb3d33690645a9508abdd1f29d053
1.5      fa99d6b03863008189fccb45c4263b969ca644a9d791cfe9585dd69d0ac02a97
=======  ================================================================

Release 1.5's tree stage ran as before up to bank 3, whose step it took
back:

::

    post_cts: read from u_bank_arbiter.bank3.macro keeps 0.070 ns, 64 capture registers -0.004 ns after it (credited), -0.118 ns (uncredited)
    post_cts: a step would put the capture registers of u_bank_arbiter.bank3.macro 0.140 ns after it (credited), more than 0.110 ns; 8 buffers taken back
    post_cts: read from u_bank_arbiter.bank3.macro keeps 0.070 ns, 64 capture registers -0.004 ns after it (credited), left to the ECO stage
    post_cts: 28 buffers delay the SRAM capture registers

The other groups took the steps of run 023 (36 buffers then, eight of them
bank 3's). The ECO stage found the bank 3 read at 0.099 ns on extracted
parasitics and changed nothing in that group. Bank 3's group in the two
clock reports:

======================  =================  ================
Bank 3 capture group    Tree, placement    Routed, ECO
======================  =================  ================
credited lag, slow      -0.008 ns          0.008 ns
read setup slack, slow  0.063 ns           0.087 ns
======================  =================  ================

Both reports passed every item (58 at the tree, 62 routed).

4 Figures
=========

Sign-off of release 1.5 on this layout, against run 023's layout D:

================================  ==================  ==================
Figure                            Run 023             Run 026
================================  ==================  ==================
power, typ, workload (mW)         36.902              36.897
setup, func, slow / typ / fast    +0.092 / +1.379     +0.089 / +1.507
                                  / +1.917            / +2.002
setup, shift, slow / typ / fast   +3.181 / +3.497     +3.179 / +3.497
                                  / +3.675            / +3.674
hold, func, slow / typ / fast     +0.196 / +0.126     +0.207 / +0.130
                                  / +0.079            / +0.077
hold, shift, slow / typ / fast    +0.273 / +0.166     +0.273 / +0.163
                                  / +0.079            / +0.081
static IR drop, VDD / VSS (%)     0.063 / 0.043       0.105 / 0.043
cell area (um2)                   726,769             726,927
fclk skew, early to late, slow    0.422               0.407
tclk skew, early to late, slow    0.504               0.515
lclk lead, slow / typ / fast      0.129 / 0.084       0.140 / 0.088
                                  / 0.065             / 0.066
hold cells, share of cell area    1.460% (820)        1.486% (832)
spare reach, spare area           99.1 um, 5.01%      99.1 um, 5.01%
================================  ==================  ==================

The worst setup path is still the bank 3 read (+0.089 ns at slow), and
the worst hold slack is functional at fast. DRC, LVS and the router show
no marker. The view check's worst input hold arc differs by 8.0 ps at
slow, within its 10 ps. The power report sums to 36.897 mW by unit
(specification, section 18.9).

5 Own Checks Seen
=================

On release 1.5's new layout, in the stopped target of section 2: the
clock report at the tree and routed, the hold report, worst paths, scan
shift through six chains, the four-state reset check, the floorplan check
and the spare check passed, and each of their kept bad inputs failed as
it must (the clock report's capture-lag, gated-functional and tree-branch
cases, the placed-SPEF, worst-paths, spare-check, chain and floorplan
cases). The power report's bad-input case failed without its message
there, because sign-off's report was missing; it ran again in the release
run. The frame checks and the hand-off set were not made in this run.
