# bitplane_formatter

The bit-plane formatter and mirror sequencer of a micromirror projector
controller: a flat hard block in IHP SG13G2 with eight SRAMs. It takes
24-bit RGB video on pclk, maps each color through a degamma table to
12-bit linear light, dithers it to at most eight binary-weighted
bit-planes, turns 256-pixel tiles into 128-bit plane words in frame
memory, and loads the planes back into a 1024 x 768 mirror array, one
1,024-bit row per 8 lclk cycles, under a sequence table with per-block
resets. Releases 1.2 to 1.5 run fclk at 135 MHz, releases 1.0 and 1.1 at
117.5 MHz. Release 1.3 carries 168 clusters of spare cells, release 1.4
uses ten of them to add CONTROL.SINGLE_PASS in metal alone, and release
1.5 is release 1.4's function laid out again with clock gates, for 22%
less power, and abandons a frame that a write stall holds past the next
frame start, which releases 1.0 to 1.4 could make complete in the buffer
being written.

![Routed layout of release 1.5: spare clusters as grey squares, clock gates as dark squares](doc/layout_135_power.png)

## Targets and results

Release 1.5 against the specification's targets, with release 1.4 beside
it. Release 1.5's figures come from run 026 (the layout of commit
98518fa): slacks, power, IR drop, DRC and LVS from its whole sign-off with
`--record`, clock figures from the clock report, hold cells from the hold
report, spares from the spare check. Release 1.4's come from run 020. Slow, typ and fast are
1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C.

| Target | Limit | Release 1.5 | Release 1.4 |
|---|---|---|---|
| fclk, lclk | 135 and 67.5 MHz | 7.407, 14.814 ns | same |
| Power, bench workload, typ | <= 43.6 mW | 36.9 mW | 47.4 mW |
| Clock / sequential power | - | 6.5 / 13.8 mW | 9.8 / 20.7 mW |
| Setup, func, slow / typ / fast | >= 0 ns | +0.089 / +1.507 / +2.002 | +0.072 / +1.418 / +1.972 |
| Setup, shift, slow / typ / fast | >= 0 ns | +3.179 / +3.497 / +3.674 | +3.198 / +3.505 / +3.681 |
| Hold, func, slow / typ / fast | >= 0 ns | +0.207 / +0.130 / +0.077 | +0.228 / +0.135 / +0.083 |
| Hold, shift, slow / typ / fast | >= 0 ns | +0.273 / +0.163 / +0.081 | +0.187 / +0.114 / +0.051 |
| Clock gates, enable proof | proved equal to 1.4 | 53 and 57 spare; equivalent | 21 |
| Insertion, func clocks / tclk | <= 2.7 / 3.5 ns | 1.883 / 1.897 ns (slow) | 1.951 / 1.932 ns |
| Skew, earliest early to latest late | <= 0.6 ns; 1.4's 0.385 | 0.407 fclk, 0.515 tclk (open) | 0.385, 0.406 |
| lclk lead on fclk, slow / typ / fast | early, <= 0.3 ns; typ 0.05 to 0.15 | 0.140 / 0.088 / 0.066 ns | 0.214 / 0.120 / 0.066 ns |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.092 ns | 0.084 ns |
| Hold cells | < 8% of cell area | 1.486% (832 cells) | 1.755% (1,004 cells) |
| Scan chains | within one flop | six of 1,161 | same |
| Spare reach, area | about 100 um; 3.5 to 6% | 99.1 um, 5.01% | 98.6 um, 5.05% |
| Outline | <= 2,918,648 um2, 1.4:1 | 2,021.28 x 1,443.96 um | same |
| Static IR drop, VDD / VSS | <= 3% | 0.105% / 0.043% | 0.122% / 0.073% |
| Plane load | <= 6,144 lclk | 6,144 | 6,144 |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 |
| DRC, the deck's extra rules | no marker | 0 (run 027) | 0 (run 020) |

Power by unit and cause, clock tables, port-register windows and the metal
step for a gated spare flop are in [doc/integration.rst](doc/integration.rst),
section 16, and the specification, section 18.

## Releases

