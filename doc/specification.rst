..  ---------------------------------------------------------------------------
..  specification.rst
..  Design specification with floorplan and clocking
..  ---------------------------------------------------------------------------

=========================================
Bit-Plane Formatter: Design Specification
=========================================

1 Design
========

The bit-plane formatter takes RGB video on the pixel clock, maps each color to
12-bit linear light, dithers it to at most eight binary-weighted bit-planes,
writes the planes to frame memory and loads them back, row by row, into a
1024 x 768 micromirror array on a schedule read from a sequence table. What is
seen at the ports and registers is defined in the interface specification.

The block is one flat hard macro in IHP SG13G2 with about 31,000 cells
(estimate) and eight SRAMs, running at 117.5 MHz. It is flat because a design
of this size lays out in minutes, one clock plan then covers every SRAM pin and
the fclk-to-lclk hand-off, and no partition budget sits between an SRAM read
and its capture register. Setup is closed at the slow corner (1.08 V, 125 C)
and hold at the slow, typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners,
all with 5% OCV derate. Note that the kit's fast SRAM views are characterised
at -55 C and are used with the -40 C cell views.

1.1 Data flow
-------------

Pixels enter pixel_fifo on pclk at the west edge, are checked against their
markers and cross into fclk through a FIFO of 32 entries. degamma replaces each
8-bit code by a 12-bit linear value from the table of its color, and dither
reduces each color to N_c bits with an 8 x 8 threshold matrix that turns by 90
degrees every frame. corner_turn gathers eight pixels of each color into a
64-bit word and writes the three words of a group into the banks. When a buffer
half is full it reads the half back one color at a time, fills eight plane
registers and sends the planes as 128-bit beats to memory_port, which writes
them to frame memory at the north edge.

The sequencer reads the sequence table and issues a row descriptor for every
row in load order. load_formatter requests each row from frame memory through
memory_port and stages the eight returned beats in the banks. When the
sequencer asks for a staged row, load_formatter reads it two beats at a time
and passes it through a hand-off register into the lclk output registers at
the east edge. The sequencer also runs the 16 block timers. reset_scheduler
chooses the next block to reset, and the command leaves on the load bus beside
the rows.

register_file serves the register port on rclk at the south edge, keeps the
configuration and status registers in fclk, and reaches the degamma and
sequence tables through the units that own them.

The internal interfaces between the units are listed below.

=====================================  ===============  ===============  ========================
Signals                                From             To               Protocol
=====================================  ===============  ===============  ========================
pixel_valid, pixel_data, markers       pixel_fifo       degamma          one-cycle valid
linear_*                               degamma          dither           one-cycle valid
dithered_*, pixel_x, pixel_y           dither           corner_turn      one-cycle valid
frame_planes_*                         dither           corner_turn      held for the frame
ct_write_*, ct_read_*                  corner_turn      bank_arbiter     request/grant
staging_write_*, load_read_*           load_formatter   bank_arbiter     request/grant
bank_read_data, ct_read_valid          bank_arbiter     corner_turn      one-cycle valid
bank_read_data, load_read_valid        bank_arbiter     load_formatter   one-cycle valid
plane_*                                corner_turn      memory_port      valid/ready
fetch_*                                load_formatter   memory_port      valid/ready
beat_*                                 memory_port      load_formatter   valid/ready
row_valid, row_ready, row_address      sequencer        load_formatter   valid/ready
row_staged                             load_formatter   sequencer        level
send_request, send_row                 sequencer        load_formatter   held to send_accepted
send_accepted, row_sent                load_formatter   sequencer        one-cycle pulse
reset_command, reset_command_block     sequencer        load_formatter   one-cycle pulse
block_timer, block_eligible            sequencer        reset_scheduler  registered
choice_valid, choice_block             reset_scheduler  sequencer        registered
degamma_*                              register_file    degamma          request/done
sequence_*                             register_file    sequencer        request/done
=====================================  ===============  ===============  ========================

1.2 Handshakes
--------------

Three handshakes are used between the units. Everything is clocked on rising
edges.

valid/ready
  A transfer happens at an edge where valid and ready are both 1. Once valid
  is up it holds, with its payload, until the transfer.

request/grant
  The bank arbiter grants combinationally from the requests of the same cycle.
  A requester holds its request and payload until the cycle in which it sees
  its grant, and the access counts as done in that cycle.

request/done
  register_file raises a table request as a level, with write, select or
  index and write data stable. The owner performs the access when its SRAM is
  free and pulses done for one cycle with the read data valid in that cycle.
  register_file then drops the request for at least one cycle.

2 Units and pipeline
====================

The units are listed below in data-flow order, one module in one file each.
The plan's estimates were made at TILE_WIDTH = 128. The synthesized counts
come from each unit synthesized alone at the slow corner at TILE_WIDTH = 256,
and the whole block gives 24,994 cells and 6,963 flops (run 001), so the
units add up to about the same.

=================  ==========  ===============================================  ==========  ===========
Instance           Clocks      Function                                         Plan        Synthesized
=================  ==========  ===============================================  ==========  ===========
u_pixel_fifo       pclk, fclk  port registers, marker check, asynchronous FIFO  1,800       4,245
u_degamma          fclk        three 256 x 16 tables, 8-bit code to 12-bit      600         272
u_dither           fclk        rotated 8 x 8 threshold, N_c planes per color    2,000       740
u_corner_turn      fclk        word packing, read-back, plane-select network    6,000       6,464
u_bank_arbiter     fclk        priority, bank input registers, capture          2,000       1,300
u_memory_port      fclk        register slices on the three memory channels     1,500       2,506
u_load_formatter   fclk, lclk  row fetch, staging, load reads, lclk hand-off    3,000       2,239
u_sequencer        fclk        sequence table, load order, 16 block timers      3,000       3,110
u_reset_scheduler  fclk        one-cycle choice of the next block reset         5,000       3,468
u_register_file    rclk, fclk  register port, configuration, status, tables     3,500       910
wrappers           all         SRAM, clock gate, clock mux, synchronisers       100         included
total                                                                           28,500      about 25,000
=================  ==========  ===============================================  ==========  ===========

The pixel FIFO is larger than planned because its 32 x 26 storage is flops
with load enables and a 32 to 1 read mux. The memory port is larger because
each of its three slices has a skid register. TILE_WIDTH is set within its
range to come nearest the planned 31,000 cells, and the remaining difference
is recorded as a corrected planned size, never closed by padding or by
cutting function.

2.1 Pixel FIFO
--------------

The pix_* inputs are registered at the port in pclk. The marker check counts x
and y and drops pixels and flags marker errors as the interface specification
(section 4.2) defines. Everything before the first frame start after a reset
is discarded. Accepted pixels are written as 26-bit entries {frame_start,
line_start, data} into the 32-deep storage ``entries``. The write pointer
``write_gray`` (pclk) and the read pointer ``read_gray`` (fclk) cross in Gray
code through bit_sync instances. The fclk side pops one entry per cycle while
the FIFO is not empty into the register ``read_data``, which drives
pixel_valid as a one-cycle pulse with the data and markers.

An overflow or a marker error is a pclk event. Each toggles a flop that
crosses through a bit_sync, and an edge detector turns the toggle into a
one-cycle fclk pulse on overflow or marker_error. The pclk side is reset by
pix_reset or core_reset_pclk and the fclk side by core_reset or
pix_reset_fclk. Pixels that arrive during a reset are discarded without status.

2.2 Degamma
-----------

The three tables degamma_red, degamma_green and degamma_blue (sram_256x16) are
looked up in parallel. One input register drives the address pins of all three
macros, and capture registers take the three DOUT buses directly. The latency
is fixed at three or four cycles, and linear_valid carries the markers aligned
with the data. The linear value is bits 11:0 of the entry. A table access from
the register port takes a cycle in which no pixel is in the input register.
table_select is 0 for red, 1 for green and 2 for blue.

2.3 Dither
----------

The pixel position x (0 to 1023) and y (0 to 767) is counted from the markers.
A frame start clears both, a line start that is not a frame start increments y
and clears x, and every other pixel increments x. The rotation r counts frame
starts modulo 4 and is 0 for the first frame start after reset. planes_* are
sampled into frame_planes_* at each frame start and hold for the frame. The
code q is computed as the interface specification (section 6.2) defines, with
the product L x (2^N - 1) formed as (L << N) - L. The pipeline has two or
three stages and carries pixel_x and pixel_y with the codes. pix_reset drops
the pixels in flight.

2.4 Corner turn
---------------

The corner turn works on buffer halves of H = max(TILE_WIDTH, 128) pixels,
two halves in the banks. Pixels are dropped while CONTROL.VIDEO_ENABLE is 0
and until the first frame start after enable, core reset or pixel reset. At
each frame start the unit chooses write_buffer as the lowest of 0, 1 and 2
that is neither load_buffer nor, while newest_valid is set, newest_buffer. It
latches frame_planes_* and frame_base for the frame.

Eight pixels of each color are packed into a 64-bit word, in which bit p x 8 +
i holds bit p of the code of pixel i. At the eighth pixel of a group the three
words are requested as one corner-turn write with three bank enables set. A
pending register holds one group, so a load read granted ahead of it costs no
pixel. A half is full after its last group.

A full half is read back one color at a time, H/32 reads per color. The
plane-select network rotates the four returned words by the color index and
loads 32 bits into each of eight plane registers of H bits. These registers
are clock-gated through clock_gate wrappers with test_enable on scan_en. The
planes p < N_c then leave as 128-bit beats on plane_* before the next color is
read, at address {frame_base, buffer, c, p, y, beat}, where beat is x/128 of
the first pixel of the beat. A half is free for writing once its three colors
are read back, even while its last beats still wait in plane_*.

A line start in the middle of a tile discards the partial tile, and the half
is reused. If a group must be written into a half that is not yet free, the
unit pulses overflow, drops pixels up to the next frame start and abandons the
read-back, so the frame is never complete. When the last beat of line 767 of
an intact frame has been accepted by plane_ready, frame_done pulses,
newest_buffer takes the buffer of that frame and newest_valid is set. The
unit must take one pixel per fclk within a line while load reads take their
share of the banks (section 4.4).

The buffer of a frame whose last half is still being read back is not
excluded from the choice at the next frame start, so the new frame can
take it. From release 1.5 (eco/frame_buffer.patch), a frame that is not
complete by the next frame start is given up in that cycle: closing_intact
is cleared, overflow pulses, and no frame_done follows, also where the last
beat is accepted in the frame start's own cycle. Its remaining beats may
still be written. The vertical blanking of 256 pclk cycles leaves time for the
last beats under the back-pressure that the interface allows, so only a
longer stall gives a frame up. The RTL assertion complete_before_next_frame
checks that no frame completes while another is being captured.

2.5 Bank arbiter
----------------

The arbiter owns the four sram_512x64 wrappers bank0 to bank3. The grant is
combinational from the four requests, in the fixed order load read,
corner-turn write, corner-turn read, staging write. Each bank has an input
register (enable, write, address, data) that drives the macro pins. The
256-bit capture register takes the four DOUT buses with no logic between macro
and register, bank3 in bits 255:192, bank2 in 191:128, bank1 in 127:64 and
bank0 in 63:0. It is clock-gated with test_enable on scan_en.

2.6 Memory port
---------------

Each outgoing channel (plane_* to mem_wr_*, fetch_* to mem_rd_req_*) has an
output register and a skid register. plane_ready and fetch_ready are flop
outputs, and mem_wr_ready and mem_rd_req_ready drive only the load enables of
the output and skid registers. Incoming read beats are registered at the port
into a slice with a skid register, mem_rd_ready is a flop output, and the
beats go on as beat_* to load_formatter.

During core_reset mem_wr_valid, mem_rd_req_valid and mem_rd_ready are 0. When
the reset ends the read channel drains as the interface specification (section
5.4) defines. mem_rd_ready is 1 and every beat is accepted and dropped. A
counter restarts at every dropped beat, and the drain ends after 256 cycles
without a beat. fetch_ready stays 0 until then.

2.7 Load formatter
------------------

Row descriptors are accepted while a slot of the 96-slot staging ring is free,
and one fetch is issued per row. Returned beats enter a buffer of at least
four beats and are written into staging two beats per staging write.
beat_ready falls when the buffer is full, and staging writes are held back only
by missing grants. row_staged is 1 while a fully staged row exists that the
sequencer has not yet asked for. send_request, held with send_row until the
one-cycle send_accepted, asks for the next staged row in order. One request
may wait behind the row in progress, so rows go out back to back.

A row takes four load reads at addresses 4s + j and is sent as eight beats,
one per lclk, through an fclk hand-off register (beat data, row, strobe) into
the lclk output registers load_data, load_row and load_strobe. row_sent pulses
in fclk once the last beat of the row is in the lclk output register, and the
slot is then free. reset_command, a one-cycle fclk pulse at most once in two
fclk cycles, passes the same hand-off with reset_command_block and appears on
load_reset_strobe and load_reset_block for exactly one lclk cycle. reset_lclk
clears the lclk strobes.

2.8 Sequencer
-------------

