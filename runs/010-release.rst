..  ---------------------------------------------------------------------------
..  010-release.rst
..  Release 1.0 of the block
..  ---------------------------------------------------------------------------

=====================
Run 010: Release 1.0
=====================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
ccfdfb1, with an empty build folder. It synthesized the block, ran the flow
to GDS, wrote the views, ran the project's own checks and their failing
cases, the bench case and the floorplan check, and then the whole sign-off
with the release bars, which compare the figures with runs/signoff.csv and
allow nothing open. The locked limits now carry the frozen outline as a
goal (die_area_um2 at most 2,918,648 um2). The first call asked for
``--release --record`` together, which sign-off refuses before it judges
anything, so the run was made again with ``--release`` alone. The figures
of runs/signoff.csv are those of run 008, whose layout is the same, and the
record check found all 16 within their bounds. The two surviving mutants are
those of run 009 (reset_scheduler, later_lower), and line and branch
coverage came to 99.8% and 99.5%.

The synthesized netlist and the final DEF of the clean build are byte for
byte those of the layout of commit 4bf6673, signed off in run 008 (DEF
SHA-256 67696a4b...4597d). The RTL change of run 009 touched assertions
alone.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  grid         7 of 7 items passed, 374 s
    PASS  placement    3 of 3 items passed, 421 s
    PASS  crossings    7 of 7 items passed, 869 s
    PASS  lvs          12 of 12 items passed, 869 s
    PASS  antenna      1 of 1 items passed, 1113 s
    PASS  rtl          6 of 6 items passed, 1146 s
    PASS  coverage     3 of 3 items passed, 1219 s
    PASS  bench        19 of 19 items passed, 1226 s
    PASS  power        6 of 6 items passed, 1244 s
    PASS  macros       15 of 15 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  routing      6 of 6 items passed, 1327 s
    PASS  gatesim      24 of 24 items passed, 1336 s
    PASS  ir           2 of 2 items passed, 1349 s
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  parasitics   3 of 3 items passed, 1768 s
    PASS  electrical   19 of 19 items passed, 1768 s
    PASS  slack        30 of 30 items passed, 1769 s
    PASS  corners      12 of 12 items passed, 1769 s
    PASS  constrained  19 of 19 items passed, 1828 s
    PASS  clocks       19 of 19 items passed, 1828 s
    PASS  exceptions   3 of 3 items passed, 1828 s
    PASS  sdc          26 of 26 items passed, 1830 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 DRC with the Extra Rules
==========================

The whole runs leave out the deck's extra rules, as a release over 10,000
cells does. They were run apart on the GDS of this layout, merged from the
same DEF, with ``signoff run --only drc`` on a copy of the configuration
with ``extra_rules = true``, copies of the DEF and GDS and its own output
folder. ``make drc-extra`` now makes the same run on the final layout in
place. The run took 4,216 s,
most of it in two parts of the extra rules on one core each, and found no
marker:

::

    PASS  drc          3 of 3 items passed, 4216 s
          gds/wires   0 shapes of the database are missing from the GDS
          gds/cells   0 cells differ between the GDS and the database
          deck        ran 862 KLayout rules
    Number of DRC errors for maximum rule set: 0

Metal density was not checked, since the block carries no fill.

3 Timing
========

Sign-off's worst slacks of each mode and corner are given below, in ns.
``make view-check`` timed the delivered netlist, SPEF and SDC of each mode
and corner in the same timer and came within 1.9 ps of every one.

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   slow    +1.034    +0.185
func   typ     +2.456    +0.108
func   fast    +2.978    +0.049
shift  slow    +3.056    +0.256
shift  typ     +3.440    +0.153
shift  fast    +3.640    +0.075
=====  ======  ========  ========

The five worst setup paths of func at the slow corner all run from the read
data of bank 0 into its capture register, one bit each. They are limited by
the SRAM access: 6.80 ns of clock to DOUT, no logic and 1 ps of wire, with
the bank clock 0.095 ns behind the capture register once the derates are
counted.

