..  ---------------------------------------------------------------------------
..  integration.rst
..  Integration notes for the chip
..  ---------------------------------------------------------------------------

======================================
Bit-Plane Formatter: Integration Notes
======================================

1 Block
=======

The bit-plane formatter is a flat hard block in IHP SG13G2, 2,021.28 um wide
and 1,443.96 um high. It takes video from the scaler on pclk, writes
bit-planes to frame memory through a 128-bit memory port on fclk, and loads
them into the micromirror array over the load bus on lclk. Its ports and
registers are defined in the interface specification, and its internal
structure, floorplan and budgets in the design specification.

Every figure in these notes comes from the layout of release 1.0, whose
whole sign-off run with the release bars (record Run 010: Release 1.0, in
runs/) ended in SIGNOFF PASS. Its DEF is byte for byte that of commit 4bf6673,
signed off in Run 008 with the same figures.
Section 12 gives what release 1.1 changes, from its release run (record Run
011: Release 1.1, LOAD_LATE as an ECO), which also ended in SIGNOFF PASS. Its
timing, clock and hold figures differ from those of release 1.0 by 2 ps or
less, or not at all.

2 Hand-off
==========

``make handoff`` writes the hand-off files into build/handoff/ from the final
routed database. They are never committed. The files are listed below.

==================================  ==========================================================
File                                Content
==================================  ==========================================================
bitplane_formatter.odb              routed database in the router's own format
bitplane_formatter.def              routed design, the exchange format for OpenROAD
bitplane_formatter.gds              layout merged with the standard cells and SRAMs
bitplane_formatter.lef              abstract with signal pins, supply pins and obstructions
bitplane_formatter.v                routed netlist with the scan chains stitched
bitplane_formatter_slow.lib         timing model at 1.08 V, 125 C
bitplane_formatter_typ.lib          timing model at 1.20 V, 25 C
bitplane_formatter_fast.lib         timing model at 1.32 V, -40 C
bitplane_formatter_slow.spef        parasitics of the routed block at the slow corner
bitplane_formatter_typ.spef         parasitics at the typical corner
bitplane_formatter_fast.spef        parasitics at the fast corner
bitplane_formatter_func.sdc         constraints of the functional mode
bitplane_formatter_shift.sdc        constraints of the scan shift mode
bitplane_formatter_hold.rpt         hold cells and their area by cause in each mode, against
                                    the specification's 8% of standard-cell area
bitplane_formatter_hold_cells.txt   every hold cell with its mode, master, area, cause and path
manifest.txt                        commit, sign-off run and SHA-256 of every file above
==================================  ==========================================================

The .odb is written by the router's program in its own format, which
OpenROAD cannot read. The DEF carries the same placement, routing and supply
wiring and is the exchange format for OpenROAD and the other open tools.
The SPEF of each corner holds the parasitics as sign-off extracts them at that
corner. The fast corner uses the kit's fast SRAM views, which are
characterised at -55 C.

The SDC of each mode is written as the timer reads it after clock tree
synthesis, with propagated clocks and every port delay referred to a register
near the mean clock arrival of its domain (section 3.2). The Liberty models
leave out every path inside the block, the fclk-to-lclk hand-off included, so
the chip must time the block flat with its netlist and SPEF (section 3.3).
They are written from the functional constraints only, so shift mode has no
model and is timed flat as well. Their setup and hold arcs already contain
the block's 5% derate, and their clock-to-output arcs contain none, so the
chip applies its own derate to those. ``make view-check`` times the delivered
netlist, SPEF and SDC of each mode and corner in OpenSTA, and fails unless
every worst slack lies within 10 ps of sign-off's and every port arc of the
models within 10 ps of flat timing. The reset inputs are the exception. Their
bound is a maximum delay that no Liberty check arc can carry, so the model
reads them 0.27 to 0.91 ns more optimistic than flat timing, and the chip
must keep the bound of the constraints on them.

3 Clocks
========

3.1 Periods
-----------

The five clocks enter at pins in the centre of the south edge (section 8.2).
pclk and rclk are asynchronous to every other clock, and tclk is used only in
shift mode. The periods and the specification's insertion limits are listed
below.

=======  ===========  ===================  =====================================
Clock    Period (ns)  Insertion, max (ns)  Relation
=======  ===========  ===================  =====================================
fclk     8.510        2.7                  main clock
lclk     17.020       2.7                  fclk/2, rising edges aligned at pins
pclk     15.384       2.7                  asynchronous
rclk     40.000       2.7                  asynchronous
tclk     50.000       3.5                  shift mode only
=======  ===========  ===================  =====================================

3.2 Insertion
-------------

The table gives the mean clock arrival at the registers of each domain, from
its pin, as sign-off measured it in Run 010 with extracted parasitics. fclk,
lclk, pclk and rclk are measured in func, and tclk in shift. The chip's trees
balance the memory controller and the array interface against these figures,
because every port budget of the block counts from the mean arrival at its
port registers.

=======  ==========  ==========  ==========  ==========
Clock    Slow (ns)   Typ (ns)    Fast (ns)   Limit (ns)
=======  ==========  ==========  ==========  ==========
fclk     1.634       1.039       0.696       2.7
lclk     1.557       0.997       0.678       2.7
pclk     0.970       0.620       0.425       2.7
rclk     0.687       0.436       0.297       2.7
tclk     1.640       1.040       0.701       3.5
=======  ==========  ==========  ==========  ==========

The clock report (``make clock-report``) of the same layout gives the spread
over every sink of each domain, SRAM clock pins included, below. Its
arrivals are late arrivals with the constraints' 5% derate, so its means lie
about 5% above the figures above. Skew is the spread of the late arrivals,
and the last column the spread from the earliest early arrival to the latest
late one, which the specification holds to 0.6 ns.

=====  ======  =====  ========  =========  ========  =========  ==================
Clock  Corner  Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Early to late (ns)
=====  ======  =====  ========  =========  ========  =========  ==================
fclk   slow    5784   1.599     1.715      1.795     0.196      0.348
fclk   typ     5784   1.018     1.090      1.146     0.128      0.225
fclk   fast    5784   0.673     0.731      0.785     0.112      0.176
lclk   slow    148    1.614     1.634      1.656     0.042      0.196
lclk   typ     148    1.028     1.046      1.063     0.035      0.133
lclk   fast    148    0.684     0.712      0.726     0.042      0.107
pclk   slow    911    1.003     1.017      1.036     0.033      0.128
pclk   typ     911    0.640     0.650      0.660     0.020      0.081
pclk   fast    911    0.437     0.446      0.455     0.018      0.059
rclk   slow    132    0.701     0.720      0.724     0.024      0.090
rclk   typ     132    0.443     0.457      0.460     0.017      0.059
rclk   fast    132    0.300     0.311      0.314     0.014      0.042
tclk   slow    6975   1.590     1.722      1.824     0.234      0.385
tclk   typ     6975   1.004     1.093      1.163     0.159      0.254
tclk   fast    6975   0.686     0.736      0.797     0.112      0.177
=====  ======  =====  ========  =========  ========  =========  ==================

