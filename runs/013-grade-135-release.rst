..  ---------------------------------------------------------------------------
..  013-grade-135-release.rst
..  Release run of the 135 MHz grade
..  ---------------------------------------------------------------------------

==========================================
Run 013: Release Run of the 135 MHz Grade
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
3d8b4cb with an empty build folder. It rebuilt release 1.0 from synthesis to
GDS and judged it, applied the release 1.1 patch, ran the ECO and judged
that, and then synthesized and laid out the grade and judged it, each
followed by its hand-off set. The DEFs of release 1.0 and 1.1 came out byte
for byte as in their manifests (67696a4b...4597d and 7901609d...1fe2), and
the grade's DEF equals that of the development build (8219b9ba...6e1a2).
The committed pin table equals the table of the release 1.1 DEF, and the
grade's LEF pins and release 1.1's LEF pins both equal it. The run took
9,429 s beside other runs and ended with exit status 2, from the grade's
sign-off and clock report. The hand-off set of the grade was written to
build/handoff-135/ after its view check passed, with a manifest that names
commit 3d8b4cb, a clean work tree, the verdict below and delivered DEF and
GDS equal to those judged.

The grade's layout of this run is that of run 012, try 7. Its sign-off was
also run in the development build without the release bars (run 012), and
its figures below come from that run and from the project's reports of the
same layout, which the release run repeats.

2 Verdicts
==========

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bitplane_formatter_135 (not signed off): 26 passed; failed: bench, coverage, mutants,
        gatesim, record; not applicable: rebuilt, levels, faults

The grade is not signed off. With the release bars nothing may be open, and
its core-reset bench run fails at the grade's period in four items (bench,
gate simulation, coverage and mutants), which stand in signoff/pending
(run 012, section 6). Every other check of the grade passed, the frozen
check among them: ports, pins, pin order and outline equal release 1.1's.
The record check failed as well, because runs/signoff.csv held no row of
the grade at commit 3d8b4cb. The rows were recorded afterwards, on the same
layout, by ``signoff run signoff/bitplane_formatter_135.toml --record`` in
the development build (commit 9feed7e), which ended in ``SIGNOFF OPEN
bitplane_formatter_135 (not signed off): 26 passed; open: bench, coverage,
mutants, gatesim``. The release run was not repeated after them.

3 Before and After
==================

The table compares release 1.1 (run 011 and its reports) with the grade.
Slacks are sign-off's. Clock figures come from the clock report, hold cells
from the hold report, and both layouts were timed with the views' SPEF.

==========================================  ===========================  ===========================
Figure                                      Release 1.1, 117.5 MHz       Grade, 135 MHz
==========================================  ===========================  ===========================
fclk / lclk period (ns)                     8.510 / 17.020               7.407 / 14.814
Cells synthesized                           25,032                       25,004
Standard-cell area (um2)                    690,943                      691,773
Setup func slow / typ / fast (ns)           +1.034 / +2.456 / +2.978     +0.256 / +1.625 / +2.077
Setup shift slow / typ / fast (ns)          +3.056 / +3.440 / +3.640     +3.204 / +3.508 / +3.682
Hold func slow / typ / fast (ns)            +0.185 / +0.108 / +0.049     +0.227 / +0.135 / +0.078
Hold shift slow / typ / fast (ns)           +0.256 / +0.153 / +0.075     +0.282 / +0.156 / +0.084
fclk insertion max, slow / typ / fast (ns)  1.796 / 1.146 / 0.785        2.267 / 1.417 / 0.943
tclk insertion max, slow / typ / fast (ns)  1.824 / 1.163 / 0.798        2.293 / 1.432 / 0.954
fclk skew early to late, slow / typ / fast  0.348 / 0.224 / 0.175        0.669 / 0.413 / 0.275
tclk skew early to late, slow / typ / fast  0.386 / 0.254 / 0.177        0.759 / 0.466 / 0.300
lclk less fclk mean, slow / typ / fast      -0.081 / -0.045 / -0.019     -0.176 / -0.089 / -0.039
SRAM lead, slow / typ / fast (ns)           0.115 / 0.072 / 0.056        0.106 / 0.064 / 0.036
Capture lag at slow, banks 0-3 (ns)         -0.196 / -0.141 / -0.111     +0.144 / +0.127 / +0.128
                                            / -0.030                     / +0.131
