..  ---------------------------------------------------------------------------
..  interface.rst
..  Ports, registers and behaviour seen from outside
..  ---------------------------------------------------------------------------

============================================
Bit-Plane Formatter: Interface Specification
============================================

1 Overview
==========

The bit-plane formatter takes RGB video at the pixel clock, maps every color
through a degamma table to 12-bit linear light, dithers each color to at most
eight binary-weighted bit-planes and writes the planes to frame memory as
1,024-bit mirror rows. A sequencer reads a sequence table, fetches plane rows
back from frame memory and loads them into a 1024 x 768 micromirror array over
the load bus, 48 rows per reset block, and issues a block reset when a block
has been loaded and its previous plane has been shown for its duration.

Everything in this document can be observed at the ports. Internal structure
is described in the design specification.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has five clock inputs, listed in the table below.

========  ============  ==========================================================
Clock     Period (ns)   Use
========  ============  ==========================================================
fclk      8.510         core, memory port, SRAMs
lclk      17.020        load bus; fclk divided by two, rising edges aligned
pclk      15.384        pixel input, asynchronous to every other clock
rclk      40.000        register port, asynchronous to every other clock
tclk      50.000        scan shift only
========  ============  ==========================================================

Every lclk rising edge coincides with an fclk rising edge. pclk and rclk may
run slower than listed. All ports are sampled and driven on the rising edge of
their clock.

2.2 Resets
----------

There are three reset inputs, all active low and asynchronous at the port.
Each is synchronised into every clock that must observe it, and all internal
state is then reset synchronously, so no flop is cleared between clock edges.
The minimum length of each reset is four periods of the slowest clock that
observes it. The table below lists the observers and the minimum lengths at
the periods of section 2.1.

============  ====================  =====================  ===============
Reset         Own clocks            Observed also in       Minimum (ns)
============  ====================  =====================  ===============
rst_core_n    fclk, lclk            pclk, rclk             160
rst_pix_n     pclk                  fclk                   62
rst_reg_n     rclk                  ( none)                 160
============  ====================  =====================  ===============

The synchronised reset reaches its logic two to three cycles of that clock
after the port is asserted and is released two to three cycles after the port
is released. The resets may be asserted together or alone, in any order. All
clocks must run while a reset is asserted. No port accepts a transfer while
the logic behind it is in reset. In shift mode (scan_mode = 1) every internal
reset is held inactive.

rst_core_n alone
  The core, the memory port and the load bus are reset. A write offered on
  the memory port but not accepted is withdrawn (mem_wr_valid falls). Read
  beats of requests issued before the reset are accepted and discarded after
  it (section 5.4). The load bus stops, so a row may be cut short; the
  sequencer then starts a new pass in which every block is loaded in full
  before the first block reset, so a cut row is overwritten before it can be
  shown. A frame being written is abandoned. Pixels that arrive while the
  core is in reset are discarded, and capture restarts at the next frame
  start. Configuration and status registers return to their reset values. The
  degamma and sequence tables keep their contents. A register access waiting
  on the register port is completed after the reset ends. An access that had
  already been acknowledged is completed normally on the port, and may be
  performed a second time after the reset, which is harmless because no
  register write has a side effect beyond its stored value. A register write
  acknowledged while rst_core_n is asserted may be cleared by the reset.

rst_pix_n alone
  The pixel input logic is reset and discards pixels until the next frame
  start after the reset ends. The core observes the reset, drops the frame
  whose last beat has not been taken when the reset reaches it, and clears
  its side of the pixel FIFO.
  Table contents, configuration and the load bus are not affected.

rst_reg_n alone
  The register port is reset: reg_ack falls and reg_rdata becomes 0. An
  access already passed to the core is completed in the core exactly as it
  was issued, with its original address and data, or not at all. Its
  acknowledge is not delivered. The host must keep reg_req low until the
  reset ends.

2.3 Modes
---------

The block has two modes, selected by two static inputs.

==========  ==========  =========  =======================================
Mode        scan_mode   scan_en    Function
==========  ==========  =========  =======================================
func        0           0          normal operation
shift       1           1          tclk clocks every flop, scan chains shift
==========  ==========  =========  =======================================

