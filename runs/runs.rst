..  ---------------------------------------------------------------------------
..  runs.rst
..  Table of the runs
..  ---------------------------------------------------------------------------

===========
Run Table
===========

The table lists every run that decided something, with a record of its own
in this folder where one was written. WNS and TNS are the worst setup slack
and its total at the slow corner in the functional mode, hold is the worst
hold slack over the three corners and both modes, all at the block's
clock of the run (7.407 ns from run 012 on), overflow is the global
route's, and DRC counts the router's and the deck's markers. Area is the
standard-cell area. A dash marks a figure that the run did not produce.

=====  ==========  =============  =========  =======  =========  ========  ========  ===========  ===========================
Run    Commit      Stage          WNS (ns)   TNS      Hold (ns)  Overflow  DRC       Area (um2)   Decided
=====  ==========  =============  =========  =======  =========  ========  ========  ===========  ===========================
001    7d989c4     synthesis      +0.65 est  0        -          -         -         513,189      TILE_WIDTH 256, dither stage
002    82d1987     placement      +1.149     0        -0.643     -         -         about 448k   hold falls on SRAM inputs
003    ee4ad8b     clock tree     -          -        -          -         -         -            skew bound, gates moved
004    (R3, R4)    routed, ECO    +0.995     0        +0.063     4 edges   0         -            ECO hold margin 0.03 ns
005    d884e3f     routed, ECO    +1.101     0        +0.060     0         0         687,656      density 0.60, capacities
006    837fd52     bench          -          -        -          -         -         -            mutants 28 of 30
007    70b2729     sign-off       +1.101     0        +0.060     0         0         687,660      crossings, latches, bench
008    4bf6673     sign-off       +1.034     0        +0.049     0         0         690,366      SIGNOFF PASS
009    4fb71a0     bench          -          -        -          -         -         -            random start, order check
010    ccfdfb1     release        +1.034     0        +0.049     0         0         690,366      SIGNOFF PASS, release 1.0
011    ea99fa6     ECO, release   +1.034     0        +0.049     0         0         690,943      SIGNOFF PASS, release 1.1
012    d99eca8     135 MHz grade  +0.256     0        +0.078     0         0         691,773      capture clock steps, skew open
013    3d8b4cb     release, 135   +0.256     0        +0.078     0         0         691,773      grade not signed off
014    d0adaf3     135 MHz grade  +0.027     0        +0.016     0         0         692,649      read-slack aim, skew closed
015    dde6746     clean run      +0.027     0        +0.016     0         0         692,649      repair as patch, lock passes
016    f70fda9     release, 135   +0.027     0        +0.016     0         0         692,649      SIGNOFF PASS, release 1.2
017    bef7827     spare cells    +0.072     0        +0.051     0         0         730,514      staggered grid, keep-outs, tie nets
018    3977ec4     release, 1.3   +0.072     0        +0.051     0         0         730,514      SIGNOFF PASS, release 1.3
019    7ab4b48     metal only     +0.072     0        +0.051     0         0         730,514      spares mapped, chain 4, mask list
020    5befce0     release, 1.4   +0.072     0        +0.051     0         0         730,514      SIGNOFF PASS, release 1.4
021    528a9f3     power          +0.087     0        +0.069     0         0         725,613      clock gates, 37.2 mW, skew open
022    5b9bd60     release, 1.5   +0.087     0        +0.069     0         0         725,613      1.2, 1.4 killed, judged again
023    013f5b8     power, mend    +0.092     0        +0.079     0         0         726,769      frame mend, reach pull, supplies
024    d9fa4f7     release, 1.5   +0.092     0        +0.079     0         0         726,769      1.0, 1.2, 1.3 PASS; rest running
025    691026e     release, 1.5   +0.092     0        +0.079     0         0         726,769      SIGNOFF PASS, release 1.5
026    98518fa     power, lag     +0.089     0        +0.077     0         0         726,927      lag bound, 1.5 laid again
027    e165f8e     release, 1.5   +0.089     0        +0.077     0         0         726,927      SIGNOFF PASS, release 1.5
=====  ==========  =============  =========  =======  =========  ========  ========  ===========  ===========================

Run 002 was made at TILE_WIDTH 128 before the width was chosen. Run 004's
layouts came before commit d884e3f and were not committed as they stood.
