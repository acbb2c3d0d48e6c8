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
the final DEF of the layout of commit 70b2729: the four banks in two rows
with the capture and plane-select channel between them and the spine in the
middle, the degamma tables in the south-west and the sequence table in the
south-east.

## Targets and results

The table holds the specification's targets against the figures measured on
the layout of commit 70b2729 (RTL of commit 7885b29, TILE_WIDTH 256). Sign-off
figures come from `signoff run ... --only gatesim,logic,timing,layout,decks`
(run 007 in runs/), the clock and hold figures from the project's own
scripts on the same database, and the throughput from the testbench.

| Target | Limit | Measured | From |
|---|---|---|---|
| fclk setup, slow, func | slack >= 0 at 8.510 ns | +1.10 ns | sign-off slack |
| Hold, func and shift, slow/typ/fast | slack >= 0 | +0.06 ns worst (shift, fast) | sign-off slack |
| Insertion delay fclk, lclk, pclk, rclk | <= 2.7 ns | 1.77, 1.58, 1.04, 0.66 ns (slow) | clock_report |
| Insertion delay tclk (shift) | <= 3.5 ns | 1.89 ns (slow) | clock_report |
| fclk and lclk insertion match | within 0.3 ns | lclk 0.147 ns early (slow) | clock_report |
| Skew per domain, SRAM pins in | <= 0.6 ns | fclk 0.171, tclk 0.358 ns (slow) | clock_report |
| SRAM clock lead on fclk registers | <= 0.15 ns | 0.092 ns (slow) | clock_report |
| Hold cells, both modes | < 8% of cell area | 1.63% (846 cells, 11,218 um2) | hold_report |
| Outline | 1.4:1, long side north | 2,021.8 x 1,444.0 um (1.400) | check_floorplan |
| Starting utilization | 52% | 52.0% (52.5% routed) | check_floorplan |
| Static IR drop per rail | <= 3% | 0.11% | sign-off ir |
| Plane load | <= 6,144 lclk | 6,144 lclk | bench workload |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, TopMetal2 empty | sign-off routing |
| Cells | about 31,000 planned | 24,994 synthesized | run 001 |

## Status

The block is not signed off. Closed: timing in both modes at the three
corners, clock insertion, skew and match, hold-cell area, the floorplan and
scan targets, IR drop, LVS, equivalence of the final netlist with the RTL,
and the eleven testbench runs on the RTL. Open, with their figures in
`signoff/pending` and the run records:

* mutants: 23 of 30 drawn mutants caught against a bar of 26;
* gatesim: the final netlist from one random start state drives a load beat
  before reset has acted, which the testbench judges;
* the frozen outline and the RTL freeze.

## Building

The tools the project needs are the sign-off command `signoff`, the
installed synthesis, layout, simulation and equivalence programs with
OpenROAD-flow-scripts (see [tools/README.rst](tools/README.rst) for which
program runs each step), Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`. `build/` holds every result.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: function sign-off with coverage and mutants, the flow through global placement, equivalence of its netlist, early sign-off and the floorplan check |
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