3.3 Alignment of lclk to fclk
-----------------------------

lclk must be fclk divided by two, with its rising edges aligned with rising
edges of fclk at the block's pins. The 128-bit hand-off from fclk to lclk and
the few bits that return are timed inside the block as synchronous paths in
both directions, with both clocks starting at time 0 at their pins. An offset
at the pins moves every one of these checks. When lclk arrives late, the hold
of fclk-to-lclk paths and the setup of lclk-to-fclk paths lose the offset.
When it arrives early, the setup of fclk-to-lclk paths and the hold of
lclk-to-fclk paths lose it.

The table gives, for each corner, the block's own offset (mean lclk arrival
less mean fclk arrival, section 3.2) and the worst slack of the paths between
the two clocks with the pins aligned. The slacks are from the timing of
Run 010 and already contain the block's own offset, the 5% derate and the
setup and hold uncertainties. The last two columns are the offsets at the
pins that use up the smaller slack in each direction.

======  ==========  ============  ===========  ============  ===========  =========  ==========
Corner  Own offset  fclk to lclk  fclk to      lclk to fclk  lclk to      lclk late  lclk early
        (ns)        setup (ns)    lclk hold    setup (ns)    fclk hold    by at      by at
                                  (ns)                       (ns)         most (ns)  most (ns)
======  ==========  ============  ===========  ============  ===========  =========  ==========
slow    -0.076      6.017         0.469        2.627         0.518        0.469      0.518
typ     -0.042      6.795         0.265        4.964         0.308        0.265      0.308
fast    -0.018      7.226         0.150        6.235         0.176        0.150      0.176
======  ==========  ============  ===========  ============  ===========  =========  ==========

The fast corner binds. At every corner the rising edge of lclk at its pin must
therefore lie between 0.176 ns before and 0.150 ns after the matching rising
edge of fclk at its pin, the chip's own skew and on-chip variation included.
The fclk-to-lclk hold path with the least slack runs from
``u_load_formatter.handoff_data[114]$_DFF_P_`` to
``u_load_formatter.load_data[114]$_DFF_P_``, and the lclk-to-fclk one from
``u_load_formatter.lclk_toggle$_DFF_P_`` to
``u_load_formatter.lclk_toggle_seen$_DFF_P_``. The chip must confirm the
alignment with flat timing over the block's netlist and SPEF.

4 Resets
========

The three resets are active low and asynchronous at the pins. Each must be
held for at least the length below, and every clock that observes it must run
while it is asserted, because every flop in the block is reset through its
clock.

============  ====================================  ============
Reset         Resets                                Minimum (ns)
============  ====================================  ============
rst_core_n    core, memory port, load bus           160
rst_pix_n     pixel input                           62
rst_reg_n     register port                         160
============  ====================================  ============

The resets may be asserted alone or together, in any order. What a reset of
one domain alone does at the ports is given in the interface specification,
section 2.2. In shift mode every internal reset is held inactive.

5 Memory controller
===================

The memory port sits on fclk at the north edge, with 4.3 ns of input and
output delay for the controller. The controller must meet the following
rules.

* A transfer happens at every fclk edge where valid and ready are both 1. The
  block holds every valid with its address and data until the transfer, and
  the controller must do the same on mem_rd_valid.
* mem_wr_ready and mem_rd_req_ready must arrive within the 4.3 ns, because the
  block uses them in the same cycle.
* The eight beats of a read request come back in address order, and the
  requests in the order they were accepted.
* Every beat of an accepted request comes back within 256 fclk cycles of
  the request: 2.18 us at 117.5 MHz, and 1.90 us for the 135 MHz grade
  (section 13). A controller whose latency is bounded in time must meet the
  figure of its grade, and the chip must confirm it.
* While requests are outstanding and mem_rd_ready is 1, no gap between beats
  reaches 256 fclk cycles.
* While VIDEO_ENABLE is 1, mem_wr_ready stays low for no more than 128 fclk
  cycles in any 128 consecutive pclk cycles, vertical blanking included.

The block has at most 96 read requests outstanding, each for eight beats at an
address that is a multiple of 8, and mem_rd_ready can fall at any time. A
write stall longer than the limit above costs the frame being written and
sets STATUS.OVERFLOW.

The controller need not be reset with the block. After rst_core_n the block
accepts and drops every beat until 256 fclk cycles pass without one, and only
then issues a request. The two 256-cycle rules make sure that no beat of an
old request arrives after the drain, where it would be taken as the first
beat of a new row.

6 Array interface
=================

The load bus leaves lclk flops at the east edge with 7.7 ns of output delay
for the array interface, which must meet the following rules.

* It takes a beat in every lclk cycle with load_strobe = 1, with no
  back-pressure. A row is eight consecutive beats, and rows can follow each
  other without a gap.
* It applies rows in the order sent, beat k to columns 128k to 128k + 127 of
  row load_row.
* It accepts a block reset in any lclk cycle, up to one per cycle, and applies
  it to the rows of that block received before it. The block sends the last
  beat of a block at least one lclk cycle before its reset.

7 Register host
===============

The register port sits on rclk at the south edge, with 14 ns of input and
output delay. The host must meet the following rules.

* It drives reg_addr, reg_write and reg_wdata, raises reg_req in the same or a
  later cycle, and holds all four until it sees reg_ack = 1.
* It then lowers reg_req, and starts a new request only once reg_ack is 0.
* It reads reg_rdata while reg_ack is 1.
* It keeps reg_req low while rst_reg_n is asserted.

The access latency is given in the interface specification, section 8.1.

8 Pins
======

8.1 Signal pins
---------------

Every signal pin is a shape 0.20 um wide and 0.72 um deep on the die edge,
on Metal2 along the north and south edges and on Metal3 along the east and
west edges. The
pixel input is on the west edge, the memory port on the central 1,000 um of
the north edge and the load bus on the east edge. The register port, the
resets and the scan ports are on the south edge, with the five clocks at its
centre.

