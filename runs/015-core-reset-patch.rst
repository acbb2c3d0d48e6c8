..  ---------------------------------------------------------------------------
..  015-core-reset-patch.rst
..  The core-reset repair as a patch beside the locked testbench
..  ---------------------------------------------------------------------------

==============================================================
Run 015: The Core-Reset Repair as a Patch and the Clean Run
==============================================================

1 Purpose
=========

Run 014 repaired test_core_reset in tb/bitplane_formatter_tb.sv, which is a
locked file. signoff refuses a pending row on the lock, so the lock check
failed at every level, and CI with it (1,281 s, exit status 2, every other
check passing). A row with a 'tool:' reason was tried again with signoff
1.6d and refused in the same words:

::

    SIGNOFF ERROR: signoff/pending: bitplane_formatter:lock:files: the lock can't be left open

No layout, constraint or flow setting changed in this run. The DEFs of
releases 1.0 and 1.1 and of the grade are those of run 014.

2 Change
========

The testbench is back as locked (commit dde6746), byte for byte equal to
the file before commit acaf4d6. The repair is the same change, kept as
tb/core_reset.patch for the lock to take. It touches only the body of
test_core_reset.

``make repair-bench`` applies the patch with ``--fuzz=0`` to a copy of
rtl/ and tb/ (release 1.0) and to the patched copy of release 1.1, builds
the bench once in each, and runs core_reset. It fails when the bench fails
or when the run prints no trigger line. The release 1.1 patch now applies
to the locked testbench with every hunk at its line. The repair applies
over release 1.1's copy at an offset of 198 lines, without fuzz.

===============  =========  ===============================  ===================
Copy             Period     Write held after hold began      Trigger
===============  =========  ===============================  ===================
release 1.0      8.51 ns    44 fclk cycles                   memory cycle 64,890
release 1.1      8.51 ns    44 fclk cycles                   memory cycle 64,890
release 1.1      7.407 ns   972 fclk cycles                  memory cycle 71,752
===============  =========  ===============================  ===================

The figures equal those of run 014, from the same test text. The target
took 613 s in the development build with both copies side by side and a
third bench build beside them, nearly all of it in the bench builds. A copy patched with a change to the test's
comment alone, so that the locked behaviour stayed, passed its bench at
8.51 ns and failed the target with "no trigger line", as it must.

The grade's sign-off runs the locked test, which ends at the watchdog at
7.407 ns (run 012). Its bench, gate simulation, coverage and mutant items
stand in signoff/pending again, each naming the repair and the run that
shows it passing. The gate simulation, coverage and mutants with the
repair were run in run 014 and are not repeated here.

3 Clean Run
===========

``make signoff`` without the release bars ran once in a clean checkout of
commit dde6746 with an empty build folder, beside CI for its first 23
minutes (8,123 s, exit status 0). The verdicts:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN bitplane_formatter_135 (not signed off): 27 passed; open: bench,
        coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The grade's open items are the four pending rows, each ending at the
locked test's watchdog:

::

    OPEN  bench        18 of 19 items passed
            fail run/test=core_reset: BENCH FAIL watchdog, after: ERROR 3000000.0 ns:
            watchdog: no verdict after 3.0 ms
    OPEN  gatesim      22 of 24 items passed
            fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL watchdog
            fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL watchdog
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed

Every other check of the grade passed, lock and record included, with the
figures of run 014. The DEFs were rebuilt byte for byte:

=============  ==================================================================
Level          SHA-256 of 6_final.def
=============  ==================================================================
release 1.0    67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
release 1.1    7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2
grade          0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d
=============  ==================================================================

The same run passed ``make repair-bench`` (triggers as in section 2), the
scheduler order case, and the own checks of all three levels: clock report,
hold report by cause, worst paths, exception report, scan shift through six
chains, four-state reset check, floorplan check and view check, with their
bad-input cases. All three hand-off sets were written, and each manifest
names its verdict.

CI ran in a clean clone of commit dde6746 with an empty HOME, beside this
run, and passed in 1,365 s.

4 Not Run
=========

No run with the release bars was made. The mutants and gate simulation
with the repaired test were not run again in this run. The deck's extra DRC
rules were not run again, since no layout changed.