The sequencer owns sequence_table (sram_512x32) and gives its own reads
priority over register accesses. It runs passes and entries as the interface
specification (section 7) defines. Its fetch side issues row descriptors in
load order (entry, then block 0 to 15, then rows 48b to 48b + 47) at address
{frame_base, load_buffer, color, plane, row, 3'b000}. It runs ahead as far as
row_ready allows and reads entries ahead from the table. load_buffer is chosen
at each pass start (the newest complete frame if there is one, else unchanged,
0 after reset), and frame_base is taken at the same time.

The send side raises send_request for the next staged row, unless that row is
the first of block b and awaiting_reset[b] is still set from the previous
entry. When row_sent reports the last row of block b, awaiting_reset[b] is set
and the block keeps the duration of its entry. CONTROL.SEQUENCE_ENABLE is
looked at only at a pass start, and when it is 0 at the end of a pass the
sequencer stops after the last resets. current_entry is the entry being
fetched, and running is 1 while the sequencer is not idle.

block_timer[b] is 16-bit signed, 0 after reset, decremented every 16 fclk by a
free-running prescaler and held at -32,768. block_eligible[b] is
awaiting_reset[b] with a timer of 0 or less. For the first entry since the
sequencer started it also needs all 16 blocks awaiting. Both are registered
outputs to reset_scheduler, whose registered choice returns one cycle later.
reset_command is issued for the chosen block only if that block is still
eligible and no reset was issued in the previous cycle. The timer then takes
the duration (0 taken as 1) and awaiting_reset is cleared. late_reset pulses
when the last row of a block is sent while its timer is below 0, except for
the first entry after start.

From release 1.1 the sequencer also drives load_late, a combinational event
that is 1 when a row is due, no load request is up, the row's block is free
for loading and row_staged is 0, outside the priming after a start from idle.
A row is due while the fetch side is in READ, WAIT or ROWS, while send_row is
not 0, or while next_duration_valid shows an entry whose first row is still
to be requested (section 14).

2.9 Reset scheduler
-------------------

The scheduler takes the registered block_timer and block_eligible of the
sequencer and makes all 120 pairwise comparisons in parallel. Block i beats
block j when i is eligible and j is not, or when both are eligible and timer i
is lower (signed), or equal with i < j. The 15 results of each block are
ANDed, the one-hot winner is encoded, and choice_valid (some block eligible)
and choice_block are registered in the same cycle.

2.10 Register file
------------------

The reg_* inputs are registered at the port in rclk. A new request starts when
reg_req is 1, reg_ack is 0, the synchronised acknowledge is 0 and
core_reset_rclk is 0. It loads ``hold_address``, ``hold_write`` and
``hold_wdata``, which have no reset and load only then, and sets ``request``.

In fclk, request arrives through a bit_sync. When it is seen as 1 while
``acknowledge`` is 0, the access is performed (registers at once, tables
through the request/done ports), ``read_data`` is loaded and acknowledge is
set. acknowledge is cleared once request is seen as 0. In rclk, acknowledge
arrives through a bit_sync. When it is seen as 1 with request up,
``reply_data`` takes read_data, reg_ack rises and request falls. reg_ack falls
when reg_req is seen as 0, and reg_rdata is reply_data. reg_reset clears
request, reg_ack and reply_data.

The registers of the interface specification (section 8.2) live in fclk and
are reset by core_reset. STATUS bit 0 is set by fifo_overflow or
tile_overflow, bit 1 by marker_error, bit 2 by late_reset and, from release
1.1, bit 3 by load_late, and a set in the same cycle as a clearing write wins. FRAME_STATUS is formed from newest_valid,
newest_buffer, write_buffer, load_buffer and a 16-bit count of frame_done
pulses, and SEQUENCE_STATUS from current_entry and sequencer_running.

3 Sizing parameter
==================

TILE_WIDTH (W) is 64, 128 or 256 and defaults to 256. Elaboration stops on any
other value. A tile is W consecutive pixels of one line, and the corner turn
works on buffer halves of H = max(W, 128) pixels. At W = 64 a half holds two
tiles, so a plane register is always at least one 128-bit beat wide and a
color is never overwritten before its beat is full. Rates do not depend on W.
The quantities that scale with W are listed below.

=========================================  ========  ========  ========
Quantity                                   W = 64    W = 128   W = 256
=========================================  ========  ========  ========
Pixels per buffer half (H)                 128       128       256
Tiles per buffer half                      2         1         1
Plane register bits (8 x H)                1,024     1,024     2,048
Bank addresses per half (3H/32)            12        12        24
Highest corner-turn address                407       407       431
Reads per color and half (H/32)            4         4         8
Beats per plane and half (H/128)           1         1         2
=========================================  ========  ========  ========

Note that the logic at W = 64 is the same as at W = 128, so the choice after
the first synthesis lay between 128 and 256. Synthesis gave 23,041 cells at
64 and 128 and 24,994 at 256 (run 001), so W = 256 comes nearest the planned
31,000 cells and is the default.

4 Memories
==========

4.1 Macros
----------

The eight SRAMs are kit macros behind wrappers, all on fclk, with the macro
instance named ``macro`` inside each wrapper. A_DLY is tied to 1, the BIST
inputs are tied inactive, and the bit masks are tied to all ones because every
write is a full word. A_MEN is gated with scan_en, so shift leaves the
contents alone. The macros and their sizes from the kit's LEF are listed
below.

=============================  ===============================  ================  ==========================
Instance                       Macro                            Size (um)         Content
=============================  ===============================  ================  ==========================
bank0, bank1, bank2, bank3     RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34   staging, corner-turn buffer
degamma_red, _green, _blue     RM_IHPSG13_1P_256x16_c2_bm_bist  236.80 x 118.78   degamma table of a color
sequence_table                 RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34   sequence table
=============================  ===============================  ================  ==========================

Together they take 764,500 um2 (4 x 150,100 + 3 x 28,130 + 79,720).

4.2 Staging
-----------

Staging holds two reset blocks, 96 slots of one 1,024-bit row each, in
addresses 0 to 383 of every bank. Beat k (0 to 7) of slot s lies at address
4s + floor(k/2), with bits 63:0 in bank 2(k mod 2) and bits 127:64 in bank
2(k mod 2) + 1. A staging write or a load read uses all four banks at one
address 4s + j and carries 256 bits, {beat 2j + 1, beat 2j}, spread as shown
below.

=======  ==================  ============================
Bank     Bits of the access  Content at address 4s + j
=======  ==================  ============================
bank0    63:0                beat 2j, bits 63:0
bank1    127:64              beat 2j, bits 127:64
bank2    191:128             beat 2j + 1, bits 63:0
bank3    255:192             beat 2j + 1, bits 127:64
=======  ==================  ============================

4.3 Corner-turn buffer
----------------------

The corner-turn buffer starts at address 384 and holds two halves of H
pixels. Word (c, g), for color c (0 to 2) and pixel group g (0 to H/8 - 1,
eight pixels), is stored in bank (g + c) mod 4 at the address

::

    384 + half x 3H/32 + c x H/32 + floor(g/4)

and its bit p x 8 + i is bit p of the dithered code of color c of pixel i of
the group. A corner-turn write stores the three words of one group, which lie
in three different banks. A corner-turn read of color c at address 384 + half
x 3H/32 + c x H/32 + k returns groups 4k to 4k + 3 of that color, with group
4k + ((b - c) mod 4) in bank b. The plane-select network rotates the four
words by c into group order, so each plane register receives 32 bits (plane p
of 32 pixels) per read. At W = 256 the highest address is 431, and addresses
432 to 511 stay unused.

4.4 Bank access
---------------

The banks are used together, one kind of access per fclk cycle, so no access
waits for a single busy bank. Load reads win every conflict, because the load
bus has no back-pressure and a row must leave at one beat per lclk. The pixel
path, which has no back-pressure either, comes next. Staging writes come last
and are held back through beat_ready and mem_rd_ready. The four kinds of
access and the cycles that they need at the full load rate and one pixel per
fclk are listed below, per 8 fclk cycles.

===================  =====  =====  ========  ==============================
Access               Banks  Bits   Priority  Cycles per 8 fclk
===================  =====  =====  ========  ==============================
load read            4      256    1         2
corner-turn write    3      192    2         1
corner-turn read     4      256    3         0.75
staging write        4      256    4         2 in steady state, at most 4
total                                        5.75 in steady state, at most 7.75
===================  =====  =====  ========  ==============================

A row of eight beats leaves in 8 lclk, or 16 fclk, and takes four load reads,
which gives 2 per 8 fclk. One pixel per fclk completes a group every 8 fclk. A
half of H pixels takes H cycles to write and 3H/32 reads to read back, which
gives 0.75 per 8 fclk at every W. Staging writes need the load rate in steady
state. After a memory stall the banks would allow them 4.25 cycles, but the
read channel brings at most one beat per fclk, so staging refills at 4 per 8
fclk, twice the load rate. Video at 65 MHz brings at most 0.55 pixels per
fclk, so the corner-turn figures are upper bounds.

A granted access passes the banks in the cycles shown below, with the grant in
cycle t.

===========  ===============================================================
Cycle        Event
===========  ===============================================================
t            grant, combinational from the requests
end of t     the bank input registers load and drive the macro pins
end of t+1   the macros sample their pins
end of t+2   the capture register loads the 256 DOUT bits
t+3          bank_read_data holds the data, and load_read_valid or
             ct_read_valid pulses for its requester
===========  ===============================================================

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

Each functional clock enters through a clock_mux wrapper at the root of its
domain (u_clock_mux_fclk, u_clock_mux_lclk, u_clock_mux_pclk,
u_clock_mux_rclk). Its sg13g2_mux2_1 instance ``mux`` selects tclk when
scan_mode is 1. The constraints use the values below, with a setup uncertainty
of 3% of the period and a hold uncertainty of 50 ps.

=======  ===========  ======================  =====================  =====================================
Clock    Period (ns)  Setup uncertainty (ns)  Hold uncertainty (ns)  Relation
=======  ===========  ======================  =====================  =====================================
fclk     8.510        0.256                   0.050                  main clock
lclk     17.020       0.511                   0.050                  fclk/2, rising edges aligned
pclk     15.384       0.462                   0.050                  asynchronous
rclk     40.000       1.200                   0.050                  asynchronous
tclk     50.000       1.500                   0.050                  shift mode only
=======  ===========  ======================  =====================  =====================================

fclk and lclk are both created at time 0, lclk with twice the period, so every
path between them is an ordinary timed path in both directions and needs no
synchroniser. The fclk side learns the lclk phase by sampling a toggle flop in
lclk.

5.2 Modes
---------

The modes func and shift are defined in the interface specification (section
2.3), and each has its own SDC. In shift, tclk reaches every flop and SRAM
clock pin through the four clock muxes, scan_en holds every A_MEN low, and
scan_mode holds every synchronised reset inactive. Clock gates pass the clock
in shift because their test enable is scan_en.

5.3 Resets
----------

Each reset input is brought into each clock that observes it by a reset_sync
wrapper, a plain two-flop synchroniser (stage1, stage2) whose output is
blocked by scan_mode. Assertion and release are both synchronous. Every flop
therefore resets at a clock edge through its D input, no SRAM or port pin
changes between edges, and timing analysis covers every reset path. Units use
these resets synchronously and active high. The seven synchronisers are
listed below.

======================  ==========  =====  ===============  ==========================================
Instance                Input       Clock  Output           Clears
======================  ==========  =====  ===============  ==========================================
u_reset_sync_core_fclk  rst_core_n  fclk   core_reset       all fclk logic
u_reset_sync_core_lclk  rst_core_n  lclk   core_reset_lclk  load bus strobes
u_reset_sync_core_pclk  rst_core_n  pclk   core_reset_pclk  pixel_fifo write side
u_reset_sync_core_rclk  rst_core_n  rclk   core_reset_rclk  holds off new register requests
u_reset_sync_pix_pclk   rst_pix_n   pclk   pix_reset        pixel_fifo write side
u_reset_sync_pix_fclk   rst_pix_n   fclk   pix_reset_fclk   FIFO read side, dither, frame in progress
u_reset_sync_reg_rclk   rst_reg_n   rclk   reg_reset        request, reg_ack, reply_data
======================  ==========  =====  ===============  ==========================================

A reset reaches the far side of a crossing only through the synchroniser in
the far clock, and there it clears handshake and pointer state alone. An SRAM
access already issued is allowed to finish. Wide data, SRAM data and
pipelines qualified by a valid bit have no reset.

The holding registers hold_address, hold_write and hold_wdata have no reset
and load only when a new request starts. rst_reg_n in the middle of an access
therefore clears request, reg_ack and reply_data but cannot change the address
or data that the fclk side is using, and the access is performed as issued or
not at all. After reg_reset has cleared request, a new request can start no
earlier than three rclk cycles later (120 ns, or 14 fclk). An access that the
fclk side has already begun must finish within that time less its
synchroniser, about 11 fclk cycles. The table owners meet this because a
register access takes the next cycle without a pixel lookup or sequencer read.

5.4 Minimum reset lengths
-------------------------

The minimum length of each reset follows from the synchronisers. A reset_sync
output rises two or three cycles after the port is asserted, and its logic
clears at the next edge, so the slowest observing clock (period T) has cleared
its pointers and handshake flops within 3T. A cleared bit then needs two
cycles of a faster clock to pass its bit_sync, and the reset_sync of that
faster clock holds its logic in reset for two cycles after the port is
released. The far side therefore sees only cleared state when it leaves reset
if the port is held for 3T. The minimum is set at 4T, which leaves one period
for a metastable first sample. The result for each reset is listed below.

============  =======================  ==============
Reset         Slowest observing clock  4T (ns)
============  =======================  ==============
rst_core_n    rclk                     160
rst_pix_n     pclk                     62 (61.5)
rst_reg_n     rclk                     160
============  =======================  ==============

Every clock that observes a reset must run while it is asserted, because every
flop is reset through its clock.

5.5 Crossings
-------------

Every asynchronous crossing goes through a bit_sync wrapper, whose flops are
``stage1`` and ``stage2``. Wide data that crosses is held stable by its
handshake and needs no synchroniser. The crossings are listed below.

============================================  ======  ======  ==========================================
Crossing                                      From    To      Scheme
============================================  ======  ======  ==========================================
write_gray                                    pclk    fclk    Gray pointer through bit_sync
read_gray                                     fclk    pclk    Gray pointer through bit_sync
entries into read_data                        pclk    fclk    held stable by the pointers
overflow and marker error toggles             pclk    fclk    toggle through bit_sync, edge detect
request                                       rclk    fclk    four-phase, through bit_sync
hold_address, hold_write, hold_wdata          rclk    fclk    held stable by request
acknowledge                                   fclk    rclk    four-phase, through bit_sync
read_data into reply_data                     fclk    rclk    held stable by acknowledge
rst_core_n, rst_pix_n, rst_reg_n              port    all     reset_sync in each observing clock
hand-off to the load bus                      fclk    lclk    synchronous, timed
============================================  ======  ======  ==========================================

Each asynchronous crossing is constrained on its registers with
set_max_delay -ignore_clock_latency and set_false_path -hold, never on clocks,
so the same lines hold in both modes. In shift they cover the functional D
paths of those registers, which scan_en leaves unused. Gray pointer bits are
bounded at 4.0 ns, about half the fclk period, so a bit launched at one edge
cannot arrive after one launched at the next even with 0.6 ns of skew. No
bound exceeds 8.5 ns, and neither sign-off mode declares a clock group.

Five of these lines remove a hold check between registers of one clock. In
shift mode these are the hold exceptions on the D pins of synchroniser first
stages, FIFO read data, the register access copies and the reply data, all
under tclk. In functional mode it is the hold exception from the functional
clocks to the SCD pins. They are safe for the following reasons.

The mode inputs scan_mode and scan_en are static (interface specification,
section 2.3), so scan_en keeps one value for as long as a mode lasts. Every
flop is a scan flop whose SCE pin is driven by scan_en without inversion,
which the floorplan check confirms for each flop of the placed design
(``make floorplan-check``). In shift mode scan_en is 1, so every flop loads
its SCD pin and never its D pin, and the four exceptions on D pins cover
paths that load nothing under tclk. In functional mode scan_en is 0 and no
flop loads SCD, so the bound without hold from the functional clocks to the
SCD pins covers paths that load nothing. The exception report confirms this
on the final netlist (section 5.6). In the mode where each of the five lines
joins a clock to itself, every endpoint that it governs is a D or SCD pin of
a scan flop whose SCE pin the mode holds at the value that leaves that pin
unloaded. The SCD paths themselves are timed in shift mode under tclk with
setup and hold, and ``make scan-shift`` shifts a pattern through all six
chains of the final netlist.

In functional mode the other crossing lines join different clocks, apart from
the reset inputs. Each reset input is referred to one clock that it covers so
that its first stages count as constrained, and the first stage in that clock
then shows as a path inside one clock. The reset is asynchronous at the pin,
so that path is a crossing like the others.

5.6 Timing exceptions
---------------------

The table below gives every exception of the two sign-off modes with the
number of endpoints whose timed paths it governs in each mode, as counted by
``make exception-report`` on the final layout.

======================  ======================  ======  ========  ==============================================
Line                    Command                 func    shift     Reason
======================  ======================  ======  ========  ==============================================
functional.tcl:98       set_max_delay 8.5       6,958   not read  scan data pins load only in shift mode
functional.tcl:99       set_false_path -hold    6,958   not read  scan data pins load only in shift mode
crossings.tcl:19        set_max_delay 8.5       4       4         synchroniser first stages, asynchronous D
crossings.tcl:20        set_false_path -hold    16      16        synchroniser first stages, asynchronous D
crossings.tcl:30        set_max_delay 8.5       7       7         reset inputs into their reset_sync
crossings.tcl:31        set_false_path -hold    7       7         reset inputs into their reset_sync
crossings.tcl:42        set_max_delay 4.0       6       6         write_gray into its synchroniser
crossings.tcl:43        set_max_delay 4.0       6       6         read_gray into its synchroniser
crossings.tcl:50        set_max_delay 8.5       26      26        FIFO entries into read_data, held by pointers
crossings.tcl:51        set_false_path -hold    26      26        FIFO entries into read_data, held by pointers
crossings.tcl:64        set_max_delay 8.5       45      45        held request into the access copies
crossings.tcl:65        set_false_path -hold    45      45        held request into the access copies
crossings.tcl:69        set_max_delay 8.5       32      32        read_data into reply_data, held by acknowledge
crossings.tcl:70        set_false_path -hold    32      32        read_data into reply_data, held by acknowledge
======================  ======================  ======  ========  ==============================================

A bound counts setup endpoints and a hold exception counts hold endpoints.
Where two lines reach one pin, the more specific one governs, as in the
timer. The Gray pointer and reset bounds therefore take 19 of the 23 first
stages from line 19, and the reset hold exceptions take 7 of them from line
20. In functional mode 7,084 of the 14,731 timed setup endpoints are excepted,
and 6,958 of these are scan data pins, which is every scan flop except the six
chain heads, whose scan_in is held at 0. The crossing lines govern the same
126 register bits in both modes. The report also counts, for each line, the
governed pins that the mode leaves unloaded. For the five hold exceptions
inside one clock this count equals the governed count, with 6,958 SCD pins in
func and 16, 26, 45 and 32 D pins in shift.

The flow SDC adds one exception, the physically exclusive clock group
clock_muxes (bitplane_formatter_flow.sdc, line 24). In that merged mode tclk
and a functional clock reach every register through its clock mux, so the
group governs paths at all 21,728 setup and 21,705 hold endpoints.

Sign-off counts these differently. Its 19 exceptions include the five
set_case_analysis lines of the mode SDCs. Its 29,045 timed endpoints add the
setup endpoints of func (14,731) and shift (14,314). Its 14,472 excepted
endpoints add, for each line in each mode, every endpoint that the points of
the line reach, whichever line governs, so a pin under a bound and a hold
exception counts twice. Its record figure max_delays_ns (12.5) matches the
sum of the two distinct bounds, 4.0 and 8.5 ns.

6 Clock trees
=============

Each domain has one tree from its clock_mux near the clock pins at the south
centre. The targets below hold at every corner and in both modes. Skew counts
every sink of a domain, SRAM clock pins included.

==========================================  ==============================================
Target                                      Value
==========================================  ==============================================
Insertion delay of fclk, lclk, pclk, rclk   2.7 ns at most
Insertion delay of tclk                     3.5 ns at most
Skew within a domain                        0.6 ns at most
fclk to lclk insertion                      within 0.3 ns, lclk early at every corner
SRAM clock pins                             at most 0.15 ns before the register mean
==========================================  ==============================================

lclk is aimed about 0.1 ns early. A lead built from cells scales with the
corner, so that aim holds at one corner only; the 135 MHz grade states it at
typ (section 15.4).

The insertion limits let the chip balance the block against the memory
controller and the array interface. lclk is built slightly early because the
128-bit hand-off runs from fclk to lclk, where an early capture clock adds
hold margin, and only a few control bits return from lclk to fclk.

The SRAM clock pins hang on the register tree of fclk. An early SRAM clock
helps both the read path and the SRAM input hold, but an offset of 0.35 ns,
with a register spread of about 0.35 ns and the derates, reaches about 0.78 ns
and breaks the skew limit. The read closes with equal arrival (section 9.1)
and the input hold is paid with delay cells (section 9.2), so the SRAM pins
lead by 0.15 ns at most.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.4 to 1 with its long side north, fixed at RTL
freeze from the measured area. The starting utilization of 52% counts the
synthesized, scan-inserted standard cells and the macros over the core. The
plan sized it from an estimate of 620,000 um2 of standard cells. The table
gives the frozen outline, derived from the area measured on the netlist of the
freeze (section 13).

=================================  ======================  ==========================================
Quantity                           Value                   Derivation
=================================  ======================  ==========================================
Standard cells after scan          673,000 um2             floorplan of the frozen netlist
Macros                             764,511 um2             section 4.1
Core area                          2.764 mm2               (673,000 + 764,511) / 0.52, to whole rows
Core                               1,976.16 x 1,398.60 um  370 rows of 3.78 um, 4,117 sites of 0.48 um
Die                                2,021.28 x 1,443.96 um  22.68 um margin north and south, 1.400 to 1
Die area                           2.919 mm2
Utilization after routing          52.5%                   trees, repair and hold cells add 0.5 points
=================================  ======================  ==========================================

The plan expected trees, repair and hold cells to add about 15%. They added
far less because the hold repair uses delay cells on the SRAM inputs and the
repair after routing pads few endpoints (runs 004 and 005).

7.2 Bank hub and channel
------------------------

The banks form the hub of the floorplan, because both memory channels, the
load bus and the plane-select network meet at them. They stand in two rows of
two in the upper part of the core, flush with the west and east core edges.
bank0 (west) and bank1 (east) are placed at R0 with their pins facing south,
and bank2 (west) and bank3 (east) are mirrored (MX) below them with their pins
facing north. All 256 DOUT pins and every bank input then face one horizontal
channel between the rows. The SRAMs block Metal1 to Metal4 and Metal5 runs
east to west, so no vertical wire crosses a bank, and the logic that must sit
at the pins can only go into the channel.

The channel height is set by its contents at no more than 60% local density.
Its contents at W = 128 are estimated below, with sg13g2_sdfrbpq_1 flops of
63.5 um2.

================================================  =======  ==================
Contents                                          Flops    Area (um2, est.)
================================================  =======  ==================
bank input registers (4 x 75 bits)                300      19,100
capture register                                  256      16,300
plane registers (8 x 128 bits)                    1,024    65,000
plane beat output (plane_*)                       153      9,700
load beat hold, hand-off and lclk outputs         416      26,400
plane-select, beat and bank input multiplexers             32,000
control, clock gates and buffers                           15,000
total                                             2,149    184,000
================================================  =======  ==================

At 60% the contents need about 306,000 um2, which over the core width of
1,930 um is 160 um of rows. The 30 um halos of the two bank rows make the
channel about 220 um high. The height is set again from the synthesized area
of the same logic before the outline is frozen.

7.3 Spine and north band
------------------------

The space between the two banks of each row forms a spine of 1,930 - 2 x
784.5 = 361 um, about 360 um wide. It joins the channel to a band along the
north edge and to the logic below the lower row. It carries about 310
memory-port signals above the channel and about 380 signals of the pixel and
control paths below it. Metal2 and Metal4 run north to south at a pitch of
0.48 um, which gives about 1,500 vertical tracks across the spine, four times
the larger count. The 30 um halos leave about 300 um of the spine for cells,
such as the staging beat buffer of load_formatter.

The north band is 100 um high and holds memory_port. The memory port has 3.95
ns from its pins to its registers (section 9.3), so its registers must lie
within about 300 um of their pins. Without the band the upper bank row, which
no vertical wire crosses, would sit against the north edge. memory_port has
about 620 flops in the output and skid registers of its three channels, about
48,000 um2 with its multiplexers, which fills the band over the central
1,000 um of the edge to under 50%.

From the north edge down, the band, the upper halo, the upper bank row, the
channel, the lower bank row and its halo take 100 + 30 + 191 + 220 + 191 + 30
= 762 um, which leaves about 620 um of core height below the banks.

7.4 Other macros and logic
--------------------------

Below the banks, the degamma SRAMs and pixel_fifo sit in the south-west near
the pixel pins, dither and the write side of the corner turn in the centre,
register_file and the clock muxes at the south centre, and sequence_table with
the sequencer and reset_scheduler in the south-east. Every macro has a halo of
at least 30 um and faces its pins to the logic that it serves. The remaining
standard cells, about 390,000 um2, fill the free area of about 970,000 um2
below the banks to about 40%.

7.5 Pins
--------

The pins are placed by edge as listed below. The memory-port pins are grouped
over the central 1,000 um of the north edge, and the clock pins sit at the
centre of the south edge.

==============  =============================================================  =====  =======
Edge            Ports                                                          Pins   Clock
==============  =============================================================  =====  =======
west            pix_valid, pix_data, pix_frame_start, pix_line_start           27     pclk
north           mem_wr_*, mem_rd_req_*, mem_rd_valid, mem_rd_ready,            310    fclk
                mem_rd_data
east            load_data, load_row, load_strobe, load_reset_strobe,           144    lclk
                load_reset_block
south           reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata    79     rclk
south centre    fclk, lclk, pclk, rclk, tclk                                   5
south           rst_core_n, rst_pix_n, rst_reg_n, scan_mode, scan_en,          17     tclk
                scan_in, scan_out
total                                                                          582
==============  =============================================================  =====  =======

8 Power
=======

The block has one supply pair, VDD and VSS, and the SRAM array supply
VDDARRAY! joins VDD. Standard-cell rows take their rails on Metal1. Horizontal
straps on Metal5 cross the supply pins of every SRAM, which run upright on
Metal4. Vertical straps on TopMetal1 carry the supply across the block and
form its power pins. The use of each layer is listed below.

===============  ==========  ==================================================
Layer            Direction   Use
===============  ==========  ==================================================
Metal1           horizontal  signals, standard-cell rails
Metal2           vertical    signals
Metal3           horizontal  signals
Metal4           vertical    signals
Metal5           horizontal  signals, straps over the SRAM supply pins
TopMetal1        vertical    supply straps, block power pins
TopMetal2                    not used, left to the chip
===============  ==========  ==================================================

The static IR drop stays within 3% of the supply on each rail, with the block
fed at its TopMetal1 pins and loaded with the power of the workload run.

9 Timing budgets
================

9.1 SRAM read
-------------

The bank read is the tightest path in the block. It runs from the macro clock
through DOUT into the capture register with nothing but wire between. Its
budget at the slow corner, from the kit's slow Liberty views, is shown below.

====================================================  ==========
Item                                                  ns
====================================================  ==========
fclk period                                           8.510
setup uncertainty                                     -0.256
512x64 clock to DOUT, light load                      -6.45
5% late derate on it                                  -0.32
DOUT pin to capture register, under 60 um             -0.10
capture register setup (sg13g2_sdfrbpq_1)             -0.39
derate on the unshared clock path                     -0.10
slack with equal clock arrival                        0.89
====================================================  ==========

The wire allowance holds only while the capture register stays within 60 um
of the DOUT pins, which is why it sits in the channel (section 7.2).

9.2 SRAM input hold
-------------------

The 512x64 DIN hold is about 1.0 ns at the slow corner and 0.36 ns at the fast
one, against a flop clock-to-output of about 0.35 and 0.15 ns. With the hold
uncertainty, about 0.7 ns per pin remains to be made up at the slow corner. Two
sg13g2_dlygate4sd3_1 cells on each of about 430 SRAM input pins (4 x 76 on
the banks, 3 x 27 on the degamma tables, 44 on the sequence table) cover it
for about 14,000 um2. The bit masks are tied off and need none. Setup on
these pins has over 5 ns to spare, so the delay cells cost nothing there.

9.3 Ports
---------

Port budgets count from the mean clock arrival at the port registers, with an
sg13g2_buf_4 as the driver and 20 fF as the load. The time left for the port
register's own clock-to-output or setup and its wire is the period less the
setup uncertainty and the external delay, as listed below.

==============  =====  ===================  ================================
Interface       Clock  External delay (ns)  Internal budget (ns)
==============  =====  ===================  ================================
pixel input     pclk   6.9                  15.384 - 0.462 - 6.9 = 8.0
memory port     fclk   4.3                  8.510 - 0.256 - 4.3 = 3.95
load bus        lclk   7.7                  17.020 - 0.511 - 7.7 = 8.8
register port   rclk   14.0                 40.000 - 1.200 - 14.0 = 24.8
==============  =====  ===================  ================================

Every output leaves a flop, and every input is registered at the port except
mem_wr_ready and mem_rd_req_ready. These two drive only the load enables of
their channel's output and skid registers, about 300 and 50 flops, through a
buffer tree that must fit in the 3.95 ns. The memory port is the tight one,
so its registers sit in the north band (section 7.3).

9.4 Fixed latencies
-------------------

The reset scheduler picks the next block in one fclk cycle, from registered
timers to a registered choice. Its 120 comparators of 16 bits work in
parallel, and the AND of each block's 15 results and the encoder follow, about
3.3 ns deep at the slow corner (estimate). A four-level tournament was
estimated at 7.8 to 9.8 ns with derates and is not used. A cheaper structure
may replace the comparators only if its stand-alone synthesis at the slow
corner with 5% derate leaves at least 1.5 ns of slack, decided before RTL
freeze.

The first beat of a staged row leaves on the load bus within 10 fclk cycles of
its send_request when no other row is under way. The path is one cycle to the
load read grant, the bank access to t+3 (section 4.4), the hand-off register
and the lclk output register, about 7 fclk cycles depending on the lclk
phase. Load reads win every bank conflict, so no other access can lengthen
it.

10 Scan
=======

Six chains run from scan_in[i] to scan_out[i] through every flop, capture
registers and synchroniser flops included, with lengths within one flop of
each other (about 950 flops each, estimate). The spare flops of release 1.3
are the one exception and stay outside the chains (section 16.6). Flops are
swapped to sg13g2_sdfrbpq_1 after the floorplan and stitched by location
after the first global placement, so a chain stays in one region and changes
clock tree as seldom as possible. An sg13g2_dllrq_1 lockup latch stands at
every change of clock tree in a chain, and no chain ends on the first stage of
a synchroniser.

Clock gates are clock_gate wrappers around sg13g2_slgcp_1 (instance ``gate``)
with the test enable on scan_en, so every gated register shifts. The SRAMs are
held off by scan_en and the synchronised resets by scan_mode. The scan ports
stand in the RTL with scan_out tied to 0 until the chains are stitched.

11 Hold budget
==============

Hold cells must stay under 8% of the standard-cell area in both modes, about
49,600 um2 on the estimated 620,000 um2. The budget is split by cause as
below, and the hold report from the final routed database gives the real
split.

=======================  ======  ==================  ==============================================
Cause                    Share   Area (um2, est.)    Main use
=======================  ======  ==================  ==============================================
SRAM input pins          2.5%    15,500              two delay cells on about 430 pins
fclk-to-lclk hand-off    1%      6,200               mismatch between the fclk and lclk trees
scan shift               2.5%    15,500              short scan paths at the fast corner
other                    1%      6,200               remaining paths
reserve                  1%      6,200
total                    8%      49,600
=======================  ======  ==================  ==============================================

12 Verification
===============

12.1 Testbench
--------------

The interface specification and a reference model in SystemVerilog come
before the RTL. The self-checking top-level testbench is written from the
specification apart from the RTL. It drives video, the register port and a
frame-memory model with latency and random stalls, and checks every load-bus
beat and block reset against the model. Its runs are listed below, each named
by its test argument and run at the default TILE_WIDTH = 256 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Checks
   * - workload
     - full video, back-to-back planes of single-bit entries, memory latency
       with two read stalls of 1,000 cycles 4,000 cycles apart and gaps of 30
       fclk in every 917
     - every beat and reset against the model, plane_lclk_cycles, staging
       never dry during a plane, no half written before its read-back, no FIFO
       overflow
   * - capture
     - one frame at one pixel per fclk
     - every plane word written to frame memory against the model
   * - registers
     - the register map, and register accesses to every table during pixels
       and passes
     - reset values, access types, outcomes of the interface specification,
       section 8.3
   * - markers
     - every marker error of the interface specification, section 4.2
     - pixels dropped, STATUS.MARKER_ERROR, frame never complete
   * - sequencer
     - passes of several entries, some shorter than the load time of a block
     - reset order by timer and block number, STATUS.LATE_RESET
   * - write_stall
     - mem_wr_ready low for longer than 128 fclk in 128 pixels during video
     - STATUS.OVERFLOW, frame abandoned, next frame complete
   * - core_reset
     - rst_core_n at its minimum length in mid-traffic, three beats into a
       read burst and during a stalled write, memory model not reset
     - recovery of the interface specification, sections 2.2 and 5.4, drain,
       first plane beat by beat, an access in the first cycle after the reset
   * - pixel_reset
     - rst_pix_n alone in every phase of fclk, during pixels and table writes
     - frame dropped, capture from the next frame start, tables and load bus
       unaffected
   * - register_reset
     - rst_reg_n alone in each cycle of a register write and read
     - access performed with its own address and data or not at all
   * - reset_length
     - every reset alone and together at its minimum length, from a random
       start state
     - no transfer accepted in reset, an access in the first cycle after it
   * - ready_held
     - mem_wr_ready and mem_rd_req_ready held high for long stretches
     - no transfer taken twice, requests accepted equal rows returned and
       slots staged
   * - frame_buffers
     - frames completing faster and slower than passes
     - buffer choice of the interface specification, section 6.3
   * - workload at TILE_WIDTH 64 and 256
     - a short workload, and an elaboration at 192 that must fail
     - as workload

The workload run prints ``FIGURE plane_lclk_cycles N``, the lclk cycles from
the first beat of the first row of a plane to the last beat of its last row,
both counted. It must not exceed 6,144 (768 rows of 8 lclk). The same run
gives the activity for the power and IR-drop analysis.

12.2 Assertions
---------------

Two concurrent assertions in the RTL check the fixed latencies. load_formatter
checks that the first beat of a row is on load_strobe within 10 fclk cycles of
send_request when it was idle. reset_scheduler checks that its registered
choice is the lowest eligible timer of the previous cycle, lowest block number
on ties. The testbench adds its own assertions on the handshakes and on
staging.

Every RTL assertion is held off while core_reset is high and until it has
been seen high at an fclk edge (in load_formatter also core_reset_lclk at an
lclk edge). Until then a simulation from a random start state holds random
flops. The flags that record this feed only the assertions, so synthesis
removes them and the netlist does not change.

The testbench assertion eligible_timers_ordered, bound into reset_scheduler,
checks that the timer of an eligible block never falls with the block number.
The rule follows from the sequencing of section 2.8. Blocks are loaded in
block order, entry after entry, and the first row of a block waits until its
reset for the previous entry has been issued. Every block of an entry takes
the same duration and all timers count down together, so the blocks of one
entry become eligible in block order, are reset in that order, and keep
timers that rise with the block number. A lower-numbered block that already
holds the next entry was fully loaded at least 48 row times after every
higher-numbered block still waiting for the current one. Had such a waiting
block been eligible in that time, it would have been reset, so it joins the
eligible set only when its timer reaches 0, at or above the other's. Two
comparator mutants of reset_scheduler change the winner only where this rule
is broken, and they remain survivors.

Two control mutants of the pixel reset survive too, in release 1.0 and 1.1
alike. Mutant 106 removes the pixel and core reset from operand_valid in
dither. operand_valid is read only by stage_valid, which the same condition
clears, so the mutant can differ only at the first edge after the reset ends,
where it passes on the linear_valid of the last reset cycle. The pixel FIFO
clears pixel_valid under either reset, and degamma's three valid stages
follow one cycle apart, so linear_valid is 0 from the fourth reset cycle on.
The minimum rst_pix_n of 62 ns gives at least 7 fclk cycles of
pix_reset_fclk through its two-flop synchronizer, and rst_core_n at least 18
of core_reset (sections 5.3 and 5.4), so the mutant is equivalent under the
reset rules. A run comparing both versions at every edge where stage_valid
samples operand_valid found no difference in the 13 bench runs.

Mutant 99 removes ~pix_reset from pixel_taken in corner_turn. It differs
only in the first fclk cycle of pix_reset_fclk, since dithered_valid is
cleared from the second. There it takes the pixel at the dither output, and
if that pixel ends a buffer half, the half of the abandoned frame is written
to frame memory one cycle earlier than the design writes it, at the same
address and with the same data. A sweep of rst_pix_n over 64 quarter-cycle
offsets around the end of a half found such writes at four offsets with the
mutant and at the next offset without it. The interface specification lets a
reset act two to three cycles after the port (section 2.2), so both cut-offs
are within it, and no check written from the specification can tell them
apart. The mutant is left as a survivor with this reason.

12.3 Flow runs and own scripts
------------------------------

The sign-off command judges the testbench, equivalence, crossings, timing in
both modes, electrical rules, IR drop, DRC and LVS under the specification's
limits. The flow runs and own scripts below cover the rest, and each writes a
record in runs/.

==============================  ===========================================================
Name                            Measures
==============================  ===========================================================
``make synth``                  cells, flops and area at the slow corner
``make synth-scheduler``        stand-alone slack of reset_scheduler, slow, 5% derate
``make tile-width-check``       64, 128 and 256 elaborate, any other width stops
``make floorplan-check``        utilization, halos, pin sides, macro orientation, chains,
                                routing layers (in CI)
``make equivalence-placed``     the scan-stitched placed netlist against the RTL (in CI)
``make clock-report``           insertion (minimum, mean, maximum), skew with SRAM pins,
                                fclk to lclk match and SRAM clock lead at every corner
``make hold-report``            hold cells and area by cause against 8%, in each mode
                                and as built, with the corner at which each cell binds
``make worst-paths``            five worst setup paths of func at slow and five worst
                                hold paths of each mode at fast, with what limits each
``make scan-shift``             shift simulation of the final netlist through every chain
``make reset-xcheck``           four-state simulation, no control output unknown after
                                reset
``make exception-report``       endpoints governed by each timing exception, func, shift
                                and the flow SDC
``make bench``                  the twelve bench runs, one more from a random start, and
                                the scheduler order assertion (in CI)
``make bench-case``             the order assertion stops the bench on its bad input
``make view-check``             worst slacks of the delivered views within 10 ps of
                                sign-off's, Liberty port arcs within 10 ps of flat timing
``make handoff``                the hand-off set with its manifest
``make check-cases``            each of these scripts fails on its bad input
==============================  ===========================================================

The block is flat, so no timing across a hierarchy is needed at this level.

13 RTL Freeze
=============

The RTL is frozen at commit 7885b29, the last change to rtl/, and the outline
of section 7.1 is fixed from it. Synthesis of that RTL at TILE_WIDTH 256 gives
the counts below (``make synth``, slow corner, before scan).

==========================  ==============
Quantity                    Value
==========================  ==============
Standard cells              24,994
Flops                       6,963
Cell area                   513,189 um2
Cell area after scan        673,000 um2
==========================  ==============

The plan's 31,000 cells are corrected to about 25,000 by this count (run 001).
From the freeze on, a change to the RTL needs a reason from a report, the
review table or a failing test. The one change since, which holds the
assertions off until reset has acted, followed a failing run from a random
start and leaves the synthesized netlist unchanged (run 009).

14 Release 1.1
==============

14.1 Change
-----------

Release 1.1 adds STATUS.LOAD_LATE (interface specification, section 7.7) to
the signed-off layout of release 1.0 as an ECO. The RTL and the scripts of
release 1.0 stay as they are, so ``make`` still rebuilds that layout byte for
byte. The RTL and testbench change is the patch eco/load_late.patch, which
``make eco-source`` applies to a copy of rtl/ and tb/. In the RTL the
sequencer drives load_late (section 2.8), the register file widens status to
four bits, and the STATUS read returns bit 3. No port, clock, SRAM or other
register changes.

14.2 Targets
------------

The patched RTL is synthesized with the script and settings of release 1.0,
and ``make eco-difference`` compares the two netlists. The new register's
logic cone holds 88 cells and the cone of read_data[3] grows by 8, so copied
whole the change would add 98 cells with the register and its tie cell. With
10 buffers for timing and hold repair, the ECO may add 108 cells, remove and
move none, and reroute 214 nets. Run record 011 derives these bounds, which
stand as goals in signoff/bitplane_formatter_eco.toml.

14.3 ECO
--------

flow/eco_load_late.tcl runs on the routed release 1.0 database in a flow
variant of its own (``make eco-layout``). It finds every net it needs by
name, since the registers keep their RTL names, and adds the logic as the
gates below, built from register outputs so that its function does not rest
on internal nets of release 1.0.

=========================  =====  ==================================================
Function                   Cells  Inputs
=========================  =====  ==================================================
row due                    6      fetch_state, send_row, next_duration_valid
block free for loading     8      block_busy by send_block (five mux4), send_offset
row staged                 2      staged_waiting
load_late                  2      priming, send_request and the three above
address 0x005              5      access_address
clear and next state       5      active, access_write, access_wdata[3], core_reset
read of bit 3              3      status[3], the STATUS access, access_write
register and tie cell      2      sg13g2_sdfrbpq_1, sg13g2_tiehi
fanout buffers             4      send_row[6], send_row[7], send_block[0], send_block[1]
=========================  =====  ==================================================

Bit 3 of the register read is 0 at address 0x005 in release 1.0, so the new
bit is ORed into the next state of read_data[3] whenever a read of STATUS
ends, and read_data[3] keeps its own logic otherwise. core_reset is taken
from the AND of the fclk reset synchronizer and the inverted scan_mode. A
register output that the new loads would take past the fanout limit of 8
drives them through a buffer, and where it had eight loads already, its
nearest old load moves behind that buffer too (send_row[6] and send_row[7]).

The cells of release 1.0 are locked, fill cells are taken out, and the new
cells start at the mean place of the cells that drive them and are legalized
into the nearest free sites. The register stands beside STATUS bit 2 and takes
its clock from the nearest leaf of the ungated fclk tree that has a free load,
so no clock buffer is added. It enters scan chain 4 ahead of the nearest fclk
register of that chain, with the scan enable of a nearby register, and the
chain grows by one flop. Only the nets on new cells are routed again. On
extracted parasitics the script repairs timing only where setup is below 0 or
hold below the release ECO margin of 0.03 ns, with buffers and cells of the
same footprint, and then fills the rows again. The flow's final report and
GDS merge follow as for the main layout.


14.4 Verification
-----------------

The patched testbench checks LOAD_LATE in three runs of sign-off's list:
workload never allows it at full rate, registers starves staging in
mid-plane by holding frame memory reads and checks the bit set, kept by a
clearing write during the starvation and cleared after it, and sequencer
checks a row held by its block reset and a stall in the last pass. The
reference model allows the bit while one of the next eight rows that could be
requested has not returned from frame memory, and requires it while the load
bus waits inside an entry on such a row. A checker bound into the register
file checks, in ``make eco-bench`` only, that an event in the cycle of a
clearing write keeps the bit. Sign-off proves the ECO's netlist equal to the
patched synthesis and to the patched RTL, and holds placement, ports, pins,
outline, clock tree and the top metals of release 1.0 frozen.

15 The 135 MHz Grade
====================

15.1 Grade
----------

The 135 MHz grade runs fclk at 7.407 ns and lclk at 14.814 ns, so a plane of
6,144 lclk cycles loads in 91 us. Its function is that of release 1.1 and its
RTL is release 1.1's patched copy (``make eco-source``), implemented again from
synthesis to GDS. Its settings enter the Makefile and the flow through
variables whose defaults build release 1.0, so ``make`` still rebuilds the
layouts of releases 1.0 and 1.1 byte for byte. The grade's level is
bitplane_formatter_135, with its own design description (design_135.json),
sign-off configuration and flow folder. pclk, rclk, tclk, the modes, the
clock-tree targets of section 6, the hold budget of section 11, the layers
and the IR drop limit are unchanged.

15.2 Clocks and Bounds
----------------------

The grade's constraints are release 1.0's files, read with BITPLANE_GRADE
set to 135, and constraints/periods.tcl gives the values below. Setup
uncertainty is 3% of the period rounded up to the next picosecond, and a
bound that was one fclk period is one period rounded down to 0.1 ns.

=====================================  ===============  ===============
Quantity                               117.5 MHz (ns)   135 MHz (ns)
=====================================  ===============  ===============
fclk period                            8.510            7.407
lclk period                            17.020           14.814
fclk setup uncertainty                 0.256            0.223
lclk setup uncertainty                 0.511            0.445
crossing and scan data bound           8.500            7.400
Gray-pointer bound                     4.000            4.000
=====================================  ===============  ===============

The Gray-pointer bound keeps the bits of one pointer within less than the
shorter period of the two clocks, so that two successive values never
overlap at the synchronizer's first stage. That period is fclk's 7.407 ns,
and 4.0 ns leaves 3.4 ns of it. The chip's delays outside the block stay in
ns, so the port budgets of section 9.3 become those below.

==============  =====  ===================  ================================
Interface       Clock  External delay (ns)  Internal budget (ns)
==============  =====  ===================  ================================
pixel input     pclk   6.9                  15.384 - 0.462 - 6.9 = 8.0
memory port     fclk   4.3                  7.407 - 0.223 - 4.3 = 2.884
load bus        lclk   7.7                  14.814 - 0.445 - 7.7 = 6.669
register port   rclk   14.0                 40.000 - 1.200 - 14.0 = 24.8
==============  =====  ===================  ================================

15.3 SRAM Read
--------------

The bank read of section 9.1 sets the grade. Release 1.0 measured 6.80 ns from
A_CLK to A_DOUT of a 512x64 bank at slow with the late derate, and the
sequence table's read into entry_word is only 0.04 ns shorter. The budget
below shows that the read passes with equal clock arrival by a few
picoseconds only, so each capture group is clocked after its SRAM.

====================================================  ==========
Item                                                  ns
====================================================  ==========
fclk period                                           7.407
setup uncertainty                                     -0.223
512x64 clock to A_DOUT, slow, late derate             -6.800
capture setup, wire and unshared derate               -0.325
slack with equal arrival after derates                +0.059
====================================================  ==========

The banks cannot be clocked earlier, because the tree builder already puts
them up to 0.11 ns ahead of the register mean against the limit of 0.15 ns
in section 6. The delay therefore goes into the capture registers' branch,
behind the clock gate of each bank's capture group (section 2.5), and at the
leaves of entry_word, which has no gate of its own. The paths that start at
the delayed registers (plane select, beat assembly and the sequencer's entry
decode) are timed and repaired with the delay in.

The relation between a capture group and its SRAM is its credited lag: the
early clock arrival at the capture register of the worst read, less the late
arrival at the SRAM clock pin, plus the credit for the clock path that both
share, as sign-off times the read. The lag without that credit (the earliest
early arrival at the group less the late SRAM arrival) reads 0.06 to
0.08 ns less at slow for the banks and 0.13 to 0.15 ns less for the sequence
table, whose registers branch off near the root. The read's setup slack is
about 0.065 ns plus the credited lag, so each 0.01 ns of lag buys 0.01 ns of
slack and costs fclk's and tclk's skew about as much, since the capture
registers are the latest fclk sinks.

Each group is therefore aimed at a slack that the bank and sequence-table
reads keep, not at a lag. The kept slack covers the two things that stand
between the flow's aim and sign-off's figure:

==================================================================  ==========
Part of the kept read slack                                         ns
==================================================================  ==========
one trim step: the largest gap between successive delay             0.020
assignments near the aim (run 014)
the flow's estimate above sign-off's on the same read: 0.033 ns     0.045
in run 013, up to 0.043 ns in run 014, rounded up
kept read slack on the flow's extracted parasitics                  0.065,
                                                                    set to 0.07
==================================================================  ==========

With 0.07 ns kept, the credited lag comes out near zero (about 0.01 ns for
the banks) and sign-off keeps at least 0.07 - 0.045 = 0.025 ns on every read.
The clock report holds the credited lag to 0.12 ns at most and the read's
slack to zero or more at slow, and gives the lag both ways at every corner.

15.4 Clock Steps
----------------

The post-CTS hook of the grade adds delay buffers of about 0.06 to 0.09 ns
to each capture group until its read keeps 0.02 ns on placement parasitics
(BITPLANE_CTS_READ_SLACK), with no buffer where it keeps that already. A
step moves the whole group, and a step that would put the group's credited
lag past 0.11 ns (BITPLANE_CTS_LAG_MOST) is taken back, so that a read
short of its aim by less than a step keeps the lag that the clock report
holds to 0.12 ns on the same placement parasitics; the 0.01 ns between
the two covers the report's estimate, which reads up to 0.003 ns more lag
than the hook's. The aim lies below the kept slack, because routing moved
each read by -0.04 to +0.16 ns against that estimate. The ECO stage then times each read on
extracted parasitics and brings its group to the least delay whose read
keeps 0.07 ns (BITPLANE_READ_SLACK), either way: every assignment of the
sizes buf_1 to buf_16 to the group's delay cells and to the head of its own
subtree is timed, a stage is added when none reaches the kept slack, and one
is taken out when even the fastest exceeds it. Neighbouring assignments
differ by 0.003 to 0.02 ns. The sequence table has no subtree of its own, so
only its delay cells vary.

In shift mode tclk passes the four clock muxes, and the lclk, pclk and rclk
trees, shallower than fclk's, brought their sinks about 0.12 to 0.19 ns
before the fclk sinks at slow. The hook therefore delays the tclk leg into
each of those muxes (BITPLANE_TCLK_LEGS) by buffers of about 0.09 ns, until
the mean arrival at its registers under tclk is within half a buffer of
fclk's. The functional inputs of the muxes keep their paths, so the
fclk-lclk relation of the functional mode does not move; tclk's insertion
stays under its 3.5 ns limit.

The grade's lclk lead uses one buffer ahead of the fclk clock mux rather
than behind it, so that shift mode does not carry it, and the hook adds it
while lclk leads by less than 0.10 ns at the tree. A lead built from cells
scales with the corner: routed, it is about twice as large at slow as at
typ, and half as large at fast. A lead of about 0.1 ns at fast would be
about 0.45 ns at slow, past the 0.3 ns match of section 6. The grade's aim
is therefore stated per corner: lclk early at every corner, within 0.3 ns of
fclk, and about 0.1 ns early at typ, judged as 0.05 to 0.15 ns. The
hand-off's hold at fast is paid by the hold cells of its own 1% allotment
of section 11. At the tree, routing has still to add about 0.035 ns to the
lead at every corner, so there the lead is listed and not judged against
its aim. Runs 012 and 014 give the attempts behind these choices.

15.5 Drop-in
------------

The grade replaces release 1.1 without a change to the chip. The outline is
release 1.0's (section 7.1), every signal pin takes the layer, rectangle and
order of the release 1.1 DEF from flow/pins_release_1_1.txt, generated by
scripts/pin_placement.tcl, and is fixed before the pin placer runs. The macro
channel keeps release 1.0's 69 rows, so every SRAM stays in place, and the
power grid and keep-outs are those of release 1.0. Sign-off's frozen check
holds ports, pins, pin order and outline against the release 1.1 DEF.

15.6 Memory Controller
----------------------

The read drain after rst_core_n and the staging lead of 16 rows cover 256
fclk cycles, which is 2.18 us at 117.5 MHz and 1.90 us at 135 MHz. A
controller whose read latency is bounded in time must return every beat
within 1.90 us at this grade (interface specification, section 5.4).
Lengthening the drain would change the RTL and is outside the grade.

16 Release 1.3: Spare Cells
===========================

16.1 Level and Drop-in
----------------------

Release 1.3 is the 135 MHz grade laid out again with clusters of spare cells.
Releases 1.0 to 1.2 carry none, so a fix to them after tape-out would need new
base layers. With the spares, a later release can change the function or
repair timing in metal alone (section 16.9). The function, RTL, testbench,
constraints and pins are those of release 1.2.

The level is bitplane_formatter_135-spare, configured in
signoff/bitplane_formatter_135_spare.toml, which includes the grade's locked
limits file signoff/bitplane_formatter_135.limits.toml unchanged. The layout
is the flow variant spare in the grade's flow folder
(build/flow-bitplane_formatter_135, FLOW_VARIANT=spare). It copies the grade's
synthesized netlist and the results of the grade's floorplan stage (macro
places, power grid, cut rows and halos) as that stage left them, and starts
at placement with the grade's pin table (flow/pins_release_1_1.txt) and clock
steps (section 15.4). Release 1.2's variant (base) is not touched and still
rebuilds byte for byte.

