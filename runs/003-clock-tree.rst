..  ---------------------------------------------------------------------------
..  003-clock-tree.rst
..  Clock tree skew and the SRAM clock lead
..  ---------------------------------------------------------------------------

================================
Run 003: Clock Tree Skew
================================

1 Cause
=======

The first clock tree had 1.28 ns of fclk skew against the specification's
0.6 ns. The tree builder had spent skew on the SRAM read paths: it clocked the
SRAMs at 1.02 to 1.76 ns while the registers got 2.25 to 2.37 ns, a lead of
more than 1 ns where the plan allows 0.15 ns. A smaller part came from global
placement leaving clock gates up to 900 um from their registers.

2 Fix
=====

The tree builder's skew is bounded (the tool option is in tools/), and a hook
before the tree moves each clock gate to the median of its registers. The
bound was first 0.15 ns. Routing took the SRAM lead to 0.142 ns, so the
bound was lowered to 0.12 ns to keep 30 ps for routing.

3 Before and After
==================

The figures below are at the slow corner. R0 is the first tree and R7 the
tree with both fixes after routing, measured by scripts/clock_report.tcl.

===========================  ============  ============
Figure                       R0            R7
===========================  ============  ============
fclk skew, SRAM pins in      1.28 ns       0.175 ns
SRAM lead on fclk mean       above 1 ns    0.121 ns
lclk against fclk mean       0.425 early   0.135 early
fclk insertion, max          1.89 ns       1.81 ns
===========================  ============  ============
