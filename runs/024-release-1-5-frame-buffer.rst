..  ---------------------------------------------------------------------------
..  024-release-1-5-frame-buffer.rst
..  Release run of release 1.5 with the frame buffer mend
..  ---------------------------------------------------------------------------

====================================================
Run 024: Release 1.5 With the Frame Buffer Mend
====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit d9fa4f7 with an empty build folder. It synthesized the five
netlists and built the six layouts one after another, each at eight
threads as its release was built, in 12 minutes. It then ran the levels
three at a time, with the whole sign-off on four threads each, followed by
release 1.5's frame checks as a seventh job. Nothing else ran on the
machine, but for two bench builds: while the first three levels ran, the
targets of that seventh job (``make power-bench-frame-w64`` and ``make
power-bench-frame-case``) were run once in the same build folder, so that
the job found its benches built. The patches applied with ``--fuzz=0``.
The layouts took 12 minutes, and a round of three sign-offs about 80
minutes.

The run had not ended when this record was written, 2 hours 40 minutes in.
The levels of releases 1.0, 1.2 and 1.3 had ended, each with its own
checks, bad-input cases and hand-off set passing:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5's frame checks had ended too: frame_stall passed at TILE_WIDTH
64 (both seeds) and failed, as it must, on the release 1.5 source without
the mend. The sign-offs of releases 1.1, 1.4 and 1.5 were still running,
so this run gives no release verdict and no hand-off set for them. Release
1.5's sign-off without the release bars is that of run 023 (SIGNOFF PASS on
the same DEF).

2 Layouts
=========

Releases 1.0 to 1.4 rebuilt byte for byte, and release 1.5 equals layout D
of run 023. The SHA-256 of each DEF is given below.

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

3 Before and After
==================

Release 1.5's figures against those of release 1.4 (run 020) and of the
layout of run 022, which lacks the mend, are given below. Those of the
present layout come from run 023 on the same DEF.

==============================  ============  ============  ============
Figure                          Release 1.4   Run 022       Run 023
==============================  ============  ============  ============
power, typ, workload (mW)       47.439        37.178        36.902
setup, func, slow (ns)          +0.072        +0.087        +0.092
hold, worst (ns)                +0.051        +0.069        +0.079
fclk skew, early to late (ns)   0.385         0.466         0.422
hold cells (share)              1.755%        1.740%        1.460%
view check                      pass          FAIL          pass
==============================  ============  ============  ============

4 Failed or Unchecked
=====================

* The release verdicts of releases 1.1, 1.4 and 1.5, and their hand-off
  sets, are missing from this run (section 1).
* The deck's extra DRC rules were not run on release 1.5's present layout.
* CI was not timed alone.