The table below was generated by scripts/pin_table.tcl from the final DEF of
the signed-off layout, with the command
``tclsh scripts/pin_table.tcl DEF build/integration SRAM_LEF...``, which
writes it to build/integration/pins.rst. Positions are pin centres in um along
the edge, x on the north and south edges and y on the east and west edges.
Groups are listed in the order of their first pin, from west to east or from
south to north. Pitch is the closest spacing between a pin of the group and
its neighbour on the edge. Order tells whether the bits of a bus follow their
index along the edge, and the last column names the groups that have pins
between the first and last pin of the group.

=====  =================  ====  ======  =======  =======  =====  ==========  ============================================================================================
Side   Group              Pins  Layer   From     To       Pitch  Order       Interleaved
=====  =================  ====  ======  =======  =======  =====  ==========  ============================================================================================
west   pix_data           24    Metal3  171.78   331.38   0.84   mixed       pix_frame_start, pix_line_start, pix_valid
west   pix_line_start     1     Metal3  202.02   202.02   0.84   -           -
west   pix_frame_start    1     Metal3  216.30   216.30   0.84   -           -
west   pix_valid          1     Metal3  217.14   217.14   0.84   -           -
north  mem_rd_data        128   Metal2  511.20   828.96   0.96   mixed       -
north  mem_rd_valid       1     Metal2  856.80   856.80   6.72   -           -
north  mem_rd_ready       1     Metal2  863.52   863.52   6.72   -           -
north  mem_wr_data        128   Metal2  972.00   1510.56  0.96   mixed       mem_rd_req_addr, mem_rd_req_ready, mem_rd_req_valid, mem_wr_addr, mem_wr_ready, mem_wr_valid
north  mem_wr_addr        24    Metal2  1119.84  1182.24  0.96   mixed       mem_wr_data, mem_wr_ready, mem_wr_valid
north  mem_wr_valid       1     Metal2  1128.48  1128.48  0.96   -           -
north  mem_wr_ready       1     Metal2  1136.16  1136.16  0.96   -           -
north  mem_rd_req_addr    24    Metal2  1196.64  1356.96  0.96   mixed       mem_rd_req_ready, mem_rd_req_valid, mem_wr_data
north  mem_rd_req_ready   1     Metal2  1308.00  1308.00  2.88   -           -
north  mem_rd_req_valid   1     Metal2  1312.80  1312.80  0.96   -           -
east   load_reset_block   4     Metal3  774.06   776.58   0.84   ascending   -
east   load_reset_strobe  1     Metal3  777.42   777.42   0.84   -           -
east   load_row           10    Metal3  778.26   785.82   0.84   ascending   -
east   load_strobe        1     Metal3  786.66   786.66   0.84   -           -
east   load_data          128   Metal3  989.10   1095.78  0.84   mixed       -
south  scan_in            6     Metal2  823.20   828.00   0.96   ascending   -
south  scan_en            1     Metal2  907.68   907.68   53.76  -           -
south  scan_out           6     Metal2  961.44   966.24   0.96   descending  -
south  scan_mode          1     Metal2  967.20   967.20   0.96   -           -
south  rst_reg_n          1     Metal2  968.16   968.16   0.96   -           -
south  rst_pix_n          1     Metal2  969.12   969.12   0.96   -           -
south  rst_core_n         1     Metal2  970.08   970.08   0.96   -           -
south  pclk               1     Metal2  1007.52  1007.52  5.76   -           -
south  tclk               1     Metal2  1013.28  1013.28  0.96   -           -
south  fclk               1     Metal2  1014.24  1014.24  0.96   -           -
south  rclk               1     Metal2  1016.16  1016.16  0.96   -           -
south  lclk               1     Metal2  1017.12  1017.12  0.96   -           -
south  reg_ack            1     Metal2  1050.72  1050.72  0.96   -           -
south  reg_rdata          32    Metal2  1051.68  1274.40  0.96   mixed       reg_addr, reg_req, reg_wdata, reg_write
south  reg_req            1     Metal2  1059.36  1059.36  0.96   -           -
south  reg_addr           12    Metal2  1076.64  1138.08  0.96   mixed       reg_rdata, reg_wdata, reg_write
south  reg_wdata          32    Metal2  1077.60  1416.48  0.96   mixed       reg_addr, reg_rdata, reg_write
south  reg_write          1     Metal2  1114.08  1114.08  1.92   -           -
=====  =================  ====  ======  =======  =======  =====  ==========  ============================================================================================

The placer did not keep the bits of most buses in index order, and the memory
write channel shares its span with the read requests. The chip must connect
every bit at the position that the LEF and DEF give it.

8.2 Clock pins
--------------

The five clock pins sit within 10 um of each other at the centre of the south
edge, as listed below from west to east (same script,
build/integration/clock_pins.rst).

====  =====  ======  =======  ====  ===========
Pin   Side   Layer   x        y     Size (um)
====  =====  ======  =======  ====  ===========
pclk  south  Metal2  1007.52  0.36  0.20 x 0.72
tclk  south  Metal2  1013.28  0.36  0.20 x 0.72
fclk  south  Metal2  1014.24  0.36  0.20 x 0.72
rclk  south  Metal2  1016.16  0.36  0.20 x 0.72
lclk  south  Metal2  1017.12  0.36  0.20 x 0.72
====  =====  ======  =======  ====  ===========

9 Keep-outs and Layers
======================

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
over the whole outline. The chip must place no cell inside the outline and
route nothing across it on those layers. It connects only at the signal pins
on the die edge and at the supply straps on TopMetal1 (section 10). The
layers are used as follows.

=========  ==========  ==============================================  ===========================
Layer      Direction   Use in the block                                Use by the chip over it
=========  ==========  ==============================================  ===========================
Metal1     horizontal  standard-cell rails, no routed signal wire      none
Metal2     vertical    signals, pins on the north and south edges      none
Metal3     horizontal  signals, pins on the east and west edges        none
Metal4     vertical    signals, SRAM supply pins                       none
Metal5     horizontal  signals, straps over the SRAM supply pins       none
TopMetal1  vertical    supply straps, the block's supply pins          TopVia2 onto the straps
TopMetal2              not used                                        free over the whole block
=========  ==========  ==============================================  ===========================

Signals were routed on Metal2 to Metal5 (Run 010 counts no wire on Metal1,
TopMetal1 or TopMetal2), within the specification's Metal1 to Metal5.
TopMetal2 holds neither a shape nor an obstruction of the block, so the
chip's grid and its long signals may cross the block on it anywhere.

The block's GDS holds no metal fill, and the kit's density rules were not run
on it. Fill of Metal1 to TopMetal1 over the block is left to the chip's fill
step, which must read the block's GDS rather than its abstract, so that the
fill keeps its spacing to the block's wires.