===  =====================================  ==============================================  ======  ===========
No.  Startpoint                             Endpoint                                        Slack   Limit
===  =====================================  ==============================================  ======  ===========
1    u_bank_arbiter.bank0.macro/A_DOUT[63]  u_bank_arbiter.g_capture[0].capture[63]         1.033   SRAM access
2    u_bank_arbiter.bank0.macro/A_DOUT[62]  u_bank_arbiter.g_capture[0].capture[62]         1.036   SRAM access
3    u_bank_arbiter.bank0.macro/A_DOUT[53]  u_bank_arbiter.g_capture[0].capture[53]         1.039   SRAM access
4    u_bank_arbiter.bank0.macro/A_DOUT[49]  u_bank_arbiter.g_capture[0].capture[49]         1.040   SRAM access
5    u_bank_arbiter.bank0.macro/A_DOUT[51]  u_bank_arbiter.g_capture[0].capture[51]         1.040   SRAM access
===  =====================================  ==============================================  ======  ===========

The five worst hold paths of func at the fast corner end on SRAM data
inputs. They are limited by the pin's hold time of 0.27 to 0.39 ns, against
two to four cells of path.

===  ==============================================  =====================================  ======  =============
No.  Startpoint                                      Endpoint                               Slack   Limit
===  ==============================================  =====================================  ======  =============
1    u_bank_arbiter.bank_write_data[99]              u_bank_arbiter.bank1.macro/A_DIN[35]   0.050   pin hold time
2    u_degamma.lookup_write_data[7]                  u_degamma.degamma_red.macro/A_DIN[7]   0.052   pin hold time
3    u_bank_arbiter.bank_write_data[120]             u_bank_arbiter.bank1.macro/A_DIN[56]   0.053   pin hold time
4    u_degamma.lookup_write_data[10]                 u_degamma.degamma_red.macro/A_DIN[10]  0.063   pin hold time
5    u_bank_arbiter.bank_write_data[130]             u_bank_arbiter.bank2.macro/A_DIN[2]    0.065   pin hold time
===  ==============================================  =====================================  ======  =============

The five worst hold paths of shift at the fast corner are register port
paths. The rclk-branch registers clock 0.09 ns ahead of the tclk mean to
which the port budget refers, so the clock offset limits them.

===  ==============================================  =====================================  ======  =============
No.  Startpoint                                      Endpoint                               Slack   Limit
===  ==============================================  =====================================  ======  =============
1    u_register_file.reply_data[4]                   reg_rdata[4]                           0.070   clock offset
2    u_register_file.reply_data[5]                   reg_rdata[5]                           0.073   clock offset
3    u_register_file.reply_data[15]                  reg_rdata[15]                          0.073   clock offset
4    reg_wdata[9]                                    u_register_file.port_wdata[9]          0.075   clock offset
5    reg_wdata[26]                                   u_register_file.port_wdata[26]         0.075   clock offset
===  ==============================================  =====================================  ======  =============

These path figures come from ``make worst-paths``, which times in the
router's timer. For the output hold of reg_rdata that timer takes the late
arrival at the reference register and reads 0.070 ns where sign-off reads
0.075 ns. Register names are given without the suffix of their cell.

At a 10% faster fclk (7.74 ns, lclk at twice that) the same layout still
meets setup at the slow corner. The worst fclk slack falls from +1.033 to
+0.287 ns, and no endpoint lies within 0.77 ns of failing today. All of the
margin that is left sits in the 256 bank-read captures, which spend 6.8 ns
in the SRAM and almost nothing in logic or wire. The first change would
therefore be to clock the banks earlier against their capture registers,
which now receive their clock 0.095 ns before the banks once the derates
are counted, and the specification's 0.15 ns bound on the SRAM lead would
have to be revisited with it. The memory port's 4.3 ns budgets and the
8.5 ns crossing bounds, both derived from the fclk period, would follow.
Hold does not change with the period.

4 Clock Trees
=============

The clock report (``make clock-report``) of this build gives the insertion
at each corner below. Arrivals are late arrivals with the 5% derate over
every sink, SRAM clock pins included. Skew is the spread of those
arrivals, and the last column the spread from the earliest early arrival to
the latest late one, which the specification holds to 0.6 ns.

