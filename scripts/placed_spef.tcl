# ----------------------------------------------------------------------
# placed_spef.tcl
# Placement parasitics of a database with a clock tree, for one corner
# ----------------------------------------------------------------------

# SPEF_DATABASE is a database after the clock tree, before routing.
# Its wires are estimated from placement with the platform's layer values,
# as the flow estimates them at that stage, and written to SPEF_FILE, so
# that the clock report can judge the tree before routing. SPEF_CORNER
# names the corner whose Liberty views are read; the estimate scales the
# capacitance 12% up at slow and 12% down at fast, as the corners are
# extracted after routing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   $::env(SPEF_CORNER)
set stdcell_view [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_view    [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set scale        [dict create slow 1.12 typ 1.00 fast 0.88]

if {![dict exists $stdcell_view $corner]} {
  puts "FAIL placed_spef: no corner $corner"
  exit 1
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/${macro}_[dict get $sram_view $corner].lib
}
read_db $::env(SPEF_DATABASE)
set ::clock_tree_built 1
# The flow constraints hold no pin by case analysis, so every net is
# estimated.
read_sdc constraints/bitplane_formatter_flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE).unscaled

# SPEF_ESTIMATE_EDIT, a sed expression, edits the estimate first, for the
# kept bad input of tests/cases.
if {[info exists ::env(SPEF_ESTIMATE_EDIT)]} {
  exec sed -i -e $::env(SPEF_ESTIMATE_EDIT) $::env(SPEF_FILE).unscaled
}

# The capacitance unit carries the corner's scale.
set channel [open $::env(SPEF_FILE).unscaled]
set text [read $channel]
close $channel

# SPEF_ESTIMATE_DROP_PIN names a driver pin whose net the estimate then
# leaves out, for the kept bad input of tests/cases. A pin without a net,
# or a net that the estimate does not hold, stops the run.
if {[info exists ::env(SPEF_ESTIMATE_DROP_PIN)]} {
  set pin [get_pins -quiet $::env(SPEF_ESTIMATE_DROP_PIN)]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1 || [llength $net] != 1} {
    puts "FAIL placed_spef: no net on the pin $::env(SPEF_ESTIMATE_DROP_PIN) to leave out"
    exit 1
  }
  # Names in the map escape the hierarchy's dots and brackets.
  set mapped [regsub -all {([.\[\]])} [get_full_name $net] {\\\1}]
  set index ""
  foreach line [split $text \n] {
    if {[lindex [split $line] 1] eq $mapped && [string match {\**} [lindex [split $line] 0]]} {
      set index [lindex [split $line] 0]
      break
    }
  }
  set start [string first "\n*D_NET $index " $text]
  if {$index eq "" || $start < 0} {
    puts "FAIL placed_spef: the estimate holds no net [get_full_name $net]"
    exit 1
  }
  set end [string first "\n*END\n" $text $start]
  set text [string replace $text $start [expr {$end + 5}]]
  puts "NOTE placed_spef: left out the net [get_full_name $net] ($index)"
}
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  puts "FAIL placed_spef: no capacitance unit of 1 PF in the estimate"
  exit 1
}
set channel [open $::env(SPEF_FILE) w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $scale $corner] PF"] $text]
close $channel
file delete $::env(SPEF_FILE).unscaled
puts "PASS placed_spef: $::env(SPEF_FILE)"