Inside the block the eight SRAMs are placed as listed below (same script,
build/integration/keepouts.rst). Each has a placement keep-out of 30 um on
every side, cut off at the core edge 22.56 um inside the die, and the DEF
holds these eight placement blockages and no routing blockage. The SRAMs
obstruct Metal1 to Metal4 over their area, which is already covered by the
block's own obstruction.

================================  ===============================  ===========  =======  =======  =======  =======
Instance                          Master                           Orientation  x0       y0       x1       y1
================================  ===============================  ===========  =======  =======  =======  =======
u_bank_arbiter.bank0.macro        RM_IHPSG13_1P_512x64_c2_bm_bist  R0           22.56    1096.20  807.04   1287.54
u_bank_arbiter.bank1.macro        RM_IHPSG13_1P_512x64_c2_bm_bist  R0           1213.92  1096.20  1998.40  1287.54
u_bank_arbiter.bank2.macro        RM_IHPSG13_1P_512x64_c2_bm_bist  MX           22.56    582.12   807.04   773.46
u_bank_arbiter.bank3.macro        RM_IHPSG13_1P_512x64_c2_bm_bist  MX           1213.92  582.12   1998.40  773.46
u_degamma.degamma_blue.macro      RM_IHPSG13_1P_256x16_c2_bm_bist  MX           555.84   22.68    792.64   141.46
u_degamma.degamma_green.macro     RM_IHPSG13_1P_256x16_c2_bm_bist  MX           288.96   22.68    525.76   141.46
u_degamma.degamma_red.macro       RM_IHPSG13_1P_256x16_c2_bm_bist  MX           22.56    22.68    259.36   141.46
u_sequencer.sequence_table.macro  RM_IHPSG13_1P_512x32_c2_bm_bist  MX           1582.08  22.68    1998.72  214.02
================================  ===============================  ===========  =======  =======  =======  =======

10 Power
========

10.1 Supply pins
----------------

The block has one supply pair, VDD and VSS, and the SRAM array supply joins
VDD inside the block. Its supply pins are vertical TopMetal1 straps that run
over the full core height, VDD and VSS alternating every 50.4 um. The straps
are listed below (same script, build/integration/supply_pins.rst), with x
the strap centre and y its extent, in um.

===  =========  ======  =====  ======  =======  =======  ======  =======
Net  Layer      Straps  Width  Pitch   First x  Last x   y from  y to
===  =========  ======  =====  ======  =======  =======  ======  =======
VDD  TopMetal1  19      4.00   100.80  98.16    1912.56  22.46   1421.50
VSS  TopMetal1  20      4.00   100.80  47.76    1962.96  22.05   1421.91
===  =========  ======  =====  ======  =======  =======  ======  =======

The chip's grid connects to every strap from TopMetal2 through TopVia2.

10.2 IR drop
------------

The specification's limit of 3% per rail (36 mV at 1.20 V) is the block's
share of the static drop, measured from its TopMetal1 pins. Sign-off analysed
it in Run 010 at the power of the testbench workload (40.27 mW at the typical
corner), with an ideal supply held on every TopMetal1 pin shape over its full
length, 19 VDD and 20 VSS straps. The results are listed below.

======  ===============  ========  ===============================================  ==================
Rail    Worst drop (mV)  Share     Worst instance                                   At (x, y in um)
======  ===============  ========  ===============================================  ==================
VDD     0.749            0.062%    ``u_bank_arbiter.bank_write_data[187]$_DFF_P_``  850.61, 781.97
VSS     0.521            0.043%    ``u_sequencer.memory_write_data[20]$_DFFE_PP_``  1533.54, 121.26
======  ===============  ========  ===============================================  ==================

These figures leave out everything above the straps. The chip's budget must
cover the drop of its own grid down to the TopMetal1 pins, together with the
drop along each strap between the chip's TopVia2 connections, which the
analysis took as zero. As an estimate from the mean current, a VDD strap
carries about 1.77 mA (40.27 mW at 1.20 V over 19 straps) along 1,399 um of
TopMetal1 at 0.021 ohm per square and 4 um width. Fed only at its two ends it
drops i r L^2 / 8, about 1.6 mV (0.14%) at its middle. The drop falls with
the square of the spacing of the chip's connections along the strap.

11 Scan
=======

11.1 Chains
-----------

Six chains run from scan_in[i] to scan_out[i] through every one of the 6,964
flops, with lengths within one flop of each other. A lockup latch
(sg13g2_dllrq_1, transparent while the clock of the flop before it is low)
stands at every change of clock tree. The chains are listed below from the
chain listing that the stitch writes beside the final database
(scan_chains.txt). Flop counts leave out the latches, and the domains are
those of the functional clock that each flop has outside shift.

.. list-table::
   :header-rows: 1
   :widths: 6 7 7 20 30 30

   * - Chain
     - Flops
     - Lockup latches
     - Domains in order (flops)
     - First flop
     - Last flop
   * - 0
     - 1,161
     - 1
     - fclk (250), pclk (911)
     - ``u_dither.operand_line_start$_DFF_P_``
     - ``u_pixel_fifo.entries[366]$_DFFE_PP_``
   * - 1
     - 1,161
     - 0
     - fclk
     - ``u_pixel_fifo.marker_error$_DFF_P_``
     - ``u_corner_turn.pending_words[80]$_DFF_P_``
   * - 2
     - 1,161
     - 0
     - fclk
     - ``u_corner_turn.g_plane_column[2].column[9]$_DFF_P_``
     - ``u_corner_turn.pending_words[144]$_DFF_P_``
   * - 3
     - 1,161
     - 0
     - fclk
     - ``u_corner_turn.g_plane_column[6].column[9]$_DFF_P_``
     - ``u_memory_port.write_skid_data[97]$_DFFE_PP_``
   * - 4
     - 1,160
     - 2
     - rclk (131), lclk (147), fclk (882)
     - ``u_register_file.hold_wdata[28]$_DFFE_PP_``
     - ``u_corner_turn.g_plane_column[6].column[238]$_DFF_P_``
   * - 5
     - 1,160
     - 0
     - fclk
     - ``u_memory_port.write_skid_data[30]$_DFFE_PP_``
     - ``u_memory_port.mem_wr_data[41]$_DFFE_PP_``

The latches are scan_lockup_0_0 (chain 0, from fclk to pclk), scan_lockup_4_1
(chain 4, from rclk to lclk) and scan_lockup_4_2 (chain 4, from lclk to
fclk). A full load or unload takes 1,161 tclk cycles, 58.05 us at 50 ns.

