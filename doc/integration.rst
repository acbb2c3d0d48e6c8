..  ---------------------------------------------------------------------------
..  integration.rst
..  Integration notes for the chip
..  ---------------------------------------------------------------------------

======================================
Bit-Plane Formatter: Integration Notes
======================================

1 Block
=======

The bit-plane formatter is a flat hard block in IHP SG13G2. It takes video from
the scaler on pclk, writes bit-planes to frame memory through a 128-bit memory
port on fclk, and loads them into the micromirror array over the load bus on
lclk. Its ports and registers are defined in the interface specification, and
its internal structure, floorplan and budgets in the design specification.

2 Views
=======

The views below are built from a clean checkout by ``make views`` and written
under build/views/, which is never committed.

=========  ==============================================  ==========================================
View       Content                                         Corners and modes
=========  ==============================================  ==========================================
GDS        merged layout with standard cells and SRAMs
LEF        abstract with pins, routing obstructions and
           power pins on TopMetal1
Liberty    timing model of the routed block                slow (1.08 V, 125 C), typical (1.20 V,
                                                           25 C), fast (1.32 V, -40 C)
netlist    routed Verilog netlist with the scan chains
SPEF       parasitics of the routed block                  maximum RC at slow, minimum RC at fast,
                                                           typical
SDC        constraints of the block                        func and shift
=========  ==============================================  ==========================================

The fast corner uses the kit's fast SRAM views, which are characterised at
-55 C. The Liberty model leaves out the paths inside the block, including the
fclk-to-lclk hand-off (section 3).

3 Clocks
========

The five clocks enter at pins in the centre of the south edge. lclk must be
fclk divided by two with rising edges aligned at the block's pins, because
the 128-bit hand-off from fclk to lclk inside the block is timed as a
synchronous path in both directions. pclk and rclk are asynchronous to every
other clock, and tclk is used only in shift mode. The periods and the block's
insertion delay limits are listed below. The limits hold at every corner, so
the chip can balance the memory controller and the array interface against
them.

=======  ===========  =====================  ========================================
Clock    Period (ns)  Insertion, max (ns)    Note
=======  ===========  =====================  ========================================
fclk     8.510        2.7                    fclk and lclk within 0.3 ns of each other
lclk     17.020       2.7                    fclk/2, rising edges aligned with fclk
pclk     15.384       2.7                    asynchronous
rclk     40.000       2.7                    asynchronous
tclk     50.000       3.5                    shift mode only
=======  ===========  =====================  ========================================

Any offset between fclk and lclk at the block's pins adds to the block's own
match of 0.3 ns and counts directly against the hand-off. The chip must keep
the two aligned at the pins and check the hand-off with flat timing over the
block's netlist and SPEF.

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
* Every beat of an accepted request comes back within 256 fclk cycles
  (2.18 us) of the request.
* While requests are outstanding and mem_rd_ready is 1, no gap between beats
  reaches 256 fclk cycles.
* While video runs, mem_wr_ready stays low for no more than 128 fclk cycles in
  every period of 128 pixels.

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

An access takes about 10 rclk cycles when the table it needs is free.

8 Pins
======

The pixel input is on the west edge, the memory port on the central 1,000 um
of the north edge, and the load bus on the east edge. The register port,
resets and scan ports are on the south edge, with the five clock pins at its
centre. The design specification, section 7.5, lists every group with its pin
count.

9 Power
=======

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps that
form its power pins. TopMetal2 is left to the chip, whose grid connects to
those pins. Inside the block the static IR drop stays within 3% of the supply
on each rail, measured from the TopMetal1 pins at the power of the workload
run. This 3% is the block's share only. The drop of the chip grid up to the
block's pins adds to it, and the chip budget must allow for both.

10 Scan
=======

Six chains run from scan_in[i] to scan_out[i], balanced within one flop.
scan_mode and scan_en are static within a mode, and only the two modes below
are defined and timed.

=======  =========  =======  ==========================================
Mode     scan_mode  scan_en  Clocks
=======  =========  =======  ==========================================
func     0          0        fclk, lclk, pclk, rclk
shift    1          1        tclk at 50 ns on every flop
=======  =========  =======  ==========================================

In shift the SRAMs are disabled and keep their contents, and every internal
reset is held inactive. In func scan_in is ignored and scan_out is 0 or the
last flop of its chain. Capture with scan_mode = 1 and scan_en = 0 is not a
constrained mode of the block. The SRAM BIST ports are tied inactive, so the
SRAMs are tested neither by the chains nor by BIST.

11 Status
=========

The delivered views come from the layout of commit 4bf6673, whose whole
sign-off run is record 008 in runs/. Its figures for cell count, area,
utilization, insertion delay and skew, timing in both modes at every corner,
hold-cell area by cause and IR drop are given there and in the README's
table of targets. The block's own clock insertion at the slow corner is
1.72 ns on fclk, 1.61 ns on lclk, 1.01 ns on pclk, 0.72 ns on rclk and
1.75 ns on tclk, which the chip's trees balance against.