As for the grade, sign-off's frozen check holds ports, pins, pin order and
outline against the release 1.1 DEF, so release 1.3 replaces release 1.1 or
1.2 in the chip without a change there. The release is built and checked by
the targets below.

==========================  =======================================================
Target                      Action
==========================  =======================================================
``make spare-layout``       the spare variant from placement to GDS
``make spare-check``        the spare check of section 16.8 on the routed database
``make spare-check-case``   the spare check on its kept bad input, which must fail
``make spare-signoff``      sign-off of the level, then the spare check, the
                            hand-off set and the project's checks on the layout
``make spare-picture``      the layout picture with the clusters marked
==========================  =======================================================

16.2 Cluster
------------

The mix of a cluster covers the fixes that this block is likeliest to need. A
new status or control bit takes the flop and a few gates. A changed term in a
decision of the sequencer, the bank arbiter or a FIFO takes the and-or cells
or the multiplexer, and a changed polarity takes an inverter. Hold and slew
fixes take the delay cell and the buffer. Every cell has a drive strength of 1
or 2, and the flop is the design's own scan flop. The contents of one cluster
and the fixes that each cell serves are listed below.

=====================  =====  ================  ==============================================
Cell                   Count  Cell width (um)   Serves
=====================  =====  ================  ==============================================
sg13g2_sdfrbpq_1       1      16.80             a new status or control bit
sg13g2_nand2_1         2      1.92              the logic of a new bit, a changed term
sg13g2_nor2_1          2      1.92              the logic of a new bit, a changed term
sg13g2_inv_1           2      1.44              a changed polarity
sg13g2_mux2_1          1      4.80              a changed choice in a decision
sg13g2_xor2_1          1      3.84              an equality or toggle term
sg13g2_a21oi_1         1      2.40              a changed and-or term
sg13g2_o21ai_1         1      2.40              a changed or-and term
sg13g2_buf_2           1      2.40              a slew fix or a split load
sg13g2_dlygate4sd3_1   1      4.32              a hold fix
sg13g2_tielo           3      1.92              ties of the spare inputs (section 16.5)
sg13g2_tiehi           1      1.92              ties of the spare inputs (section 16.5)
sg13g2_antennanp       2      1.44              antenna fixes of a reconnect (section 16.5)
=====================  =====  ================  ==============================================