11.2 Shift
----------

Shift is the only test mode that is constrained and signed off. It is set as
below.

=========  =====  =================================================
Input      Value  Effect
=========  =====  =================================================
scan_mode  1      the four clock muxes pass tclk to every flop and
                  SRAM clock pin, every internal reset is inactive
scan_en    1      every flop loads its scan input, the SRAMs are
                  disabled and keep their contents
tclk       50 ns  shift clock, insertion in section 3.2
=========  =====  =================================================

scan_in and scan_en have 10 ns of input delay and scan_out 10 ns of output
delay on tclk, counted from its mean arrival at the registers. In shift the
functional ports are held to the same 10 ns on tclk, because the neighbouring
blocks shift at the same time.

11.3 Functional mode
--------------------

In func (scan_mode = 0, scan_en = 0) scan_in is ignored and every scan_out
is 0. Each scan_out[i] is driven through a buffer by an AND gate of the last
flop of chain i with scan_mode, which the stitch adds (flow/scan_stitch.tcl),
and the routed netlist holds these gates as scan_out_gate_0 to
scan_out_gate_5. In shift the same gates pass the last flop of each chain.

11.4 What scan leaves out
-------------------------

The following are not covered by the chains as delivered.

* Capture, with scan_mode = 1 and scan_en = 0, is not a constrained mode. No
  SDC is delivered for it and it was not timed, so a test program that
  captures must be timed by the chip, flat over the netlist and SPEF.
* The SRAMs are tested neither by the chains nor by BIST. Their BIST ports are
  tied inactive inside the block, and in shift the SRAMs are disabled.
* The clock gates (sg13g2_slgcp_1) take scan_en as their test enable, so every
  gate passes tclk in shift and every gated register shifts. Their functional
  enables are observed only in capture.
* The flops of the synchronisers, for data and for resets, are in the chains
  and shift like any other. No chain ends on the first stage of a
  synchroniser, and no first stage feeds a lockup latch. The reset
  synchronisers are held inactive by scan_mode, so the reset inputs have no
  effect in shift.

12 Release 1.1
==============

Release 1.1 adds one register bit, STATUS.LOAD_LATE (interface specification,
sections 7.7 and 8.2), by an ECO on the routed layout of release 1.0. Chip
firmware reads it to see that a mirror row went out late because its data
had not arrived from frame memory in time. The bit is set, read and cleared
like the other STATUS bits, and reset by rst_core_n.

Nothing changes at the boundary. The ports, pin shapes, pin order, outline,
supply pins and keep-outs are those of release 1.0, and the sign-off of the
ECO holds them frozen against the release 1.0 DEF. The LEF abstract written
from the ECO layout is the same file as that of release 1.0. The timing
models, netlist and parasitics are written anew from the ECO layout.

The ECO adds 37 cells in free sites of the core, beside the register file and
the sequencer, moves and removes none, and routes 123 nets again. The new
wires and vias lie on Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1,
which carries the supply grid, TopVia2 and TopMetal2 are unchanged. The new
register is clocked from an existing leaf of the fclk tree, so the tree has
one more sink and no new buffer.

The register enters scan chain 4 ahead of u_register_file.status[2]$_DFF_P_.
Chain 4 grows from 1,160 to 1,161 flops, so every chain but chain 5 now has
1,161 flops, and a full load or unload still takes 1,161 tclk cycles. Test
patterns of release 1.0 must be regenerated for chain 4. The chain listing
of release 1.1 stands beside its final database (scan_chains.txt).

``make eco-handoff`` writes the hand-off set of release 1.1 into
build/handoff-eco/, with the files of section 2 and a manifest naming the
sign-off run of the ECO. ``make handoff`` still writes the set of release
1.0.

13 Release 1.2: The 135 MHz Grade
=================================

13.1 What the Chip Sees
-----------------------

Release 1.2 is the 135 MHz grade: the function of release 1.1, laid out
again for fclk at 7.407 ns and lclk at 14.814 ns. It replaces release 1.1
in the chip without a change to the chip's floorplan or routing. Its
outline, ports, pin shapes, pin order, supply pins and keep-outs are those
of release 1.1, and the SRAMs stand in the same places. Sign-off holds
ports, pins, pin order and outline frozen against the release 1.1 DEF, and
CI compares the grade's LEF pins with release 1.1's. pclk, rclk and tclk
keep their periods (15.384, 40 and 50 ns). The delays outside the block
stay in ns, and the block's budgets become those below.

==============  =====  ===========  ===================  =====================
Interface       Clock  Period (ns)  External delay (ns)  Left inside (ns)
==============  =====  ===========  ===================  =====================
pixel input     pclk   15.384       6.9                  8.0
memory port     fclk   7.407        4.3                  2.884
load bus        lclk   14.814       7.7                  6.669
register port   rclk   40.000       14.0                 24.8
==============  =====  ===========  ===================  =====================

The memory controller's latency rule of section 5 is counted in fclk
cycles. At this grade every beat of an accepted read request must come back
within 256 cycles, 1.90 us, and the chip must confirm this for its
controller.

Power and drop, from the sign-off of each release on the testbench's
workload at the typical corner:

==================================  ===========  =============
Figure                              Release 1.1  Release 1.2
==================================  ===========  =============
Power (mW)                          40.3         44.9
Clock power (mW)                    6.8          8.3
Static IR drop, VDD (% of supply)   0.062        0.057
Static IR drop, VSS (% of supply)   0.043        0.044
==================================  ===========  =============

13.2 Clock Insertion and Port Registers
---------------------------------------

The chip balances its trees against the block's mean insertion and the
clock arrival at its port registers. The table gives the mean late arrival
at the registers of each domain, and the spread of the late arrivals at the
registers of each interface's data ports, for release 1.1 and release 1.2,
from the clock reports of both layouts (``make eco-checks``, run 011, and
``make grade-signoff``, run 016). tclk is the shift mode's; the rest are
the functional mode's.

