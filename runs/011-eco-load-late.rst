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
