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

![Routed layout](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` (`make picture`) from
the final DEF of the layout of commit 4bf6673: the four banks in two rows
with the capture and plane-select channel between them and the spine in the
middle, the degamma tables in the south-west and the sequence table in the
south-east.

## Targets and results

The table holds the specification's targets against the figures measured on
the layout of commit 4bf6673 (RTL frozen at commit 7885b29, TILE_WIDTH 256).
Sign-off figures come from the whole sign-off run of record 008 in runs/
(`make signoff`, verdict SIGNOFF PASS),
the clock and hold figures from the project's own scripts on the same
database (`make checks`), and the throughput from the testbench.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func and shift, slow/typ/fast | slack >= 0, fclk at 8.510 ns | +1.034 ns worst (func, slow) | sign-off slack |
| Hold, func and shift, slow/typ/fast | slack >= 0 | +0.049 ns worst (func, fast) | sign-off slack |
| Insertion delay fclk, lclk, pclk, rclk | <= 2.7 ns | 1.72, 1.61, 1.01, 0.72 ns (slow) | clock_report |
| Insertion delay tclk (shift) | <= 3.5 ns | 1.75 ns (slow) | clock_report |
| fclk and lclk insertion match | within 0.3 ns | lclk 0.055 ns early (slow) | clock_report |
| Skew per domain, SRAM pins in | <= 0.6 ns | fclk 0.203, tclk 0.203 ns (slow) | clock_report |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.131 ns (slow) | clock_report |
| Hold cells, both modes | < 8% of cell area | 1.65% (852 cells, 11,405 um2): SRAM pins 1.39, other 0.13, scan 0.07, hand-off 0.06 | hold_report |
| Outline | 1.4:1, long side north | 2,021.28 x 1,443.96 um (1.400) | floorplan-check |
| Starting utilization | 52% | 52.0% (52.5% routed) | floorplan-check |
| Static IR drop per rail | <= 3% | VDD 0.062%, VSS 0.043% | sign-off ir |
| Plane load | <= 6,144 lclk | 6,144 lclk | bench workload |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, TopMetal2 empty | floorplan-check |
| DRC and LVS | no marker | 0 DRC markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Cells | about 31,000 planned | 24,994 synthesized (corrected plan, run 001) | make synth |

## Status

The block is signed off: the whole run of `make signoff` on commit 4bf6673
ended `SIGNOFF PASS bitplane_formatter: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`, and the project's own checks (clock,
hold, scan shift, four-state reset, floorplan and their failing cases)
passed in the same build. The RTL and the outline are frozen (RTL at commit
7885b29). No item is pending.

Weaker points, written down in the run records:

* Two drawn mutants survive in the reset scheduler (28 of 30 caught, bar
  26). They need a higher-numbered eligible block with a strictly lower
  timer, which the sequencing rules never produce (run 006).
* DRC of the whole runs leaves out the deck's extra rules, as a release does
  over 10,000 cells. They ran once, on the layout of run 007, with no
  marker, not on the final layout.
* The RTL assertions are enabled whenever the synchronised reset is 0, so a
  simulation from a random start state fails the first-beat assertion
  before reset has acted. Sign-off's gate-level runs from random starts use
  netlists without assertions and pass.
* The mutants are drawn at the default TILE_WIDTH 256 only. The testbench
  passes at 64 and 128 too.
* The clock lead of lclk on fclk came to 0.055 ns at the slow corner, within
  the 0.3 ns match but short of the plan's aim of about 0.1 ns.

## Building

The tools the project needs are the sign-off command `signoff`, the
installed synthesis, layout, simulation and equivalence programs with
OpenROAD-flow-scripts (see [tools/README.rst](tools/README.rst) for which
program runs each step), Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`. `build/` holds every result.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command (about 14 minutes): function sign-off with coverage and mutants, and beside it the flow through global placement, equivalence of its netlist, early sign-off and the floorplan check |
| `make bench` | the eleven testbench runs in Verilator |
| `make synth`, `make place`, `make finish` | synthesis, placement, the routed database and GDS |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and both SDCs in `build/views/` |
| `make checks` | clock, hold, scan-shift and reset checks of the final layout |
| `make signoff` | everything from a clean checkout, then the whole sign-off |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes func and shift, and the flow's |
| `flow/` | flow settings and floorplan, pin, power, scan, clock, route and ECO scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface and design specification, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands and notes |
| `tests/cases/` | bad inputs that the own checks must fail on |
