# bitplane_formatter

The bit-plane formatter and mirror sequencer of a micromirror projector
controller: a flat hard block in IHP SG13G2 with eight SRAMs. It takes
24-bit RGB video on pclk, maps each color through a degamma table to
12-bit linear light, dithers it to at most eight binary-weighted
bit-planes, turns 256-pixel tiles into 128-bit plane words in frame
memory, and loads the planes back into a 1024 x 768 mirror array, one
1,024-bit row per 8 lclk cycles, under a sequence table with per-block
resets. Releases 1.2 to 1.4 run fclk at 135 MHz, releases 1.0 and 1.1 at
117.5 MHz. Release 1.3 carries 168 clusters of spare cells, and release
1.4 uses ten of them to add CONTROL.SINGLE_PASS in Metal1 to Metal5 and
their vias alone.

![Routed layout of release 1.4: spare clusters as squares, used spares and rerouted nets in dark outline](doc/layout_135_metal.png)

## Targets and results

Release 1.4 against the specification's targets, with release 1.3 beside
it. Release 1.4's figures come from run 020 (`make signoff
SIGNOFF_FLAGS=--release` at commit 5befce0 on the layout of commit
7ab4b48): slacks, power, IR drop, DRC and LVS from sign-off, clock figures
from the clock report, hold cells from the hold report, spares from the
spare check. Release 1.3's come from run 018. Slow, typ and fast are
1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C.

| Target | Limit | Release 1.4 | Release 1.3 |
|---|---|---|---|
| fclk, lclk | 135 and 67.5 MHz | 7.407, 14.814 ns | same |
| Setup, func, slow / typ / fast | >= 0 ns | +0.072 / +1.418 / +1.972 | same |
| Setup, shift, slow / typ / fast | >= 0 ns | +3.198 / +3.505 / +3.681 | same |
| Hold, func, slow / typ / fast | >= 0 ns | +0.228 / +0.135 / +0.083 | same |
| Hold, shift, slow / typ / fast | >= 0 ns | +0.187 / +0.114 / +0.051 | same |
| New paths, setup slow / hold fast | >= 0 ns | +3.146 / +0.289 or more | - |
| Insertion, func clocks / tclk | <= 2.7 / 3.5 ns | 1.951 / 1.932 ns (slow) | same |
| Skew, earliest early to latest late | <= 0.6 ns | 0.385 fclk, 0.406 tclk (slow) | same |
| lclk lead on fclk, slow / typ / fast | early, <= 0.3 ns; typ 0.05 to 0.15 | 0.214 / 0.120 / 0.066 ns | same |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.084 ns | same |
| Hold cells | < 8% of cell area | 1.755% (1,004 cells) | same |
| Cells added, removed, moved | 0 (metal only) | 0, 0, 0 | - |
| Spares used, nets rerouted | - | 10 of 3,192; 26 nets | - |
| Masks changed | Metal1 to 5, Via1 to 4 | Metal1 to 5, Via1 to 4 | - |
| Spare reach, area | about 100 um; 3.5 to 6% | 98.6 um, 5.05% | same |
| Outline | <= 2,918,648 um2, 1.4:1 | 2,021.28 x 1,443.96 um | same |
| Utilization, routed | 52% at the start | 54.1% | same |
| Static IR drop, VDD / VSS | <= 3% | 0.122% / 0.073% | same |
| Power, bench workload, typ | - | 47.4 mW | 47.4 mW |
| Plane load | <= 6,144 lclk | 6,144 | 6,144 |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 |

Clock tables, port-register windows and the host's new bit are in
[doc/integration.rst](doc/integration.rst), section 15; the mapping onto
the spares in the specification, section 17.

## Releases

| Release | fclk | Layout commit | Release commit | Record | Verdict |
|---|---|---|---|---|---|
| 1.0 | 117.5 MHz | ccfdfb1 | ccfdfb1 | runs/010-release.rst | `SIGNOFF PASS bitplane_formatter`, release bars |
| 1.1, STATUS.LOAD_LATE by ECO | 117.5 MHz | ea99fa6 | ea99fa6 | runs/011-eco-load-late.rst | `SIGNOFF PASS bitplane_formatter-eco`, release bars |
| 1.2, the 135 MHz grade of 1.1 | 135 MHz | d0adaf3 | f70fda9 | runs/016-release-1-2.rst | `SIGNOFF PASS bitplane_formatter_135`, release bars |
| 1.3, release 1.2 with spare cells | 135 MHz | bef7827 | 3977ec4 | runs/018-release-1-3.rst | `SIGNOFF PASS bitplane_formatter_135-spare`, release bars |
| 1.4, SINGLE_PASS in metal on 1.3 | 135 MHz | 7ab4b48 | 5befce0 | runs/020-release-1-4.rst | `SIGNOFF PASS bitplane_formatter_135-metal`, release bars |

`make signoff` in a clean checkout rebuilds and judges all five, each
with its hand-off set in `build/handoff*/` (release 1.4's with the used
spares marked and the changed-mask list). Histories are in
[doc/releases.rst](doc/releases.rst).

Run 020, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit 5befce0 with an empty build folder:

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135-metal: 31 passed; not applicable: rebuilt, levels, faults

It took 6,384 s, the five sign-offs side by side; release 1.4's manifest
names commit 5befce0, a clean work tree and the PASS verdict. DEFs
(SHA-256): releases 1.0 67696a4b...4597d, 1.1 7901609d...1fe2, 1.2
0b21e031...2879d and 1.3 3a40abf8...cdf63, byte for byte; release 1.4
12ad5d14...d053, as in run 019.

## Closed and open

Closed at commit 5befce0 (run 020): all five sign-offs with the release
bars, release 1.4's frozen check of base layers, pins, outline and clock
tree against release 1.3 with no cell added, removed or moved; the DEFs
of releases 1.0 to 1.3 rebuilt byte for byte; every own check (clock and
hold reports, worst paths with the new paths named, exceptions, scan shift
through six chains of 1,161 flops, four-state reset, floorplan, spare check
with the used spares, changed-mask list, view check, LEF pins), each also
seen to fail on its kept bad input in tests/cases/. The deck's extra DRC
rules gave no marker on releases 1.3 and 1.4 (run 019). No sign-off item is
open, so there is no signoff/pending.

Open or weak (figures of run 020 unless named):

* The reset scheduler's compare keeps +0.42 ns at slow in releases 1.3
  and 1.4 (+0.68 ns in release 1.2), not the 1.8 to 2.2 ns of the plan:
  the clusters among its timers lengthened the worst path to 32 stages
  (record 017).
* The bank reads' setup slack is small by design (+0.072 ns at slow):
  every 0.01 ns kept there costs fclk's and tclk's skew as much.
* Shift hold is +0.051 ns at fast at the pixel inputs.
* A sequence with no END entry never ends a single pass; the bench does
  not run one, since such a pass takes all 512 entries.
* Test patterns of release 1.3 no longer fit scan chain 4, which gained
  the single_pass flop.
* The core-reset test's failure message misprints its bound (locked test).
* The deck's extra DRC rules run apart (`make spare-drc-extra`, `make
  metal-drc-extra`); CI and the whole runs leave them out.
* The weak points of releases 1.0 and 1.1 that still hold are in
  doc/releases.rst, section 7.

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
| `make -k -j 4 ci` | the test command (`.ci/run`): function sign-off with coverage and mutants and the bench of release 1.0, the patched bench of release 1.4; beside it the flow through global placement with equivalence, early sign-off and floorplan check, for release 1.0 and for the grade, the grade's LEF pins against release 1.1's, and the spares inserted on the grade's placed design with the spare check and its bad input |
| `make signoff` | everything from a clean checkout: the five layouts one after another, then the five levels side by side, each built, judged and handed off with the own checks and their bad-input cases; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make bench`, `make bench-case` | the sign-off bench runs, a random start, the scheduler order check; its bad input |
| `make synth`, `make finish`, `make views`, `make checks`, `make handoff` | release 1.0: synthesis, layout to GDS, views, own checks, hand-off set |
| `make eco-layout`, `make eco-checks`, `make eco-handoff` | release 1.1 |
| `make grade-layout`, `make grade-signoff`, `make grade-check-cases` | release 1.2 |
| `make spare-layout`, `make spare-signoff`, `make spare-check`, `make spare-picture` | release 1.3 |
| `make metal-layout`, `make metal-signoff`, `make metal-own-checks`, `make metal-picture` | release 1.4: the change on 1.3's database, sign-off with hand-off and checks, own checks with bad inputs, picture |
| `make drc-extra`, `make eco-drc-extra`, `make grade-drc-extra`, `make spare-drc-extra`, `make metal-drc-extra` | DRC with the deck's extra rules, over an hour each |

CI time, alone in a fresh clone with an empty HOME: 1,040 s at commit
5befce0, within its aim of 20 minutes, release 1.4's patched bench
included. The function sign-off's mutants set the length.

Folders: `rtl/` design, `tb/` testbench and model, `constraints/` SDC of
func, shift and the flow, `flow/` flow settings and scripts, `scripts/`
own checks and the picture, `signoff/` sign-off configuration and locked
limits, `doc/` specifications, review, integration notes and release
histories, `runs/` run table and records, `tools/` tool commands and
notes, `tests/cases/` bad inputs, `eco/` the patches of releases 1.1 and
1.4.
