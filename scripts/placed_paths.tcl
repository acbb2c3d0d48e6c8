# ----------------------------------------------------------------------
# placed_paths.tcl
# Worst setup paths of each interface at slow
# ----------------------------------------------------------------------

# PATHS_DATABASE is a placed database, before the clock tree, so clocks
# are ideal, and wires are estimated from placement. The functional
# constraints are read with their derates and uncertainties.
set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PATHS_DATABASE)

# A routed database is timed with its slow parasitics in PATHS_SPEF and the
# clocks propagated.
if {[info exists ::env(PATHS_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc constraints/bitplane_formatter_func.sdc
  read_spef $::env(PATHS_SPEF)
} else {
  read_sdc constraints/bitplane_formatter_func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

report_tns
report_wns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------
# Paths by interface
# ----------------------------------------------------------------------

set groups {
  "bank read"        {-through [get_pins u_bank_arbiter.bank0.macro/A_DOUT*]}
  "sequence table"   {-through [get_pins u_sequencer.sequence_table.macro/A_DOUT*]}
  "memory port out"  {-to [get_ports mem_* -filter "direction == output"]}
  "memory port in"   {-from [get_ports mem_* -filter "direction == input"]}
  "load bus"         {-to [get_ports load_*]}
  "reset scheduler"  {-to [get_pins u_reset_scheduler.*/D]}
  "fclk to lclk"     {-from [all_registers -clock fclk] -to [all_registers -clock lclk]}
  "lclk to fclk"     {-from [all_registers -clock lclk] -to [all_registers -clock fclk]}
}
foreach {name selection} $groups {
  set paths [eval find_timing_paths -path_delay max $selection]
  if {![llength $paths]} {
    puts "PATHS $name: none"
    continue
  }
  set path [lindex $paths 0]
  puts [format "PATHS %-16s %+.3f ns  %s -> %s" $name [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
