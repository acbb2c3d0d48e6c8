..  ---------------------------------------------------------------------------
..  016-release-1-2.rst
..  Release run of release 1.2, the 135 MHz grade
..  ---------------------------------------------------------------------------

============================================
Run 016: Release 1.2, the 135 MHz Grade
============================================

1 Purpose
=========

The lock now carries the core-reset repair. This run takes it into the
testbench, removes what stood in for it, and makes the release run of the
135 MHz grade as release 1.2. No layout, constraint or flow setting
changed: the grade's layout is that of run 014 (flow of commit d0adaf3),
and releases 1.0 and 1.1 are rebuilt as before.

2 Before the Release Commit
===========================

2.1 Testbench and Lock
----------------------

Commit b3db9ea applies the repair to tb/bitplane_formatter_tb.sv
(``patch -p1 --fuzz=0``). ``signoff lock`` then passed:

::

    pass files: 0 of 30 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Commit 6817bcf removes tb/core_reset.patch, the make targets that applied
it to copies (with their part of CI and of ``make signoff``) and the
grade's four core_reset rows; signoff/pending held no other row and is
removed. eco/load_late.patch still applies with ``--fuzz=0``; its six hunks
after test_core_reset (hunks 20 to 25) now land 18 lines later:

::

    patching file tb/bitplane_formatter_tb.sv
    Hunk #20 succeeded at 2376 (offset 18 lines).
    ...
    Hunk #25 succeeded at 2579 (offset 18 lines).

2.2 Record
----------

The checks whose figures move with the repaired test were run with
``--record`` at each level, in a checkout of commit 6817bcf on the build of
run 015, each with its own ``--out``:

::

    signoff run signoff/NAME.toml --only bench,coverage,mutants,gatesim --record -j 5

==========================  =====  ========  ========  ========  ==================
Level                       Bench  Coverage  Gatesim   Mutants   Trigger
==========================  =====  ========  ========  ========  ==================
bitplane_formatter          19/19  3/3       24/24     28 of 30  64,890 (8.51 ns)
bitplane_formatter-eco      19/19  3/3       24/24     28 of 30  64,890 (8.51 ns)
bitplane_formatter_135      19/19  3/3       24/24     28 of 30  71,752 (7.407 ns)
==========================  =====  ========  ========  ========  ==================

Each ended ``SIGNOFF PARTIAL ... 4 passed; not applicable: record``.
Coverage was 99.794% of lines and 99.545% of branches at every level,
control mutants 18 of 20, with the survivors listed in doc/releases.rst,
section 5. Of the main figures that runs/signoff.csv holds, these checks
give only bench_plane_lclk_cycles, which stayed 6,144, so the file came
out byte for byte as before and there was nothing to commit; the rows of
commit 5ce3aff stand. The record check of the release run compared against
them and passed at every level (16 of 16 items).

2.3 Checks Seen to Fail
-----------------------

Commit 877b612 gives the two checks added for run 014 a kept bad input
each, in tests/cases/, run by ``make grade-check-cases`` and after the
grade's sign-off:

* worst_paths_untimed_set.mk names the synchronizers' first stages as a
  set. They have setup paths but no hold path (set_false_path -hold in the
  crossing constraints), and the report failed:

  ::

      FAIL no hold path of func at fast for the synchronizer first stages
      FAIL worst_paths: 1 misses

* placed_spef_no_capacitance_unit.mk drops the estimate's ``*C_UNIT``
  line, and the placement-parasitic writer failed before the clock report
  read it:

  ::

      FAIL placed_spef: no capacitance unit of 1 PF in the estimate

Commit f70fda9 makes the manifests name this record.

3 Release Run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit f70fda9 with an empty build folder, with no other run beside it,
and ended with exit status 0 after 10,018 s. The verdicts:

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults

The DEFs:

=============  ==================================================================  ==================
Level          SHA-256 of 6_final.def                                              Against
=============  ==================================================================  ==================
release 1.0    67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d    its manifest, same
release 1.1    7901609d1d5145b6fbc763075d73d293d8bf21d156c59809ebf6db39374f1fe2    its manifest, same
release 1.2    0b21e031f74e4463fd6b24a48851dd2c79978ba5301809d7bdfd9772f942879d    run 014, same
=============  ==================================================================  ==================

The grade's GDS is 8fcfec88d65a78d4520e588484acf9a6722d5135289aeb677d78276d7aeaad85.
Every own check passed at every level: clock report, hold report by cause,
worst paths, exception report, scan shift through six chains (2,338
cycles), four-state reset check (41,727 samples), floorplan check and view
check; at the grade also the frozen check of sign-off and the LEF pin
comparison against release 1.1 (582 signal pins). Each of the thirteen
kept bad inputs of ``make signoff``, the two of section 2.3 among them,
made its check fail, and the scheduler order case failed
eligible_timers_ordered. The LEF pin case (a moved pin) runs in CI
(section 5).

The grade's hand-off set in build/handoff-135/ holds the routed database,
DEF, GDS, LEF, Liberty and SPEF per corner, netlist, the SDC of func and
shift and the hold report by cause, with this manifest head:

::

    design          bitplane_formatter
    commit          f70fda9aeb08c033a57ac855762e77dad04c6101
    work tree       clean
    sign-off run    runs/016-release-1-2.rst, release true
    verdict         SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    report verdict  PASS
    delivered DEF   same
    delivered GDS   same