A cluster holds 19 cells and 58.08 um of cell width, which at the row height
of 3.78 um is 219.5 um2. The cells stand in three rows of 20.64, 20.16 and
17.28 um, so a cluster takes 20.64 x 11.34 um. The flop, a tie low and the
tie high form the first row, the multiplexer, xor, delay cell, buffer and
and-or cells the second, and the nands, nors, inverters, the other two ties
and the diodes the third.

16.3 Grid and Reach
-------------------

Every standard-cell register must lie within 100 um (Manhattan, from its
centre to the centre of the cluster) of a cluster. A change at the memory
port, whose registers have 2.884 ns from their pins (section 15.2), then adds
two wires of at most about 100 um each. A spare on the far side of the upper
bank row would lie 250 to 350 um away, and its two wires would cost 0.5 to
0.7 ns of the 2.884 ns. The insertion aims at a reach of 95 um and keeps 5 um
for legalization. Both the insertion and the spare check count every cell
with a clock pin as a register, which takes in the flops, the lockup latches
and the clock gates.

The clusters stand on a staggered grid. Its rows are 95 um apart (the pitch),
clusters are 190 um apart along a row, and every other row is shifted by
95 um. This is a square grid turned by 45 degrees, whose farthest point lies
95 um (Manhattan) from a cluster, and it needs half the clusters of a square
grid of the same reach. A square grid of 100 um pitch gave 200 clusters and
43,900 um2 (6.3% of the cell area) in a first insertion.

