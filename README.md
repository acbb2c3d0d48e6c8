# bitplane_formatter

The bit-plane formatter and mirror sequencer of a micromirror projector
controller, as a flat hard block in IHP SG13G2 at 117.5 MHz, with a 135 MHz
grade. It takes 24-bit
RGB video on pclk, maps each color through a degamma table to 12-bit linear
light, dithers it with a rotating 8 x 8 ordered matrix to at most eight
binary-weighted bit-planes, turns 256-pixel tiles into 128-bit plane words
in frame memory, and loads the planes back into a 1024 x 768 mirror array,
one 1,024-bit row per 8 lclk cycles, under a sequence table with per-block
resets. Four 512x64 SRAM banks, three 256x16 degamma tables and one 512x32
sequence table are placed as a hub in the upper half of the die.

## Releases

| Release | fclk | Layout commit | Record | Sign-off |
|---|---|---|---|---|
| 1.0 | 117.5 MHz | ccfdfb1 | runs/010-release.rst | `SIGNOFF PASS bitplane_formatter` with the release bars (record 010) |
| 1.1, STATUS.LOAD_LATE by ECO | 117.5 MHz | ea99fa6 | runs/011-eco-load-late.rst | `SIGNOFF PASS bitplane_formatter-eco` with the release bars (record 011) |
| 135 MHz grade of 1.1 | 135 MHz | d0adaf3 | runs/014-grade-135-skew.rst, runs/015-core-reset-patch.rst | not signed off: open on the locked testbench's core-reset run, see below |

Nothing depends on a tag. `make signoff` in a clean checkout rebuilds and
judges release 1.0, release 1.1 and the grade, in that order, each followed
by its hand-off set (`SIGNOFF_FLAGS=--release` adds the release bars).

`make signoff` without the release bars ran once in a clean checkout of
commit dde6746 with an empty build folder (8,123 s, beside CI for its first
23 minutes, record 015). It rebuilt the DEFs of releases 1.0 and 1.1 byte
for byte (SHA-256 67696a4b...4597d and 7901609d...1fe2), built the grade to
the DEF of run 014 (0b21e031...2879d), ran the repaired core-reset test on
copies at both periods, wrote all three hand-off sets with manifests that
name their verdicts, and ended:

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN bitplane_formatter_135 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The grade is open only on the locked testbench's core-reset run at
7.407 ns (next section). The project's own checks of all three levels
passed in the same run. Releases 1.0 and 1.1 stay signed off by their
release runs (records 010 and 011). The grade is not signed off until the
lock carries the repair and a run with the release bars passes.

## The core-reset test and the lock

The locked testbench's core-reset run waits, after video stops, for a
write held by the memory during a read burst. Whether a write is still
pending then depends on the ratio of fclk to pclk, and at the grade's
7.407 ns the run ends at the watchdog (it passes at 8.51 ns). The repair,
`tb/core_reset.patch`, changes only the body of `test_core_reset`: the
memory holds the writes while video still runs, video stops once a write
waits, and each wait ends with its own error after 40,000 fclk cycles.
Every check of the run is kept.

The testbench is locked, and signoff refuses a pending row on the lock
("the lock can't be left open", with or without a `tool:` reason). With
the repair in `tb/bitplane_formatter_tb.sv` the lock check failed at every
level and so did CI, so the file stays as locked and the repair stands as
a patch for the lock to take (`patch -p1 < tb/core_reset.patch`).
`make repair-bench`, part of CI and of `make signoff`, applies it without
fuzz to copies of the sources of releases 1.0 and 1.1 and runs it: the
trigger comes at memory cycle 64,890 at 8.51 ns for both releases and at
71,752 at 7.407 ns (run 015). With the repair in place, releases 1.0 and
1.1 passed their bench, coverage, gate simulation and mutants (28 of 30,
the same survivors as before), and the grade its bench, gate simulation,
coverage and mutants at 7.407 ns (run 014).

Until the lock carries the repair, the grade's sign-off runs the locked
test, and its core-reset items (bench, gate simulation, coverage and
mutants) stand in `signoff/pending`, so the grade is open on them alone.
No run with the release bars is made on the grade before then. The release
1.1 patch applies to the locked testbench with `--fuzz=0`, every hunk at
its line.

## The 135 MHz grade

The grade is release 1.1's function for the chip's faster product, with
fclk at 135 MHz (7.407 ns) and lclk at 67.5 MHz, so a plane loads in 91 us
instead of 105 us. It is laid out again from synthesis to GDS and is a
drop-in for release 1.1: same outline, ports, pin shapes and pin order,
macro places and grid (specification, section 15; integration notes,
section 13). Its settings enter the flow by variables whose defaults build
release 1.0, and the rebuild of releases 1.0 and 1.1 stays byte for byte.

