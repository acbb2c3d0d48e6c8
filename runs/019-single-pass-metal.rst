..  ---------------------------------------------------------------------------
..  019-single-pass-metal.rst
..  Single-pass mode as a metal-only change on release 1.3
..  ---------------------------------------------------------------------------

=======================================
Run 019: Single-Pass Mode in Metal Only
=======================================

1 Purpose
=========

Release 1.4 adds CONTROL[2] SINGLE_PASS to release 1.3 in Metal1 to Metal5
and their vias, using the spare cells (specification, section 17). This run
maps the change onto the spares, makes it on release 1.3's routed database,
judges the layout with the project's checks and a whole sign-off that
renewed the level's rows of runs/signoff.csv, and runs the deck's extra DRC
rules on releases 1.3 and 1.4. Releases 1.0 to 1.3 keep their layouts.

The runs below were made in the development build with the flow of commit
7ab4b48 and the patches of the following commit.

2 Mapping Study
===============

Before any script changed the layout, the nets of every term were traced on
release 1.3's routed database from the register names of the RTL:
SEQUENCE_ENABLE's next state (an inverter behind an a22oi whose B1 is the
register and B2 the hold select), VIDEO_ENABLE's (the same hold select), the
written bit (a nor2b of access_wdata[1] and the core reset), the read of
bit 1 at CONTROL (an and2 of the register and the address select), the a21o
ahead of read_data[2], and the loads of SEQUENCE_ENABLE, entry_end and
row_valid with their places. The netlist already held the hold select of the
CONTROL write (_18124_), access_wdata[2] with the core reset (_00905_) and
the CONTROL address select (_00634_), so the change takes one flop and nine
gates and a buffer, not the 16 to 18 cells of the plan. The core reset net
itself drives 8 loads and is not touched. The nearest clusters with the
cells needed were spare_009 (33.6 um from the CONTROL logic) and spare_038
(66.4 um from the sequencer's loads of the register), and chain 4 passes
through register_file beside spare_009. The terms, loads and clusters are
tabulated in section 17.3 of the specification.

The worst-path report on release 1.3, with the registers that the new logic
joins as named sets, gave the starting figures of the new paths: 3.346 to
4.301 ns of setup slack at slow and 0.265 to 0.360 ns of hold slack at fast.
Three gates and 500 um of wire were expected to take about 0.8 ns of that.

3 Change
========

The script flow/eco_single_pass.tcl ran twice. The first run routed the 25
touched nets with two violations after the router's first pass and none
after the second, found no antenna violation, and moved, added or removed
no cell; it took about 90 s to the GDS. The second run only added the list
of nets routed again, which the picture reads, and gave the same DEF
(SHA-256 12ad5d14...d053); the GDS is 00d392f9...10b7.

::

    eco: spare_009 for flop mux2 nand2_0 nand2_1 inv_0, 33.6 um from its logic
    eco: spare_038 for nand2_0 inv_0 inv_1 a21oi buf2, 66.4 um from its logic
    eco: chain 4 between u_register_file.acknowledge$_DFFE_PP_ and u_register_file.active$_DFFE_PP_ (position 519), 42.4 um of scan wire
    eco: scan enable from net12473, driver 51.3 um away
    eco: 10 spares used, 25 nets touched

A comparison of the two DEFs finds 26 nets changed. The 26th is net15022,
the core reset, whose Metal2 wire the router jogged by 3 um next to a
reconnected spare input to clear the spacing violation of its first pass.
The routed lengths of the long nets are 599 um (single_pass), 521 um
(sequence_run to the hold input) and 527 um (SEQUENCE_ENABLE, 542 um
before). No touched net drives more than 7 loads.

4 Checks
========

A partial sign-off of the first layout (``--only
frozen,goals,slack,electrical,antenna,routing``) passed all but goals, whose
figures of other checks it had not run, and ``--only
equiv,rtl,structure,crossings`` passed all four with the patched synthesis.
The own checks (``make metal-checks``) then passed, with every bad input
failing its check:

::

    PASS spare_check: 168 clusters, 5.05% of the cell area, every register within 98.6 um, 10 spares used
    PASS chain balance: lengths 1161, 1161, 1161, 1161, 1161, 1161, 0 flops in no chain, 0 in several, 0 unused spare flops in a chain, ...
    PASS scan_shift: 6 chains, 2338 cycles
    PASS spare_check_tied_used: the check failed
    PASS check_floorplan_spare_in_chain: the check failed
    PASS chain_check_spare_in_chain: the check failed
    PASS mask_list_activ_box: the mask list failed on Activ
    PASS mask_list_moved_cell: the mask list failed on Activ
    PASS mask_list_metal2_box: the mask list passed and named Metal2

The changed-mask list against release 1.3 names Metal1 to Metal5 and Via1
to Via4 as changed and every other layer, TopMetal1 and TopMetal2 included,
as unchanged. The case runs that read a placed or tree database of the
layout's own (clock_report_no_tree, worst_paths_stale_spef, placed_spef) do
not apply to release 1.4, which has none, and are run on release 1.3.

The worst paths with named sets, before and after:

=====================================  ==============  ==============  =============  =============
Paths                                  Setup 1.3 (ns)  Setup 1.4 (ns)  Hold 1.3 (ns)  Hold 1.4 (ns)
=====================================  ==============  ==============  =============  =============
from SEQUENCE_ENABLE                   3.790           3.478           0.360          0.462
from entry_end                         4.301           3.381           0.313          0.333
from row_valid                         3.435           3.352           0.265          0.289
to SEQUENCE_ENABLE                     3.346           3.146           0.360          0.438
to read_data                           2.275           2.275           0.248          0.248
from single_pass                       -               3.276           -              0.368
to single_pass                         -               3.282           -              0.368
=====================================  ==============  ==============  =============  =============

5 Whole Sign-off
================

``signoff run signoff/bitplane_formatter_135_metal.toml --record -j 8`` on
the layout of section 3 took 2,675 s and wrote the level's 14 rows of
runs/signoff.csv:

::

    PASS  frozen       10 of 10 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 1008 s
    PASS  slack        30 of 30 items passed, 2213 s
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 26, with no bound
    figures: ... power_mw=47.439 period_ns=7.407 setup_slack_ns=0.071657 hold_slack_ns=0.050846 ...
    SIGNOFF PASS bitplane_formatter_135-metal: 30 passed; not applicable: rebuilt, levels, faults, record

Against release 1.3 (run 018) the figures are these:

=====================================  =================  =================
Figure                                 Release 1.3        Release 1.4
=====================================  =================  =================
setup, func, slow                      +0.072 ns          +0.072 ns
hold, shift, fast                      +0.051 ns          +0.051 ns
hold, func, fast                       +0.083 ns          +0.083 ns
power, workload, typ                   47.4 mW            47.4 mW
clock power                            9.8 mW             9.8 mW
IR drop, VDD / VSS                     0.122 / 0.073%     0.122 / 0.073%
skew, fclk / tclk, slow                0.385 / 0.406 ns   0.385 / 0.406 ns
hold cells, as built                   1.755%             1.755%
cells added, removed, moved            -                  0, 0, 0
nets rerouted                          -                  26
=====================================  =================  =================

The four mutant survivors lie in the reset scheduler, the corner turn and
the dither, none in the logic that the patch changed, and the bars hold.

6 Extra DRC
===========

The deck's extra rules ran once on each GDS, outside CI and beside the runs
above (``make spare-drc-extra`` and ``make metal-drc-extra``, each with
``--only drc`` on four threads). Both passed with no marker:

=============  =====  =======  ========
GDS            Rules  Markers  Time (s)
=============  =====  =======  ========
release 1.3    862    0        5,695
release 1.4    862    0        5,634
=============  =====  =======  ========

The GDS of release 1.4 was merged a second time from the same DEF while
its run went on, when the hand-off target met the merge's new content
stamp. The two merges differ only in their date records. The deck read the
first (00d392f9...10b7), and the run's report names the hash of the second
(4a74ec80...0924), which stood when it ended.

7 Not Checked
=============

The bench patch was changed once while the whole sign-off of section 5 ran,
which read the patched copy as it stood when each of its checks started.
The release run judges the committed patches from the start.