Over the core of 1,976.16 x 1,398.60 um (section 7.1), centred, the grid has
15 rows of 10 points, 150 in all. The standard-cell region is what the cut
rows leave, namely the north band 100 um high (section 7.3), the two spines
with about 300 um of cells each, the channel with about 160 um of rows
between the bank halos (section 7.2) and the logic in the 620 um below the
lower bank row and its halo (section 7.4). Each grid point's cluster moves to
the nearest legal place within half a pitch, or is dropped where there is
none, which happens inside the macros and their halos. A place is legal when each of the
cluster's three rows lies within one cut row of the core and the cluster
touches no keep-out (section 16.4).

Clusters are then added at the register farthest from every cluster, until
every register lies within 95 um. The registers are taken at their
global-placement positions. A register that global placement left where no
cluster can stand, inside a halo, is passed over, because legalization moves
it out.

The clusters are inserted by flow/spares.tcl, which flow/place_spares.tcl
sources in the spare variant's hook after the first global placement
(POST_GLOBAL_PLACE_TCL). The hook stitches the chains first
(flow/scan_stitch.tcl), so the spare flops stay out of them, and the clusters
go in before the clock tree. Detailed placement then legalizes the clusters
with the other cells. Instances are named spare_NNN_ROLE, where NNN is the
cluster number, and the insertion writes the list of inserted spares
(spares.txt in the variant's results folder).

16.4 Keep-outs
--------------

No cluster stands on a macro, a macro halo or a channel mouth. The halos are
the hard placement blockages of 30 um that flow/macros.tcl puts around every
macro. A channel mouth is where a spine opens into the channel between the
bank rows, and the signals of the spine (section 7.3) turn into the channel
there. There is one mouth for each bank row. In x it spans from the east edge
of the spine's west bank plus one halo to the west edge of its east bank less
one halo, which is between the halo corners of the two banks. In y it reaches
one halo (30 um) to either side of the opening line, which lies one halo
beyond the bank row's edge on the channel side.

At insertion every keep-out is widened by 8 um, because detailed placement
moves the cells of a cluster by up to about two rows. With 4 um, a spare flop
slid 1.9 um into a mouth.

The soft blockages that the macro placer leaves over the north band keep
global placement out, but the rows under them hold the memory port's
registers, so clusters may stand there.

16.5 Ties and Diodes
--------------------

Every spare input is tied and every output is left open. Each cluster ties
its 27 inputs on four tie cells, and no tie drives more than 8 inputs, the
fanout limit of the kit's Liberty. Repair leaves the spares alone, so the
limit must hold as inserted. The loads of each tie are listed below by role
and pin.

=======  ============  ==================================================================  =====
Tie      Cell          Inputs                                                              Loads
=======  ============  ==================================================================  =====
tielo0   sg13g2_tielo  flop/D, flop/SCD, flop/SCE, mux2/A0, mux2/A1, mux2/S, xor2/A,       8
                       xor2/B
tielo1   sg13g2_tielo  a21oi/A1, a21oi/A2, a21oi/B1, o21ai/A1, o21ai/A2, o21ai/B1,         8
                       buf2/A, dlygate/A
tielo2   sg13g2_tielo  nand2_0/B, nand2_1/B, nor2_0/A, nor2_0/B, nor2_1/A, nor2_1/B,       8
                       inv_0/A, inv_1/A
tiehi    sg13g2_tiehi  flop/RESET_B, nand2_0/A, nand2_1/A                                  3
=======  ============  ==================================================================  =====

The tie nets are named spare_NNN_low0 to low2 and spare_NNN_high, apart
from their tie cells, because a netlist cannot give a net the name of an
instance. Every spare but the flop, and the four tie nets of each cluster,
are dont_touch, so repair, hold fixing and the ECO stage leave them as
inserted.
The flop is left free because a dont_touch flop would stop the tree builder.

The two sg13g2_antennanp diodes of a cluster have their pins left open until a
metal-only change connects them. A reconnect to a spare up to 100 um away can
break the kit's antenna rules at the spare's input gate, and a new diode cell
would change the base layers. The cluster's own diodes let the change repair
such a net in metal.

16.6 Spare Flop
---------------

The spare flop's CLK joins the net driven by u_clock_mux_fclk.mux/X, the root
of the ungated fclk tree, as an ordinary sink. The tree builder balances it
with the other fclk sinks, so a change that uses it gets a balanced clock at
every corner. In shift mode tclk passes the same clock mux and drives it as it
drives every flop. RESET_B is tied high (inactive), and D, SCD and SCE are
tied low. The 168 spare flops add as many sinks to the fclk tree.

The spare flops are the one exception to the rule of section 10 that the
chains run through every flop. They stay out of the six chains, whose lengths
remain those of release 1.2. The set-up of the scan shift simulation
(scripts/scan_shift.tcl, ``make scan-shift``) builds the chains from the
chain order and checks that every flop of the netlist is either in a chain or
a spare flop. It names the spare flops outside the chains and fails on any
other flop missing from them. Its kept bad input,
tests/cases/chain_check_unchained_flop.txt, takes one flop out of chain 2 and
must fail (``make chain-check-case``). The simulation then shifts through all
six chains. The floorplan check (``make floorplan-check``), which traces the
chains back from scan_out, names them too, and checks that their scan
enable is tied low. Its utilization target of 52% counts the cells without
the spares, and it gives the utilization with them beside it (53.9% after
global placement).

16.7 Flow Steps After Insertion
-------------------------------

Repair and hold fixing leave the spares alone, because the spares sit on no
timed path and every spare cell but the flop, and every tie net, is
dont_touch (section 16.5). Three other steps are kept from them:

- The post-tree step of flow/post_cts.tcl removes cells that drive nothing.
  It skips every spare_* cell, since a spare drives nothing by design.
- The hold report (scripts/hold_report.tcl) counts every delay cell as a hold
  cell, but no spare_* delay cell, whose output is open.
- Fill only takes the sites left free.

The count by type after routing must therefore equal the count inserted.

16.8 Spare Check
----------------

The project's spare check (scripts/spare_check.tcl, ``make spare-check``) reads
the routed database and the list written at insertion. ``make signoff`` runs
it after the level's sign-off. A failed item prints its own FAIL line and
fails the check. The items are listed below.

==============  ===============================================================
Item            Rule
==============  ===============================================================
count by type   every inserted spare is present with its master, and no other
                spare_* cell stands in the layout
ties            every spare input is driven by a tie of its own cluster, no tie
                drives more than 8 inputs, and no spare output drives anything
dont_touch      set on every spare but the flop
clock           each spare flop's clock traces back through buffers to
                u_clock_mux_fclk.mux with no clock gate on the way
reach           every standard-cell register within 100 um of a cluster
                (section 16.3)
area            spare area between 3.5% and 6.0% of the standard-cell area
keep-outs       no spare overlaps a macro, a halo or a channel mouth
==============  ===============================================================

The check judges the keep-outs without the margin of insertion. It also
writes the spare list of the hand-off set, which gives each spare's instance,
master, place, orientation and cluster. Its kept bad input,
tests/cases/spare_check_north_band.txt, takes out the north-band cluster
nearest the middle of the north edge, and the check must then fail on reach
(``make spare-check-case``).

Measured on the layout of the spare variant, the insertion and the check give
the figures below (run 018).

=====================================  ===================================
Quantity                               Layout
=====================================  ===================================
grid clusters                          110 (40 grid points dropped)
clusters added for the reach           58
clusters                               168
spare cells                            3,192
spare area                             36,883 um2
standard-cell area                     730,514 um2
spare share of the cell area           5.05%
farthest register from a cluster       98.6 um
mean distance of a register            54.6 um
=====================================  ===================================

The plan expected about 150 clusters and 32,000 um2, 4.5% of release 1.2's
692,649 um2 of cells. The difference is the clusters added along the halo
edges.

The check measures the reach as a Manhattan distance between centres, not as
routed wire, and it does not judge whether a given change fits the spares
near its logic. That is judged with the change itself (section 16.9).

16.9 Metal-Only Change
----------------------

A metal-only change keeps the base layers. Every cell, fill and tap stays in
its place, and Activ, GatPoly and Cont do not change. Metal1 to Metal5 and
their vias may change, and TopMetal1 and the power grid stay as they are. The
change belongs to a later release, and it is made by a script on the routed
database of release 1.3 in these steps:

1. incremental global route,
2. reconnect the spares,
3. destroy the wires of each touched net,
4. detailed route,
5. antenna check,
6. new GDS.

An antenna violation is fixed by a layer change near the gate or with the
cluster's spare diodes, because a new diode cell would change the base
layers. Sign-off's frozen check of the change holds base layers, ports, pins,
pin order and outline against the release 1.3 DEF.

A function change comes as a patch in eco/, as release 1.1's did (section
14.1). It must be written as gates that the spares nearest its logic can
implement. Hold and slew fixes use spare delay cells and buffers only. A
spare flop put into use is stitched by metal into its neighbours' chain,
between two fclk flops, so that its bit is scanned.