=====================  ======  ===================  ===================
Figure                 Corner  Release 1.1 (ns)     Release 1.2 (ns)
=====================  ======  ===================  ===================
fclk mean              slow    1.715                1.883
fclk mean              typ     1.091                1.182
fclk mean              fast    0.731                0.784
lclk mean              slow    1.634                1.719
lclk mean              typ     1.046                1.101
lclk mean              fast    0.712                0.752
pclk mean              slow    1.017                1.035
pclk mean              typ     0.650                0.661
pclk mean              fast    0.446                0.450
rclk mean              slow    0.720                0.763
rclk mean              typ     0.457                0.480
rclk mean              fast    0.311                0.325
tclk mean (shift)      slow    1.722                1.912
tclk mean (shift)      typ     1.093                1.200
tclk mean (shift)      fast    0.736                0.802
fclk insertion (max)   slow    1.796                2.042
tclk insertion (max)   slow    1.824                2.067
memory port registers  slow    1.654 to 1.777       1.789 to 1.905
memory port registers  typ     1.036 to 1.125       1.126 to 1.191
memory port registers  fast    0.684 to 0.750       0.752 to 0.793
load bus registers     slow    1.614 to 1.656       1.695 to 1.747
load bus registers     typ     1.029 to 1.063       1.083 to 1.118
load bus registers     fast    0.685 to 0.726       0.733 to 0.762
pixel input registers  slow    1.017 to 1.021       1.030 to 1.034
pixel input registers  typ     0.652 to 0.656       0.657 to 0.662
pixel input registers  fast    0.449 to 0.452       0.447 to 0.452
register port          slow    0.717 to 0.723       0.759 to 0.767
register port          typ     0.455 to 0.459       0.478 to 0.483
register port          fast    0.309 to 0.314       0.322 to 0.328
=====================  ======  ===================  ===================

lclk leads fclk, as the mean of lclk's registers less that of fclk's:

======  ================  ================
Corner  Release 1.1 (ns)  Release 1.2 (ns)
======  ================  ================
slow    0.081             0.163
typ     0.045             0.080
fast    0.019             0.033
======  ================  ================

The chip must absorb three differences. The fclk registers, the memory
port among them, arrive 0.13 to 0.17 ns later at slow (0.04 to 0.07 ns at
fast), because the grade delays fclk by one buffer ahead of its clock mux to
give lclk its lead, and the load bus registers arrive 0.08 to 0.09 ns later
at slow. In shift mode tclk's mean arrival is 0.19 ns later at slow, since
the grade delays tclk's legs into the lclk, pclk and rclk trees to fclk's
(specification, section 15.4); the scan ports are referred to that mean.
The memory controller, the array interface and the scan clock must be
balanced to release 1.2's figures, not release 1.1's. The other domains
move by 0.05 ns or less.

13.3 What Differs Inside
------------------------

The grade is a new synthesis, placement, tree and routing. The capture
registers of the four banks and the sequence table are clocked so that each
read keeps about 0.07 ns of setup slack: -0.030 to +0.025 ns after their
SRAM at slow with the shared clock path credited, by delay buffers behind
their clock gates or at their leaves, sized at the ECO stage
(specification, sections 15.3 and 15.4). The scan chains are stitched anew: each of
the six chains holds 1,161 flops but chain 4, which holds 1,160, so test
patterns of release 1.1 must be regenerated. The chain listing stands
beside the grade's final database (scan_chains.txt).

``make grade-signoff`` writes the hand-off set of release 1.2 into
build/handoff-135/, with the files of section 2 and a manifest that names
the sign-off run, its verdict and the commit it was built from. The sets of release 1.0 and 1.1 are still
written by ``make handoff`` and ``make eco-handoff``.

14 Release 1.3: Spare Cells
===========================

14.1 What the Chip Sees
-----------------------

Release 1.3 is release 1.2 laid out again with 168 clusters of spare cells,
so that a later fix can be made in metal alone (specification, section 16).
Its function, RTL, constraints and clocks are those of release 1.2, and it
replaces release 1.1 or 1.2 in the chip without a change to the chip's
floorplan or routing. Nothing changes at the pins: the outline, ports, pin
shapes, pin order, supply pins, keep-outs and macro places are those of
release 1.1, sign-off holds ports, pins, pin order and outline frozen
against the release 1.1 DEF, and the LEF pins of release 1.3 are compared
with release 1.1's. The budgets of section 13.1 and the memory
controller's rule of 256 fclk cycles (1.90 us) are unchanged.

Power and drop, from the sign-off of each release on the testbench's
workload at the typical corner:

==================================  =============  =============
Figure                              Release 1.2    Release 1.3
==================================  =============  =============
Power (mW)                          44.9           47.4
Clock power (mW)                    8.3            9.8
Static IR drop, VDD (% of supply)   0.057          0.122
Static IR drop, VSS (% of supply)   0.044          0.073
==================================  =============  =============

14.2 Clock Insertion and Port Registers
---------------------------------------

The table gives the same figures as section 13.2 for release 1.2 and
release 1.3, from the clock reports of both layouts (run 016 and run 018).
tclk is the shift mode's, the rest are the functional mode's. The 168
spare flops are ordinary sinks of the fclk tree, so fclk has 5,953 sinks
and tclk 7,144.

=====================  ======  ===================  ===================
Figure                 Corner  Release 1.2 (ns)     Release 1.3 (ns)
=====================  ======  ===================  ===================
fclk mean              slow    1.883                1.839
fclk mean              typ     1.182                1.171
fclk mean              fast    0.784                0.793
lclk mean              slow    1.719                1.625
lclk mean              typ     1.101                1.051
lclk mean              fast    0.752                0.728
pclk mean              slow    1.035                1.036
pclk mean              typ     0.661                0.662
pclk mean              fast    0.450                0.451
rclk mean              slow    0.763                0.854
rclk mean              typ     0.480                0.538
rclk mean              fast    0.325                0.360
tclk mean (shift)      slow    1.912                1.820
tclk mean (shift)      typ     1.200                1.157
tclk mean (shift)      fast    0.802                0.786
fclk insertion (max)   slow    2.042                1.951
tclk insertion (max)   slow    2.067                1.932
memory port registers  slow    1.789 to 1.905       1.763 to 1.870
memory port registers  typ     1.126 to 1.191       1.122 to 1.194
memory port registers  fast    0.752 to 0.793       0.764 to 0.815
load bus registers     slow    1.695 to 1.747       1.579 to 1.664
load bus registers     typ     1.083 to 1.118       1.023 to 1.074
load bus registers     fast    0.733 to 0.762       0.708 to 0.741
pixel input registers  slow    1.030 to 1.034       1.033 to 1.043
pixel input registers  typ     0.657 to 0.662       0.658 to 0.667
pixel input registers  fast    0.447 to 0.452       0.446 to 0.455
register port          slow    0.759 to 0.767       0.829 to 0.864
register port          typ     0.478 to 0.483       0.523 to 0.544
register port          fast    0.322 to 0.328       0.351 to 0.364
=====================  ======  ===================  ===================

lclk leads fclk, as the mean of lclk's registers less that of fclk's:

