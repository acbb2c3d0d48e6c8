..  ---------------------------------------------------------------------------
..  design_review.rst
..  Review findings, fixes and covering runs
..  ---------------------------------------------------------------------------

==================================
Bit-Plane Formatter: Design Review
==================================

1 Findings
==========

Each row below is a fault shown by working a concrete case through the
architecture, with the fix that the design now carries and the run that
covers it. Bench runs are the testbench's plusargs, make targets are the
project's own checks, and numbered runs are the records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Beat k of a row sat in bank pair k mod 2, and in-order staging writes
       were blocked on the pair being read, so staging ran at exactly the load
       rate. A cycle model with 1.5 times the needed read bandwidth took 6,550
       lclk for one plane and 7,227 back to back, against 6,144.
     - serious
     - Load reads and staging writes move two beats over all four banks at one
       address, so staging refills at twice the load rate after a stall.
     - ``bench test=workload`` (FIGURE plane_lclk_cycles 6144, run 006)
   * - DR-02
     - The corner-turn read ranked below staging writes and could starve. A
       tile could then be overwritten before its read-back, and the pixel path
       has no back-pressure to stop it.
     - serious
     - Priority is load read, corner-turn write, corner-turn read, staging
       write. Staging is held back through mem_rd_ready.
     - ``bench test=workload``, ``bench test=capture`` (run 006)
   * - DR-03
     - TILE_WIDTH as any multiple of 64 admitted 192, which gives 1.5 beats per
       plane word. At 64 the plane registers were reused before a 128-bit beat
       was full.
     - serious
     - TILE_WIDTH is 64, 128 or 256, checked at elaboration, and the plane
       registers are max(W, 128) bits wide.
     - ``make tile-width-check`` (64, 128 and 256 elaborate, 192 stops); all
       twelve bench runs at TILE_WIDTH 64, 128 and 256 (run 006)
   * - DR-04
     - With every input registered, mem_wr_ready and mem_rd_req_ready acted a
       cycle late. With ready held high a beat or request was taken twice and
       a row was staged one slot off.
     - serious
     - The two ready inputs drive only the load enables of their channel's
       output and skid registers, within the 3.95 ns port budget.
     - frame-memory model of every bench run (long ready-high stretches, valid held until accepted, requests, rows and slots counted)
   * - DR-05
     - rst_core_n alone in mid-traffic left 13 beats of an old read burst to be
       staged as new rows, withdrew a pending write and cut a row on the load
       bus.
     - serious
     - The recovery is specified. An unaccepted write is withdrawn, old read
       beats are drained, and every block of the first plane is loaded before
       the first block reset.
     - ``bench test=core_reset``
   * - DR-06
     - A reset of another domain, applied asynchronously on the far side of a
       crossing, could clear degamma access flops inside the A_MEN setup
       window (0.32 to 0.85 ns at slow) during a register write and corrupt a
       table in use. rst_pix_n could do the same to the FIFO read side.
     - serious
     - The far side sees a reset only through a synchroniser in its own clock,
       clears handshake and pointer state alone, and lets an issued SRAM
       access finish.
     - ``bench test=pixel_reset``, ``bench test=register_reset``
   * - DR-07
     - At 24W plane bits the bank channel was 112 to 118% full, and a 150 um
       gap between banks carried about 310 memory signals on about 620 tracks,
       with no wire able to cross a bank.
     - serious
     - Plane registers are 8 x max(W, 128) bits, filled one color at a time.
       The banks are flush with the west and east edges, leaving a spine of
       about 360 um, and the channel height is set from its contents at 60%.
     - ``make floorplan-check``, runs 002 and 005 (global route with no
       overflow)
   * - DR-08
     - An SRAM clock 0.35 ns early, with about 0.35 ns of register spread and
       the derates, took about 0.78 ns against the 0.6 ns skew limit, and the
       SRAM read does not need it.
     - serious
     - SRAM clock pins lead the register mean by 0.15 ns at most. The
       slow-corner DIN hold is paid with two delay cells per pin, within 2.5%
       of cell area.
     - ``make clock-report`` (SRAM lead 0.092 ns at slow), ``make hold-report``
   * - DR-09
     - A four-level tournament in the reset scheduler was estimated at 7.8 to
       9.8 ns with derates against 8.51 ns, and its fallback would have been
       chosen after the outline froze.
     - minor
     - All 120 comparisons run in parallel (about 3.3 ns). A cheaper form is
       taken only if its stand-alone slow-corner timing leaves 1.5 ns, decided
       before RTL freeze.
     - ``make synth-scheduler`` (3.30 ns slack, run 001), ``bench test=scheduler``
   * - DR-10
     - Gray pointers bounded at one source period (8.5 ns), with up to 0.6 ns
       of skew, could let a bit launched at one edge arrive after one launched
       at the next.
     - minor
     - Gray pointer bits are bounded at 4.0 ns.
     - sign-off exceptions and slack (4.0 ns bound on the pointer bits), run 007
   * - DR-11
     - In shift only tclk exists, so crossing exceptions written on clocks
       matched nothing, and the D pins of crossing registers became tclk hold
       paths between trees of different insertion, about 1 ns each.
     - minor
     - Crossing exceptions are written on the crossing registers and hold in
       both modes. In shift, scan_en leaves those D paths unused.
     - sign-off slack in shift at three corners (run 007), ``make hold-report``
   * - DR-12
     - The area estimate was too low for the flops that the design names, and
       the cell estimate too low for the corner turn and the scheduler.
     - minor
     - Estimates come from flop counts (about 5,700 flops, 28,500 cells,
       620,000 um2). 52% is the starting utilization, about 60% after trees
       and repair.
     - ``make synth`` with scan swap at the floorplan (run 001, run 002)
   * - DR-13
     - The hold budget had no reserve (2 + 1 + 3 + 2 = 8%).
     - minor
     - 2.5% SRAM pins, 1% hand-off, 2.5% scan shift, 1% other and 1% reserve.
     - ``make hold-report`` (1.63% in all, run 007)
   * - DR-14
     - Memory write back-pressure against a pixel path without back-pressure
       was unbounded. A stall longer than about one tile time overwrote a tile
       half not yet read back.
     - minor
     - mem_wr_ready may be low for up to 128 fclk in every 128 pixels. A
       longer stall sets STATUS.OVERFLOW and abandons the frame.
     - ``bench test=write_stall``
   * - DR-15
     - Asynchronous assertion of rst_core_n could change SRAM and port pins
       between clock edges, inside the setup window of an SRAM or a receiver.
     - serious
     - Assertion and release are both synchronous in every domain, so every
       flop resets at a clock edge and timing covers the reset paths.
     - ``bench test=core_reset``, ``bench test=reset_length``, ``make reset-xcheck``
   * - DR-16
     - A drain after rst_core_n that discards only a fixed number of beats, or
       lasts a fixed time, can end before the last beat of an old request
       arrives. That beat then shifts every later row.
     - serious
     - The drain timer restarts at every discarded beat, and no request is
       issued until 256 fclk pass without a beat. The integration notes bound
       the controller's read latency and beat gap.
     - ``bench test=core_reset`` (beats drained, first plane checked beat by beat)
   * - DR-17
     - With one or two frame buffers the corner turn can write into the frame
       that the sequencer is loading.
     - serious
     - Three buffers, with the write buffer chosen by the rule of the interface
       specification, section 6.3. From release 1.5, a frame whose last plane
       words are still on their way at the next frame start is abandoned
       with STATUS.OVERFLOW (section 6.4), since the new frame may have
       chosen its buffer.
     - ``bench test=capture`` (buffer choice and FRAME_STATUS checked);
       ``make power-bench`` run ``frame_stall`` at TILE_WIDTH 256 and 64 (a
       write stall across the frame end, newest complete buffer never the
       one being written), which fails on release 1.4's corner turn
       (``make power-bench-frame-case``)
   * - DR-18
     - rst_reg_n during a register write could hand the core a cleared address
       or data while the access is under way, so a wrong table entry is
       written.
     - serious
     - hold_address, hold_write and hold_wdata have no reset and load only
       when a new request starts.
     - ``bench test=register_reset`` (writes cut by rst_reg_n all performed as issued)
   * - DR-19
     - The outcome was undefined when the timer of a block expired before the
       block was loaded for its next entry.
     - serious
     - Only fully loaded blocks compete for a reset, and a block loaded after
       its timer fell below 0 sets STATUS.LATE_RESET.
     - ``bench test=sequencer``, ``bench test=scheduler`` (LATE_RESET and eligibility),
       testbench assertion eligible_timers_ordered in every ``make bench`` run
   * - DR-20
     - At TILE_WIDTH 64 the corner turn would lose a color, because the next
       color is read into the plane registers before a 64-pixel tile fills a
       128-bit beat.
     - serious
     - A buffer half holds max(W, 128) pixels, two tiles at W = 64.
     - all twelve bench runs at TILE_WIDTH 64 (``TILE_WIDTH=64 scripts/run_bench.sh``), run 006