17 Release 1.4: Single-Pass Mode in Metal
=========================================

17.1 Level and Change
---------------------

Release 1.4 adds CONTROL[2] SINGLE_PASS to release 1.3 in Metal1 to Metal5
and their vias alone, using the spare cells of section 16. With the bit set,
each start of the sequencer runs one pass and stops. The function, the
register and the host rules are given in the interface document, sections
7.8 and 8.2. It is the first change made on the spares, and it shows that a
fix after tape-out needs new masks for Metal1 to Metal5 and their vias only.

The RTL change is eco/single_pass.patch, applied to the grade's source after
release 1.1's patch, and the reference model and testbench change by
eco/single_pass_bench.patch. The locked RTL and testbench are not touched.
The level is bitplane_formatter_135-metal, configured in
signoff/bitplane_formatter_135_metal.toml, which includes the grade's locked
limits file unchanged. Its frozen table holds base layers, ports, pins, pin
order, outline and the clock tree against the release 1.3 DEF, with
TopMetal1, TopMetal2 and their vias unchanged, and its goals allow no cell
added, removed or moved. Equivalence compares the final netlist with the
synthesized patched RTL (build/metal/synth).

The layout is the flow variant metal in the grade's flow folder. The script
flow/eco_single_pass.tcl reads release 1.3's routed database, reconnects the
spares and writes the filled database of the variant, and the flow's final
report and GDS merge then run on it as on the other layouts. The release is
built and checked by the targets below.

============================  =====================================================
Target                        Action
============================  =====================================================
``make metal-source``         the patched copy of the source in build/metal/source
``make metal-bench``          the patched testbench on the patched RTL
``make metal-synth``          the patched RTL with the grade's settings
``make metal-layout``         the change on release 1.3's routed database, to GDS
``make metal-own-checks``     the checks of section 17.7 with their bad inputs
``make metal-signoff``        sign-off of the level, the hand-off set and the
                              project's checks on the layout
``make metal-picture``        the layout picture with the used spares and routes
``make metal-drc-extra``      the deck's extra rules on the GDS, outside CI
============================  =====================================================

17.2 Logic
----------

The register single_pass is written and reset as VIDEO_ENABLE and
SEQUENCE_ENABLE are, and is read back as bit 2 of CONTROL. The term

    sequence_run = SEQUENCE_ENABLE & ~(single_pass & entry_end & row_valid)

is both the hold input of SEQUENCE_ENABLE and the enable that the sequencer
reads in place of the register. entry_end is the END bit of the entry being
loaded and row_valid is high while its rows are handed over, both registers
of the sequencer. Because the sequencer's decision at the last row of the END
entry and the register's next state come from the same net, no write can
slip between the clear and that decision. The loop from entry_end through
sequence_run to the sequencer's pass start is timed in one fclk cycle.

17.3 Mapping Study
------------------

The study was made on the routed database and netlist of release 1.3 before
any script changed the layout. The synthesized netlist already holds three of
the terms that the plan expected to build from spares: the hold select of the
CONTROL write, the written bit with the core reset, and the address select of
CONTROL. The nets for every term and their loads in release 1.3 are listed
below.

=================================  ==========================  =====  ==============================================
Term                               Net in release 1.3          Loads  Driver and use
=================================  ==========================  =====  ==============================================
CONTROL write, hold select         _18124_                     3      a21oi, 1 with no CONTROL write and no core
                                                                      reset, B2 of the next state of VIDEO_ENABLE
                                                                      and SEQUENCE_ENABLE
access_wdata[2] with core reset    _00905_                     2      nor2b of access_wdata[2] and the core reset
core reset                         net15022                    8      not used, since _00905_ carries it and the
                                                                      net has the full fanout
CONTROL address select             _00634_                     3      and2, also the read of bit 1
read value of bit 2                _00671_                     1      nand4 of the read terms, A1 of the a21o
                                                                      ahead of read_data[2]
SEQUENCE_ENABLE                    the register's output       6      hold input (a22oi B1), read of bit 1, scan
                                                                      data, 3 gates of the sequencer
entry_end                          u_sequencer.entry_end       5      register
row_valid                          u_sequencer.row_valid       3      register
=================================  ==========================  =====  ==============================================

The change takes 10 spare cells in two clusters, against the 16 to 18 cells
that the plan estimated before the netlist was read. The single_pass
register's next state is a single mux2 (A0 the written bit, A1 the register,
S the hold select), the read-back is an or of the read value with the
register at the CONTROL address select, built as two nand2 and an inverter,
and sequence_run is a nand2, two inverters and an a21oi. The cells and their
clusters are listed below.

=========  ==================  ==========  ============================================
Cluster    Place (um)          Cells       Use
=========  ==================  ==========  ============================================
spare_009  1058, 153           flop        single_pass, in scan chain 4
                               mux2        next state of single_pass
                               nand2 x2    read-back of bit 2
                               inv         read value inverted
spare_038  1343, 437           nand2       entry_end and row_valid
                               inv x2      of that term, and of SEQUENCE_ENABLE
                               a21oi       sequence_run
                               buf_2       sequence_run to the hold input
=========  ==================  ==========  ============================================

spare_009 lies 33.6 um from the centre of the CONTROL logic that it joins and
spare_038 66.4 um from the centre of the sequencer's loads of the register.
register_file and the sequencer's fetch logic are about 500 um apart, so
three nets cross between them: SEQUENCE_ENABLE (527 um routed, as long as in
release 1.3), the single_pass register output (599 um) and sequence_run
towards the hold input (521 um). The last is driven by the cluster's buf_2,
which keeps the a21oi to four short loads. No net of the change drives more
than 7 loads, so no old load had to move behind a buffer. Before the change
the new paths were expected from release 1.3's paths that they join (run
019): 3.3 to 4.3 ns of setup slack at the slow corner, less about 0.8 ns for
three gates and 500 um of wire, and 0.26 to 0.36 ns of hold slack at the
fast corner.

Scan chain 4 holds 1,160 flops and the other five 1,161, and it runs through
register_file beside spare_009. The single_pass flop goes between
u_register_file.acknowledge and u_register_file.active (positions 518 and
519 of chain 4), two fclk flops 42.4 um of scan wire apart, so all six chains
hold 1,161 flops. Its SCE joins the scan enable net of read_data[2] (7 loads
after the change) and its RESET_B stays tied high.

17.4 Change Script
------------------

flow/eco_single_pass.tcl finds every object by query from the register names
of the RTL and the structure of their next-state logic, and stops with an
error where the netlist does not have the expected form. It takes these
steps:

1. record every cell with its master, place and orientation, and start an
   incremental global route,
2. find the nets of section 17.3 and the nearest clusters with the cells
   needed,
3. lift dont_touch on each used spare and on the ties it leaves, reconnect
   it, and set dont_touch again on the used gates,
4. stitch the flop into chain 4 between the nearest pair of consecutive fclk
   flops, and take the nearest scan enable net with a free load,
5. check that no touched net drives more than 8 loads,
6. destroy the wires of every touched net, end the incremental global route
   and route in detail,
7. check antennas, and connect a spare diode of the nearest cluster to each
   violating net and route it again (two rounds at most),
8. check that no cell was added, removed, moved, turned or resized, and
   write the chain order, the list of used spares and the list of nets
   routed again.

17.5 Routes, Antennas and Masks
-------------------------------

The script routed 25 nets again, and the router jogged one Metal2 segment of
a neighbour (net15022, the core reset) over 3 um to clear a spacing
violation that its first pass had left, so the DEF differs in 26 nets, the
count that sign-off gives. The detailed route ended with no violation. The
antenna check found no violation, so no spare diode was used. The changed-mask
list of the hand-off compares the GDS of release 1.4 with that of release 1.3
layer by layer and is summarized below (run 019).

