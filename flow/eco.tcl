# ======================================================================
# eco.tcl
# Last timing repairs on the routed database
# ======================================================================

set ::clock_tree_built 1
read_sdc $::env(BITPLANE_SDC)

set hold_margin $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# One extraction with the platform rules, read at each corner with its
# capacitance scaled, 12% up at slow and 12% down at fast, as sign-off
# extracts the corners.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

proc read_corner_parasitics {spef scales} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} $scales {
    set scaled [file rootname $spef]_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $scaled
  }
}

proc extract_corners {stem scales} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  read_corner_parasitics $stem.spef $scales
}

extract_corners $::env(RESULTS_DIR)/5_3_eco_before $capacitance_scale

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
puts [format "eco: before repair, setup %.3f ns, hold %.3f ns" [expr {$setup_before * 1e9}] \
        [expr {$hold_before * 1e9}]]

# A grade that delays its SRAM capture registers brings each group to the
# least lag whose read keeps BITPLANE_READ_SLACK of setup slack, as timed
# here on the extracted parasitics with the shared clock path credited.
source [file join [file dirname [info script]] capture.tcl]

set capture_aimed {}
if {[info exists ::env(BITPLANE_READ_SLACK)] && $::env(BITPLANE_READ_SLACK) ne ""} {
  set read_slack $::env(BITPLANE_READ_SLACK)
  set_case_analysis 0 [get_ports scan_mode]
  foreach sram [capture_srams] {
    lassign [read_path $sram] slack lag register
    puts [format "eco: read from %s keeps %.3f ns, credited lag %.3f ns, at %s" $sram $slack $lag $register]
    lappend capture_aimed $sram
  }
  unset_case_analysis [get_ports scan_mode]
}

if {$setup_before >= 0 && $hold_before >= $hold_margin * 1e-9 && ![llength $capture_aimed]} {
  puts "eco: timing met on extracted parasitics, nothing to repair"
  return
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells that stand now are locked while the new ones are legalized, so that
# only the changed nets need routing again.
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

if {[llength $capture_aimed]} {
  set_case_analysis 0 [get_ports scan_mode]
  foreach sram $capture_aimed {
    lassign [capture_aim $sram $read_slack] slack lag stages sizes
    puts [format "eco: read from %s keeps %.3f ns, credited lag %.3f ns, %d stages of %s" $sram $slack $lag \
            $stages [join $sizes { }]]
  }
  unset_case_analysis [get_ports scan_mode]
}

set setup_before [sta::worst_slack_cmd max]
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are taken up.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $standing $name] && [dict get $standing $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A net whose loads a removed delay cell handed on has no new or moved
# cell of its own on it.
foreach name $::capture_rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

extract_corners $::env(RESULTS_DIR)/5_3_eco_after $capacitance_scale
puts [format "eco: after repair, setup %.3f ns, hold %.3f ns" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
