# ======================================================================
# spares.tcl
# Spare-cell clusters for metal-only changes
# ======================================================================

# Runs after the first global placement, once the chains are stitched, and
# before the clock tree, in the spare variant of the 135 MHz grade only.
# Clusters stand on a staggered grid over every standard-cell region: the
# north band, the spines, the channel between the bank rows and the logic
# south of them. A grid point whose cluster would touch a macro halo, a
# channel mouth or a cut row moves to the nearest legal place within half
# a pitch, or is dropped. Clusters are then added where a register still
# lies beyond the reach from every cluster. Detailed placement legalizes
# the clusters with the rest of the cells.
#
# Every input is tied, every output is left open. No tie cell drives more
# than 8 inputs, the fanout limit of the kit's Liberty. All spares but the
# flop are dont_touch, so repair, hold fixing and the ECO stage leave them
# alone; a dont_touch flop would stop the tree builder. The spare flop's
# clock pin joins the ungated fclk tree as an ordinary sink, behind the
# fclk clock mux, so tclk drives it in shift mode as it drives every flop;
# its reset is tied inactive and its data, scan data and scan enable low.
# It is left out of the six chains.
#
# With BITPLANE_SPARE_GATES set (release 1.5), nearby clusters are grouped
# and each group's flops hang on a spare clock gate of their own, whose
# GATE and SCE are tied low by a tie cell of the gate's. The gate's clock
# pin is the fclk sink instead, so an unused group stops its flops and its
# branch. The gate takes about what one flop's clock pin takes, so a group
# pays only with several clusters. Its branch is kept within the tree
# builder's reach (40 rows by default) and to at most 8 clusters, the
# fanout limit. A group must save more in flop clock pins than its gated
# wire would draw if it ran (0.028 uW/um, the clock wire's 0.145 fF/um at
# 1.2 V and 135 MHz), and the largest such group is taken first. Pre-CTS
# moves every sg13g2_slgcp_1 to the median of its registers, so the gate
# is placed there from the start.

set pitch      [expr {[info exists ::env(BITPLANE_SPARE_PITCH)] ? $::env(BITPLANE_SPARE_PITCH) : 95.0}]
set reach      [expr {[info exists ::env(BITPLANE_SPARE_REACH)] ? $::env(BITPLANE_SPARE_REACH) : 95.0}]
set halo       30.0
set bank_name  RM_IHPSG13_1P_512x64_c2_bm_bist
set fclk_mux   u_clock_mux_fclk.mux
set prefix     spare_
set gated      [expr {[info exists ::env(BITPLANE_SPARE_GATES)] && $::env(BITPLANE_SPARE_GATES) ne ""}]
set gate_name  sg13g2_slgcp_1
set gate_tie   sg13g2_tielo
set group_most 8
set pin_uw     5.8
set wire_uw    0.028

if {[info exists ::env(SPARE_LIST)]} {
  set list_file $::env(SPARE_LIST)
} else {
  set list_file $::env(RESULTS_DIR)/spares.txt
}

# Cells of one cluster in three rows, each entry {role master}. The roles
# name the instances, spare_NNN_ROLE.
set cluster_rows {
  {{flop sg13g2_sdfrbpq_1} {tielo0 sg13g2_tielo} {tiehi sg13g2_tiehi}}
  {{mux2 sg13g2_mux2_1} {xor2 sg13g2_xor2_1} {dlygate sg13g2_dlygate4sd3_1} {buf2 sg13g2_buf_2}
   {a21oi sg13g2_a21oi_1} {o21ai sg13g2_o21ai_1}}
  {{nand2_0 sg13g2_nand2_1} {nand2_1 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1}
   {inv_0 sg13g2_inv_1} {inv_1 sg13g2_inv_1} {tielo1 sg13g2_tielo} {tielo2 sg13g2_tielo}
   {diode_0 sg13g2_antennanp} {diode_1 sg13g2_antennanp}}
}

# Tie nets of a cluster and the inputs that each drives: eight at most.
set tie_loads {
  tielo0 {flop/D flop/SCD flop/SCE mux2/A0 mux2/A1 mux2/S xor2/A xor2/B}
  tielo1 {a21oi/A1 a21oi/A2 a21oi/B1 o21ai/A1 o21ai/A2 o21ai/B1 buf2/A dlygate/A}
  tielo2 {nand2_0/B nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B inv_0/A inv_1/A}
  tiehi  {flop/RESET_B nand2_0/A nand2_1/A}
}
set tie_pin {tielo0 L_LO tielo1 L_LO tielo2 L_LO tiehi L_HI}

