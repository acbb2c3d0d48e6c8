..  ---------------------------------------------------------------------------
..  020-release-1-4.rst
..  Release run of release 1.4
..  ---------------------------------------------------------------------------

===============================
Run 020: Release 1.4 Signed Off
===============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit 5befce0 with an empty build folder. It synthesized the four
netlists, built the five layouts one after another (release 1.0, its ECO
release 1.1, the grade release 1.2, the spare variant release 1.3 and the
metal-only change release 1.4 on release 1.3's routed database), each at
eight threads as its release was built, and then ran the five levels side
by side: views, own checks and bad-input cases, the whole sign-off with the
release bars on three threads each, and the hand-off set. It took 6,384 s
(1 h 46 min) and exited 0, within the five hours allowed for a clean run.
For its first 998 s the extra DRC of release 1.4 (run 019) was still
running beside it on four threads. The patches applied with
``--fuzz=0``, and the record check passed at every level with the rows of
runs/signoff.csv committed before the release commit.

The verdict lines:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-metal: 31 passed; not applicable: rebuilt, levels, faults

2 Layouts
=========

Releases 1.0 to 1.3 rebuilt byte for byte, and release 1.4 equals the
layout of run 019. The SHA-256 of each DEF:

=======  ================================================================
Release  6_final.def
=======  ================================================================
1.0      67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
1.1      7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2
1.2      0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d
1.3      3a40abf8a3e5ab4b1506c165bd48f11cab31980221c6ea7e6dacd428458cdf63
1.4      12ad5d14b41a68be27288531e0b98743911fb3d33690645a9508abdd1f29d053
=======  ================================================================

The GDS of release 1.4 is 1b431c15...cf8b and that of release 1.3
5151aa80...4a72. The merge writes its date into the GDS, so these differ
from the earlier runs' files while their layers do not: the mask list
finds no layer changed between this GDS of release 1.4 and that of run 019.
The changed-mask list of the hand-off set names Metal1 to Metal5 and Via1
to Via4 as changed and every other layer, the base layers, TopVia1,
TopMetal1, TopVia2 and TopMetal2 among them, as unchanged.

3 Checks
========

Every own check passed at every level and every kept bad input failed its
check; the log holds no FAIL line. Release 1.4's level ran the clock, hold,
worst-path, exception, scan-shift and four-state reset reports, the spare
check with the ten used spares, the floorplan check on the final database
(six chains of 1,161 flops), the chain check, the mask list and the view
check, and the bad inputs spare_check_north_band, spare_check_tied_used,
check_floorplan_topmetal2, check_floorplan_spare_in_chain,
chain_check_unchained_flop, chain_check_spare_in_chain,
scan_shift_misordered, scan_shift_swapped_inputs, reset_xcheck_short_reset,
exception_report_library_cell, hold_report_missing_spef,
clock_report_capture_lag, worst_paths_untimed_set and the three mask-list
cases. Release 1.3's level ran its new cases too.

The manifest of build/handoff-metal names commit 5befce0, a clean work
tree, run 020 with release true and the PASS verdict, and the delivered
DEF and GDS are the files that sign-off judged.

4 Release 1.4 Against Release 1.3
=================================

Both columns come from this run.

=====================================  =================  =================
Figure                                 Release 1.3        Release 1.4
=====================================  =================  =================
setup, func, slow                      +0.072 ns          +0.072 ns
hold, shift, fast                      +0.051 ns          +0.051 ns
hold, func, fast                       +0.083 ns          +0.083 ns
new paths, setup slow / hold fast      -                  +3.146 / +0.289 ns
power, workload, typ                   47.4 mW            47.4 mW
clock power                            9.8 mW             9.8 mW
IR drop, VDD / VSS                     0.122 / 0.073%     0.122 / 0.073%
skew, fclk / tclk, slow                0.385 / 0.406 ns   0.385 / 0.406 ns
insertion, fclk / tclk, slow           1.951 / 1.932 ns   1.951 / 1.932 ns
lclk lead, slow / typ / fast           0.214 / 0.120 /    0.214 / 0.120 /
                                       0.066 ns           0.066 ns
hold cells, as built                   1.755%             1.755%
mutants caught                         93.3%              93.3%
cells added, removed, moved            -                  0, 0, 0
nets rerouted                          -                  26
spares used                            0                  10
=====================================  =================  =================

5 Not Checked
=============

A sequence with no END entry never ends a single pass, and the bench does
not run one, since such a pass takes all 512 entries. The cases that read a
placed or tree database of the layout's own (clock_report_no_tree,
worst_paths_stale_spef, placed_spef_no_capacitance_unit) ran on releases
1.0 to 1.3, and do not apply to release 1.4, which has none. The deck's
extra DRC rules are left out of the whole runs; they ran on releases 1.3
and 1.4 in run 019. Test patterns for scan chain 4, which gained the
single_pass flop, are for the chip's test program and were not generated.