Closed on the layout of run 014 (flow of commit d0adaf3, figures from its
`--record` sign-off and the project's reports of the same layout):

* Clock skew at slow, earliest early to latest late: fclk 0.442 ns and
  tclk 0.445 ns (0.669 and 0.759 ns in run 013), at most 0.6 ns at every
  corner in both modes. Each capture group of the bank and sequence-table
  reads is aimed at the read slack that the specification keeps (0.07 ns,
  section 15.3), as sign-off times the read with the shared clock path
  credited, and trimmed at the ECO stage either way; its credited lag is
  -0.030 to +0.025 ns at slow (bound 0.12 ns). In shift mode the tclk legs
  into the lclk, pclk and rclk trees are delayed to fclk's. At the tree,
  on placement parasitics, the skews were 0.420 and 0.463 ns.
* The core-reset run passes at 7.407 ns with the repair offered for the
  lock, in the bench, gate simulation, coverage and mutants (above).
* lclk leads fclk at every corner, 0.163, 0.080 and 0.033 ns at slow, typ
  and fast: the specification now states the aim per corner (about
  0.1 ns at typ, judged 0.05 to 0.15 ns), and the hand-off's hold cells
  take 0.166% of their 1% allotment.

Its sign-off passes every check but the four core-reset items of the
locked testbench: setup +0.027 ns (bank 3
read, func slow), hold +0.016 ns (reg_addr[8] in shift at fast), hold
cells 1.844% of the cell area, power 44.9 mW, IR drop 0.057%, DRC, LVS,
and the frozen check of ports, pins, pin order and outline against
release 1.1's DEF. The own checks pass on it: clock report, hold report
by cause, worst paths, scan shift through six chains, four-state reset
check, floorplan check and view check.

Open or weak on the grade:

* The locked testbench's core-reset run at 7.407 ns, in four pending
  rows (above).
* The reset scheduler's compare keeps +0.68 ns at slow, not the 1.8 to
  2.2 ns of the plan: its comparators read timers spread across the
  sequencer (26 stages).
* Shift-mode hold at the register port's inputs is +0.016 ns at fast
  (+0.078 ns was the worst hold in run 013): the delayed tclk legs move
  the rclk tree 0.19 ns later in shift, against inputs referred to tclk's
  mean arrival.
* The setup slack of the bank reads is small by design (+0.027 to
  +0.093 ns), since every 0.01 ns kept there costs fclk's and tclk's skew
  as much.
* Two checks added for run 014 were not seen to fail on a bad input: the
  worst-path report's miss when a named set of registers has no timed path,
  and the placement-parasitic writer's stop when its estimate carries no
  capacitance unit of 1 PF. The clock report's new capture and lead
  judgements and the core-reset test's bounded waits were (run 014).
* In the failure case the core-reset test's line "write held N fclk cycles
  after the hold began" prints the bound of 40,000 after the error, not a
  held write.
* The deck's extra DRC rules ran apart on this layout with no marker
  (`make grade-drc-extra`, 862 rules, 4,541 s, run 014); CI and the whole
  sign-off runs leave them out.

![Routed layout of the 135 MHz grade](doc/layout_135.png)

The picture is drawn by `make grade-picture` from the grade's final DEF.

## Release 1.1

Release 1.1 adds the status bit STATUS.LOAD_LATE, which tells the chip's
firmware that a mirror row went out late because its data had not arrived
from frame memory in time (interface specification, section 7.7). It was
made as an ECO on the routed database of release 1.0, whose RTL and scripts
stay unchanged: the RTL and testbench change is the patch
`eco/load_late.patch`, and `flow/eco_load_late.tcl` adds 37 cells in free
sites, moves and removes none, and reroutes 123 nets (specification, section
14, record 011 in runs/). Nothing changes at the pins. Scan chain 4 grows by
one flop.

Release 1.1 is the layout of commit ea99fa6. The tag `v1.1` stands on the
last commit of its records. Between the two, only records, documents and
the CI target changed (CI leaves the patched bench to `make signoff`). `make signoff SIGNOFF_FLAGS=--release`, run in a clean checkout of
commit ea99fa6 (6,012 s, record 011 in runs/), rebuilt
release 1.0 from synthesis to GDS and judged it, then applied the patch,
synthesized it, ran the ECO and judged that, both with the release bars:

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults

The same command wrote the hand-off set of release 1.1 to
`build/handoff-eco/` (`make eco-handoff`) and that of release 1.0 to
`build/handoff/` (`make handoff`), each with its manifest. What changed for
the chip is in [doc/integration.rst](doc/integration.rst), section 12.

## Release 1.0

Release 1.0 is the layout of commit ccfdfb1, tagged `v1.0` on the last
commit of its records, and `make` still rebuilds it byte for byte. Its
release run (record 010) ended in
`SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. The RTL and the outline have been frozen since
commit 7885b29. The one RTL change since then holds the assertions off until
reset has acted and leaves the netlist unchanged (run 009).

![Routed layout](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` (`make picture`) from
the final DEF of release 1.0: the four banks in two rows with the capture
and plane-select channel between them and the spine in the middle, the
degamma tables in the south-west and the sequence table in the south-east.
The 37 cells of release 1.1 lie beside the register file and the sequencer
and do not show at this scale.

## Targets and results

The table holds the specification's targets against the layout of release
1.1. Sign-off figures come from its release run (record 011), the clock and
hold figures from the project's own reports of the same build (`make
eco-checks`), and the throughput from the testbench. Release 1.0's figures
are in record 010; the ECO moved none of its slacks and added no hold cell.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func, slow / typ / fast | slack >= 0, fclk at 8.510 ns | +1.034 / +2.456 / +2.978 ns | sign-off slack |
| Setup, shift, slow / typ / fast | slack >= 0, tclk at 50 ns | +3.056 / +3.440 / +3.640 ns | sign-off slack |
| Hold, func, slow / typ / fast | slack >= 0 | +0.185 / +0.108 / +0.049 ns | sign-off slack |
| Hold, shift, slow / typ / fast | slack >= 0 | +0.256 / +0.153 / +0.075 ns | sign-off slack |
| Insertion fclk, lclk, pclk, rclk | <= 2.7 ns | at most 1.796 ns (fclk, slow) | clock report |
| Insertion tclk (shift) | <= 3.5 ns | at most 1.824 ns (slow) | clock report |
| Skew per domain, SRAM pins in | <= 0.6 ns | at most 0.386 ns (tclk, slow, early to late) | clock report |
| fclk and lclk insertion match | within 0.3 ns, lclk about 0.1 ns early | lclk 0.081 / 0.045 / 0.019 ns early | clock report |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.115 / 0.072 / 0.056 ns | clock report |
| Hold cells, as built | < 8% of cell area | 1.651% (852 cells, 11,405 um2) | hold report |
| Outline | at most 2,918,648 um2, 1.4:1, long side north | 2,021.28 x 1,443.96 um (2,918,647 um2, 1.400) | sign-off goals, floorplan check |
| Starting utilization | 52% | 52.0% (52.7% routed) | floorplan check, sign-off |
| Static IR drop per rail | <= 3% | VDD 0.062%, VSS 0.043% | sign-off ir |
| Plane load | <= 6,144 lclk | 6,144 lclk | bench workload |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, TopMetal2 empty | floorplan check |
| DRC and LVS | no marker | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| DRC with the extra rules | no marker | 0 markers over 862 rules | sign-off drc, `make eco-drc-extra` |
| Cells | about 31,000 planned | 25,032 synthesized, 22,020 logic | sign-off size |
| ECO cells added, removed, moved | at most 108, 0, 0 | 37, 0, 0 | sign-off frozen, goals |
| ECO nets rerouted | at most 214 | 123 | sign-off frozen, goals |
| ECO frozen items | unchanged | placement, ports, pins, pin order, outline, clock tree, TopMetal1 and 2 | sign-off frozen |

Slow, typ and fast are the corners 1.08 V 125 C, 1.20 V 25 C and 1.32 V
-40 C. The clock trees at each corner, from `make clock-report`, are given
below. Insertion is the late arrival with the constraints' 5% derate over
every sink, SRAM clock pins included. Skew is the spread of those arrivals,
and the last column the spread from the earliest early arrival to the
latest late one, which the specification holds to 0.6 ns.

| Clock | Corner | Sinks | Min (ns) | Mean (ns) | Max (ns) | Skew (ns) | Early to late (ns) |
|---|---|---|---|---|---|---|---|
| fclk | slow | 5785 | 1.600 | 1.715 | 1.796 | 0.196 | 0.348 |
| fclk | typ | 5785 | 1.019 | 1.091 | 1.146 | 0.127 | 0.224 |
| fclk | fast | 5785 | 0.675 | 0.731 | 0.785 | 0.110 | 0.175 |
| lclk | slow | 148 | 1.614 | 1.634 | 1.656 | 0.042 | 0.196 |
| lclk | typ | 148 | 1.028 | 1.046 | 1.063 | 0.035 | 0.133 |
| lclk | fast | 148 | 0.684 | 0.712 | 0.726 | 0.042 | 0.107 |
| pclk | slow | 911 | 1.003 | 1.017 | 1.036 | 0.033 | 0.128 |
| pclk | typ | 911 | 0.640 | 0.650 | 0.660 | 0.020 | 0.081 |
| pclk | fast | 911 | 0.437 | 0.446 | 0.455 | 0.018 | 0.059 |
| rclk | slow | 132 | 0.701 | 0.720 | 0.724 | 0.024 | 0.090 |
| rclk | typ | 132 | 0.443 | 0.457 | 0.460 | 0.017 | 0.059 |
| rclk | fast | 132 | 0.300 | 0.311 | 0.314 | 0.014 | 0.042 |
| tclk | slow | 6976 | 1.590 | 1.722 | 1.824 | 0.234 | 0.386 |
| tclk | typ | 6976 | 1.004 | 1.093 | 1.163 | 0.159 | 0.254 |
| tclk | fast | 6976 | 0.686 | 0.736 | 0.798 | 0.112 | 0.177 |

| Corner | lclk mean less fclk mean (ns) | SRAM lead (ns) | Leading SRAM |
|---|---|---|---|
| slow | -0.081 | 0.115 | u_bank_arbiter.bank3.macro |
| typ | -0.045 | 0.072 | u_bank_arbiter.bank3.macro |
| fast | -0.019 | 0.056 | u_degamma.degamma_blue.macro |

The hold cells of release 1.1 by cause, counted once each under the
mode and corner of their least slack, are below. Every cell binds at the
fast corner (673 in func, 179 in shift).

| Cause | Cells | Area (um2) | Share | Allotment |
|---|---|---|---|---|
| SRAM input pins | 646 | 9,583.7 | 1.387% | 2.5% |
| cross-domain, fclk to lclk | 44 | 399.2 | 0.058% | 1% with lclk to fclk |
| cross-domain, lclk to fclk | 1 | 7.3 | 0.001% | |
| scan shift | 71 | 517.1 | 0.075% | 2.5% |
| other (input ports) | 90 | 898.1 | 0.130% | 1% |
| total | 852 | 11,405.3 | 1.651% | 8% |

## Open items and weak points

`signoff/pending` holds only the grade's four core-reset rows (above).
The points below are open or weak in releases 1.0 and 1.1, each with its
record:

* The whole sign-off runs leave out the deck's extra DRC rules, as a
  release over 10,000 cells allows. They ran apart with no marker on the
  layout of release 1.0 (`make drc-extra`, 4,216 s, record 010) and on that
  of release 1.1 (`make eco-drc-extra`, 5,216 s, record 011), and CI does
  not run them.
* That a LOAD_LATE event in the very cycle of a clearing write keeps the
  bit set is checked by a checker bound into the register file, in `make
  eco-bench` only. Sign-off's bench sees it only through a sustained
  starvation, in which every cycle has an event (record 011).
* Two drawn mutants survive in the reset scheduler (28 of 30 caught, bar
  26). Both change the winner only when a higher-numbered eligible block
  has a strictly lower timer than a lower-numbered one. The sequencing rules
  never produce that, because blocks are loaded and reset in block order
  and every block of an entry takes the same duration (specification,
  section 12.2). The testbench assertion eligible_timers_ordered checks the
  rule in every cycle of `make bench` and fails on the kept bad input of
  `make bench-case` (runs 006 and 009). Sign-off's bench leaves it out,
  because it is bound inside the design.
* Two control mutants of the pixel reset survive as well (18 of 20 control
  mutants caught, in release 1.0 and 1.1 alike), which the records of
  release 1.0 did not list. Mutant 106 (dither) is equivalent under the
  minimum reset lengths. Mutant 99 (corner_turn) makes a pixel reset cut
  off one fclk cycle earlier, which the interface's two-to-three-cycle
  reset latency allows, so no check from the specification can catch it.
  A sweep of rst_pix_n over 64 offsets was tried in a scratch build and
  did not kill it; the sweep is not in the bench (specification, section
  12.2, record 011).
* The run from a random start is part of `make bench` (and CI), not of
  sign-off's bench list, which holds its maximum of twelve runs and draws
  its own starts for the gate-level runs. The simulator's two-state mode
  does not honour `disable iff` at the first clock edge, so random starts
  are drawn in Verilator only (run 009, tools/README.rst).
* lclk leads fclk by 0.080, 0.044 and 0.019 ns at slow, typ and fast,
  early at every corner and within the 0.3 ns match, but short of about
  0.1 ns at typ, the aim that the specification states for the grade
  (section 6); the clock report lists the typ figure for these releases
  without judging it.
* The Liberty models are written for func only, and cannot express the
  maximum-delay bound of the three reset inputs, which they read 0.27 to
  0.91 ns more optimistic than flat timing. Shift and the resets are timed
  flat at the chip (integration notes, section 2).
* The mutants are drawn at the default TILE_WIDTH 256 only. The testbench
  passes at 64 and 128 too.
* The worst-paths report times in the router's timer, which reads the
  shift hold of reg_rdata at fast 5 ps below sign-off's (+0.070 against
  +0.075 ns). The view check times in sign-off's timer and agrees within
  1.9 ps.

## Building

The tools the project needs are the sign-off command `signoff`, the
installed synthesis, layout, simulation and equivalence programs with
OpenROAD-flow-scripts (see [tools/README.rst](tools/README.rst) for which
program runs each step), Verilator, OpenROAD, OpenSTA, KLayout and the IHP
SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result.

| Command | What it does |
|---|---|
| `make -k -j 3 ci` | the test command (about 25 minutes, above its aim of 20; 1,469 s in a clean clone with an empty HOME at commit feee193, and 1,365 s at dde6746 beside a clean `make signoff`; the repaired core-reset run's two bench builds come after the layout halves and lengthen it): function sign-off with coverage and mutants and the thirteen bench runs of release 1.0; beside it the flow through global placement, equivalence of its netlist, early sign-off and the floorplan check of release 1.0 and of the grade, with the grade's LEF pins compared with release 1.1's; then the release 1.1 patch applied to a copy and the repaired core-reset run (`make repair-bench`). The patched bench (eight minutes more) and the grade's bench run in `make signoff` only |
| `make bench` | the twelve runs of sign-off's bench list, one from a random start, and the scheduler order check, in Verilator |
| `make repair-bench` | the core-reset run with `tb/core_reset.patch`, on copies of releases 1.0 and 1.1 at 8.51 ns and at 7.407 ns |
| `make synth`, `make place`, `make finish` | synthesis, placement, the routed database and GDS |
| `make views` | LEF, Liberty and SPEF per corner, netlist and both SDCs in `build/views/` |
| `make checks` | clock, hold, worst-path and exception reports, scan shift and reset checks of the final layout |
| `make handoff` | the hand-off set with its manifest in `build/handoff/`, after the view check |
| `make drc-extra` | DRC with the deck's extra rules on the final layout, over an hour |
| `make eco-source`, `make eco-synth`, `make eco-difference` | the patched copy of rtl/ and tb/, its synthesis, and the netlist difference that set the ECO's targets |
| `make eco-layout` | the ECO on the routed release 1.0 database, to DEF and GDS |
| `make eco-bench`, `make eco-checks`, `make eco-handoff` | the patched bench, the own checks of the ECO's layout, and the hand-off set of release 1.1 in `build/handoff-eco/` |
| `make eco-drc-extra` | DRC with the deck's extra rules on the ECO's layout, over an hour |
| `make grade-synth`, `make grade-layout` | the grade's synthesis and its flow to DEF and GDS, in `build/flow-bitplane_formatter_135/` |
| `make grade-signoff` | the grade's views, pin comparisons against release 1.1, whole sign-off, hand-off set in `build/handoff-135/` and own checks |
| `make grade-cts-clock`, `make grade-check-cases` | the clock report on the grade's tree database with placement parasitics; the clock report's capture-lag case |
| `make ci-grade`, `make grade-drc-extra` | the grade through global placement with its checks, as in CI; DRC with the extra rules on its layout |
| `make signoff` | everything from a clean checkout: release 1.0 and its whole sign-off, then the ECO and its whole sign-off, then the grade and its sign-off (`SIGNOFF_FLAGS=--release` for a release), each followed by its hand-off set |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes func and shift, and the flow's |
| `flow/` | flow settings and floorplan, pin, power, scan, clock, route, ECO and view scripts |
| `scripts/` | the project's own checks and reports, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface and design specification, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands and notes |
| `tests/cases/` | bad inputs that the own checks must fail on |
| `eco/` | the release 1.1 patch of rtl/ and tb/, and its design description |
| `design_135.json` | the design description of the 135 MHz grade |