In shift mode the SRAMs are disabled and their contents are kept. Six scan
chains run from scan_in[i] to scan_out[i]. In func mode scan_in is ignored
and scan_out is 0.

3 Ports
=======

The port list is given below. Directions are seen from the block.

=====================  =====  ======  =====  =============================================
Port                   Dir    Width   Clock  Function
=====================  =====  ======  =====  =============================================
pix_valid              in     1       pclk   a pixel is present
pix_data               in     24      pclk   {red[7:0], green[7:0], blue[7:0]}
pix_frame_start        in     1       pclk   first pixel of a frame
pix_line_start         in     1       pclk   first pixel of a line
mem_wr_valid           out    1       fclk   plane-word write offered
mem_wr_ready           in     1       fclk   write accepted
mem_wr_addr            out    24      fclk   128-bit word address
mem_wr_data            out    128     fclk   plane word
mem_rd_req_valid       out    1       fclk   row read request offered
mem_rd_req_ready       in     1       fclk   request accepted
mem_rd_req_addr        out    24      fclk   address of the row's first beat
mem_rd_valid           in     1       fclk   read beat present
mem_rd_ready           out    1       fclk   read beat accepted
mem_rd_data            in     128     fclk   read beat
load_data              out    128     lclk   beat of a mirror row
load_row               out    10      lclk   row number (0 to 767)
load_strobe            out    1       lclk   load_data and load_row are valid
load_reset_strobe      out    1       lclk   block reset command
load_reset_block       out    4       lclk   block to reset (0 to 15)
reg_req                in     1       rclk   register request
reg_ack                out    1       rclk   register acknowledge
reg_write              in     1       rclk   1 for write, 0 for read
reg_addr               in     12      rclk   register word address
reg_wdata              in     32      rclk   write data
reg_rdata              out    32      rclk   read data, valid while reg_ack is 1
fclk ... tclk           in     1              clocks (section 2.1)
rst_*_n                in     1              resets (section 2.2)
scan_mode, scan_en     in     1              mode select (section 2.3)
scan_in                in     6       tclk   scan chain inputs
scan_out               out    6       tclk   scan chain outputs
=====================  =====  ======  =====  =============================================

Every output is driven directly by a flop. Every input is registered at the
port, except mem_wr_ready and mem_rd_req_ready, which act on the output
registers of their channel in the same cycle.

4 Pixel input
=============

4.1 Transfer
------------

A pixel is transferred on every pclk rising edge at which pix_valid is 1.
pix_frame_start and pix_line_start are sampled only with pix_valid. A frame
is 768 lines of 1,024 pixels. The first pixel of a frame carries both markers,
and the first pixel of every other line carries pix_line_start. Any number of
cycles with pix_valid = 0 may occur anywhere, but the last pixel of a frame
and the next frame start must be at least 256 pclk cycles apart (vertical
blanking), so that the frame's last plane words are written before the next
frame chooses its buffer. The input has no back-pressure.

4.2 Marker check
----------------

A pixel position is counted from the markers: x (0 to 1023) from the last line
start and y (0 to 767) from the last frame start. Pixels are discarded in the
following cases, and the cases marked E set STATUS.MARKER_ERROR.

* Pixels before the first frame start after rst_pix_n or rst_core_n ends,
  and pixels while CONTROL.VIDEO_ENABLE is 0.
* A pixel beyond x = 1023 or beyond y = 767 (E).
* A line start before x reached 1024 in the previous line (E).
* A frame start before line 767 was complete (E). The error belongs to the
  old frame, and the new frame starts normally.
* A frame start without a line start (E). It still counts as a frame start
  for the dither (section 6.2).

After a marker error or a FIFO overflow every pixel up to the next frame
start is discarded. A frame with a marker error, an overflow (section 6.4) or
a reset is never made complete. A marker error found after a frame's last
pixel may leave that frame complete.

4.3 Pixel FIFO
--------------

Pixels cross from pclk to fclk through a FIFO of 32 entries. The core takes
one pixel per fclk cycle, faster than any pixel rate, so the FIFO fills only
while the core is in reset. A pixel that finds the FIFO full is discarded and
sets STATUS.OVERFLOW.