| Release | fclk | Layout commit | Release commit | Record | Verdict |
|---|---|---|---|---|---|
| 1.0 | 117.5 MHz | ccfdfb1 | ccfdfb1 | runs/010-release.rst | `SIGNOFF PASS bitplane_formatter`, release bars |
| 1.1, STATUS.LOAD_LATE by ECO | 117.5 MHz | ea99fa6 | ea99fa6 | runs/011-eco-load-late.rst | `SIGNOFF PASS bitplane_formatter-eco`, release bars |
| 1.2, the 135 MHz grade of 1.1 | 135 MHz | d0adaf3 | f70fda9 | runs/016-release-1-2.rst | `SIGNOFF PASS bitplane_formatter_135`, release bars |
| 1.3, release 1.2 with spare cells | 135 MHz | bef7827 | 3977ec4 | runs/018-release-1-3.rst | `SIGNOFF PASS bitplane_formatter_135-spare`, release bars |
| 1.4, SINGLE_PASS in metal on 1.3 | 135 MHz | 7ab4b48 | 5befce0 | runs/020-release-1-4.rst | `SIGNOFF PASS bitplane_formatter_135-metal`, release bars |
| 1.5, 1.4 with clock gates, -22% power, frame buffer mend | 135 MHz | 98518fa | e165f8e | runs/026-capture-lag-bound.rst, runs/027-release-1-5.rst | `SIGNOFF PASS bitplane_formatter_135-power`, release bars |

`make signoff` in a clean checkout rebuilds and judges all six, each
with its hand-off set in `build/handoff*/` (release 1.5's with the spare
gates in its spare list). Histories are in
[doc/releases.rst](doc/releases.rst). Releases 1.0 to 1.4 carry the frame
buffer fault that release 1.5 mends (doc/releases.rst, section 9).

Run 027, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit e165f8e with an empty build folder, rebuilt all six layouts byte
for byte (DEFs 67696a4b...4597d, 7901609d...1fe2, 0b21e031...2879d,
3a40abf8...cdf63, 12ad5d14...d053 and fa99d6b0...2a97) and signed off all
six with the release bars, each with its hand-off set. Every own check
passed, and every kept bad input failed its check.

## Closed and open

Closed for release 1.5 (run 026 at commit 98518fa, and release run 027 at
commit e165f8e): its sign-off with the release bars (SIGNOFF PASS), with
release 1.5's power goal (36.9 mW against at most 43.6 mW, 22.2% below
release 1.4) and its frozen check of pins and outline against release 1.1;
the frame buffer mend, with frame_stall failing on release 1.4's corner
turn and passing on release 1.5's at TILE_WIDTH 256 and 64; the DEFs of
all six releases rebuilt byte for byte; release 1.5's enable proof against
release 1.4's RTL with the same mend ("equivalent", its bad inputs "not
equivalent"); the view check; the deck's extra DRC rules on the present
layout (no marker); every own check on the routed layout and on the tree
(clock and hold reports, the tree's clock report on placement
parasitics, worst paths, exceptions, scan shift through six chains of
1,161 flops, four-state reset, floorplan, placed check, spare check with
the spare gates, LEF pins, power report), each also seen to fail on its
kept bad input in tests/cases/, the clock report's allowances for the
spare gates included (`make clock-report-gated-case`,
`make cts-clock-report-branch-case`). The tree stage keeps each capture
group at most 0.11 ns after its SRAM clock (credited), inside the clock
report's 0.12 ns. Mutant 95, which sign-off still counts as a survivor, is
killed by the sequencer's row check in the project's bench
(`make power-bench-mutant-case`; specification, section 18.10). CI runs
early sign-off on all six levels. No sign-off item is open, so there is
no signoff/pending.

Open or weak (figures of run 026 unless named):

* fclk skew at slow is 0.407 ns in release 1.5, within sign-off's 0.6 ns
  but above release 1.4's 0.385 ns that the plan keeps: the tree puts the
  bank capture groups ahead of their SRAM clocks, and their delays set the
  latest arrival (records 021, 023 and 026).
* Mutant 95 (sent_block[1] inverted) survives sign-off's bench runs, which
  leave out the RTL assertions and see no difference at the ports; the
  project's bench kills it, but that case is not in CI, and a near form
  still ends the enable proof undecided (`make power-proof-sent-block`).
* The spare reach of release 1.5 ends at 99.1 um, 0.9 um inside the 100 um
  of the spare check, with registers pulled to 90 um before legalization
  (records 023 and 026).
* The view check missed by 23 ps on the layout of run 022 and passes on the
  present one; the cause of that miss was not found (record 023).