# Tie nets take names of their own, since a netlist cannot give a net the
# name of an instance.
set tie_net {tielo0 low0 tielo1 low1 tielo2 low2 tiehi high}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------
# Regions, by query
# ----------------------------------------------------------------------

# Rows: the standard-cell region, already cut under every macro and halo
# Rows: the standard-cell region, already cut under every macro and halo.
# Their spans are kept by row line, counted from the core's lower edge.
set core_lly   [um [[$block getCoreArea] yMin]]
set row_height 0
foreach row [$block getRows] {
  set row_height [um [[$row getBBox] dy]]
  break
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_line [expr {round(([um [$box yMin]] - $core_lly) / $row_height)}]
  dict lappend row_spans $row_line [list [um [$box xMin]] [um [$box xMax]]]
}

# Keep-outs: every hard blockage (the macro halos) and every macro, each
# widened by a margin, since detailed placement still moves the cells of a
# cluster. The soft blockages that the macro placer leaves over the north
# band keep global placement out, but rows and registers lie under them,
# so clusters may stand there.
set margin 8.0
proc widened {box margin} {
  list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
       [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [widened [$blockage getBBox] $margin]
  }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [widened $box $margin]
    if {[[$inst getMaster] getName] eq $bank_name} {
      lappend banks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
if {[llength $banks] != 4} {
  error "spares.tcl: [llength $banks] banks of $bank_name found, 4 expected"
}

# Channel mouths: where each spine opens into the channel, between the
# halo corners of its two banks and one halo deep on either side of the
# opening.
set by_y [lsort -real -index 1 $banks]
set lower [lsort -real -index 0 [lrange $by_y 0 1]]
set upper [lsort -real -index 0 [lrange $by_y 2 3]]
set mouths {}
foreach {pair opening} [list $upper [expr {[lindex $upper 0 1] - $halo}] \
                             $lower [expr {[lindex $lower 0 3] + $halo}]] {
  set west [expr {[lindex $pair 0 2] + $halo}]
  set east [expr {[lindex $pair 1 0] - $halo}]
  lappend mouths [list [expr {$west - $margin}] [expr {$opening - $halo - $margin}] \
                       [expr {$east + $margin}] [expr {$opening + $halo + $margin}]]
}
lappend keepouts {*}$mouths

# ----------------------------------------------------------------------
# Cluster footprint and legality
# ----------------------------------------------------------------------

set widths [dict create]
set row_widths {}
foreach row_cells $cluster_rows {
  set width 0.0
  foreach entry $row_cells {
    lassign $entry role master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares.tcl: no master $master_name"
    }
    dict set widths $role [um [$master getWidth]]
    set width [expr {$width + [um [$master getWidth]]}]
  }
  lappend row_widths $width
}
set cluster_width  [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# A cluster at x, y (lower left, on the row grid) is legal when each of
# its rows lies inside one row of the core and it touches no keep-out.
proc legal {x y} {
  set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
  foreach keepout $::keepouts {
    if {[overlaps $box $keepout]} {
      return 0
    }
  }
  set first_line [expr {round(($y - $::core_lly) / $::row_height)}]
  for {set line 0} {$line < [llength $::cluster_rows]} {incr line} {
    set inside 0
    if {[dict exists $::row_spans [expr {$first_line + $line}]]} {
      foreach span [dict get $::row_spans [expr {$first_line + $line}]] {
        if {[lindex $span 0] <= $x && $x + $::cluster_width <= [lindex $span 1]} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# The legal cluster place nearest to a centre, searched outwards in steps
# of about 2 um up to a distance; empty if none.
proc nearest_legal {cx cy most} {
  set step 1.92
  for {set ring 0} {$ring * $step <= $most} {incr ring} {
    set best ""
    set best_distance 1e9
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach j [list [expr {-($ring - abs($i))}] [expr {$ring - abs($i)}]] {
        set x [expr {$cx - $::cluster_width / 2 + $i * $step}]
        set y [expr {$cy - $::cluster_height / 2 + $j * $step}]
        set x [expr {$::core_llx + round(($x - $::core_llx) / 0.48) * 0.48}]
        set y [expr {$::core_lly + round(($y - $::core_lly) / $::row_height) * $::row_height}]
        if {[legal $x $y]} {
          set distance [expr {abs($x + $::cluster_width / 2 - $cx) + abs($y + $::cluster_height / 2 - $cy)}]
          if {$distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Grid and reach
# ----------------------------------------------------------------------

# The grid is staggered: rows of clusters a pitch apart, clusters two
# pitches apart along a row, and every other row shifted by one pitch. That
# is a square grid turned by 45 degrees, whose farthest point lies one
# pitch (Manhattan) from a cluster, with half the clusters of a square grid
# of the same reach.
set places {}
set spacing [expr {2.0 * $pitch}]
set lines   [expr {int(floor(($core_ury - $core_lly) / $pitch)) + 1}]
set columns [expr {int(floor(($core_urx - $core_llx) / $spacing)) + 2}]
set y_start [expr {$core_lly + (($core_ury - $core_lly) - ($lines - 1) * $pitch) / 2}]
set x_start [expr {$core_llx + (($core_urx - $core_llx) - ($columns - 1) * $spacing + $pitch) / 2}]
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set cx [expr {$x_start + $column * $spacing - ($line % 2) * $pitch}]
    set cy [expr {$y_start + $line * $pitch}]
    if {$cx < $core_llx || $cx > $core_urx} {
      continue
    }
    set place [nearest_legal $cx $cy [expr {$pitch / 2}]]
    if {$place eq ""} {
      incr dropped
    } else {
      lappend places $place
    }
  }
}
set grid_count [llength $places]

# Registers: every flop and latch, by their clock pin
set registers      {}
set register_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL")} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend register_insts $inst
}

proc distance_to {place rx ry} {
  lassign $place x y
  expr {abs($x + $::cluster_width / 2 - $rx) + abs($y + $::cluster_height / 2 - $ry)}
}

# Reach of each register to its nearest cluster so far
set reaches {}
foreach register $registers {
  set best 1e9
  foreach place $places {
    set best [expr {min($best, [distance_to $place {*}$register])}]
  }
  lappend reaches $best
}

# Clusters are added at the farthest register until every register lies
# within the reach, a margin below the check's, since detailed placement
# still moves cells. A register that global placement left where no
# cluster can stand, in a halo say, is passed over: legalization moves it.
set added 0
set passed 0
for {set round 0} {$round < 200} {incr round} {
  set farthest_reach [tcl::mathfunc::max {*}$reaches]
  if {$farthest_reach <= $reach} {
    break
  }
  set index [lsearch -exact -real $reaches $farthest_reach]
  set farthest [lindex $registers $index]
  set place [nearest_legal {*}$farthest $reach]
  if {$place eq ""} {
    lset reaches $index 0.0
    incr passed
    continue
  }
  lappend places $place
  incr added
  set updated {}
  foreach register $registers best $reaches {
    lappend updated [expr {min($best, [distance_to $place {*}$register])}]
  }
  set reaches $updated
}
set farthest_reach [tcl::mathfunc::max {*}$reaches]
puts [format "spares: %d grid clusters at a pitch of %.0f um (%d grid points dropped), %d added for the reach, %d registers passed over, farthest other register %.1f um" \
        $grid_count $pitch $dropped $added $passed $farthest_reach]

# With BITPLANE_SPARE_PULL set, a register farther than that from every
# cluster is moved toward its nearest cluster until it lies at that
# distance, before detailed placement legalizes it. This keeps a margin for
# legalization without adding clusters, which a smaller reach does all over
# the grid.
if {[info exists ::env(BITPLANE_SPARE_PULL)] && $::env(BITPLANE_SPARE_PULL) ne ""} {
  set pull   $::env(BITPLANE_SPARE_PULL)
  set pulled 0
  set moved  0.0
  foreach inst $register_insts register $registers best $reaches {
    if {$best <= $pull} {
      continue
    }
    lassign $register rx ry
    set nearest ""
    set nearest_distance 1e9
    foreach place $places {
      set distance [distance_to $place $rx $ry]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $place
      }
    }
    set cx [expr {[lindex $nearest 0] + $cluster_width / 2}]
    set cy [expr {[lindex $nearest 1] + $cluster_height / 2}]
    set scale [expr {$pull / $nearest_distance}]
    set nx [expr {$cx + ($rx - $cx) * $scale}]
    set ny [expr {$cy + ($ry - $cy) * $scale}]
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] + $nx - $rx}]
    set y [expr {[um [$box yMin]] + $ny - $ry}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set moved [expr {max($moved, $nearest_distance - $pull)}]
    incr pulled
  }
  puts [format "spares: %d registers pulled to %.1f um of their nearest cluster, by at most %.1f um" $pulled $pull $moved]
}

# ----------------------------------------------------------------------
# Groups behind spare clock gates
# ----------------------------------------------------------------------

if {$gated} {
  if {[info exists ::env(BITPLANE_SPARE_GATE_REACH)] && $::env(BITPLANE_SPARE_GATE_REACH) ne ""} {
    set gate_reach $::env(BITPLANE_SPARE_GATE_REACH)
  } else {
    set gate_reach [expr {40 * $row_height}]
  }

  # Each cluster's flop is the first cell of its lower row.
  set flops $places

  proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # Gate place (the median of the flops, as pre-CTS takes it), farthest
  # flop and star wire of a group of cluster indices
  proc group_fit {members} {
    set xs {}
    set ys {}
    foreach index $members {
      lassign [lindex $::flops $index] x y
      lappend xs $x
      lappend ys $y
    }
    set middle [expr {[llength $members] / 2}]
    set gate [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
    set radius 0.0
    set wire 0.0
    foreach index $members {
      set distance [manhattan $gate [lindex $::flops $index]]
      set radius [expr {max($radius, $distance)}]
      set wire [expr {$wire + $distance}]
    }
    list $gate $radius $wire
  }

  # Candidate centres: every flop and the midpoint of every pair of flops
  # that one gate could reach. Each keeps its flops within the reach,
  # nearest first.
  set count [llength $flops]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $flops $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[manhattan [lindex $flops $i] [lindex $flops $j]] <= 2 * $gate_reach} {
        lassign [lindex $flops $i] xi yi
        lassign [lindex $flops $j] xj yj
        lappend centres [list [expr {($xi + $xj) / 2}] [expr {($yi + $yj) / 2}]]
      }
    }
  }
  set candidates {}
  foreach centre $centres {
    set near {}
    for {set i 0} {$i < $count} {incr i} {
      set distance [manhattan $centre [lindex $flops $i]]
      if {$distance <= $gate_reach} {
        lappend near [list $i $distance]
      }
    }
    lappend candidates [lmap entry [lsort -real -index 1 $near] {lindex $entry 0}]
  }

  # Groups are taken one at a time from the clusters still free: at each
  # candidate the nearest free flops, at most group_most, less the
  # farthest until the median gate reaches them all and the group pays
  # for its wire. The largest group wins, then the one that saves most
  # per unit of gated wire.
  set free [lrepeat $count 1]
  set groups {}
  while {[llength $groups] < $count} {
    set best ""
    set best_rate -1.0
    foreach near $candidates {
      set members {}
      foreach index $near {
        if {[lindex $free $index]} {
          lappend members $index
        }
      }
      set members [lrange $members 0 [expr {$group_most - 1}]]
      while {[llength $members]} {
        lassign [group_fit $members] gate radius wire
        if {$radius <= $gate_reach && ([llength $members] == 1 || ([llength $members] - 1) * $pin_uw >= $wire_uw * $wire)} {
          break
        }
        set members [lrange $members 0 end-1]
      }
      if {![llength $members]} {
        continue
      }
      set rate [expr {$wire > 0 ? ([llength $members] - 1) * $pin_uw / $wire : 0.0}]
      if {[llength $members] > [llength $best] || ([llength $members] == [llength $best] && $rate > $best_rate + 1e-9)} {
        set best $members
        set best_rate $rate
      }
    }
    if {$best eq ""} {
      break
    }
    foreach index $best {
      lset free $index 0
    }
    lappend groups [lsort -integer $best]
  }

  # Gates are numbered by their first cluster.
  set groups [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} $groups]
  set group_of [lrepeat $count -1]
  set gate_places {}
  set gated_wire 0.0
  set farthest_flop 0.0
  set sizes {}
  for {set g 0} {$g < [llength $groups]} {incr g} {
    foreach index [lindex $groups $g] {
      lset group_of $index $g
    }
    lassign [group_fit [lindex $groups $g]] gate radius wire
    lappend gate_places $gate
    lappend sizes [llength [lindex $groups $g]]
    set gated_wire [expr {$gated_wire + $wire}]
    set farthest_flop [expr {max($farthest_flop, $radius)}]
  }
  if {[lsearch -exact $group_of -1] >= 0} {
    error "spares.tcl: cluster [lsearch -exact $group_of -1] left without a spare gate"
  }
  set size_counts [dict create]
  foreach size [lsort -integer $sizes] {
    dict incr size_counts $size
  }
  set size_summary {}
  dict for {size groups_of_size} $size_counts {
    lappend size_summary "$groups_of_size of $size"
  }
  set saved [expr {($count - [llength $groups]) * $pin_uw}]
  puts [format "spares: %d spare gates for %d clusters (%s clusters), reach %.1f um, farthest flop %.1f um" \
          [llength $groups] $count [join $size_summary {, }] $gate_reach $farthest_flop]
  puts [format "spares: gated wire %.0f um, %.1f uW of flop clock pins saved, %.3f uW per um of gated wire" \
          $gated_wire $saved [expr {$gated_wire > 0 ? $saved / $gated_wire : 0.0}]]
}

# ----------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------

set fclk_root [[$block findInst $fclk_mux] findITerm X]
if {$fclk_root eq "NULL" || [$fclk_root getNet] eq "NULL"} {
  error "spares.tcl: no net on $fclk_mux/X"
}
set fclk_net [$fclk_root getNet]

# Spare gates with their tie cells and gated clock nets
if {$gated} {
  set gate_master [$db findMaster $gate_name]
  set tie_master  [$db findMaster $gate_tie]
  set gate_clocks {}
  set gate_insts  {}
  set gate_area   0.0
  for {set g 0} {$g < [llength $groups]} {incr g} {
    set name [format "%sgate_%02d" $prefix $g]
    lassign [lindex $gate_places $g] x y
    set x [expr {$core_llx + round(($x - $core_llx) / 0.48) * 0.48}]
    set y [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    set tie [odb::dbInst_create $block $tie_master ${name}_tielo]
    $tie setLocation [expr {round(($x + [um [$gate_master getWidth]]) * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED

    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $low
    [$gate findITerm GATE] connect $low
    [$gate findITerm SCE] connect $low
    $low setDoNotTouch 1
    [$gate findITerm CLK] connect $fclk_net
    set clock [odb::dbNet_create $block ${name}_clock]
    $clock setSigType CLOCK
    [$gate findITerm GCLK] connect $clock

    $gate setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend gate_clocks $clock
    lappend gate_insts [list $name $x $y $gate $tie]
    foreach master [list $gate_master $tie_master] {
      set gate_area [expr {$gate_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}

set listing [open $list_file w]
puts $listing "# Spare cells, written by flow/spares.tcl after global placement"
puts $listing "# cluster x_um y_um instance master"

set number 0
set count_by_type [dict create]
set spare_area 0.0
foreach place $places {
  lassign $place x0 y0
  set name [format "%s%03d" $prefix $number]
  set insts [dict create]
  set line 0
  foreach row_cells $cluster_rows {
    set x $x0
    set y [expr {$y0 + $line * $row_height}]
    foreach entry $row_cells {
      lassign $entry role master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      dict set insts $role $inst
      set x [expr {$x + [dict get $widths $role]}]
      dict incr count_by_type $master_name
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      puts $listing [format "%s %.2f %.2f %s %s" $name [expr {$x0 + $cluster_width / 2}] \
                       [expr {$y0 + $cluster_height / 2}] [$inst getName] $master_name]
    }
    incr line
  }
  foreach {tie loads} $tie_loads {
    set net [odb::dbNet_create $block ${name}_[dict get $tie_net $tie]]
    [[dict get $insts $tie] findITerm [dict get $tie_pin $tie]] connect $net
    foreach load $loads {
      lassign [split $load /] role pin
      [[dict get $insts $role] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  if {$gated} {
    [[dict get $insts flop] findITerm CLK] connect [lindex $gate_clocks [lindex $group_of $number]]
  } else {
    [[dict get $insts flop] findITerm CLK] connect $fclk_net
  }
  dict for {role inst} $insts {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  incr number
}
if {$gated} {
  puts $listing "# group x_um y_um instance master clusters"
  foreach entry $gate_insts group $groups {
    lassign $entry name x y gate tie
    set clusters [lmap index $group {format "%s%03d" $prefix $index}]
    puts $listing [format "%s %.2f %.2f %s %s %s" $name $x $y $name $gate_name [join $clusters]]
    puts $listing [format "%s %.2f %.2f %s %s" $name $x $y ${name}_tielo $gate_tie]
  }
}
close $listing

set summary {}
dict for {master count} $count_by_type {
  lappend summary "$count $master"
}
puts [format "spares: %d clusters, %.0f um2, in %s" $number $spare_area $list_file]
puts "spares: [join $summary {, }]"
if {$gated} {
  puts [format "spares: %d %s, each with a %s of its own, %.0f um2 apart from the clusters" \
          [llength $groups] $gate_name $gate_tie $gate_area]
}