5 Memory port
=============

5.1 Channels
------------

The memory port has a write channel and a read channel with separate request
and data handshakes. A transfer takes place on every fclk rising edge at which
valid and ready are both 1. A valid signal stays 1, with its address and data
unchanged, until the transfer. Addresses are 128-bit word addresses.

5.2 Frame memory layout
-----------------------

Frame memory holds three frame buffers f (0 to 2). A buffer holds, for every
color c (0 red, 1 green, 2 blue) and plane p (0 to 7), 768 rows of eight
128-bit beats. The address of beat k of row y is as follows.

==========  ===========================
Bits        Field
==========  ===========================
23:20       FRAME_BASE.BASE
19:18       buffer f
17:16       color c
15:13       plane p
12:3        row y
2:0         beat k
==========  ===========================

Bit i of beat k of row y of plane p holds bit p of the dithered code of color
c of pixel x = 128k + i of line y. Only planes p < N_c are written (section
7.2); the other planes of a buffer keep whatever they held. Each beat of a
frame is written exactly once. The order of the writes within a frame is free.

5.3 Read requests
-----------------

A read request asks for one mirror row, the eight beats at mem_rd_req_addr to
mem_rd_req_addr + 7, with mem_rd_req_addr a multiple of 8. The memory returns
the beats of each request in address order, and the requests in the order
they were accepted, on mem_rd_valid and mem_rd_data. The block issues a
request only when it has reserved staging space for its row, and never has
more than 96 rows outstanding. mem_rd_ready can fall at any time.

5.4 Recovery after rst_core_n
-----------------------------

After rst_core_n ends the read channel drains. mem_rd_ready is 1 and every
beat that arrives is accepted and discarded. The drain ends when no beat has
arrived for 256 consecutive fclk cycles, and no read request is issued before
then. The memory controller must therefore return the beats of an accepted
request within 256 fclk cycles of the request, and must leave no gap of 256
cycles or more between beats while requests are outstanding and mem_rd_ready
is 1 (see the integration notes).

Both bounds are counted in fclk cycles, so their time depends on the grade,
as the table below gives. A controller whose read latency is bounded in time
must meet the figure of the grade it is paired with, and the chip
must confirm this for its controller. A beat that arrived later would be
taken as beat 0 of a new row.

==================================  =========  ==============  ==========
Grade                               fclk (ns)  Bound (cycles)  Bound (us)
==================================  =========  ==============  ==========
117.5 MHz, releases 1.0 and 1.1     8.510      256             2.18
135 MHz                             7.407      256             1.90
==================================  =========  ==============  ==========

5.5 Write back-pressure
-----------------------

mem_wr_ready may stay low for up to 128 fclk cycles in any 128 consecutive
pclk cycles while VIDEO_ENABLE is 1, vertical blanking included, without loss.
A longer stall can cost a tile, or keep a frame's last plane words back
until the next frame start. Either sets STATUS.OVERFLOW and abandons the
frame (section 6.4).

6 Frame capture
===============

6.1 Degamma
-----------

Each 8-bit color code v of a pixel is replaced by bits 11:0 of entry v of that
color's degamma table, the linear value L (0 to 4095). Bits 15:12 of the entry
are stored and read back but not used. The tables are not initialised by any
reset.

6.2 Dither
----------

For a color with N planes (1 to 8), the dithered code q of linear value L at
position (x, y) of frame number n is

    q = (L x (2^N - 1) + T) >> 12,      T = 64 x B_r(y mod 8, x mod 8) + 32

where r = n mod 4 and n counts the frame starts that reach the core since
rst_core_n (after the marker check, whatever CONTROL.VIDEO_ENABLE), the first
frame being n = 0. B_0 is the 8 x 8 Bayer matrix below, rows y and
columns x from 0.

::

     0 32  8 40  2 34 10 42
    48 16 56 24 50 18 58 26
    12 44  4 36 14 46  6 38
    60 28 52 20 62 30 54 22
     3 35 11 43  1 33  9 41
    51 19 59 27 49 17 57 25
    15 47  7 39 13 45  5 37
    63 31 55 23 61 29 53 21