2 The 135 MHz Grade
===================

The findings below were worked on the plan of the 135 MHz grade. Each is
covered by the run or check named, and where that check fails the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Rebuilt at 7.407 ns with release 1.0's clocking, bank 0 stays 0.095 ns
       behind its capture registers after derates and its read fails by
       0.036 ns on every bit at slow. The banks cannot move earlier within
       the 0.15 ns lead bound.
     - serious
     - Each bank's capture group is delayed behind its clock gate until it
       is at least 0.10 ns after its bank at slow (run 012); since run 014
       each group is aimed at the read slack kept instead (G7,
       specification, sections 15.3 and 15.4).
     - run 012 (first placed timing, clock steps), clock report: lags 0.127
       to 0.144 ns at slow, sign-off slack of run 013. The clock report's
       0.6 ns skew limit fails at slow (fclk 0.669, tclk 0.759 ns).
   * - G2
     - The sequence table is read straight into entry_word, only 0.04 ns
       faster than a bank, so the same clocking fails it too.
     - serious
     - entry_word is a capture group of G1, delayed at its leaves.
     - run 012, clock report (lag 0.131 ns at slow), worst paths into
       entry_word in run 013
   * - G3
     - A new synthesis moves the pins, and the chip balances against the
       block's mean insertion and port-register windows.
     - serious
     - Every pin is copied from the release 1.1 DEF and fixed; the frozen
       check holds ports, pins, pin order and outline; the integration notes
       give insertion and windows beside release 1.1's.
     - sign-off frozen check, ``make ci-grade`` (LEF pins against release
       1.1's), integration notes section 13
   * - G4
     - The 256-cycle drain after a core reset is 1.90 us at 135 MHz, and a
       beat returned 2.0 us after its request would start a new row.
     - serious
     - The interface specification (section 5.4) and the integration notes
       give the rule per grade, in cycles and in time, for the chip to
       confirm.
     - interface specification section 5.4, integration notes section 5;
       ``bench test=core_reset`` at 7.407 ns fails at the testbench's
       watchdog (run 012, section 6)
   * - G5
     - The reset scheduler's compare is 5.0 to 5.4 ns deep, not 3.3 ns, and
       keeps 1.8 to 2.2 ns at 7.407 ns.
     - minor
     - The figure is corrected in the plan.
     - run 012 (0.98 ns at placement), worst paths of run 013 (+0.688 ns)
       and run 014 (+0.681 ns, 26 stages). The compare keeps 0.68 ns
       routed, not the 1.8 to 2.2 ns of the plan, since its comparators
       read timers spread across the sequencer.
   * - G6
     - Setup uncertainties of 0.222 and 0.444 ns lie 0.2 ps under 3% of the
       grade's periods.
     - minor
     - 0.223 and 0.445 ns in the limits and in constraints/periods.tcl.
     - sign-off sdc and clocks checks of run 013
   * - G7
     - The grade's skew at slow was 0.669 ns (fclk) and 0.759 ns (tclk),
       earliest early to latest late, against 0.6 ns. The capture groups
       were aimed by a lag that does not credit the shared clock path
       (0.188 to 0.193 ns as sign-off times the read), the ECO could only
       add delay, in steps of about 0.09 ns, and in shift mode the lclk,
       pclk and rclk sinks arrived 0.12 to 0.19 ns before fclk's.
     - serious
     - Each group is aimed at the read slack that the specification keeps
       (0.07 ns, section 15.3) as sign-off times the read, trimmed at the
       ECO stage either way over every assignment of sizes to its delay
       cells and subtree head; the tclk legs into the lclk, pclk and rclk
       muxes are delayed to fclk's mean in shift mode (section 15.4).
     - clock report at every corner in both modes, at the tree on
       placement parasitics and on the routed layout (run 014: 0.442 and
       0.445 ns at slow, credited lags -0.030 to 0.025 ns), sign-off slack,
       worst paths from the capture groups (run 014)
   * - G8
     - The core-reset run waited after video stopped for a write held by the
       memory during a read burst; at 7.407 ns the block had written every
       beat before the hold began, and the run ended at the watchdog.
     - serious
     - test_core_reset holds the writes while video still runs, stops video
       once a write waits, and ends each wait with its own error after
       40,000 fclk cycles; every check of the run is kept. The lock carries
       the repair since commit b3db9ea (G10).
     - sign-off bench, gate-level runs, coverage and mutants at all three
       levels (trigger at memory cycle 64,890 at 8.51 ns and 71,752 at
       7.407 ns; ``--only`` runs before the release, and the release run,
       run 016)
   * - G9
     - "lclk about 0.1 ns early" cannot hold at every corner, since a lead
       built from cells scales with the corner.
     - minor
     - The aim is stated per corner (specification, sections 6 and 15.4):
       early at every corner, within 0.3 ns, about 0.1 ns at typ; the
       hand-off hold is paid from its own 1% allotment.
     - clock report (0.163, 0.080, 0.033 ns early; typ judged 0.05 to
       0.15 ns), hold report by cause (hand-off 0.166% of its 1.0%), runs
       014 and 016
   * - G10
     - The repair changes a locked file. signoff refuses a pending row on the
       lock, so the lock check would fail at every level, and CI with it,
       until the lock carries the repair.
     - minor
     - Until the lock carried the repair it stood as a patch applied to
       copies (run 015). Since the lock carries it, the testbench equals
       the locked file, the patch and the grade's four pending rows are
       removed, and the record was renewed for the checks that the test
       moves before the release commit.
     - ``signoff lock`` (0 of 30 locked files changed), lock and record
       checks of the release run at every level, run 016
   * - G11
     - The release 1.1 patch was applied with the default fuzz and its
       messages hidden, and two of its hunks sit in the core_reset task and
       the memory model's hold_writes header.
     - minor
     - The repair stays inside the body of test_core_reset, and the patch
       rule applies with --fuzz=0 and prints patch's messages.
     - patch log of ``make eco-source`` in the release run (no fuzz; the
       six hunks after test_core_reset land 18 lines later), run 016
   * - G12
     - The plan called the reset scheduler the grade's second-worst fclk
       path, but the records listed only the worst path of each interface.
     - minor
     - The worst-path report lists the worst setup and hold path launched
       from the bank capture registers and from entry_word, and captured by
       the reset scheduler.
     - worst-path report of the grade at slow (run 014: +2.866, +3.622 and
       +0.681 ns)

3 Release 1.3: Spare Cells
==========================

The findings below were worked on the plan of release 1.3, the 135 MHz grade
laid out again with spare cells (specification, section 16). S1 to S4 are
faults. S5 is a caution that was not shown as a fault, and it is kept with
its covering check. The metal-only change that will use the spares belongs
to a later release, and the checks of that change run with it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 80 clusters over the channel and the area south of the banks
       (1.29 mm2) gave a pitch of 127 um, so a register in the middle of a
       grid square lay 127 um from every cluster. The north band and the
       spines had no cluster, which left the memory port's roughly 620 flops
       251 to 351 um from a spare. A fix there would add two wires of 43 to
       61 fF, 0.5 to 0.7 ns of the port's 2.884 ns. The cluster table also
       held 15 cells (194 um2), not about 12.
     - serious
     - Clusters stand in every standard-cell region, north band and spines
       included, on a staggered grid of 95 um pitch, and more are added
       until every register lies within 95 um. The check allows 100 um. 168
       clusters of 19 cells take 36,883 um2, 5.05% of the cell area
       (specification, sections 16.2, 16.3 and 16.8).
     - ``make spare-check`` (reach, area, count by type), which fails on
       tests/cases/spare_check_north_band.txt (``make spare-check-case``);
       run 018 (farthest register 98.6 um)
   * - S2
     - Each cluster's 27 tied inputs (the flop's D, scan data and scan
       enable low and its reset high, and 23 gate inputs) sat on two tie
       cells, so one tie drove at least 14 inputs against the Liberty
       fanout limit of 8. The spares are dont_touch and repair leaves them
       alone, so about 80 nets would have failed sign-off's fanout check.
     - serious
     - Four tie cells per cluster, three sg13g2_tielo with 8 loads each and
       one sg13g2_tiehi with 3, counted in the spare area (specification,
       section 16.5).
     - sign-off's electrical check of release 1.3, tie loads in
       ``make spare-check``, run 018
   * - S3
     - The kit's antenna rules allow 2.2 to 4.8 um2 of metal on one layer
       ahead of a spare's input gate (0.109 to 0.242 um2 of gate), which is
       11 to 24 um of minimum-width wire, so a reconnect to a spare 100 um
       away can break them. Antenna repair adds diode cells, which a
       base-layer check rejects, and the metal-only steps had no antenna
       step.
     - serious
     - Two sg13g2_antennanp per cluster with their pins open. A metal-only
       change fixes an antenna by a layer change near the gate or with
       these diodes, and checks antennas before the new GDS (specification,
       sections 16.5 and 16.9).
     - sign-off's antenna check of release 1.3, run 018. The metal-only
       change is a later release, and its antenna check and frozen
       base-layer check run with that change.
   * - S4
     - The rule that the six chains run through every flop fails on the
       unchained spare flops, and a spare flop used for a new status bit
       would not be scanned (release 1.1 put LOAD_LATE into chain 4).
     - minor
     - The spare flops are the stated exception (specification, sections 10
       and 16.6), named by the chain check. A spare flop put into use is
       stitched by metal into its neighbours' chain between two fclk flops.
     - chain check in the set-up of ``make scan-shift`` (spare flops named
       outside the chains), which fails on
       tests/cases/chain_check_unchained_flop.txt
       (``make chain-check-case``); scan shift simulation through six chains,
       run 018
   * - S5
     - Not shown as a fault. Global placement can differ with the thread
       count, so layouts built side by side at another count than their
       release's would break the byte-for-byte rebuild of releases 1.0 to
       1.2.
     - caution
     - ``make signoff`` builds the layouts one after another, each at the
       thread count of its release, and only the checks and sign-off runs
       go side by side.
     - DEF hashes of releases 1.0 to 1.2 in the release run, run 018

