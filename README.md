# bitplane_formatter

The bit-plane formatter and mirror sequencer of a micromirror projector
controller: a flat hard block in IHP SG13G2 with eight SRAMs. It takes
24-bit RGB video on pclk, maps each color through a degamma table to
12-bit linear light, dithers it to at most eight binary-weighted
bit-planes, turns 256-pixel tiles into 128-bit plane words in frame
memory, and loads the planes back into a 1024 x 768 mirror array, one
1,024-bit row per 8 lclk cycles, under a sequence table with per-block
resets. Releases 1.2 and 1.3 run fclk at 135 MHz, releases 1.0 and 1.1
at 117.5 MHz. Release 1.3 is release 1.2 laid out again with 168 clusters
of spare cells, so that a later fix can be made in metal alone.

![Routed layout of release 1.3, spare clusters marked as squares](doc/layout_135_spare.png)

## Targets and results

Release 1.3 against the specification's targets, with release 1.2 beside
it. Release 1.3's figures come from run 018 (`make signoff
SIGNOFF_FLAGS=--release` at commit 3977ec4 on the layout of commit
bef7827): slacks, power, IR drop, DRC and LVS from sign-off, clock figures
from the clock report, hold cells from the hold report, spares from the
spare check. Release 1.2's come from run 016. Slow, typ and fast are
1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C.

| Target | Limit | Release 1.3 | Release 1.2 |
|---|---|---|---|
| fclk, lclk | 135 and 67.5 MHz | 7.407, 14.814 ns | same |
| Setup, func, slow / typ / fast | >= 0 ns | +0.072 / +1.418 / +1.972 | +0.027 / +1.473 / +1.988 |
| Setup, shift, slow / typ / fast | >= 0 ns | +3.198 / +3.505 / +3.681 | +3.205 / +3.508 / +3.683 |
| Hold, func, slow / typ / fast | >= 0 ns | +0.228 / +0.135 / +0.083 | +0.230 / +0.136 / +0.082 |
| Hold, shift, slow / typ / fast | >= 0 ns | +0.187 / +0.114 / +0.051 | +0.151 / +0.076 / +0.016 |
| Insertion, func clocks | <= 2.7 ns | 1.951 ns (fclk, slow) | 2.042 ns |
| Insertion, tclk | <= 3.5 ns | 1.932 ns (slow) | 2.067 ns |
| Skew, earliest early to latest late | <= 0.6 ns | 0.385 fclk, 0.406 tclk (slow) | 0.442, 0.445 |
| lclk lead on fclk, slow / typ / fast | early, <= 0.3 ns; typ 0.05 to 0.15 | 0.214 / 0.120 / 0.066 ns | 0.163 / 0.080 / 0.033 |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.084 ns | 0.092 ns |
| Hold cells | < 8% of cell area | 1.755% (1,004 cells) | 1.844% (980) |
| Spare reach, register to cluster | about 100 um | 98.6 um (168 clusters) | no spares |
| Spare area | 3.5 to 6% of cell area | 5.05% (36,883 um2) | no spares |
| Outline | <= 2,918,648 um2, 1.4:1 | 2,021.28 x 1,443.96 um | same |
| Utilization, routed | 52% at the start | 54.1% (52.5% placed, without spares) | 52.7% |
| Static IR drop, VDD / VSS | <= 3% | 0.122% / 0.073% | 0.057% / 0.044% |
| Power, bench workload, typ | - | 47.4 mW | 44.9 mW |
| Plane load | <= 6,144 lclk | 6,144 | 6,144 |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 |
| Cells | about 31,000 planned | 25,004 synthesized, 3,192 spares | 25,004 |

Per-corner clock tables, port-register windows and what changes for the
chip are in [doc/integration.rst](doc/integration.rst), section 14; the
hold cells by cause and the margins against release 1.2 in records 017
and 018.

## Releases

| Release | fclk | Layout commit | Release commit | Record | Verdict |
|---|---|---|---|---|---|
| 1.0 | 117.5 MHz | ccfdfb1 | ccfdfb1 | runs/010-release.rst | `SIGNOFF PASS bitplane_formatter`, release bars |
| 1.1, STATUS.LOAD_LATE by ECO | 117.5 MHz | ea99fa6 | ea99fa6 | runs/011-eco-load-late.rst | `SIGNOFF PASS bitplane_formatter-eco`, release bars |
| 1.2, the 135 MHz grade of 1.1 | 135 MHz | d0adaf3 | f70fda9 | runs/016-release-1-2.rst | `SIGNOFF PASS bitplane_formatter_135`, release bars |
| 1.3, release 1.2 with spare cells | 135 MHz | bef7827 | 3977ec4 | runs/018-release-1-3.rst | `SIGNOFF PASS bitplane_formatter_135-spare`, release bars |

`make signoff` in a clean checkout rebuilds and judges all four, each
with its hand-off set in `build/handoff*/` (release 1.3's with the spare
list). How each came about is in [doc/releases.rst](doc/releases.rst).

Run 018, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit 3977ec4 with an empty build folder:

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults

It took 5,336 s alone, the four sign-offs side by side; release 1.3's
manifest names commit 3977ec4, a clean work tree and the PASS verdict. DEFs (SHA-256): releases 1.0
67696a4b...4597d, 1.1 7901609d...1fe2 and 1.2 0b21e031...2879d, byte for
byte; release 1.3 3a40abf8...cdf63, as in run 017.

## Closed and open

Closed at commit 3977ec4 (run 018): all four sign-offs with the release
bars; the DEFs of releases 1.0 to 1.2 rebuilt byte for byte; every own
check (clock and hold reports, worst paths, exceptions, scan shift through
six chains with the spare flops named outside them, four-state reset,
floorplan, spare check, view check, LEF pins, with sign-off's frozen check
of releases 1.2 and 1.3 against release 1.1), each also seen to fail on its
kept bad input in tests/cases/. No sign-off item is open, so there is no
signoff/pending.

Open or weak (figures of run 018 unless named):

* The reset scheduler's compare keeps +0.42 ns at slow in release 1.3
  (+0.68 ns in release 1.2), not the 1.8 to 2.2 ns of the plan: its
  comparators read timers spread across the sequencer, and in release 1.3
  the clusters among them lengthened the worst path to 32 stages (record
  017).
* The bank reads' setup slack is small by design (+0.072 ns at slow):
  every 0.01 ns kept there costs fclk's and tclk's skew as much.
* Shift hold is +0.051 ns at fast at the pixel inputs.
* The spares have not yet carried a metal-only change: the antenna and
  base-layer checks of such a change run with it (specification, section
  16.9).
* The core-reset test's failure message prints the bound of 40,000 cycles
  as "write held N fclk cycles" after the error (locked test).
* The deck's extra DRC rules run apart (`make spare-drc-extra`); CI and the
  whole runs leave them out. They were not run on release 1.3.
* The weak points of releases 1.0 and 1.1 that still hold are in
  doc/releases.rst, section 6.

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
| `make -k -j 4 ci` | the test command (`.ci/run`): function sign-off with coverage and mutants and the bench of release 1.0; beside it the flow through global placement with equivalence, early sign-off and floorplan check, for release 1.0 and for the grade, the grade's LEF pins against release 1.1's, and the spares inserted on the grade's placed design with the spare check and its bad input |
| `make signoff` | everything from a clean checkout: the four layouts one after another, then the four levels side by side, each built, judged and handed off with the own checks and their bad-input cases; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make bench`, `make bench-case` | the sign-off bench runs, a random start, the scheduler order check; its bad input |
| `make synth`, `make finish`, `make views`, `make checks`, `make handoff` | release 1.0: synthesis, layout to GDS, views, own checks, hand-off set |
| `make eco-layout`, `make eco-checks`, `make eco-handoff` | release 1.1 |
| `make grade-layout`, `make grade-signoff`, `make grade-check-cases` | release 1.2: layout, sign-off with hand-off and checks, bad-input cases |
| `make spare-layout`, `make spare-signoff`, `make spare-check`, `make spare-picture` | release 1.3: layout, sign-off with hand-off and checks, spare check, picture |
| `make drc-extra`, `make eco-drc-extra`, `make grade-drc-extra`, `make spare-drc-extra` | DRC with the deck's extra rules, over an hour each |

CI time, alone in a fresh clone with an empty HOME: 1,131 s at commit
45d00d8, within its aim of 20 minutes, the spare insertion and spare check
on the grade's placed design included. The function sign-off's mutants set
the length.

Folders: `rtl/` design, `tb/` testbench and model, `constraints/` SDC of
func, shift and the flow, `flow/` flow settings and scripts, `scripts/`
own checks and the picture, `signoff/` sign-off configuration and locked
limits, `doc/` specifications, review, integration notes and release
histories, `runs/` run table and records, `tools/` tool commands and
notes, `tests/cases/` bad inputs, `eco/` the release 1.1 patch.