Each frame the matrix is rotated by 90 degrees: B_{r+1}(y, x) = B_r(7 - x, y).
q lies between 0 and 2^N - 1. L = 0 gives 0, and L = 4095 gives 2^N - 1, or
2^N - 2 where 64 B_r + 32 < 2^N - 1.

6.3 Frame buffers
-----------------

At each frame start the core chooses the buffer to write: the lowest-numbered
buffer that is neither the one the sequencer is loading from nor the newest
complete frame. A frame becomes complete, and the newest complete frame, when
its last beat has been taken into the write channel's registers, which hold
at most two beats ahead of their transfer on mem_wr. The plane counts N_c
and FRAME_BASE are taken at the frame start and hold for the whole frame.
The newest complete frame is never the buffer that a frame is being written
to.

6.4 Overflow
------------

If the write channel stalls for too long (section 5.5), the core abandons the
frame: it sets STATUS.OVERFLOW, discards the rest of the frame's pixels, and
resumes at the next frame start. The abandoned frame is never made complete.

A frame whose last beat has not been taken when the next frame starts is
abandoned in the same way, in the cycle of that frame start, because the new
frame may have chosen its buffer. STATUS.OVERFLOW is set, it is never made
complete, and its remaining beats may still be written. This can
only follow a stall beyond section 5.5 or a vertical blanking shorter than
that of section 4.1. Releases 1.0 to 1.4 instead make such a frame complete
when its last beat is taken, so the newest complete frame can then be the
buffer being written.

7 Sequencer and load bus
========================

7.1 Sequence table
------------------

The sequence table holds 512 entries of 32 bits. An entry names one plane to
show and for how long.

==========  =============  ===================================================
Bits        Field          Meaning
==========  =============  ===================================================
31          END            last entry of the sequence
30:29       (reserved)     write 0
28:27       COLOR          0 red, 1 green, 2 blue (3 is taken as 2)
26:24       PLANE          plane 0 to 7
23:16       (reserved)     write 0
15:0        DURATION       display time in row times (0 is taken as 1)
==========  =============  ===================================================

A row time is 16 fclk cycles (8 lclk cycles, 136.2 ns), the time to load one
row. DURATION is at most 32,767.

7.2 Sequence passes
-------------------

The sequencer is idle until CONTROL.SEQUENCE_ENABLE is 1. It then starts a
pass at entry SEQUENCE_START and takes the entries in address order up to and
including the next entry with END = 1 (address 511 is followed by 0). At the
start of each pass it reads from the newest complete frame if there is one,
and otherwise from the buffer it used before (buffer 0 after rst_core_n).
Whether a pass is followed by another is decided in the hand-over cycle of
the last row of its END entry (section 7.3). The next pass starts at once if
SEQUENCE_ENABLE is 1 and SINGLE_PASS is 0 in that cycle. Otherwise the
sequencer stops after the block resets of the last entry and is idle again,
and a later write of SEQUENCE_ENABLE = 1 starts a new pass from idle.

When a CONTROL write starts a pass from idle after the drain of section 5.4,
mem_rd_req_valid rises at the end of the sixth fclk cycle after the one in
which the write is performed (section 8.1).

7.3 Loading
-----------