The sets of releases 1.0 and 1.1 were written as well, each naming its own
PASS verdict.

4 Figures Beside Run 014
========================

Every figure of the grade's sign-off report equals that of the clean run
of run 015 on the same layout, which holds run 014's figures, but the
simulation time (28.2 s against 21.2 s) and the coverage and mutant
percentages, which the locked test's failing run had left unset there. The
clock report and the hold report are byte for byte those of run 014.

Sign-off slack (ns):

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup 016     Setup 014     Hold 016      Hold 014
=====  ======  ============  ============  ============  ============
func   slow    +0.027        +0.027        +0.230        +0.230
func   typ     +1.473        +1.473        +0.136        +0.136
func   fast    +1.988        +1.988        +0.082        +0.082
shift  slow    +3.205        +3.205        +0.151        +0.151
shift  typ     +3.508        +3.508        +0.076        +0.076
shift  fast    +3.683        +3.683        +0.016        +0.016
=====  ======  ============  ============  ============  ============

Clocks from the clock report, func for fclk, lclk, pclk and rclk and shift
for tclk. Each figure is run 016's and equals run 014's.

=====  ======  =====  ========  =========  ========  ==================
Clock  Corner  Sinks  Min (ns)  Mean (ns)  Max (ns)  Early to late (ns)
=====  ======  =====  ========  =========  ========  ==================
fclk   slow    5785   1.768     1.883      2.042     0.442
fclk   typ     5785   1.116     1.182      1.273     0.263
fclk   fast    5785   0.737     0.784      0.841     0.174
lclk   slow    148    1.687     1.719      1.747     0.221
lclk   typ     148    1.076     1.101      1.118     0.144
lclk   fast    148    0.728     0.752      0.762     0.104
pclk   slow    911    1.028     1.035      1.044     0.113
pclk   typ     911    0.654     0.661      0.667     0.075
pclk   fast    911    0.442     0.450      0.455     0.055
rclk   slow    132    0.705     0.763      0.767     0.129
rclk   typ     132    0.444     0.480      0.483     0.082
rclk   fast    132    0.300     0.325      0.329     0.057
tclk   slow    6976   1.793     1.912      2.067     0.445
tclk   typ     6976   1.130     1.200      1.287     0.265
tclk   fast    6976   0.749     0.802      0.853     0.175
=====  ======  =====  ========  =========  ========  ==================

lclk leads fclk by 0.163, 0.080 and 0.033 ns at slow, typ and fast; the
SRAM clock pins lead the fclk register mean by at most 0.092, 0.055 and
0.039 ns; the capture groups' credited lags lie from -0.030 to +0.025 ns at
slow, with read slacks of +0.027 to +0.093 ns for the banks and +0.088 ns
for the sequence table (all as run 014).

Hold cells as built, each counted once under the mode and corner of its
least slack (all at fast, 696 in func and 284 in shift):

==========================  =====  ==========  =========  ============
Cause                       Cells  Area (um2)  Share (%)  Run 014 (%)
==========================  =====  ==========  =========  ============
SRAM input pins             696    10,089.9    1.457      1.457
cross-domain, fclk to lclk  118    1,146.7     0.166      0.166
scan shift                  90     691.3       0.100      0.100
other                       76     847.3       0.122      0.122
total                       980    12,775.2    1.844      1.844
==========================  =====  ==========  =========  ============

Power 44.93 mW, IR drop 0.057% (VDD) and 0.044% (VSS), 0 DRC markers,
LVS clean, 0 router violations, as in run 014.

5 Continuous Integration
========================

CI ran twice, alone, each in a fresh clone with an empty build folder and
an empty HOME (``.ci/run``), and passed both times:

==========  ========  ======  =====================================================
Commit      Time (s)  Status  Where the time went
==========  ========  ======  =====================================================
f70fda9     1,558     passed  function sign-off 18 minutes (mutants 1,064 s), then
                              the bench about 8 minutes; the layout halves ended
                              after about 2 minutes
e4a7402     1,089     passed  the bench beside the function sign-off, which now
                              sets the length (mutants 1,084 s)
==========  ========  ======  =====================================================

Commit e4a7402 changes only the CI target: the bench became a target of
its own and make runs four CI targets at once. No check was dropped. CI now
meets its aim of 20 minutes. Both runs passed the tile-width check, the
function sign-off (bench, coverage and mutants of release 1.0), the bench
with its random start and order check, the early sign-off, equivalence of
the placed netlist and floorplan check of release 1.0 and of the grade, the
grade's LEF pins against release 1.1's, and the moved-pin case.

6 Failed, Open or Not Checked
=============================

Nothing failed in this run. Not checked here:

* The deck's extra DRC rules were not run again, since no layout changed;
  their last run on this layout is run 014 (no marker, 862 rules).
* The sign-off checks levels, rebuilt and faults had nothing to judge
  (not applicable), and frozen has nothing to judge at release 1.0.
* The weak points of the grade stay as listed in the README: the reset
  scheduler's +0.681 ns against the plan's 1.8 to 2.2 ns, shift hold of
  +0.016 ns at the register port, the bank reads' small setup slack by
  design, and the locked core-reset test's failure message.