* frame_stall is not in sign-off's bench list, which holds its maximum of
  twelve runs, so sign-off's gate-level runs do not run it.
* The bank reads' setup slack is small by design (+0.089 ns at slow).
* The reset scheduler's compare keeps about +0.42 ns at slow since release
  1.3, not the 1.8 to 2.2 ns of the plan (record 017).
* Test patterns must be generated for each release's own chain order.
* A sequence with no END entry never ends a single pass; the bench does
  not run one.
* The core-reset test's failure message misprints its bound (locked test).
* The deck's extra DRC rules run apart (`make power-drc-extra` and the
  others); CI and the whole runs leave them out.
* The weak points of releases 1.0 and 1.1 that still hold are in
  doc/releases.rst, section 8.

## Building and sign-off

The project needs `signoff`, the machine's sign-off command: only its
SIGNOFF PASS signs a release off. The rest is the installed synthesis,
layout, simulation and equivalence programs with OpenROAD-flow-scripts
([tools/README.rst](tools/README.rst) says which runs each step),
Verilator, OpenROAD, OpenSTA, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` holds every result; a stage is redone when the
content of its inputs changes.

| Command | What it does |
|---|---|
| `make -k -j 4 ci` | the test command (`.ci/run`): function sign-off with coverage and mutants and the bench of release 1.0, the patched benches of releases 1.4 and 1.5, release 1.5's enable proof with its bad inputs; beside it the flow through global placement with equivalence of the placed netlist and floorplan check for releases 1.0, 1.2 and 1.5, early sign-off of all six levels (1.0, 1.2, 1.3 and 1.5 on their placed designs, 1.1 and 1.4 on their synthesized netlists), the grade's LEF pins against release 1.1's, and the spares inserted on the grade's placed design with the spare check and its bad input |
| `make signoff` | everything from a clean checkout: the six layouts one after another, then the six levels side by side, each built, judged and handed off with the own checks and their bad-input cases; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make bench`, `make bench-case` | the sign-off bench runs, a random start, the scheduler order check; its bad input |
| `make synth`, `make finish`, `make views`, `make checks`, `make handoff` | release 1.0: synthesis, layout to GDS, views, own checks, hand-off set |
| `make eco-layout`, `make eco-checks`, `make eco-handoff` | release 1.1 |
| `make grade-layout`, `make grade-signoff`, `make grade-check-cases` | release 1.2 |
| `make spare-layout`, `make spare-signoff`, `make spare-check`, `make spare-picture` | release 1.3 |
| `make metal-layout`, `make metal-signoff`, `make metal-own-checks`, `make metal-picture` | release 1.4: the change on 1.3's database, sign-off with hand-off and checks, own checks with bad inputs, picture |
| `make power-layout`, `make power-signoff`, `make power-proof`, `make power-report`, `make power-picture` | release 1.5: layout, sign-off with hand-off and checks, enable proof, power by unit and cause, picture |
| `make power-bench`, `make power-bench-frame-w64`, `make power-bench-frame-case` | release 1.5's bench with frame_stall, frame_stall at TILE_WIDTH 64, and its kept bad input (release 1.5 without the frame buffer mend) |
| `make power-bench-mutant-case` | release 1.5's bench with sign-off's mutant 95 in the RTL, which must stop on the sequencer's row check |
| `make drc-extra`, `make eco-drc-extra`, `make grade-drc-extra`, `make spare-drc-extra`, `make metal-drc-extra`, `make power-drc-extra` | DRC with the deck's extra rules, over an hour each |

CI time, alone on the machine in a fresh clone with an empty HOME: 1,157 s
at commit 3f5639c, which builds the benches of releases 1.0, 1.4 and 1.5
side by side, against 2,013 s at commit fa7c095, which built them one
after another. Both runs passed. At commit e165f8e, the release commit of
release 1.5, CI passed beside its release run (record 027).

Folders: `rtl/` design, `tb/` testbench and model, `constraints/` SDC of
func, shift and the flow, `flow/` flow settings and scripts, `scripts/`
own checks and the picture, `signoff/` sign-off configuration and locked
limits, `doc/` specifications, review, integration notes and release
histories, `runs/` run table and records, `tools/` tool commands and
notes, `tests/cases/` bad inputs, `eco/` the patches of releases 1.1, 1.4
and 1.5.