=====  ======  =====  ========  =========  ========  =========  ==================
Clock  Corner  Sinks  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Early to late (ns)
=====  ======  =====  ========  =========  ========  =========  ==================
fclk   slow    5784   1.599     1.715      1.795     0.196      0.348
fclk   typ     5784   1.018     1.090      1.146     0.128      0.225
fclk   fast    5784   0.673     0.731      0.785     0.112      0.176
lclk   slow    148    1.614     1.634      1.656     0.042      0.196
lclk   typ     148    1.028     1.046      1.063     0.035      0.133
lclk   fast    148    0.684     0.712      0.726     0.042      0.107
pclk   slow    911    1.003     1.017      1.036     0.033      0.128
pclk   typ     911    0.640     0.650      0.660     0.020      0.081
pclk   fast    911    0.437     0.446      0.455     0.018      0.059
rclk   slow    132    0.701     0.720      0.724     0.024      0.090
rclk   typ     132    0.443     0.457      0.460     0.017      0.059
rclk   fast    132    0.300     0.311      0.314     0.014      0.042
tclk   slow    6975   1.590     1.722      1.824     0.234      0.385
tclk   typ     6975   1.004     1.093      1.163     0.159      0.254
tclk   fast    6975   0.686     0.736      0.797     0.112      0.177
=====  ======  =====  ========  =========  ========  =========  ==================

The offset of lclk and the SRAM clock lead against the fclk register mean
are these:

======  ========================  ==============  ============================
Corner  lclk less fclk mean (ns)  SRAM lead (ns)  Leading SRAM
======  ========================  ==============  ============================
slow    -0.080                    0.115           u_bank_arbiter.bank3.macro
typ     -0.044                    0.072           u_bank_arbiter.bank3.macro
fast    -0.019                    0.058           u_degamma.degamma_blue.macro
======  ========================  ==============  ============================

The earlier clock figures of the README (fclk 1.72 ns at slow, lclk
0.055 ns early, SRAM lead 0.131 ns) came from the report's own extraction
with the flow's via resistances and no corner scaling. The report now reads
the SPEF of each corner as sign-off extracts it.

5 Hold Report
=============

The hold report of the hand-off set (``make hold-report``) counts the hold
cells of the final database by cause. The excerpt below gives the design as
built, where a cell that serves both modes is counted once under the mode
and corner of its least slack. Every cell binds at the fast corner, 673 in
func and 179 in shift. Counted by mode, func holds 782 cells (1.578%) and
shift 208 (0.269%).

::

    ==========================  =====  ==========  =========
    Cause                       Cells  Area (um2)  Share (%)
    ==========================  =====  ==========  =========
    SRAM input pins             646    9583.7      1.388
    cross-domain, fclk to lclk  44     399.2       0.058
    cross-domain, lclk to fclk  1      7.3         0.001
    scan shift                  71     517.1       0.075
    other                       90     898.1       0.130
    total                       852    11405.3     1.652
    ==========================  =====  ==========  =========

No other clock pair has a hold cell. The cause "other" is the hold of input
ports, whose minimum input delay of 0 ns refers to the mean clock arrival:
reg_wdata 35, pix_data 24, mem_rd_data 13, reg_addr 12 and 6 others.

6 Exceptions
============

``make exception-report`` counts the endpoints that each exception governs
(specification, section 5.6). In func 7,084 of the 14,731 timed setup
endpoints are excepted, 6,958 of them the scan data pins of every scan flop
but the six chain heads. In shift 126 of 14,314 are excepted, the D pins of
the crossing registers, which scan_en leaves unused. Sign-off's figure of
14,472 excepted endpoints counts every endpoint that an exception's points
reach in each mode, whichever exception governs it, and the report gives
the same number. No exception governs an endpoint that its reason does not
cover, so none was narrowed.

7 Hand-off Set
==============

The same ``make signoff`` then ran the view check, its failing case and
``make handoff``. The view check passed within 1.9 ps of every sign-off
slack and within 7.0 ps on every Liberty port arc but those of the resets.
The manifest opens as below, and names the SHA-256 of every file after it.

::

    commit          ccfdfb19c6e40af2da0474f2d386545fd598bb38
    work tree       clean
    sign-off run    runs/010-release.rst, release true
    verdict         SIGNOFF PASS bitplane_formatter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    report verdict  PASS
    judged DEF      67696a4b450b93f21fe8151524062f70e8d8033fa630e0b3638c10214974597d
    delivered DEF   same
    judged GDS      f52f46dd7fd61893d5c7516c21d175d957abf629c98ba78c5450189067e7f88f
    delivered GDS   same

8 Not Checked
=============

Metal density was not checked, because the block carries no fill. The
extra DRC rules ran once, on this layout, outside the whole run. The
Liberty models cannot express the reset inputs' maximum-delay bound and
read them 0.27 to 0.91 ns more optimistic than flat timing. The figures of
runs/signoff.csv were not written again, since a release cannot record and
the layout is that of run 008.
