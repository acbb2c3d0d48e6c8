# ======================================================================
# pins.tcl
# Signal pins by interface and edge
# ======================================================================

# The regions follow the placed macros, so this runs after macros.tcl.

set halo         30.0
set memory_span  1000.0
set clock_span   40.0
set pixel_span   160.0
set pin_pitch    1.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre [expr {double([$die xMax]) / $dbu / 2.0}]

# ----------------------------------------------------------------------
# Macro edges
# ----------------------------------------------------------------------

proc macro_box {block name_pattern dbu} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name_pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                   [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "pins.tcl: no placed macro named $name_pattern"
}

# Channel between the bank rows, on the east side. The load bus keeps to
# it unless it needs more than pin_pitch per pin.
set channel_bottom [lindex [macro_box $block *bank3* $dbu] 3]
set channel_top    [lindex [macro_box $block *bank1* $dbu] 1]

# South edge between the degamma tables and the sequence table, with the
# clocks at the die centre unless that leaves under 100 um on either side
set south_west [expr {[lindex [macro_box $block *degamma_blue* $dbu] 2] + $halo}]
set south_east [expr {[lindex [macro_box $block *sequence_table* $dbu] 0] - $halo}]
set south_mid  [expr {min(max($centre, $south_west + 100.0), $south_east - 100.0)}]

# Pixel input just above the degamma tables
set pixel_bottom [expr {[lindex [macro_box $block *degamma_red* $dbu] 3] + $halo}]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set pixel_ports  [ports_matching $block {pix_*}]
set memory_ports [ports_matching $block {mem_*}]
set load_ports   [ports_matching $block {load_*}]
set clock_ports  [ports_matching $block {fclk lclk pclk rclk tclk}]
set test_ports   [ports_matching $block {rst_* scan_*}]
set reg_ports    [ports_matching $block {reg_*}]

set placed [concat $pixel_ports $memory_ports $load_ports $clock_ports $test_ports $reg_ports]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins.tcl: ports outside every group: $missing"
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

proc region {edge low high} {
  format "%s:%.2f-%.2f" $edge $low $high
}

set_io_pin_constraint -pin_names $pixel_ports \
  -region [region left $pixel_bottom [expr {$pixel_bottom + $pixel_span}]]
set_io_pin_constraint -pin_names $memory_ports \
  -region [region top [expr {$centre - $memory_span / 2}] [expr {$centre + $memory_span / 2}]]
set load_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set load_span   [expr {max($channel_top - $channel_bottom, $pin_pitch * [llength $load_ports])}]
set_io_pin_constraint -pin_names $load_ports \
  -region [region right [expr {$load_middle - $load_span / 2}] [expr {$load_middle + $load_span / 2}]]
set_io_pin_constraint -pin_names $clock_ports \
  -region [region bottom [expr {$south_mid - $clock_span / 2}] [expr {$south_mid + $clock_span / 2}]]
set_io_pin_constraint -pin_names $test_ports \
  -region [region bottom $south_west [expr {$south_mid - $clock_span}]]
set_io_pin_constraint -pin_names $reg_ports \
  -region [region bottom [expr {$south_mid + $clock_span}] $south_east]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set horizontal_layer Metal3
set vertical_layer   Metal2
if {[info exists ::env(IO_PLACER_H)]} {
  set horizontal_layer $::env(IO_PLACER_H)
}
if {[info exists ::env(IO_PLACER_V)]} {
  set vertical_layer $::env(IO_PLACER_V)
}

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer
