..  ---------------------------------------------------------------------------
..  005-routing-capacity.rst
..  Placement density and global route capacity
..  ---------------------------------------------------------------------------

=============================================
Run 005: Placement Density and Route Capacity
=============================================

1 Cause
=======

Global placement packed the reset scheduler's 120 comparators to 77% local
density, and global routing then left edges one track over capacity at the
mouth of the spine between the upper banks (near x = 1,205 um, y = 800 um),
where the channel, the spine and the logic below the banks meet.

2 Fix
=====

The placement density target was set to 0.60, and the global-route layer
capacities were set per layer (0.40, 0.30, 0.15 and 0.15 on Metal2 to Metal5)
in place of one flat adjustment. The tree bound went to 0.12 ns in the same
series (run 003).

3 Results
=========

The table gives the runs of this series. R9 is the layout of commit d884e3f.

=====  ==========================  =============  ===========  ==============
Run    Change                      GR overflow    Router DRC   Sign-off
=====  ==========================  =============  ===========  ==============
R6     density 0.60                0              0            not run
R7     tree bound 0.12 ns          0              0            exceptions fail
R8     new RTL (24,972 cells)      1 edge, 1 tk   0            not run
R9     capacities 0.40/0.30        0              0            15 of 15 pass
=====  ==========================  =============  ===========  ==============

R7's exceptions failure was the functional SDC's scan_out bound, which
matched nothing once scan_out was gated with scan_mode. The bound was
removed. The R9 sign-off (``--only timing,layout``) gave setup +1.101 ns at
slow, hold +0.086 ns (func, fast) and +0.060 ns (shift, fast), clock latency
1.74 ns, skew 0.32 ns, 0 router violations, 40.2 mW and 0.105% IR drop.
Global routing with zero overflow is marginal: one track on one edge came
back with the R8 netlist.
