# ----------------------------------------------------------------------
# slack_shift.tcl
# Setup slack of every endpoint at slow
# ----------------------------------------------------------------------

# Run once on a placed database with placement parasitics and once on the
# final database with its extracted parasitics; the two tables show what
# routing and extraction took from each path.
set database $::env(SLACK_DATABASE)
set table    $::env(SLACK_TABLE)
set spef     [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]

set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/bitplane_formatter_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Endpoints
set endpoints [all_registers -edge_triggered -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend endpoints $pin
    }
  }
}

set channel [open $table w]
set count 0
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e10} {
    continue
  }
  puts $channel [format "%s %.4f" [get_full_name $pin] $slack]
  incr count
}
close $channel
if {$count == 0} {
  puts "FAIL slack_shift: no timed endpoint in $database"
  exit 1
}
puts "slack_shift: $count endpoints written to $table"
