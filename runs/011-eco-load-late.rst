..  ---------------------------------------------------------------------------
..  011-eco-load-late.rst
..  Release 1.1: the LOAD_LATE status bit as an ECO
..  ---------------------------------------------------------------------------

===========================================
Run 011: Release 1.1, LOAD_LATE as an ECO
===========================================

1 Change
========

Release 1.1 adds STATUS bit 3, LOAD_LATE (interface specification, section
7.7). The RTL of release 1.0 is kept, so that ``make`` still rebuilds its
database. The change to rtl/ and tb/ is the patch eco/load_late.patch, which
``make eco-source`` applies to a copy in build/eco/source. The sequencer
gains the combinational event load_late, the register file widens STATUS to
four bits and returns bit 3 at address 0x005. No port, clock, SRAM or other
register changes.

2 Targets
=========

The patched RTL was synthesized with the script and settings of release 1.0
(``make eco-synth``), and ``make eco-difference`` compared the two netlists
before any ECO was run on the layout. Its report follows.

::

                                                             before      after
    cells                                                     24980      25040
    area with SRAMs (um2)                                 1277420.5  1278158.6
    registers                                                  6972       6973
    cone of u_register_file.status[3]$_DFF_P_                     -         88
      nets entering it                                                      67
    cone of u_register_file.read_data[3]$_DFFE_PP_               37         45
      nets entering it                                                      25

    registers added:   u_register_file.status[3]$_DFF_P_
    registers removed:

Synthesis restructures the whole netlist, so the totals differ by more than
the change (60 cells). The cones of the two registers whose next state
changes bound the logic instead. Copied whole into the layout, they would add
88 cells for the new register, 8 for the read of bit 3, the register and its
reset tie cell, 98 cells in all. Timing and hold repair may add buffers on
top. Release 1.0 needed 852 hold cells for 6,972 registers, fewer than one a
register, and the new register brings two new hold paths (its data and its
scan input), so 10 buffers are allowed. The ECO removes and moves nothing,
since fill cells are not counted as cells.

A rerouted net is either a new one, driven by an added cell, or an existing
one that gains or loses a pin. The bound is the 98 new nets, the 92 nets that
enter the two cones, four nets of the clock tree and the scan chain (the
clock leaf, the scan enable and the two scan links of the chain position),
and two nets for each of the 10 repair buffers.

The goals of signoff/bitplane_formatter_eco.toml are set to these figures,
in this commit, ahead of the first ECO run.

========================  =====  ==============================================
Figure                    Max    Derivation
========================  =====  ==============================================
cells_added               108    88 + 8 + 1 + 1 cone cells, 10 repair buffers
cells_removed             0      the ECO only adds
cells_moved               0      every cell of release 1.0 keeps its place
nets_rerouted             214    98 new, 92 entering, 4 clock and scan, 20 repair
========================  =====  ==============================================

3 Testbench and Mutants
=======================

The patch also changes the reference model and the testbench. The model
counts the rows that frame memory has returned against the rows that have
left on the load bus, and allows LOAD_LATE while one of the next eight rows
that could be requested has not arrived. It requires the bit while the load
bus waits inside an entry on a row that has not arrived and is not held by
its block reset. The new checks sit in three of the twelve runs of sign-off's
bench list, so the list is unchanged.

=========  ==================================================================
Run        Check of LOAD_LATE
=========  ==================================================================
workload   never allowed at full rate with the nominal read latency, reads 0
registers  frame memory reads held in mid-plane until the load bus has waited
           200 fclk cycles on an unstaged row: set, still set after a write of
           1 during the starvation, cleared after it ends
sequencer  stays 0 while staging is empty behind a row held by its block
           reset, set by a stall on row 766 of the last pass, 0 while idle
=========  ==================================================================

A write of 1 during the starvation must leave the bit set, because load_late
is 1 in every fclk cycle while the load bus waits, the clearing write's cycle
included. The ports cannot show that the event of exactly that cycle wins,
since the next cycle's event would set the bit again. A checker bound into
the register file, tb/status_clear_check.sv, checks it cycle by cycle in
``make bench``; sign-off's bench cannot hold it, because it reaches inside
the design.

