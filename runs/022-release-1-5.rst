..  ---------------------------------------------------------------------------
..  022-release-1-5.rst
..  Release run of release 1.5
..  ---------------------------------------------------------------------------

===============================
Run 022: Release 1.5 Signed Off
===============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit 5b9bd60 with an empty build folder. It synthesized the five
netlists, built the six layouts one after another (release 1.0, its ECO
release 1.1, the grade release 1.2, the spare variant release 1.3, the
metal-only change release 1.4 and the power variant release 1.5), each at
eight threads as its release was built, and then ran the six levels side
by side: views, own checks and bad-input cases, the whole sign-off with the
release bars on three threads each, the power report and the hand-off set.
The layouts took 19 minutes. For its first 4,700 s the extra DRC of
release 1.5 (run 021) was still running beside it on four threads, and CI
for its first 300 s. With six sign-offs and the extra DRC side by side the
machine ran out of memory about 40 minutes into the sign-offs, and the
kernel killed the sign-offs of releases 1.2 and 1.4 (exit 137). Their
levels then failed their view checks for want of a report. The other four
levels ran to their end. The two killed levels were judged again with the
release bars in the same build, once the others' sign-offs had ended or
nearly so (``make grade-signoff`` and ``make metal-signoff`` with
LAYOUTS_BUILT=1 and SIGNOFF_FLAGS=--release). The patches applied with
``--fuzz=0``.

The verdict lines:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-power: 31 passed; not applicable: rebuilt, levels, faults

The sign-offs of bitplane_formatter_135 and bitplane_formatter_135-metal
were killed in this run; their verdicts from the second judging in the
same build are these:

    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-metal: 31 passed; not applicable: rebuilt, levels, faults

The second judging took 4,827 s for release 1.2 and 5,893 s for release 1.4,
side by side and partly beside the end of the first run. Its targets
ended with exit status 0 and 0, the own checks and hand-off sets of
both levels included.

2 Layouts
=========

Releases 1.0 to 1.4 rebuilt byte for byte, and release 1.5 equals layout 6
of run 021. The SHA-256 of each DEF:

=======  ================================================================
Release  6_final.def
=======  ================================================================
1.0      67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
1.1      7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2
1.2      0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d
1.3      3a40abf8a3e5ab4b1506c165bd48f11cab31980221c6ea7e6dacd428458cdf63
1.4      12ad5d14b41a68be27288531e0b98743911fb3d33690645a9508abdd1f29d053
1.5      98df2f5fdadab9c53d682c63e0437d25afb8a2582ae6a07f38e30cf5cc2b30aa
=======  ================================================================

The GDS of release 1.5 is 8cd4aef2...f2ad. The merge writes its date into the GDS,
so every merge has a new hash.

3 Checks
========

Every own check of releases 1.0, 1.1, 1.3 and 1.5 passed and every kept
bad input failed its check, with one exception: the view check of release
1.5 failed. Its Liberty models read the hold requirement of mem_wr_ready
23.3, 14.2 and 11.1 ps looser at slow, typ and fast than flat timing,
beyond the check's 10 ps; every other arc agreed within it. On layout 2 of
run 021 the check had passed, with 7.9 ps at worst. The hand-off target
stops on the view check, so release 1.5's hand-off set was not written in
this run, and the failure stays a listed miss. Release 1.5's level ran the
clock report with the 168 spare flops held off, the hold report, the worst
paths with the FIFO entries, block timers and bank write data named, the
exceptions, scan shift through six chains of 1,161 flops, the four-state
reset run, the floorplan and chain checks, the spare check in its gated
form, the power report (37.178 mW over 303,018 instances) and the bad
inputs spare_check_north_band, spare_check_functional_gate,
chain_check_unchained_flop, chain_check_spare_in_chain,
check_floorplan_spare_in_chain, clock_report_capture_lag,
worst_paths_untimed_set, placed_spef_no_capacitance_unit and
power_breakdown_unparsed.

4 Release 1.5 Against Release 1.4
=================================

Both columns come from this run.

=====================================  =================  =================
Figure                                 Release 1.4        Release 1.5
=====================================  =================  =================
power, workload, typ                   47.439 mW          37.178 mW
setup, func, slow                      +0.072 ns          +0.087 ns
hold, shift, fast                      +0.051 ns          +0.076 ns
hold, func, fast                       +0.083 ns          +0.070 ns
skew, fclk, slow                       0.385 ns           0.466 ns
insertion, fclk / tclk, slow           1.951 / 1.932 ns   2.055 / 2.075 ns
lclk lead, slow / typ / fast           0.214 / 0.120 /    0.162 / 0.093 /
                                       0.066 ns           0.060 ns
hold cells, as built                   1.755%             1.740%
=====================================  =================  =================

Release 1.5's sign-off figures equal those of run 021, the record run on
the same DEF, and the record check compared them.

5 Not Checked or Open
=====================

* The run is not one clean pass: the sign-offs of releases 1.2 and 1.4
  were killed for memory and judged again in the same build. `make
  signoff` needs the machine to itself, and its six levels side by side
  nearly fill its 47 GB.
* Release 1.5's view check failed at mem_wr_ready (section 3), and its
  hand-off set was not written.
* fclk skew at slow is 0.466 ns against release 1.4's 0.385 ns (record
  021).
* Mutant 95 has no better test (record 021).
* The deck's extra DRC rules ran on release 1.5 apart, beside this run's
  start: 862 rules, no marker, in 7,001 s.
* Test patterns for release 1.5's own chain order were not generated.
