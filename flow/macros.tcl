# ======================================================================
# macros.tcl
# SRAM placement, keep-outs and row cuts
# ======================================================================

set halo            30.0
set north_band      100.0
set channel_density 0.60

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------

proc find_macro {block master_pattern name_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] \
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: expected one $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set bank_master     RM_IHPSG13_1P_512x64_*
set degamma_master  RM_IHPSG13_1P_256x16_*
set sequence_master RM_IHPSG13_1P_512x32_*

foreach index {0 1 2 3} {
  set bank($index) [find_macro $block $bank_master *bank${index}*]
}
foreach color {red green blue} {
  set degamma($color) [find_macro $block $degamma_master *degamma_${color}*]
}
set sequence_table [find_macro $block $sequence_master *sequence_table*]

set bank_width     [expr {double([[$bank(0) getMaster] getWidth]) / $dbu}]
set bank_height    [expr {double([[$bank(0) getMaster] getHeight]) / $dbu}]
set degamma_width  [expr {double([[$degamma(red) getMaster] getWidth]) / $dbu}]
set sequence_width [expr {double([[$sequence_table getMaster] getWidth]) / $dbu}]

# ----------------------------------------------------------------------
# Channel height
# ----------------------------------------------------------------------

# The channel between the bank rows holds the bank arbiter, the plane
# select network of the corner turn and the beat assembly of the load
# formatter. Only registers keep their module in a flat netlist, so the
# channel logic is taken as its share of the flops times the mean cell
# area per flop, placed at no more than channel_density.
set channel_patterns {
  {^u_bank_arbiter[./]}
  {^u_corner_turn[./].*plane}
  {^u_load_formatter[./].*beat}
}

set cell_area      0.0
set flop_total     0
set flop_channel   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  incr flop_total
  foreach pattern $channel_patterns {
    if {[regexp $pattern [$inst getName]]} {
      incr flop_channel
      break
    }
  }
}

set core_width      [expr {$core_urx - $core_llx}]
set channel_area    [expr {$cell_area * $flop_channel / max($flop_total, 1)}]
set channel_rows    [expr {int(ceil($channel_area / ($channel_density * $core_width) / $row_height))}]

# A grade keeps the channel of release 1.0, 69 rows, so that every macro
# stays where the chip has it.
if {[info exists ::env(BITPLANE_CHANNEL_ROWS)] && $::env(BITPLANE_CHANNEL_ROWS) ne ""} {
  puts "macros: the netlist asks for $channel_rows channel rows, $::env(BITPLANE_CHANNEL_ROWS) kept"
  set channel_rows $::env(BITPLANE_CHANNEL_ROWS)
}
set channel_height  [expr {$channel_rows * $row_height}]
set channel_gap     [expr {$channel_height + 2.0 * $halo}]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Origins go on the site and row grid of the core. Banks on the east side
# end up to one site short of the core edge.
proc snap_x {x core_llx site_width} {
  expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}
}
proc snap_y {y core_lly row_height} {
  expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}
}

proc place_fixed {inst x y orient dbu} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

set west_x       $core_llx
set east_x       [snap_x [expr {$core_urx - $bank_width}] $core_llx $site_width]
set upper_y      [snap_y [expr {$core_ury - $north_band - $halo - $bank_height}] $core_lly $row_height]
set lower_y      [snap_y [expr {$upper_y - $channel_gap - $bank_height}] $core_lly $row_height]

set sequence_height [expr {double([[$sequence_table getMaster] getHeight]) / $dbu}]
if {$lower_y - $halo < $core_lly + $sequence_height + $halo} {
  error "macros.tcl: the bank rows leave no room for the south macros"
}
if {$east_x - $bank_width - $west_x < 2.0 * $halo} {
  error "macros.tcl: the core is too narrow for a spine between the banks"
}

# Banks: pins of both rows face the channel
place_fixed $bank(0) $west_x $upper_y R0 $dbu
place_fixed $bank(1) $east_x $upper_y R0 $dbu
place_fixed $bank(2) $west_x $lower_y MX $dbu
place_fixed $bank(3) $east_x $lower_y MX $dbu

# Degamma tables: south-west, pins up to the pixel path
set x $core_llx
foreach color {red green blue} {
  place_fixed $degamma($color) [snap_x $x $core_llx $site_width] $core_lly MX $dbu
  set x [expr {$x + $degamma_width + $halo}]
}

# Sequence table: south-east, pins up to the sequencer
place_fixed $sequence_table [snap_x [expr {$core_urx - $sequence_width}] $core_llx $site_width] \
  $core_lly MX $dbu

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# A hard blockage covers each macro and its halo, clipped to the core,
# and the rows under it are cut so that no cell can be legalized there.
foreach inst [list $bank(0) $bank(1) $bank(2) $bank(3) \
                   $degamma(red) $degamma(green) $degamma(blue) $sequence_table] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set spine_width [expr {$east_x - ($west_x + $bank_width)}]
puts [format "macros: channel %d of %d flops, %.0f um2 at %.0f%% -> %.2f um of rows, %.2f um between banks" \
        $flop_channel $flop_total $channel_area [expr {100 * $channel_density}] \
        $channel_height $channel_gap]
puts [format "macros: spine %.2f um between banks, %.2f um of it free of halos" \
        $spine_width [expr {$spine_width - 2.0 * $halo}]]
puts [format "macros: upper banks at y %.2f, lower banks at y %.2f, %.2f um of core below them" \
        $upper_y $lower_y [expr {$lower_y - $core_lly}]]
