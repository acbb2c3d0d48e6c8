..  ---------------------------------------------------------------------------
..  027-release-1-5.rst
..  Release run of release 1.5 with the capture lag bound
..  ---------------------------------------------------------------------------

=====================================
Run 027: Release 1.5 Signed Off Again
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit e165f8e with an empty build folder, from 14:52 to 18:46 (14,010 s). It
synthesized the five netlists and built the six layouts one after another,
each at eight threads as its release was built, by 15:03. The six levels
then ran three at a time, with the whole sign-off on five threads each,
and release 1.5's frame checks as a seventh job. Beside it ran, in other
build folders, the extra DRC of release 1.5 (section 4) at the lowest
priority, and from 17:28 CI at commit e165f8e (section 5).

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

Release 1.5's sign-off gave the figures of run 026 on the same DEF: power
36.897 mW, setup slack +0.089 ns and hold slack +0.077 ns; its record
check compared 16 figures with runs/signoff.csv and passed. frame_stall
passed at TILE_WIDTH 64 with both seeds (38.8 and 55.6 s) and failed, as it
must, on release 1.5 without the mend. With sign-off's mutant 95 in the
RTL, the scheduler run stopped on the sequencer's row check, as it must.

The project's checks of every level passed, and every kept bad input
failed its check, the clock report's tree-branch case and the mutant case
included. The target ended with exit status 0, and no line of its log began with
FAIL.

2 Layouts
=========

All six layouts rebuilt byte for byte as in run 026. The SHA-256 of each
DEF is given below.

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

3 Tree Check of Release 1.5
===========================

The clock report of release 1.5's tree, on placement parasitics, passed
all 58 items, and that of the routed layout all 62. Bank 3's capture
group, which the tree stage left without delay:

::

    PASS capture lag u_bank_arbiter.bank3.macro: 64 registers -0.008 ns after the SRAM clock at slow as the read is timed (-0.126 uncredited), at most 0.12
    PASS capture read u_bank_arbiter.bank3.macro: read setup slack 0.063 ns at slow

and routed:

::

    PASS capture lag u_bank_arbiter.bank3.macro: 64 registers 0.008 ns after the SRAM clock at slow as the read is timed (-0.107 uncredited), at most 0.12
    PASS capture read u_bank_arbiter.bank3.macro: read setup slack 0.087 ns at slow

4 Extra DRC
===========

``make power-drc-extra`` ran the deck's extra rules on release 1.5's
layout (DEF fa99d6b0...0a97) in the build folder of run 026, at the lowest
priority beside this run, from 14:52 to 17:00 (7,671 s):

::

    PASS  drc          3 of 3 items passed, 7671 s
    SIGNOFF PARTIAL bitplane_formatter_135-power (not signed off): 1 passed; ...

The deck ran 862 rules and found no marker. The SRAMs stay black boxes,
and density was not checked, as in the whole runs.

5 CI
====

``.ci/run`` ran in a fresh clone of commit e165f8e with an empty HOME and
an empty build folder, at nice 10 beside this run, from 17:28:32 to
17:53:09 (1,477 s), and passed. Its time is not comparable with the
README's CI time, which was taken alone on the machine.

6 Failed or Unchecked
=====================

* None of the run's checks failed. The extra DRC rules ran on the same DEF
  in another build folder (section 4), not in this run.
* The release run of the level sign-offs took 14,010 s, longer than run
  025's 10,789 s, with the extra DRC and CI beside it.
