..  ---------------------------------------------------------------------------
..  006-function-signoff.rst
..  Testbench, coverage and mutants in sign-off
..  ---------------------------------------------------------------------------

=======================================
Run 006: Testbench, Coverage, Mutants
=======================================

1 First Run
===========

``signoff run ... --only lock,design,bench,mutants`` on commit c63ef1f passed
lock, design and all eleven bench runs (FIGURE plane_lclk_cycles 6144), and
caught 23 of 30 drawn mutants in all modules against a bar of 26, and 18 of
20 in control logic against a bar of 14. Coverage passed on its own run
(``--only coverage``, 3 of 3 items). The survivors in all modules were:

::

    survivor 0:  rtl/sram_512x64.sv:19: u_bank_arbiter.bank2.enable stuck at 1
    survivor 3:  rtl/reset_scheduler.sv:50: '!block_eligible[j] || later_lower[...]' stuck at 1
    survivor 21: rtl/reset_scheduler.sv:34: u_reset_scheduler.later_lower[2] stuck at 0
    survivor 22: rtl/dither.sv:207: u_dither.dithered_red[7] stuck at 1
    survivor 23: rtl/corner_turn.sv:424: 'half_final[start_half]' stuck at 1
    survivor 25: rtl/corner_turn.sv:276: u_corner_turn.half_done stuck at 0
    survivor 27: rtl/reset_scheduler.sv:34: u_reset_scheduler.block_timer[74] stuck at 0

2 Causes and Better Tests
=========================

* Red bit 7 (22): the registers run meant to capture a frame with eight red
  planes, but its wait was met by the previous frame, so no plane-7 beat was
  ever checked. It now waits for the new frame and fails if none is checked.
* Final half (23, 25): the frame was made complete one buffer half early,
  and the testbench read FRAME_STATUS only at the end. Capture now holds
  writes during the last two halves and judges each FRAME_STATUS read
  against the acceptance of the frame's last beat.
* Bank 2 enabled while idle (0): not only power. While the corner turn
  writes a tile, bank 2 is then written with zeros in the other buffer half,
  wiping red words not yet read back. A third part of write_stall holds the
  blue beats of chosen tiles, so that the wiped words are read back and seen.
* Winner logic (3): a scheduler run stops and restarts the sequencer, so that
  all 16 blocks become eligible together with different timers, and the
  testbench learns the tick phase to judge winners on exact timers.
* Comparators 21 and 27 change the winner only where a higher-numbered
  eligible block has a strictly lower timer than a lower-numbered one. The
  rules never produce that: blocks load in order and every block of an entry
  gets the same duration, so reset times, and with them the timers, rise
  with the block number. A probe over all twelve runs saw 550 cycles with
  several blocks eligible and none out of that order. They stay survivors.

3 Results
=========

The second run (``--only bench,mutants``, on the testbench of commit 837fd52)
gave the figures below.

======================  ==========  ==========
Figure                  First run   Second run
======================  ==========  ==========
Bench runs passing      11 of 11    12 of 12
Bench time (s)          15.4        19.8
Mutants, all modules    23 of 30    28 of 30
Mutants, control        18 of 20    18 of 20
======================  ==========  ==========

All twelve runs also pass at TILE_WIDTH 64 and 128
(``TILE_WIDTH=64 scripts/run_bench.sh``), built from a copy of the top with
only its default changed. Sign-off draws its mutants at the default width
256 alone, so whether the new checks catch them at 64 and 128 is untested.

4 Not Covered
=============

The first-beat latency assertion of the load formatter fails from a random
start state before reset has acted (``+verilator+rand+reset+2``), because the
assertions are enabled whenever the synchronised reset is 0. Sign-off's
gate-level runs use netlists without assertions and are not affected.
