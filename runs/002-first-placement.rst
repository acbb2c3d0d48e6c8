..  ---------------------------------------------------------------------------
..  002-first-placement.rst
..  First placement of the full block
..  ---------------------------------------------------------------------------

==============================
Run 002: First Placement
==============================

1 Purpose
=========

The first placement of the full netlist at TILE_WIDTH 128 on the designed
floorplan checks the outline rule, the bank hub and the placed timing before
any clock tree is built.

2 Results
=========

The floorplan came out at 1,958.4 x 1,398.6 um of core at 52.0% utilization.
Placed slack at the slow corner with ideal clocks, 5% derates and the
uncertainties, after detailed placement, is given below.

=======  ==================  =================
Clock    Setup WNS/TNS (ns)  Hold WNS/TNS (ns)
=======  ==================  =================
fclk     +1.149 / 0          -0.643 / -82.2
lclk     +6.421 / 0          +0.414 / 0
pclk     +3.217 / 0          +0.304 / 0
rclk     +7.380 / 0          +0.308 / 0
tclk     +21.75 / 0          -0.643 / -82.2
=======  ==================  =================

Every hold miss was at an SRAM data input, as the plan's budget expects (DIN
hold of about 1.0 ns at slow against a flop clock-to-output of 0.35 ns). The
first repair after a clock tree inserted 372 hold buffers and left hold at
+0.100 ns.

3 Findings
==========

* The scan swap recreates every flop, and the timer silently dropped the
  timing exceptions on them. The constraints are now read again after the
  swap.
* The scan data pins are timed under the functional clocks and cross domains
  along the chains. They get an 8.5 ns bound without hold once the scan flops
  exist.
* The cells that the stitch adds (lockup latches, ties, scan_out buffers) left
  24 supply pins open. The stitch now ends with a global connection.
