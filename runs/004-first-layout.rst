..  ---------------------------------------------------------------------------
..  004-first-layout.rst
..  First routed layouts and hold repair
..  ---------------------------------------------------------------------------

=================================
Run 004: First Routed Layouts
=================================

1 Results
=========

The first full flow (R3) routed with no router violation and no antenna
violation and placed 317 delay cells on 258 SRAM input pins. Four global-route
edges were one track over the adjusted capacity. The ECO stage on the routed
database, with a hold margin of 0.1 ns, added 997 hold buffers, and hold
cells came to 2.62% of cell area. The timing and layout checks of sign-off
passed but for power and IR drop, which had no testbench to run yet: setup
+1.019 ns, hold +0.048 ns.

2 Cause and Fix
===============

The repair at 0.1 ns pads endpoints that already meet hold with the derates
and uncertainty in, so the ECO margin was lowered to 0.03 ns. A buffer behind
the fclk mux keeps lclk early of fclk as the plan wants. In R4 the ECO added
40 buffers and hold cells fell to 1.51%.

============================  =========  =========
Figure                        R3         R4
============================  =========  =========
ECO hold buffers              997        40
Hold cells, share of area     2.62%      1.51%
Worst setup, slow (ns)        +1.019     +0.995
Worst hold, sign-off (ns)     +0.048     +0.063
lclk early of fclk, slow      -          0.117 ns
============================  =========  =========
