..  ---------------------------------------------------------------------------
..  009-random-start.rst
..  Assertions from a random start, scheduler order check
..  ---------------------------------------------------------------------------

=========================================
Run 009: Random Start and Scheduler Order
=========================================

1 Random Start
==============

The RTL assertions were disabled only while the synchronised core reset was
not 0. From a random start state that reset is itself random, so in the
first fclk cycles the assertions judged random flops. ``make bench`` now
has a thirteenth run, the second reset_length run from a random start in
Verilator (``+verilator+rand+reset+2 +verilator+seed+4``). On the RTL
before the change it stopped at the first edge:

::

    [4.0 ns] %Error: load_formatter.sv:427: Assertion failed in
        bitplane_formatter_tb.dut.u_load_formatter.first_beat_latency: 'assert' failed.

Seeds 3, 4, 6, 7, 8, 9 and 11 of the first twelve failed in the same way,
on first_beat_latency, half_read_before_write, read_return_expected and a
sequencer handshake assertion. Each module with assertions now keeps a
flag that is set when core_reset is seen high at an fclk edge (and, in
load_formatter, core_reset_lclk at an lclk edge), and its assertions are
disabled until then. The flags feed only the assertions, so synthesis
removes them.

2 Scheduler Order
=================

The two surviving comparator mutants of reset_scheduler change the winner
only when a higher-numbered eligible block has a strictly lower timer. The
testbench assertion eligible_timers_ordered, bound into reset_scheduler,
now checks in every cycle that this never happens. It judged 550 cycles
with two or more blocks eligible over the twelve runs, the count of the
probe of run 006, and none failed. Sign-off's design check refuses the bind
(``bench/inside``), so the check is built by ``make bench`` only and not by
sign-off. The kept bad input ``tests/cases/scheduler_order_swapped.sv``
forces blocks 4 and 9 eligible with timers 0 and -3 at 5 us of the
scheduler run, and ``make bench-case`` expects the failure:

::

    [5017.0 ns] %Error: scheduler_order_check.sv:56: Assertion failed in
        bitplane_formatter_tb.dut.u_reset_scheduler.u_order_check.eligible_timers_ordered:
        eligible_timers_ordered: timer falls with the block number (block:timer 4:0 9:-3)

3 Results
=========

The table compares the RTL before and after the change.

========================================================  ==============  ==============
Check                                                     Before          After
========================================================  ==============  ==============
reset_length from random starts, seeds 1 to 12            5 of 12 pass    12 of 12 pass
reset_length +seed=2 from random starts, seeds 1 to 30    16 of 30 pass   30 of 30 pass
other nine tests from random starts, seeds 3, 4, 9, 11    0 of 36 pass    36 of 36 pass
Sign-off design and bench (``--only design,bench``)       -               PASS, 12 runs (1)
Sign-off mutants, all modules (``--only mutants``)        28 of 30        28 of 30
Sign-off mutants, control logic                           18 of 20        18 of 20
Synthesized netlist against build/synth                   -               identical
========================================================  ==============  ==============

(1) With the random start as the twelfth entry of the list, before the run
moved to ``make bench`` alone.

Synthesis of the changed RTL (``make synth`` into a folder of its own) gave
a netlist and register record byte for byte equal to those of the frozen
RTL: 24,972 cells and 6,964 flops.

The random-start run stays out of sign-off's bench list, which holds its
maximum of twelve runs. Its plusargs would also override the start state
that sign-off draws for each of its gate-level runs of that entry, all ones
included. ``make bench`` runs in CI beside the function sign-off.

4 Not Covered
=============

The simulator's two-state mode with a random start of the design does
not honour ``disable iff`` at the first clock edge when the disabling value
comes from the random fill. A ten-line module with ``disable iff (reset)``
and reset randomly 1 fails there, while the same check written as
``reset || ...`` passes. The second reset_length run therefore fails at the
first edge (4,255 ps) in that mode for seeds 3, 6, 7, 9 and 11 of twelve
after the change, as for seeds 3 and 6 of the six tried before it, and
passes in Verilator, so the random start is drawn in Verilator only. The scheduler
order check is not part of sign-off's bench, gate-level runs or mutant runs,
and the same two mutants (21 and 27) survive. Coverage and the gate-level
runs of sign-off were not run on this change.