======================================  =============  ===================
Layers                                  State          Shapes (out / in)
======================================  =============  ===================
Metal1, Via1                            changed        5 / 15 each
Metal2                                  changed        113 / 160
Via2                                    changed        47 / 63
Metal3                                  changed        103 / 164
Via3                                    changed        12 / 28
Metal4                                  changed        30 / 77
Via4                                    changed        8 / 18
Metal5                                  changed        16 / 31
Activ, GatPoly, Cont, implants, NWell   unchanged
TopVia1, TopMetal1, TopVia2, TopMetal2  unchanged
======================================  =============  ===================

17.6 Timing
-----------

Every target of the grade holds at every corner in both modes. The margins
of release 1.3 are kept: setup +0.072 ns at the slow corner, shift hold
+0.051 ns and functional hold +0.083 ns at the fast corner, the same paths as
before. The new paths are listed below with the release 1.3 paths that they
join, from the worst-path report with named sets on the routed layouts
(run 019).

=====================================  ===============  ===============  ==============  ==============
Paths                                  Setup 1.3 (ns)   Setup 1.4 (ns)   Hold 1.3 (ns)   Hold 1.4 (ns)
=====================================  ===============  ===============  ==============  ==============
from SEQUENCE_ENABLE                   3.790            3.478            0.360           0.462
from entry_end (pass decision)         4.301            3.381            0.313           0.333
from row_valid                         3.435            3.352            0.265           0.289
to SEQUENCE_ENABLE (hold input)        3.346            3.146            0.360           0.438
to read_data                           2.275            2.275            0.248           0.248
from single_pass                       (none)           3.276            (none)          0.368
to single_pass                         (none)           3.282            (none)          0.368
=====================================  ===============  ===============  ==============  ==============

The pass decision from entry_end lost 0.92 ns through four more stages and
the long leg of the single_pass register, which stays well inside the
expected range. No hold or slew repair was needed, so no spare delay cell was
used. The clock tree is release 1.3's: the spare flop was already a sink of
the ungated fclk tree, and the insertion, skew and lclk lead figures are
those of release 1.3.

17.7 Checks
-----------

The project's checks follow the change, and each changed check was seen to
fail on a kept bad input. They are listed below.

=====================  ==============================================  ===========================================
Check                  Rule for release 1.4                             Kept bad input
=====================  ==============================================  ===========================================
spare check            used spares listed apart with their role, each  tests/cases/spare_check_tied_used.txt
                       connected; every unused spare held as in
                       section 16.8
floorplan check        chain balance with the stitched flop (spread     tests/cases/check_floorplan_spare_in_chain.txt
                       at most one), an unused spare flop in a chain
                       fails
chain check            the used flop may stand in a chain, an unused    tests/cases/chain_check_spare_in_chain.txt
                       one may not
scan shift             six chains of 1,161 flops shifted on the final   tests/cases/scan_shift_misordered.txt,
                       netlist                                          scan_shift_swapped_inputs.txt
mask list              only Metal1 to Metal5 and Via1 to Via4 differ    tests/cases/mask_list_activ_box.txt,
                       from release 1.3                                 mask_list_moved_cell.txt
=====================  ==============================================  ===========================================

The floorplan check now also runs on a routed database. Repair had put an
inverter pair on scan_mode, so it traces the scan-out gating and the scan
enable back through buffers and inverter pairs to their ports.

18 Release 1.5: Power Recovery
==============================

18.1 Level and Source
---------------------

Release 1.5 is release 1.4's function laid out again at 135 MHz with less
power. It keeps the pins, outline, supply straps, timing targets and spare
cells of releases 1.3 and 1.4, so it replaces release 1.4 in the chip, and
nothing seen at the ports or registers changes (interface document, section
9). The bar is 43.6 mW at the typical corner on the testbench's workload, 8%
below release 1.4's 47.4 mW.

The RTL is the grade's source with the patches of releases 1.1 and 1.4 and
eco/power.patch on top, applied without fuzz in build/power/source. The
testbench is the locked one with the release 1.4 bench patch, unchanged, so
the power is measured on release 1.4's workload. SINGLE_PASS is ordinary RTL
here, so its flop is a chain flop and every spare cluster is unused again.

The level is bitplane_formatter_135-power, configured in
signoff/bitplane_formatter_135_power.toml. It includes the grade's locked
limits unchanged and adds the goal power_mw at most 43.6. Its frozen table
holds ports, pins, pin order and outline against the release 1.1 DEF, as for
the grade, and equivalence compares the final netlist with its own
synthesized patched RTL (build/power/synth). The layout is the flow variant
power in the grade's flow folder. It starts from its own synthesis, since
the floorplan stage swaps the scan flops of that netlist, and the frozen
outline, macro places and grid of the grade come out as before. The release
is built and checked by the targets below.

============================  =====================================================
Target                        Action
============================  =====================================================
``make power-source``         the patched copy of the source in build/power/source
``make power-bench``          the release 1.4 testbench on the release 1.5 RTL
``make power-proof``          the enable proof of section 18.6
``make power-proof-case``     the proof on its kept bad input
``make power-synth``          the patched RTL with the grade's settings
``make power-layout``         the layout, to GDS
``make power-signoff``        sign-off of the level, the hand-off set, the power
                              report and the project's checks on the layout
``make power-report``         the power by unit and by cause (section 18.2)
``make power-picture``        the layout picture with the clock gates marked
``make power-drc-extra``      the deck's extra rules on the GDS, outside CI
============================  =====================================================

18.2 Power of Release 1.4
-------------------------

Before any change, sign-off's power figures of release 1.4 (run 020) and its
table of every instance were summed by scripts/power_breakdown.py, a report
of the project's own that judges nothing. It reads the level's sign-off
folder and the final netlist, traces each clock from its clock mux through
the tree and the clock gates, and finds the load enable of each ungated flop
as the select of the mux or AOI term that feeds its output back. It stops
on a line it cannot parse, a missing file or a total that differs from
sign-off's power_mw by more than 0.01 mW, and its kept bad input is
tests/cases/power_breakdown_unparsed.tsv. The sums by unit are given below.
The clock network holds the tree buffers, clock muxes and clock gates.

======================  =========  ======  ======  ======  ======
Unit                    Clock net  Flops   Logic   SRAM    Total
                        (mW)       (mW)    (mW)    (mW)    (mW)
======================  =========  ======  ======  ======  ======
u_bank_arbiter          0.018      2.648   0.783   13.386  16.837
clock tree              9.737      .       .       .       9.738
u_memory_port           .          4.537   0.226   .       4.764
u_load_formatter        0.025      2.357   0.438   .       2.821
u_sequencer             .          2.635   0.038   0.044   2.718
u_pixel_fifo            .          2.475   0.162   .       2.638
u_corner_turn           0.024      2.236   0.357   .       2.620
u_degamma               .          0.622   0.069   1.359   2.050
u_dither                .          1.262   0.062   .       1.325
spare cells             .          0.976   0.001   .       0.977
u_register_file         .          0.829   0.005   .       0.835
others                  .          0.076   0.036   .       0.116
total                   9.805      20.652  2.177   14.790  47.439
======================  =========  ======  ======  ======  ======

Of the 20.65 mW in flops, about 17.1 mW is their clock pins, and of the
14.79 mW in SRAMs, about 13.9 mW is their clock. Leakage is 0.015 mW. A
flop's clock pin was taken as 21.5 fJ a clock edge, measured on the 168
spare flops whose D is tied and Q idle (5.8 uW at 135 MHz). The kit's
Typical Liberty gives 10.7 fJ for its functional states, so the clock pins
cost about twice what the Liberty tables alone suggest. The SRAM clock share
comes from the macro Liberty's state-dependent clock energies. The clock
network of each clock is given below.

=====  ==========  ========  ======  ========  =========  ========  =======
Clock  Tree cells  Tree      Gates   Flops     Flop pins  SRAM clk  Total
                   (mW)              on clock  (mW)       (mW)      (mW)
=====  ==========  ========  ======  ========  =========  ========  =======
fclk   975         8.155     20      5,944     14.560     13.937    36.722
lclk   40          0.288     1       147       0.281      .         0.573
pclk   137         1.222     0       911       2.125      .         3.347
rclk   28          0.072     0       131       0.134      .         0.207
=====  ==========  ========  ======  ========  =========  ========  =======

Each SRAM's enable duty is the static probability of A_MEN, which changes
only at fclk edges and so equals the share of cycles with the macro enabled.
Each bank takes 3.31 to 3.38 mW at a duty of 0.368 (writes 0.192 of those
cycles), each degamma table 0.45 mW at 0.218, and the sequence table
0.044 mW at about 0. The enables are set only by a granted request, a looked
up pixel or a read entry, so none is left to cut (finding P1).

The 21 clock gates of release 1.4 had enable duties of 0.003 (the eight
plane-column gates of 256 flops each) to 0.65 (the lclk output gate), and
each drew 2.1 to 6.5 uW. A gate costs about 2.0 uW plus 11.3 uW times its
duty at fclk, from a line fitted to these.

The ungated groups of more than about 30 flops are listed below. The use
duty is the share of cycles in which the value is read, worked out from the
RTL.

==============================  =====  =====  ======  =====  =====
Register                        Clock  Flops  Power   Load   Use
                                              (mW)    duty   duty
==============================  =====  =====  ======  =====  =====
u_pixel_fifo.entries            pclk   832    1.921   0.014  0.014
u_bank_arbiter.bank_write_data  fclk   251    1.625   1      0.192
u_sequencer.block_timer         fclk   252    1.172   0.071  1
spare flops                     fclk   168    0.976   0      0
u_memory_port slices (5)        fclk   640    3.941   0.98   0.98
u_degamma.captured_word         fclk   41     0.254   1      0.218
u_dither.product                fclk   44     0.250   1      0.44
u_bank_arbiter.bank_address     fclk   36     0.240   1      0.368
u_dither.operand                fclk   36     0.210   1      0.44
u_register_file.read_data       fclk   32     0.189   0.000  0.000
u_sequencer.memory_write_data   fclk   32     0.177   0.000  0.000
u_sequencer.entry_word          fclk   32     0.173   1      0.000
==============================  =====  =====  ======  =====  =====

The memory port's slices load whenever they are empty and the reset
scheduler's five flops every cycle, so neither has anything to gate
(finding P2). The dither's operand and product registers follow its pixel
pipeline at a duty of 0.44 and are left as they are. The spare cells take
1.104 mW, the flops 0.976 mW and the ten tree cells that serve spare flops
alone 0.127 mW.

18.3 Measures
-------------

The measures below follow from section 18.2, ranked by their saving net of
the new gates' own power, as expected before the layout. The area is that of
the gates, 30.84 um2 each.

==========================================  =====  =====  ======  ========  ====================================
Measure                                     Flops  Gates  Net     Area      Cost in timing
                                                          (mW)    (um2)
==========================================  =====  =====  ======  ========  ====================================
pixel FIFO entries, per group of 4 entries  832    8      1.68    247       one stage on each pclk branch
sequencer block timers and held registers   455    7      1.88    216       enable settles before the edge
macro-pin registers held while unused       372    7      1.70    216       later launch into the SRAM pins,
                                                                            easier hold there
spare flops behind spare clock gates        166    53     0.66    1,635     none on timed paths
register file and pixel FIFO read side      247    10     0.82    308       one stage on each branch
downsizing after the last setup repair      .      .      small   negative  paths kept at the floor of section 18.8
==========================================  =====  =====  ======  ========  ====================================

Every measure saves more than it costs, so all are made. Their sum, about
6.7 mW before the tree below the gates is counted, is well beyond the 3.8 mW
needed. The SRAM enables are left as they are (finding P1), and the memory
port and the reset scheduler keep their registers (finding P2).

18.4 Clock Gates
----------------

Every new gate is a clock_gate wrapper around sg13g2_slgcp_1 with scan_en on
its test enable, so every gated register still shifts. Its enable is exactly
the load condition of the registers behind it in release 1.4, a synchronous
reset included (enable = reset or load). Where several registers share a
gate, each keeps its own condition inside, so that it loads exactly when it
did. Register names, widths and reset values are those of release 1.4. The
gates are listed below.

================================================  ======  =====  ====================================================
Gate                                              Clock   Flops  Enable
================================================  ======  =====  ====================================================
u_pixel_fifo.g_entry[0..7].u_entry_gate           pclk    104    write_enable and write_pointer[4:2] = group
u_pixel_fifo.u_position_gate                      pclk    21     accept
u_pixel_fifo.u_read_gate                          fclk    26     not empty
u_pixel_fifo.u_read_pointer_gate                  fclk    12     read_reset or not empty
u_register_file.u_hold_gate                       rclk    45     start
u_register_file.u_reply_gate                      rclk    32     reg_reset or reply
u_register_file.u_access_gate                     fclk    45     start_access
u_register_file.u_planes_gate                     fclk    9      core_reset or a write of PLANES
u_register_file.u_sequence_start_gate             fclk    9      core_reset or a write of SEQUENCE_START
u_register_file.u_frame_count_gate                fclk    16     core_reset or frame_done
u_register_file.u_read_gate                       fclk    32     finish and not access_write
u_sequencer.u_timer_gate                          fclk    256    reset, row_tick or reset_issue
u_sequencer.u_send_gate                           fclk    69     reset or send_accepted
u_sequencer.u_memory_input_gate                   fclk    41     entry_read or register_access
u_sequencer.u_block_gate                          fclk    32     reset, a block's first send, completion or issue
u_sequencer.u_decode_gate                         fclk    32     entry_read_pipe[2] or a row taken
u_sequencer.u_pass_gate                           fclk    15     reset, sequence_begin or entry_finished
u_sequencer.u_sent_gate                           fclk    10     reset or row_sent
u_sequencer.u_entry_word_gate                     fclk    32     held: entry_read_pipe[1] or register_pipe[1]
u_bank_arbiter.g_write_data[0..3].u_write_data    fclk    64     held: a staging write or a corner-turn write of
_gate                                                            the bank requested
u_bank_arbiter.u_address_gate                     fclk    36     held: any bank request
u_degamma.u_capture_gate                          fclk    48     held: read_valid or read_access
================================================  ======  =====  ====================================================