All 13 runs of ``make eco-bench`` pass on the patched RTL, and the workload
still loads a plane in 6,144 lclk cycles. The same testbench on the release
1.0 RTL fails the registers run ("STATUS reads 00000004 while the load bus
waits on an unstaged row") and the sequencer run ("bits 1100 must be set").
Four faults were made by hand in the new logic. The sequencer run caught the
loss of the block-reset term and of the send_row term of a due row, and
five runs caught the loss of the priming term. A clear that wins over a
same-cycle event passed sign-off's bench and was caught only by the bound
checker.

Sign-off drew its mutants on the patched design and caught 28 of 30, and 18
of 20 in control logic, as for release 1.0. The one mutant drawn in the new
logic (row_due) was caught. The survivors are the two reset-scheduler
comparator mutants of run 006, whose timer order the sequencing rules never
produce, and two control mutants that release 1.0 had as well and that its
records did not list: survivor 99 (corner_turn, pixel_taken without
~pix_reset) and survivor 106 (dither, operand_valid not cleared by the
pixel reset).

Both were built by hand in a scratch copy of the RTL, switched by a plusarg,
and run through the 13 runs with monitors on the mutated signals. For 106 no
run showed a difference where stage_valid samples operand_valid, and the
minimum reset lengths make it equivalent. For 99 a pixel_reset run that
swept rst_pix_n over 64 quarter-cycle offsets from the end of a half tile
showed the only difference: at offsets 29 to 32 the mutant wrote the half of
the abandoned frame one fclk earlier, with the same address and data, that
the design writes from offset 33 on. Both cut-offs lie within the two to
three cycles that the interface allows a reset to take, so the sweep was not
kept in the bench, and both stay survivors with the reasons of the design
specification, section 12.2.

4 ECO
=====

``make eco-layout`` ran flow/eco_load_late.tcl on the routed release 1.0
database. Its log gives the choices it made by query.

::

    eco: 33499 cells in the start database
    eco: clock from clknet_leaf_214__00338_, driver 52.56 um away, 8 loads
    eco: chain 4, ahead of u_register_file.status\[2\]$_DFF_P_ at position 639; scan enable from net16539
    eco: u_sequencer.send_row\[6\] now drives 8 loads, and a buffer 2 (1 new)
    eco: u_sequencer.send_row\[7\] now drives 8 loads, and a buffer 2 (1 new)
    eco: u_sequencer.send_block\[0\] now drives 6 loads, and a buffer 4 (4 new)
    eco: u_sequencer.send_block\[1\] now drives 7 loads, and a buffer 4 (4 new)
    eco: 37 cells added
    eco: 106 nets routed again
    eco: routed, setup 1.031 ns, hold 0.046 ns
    eco: 37 cells added, 0 moved, 0 resized

The first attempt added 33 cells and failed sign-off's fanout check: the
four mux4 cells of the block-busy select loaded send_block[0] and [1] to 9
and 10, and send_row[6] and [7] already drove eight loads. The script now
gives such outputs a buffer for the new loads, and moves the nearest old load
behind it where the output had eight. An instance and a net of the same name
(the tie cell) also stopped the netlist reader of sign-off, so the tie net
was renamed. Neither change touched the targets of section 2.

Hold on extracted parasitics stayed above the ECO margin of 0.03 ns, so no
repair ran, and no cell was resized. The new paths have room at every corner:
the worst setup path into STATUS bit 3 runs from send_block[0] through the
block-busy select with 4.63 ns of slack, and the worst hold paths into it
have 0.23 ns (scan input from video_enable) and 0.46 ns (core reset), over
the three corners of the ECO's own timing. Its data into read_data[3] has
0.41 ns of hold slack, and its scan output into STATUS bit 2 has 0.21 ns.

The frozen check of sign-off compared the ECO's DEF with the release 1.0 DEF
(SHA-256 67696a4b...4597d, that of the release manifest):

======================  ======  ========  =================================
Figure or item          Value   Goal      Note
======================  ======  ========  =================================
cells_added             37      108       33 logic and register, 4 buffers
cells_removed           0       0
cells_moved             0       0
cells_resized           0       -
nets_rerouted           123     214       106 taken up, 17 moved by the router
placement, ports        0       frozen
pins, pin_order         0       frozen
outline                 0       frozen
clock_tree              0       frozen    the new register excepted
TopMetal1, TopVia1      0       frozen    supply grid
TopMetal2, TopVia2      0       frozen
======================  ======  ========  =================================

A probe run of the same check with every layer listed found the changes on
Metal1 to Metal5 and Via1 to Via4 only (106, 123, 116, 56 and 15 nets on
Metal1 to Metal5).

Sign-off's equivalence check proved the ECO's netlist equal to the netlist
synthesized from the patched RTL (equiv, 6 of 6 items), and its RTL check
proved it equal to the patched RTL (rtl, 6 of 6), both with scan_en at 0.
``make eco-checks`` simulated scan shift through all six chains of the
ECO's netlist with the new chain listing (chain 4 of 1,161 flops), and the
four-state reset check found no control output unknown.

5 Before and After
==================

The table compares release 1.0 (record 010) with the ECO (the sign-off run
of section 6 and ``make eco-checks`` on the same build).

=====================================  =========================  =========================
Figure                                 Release 1.0                Release 1.1
=====================================  =========================  =========================
Standard-cell area                     690,366 um2                690,943 um2
Setup slack func, slow / typ / fast    +1.034 / +2.456 / +2.978   +1.034 / +2.455 / +2.978
Setup slack shift, slow / typ / fast   +3.056 / +3.440 / +3.640   +3.056 / +3.440 / +3.640
Hold slack func, slow / typ / fast     +0.185 / +0.108 / +0.049   +0.185 / +0.108 / +0.049
Hold slack shift, slow / typ / fast    +0.256 / +0.153 / +0.075   +0.256 / +0.153 / +0.075
Hold cells, as built                   852, 1.652% of 8%          852, 1.651% of 8%
SRAM pins / fclk-lclk / scan / other   646 / 45 / 71 / 90         646 / 45 / 71 / 90
fclk insertion max, slow / typ / fast  1.795 / 1.146 / 0.785 ns   1.796 / 1.146 / 0.785 ns
fclk skew, slow / typ / fast           0.196 / 0.128 / 0.112 ns   0.196 / 0.127 / 0.110 ns
fclk sinks                             5,784                      5,785
Static IR drop, VDD / VSS              0.062% / 0.043%            0.062% / 0.043%
Power, workload at typ                 40.27 mW                   40.29 mW
DRC markers, LVS                       0, clean                   0, clean
Router violations                      0                          0
=====================================  =========================  =========================

The worst paths of every mode and corner are those of release 1.0, so the
slacks are unchanged to the picosecond but for setup func typ (1 ps). The
ECO added no hold cell: the hold cells by cause are those of release 1.0,
and the share fell by 0.001 points as the area grew.

6 DRC with the Extra Rules
==========================

``make eco-drc-extra`` ran the deck with its extra rules on the ECO's GDS
(SHA-256 0b3794e9...7612), in the background beside the other runs. It took
5,216 s and found no marker:

::

    PASS  drc          3 of 3 items passed, 5216 s
          gds/wires   0 shapes of the database are missing from the GDS
          gds/cells   0 cells differ between the GDS and the database
          deck        ran 862 KLayout rules
    Number of DRC errors for maximum rule set: 0

Metal density was not checked, since the block carries no fill.

7 Release Run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
ea99fa6 with an empty build folder, in 6,012 s. It rebuilt release 1.0 from
synthesis to GDS, ran its own checks, bad-input cases and whole sign-off, and
wrote its hand-off set. It then applied the patch, synthesized the patched
RTL, wrote the difference report and saw its bad-input case fail, ran the
ECO, the views and own checks of the ECO's layout and the 13 patched bench
runs, judged the ECO with the release bars, and wrote the hand-off set of
release 1.1. Both verdicts are below.

::

    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bitplane_formatter-eco: 31 passed; not applicable: rebuilt, levels, faults

The release 1.0 DEF of the clean build is that of the release manifest
(67696a4b...4597d), and the ECO's DEF is byte for byte the one judged in
sections 4 to 6 (7901609d...1fe2). Its GDS differs from that of section 6
only in the merge's date records. The record check compared 16 figures of
each design with runs/signoff.csv and found all within their bounds, and
the goals held as in section 4 (37 cells added, 0 removed, 0 moved, 123
nets rerouted). Mutants, coverage (99.8% of lines, 99.5% of branches) and
the frozen items came out as in sections 3 and 4.

The manifest of build/handoff-eco/ names commit ea99fa6 with a clean work
tree, record 011 and the verdict above, and finds the delivered DEF and GDS
equal to those judged. ``make view-check`` timed the delivered views of
release 1.1 within 2.1 ps of all 12 sign-off slacks and the Liberty port
arcs within 7.0 ps of flat timing. As in release 1.0, the reset inputs'
maximum-delay bound has no Liberty arc (the model reads 0.27 to 0.91 ns
optimistic) and shift has no Liberty model.

Not run for release 1.1: metal density (no fill in the block), and the
deck's extra rules within the whole run (run apart, section 6).