4 Release 1.4: Single-Pass Mode
===============================

The findings below were worked on the plan of release 1.4, which adds
CONTROL.SINGLE_PASS to release 1.3 as a metal-only change on its spare cells
(interface specification, section 7.8). M1 to M4 are faults. The clear term,
the resets, the frozen keys and the timing of the new paths were worked
through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The sequencer decided at the last row of the END entry from the
       register's output. A CONTROL write of SEQUENCE_ENABLE = 1 performed
       one cycle earlier won over the clear, so the sequencer went on into a
       whole further pass without passing through idle while CONTROL read
       SEQUENCE_ENABLE = 0. A write in the decision cycle itself was not
       undone and restarted the sequencer after one idle cycle.
     - serious
     - The sequencer takes its enable from sequence_run = SEQUENCE_ENABLE &
       ~(single_pass & entry_end & row_valid), the net that is also the
       register's hold input. A write performed before the last row's
       hand-over is undone, and one in that cycle or later starts a new pass
       from idle (interface specification, sections 7.3 and 7.8). The loop
       from entry_end to the pass start is timed in one fclk cycle.
     - ``bench test=sequencer``, cases single_pass_handover and
       single_pass_trial (the write performed in each cycle from three
       before to three after the hand-over), on RTL and in sign-off's
       gate-level runs of release 1.4
   * - M2
     - With SINGLE_PASS = 1 the hardware clears SEQUENCE_ENABLE in a register
       whose other bits the host writes. A read-modify-write of CONTROL (0x7
       read during the pass, 0x6 written after it to stop video) started a
       pass that nobody asked for, a second exposure of a layer.
     - serious
     - With SINGLE_PASS = 1 bit 1 is a start command. A write not meant to
       start a pass carries SEQUENCE_ENABLE = 0, and CONTROL is not read,
       modified and written back (interface specification, sections 7.8 and
       8.3).
     - ``bench test=sequencer``, case single_pass_video_toggle
       (VIDEO_ENABLE toggled across a pass end with SEQUENCE_ENABLE = 0, no
       new pass, and with 1, exactly one new pass)
   * - M3
     - Five chains hold 1,161 flops and chain 4 holds 1,160, and the
       floorplan check allows a spread of one. A spare flop stitched into
       the chain of whichever neighbours lie nearest makes a chain of 1,162
       unless it is chain 4, and no lockup latch can be added in metal.
     - serious
     - The single_pass flop goes into chain 4 between two fclk flops, chosen
       from release 1.3's chain order by the mapping study. If chain 4
       passes nowhere near the CONTROL nets, the flop stands at the cluster
       nearest chain 4 and the study gives the distances.
     - floorplan check chain balance and scan shift simulation through six
       chains on release 1.4
   * - M4
     - The plan's estimate of about ten gates did not fit the spares, which
       offer only two- and three-input gates. sequence_run takes about four
       cells and the flop's D three, and release 1.1's read-back of one
       status bit took eight with any cell allowed, so the change is one flop
       and about 16 to 18 gates. A net that already drives 8 loads also needs
       a spare buffer with one of its old loads moved behind it, which the
       plan did not name.
     - minor
     - The mapping study counts cells and present loads per term and names
       the clusters. Fanout joins slew and antennas as a reason for a spare
       buffer.
     - mapping study in the specification's metal-only section, sign-off's
       electrical and frozen checks of release 1.4

