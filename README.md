# bitplane_formatter

The bit-plane formatter and mirror sequencer of a micromirror projector
controller, as a flat hard block in IHP SG13G2 at 117.5 MHz. It takes 24-bit
RGB video on pclk, maps each color through a degamma table to 12-bit linear
light, dithers it with a rotating 8 x 8 ordered matrix to at most eight
binary-weighted bit-planes, turns 256-pixel tiles into 128-bit plane words
in frame memory, and loads the planes back into a 1024 x 768 mirror array,
one 1,024-bit row per 8 lclk cycles, under a sequence table with per-block
resets. Four 512x64 SRAM banks, three 256x16 degamma tables and one 512x32
sequence table are placed as a hub in the upper half of the die.

## Release 1.0

Release 1.0 is the layout of commit ccfdfb1. The tag `v1.0` stands on the
last commit of its records. Between the two, only records, documents and
the `make drc-extra` target changed. `make signoff SIGNOFF_FLAGS=--release`, run
in a clean checkout of commit ccfdfb1, rebuilt
every result from synthesis to GDS, ran the project's own checks and their
failing cases, and ended the whole sign-off run with the release bars
(record 010 in runs/):

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command then wrote the hand-off set to `build/handoff/`: routed
database and DEF, GDS, routed netlist, LEF abstract, Liberty model and SPEF
for each corner, the SDC of func and of shift, and the hold report, with a
manifest that names the commit, the sign-off run and the SHA-256 of every
file. How the chip team reads them is in
[doc/integration.rst](doc/integration.rst). The RTL and the outline have
been frozen since commit 7885b29. The one RTL change since then holds the
assertions off until reset has acted and leaves the netlist unchanged
(run 009).