The pixel FIFO gates serve four entries each. One gate for each entry saves
about 0.05 mW more, but its 32 gates made the testbench's runs take 39.5 s
in place of 26.4 s at 8.51 ns, against sign-off's aim of 40 s for all runs
together. The bank enables are taken from the requests before arbitration,
so that they stay shallow. The address gate is shared by the four banks,
because release 1.4's netlist merges address bits that are equal in every
bank and separate gates would keep them apart.

18.5 Held Macro-Pin Registers
-----------------------------

Four groups marked held above feed macro pins or take read data, and loaded
every cycle in release 1.4. They now hold in cycles in which the macro is not
enabled or the value is not used, so their value differs in idle cycles.
Each keeps beside it, in simulation only (outside SYNTHESIS), a copy of
release 1.4's always-loading register, and an assertion that the two agree
in every cycle in which the value is used. Synthesis drops the copies, which
drive nothing else. The assertions are listed below.

=====================================  =============================================  ====================================
Assertion                              Used when                                      Register and copy
=====================================  =============================================  ====================================
g_held[bank].bank_address_held         bank_enable[bank]                              bank_address, reference_address
g_held[bank].bank_write_data_held      bank_enable[bank] and bank_write[bank]         bank_write_data, reference_write_data
captured_word_held                     linear_valid or table_done                     captured_word, reference_word
entry_word_held                        entry_read_pipe[2] or register_pipe[2]         entry_word, reference_entry_word
=====================================  =============================================  ====================================

The testbench runs them through the whole workload. A deliberate fault that
cut the write-data enable to the staging writes alone made
bank_write_data_held fail in the workload run (at 405,370 ns, bank 1).

18.6 Enable Proof
-----------------

The equivalence checker shows the release 1.5 RTL equal to release 1.4's,
register by register, with each clock gate standing for the enable of its
flops and scan_en held at 0 (tools/power_proof.mk). With scan_en free, an
open test enable loads where release 1.4 holds, and the proof fails
(finding P5). scan_mode stays free: it selects tclk and holds the
synchronized resets inactive alike in both designs. The held registers of
section 18.5 cannot be covered by such a proof, so the candidate is read
with POWER_PROOF defined, under which their gates' enables are tied high.
Only the verdict "equivalent" passes. The kept bad input,
tests/cases/power_proof_dropped_term.sed, drops write_enable from the FIFO
entry gates, and the proof must end in "not equivalent", not in an
undecided result. A dropped term in the sequencer's timer gate ended
undecided, since the first difference lies too deep, which is why the kept
case is the FIFO's.

18.7 Spare Clock Gates
----------------------

For release 1.5 the spare flops hang on spare clock gates, which reverses
the rule of section 16.6 that they are ungated fclk sinks. With
BITPLANE_SPARE_GATES set, the insertion groups nearby clusters and gives each
group one sg13g2_slgcp_1 (spare_gate_NN) on the fclk clock net behind
u_clock_mux_fclk.mux, with GATE and SCE tied low by a tie cell of its own
(spare_gate_NN_tielo). A group holds at most eight clusters within 151.2 um
(40 rows) of its gate, which stands at the median of its flops, and must
save more in flop clock pins (5.8 uW each) than its gated wire would draw if
it ran (0.028 uW a micron). The largest group is taken first. The tree
builder balances the branch below each gate since the build, so a later
change finds it ready.

A metal change that uses a spare flop must also tie its group's GATE high
in Metal1, from the tie-high of a cluster of the group, and leave SCE low,
and the spare list names the group of every cluster. In shift mode tclk
reaches a spare flop only when its group is enabled. This is an exception
beside that of section 16.6: the spare flops stay out of the chains, so no
scan bit is lost. The cluster mix, reach and area are release 1.3's, and the
gates are counted apart.

In release 1.5 detailed placement and the legalization after the tree moved
the farthest register by 5.2 um after the insertion (94.9 to 100.1 um), more
than the 5 um that section 16.3 keeps. Inserting for a reach of 92 um
instead took 227 clusters (7.3% of the cell area), because the grid's own
farthest points lie at 95 um. With BITPLANE_SPARE_PULL = 90 the insertion
therefore moves every register that lies beyond 90 um from all clusters
toward its nearest cluster until it lies at 90 um, before detailed
placement. In the release layout this moved 360 registers by at most
4.9 um, and the farthest register ends at 99.1 um, the clock gate of the
FIFO's position register (u_pixel_fifo.u_position_gate.gate).

The spare check (section 16.8) changes with them when SPARE_GATED is set.
Its clock item traces each spare flop through buffers to exactly one spare
gate, the one listed for its cluster, and from the gate to the fclk mux with
no other gate on the way, and fails on a spare flop behind a functional gate
or behind none. A new gates item counts the gates and their ties apart from
the cluster mix, and the ties item checks that GATE and SCE come low from
the gate's own tie. Its kept bad input,
tests/cases/spare_check_functional_gate.txt, moves one spare flop to the
output of u_corner_turn's pending gate and another to the fclk mux, and the
check must fail on both (``make spare-check-gate-case``). Releases 1.3 and
1.4 keep their check.

18.8 Power Recovery
-------------------

After the last setup repair of the tree stage and before routing,
repair_timing gives cells on paths with slack to spare a smaller size, while
every path keeps BITPLANE_POWER_FLOOR of setup slack at slow on placement
parasitics. The floor comes from release 1.3's layout, measured by
scripts/slack_shift.tcl on every endpoint at slow in the functional mode:
of the 448 endpoints with less than 1 ns of slack after the tree, the worst
lost 0.138 ns to routing, extraction and the ECO stage (the 99th percentile
0.039 ns). The larger losses, up to 1.56 ns, fell on paths with more than
2 ns, where hold cells went in, and hold repair adds cells only where setup
slack allows. The floor is therefore 0.20 ns, the worst loss with 0.06 ns
more.

Two steps of the tree stage differ from the grade's in the power variant.
The capture groups are delayed until each bank and sequence-table read keeps
0.07 ns at the tree, not 0.02 ns, because the repairs after the capture
delays and the estimate against the check's extraction took up to 0.056 ns
from a read before routing, and the check of the tree then found the read
of bank 3 at -0.032 ns. The ECO stage still brings each group to the kept
read slack on extracted parasitics. The spare cells other than the gates
are held firm while the tree stage's hook legalizes the capture delays and
hold cells, which had pushed two spare cells into a channel mouth.

18.9 Results
------------

The power of the release 1.5 layout with the frame buffer mend, from its
whole sign-off (run 026), is given below by sign-off's groups beside
release 1.4's (run 020).

=====================  ===========  ===========  ===========
Group (typ, workload)  Release 1.4  Release 1.5  Change
                       (mW)         (mW)         (mW)
=====================  ===========  ===========  ===========
clock                  9.806        6.478        -3.328
sequential             20.657       13.802       -6.855
combinational          2.184        2.083        -0.101
macro                  14.792       14.535       -0.257
leakage                0.015        0.015        0.000
total                  47.439       36.897       -10.542
=====================  ===========  ===========  ===========

The bar of 43.6 mW is met with 6.7 mW to spare, and the power is 22.2%
below release 1.4's. The sum by unit, from the power report on both
sign-offs (the clock-pin energy of release 1.4's spare flops given for
release 1.5, whose spare flops see no clock), is given below.

======================  ===========  ===========  ===========
Unit                    Release 1.4  Release 1.5  Change
                        (mW)         (mW)         (mW)
======================  ===========  ===========  ===========
u_bank_arbiter          16.837       15.404       -1.433
clock tree              9.738        6.334        -3.404
u_memory_port           4.764        4.752        -0.012
u_load_formatter        2.821        2.790        -0.031
u_sequencer             2.718        0.486        -2.232
u_pixel_fifo            2.638        0.920        -1.718
u_corner_turn           2.620        2.598        -0.022
u_degamma               2.050        1.893        -0.157
u_dither                1.325        1.330        +0.005
spare cells             0.977        0.115        -0.862
u_register_file         0.835        0.160        -0.675
others                  0.117        0.115        -0.002
total                   47.439       36.897       -10.542
======================  ===========  ===========  ===========

The tree's share fell most, by 3.4 mW, since the branches below the gates
and the spare gates stand still in most cycles. The fclk tree keeps 1,261
cells against 975, many of them small ones below the new gates, and draws
5.76 mW against 8.16 mW. The SRAMs' own clock is unchanged (13.94 mW), and
the 0.26 mW less in macros comes from the held address and write-data
pins. The share of the downsizing was not measured apart on this layout.

Timing against release 1.4 is given below. Every target of the grade holds
at every corner in both modes.

=====================================  ================  ================
Figure                                 Release 1.4       Release 1.5
=====================================  ================  ================
setup, func, slow / typ / fast (ns)    +0.072 / +1.418   +0.089 / +1.507
                                       / +1.972          / +2.002
setup, shift, slow (ns)                +3.198            +3.179
hold, func, slow / typ / fast (ns)     +0.228 / +0.135   +0.207 / +0.130
                                       / +0.083          / +0.077
hold, shift, slow / typ / fast (ns)    +0.187 / +0.114   +0.273 / +0.163
                                       / +0.051          / +0.081
fclk insertion, slow (ns)              1.951             1.883
fclk skew, early to late, slow (ns)    0.385             0.407
lclk lead, slow / typ / fast (ns)      0.214 / 0.120     0.140 / 0.088
                                       / 0.066           / 0.066
SRAM clock lead, slow (ns)             0.084             0.092
hold cells (share of cell area)        1.755%            1.486%
spare reach, spare area                98.6 um, 5.05%    99.1 um, 5.01%
=====================================  ================  ================

The fclk skew rose by 0.022 ns, above release 1.4's 0.385 ns though within
sign-off's 0.6 ns. The gated branches deepen the fclk tree, and the tree
builder placed the bank capture groups before their SRAM clocks, where
release 1.3's tree placed them up to 0.16 ns after. The tree step therefore
delays the capture groups of banks 0 to 2 and of the sequence table by a
step of buffers to keep the read, and those groups set the latest arrival.
A tighter skew bound for the tree builder (0.08 ns) gave 0.496 ns on the
layout of run 021 and was dropped. The skew figure stays open. The bank
reads keep +0.089 ns at slow, from the read aim of section 18.8.
Functional hold at fast lost 0.006 ns against release 1.4 and keeps
+0.077 ns, above the ECO's margin of 0.03 ns.

Bank 3's capture group carries no delay. Its read kept 0.070 ns at the
tree, less than half a picosecond short of the aim, and a step would have
put the group 0.140 ns after its SRAM clock, past the tree stage's bound
of 0.11 ns (section 15.4), so the step was taken back. The clock report
finds the group 0.008 ns before its SRAM clock at slow at the tree
(credited) and 0.008 ns after it on the routed layout, where sign-off
times its read at +0.089 ns, the block's worst setup slack.

18.10 Checks
------------

The project's checks ran on release 1.5 as on release 1.3, and each changed
check was seen to fail on a kept bad input. They are listed below.

====================  ==============================================  ==============================================
Check                 Rule for release 1.5                            Kept bad input
====================  ==============================================  ==============================================
spare check           each spare flop behind exactly one spare gate   tests/cases/spare_check_functional_gate.txt
                      with both enables tied low, traced on to the
                      fclk mux, gates counted apart
enable proof          release 1.5 RTL equal to release 1.4's with     tests/cases/power_proof_dropped_term.sed,
                      the gates as enables and scan_en at 0           power_proof_group_select.sed
power report          sums sign-off's tables, stops on an unparsed    tests/cases/power_breakdown_unparsed.tsv
                      line or a total that differs
clock report          spare flops behind spare gates counted as held  tests/cases/clock_report_gated_functional.mk,
                      off, any other unclocked register fails; at     cts_clock_report_functional_branch.mk
                      the tree, constant spare branches without
                      parasitics let pass, any other driver fails
placed check          spare flops whose clock a spare gate drives     tests/cases/check_placed_gated_functional.sdc
                      left out of the unclocked count, any other
                      unclocked register fails
frame_stall           no newest complete buffer being written, a      release 1.5 without eco/frame_buffer.patch
                      frame held at the next frame start abandoned    (``make power-bench-frame-case``)
====================  ==============================================  ==============================================

Two mutants of sign-off's selection survived the testbench in the gated
logic. Mutant 93 lets the gate of the last FIFO group open on any write, so
a write also fills the entry of the same place in that group. The FIFO
never holds four entries at the block's clock ratio, since fclk reads twice
as fast as pclk writes, so no run of the testbench can show it. The
enable proof is the better test for it: the mutant's form in the RTL,
tests/cases/power_proof_group_select.sed, makes it end in "not equivalent"
(``make power-proof-mutants``, in CI).

Mutant 95 inverts the output of bit 1 of the sequencer's sent_block, a
register behind a new gate, and every reader sees the inverted bit, the
register's own hold path included. With scan_en at 0 the gate clocks the
register only at reset and on row_sent, so the bit flips on each of a
block's 47 rows before its last and is right again when the block's last row
reads it, which is the only time the design reads it. Sign-off's bench runs
leave the RTL assertions out, and a signature of the load bus, the reset
commands and the memory requests came out the same with and without the
mutant in each of its twelve runs (record 025). The sequencer's assertion
that no row completes ahead of its request reads sent_block at a block's
first row, where the bit is wrong. It is the better test: with the mutant's
form in the RTL (tests/cases/sent_block_output_inverted.patch), it stops the
scheduler run at the first row (``make power-bench-mutant-case``, in make
signoff). Sign-off still counts the mutant as a survivor. A near form that
inverts the bit's next state (tests/cases/power_proof_sent_block.sed) marks
the wrong block as loaded, and the bench's model and the sequencer's
assertions fail on it, while the enable proof ended undecided on it,
register by register and from reset (``make power-proof-sent-block``, not in
CI).

The other four survivors, in the reset scheduler, the corner turn and the
dither, are those of release 1.4.

The view check failed on the views of run 022's layout: the models read
the hold requirement of mem_wr_ready 23.3, 14.2 and 11.1 ps looser at slow,
typ and fast than flat timing, beyond its 10 ps. It passes on the layout
of run 026, whose worst input hold arc differs by 8.0 ps at slow and
mem_wr_ready's by less than 1 ps. The cause of the earlier miss was not
found.

The clock report and the corner sessions of the checks let the constant
branches below the spare gates pass, and count the spare flops behind them
apart. Each allowance fails on a kept bad input of its own on release 1.5's
layout: held off in functional mode, the corner turn's pending gate leaves
192 flops that the clock report counts as unclocked, not as held
(``make clock-report-gated-case``), and with the placement estimate of that
gate's output net left out, the tree's clock report stops on the one driver
without parasitics (``make cts-clock-report-branch-case``).