======  ================  ================
Corner  Release 1.2 (ns)  Release 1.3 (ns)
======  ================  ================
slow    0.163             0.214
typ     0.080             0.120
fast    0.033             0.066
======  ================  ================

The chip must absorb three differences against release 1.2. The load bus
registers arrive 0.08 to 0.12 ns earlier at slow (0.02 to 0.03 ns at
fast), the register port's registers 0.07 to 0.10 ns later at slow (0.03
to 0.04 ns at fast), and in shift mode tclk's mean arrival is 0.09 ns
earlier at slow. These follow from the trees as built again: the tree
builder made lclk 0.09 ns shorter and rclk 0.09 ns longer at slow, the
lead step then put one delay buffer ahead of the fclk clock mux, which
release 1.2 did not need, and the shift-leg step needed two delay buffers
instead of five. The memory port registers move by 0.04 ns or less, and
pclk by less than 0.01 ns. The array interface, the register host and the
scan clock must be balanced to release 1.3's figures, not release 1.2's.

14.3 What Differs Inside
------------------------

The spares sit on no timed path and drive nothing until a metal-only change
connects them. Each cluster holds 19 cells (a scan flop, ten gates, a
delay cell, four tie cells and two antenna diodes), 219.5 um2, and the 168
clusters take 36,883 um2, 5.05% of the standard-cell area. Every register
lies within 98.6 um of a cluster. The spare list of the hand-off set gives
each spare's instance, cell, place, orientation and cluster.

The spare flops stay out of the scan chains. The six chains are those of
release 1.2, flop for flop and in the same order, since both layouts
stitch them on the same global placement, so test patterns of release 1.2
stand. tclk clocks the spare flops in shift mode, with their scan enable
tied low.

``make spare-signoff`` writes the hand-off set of release 1.3 into
build/handoff-spare/, with the files of section 2, the spare list
(bitplane_formatter_spares.txt) and a manifest that names the sign-off
run, its verdict and the commit it was built from.

15 Release 1.4: Single-Pass Mode
================================

15.1 What the Chip Sees
-----------------------

Release 1.4 is release 1.3 with CONTROL[2] SINGLE_PASS added in Metal1 to
Metal5 and their vias (specification, section 17). Every cell, fill and tap
stands where release 1.3 placed it, and sign-off holds base layers, ports,
pins, pin order, outline and the clock tree frozen against the release 1.3
DEF, with TopMetal1 and TopMetal2 unchanged. Nothing changes at the pins, so
release 1.4 replaces release 1.3, 1.2 or 1.1 in the chip without a change
there. The budgets of section 13.1 and the memory controller's rule of 256
fclk cycles (1.90 us) are unchanged. The hand-off set lists the changed
masks (bitplane_formatter_masks.txt): Metal1 to Metal5 and Via1 to Via4.

The host gains one bit. With SINGLE_PASS = 1 a write of SEQUENCE_ENABLE = 1
while the sequencer is idle starts one pass, which ends at the next entry with
END = 1. SEQUENCE_ENABLE reads 0 from early in the END entry, and the host
writes the next start once SEQUENCE_STATUS[16] reads 0. Bit 1 of
CONTROL is then a start command: a write that is not meant to start a pass
(one that only changes VIDEO_ENABLE, say) must carry SEQUENCE_ENABLE = 0,
and CONTROL must not be read, modified and written back, since a value read
during a pass written back after it starts a second pass. The outcome of a
start written while a pass ends is given in the interface specification,
section 7.8. With SINGLE_PASS = 0, its reset value, the block behaves as
release 1.3.

Power and drop, from the sign-off of each release on the testbench's
workload at the typical corner:

==================================  =============  =============
Figure                              Release 1.3    Release 1.4
==================================  =============  =============
Power (mW)                          47.4           47.4
Clock power (mW)                    9.8            9.8
Static IR drop, VDD (% of supply)   0.122          0.122
Static IR drop, VSS (% of supply)   0.073          0.073
==================================  =============  =============

15.2 Clock Insertion and Port Registers
---------------------------------------

The trees are release 1.3's, and the spare flop put into use was already an
fclk sink. Every figure of section 14.2 holds for release 1.4 within
0.001 ns, from the clock report of the layout (run 020): the lclk mean at
slow reads 1.626 ns and the tclk mean at slow 1.821 ns, 0.001 ns above
release 1.3's, from the wires routed again nearby. The insertion, the port
register windows at every corner and the lclk lead are listed below.

=====================  ======  ===================  ===================
Figure                 Corner  Release 1.3 (ns)     Release 1.4 (ns)
=====================  ======  ===================  ===================
fclk insertion (max)   slow    1.951                1.951
tclk insertion (max)   slow    1.932                1.932
memory port registers  slow    1.763 to 1.870       1.763 to 1.870
memory port registers  typ     1.122 to 1.194       1.122 to 1.194
memory port registers  fast    0.764 to 0.815       0.764 to 0.815
load bus registers     slow    1.579 to 1.664       1.579 to 1.664
load bus registers     typ     1.023 to 1.074       1.023 to 1.074
load bus registers     fast    0.708 to 0.741       0.708 to 0.741
pixel input registers  slow    1.033 to 1.043       1.033 to 1.043
pixel input registers  typ     0.658 to 0.667       0.658 to 0.667
pixel input registers  fast    0.446 to 0.455       0.446 to 0.455
register port          slow    0.829 to 0.864       0.829 to 0.864
register port          typ     0.523 to 0.544       0.523 to 0.544
register port          fast    0.351 to 0.364       0.351 to 0.364
lclk lead              slow    0.214                0.214
lclk lead              typ     0.120                0.120
lclk lead              fast    0.066                0.066
=====================  ======  ===================  ===================

15.3 What Differs Inside
------------------------

Ten spare cells of the clusters spare_009 and spare_038 are in use, and the
spare list of the hand-off set marks them with their role. The other 3,182
spares are tied as in release 1.3, so 167 clusters and two diodes in each of
the two used clusters remain for later changes.