![Routed layout](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` (`make picture`) from
the final DEF of the release layout, which is byte for byte that of
commit 4bf6673: the four banks in two rows with the capture and
plane-select channel between them and the spine in the middle, the degamma
tables in the south-west and the sequence table in the south-east.

## Targets and results

The table holds the specification's targets against the release layout.
Sign-off figures come from the release run (record 010), the clock, hold
and path figures from the project's own reports of the same build
(`make checks`), and the throughput from the testbench.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func, slow / typ / fast | slack >= 0, fclk at 8.510 ns | +1.034 / +2.456 / +2.978 ns | sign-off slack |
| Setup, shift, slow / typ / fast | slack >= 0, tclk at 50 ns | +3.056 / +3.440 / +3.640 ns | sign-off slack |
| Hold, func, slow / typ / fast | slack >= 0 | +0.185 / +0.108 / +0.049 ns | sign-off slack |
| Hold, shift, slow / typ / fast | slack >= 0 | +0.256 / +0.153 / +0.075 ns | sign-off slack |
| Insertion fclk, lclk, pclk, rclk | <= 2.7 ns | at most 1.795 ns (fclk, slow) | clock report |
| Insertion tclk (shift) | <= 3.5 ns | at most 1.824 ns (slow) | clock report |
| Skew per domain, SRAM pins in | <= 0.6 ns | at most 0.385 ns (tclk, slow, early to late) | clock report |
| fclk and lclk insertion match | within 0.3 ns, lclk about 0.1 ns early | lclk 0.080 / 0.044 / 0.019 ns early | clock report |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.115 / 0.072 / 0.058 ns | clock report |
| Hold cells, as built | < 8% of cell area | 1.652% (852 cells, 11,405 um2) | hold report |
| Outline | at most 2,918,648 um2, 1.4:1, long side north | 2,021.28 x 1,443.96 um (2,918,647 um2, 1.400) | sign-off goals, floorplan check |
| Starting utilization | 52% | 52.0% (52.6% routed) | floorplan check, sign-off |
| Static IR drop per rail | <= 3% | VDD 0.062%, VSS 0.043% | sign-off ir |
| Plane load | <= 6,144 lclk | 6,144 lclk | bench workload |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, TopMetal2 empty | floorplan check |
| DRC and LVS | no marker | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| DRC with the extra rules | no marker | 0 markers over 862 rules | sign-off drc, `make drc-extra` |
| Cells | about 31,000 planned | 24,972 synthesized, 22,091 logic | sign-off size |

Slow, typ and fast are the corners 1.08 V 125 C, 1.20 V 25 C and 1.32 V
-40 C. The clock trees at each corner, from `make clock-report`, are given
below. Insertion is the late arrival with the constraints' 5% derate over
every sink, SRAM clock pins included. Skew is the spread of those arrivals,
and the last column the spread from the earliest early arrival to the
latest late one, which the specification holds to 0.6 ns.

| Clock | Corner | Sinks | Min (ns) | Mean (ns) | Max (ns) | Skew (ns) | Early to late (ns) |
|---|---|---|---|---|---|---|---|
| fclk | slow | 5784 | 1.599 | 1.715 | 1.795 | 0.196 | 0.348 |
| fclk | typ | 5784 | 1.018 | 1.090 | 1.146 | 0.128 | 0.225 |
| fclk | fast | 5784 | 0.673 | 0.731 | 0.785 | 0.112 | 0.176 |
| lclk | slow | 148 | 1.614 | 1.634 | 1.656 | 0.042 | 0.196 |
| lclk | typ | 148 | 1.028 | 1.046 | 1.063 | 0.035 | 0.133 |
| lclk | fast | 148 | 0.684 | 0.712 | 0.726 | 0.042 | 0.107 |
| pclk | slow | 911 | 1.003 | 1.017 | 1.036 | 0.033 | 0.128 |
| pclk | typ | 911 | 0.640 | 0.650 | 0.660 | 0.020 | 0.081 |
| pclk | fast | 911 | 0.437 | 0.446 | 0.455 | 0.018 | 0.059 |
| rclk | slow | 132 | 0.701 | 0.720 | 0.724 | 0.024 | 0.090 |
| rclk | typ | 132 | 0.443 | 0.457 | 0.460 | 0.017 | 0.059 |
| rclk | fast | 132 | 0.300 | 0.311 | 0.314 | 0.014 | 0.042 |
| tclk | slow | 6975 | 1.590 | 1.722 | 1.824 | 0.234 | 0.385 |
| tclk | typ | 6975 | 1.004 | 1.093 | 1.163 | 0.159 | 0.254 |
| tclk | fast | 6975 | 0.686 | 0.736 | 0.797 | 0.112 | 0.177 |

| Corner | lclk mean less fclk mean (ns) | SRAM lead (ns) | Leading SRAM |
|---|---|---|---|
| slow | -0.080 | 0.115 | u_bank_arbiter.bank3.macro |
| typ | -0.044 | 0.072 | u_bank_arbiter.bank3.macro |
| fast | -0.019 | 0.058 | u_degamma.degamma_blue.macro |

The hold cells of the release layout by cause, counted once each under the
mode and corner of their least slack, are below. Every cell binds at the
fast corner (673 in func, 179 in shift).

| Cause | Cells | Area (um2) | Share | Allotment |
|---|---|---|---|---|
| SRAM input pins | 646 | 9,583.7 | 1.388% | 2.5% |
| cross-domain, fclk to lclk | 44 | 399.2 | 0.058% | 1% with lclk to fclk |
| cross-domain, lclk to fclk | 1 | 7.3 | 0.001% | |
| scan shift | 71 | 517.1 | 0.075% | 2.5% |
| other (input ports) | 90 | 898.1 | 0.130% | 1% |
| total | 852 | 11,405.3 | 1.652% | 8% |

## Open items and weak points

Nothing is pending in `signoff/pending`. The points below are open or weak,
each with its record:

* The whole sign-off runs leave out the deck's extra DRC rules, as a
  release over 10,000 cells allows. They ran apart on the release layout
  (`make drc-extra`, 4,216 s) with no marker, and CI does not run them.
* Two drawn mutants survive in the reset scheduler (28 of 30 caught, bar
  26). Both change the winner only when a higher-numbered eligible block
  has a strictly lower timer than a lower-numbered one. The sequencing rules
  never produce that, because blocks are loaded and reset in block order
  and every block of an entry takes the same duration (specification,
  section 12.2). The testbench assertion eligible_timers_ordered checks the
  rule in every cycle of `make bench` and fails on the kept bad input of
  `make bench-case` (runs 006 and 009). Sign-off's bench leaves it out,
  because it is bound inside the design.
* The run from a random start is part of `make bench` (and CI), not of
  sign-off's bench list, which holds its maximum of twelve runs and draws
  its own starts for the gate-level runs. The simulator's two-state mode
  does not honour `disable iff` at the first clock edge, so random starts
  are drawn in Verilator only (run 009, tools/README.rst).
* lclk leads fclk by 0.080, 0.044 and 0.019 ns at slow, typ and fast,
  within the 0.3 ns match but short of the specification's aim of about
  0.1 ns.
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
| `make -j 2 ci` | the test command (about 20 minutes; 1,194 s in a clean clone with an empty HOME): function sign-off with coverage and mutants and the thirteen bench runs, and beside it the flow through global placement, equivalence of its netlist, early sign-off and the floorplan check |
| `make bench` | the twelve runs of sign-off's bench list, one from a random start, and the scheduler order check, in Verilator |
| `make synth`, `make place`, `make finish` | synthesis, placement, the routed database and GDS |
| `make views` | LEF, Liberty and SPEF per corner, netlist and both SDCs in `build/views/` |
| `make checks` | clock, hold, worst-path and exception reports, scan shift and reset checks of the final layout |
| `make handoff` | the hand-off set with its manifest in `build/handoff/`, after the view check |
| `make drc-extra` | DRC with the deck's extra rules on the final layout, over an hour |
| `make signoff` | everything from a clean checkout, the whole sign-off (`SIGNOFF_FLAGS=--release` for a release), then the hand-off set |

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