Blocks b = 0 to 15 hold rows 48b to 48b + 47. For each entry, the sequencer
loads block 0, then block 1 and so on, and within a block the rows in
ascending order. Row y of entry (COLOR c, PLANE p) is read from beats 0 to 7
at buffer address {f, c, p, y, 3'b000} and sent on the load bus. Loading of
block b for an entry starts in a later lclk cycle than block b's reset for the
previous entry of the same pass or of the previous pass. When the sequencer
starts from idle, its first row is sent once 16 rows are staged, which covers
the longest read latency of section 5.4 at the load rate. Apart from these
rules, rows follow one another without gaps while staged data is available.

The sequencer hands each row to the memory port in one fclk cycle, the row's
hand-over, in the order above. Its read request is offered on
mem_rd_req_valid from the next cycle if mem_rd_req_valid was 0 or
mem_rd_req_ready was 1 in the hand-over cycle, and later otherwise.

7.4 Load bus
------------

A row is sent in eight consecutive lclk cycles with load_strobe = 1. In the
k-th of these cycles load_data carries beat k, mirror columns 128k to
128k + 127 (bit i is column 128k + i), and load_row holds the row number for
all eight cycles. Rows may follow each other in consecutive cycles. While
load_strobe is 0, load_data and load_row carry no meaning.

Beat 0 of a row that waited for its data (section 7.7) is on the load bus at
most 11 fclk cycles after the fclk edge at which the row's eighth beat is
transferred on the read channel, or in the lclk cycle after the previous row's
last beat if that is later. Every fclk cycle in which a corner-turn access
takes the banks ahead of the row's staging writes can add one cycle. The first
row after a start from idle follows the transfer of the 16th row's eighth beat
by the same bound. At full rate a plane of 768 rows takes 6,144 lclk cycles.

7.5 Block resets
----------------

A block reset is a single lclk cycle with load_reset_strobe = 1 and the block
number on load_reset_block. It makes block b show the rows just loaded into
it. Every block has a 16-bit signed timer, decremented once per row time and
held at -32,768. rst_core_n sets every timer to 0. Block b is eligible for its
reset for entry e when

* the last beat of the last row of block b for entry e has left on the load
  bus, at least one lclk cycle before the reset, and
* its timer is 0 or less, and
* for the first entry of the first pass after rst_core_n or after the
  sequencer was idle, all 16 blocks have been loaded.

Among the eligible blocks the one with the lowest timer wins, and among equal
timers the lowest block number. The winner's timer is set to the entry's
DURATION as its reset is issued. At most one block reset is issued per lclk
cycle. The reset of block b appears on load_reset_strobe 6 fclk cycles after
the lclk edge that puts the last beat of block b on the load bus (of block 15
for the first entry above), or 4 to 5 fclk cycles after the row tick at which
its timer reaches 0 (section 7.6), whichever is later, and 2 fclk cycles later
for each block reset issued ahead of it. When a block's last row is loaded
after its timer has already fallen below 0, STATUS.LATE_RESET is set, except
for the first entry after the sequencer starts.

7.6 Timer arithmetic
--------------------

The row-time tick is a free-running count of 16 fclk cycles from the end of
rst_core_n. A block shown for entry e therefore stays between DURATION - 1
and DURATION row times, plus the time it waits for its next load, before it
is eligible again.

7.7 Late rows
-------------

This rule is new in release 1.1. A row is due from the start of a pass until
the sequencer has requested the last row of the last entry before it stops
(section 7.2). A row is staged once all eight of its beats have arrived from
frame memory and been written into staging. STATUS.LOAD_LATE is set in every
fclk cycle in which the next row to be requested is due, is not held back by
its block's reset (section 7.3), and is not yet staged. It is not set while
the first row after a start from idle waits for 16 rows to be staged. At full
rate, with read data returned within the latency of section 5.4 and without
gaps, staging stays ahead of the load bus and the bit stays 0.

7.8 Single-pass mode
--------------------

This mode is new in release 1.4. With CONTROL.SINGLE_PASS = 1 every start
runs exactly one pass, so a resin printer exposes each layer once and a 3D
scanner shows its pattern set once per capture, without the host having to
time a write against the load.

While SINGLE_PASS is 1 and the sequencer hands over the rows of an entry with
END = 1, from the time it has read that entry from the table up to and
including the hand-over of its last row (row 767, section 7.3),
SEQUENCE_ENABLE is cleared at the end of every fclk cycle. The pass therefore
ends at that entry. The sequencer stops after the entry's block resets, as it
does when the host clears SEQUENCE_ENABLE, and SEQUENCE_STATUS[16] falls when
it is idle. From the second of those cycles on, CONTROL reads
SEQUENCE_ENABLE = 0. In the entries before the END entry the bit keeps the
value that the host wrote.

The host starts each pass by writing CONTROL with SEQUENCE_ENABLE = 1, and
writes the next start once SEQUENCE_STATUS[16] reads 0. A register write is
performed in one fclk cycle (section 8.1), and the outcome of a write of
SEQUENCE_ENABLE = 1 with SINGLE_PASS = 1 that meets the clear is fixed by that
cycle, as the table below gives.

=============================================  ==========================================
Write performed                                Outcome
=============================================  ==========================================
before the hand-over of the END entry's last   Undone. The pass ends and the sequencer
row                                            stays idle. CONTROL reads SEQUENCE_ENABLE
                                               = 0.
in the cycle of that hand-over or later        The pass ends, and the write starts a new
                                               pass from idle once the entry's block
                                               resets are done. As after every start from
                                               idle, all 16 blocks of the first entry are
                                               loaded before the first block reset.
=============================================  ==========================================

With SINGLE_PASS = 1, bit 1 of CONTROL is therefore a start command. A CONTROL
write that is not meant to start a pass, such as one that only changes
VIDEO_ENABLE, must carry SEQUENCE_ENABLE = 0. The host must not read CONTROL,
modify it and write it back: a value read during a pass can carry
SEQUENCE_ENABLE = 1, and writing it back after the pass starts another one,
which exposes a layer twice.

A sequence with no END entry never ends a pass. rst_core_n clears SINGLE_PASS
with the other configuration bits (section 2.2). A reset in mid-pass stops the
sequencer, and the first access after it reads CONTROL = 0x0, so passes
follow one another again once the host sets SEQUENCE_ENABLE without
SINGLE_PASS. With SINGLE_PASS = 0 the block behaves exactly as release 1.3.

8 Register port
===============

8.1 Handshake
-------------

The register port uses a four-phase handshake on rclk. The host drives
reg_addr, reg_write and reg_wdata and then, in the same or a later cycle,
raises reg_req. It holds all four unchanged until it sees reg_ack = 1. The
block performs the access and raises reg_ack, with the read data on
reg_rdata. The host then lowers reg_req, and the block lowers reg_ack. A new
request may start once reg_ack is 0. When the table it needs is free, reg_ack
rises at most 5 rclk cycles after the rclk edge that samples reg_req = 1, or 6
for a table entry (0x100 to 0x5FF), and never before 4. The bounds include the
uncertainty of the two clock crossings.

A write to a register (addresses 0x000 to 0x007) is performed in one fclk
cycle, the one that ends at the fourth fclk rising edge after the second rclk
rising edge at which reg_req is 1, or at the fifth by the uncertainty of the
crossing. The new value holds from the next cycle.

8.2 Register map
----------------

Addresses are word addresses. Addresses not listed read 0 and ignore writes.

=============  ================  ======  ==========  =============================================
Address        Name              Access  Reset       Contents
=============  ================  ======  ==========  =============================================
0x000          ID                RO      0x42504601  block identifier
0x001          CONTROL           RW      0x0         [0] VIDEO_ENABLE, [1] SEQUENCE_ENABLE,
                                                     [2] SINGLE_PASS (release 1.4)
0x002          PLANES            RW      0x777       [2:0] red, [6:4] green, [10:8] blue: N_c - 1
0x003          FRAME_BASE        RW      0x0         [3:0] BASE, frame memory address bits 23:20
0x004          SEQUENCE_START    RW      0x0         [8:0] first entry of a pass
0x005          STATUS            RW1C    0x0         [0] OVERFLOW, [1] MARKER_ERROR, [2] LATE_RESET,
                                                     [3] LOAD_LATE (release 1.1)
0x006          FRAME_STATUS      RO      0x0         [1:0] newest complete buffer, [2] a frame is
                                                     complete, [5:4] buffer being written, or the
                                                     last one chosen (0 after rst_core_n), [9:8]
                                                     buffer being loaded, [31:16] frames completed
0x007          SEQUENCE_STATUS   RO      0x0         [8:0] entry being fetched, or while idle the
                                                     END entry of the last pass (0 after
                                                     rst_core_n), [16] sequencer running
0x100-0x1FF    DEGAMMA_RED       RW      none        [15:0] table entry 0 to 255
0x200-0x2FF    DEGAMMA_GREEN     RW      none        [15:0] table entry 0 to 255
0x300-0x3FF    DEGAMMA_BLUE      RW      none        [15:0] table entry 0 to 255
0x400-0x5FF    SEQUENCE          RW      none        [31:0] sequence entry 0 to 511
=============  ================  ======  ==========  =============================================

Unused bits read 0. STATUS bits are set by the events named in sections 4 to 7
and cleared by writing 1. An event in the same cycle as the clearing write
leaves its bit set. The frame counter wraps at 65,535.

8.3 Shared resources
--------------------

The cases below can meet on one resource. Their outcome is fixed as stated.

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
Register access to a degamma table     The pixel lookup goes first. The register access
while pixels are looked up             takes the next cycle without a lookup of that
                                       table. A write during a frame takes effect for the
                                       pixels looked up after it; which pixel is the
                                       first is free.
Register access to the sequence table  The sequencer's read goes first. The register
while the sequencer reads it           access takes the next free cycle. A written entry
                                       takes effect the next time the sequencer reads it.
                                       The sequencer reads an entry in the cycle after the
                                       hand-over of the last row of the entry before it,
                                       or, at a start from idle, in the first cycle in
                                       which SEQUENCE_STATUS[16] is 1.
Write to PLANES or FRAME_BASE during   Takes effect at the next frame start (capture) and
a frame or a pass                      at the next pass (FRAME_BASE for loading).
Clearing VIDEO_ENABLE during a frame   The frame is abandoned and never made complete.
                                       A clear after the frame's last pixel may leave the
                                       frame complete.
Load request for a row not yet staged  Not made: the sequencer waits until the row is
                                       staged, and the row goes out late. Each fclk
                                       cycle of the wait sets STATUS.LOAD_LATE (section
                                       7.7).
CONTROL write of SEQUENCE_ENABLE = 1   Performed before the hand-over of the last row of
with SINGLE_PASS = 1 while the END     that entry, it is undone and the sequencer stops.
entry of a pass is loaded              Performed in that cycle or later, it starts a new
                                       pass from idle after the entry's block resets
                                       (section 7.8).
CONTROL write of SEQUENCE_ENABLE = 1   The bit stays 1 until the END entry is reached,
with SINGLE_PASS = 1 in an entry       and the pass ends there.
before the END entry
CONTROL write with SEQUENCE_ENABLE =   No new pass. With SEQUENCE_ENABLE = 1 the write
0 and SINGLE_PASS = 1 after a single   starts one, so a write that only changes
pass has ended                         VIDEO_ENABLE must carry SEQUENCE_ENABLE = 0.
CONTROL write of SINGLE_PASS = 0 and   The pass continues into the next one if both
SEQUENCE_ENABLE = 1 in the END entry   values hold in the hand-over cycle of the
                                       entry's last row, as in release 1.3.
rst_core_n during a single pass        The sequencer stops (section 2.2) and SINGLE_PASS
                                       reads 0 from the first access after the reset.
Four kinds of bank access in one       Priority: load read, corner-turn write,
cycle (internal)                       corner-turn read, staging write. Not visible at the
                                       ports except through the rates in sections 5 and 7.
=====================================  ===================================================

9 Releases
==========

The releases below share this interface. Each later release is a drop-in for
the one before it, with the same ports, pin shapes, outline and supplies.

=======  =========  ===================================================================
Release  fclk       Change at the interface
=======  =========  ===================================================================
1.0      117.5 MHz  first release
1.1      117.5 MHz  STATUS.LOAD_LATE (section 7.7)
1.2      135 MHz    none: release 1.1 at 135 MHz, with the figures of section 5.4
1.3      135 MHz    none: spare cells added
1.4      135 MHz    CONTROL.SINGLE_PASS (section 7.8), made in metal on release 1.3
1.5      135 MHz    a frame not complete at the next frame start is abandoned (6.4)
=======  =========  ===================================================================

Release 1.5 adds clock gates inside the block and holds some registers in
cycles in which their value is not used. Apart from the frame of section
6.4 that is still being written at the next frame start, every port,
register, reset value, latency and rate of this document is that of release
1.4, and the scan chains still shift every register. The power at the
typical corner is given in the integration notes.