5 Release 1.5: Power Recovery
=============================

The findings below were worked on the plan of release 1.5, which lays out
release 1.4's function again at 135 MHz with at least 8% less power
(specification, section 18). P1 to P5 are faults of the plan. Each is
covered by the test or run named.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's measure of SRAM chip enables asserted only on access saves
       nothing: bank_enable is set only by a granted request, the degamma
       tables only on a pixel or a register access, and the sequence table
       only on an entry read or a register access. A changed enable would
       also fail the enable proof, which compares the macros at their pins.
     - serious
     - The measure and its assertion are dropped. The analysis still gives
       each SRAM's enabled cycles.
     - power analysis of release 1.4 (specification, section 18.2): duty
       0.368 per bank, 0.218 per degamma table, about 0 for the sequence
       table
   * - P2
     - The 10% target (4.8 mW) rested on units with nothing to gate. The
       memory port's slices load whenever empty (about 98% of cycles) and
       the reset scheduler's five flops every cycle. The ceilings of the
       rest came to about 5 mW before the gates' own cost, with no margin
       on 4.8 mW.
     - serious
     - Target 43.6 mW (8%). The macro-pin registers that load every cycle
       are a further reserve, and the analysis nets each saving of its
       gates' power.
     - sign-off's power_mw goal of bitplane_formatter_135-power, and the
       power report before and after (sections 18.2 and 18.9)
   * - P3
     - Spare flops behind clock gates fail the spare check, which traces
       every spare flop's clock to the fclk mux and fails on a gate on the
       way, and they reverse the rule of ungated spare sinks
       (specification, section 16.6). One gate per cluster saves almost
       nothing.
     - serious
     - Spare gates for groups of up to eight clusters, sized from the
       saving per unit of gated wire, enable and test enable tied low. The
       specification, the insertion and the spare check change together for
       release 1.5, with the shift-mode exception stated. Releases 1.3 and
       1.4 keep their check.
     - the release 1.5 spare check on the routed layout and its kept bad
       input tests/cases/spare_check_functional_gate.txt
       (``make spare-check-gate-case``)
   * - P4
     - The assertion that no register takes SRAM read data of a cycle with
       no enabled read fails on release 1.4's own RTL: entry_word loads the
       macro's output every fclk and captured_word every cycle, by design.
     - minor
     - Dropped with P1. Each macro-pin or read-data register made to hold
       keeps a simulation-only copy of release 1.4's always-loading register
       beside it, and an assertion that the two agree in every cycle in
       which the value is used.
     - the testbench's whole workload on the release 1.5 RTL with the four
       assertions of section 18.5, and a deliberate fault (write-data
       enable cut to staging writes) that made bank_write_data_held fail
   * - P5
     - The enable proof, run as the project runs equivalence today, fails or
       proves nothing: with scan_en free a gated register loads where
       release 1.4's mux holds, and a changed gate from a free state ended
       undecided, which fails without showing the fault.
     - minor
     - scan_en held at 0, registers paired by name, only "equivalent"
       passes, and the kept bad input is run so that it ends in "not
       equivalent". A measure whose proof stays undecided is not made.
     - ``make power-proof`` and ``make power-proof-case`` in CI
