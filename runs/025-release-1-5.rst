..  ---------------------------------------------------------------------------
..  025-release-1-5.rst
..  Release run of release 1.5 with the frame buffer mend
..  ---------------------------------------------------------------------------

===============================
Run 025: Release 1.5 Signed Off
===============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit 691026e with an empty build folder, from 07:31 to 10:31 (10,789 s). It
synthesized the five netlists and built the six layouts one after another,
each at eight threads as its release was built, in 11.5 minutes. The six
levels then ran three at a time, with the whole sign-off on five threads
each, and release 1.5's frame checks as a seventh job. The patches applied
with ``--fuzz=0``. Beside it ran, in another build folder, the extra DRC
of release 1.5 (section 4) at the lowest priority, bench builds on four
threads for the diagnosis of mutant 95 during most of its first two hours,
and the bench build of section 5 for 11 minutes. Each sign-off took 54 to
76 minutes.

Every level ended with SIGNOFF PASS under the release bars and wrote its
hand-off set, whose manifest names this record, the commit and the
verdict:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-power: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5's sign-off gave the figures of run 023 on the same DEF: power
36.902 mW, setup slack +0.092 ns and hold slack +0.079 ns. frame_stall
passed at TILE_WIDTH 64 with both seeds (38.0 and 39.8 s) and failed, as it
must, on release 1.5 without the mend.

The project's checks of every level passed, and every kept bad input
failed its check, with one exception: the clock report of release 1.5's
tree on placement parasitics failed (section 3). The target therefore
ended with exit status 2.

2 Layouts
=========

All six layouts rebuilt byte for byte, those of releases 1.0 to 1.4 as in
their release runs and that of release 1.5 as layout D of run 023. The
SHA-256 of each DEF is given below.

=======  ================================================================
Release  SHA-256 of 6_final.def
=======  ================================================================
1.0      67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
1.1      7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2
1.2      0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d
1.3      3a40abf8a3e5ab4b1506c165bd48f11cab31980221c6ea7e6dacd428458cdf63
1.4      12ad5d14b41a68be27288531e0b98743911fb3d33690645a9508abdd1f29d053
1.5      8d7704126791863137497400da215b3973e5c345282b7fcdee2432ef5a51aa5f
=======  ================================================================

3 Tree Check of Release 1.5
===========================

Release 1.5's level runs the clock report on the database after the tree,
with wires estimated from placement. On layout D it failed on one capture
group:

::

    FAIL capture lag u_bank_arbiter.bank3.macro: 64 registers 0.143 ns after
         the SRAM clock at slow as the read is timed (0.025 uncredited), at most 0.12
    FAIL clock_report: 1 misses

The tree stage's hook had timed the read from bank 3 at its aim before
adding any delay:

::

    post_cts: read from u_bank_arbiter.bank3.macro keeps 0.070 ns, 64 capture registers -0.004 ns after it (credited)
    post_cts: read from u_bank_arbiter.bank3.macro keeps 0.230 ns, 64 capture registers 0.140 ns after it (credited)

The read fell less than half a picosecond short of the 0.07 ns aim, and
the hook added one buf_2 on each of the group's eight leaf clock nets,
which moved the group by 0.144 ns. The hook only added delay, a whole step
at a time (record 026 gives the mend). The ECO stage brought the group back on extracted parasitics, and
the clock report of the routed layout passed:

======================  =================  ================
Bank 3 capture group    Tree, placement    Routed, ECO
======================  =================  ================
credited lag, slow      0.143 ns           0.014 ns
read setup slack, slow  0.231 ns           0.091 ns
======================  =================  ================

The release's own check list had not run this report since layout D was
made, so the miss first showed here. It stays open. A hook that trims each
group both ways, as the ECO stage does, would change the layout.

4 Extra DRC
===========

``make power-drc-extra`` ran the deck's extra rules on release 1.5's
layout (DEF 8d770412...aa5f) in the working build folder, at the lowest
priority beside this run, in 6,865 s:

::

    PASS  drc          3 of 3 items passed, 6865 s
    SIGNOFF PARTIAL bitplane_formatter_135-power (not signed off): 1 passed; ...

The deck ran 862 rules and found no marker. The SRAMs stay black boxes,
and density was not checked, as in the whole runs.

5 Kept Bad Inputs
=================

Commit 691026e gave the clock report's allowance for spare flops held by
their gates a kept bad input, which failed in this run as it must:

::

    PASS clock_report_gated_functional: clock-report failed

With the corner turn's pending gate held off in functional mode, the
report counted the gate's 192 flops as unclocked in each functional
session and still counted the 166 spare flops as held.

Two cases were added after that commit and ran on the same layouts in the
working build folder, not in this run:

====================================  ==========================================  ===========================
Case                                  What it does                                Result
====================================  ==========================================  ===========================
cts_clock_report_functional_branch    the estimate of the pending gate's output   stopped on 1 driver
                                      net left out at the tree                    without parasitics
sent_block_output_inverted            sign-off's mutant 95 in the RTL             scheduler stopped by the
                                                                                  sequencer's row check at
                                                                                  6.0 us
====================================  ==========================================  ===========================

Each check failed, as it must. The second needed its own bench build, which
took 672 s. The comparison of the specification's section 18.10, which
found the ports of mutant 95 equal to the design's in all twelve sign-off
bench runs, was made with sign-off's mutant netlist and a signature module
bound into the bench for that purpose. That module is not kept.

6 Failed or Unchecked
=====================

* The clock report of release 1.5's tree fails on bank 3 (section 3).
* The two cases added after commit 691026e (section 5) did not run in this run.
* CI did not run in this run. It was timed alone afterwards, at commits
  fa7c095 and 3f5639c (README).
