# bitplane_formatter

The bit-plane formatter and mirror sequencer of a micromirror projector
controller: a flat hard block in IHP SG13G2 with eight SRAMs. It takes
24-bit RGB video on pclk, maps each color through a degamma table to
12-bit linear light, dithers it to at most eight binary-weighted
bit-planes, turns 256-pixel tiles into 128-bit plane words in frame
memory, and loads the planes back into a 1024 x 768 mirror array, one
1,024-bit row per 8 lclk cycles, under a sequence table with per-block
resets. Release 1.2 runs fclk at 135 MHz; releases 1.0 and 1.1 at
117.5 MHz.

![Routed layout of release 1.2](doc/layout_135.png)

## Targets and results

Release 1.2 against the specification's targets, with release 1.1 beside
it. Release 1.2's figures come from run 016 (`make signoff
SIGNOFF_FLAGS=--release` at commit f70fda9 on the layout of commit
d0adaf3): slacks, power, IR drop, DRC and LVS from sign-off, clock figures
from the clock report, hold cells from the hold report. Release 1.1's come
from run 011. Slow, typ and fast are 1.08 V 125 C, 1.20 V 25 C and 1.32 V
-40 C.

| Target | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| fclk, lclk | 135 and 67.5 MHz (1.2) | 7.407, 14.814 ns | 8.510, 17.020 ns |
| Setup, func, slow / typ / fast | >= 0 ns | +0.027 / +1.473 / +1.988 | +1.034 / +2.456 / +2.978 |
| Setup, shift, slow / typ / fast | >= 0 ns | +3.205 / +3.508 / +3.683 | +3.056 / +3.440 / +3.640 |
| Hold, func, slow / typ / fast | >= 0 ns | +0.230 / +0.136 / +0.082 | +0.185 / +0.108 / +0.049 |
| Hold, shift, slow / typ / fast | >= 0 ns | +0.151 / +0.076 / +0.016 | +0.256 / +0.153 / +0.075 |
| Insertion, func clocks | <= 2.7 ns | 2.042 ns (fclk, slow) | 1.796 ns |
| Insertion, tclk | <= 3.5 ns | 2.067 ns (slow) | 1.824 ns |
| Skew, earliest early to latest late | <= 0.6 ns | 0.442 fclk, 0.445 tclk (slow) | 0.348, 0.386 |
| lclk lead on fclk, slow / typ / fast | early, <= 0.3 ns; typ 0.05 to 0.15 (1.2) | 0.163 / 0.080 / 0.033 ns | 0.081 / 0.045 / 0.019 |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.092 ns | 0.115 ns |
| Hold cells | < 8% of cell area | 1.844% (980 cells) | 1.651% (852) |
| Outline | <= 2,918,648 um2, 1.4:1 | 2,021.28 x 1,443.96 um | same |
| Utilization, routed | 52% at the start | 52.7% | 52.7% |
| Static IR drop, VDD / VSS | <= 3% | 0.057% / 0.044% | 0.062% / 0.043% |
| Power, bench workload, typ | - | 44.9 mW | 40.3 mW |
| Plane load | <= 6,144 lclk | 6,144 | 6,144 |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 |
| Cells | about 31,000 planned | 25,004 synthesized | 25,032 |

Per-corner clock tables, port-register windows and what changes for the
chip are in [doc/integration.rst](doc/integration.rst), section 13; the
hold cells by cause in record 016.

## Releases

| Release | fclk | Layout commit | Record | Verdict |
|---|---|---|---|---|
| 1.0 | 117.5 MHz | ccfdfb1 | runs/010-release.rst | `SIGNOFF PASS bitplane_formatter`, release bars |
| 1.1, STATUS.LOAD_LATE by ECO | 117.5 MHz | ea99fa6 | runs/011-eco-load-late.rst | `SIGNOFF PASS bitplane_formatter-eco`, release bars |
| 1.2, the 135 MHz grade of 1.1 | 135 MHz | d0adaf3 | runs/016-release-1-2.rst | `SIGNOFF PASS bitplane_formatter_135`, release bars |

Release 1.2 carries the tag `v1.2` on the last commit of its records.
Nothing depends on a tag: each release is named by its layout commit and
record. `make signoff` in a clean checkout rebuilds and judges all three,
each followed by its hand-off set in `build/handoff/`, `build/handoff-eco/`
and `build/handoff-135/`. How each came about, and the core-reset test that
the lock took for release 1.2, are in [doc/releases.rst](doc/releases.rst).

Run 016, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit f70fda9 with an empty build folder:

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter_135: 31 passed; not applicable: rebuilt, levels, faults

It took 10,018 s alone and wrote all three hand-off sets; the manifest of
release 1.2 names commit f70fda9, a clean work tree and the PASS verdict.
DEFs (SHA-256): release 1.0 67696a4b...4597d and 1.1 7901609d...1fe2, as
in their manifests; release 1.2 0b21e031...2879d, as in run 014.

## Closed and open

Closed at commit f70fda9 (run 016): all three sign-offs with the release
bars; the DEFs of releases 1.0 and 1.1 rebuilt byte for byte and release
1.2's equal to run 014's; every own check (clock report, hold report by
cause, worst paths, scan shift through six chains, four-state reset check,
floorplan check, view check and the grade's LEF pin comparison, with
sign-off's frozen check of the grade against release 1.1), each own check
also seen to fail on its kept bad input in tests/cases/.
No sign-off item is open, so there is no signoff/pending.

Open or weak (figures of run 016 unless named):

* The reset scheduler's compare keeps +0.68 ns at slow, not the 1.8 to
  2.2 ns of the plan: its comparators read timers spread across the
  sequencer (26 stages).
* Shift hold at the register port's inputs is +0.016 ns at fast, since the
  delayed tclk legs move the rclk tree 0.19 ns later in shift.
* The bank reads' setup slack is small by design (+0.027 to +0.093 ns at
  slow): every 0.01 ns kept there costs fclk's and tclk's skew as much.
* The core-reset test's failure message prints the bound of 40,000 cycles
  as "write held N fclk cycles" after the error (locked test).
* The deck's extra DRC rules run apart (`make grade-drc-extra`, no marker
  in run 014); CI and the whole runs leave them out.
* The weak points of releases 1.0 and 1.1 that still hold (surviving
  mutants, func-only Liberty models, the random-start run outside
  sign-off's bench) are in doc/releases.rst, section 5.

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
| `make -k -j 4 ci` | the test command (`.ci/run`): function sign-off with coverage and mutants and the bench of release 1.0; beside it the flow through global placement with equivalence, early sign-off and floorplan check, for release 1.0 and for the grade, and the grade's LEF pins against release 1.1's |
| `make signoff` | everything from a clean checkout: release 1.0, then the ECO of release 1.1, then release 1.2, each built, judged and handed off, with the own checks and their bad-input cases; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make bench`, `make bench-case` | the twelve sign-off bench runs, a random start and the scheduler order check; its bad input |
| `make synth`, `make finish`, `make views`, `make checks`, `make handoff` | release 1.0: synthesis, layout to GDS, views, own checks, hand-off set |
| `make eco-layout`, `make eco-checks`, `make eco-handoff` | release 1.1 |
| `make grade-layout`, `make grade-signoff`, `make grade-check-cases` | release 1.2: layout, sign-off with hand-off and checks, bad-input cases |
| `make drc-extra`, `make eco-drc-extra`, `make grade-drc-extra` | DRC with the deck's extra rules, over an hour each |

CI time, alone in a fresh clone with an empty HOME: 1,089 s at commit
e4a7402, within its aim of 20 minutes, after the bench was moved beside
the function sign-off (1,558 s at f70fda9 with the two in series). The
function sign-off's mutants (1,084 s) now set the length (run 016).

Folders: `rtl/` design, `tb/` testbench and model, `constraints/` SDC of
func, shift and the flow, `flow/` flow settings and scripts, `scripts/`
own checks and the picture, `signoff/` sign-off configuration and locked
limits, `doc/` specifications, review, integration notes and release
histories, `runs/` run table and records, `tools/` tool commands and
notes, `tests/cases/` bad inputs, `eco/` the release 1.1 patch.
