..  ---------------------------------------------------------------------------
..  001-first-synthesis.rst
..  First full synthesis and the tile width
..  ---------------------------------------------------------------------------

=====================================
Run 001: First Synthesis, Tile Width
=====================================

1 Purpose
=========

The first synthesis of the whole block, at the slow corner with the eight
SRAMs, sets TILE_WIDTH. The specification accepts 64, 128 and 256 and asks for
the width whose cell count comes nearest the planned 31,000 cells.

2 Results
=========

The counts below come from ``make synth TILE_WIDTH=W`` at commit 7d989c4
(synthesis summary, slow corner, before scan insertion). The slack is the
synthesis estimate of the layout, not a placed figure.

=========  ========  =====  ==============  ==============  ===========
Width      Cells     Flops  Area (um2)      No buffers      Slack (ns)
=========  ========  =====  ==============  ==============  ===========
64         23,041    5,935  452,783         427,605 um2     +0.50
128        23,041    5,935  452,783         427,605 um2     +0.50
256        24,994    6,963  513,189         486,408 um2     +0.65
=========  ========  =====  ==============  ==============  ===========

Widths 64 and 128 give the same netlist, because a buffer half holds at least
128 pixels and the plane registers are 128 bits at both. Width 256 doubles the
plane registers and the read sequencing of the corner turn.

3 Decision
==========

TILE_WIDTH is 256, the width nearest 31,000 cells. The remaining difference of
about 6,000 cells (20%) is the plan's estimate being high for the reset
scheduler (3,468 cells, plan 5,000), the sequencer (about 3,100, plan 3,000
with 16 duration registers that turned out to need two) and the load formatter
(about 2,200, plan 3,000). The corrected planned size is about 25,000 cells
before scan. Nothing was added to reach the estimate.

4 Also Found
============

The first run, on the RTL before the dither change of commit 7d989c4, missed
fclk by 0.10 ns at width 128 and by 0.49 ns at 256 in the estimate. The path ran from the frame-start flag through
the plane-count select into the scale-and-subtract of the dither in one cycle:

::

    Endpoint u_dither.product[59]$_DFF_P_/D, slack -0.4886   (width 256)
    Startpoint u_degamma.linear_frame_start$_DFF_P_/CLK

The operands now get their own register stage, which gives +0.65 ns at 256.

The reset scheduler alone (``make synth-scheduler``) has 3.30 ns of slack with
ideal clocks and 2.87 ns by the layout estimate, above the 1.5 ns that the
plan asks of any replacement, so the pairwise baseline stays.