The single_pass flop is stitched into scan chain 4 between
u_register_file.acknowledge and u_register_file.active, at position 519, so
chain 4 holds 1,161 flops like the other five. The chain order that the
change writes (scan_chains.txt in the layout's results) has it. Test patterns of
release 1.3 stand for chains 0 to 3 and 5, and chain 4's must be generated
again for the one more flop. tclk clocks the flop in shift, and its scan
enable is scan_en.

``make metal-signoff`` writes the hand-off set of release 1.4 into
build/handoff-metal/, with the files of section 2, the spare list with the
used spares marked, the changed-mask list and a manifest that names the
sign-off run, its verdict and the commit it was built from.

16 Release 1.5: Power Recovery
==============================

16.1 What the Chip Sees
-----------------------

Release 1.5 is release 1.4's function laid out again at 135 MHz with clock
gates (specification, section 18). Sign-off holds ports, pins, pin order and
outline frozen against the release 1.1 DEF, as for the grade, and the
supply straps and the rule of the spare clusters are those of release 1.3.
Nothing changes at the pins or in the register map, so release 1.5 replaces
release 1.4 in the chip without a change there. The budgets of section 13.1, the memory
controller's rule of 256 fclk cycles and the host rules of section 15.1 for
SINGLE_PASS are unchanged.

One behaviour differs from release 1.4. A frame whose last plane words are
still held by mem_wr_ready when the next frame starts is abandoned with
STATUS.OVERFLOW, where release 1.4 makes it complete in a buffer that the new
frame may be writing (interface specification, section 6.4). Within the
back-pressure rule of section 5 and the vertical blanking of 256 pclk cycles
this never happens.

Power and drop, from the sign-off of each release on the testbench's
workload at the typical corner, are listed below.

==================================  =============  =============
Figure                              Release 1.4    Release 1.5
==================================  =============  =============
Power (mW)                          47.4           36.9
Clock power (mW)                    9.8            6.5
Sequential power (mW)               20.7           13.8
Combinational power (mW)            2.2            2.1
SRAM power (mW)                     14.8           14.5
Static IR drop, VDD (% of supply)   0.122          0.105
Static IR drop, VSS (% of supply)   0.073          0.043
==================================  =============  =============

The power of release 1.5 by unit and cause is given in the specification,
section 18.9. A workload with more pixel traffic, more register accesses or
more bank writes than the testbench's opens the gates more often, so its
power lies nearer release 1.4's.

16.2 Clock Insertion and Port Registers
---------------------------------------

The gates add a stage to most fclk branches. lclk is delayed ahead of its
clock mux to keep its lead within the grade's aim. The figures below are
from the clock report of the layout (run 026), beside those of release 1.4
(run 020).

=====================  ======  ===================  ===================
Figure                 Corner  Release 1.4 (ns)     Release 1.5 (ns)
=====================  ======  ===================  ===================
fclk insertion (max)   slow    1.951                1.883
tclk insertion (max)   slow    1.932                1.897
fclk skew, early-late  slow    0.385                0.407
memory port registers  slow    1.763 to 1.870       1.651 to 1.730
memory port registers  typ     1.122 to 1.194       1.058 to 1.111
memory port registers  fast    0.764 to 0.815       0.726 to 0.764
load bus registers     slow    1.579 to 1.664       1.515 to 1.602
load bus registers     typ     1.023 to 1.074       0.988 to 1.040
load bus registers     fast    0.708 to 0.741       0.687 to 0.717
pixel input registers  slow    1.033 to 1.043       1.107 to 1.112
pixel input registers  typ     0.658 to 0.667       0.707 to 0.710
pixel input registers  fast    0.446 to 0.455       0.480 to 0.484
register port          slow    0.829 to 0.864       0.810 to 0.824
register port          typ     0.523 to 0.544       0.513 to 0.523
register port          fast    0.351 to 0.364       0.345 to 0.356
lclk lead              slow    0.214                0.140
lclk lead              typ     0.120                0.088
lclk lead              fast    0.066                0.066
=====================  ======  ===================  ===================

Every arc of the Liberty models of release 1.5 agrees with flat timing of
the layout within the view check's 10 ps, the input hold arcs within
8.0 ps at slow (run 026).

The port budgets refer to the mean clock arrival of the layout, which the
delivered constraints carry, so a top that takes the views of release 1.5
needs no change of its own constraints. A top balanced by hand to release
1.4's windows must move its launch by the shift above, up to 0.15 ns at
slow for the memory port. The pixel input window now counts the FIFO's
input registers, whose clock sits behind no gate, where release 1.4's
report counted 7.

16.3 What Differs Inside
------------------------

The 166 spare clusters are placed by release 1.3's rule on release 1.5's
own placement, and none is used. Their flops hang on 57 spare clock gates
(spare_gate_00 to spare_gate_56),
each with its GATE and SCE tied low by its own tie cell
(spare_gate_NN_tielo), so an unused spare flop sees no clock in either mode.
The spare list of the hand-off set names the gate of each cluster. A later
metal-only change that uses a spare flop must therefore, beside its own
connections:

1. disconnect GATE of the cluster's spare gate from spare_gate_NN_tielo and
   tie it high from the tie-high of a cluster of the same group, in Metal1,
2. leave SCE low, so that the flop stays out of the chains and shift mode
   does not clock it, or tie SCE to scan_en if the flop joins a chain,
3. expect the other spare flops of the group to be clocked from then on,
   at their balanced arrival, with their D tied low.

The branch below each spare gate was balanced by the tree builder with the
rest of fclk, so an enabled group arrives within the skew of the tree.

The scan chains are six of 1,161 flops, as in release 1.4, and the
single_pass flop is an ordinary chain flop again. Test patterns of release
1.4 do not fit release 1.5, whose chain order comes from its own placement,
and must be generated from its scan_chains.txt.

``make power-signoff`` writes the hand-off set of release 1.5 into
build/handoff-power/, with the files of section 2, the spare list with the
spare gates and a manifest that names the sign-off run, its verdict and the
commit it was built from.

17 Sources
==========

Sections 1 to 11 give the figures of release 1.0's layout (Run 010),
section 12 those of release 1.1 (Run 011), section 13 those of release
1.2 beside release 1.1's (Run 016 and Run 011), section 14 those of
release 1.3 beside release 1.2's (Run 018 and Run 016), section 15 those
of release 1.4 beside release 1.3's (Run 020 and Run 018) and section 16
those of release 1.5 beside release 1.4's (Run 026 and Run 020).

==================================  =====================================================
Figures                             Source
==================================  =====================================================
Insertion, IR drop, power           sign-off report of the release's run
Clock means, port registers, lead   clock report (scripts/clock_report.tcl) of the
                                    release's layout and parasitics
Hand-off slack (section 3.3)        worst paths between fclk and lclk, on the database,
                                    parasitics and constraints of Run 010
Pins, supply straps, SRAMs          final DEF, through scripts/pin_table.tcl
Scan chains                         chain listing of the stitch, scan_chains.txt
scan_out in func                    routed netlist and flow/scan_stitch.tcl
==================================  =====================================================

The block's other results (cell count, area, timing in both modes at every
corner, hold cells by cause) are in the run records and in the README's
table of targets.