Capture lag at slow, sequence table (ns)    -0.124                       +0.131
Capture lag at typ, banks and table (ns)    -0.115 to -0.025             +0.060 to +0.091
Capture lag at fast, banks and table (ns)   -0.070 to -0.019             +0.018 to +0.066
Hold cells as built, share of cell area     852, 1.651%                  871, 1.678%
Workload power at typ (mW)                  40.29                        45.11
Static IR drop, worst rail                  0.062%                       0.112%
DRC markers, LVS                            0, clean                     0, clean
==========================================  ===========================  ===========================

The hold cells of the grade by cause are those below, against the
specification's allotments. Every cell binds at fast (713 in func, 158 in
shift).

===========================  =====  ==========  =========  ==========
Cause                        Cells  Area (um2)  Share (%)  Allotment
===========================  =====  ==========  =========  ==========
SRAM input pins              687    9,970.1     1.441      2.5%
fclk and lclk hand-off       31     225.0       0.033      1.0%
scan shift                   77     566.1       0.082      2.5%
other                        76     847.3       0.122      1.0%
total                        871    11,608.5    1.678      8.0%
===========================  =====  ==========  =========  ==========

4 Worst Paths
=============

The five worst setup paths of func at slow (``make worst-paths`` with the
grade's settings) all run from a bank's A_DOUT into its capture register,
at +0.255 to +0.256 ns, limited by the SRAM's access. Their capture clock
arrives 0.188 to 0.193 ns after the bank's with the shared path credited,
and the macro's clock to A_DOUT is 6.79 ns. The worst path of each
interface on the routed database, from ``scripts/placed_paths.tcl`` with
the slow SPEF (the router's timer, which reads the bank read 35 ps above
sign-off's), is listed below.

=================  ===========  ====================================================
Interface          Slack (ns)   Path
=================  ===========  ====================================================
bank read          +0.291       bank0 A_DOUT[22] to g_capture[0].capture[22]
sequence table     +0.379       sequence_table A_DOUT[1] to entry_word[1]
reset scheduler    +0.688       block_timer[144] to choice_block[3]
memory port in     +0.868       mem_rd_req_ready to mem_rd_req_addr[16] load enable
memory port out    +0.922       mem_rd_req_addr[2] to its port
fclk to lclk       +5.168       handoff_strobe to load_strobe
load bus           +5.453       load_data[2] to its port
=================  ===========  ====================================================

The reset scheduler keeps 0.69 ns, not the 1.8 to 2.2 ns of the plan's
section 13.2. Its compare is about 6.5 ns deep at slow on the routed
layout, against 5.0 to 5.4 ns in run 001's stand-alone synthesis, because
the 120 comparators read timers spread over the sequencer. The worst hold
path of func at fast runs into an SRAM data pin at +0.078 ns.

5 Project Checks
================

On the grade's layout the hold report, worst-path report, exception report
(15 exceptions), scan shift through all six chains (2,338 cycles), the
four-state reset check (41,727 samples) and the floorplan check pass, and
the LEF pins equal release 1.1's. The clock report fails on the skew of
fclk and tclk at slow (section 3); all its other items pass.

6 Extra DRC Rules
=================

The whole runs leave out the deck's extra DRC rules, as a release over
10,000 cells allows. ``make grade-drc-extra`` ran them once, in the
development build of commit d99eca8 on the same layout (DEF SHA-256
8219b9ba...6e1a2, equal to the release run's), beside the other runs: 862
rules, no marker, 7,583 s.
