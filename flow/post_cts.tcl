# ======================================================================
# post_cts.tcl
# Timing repair and SRAM hold cells after the tree
# ======================================================================

# Port delays refer to the mean clock arrival, so the constraints are read
# again now that the tree exists and clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BITPLANE_SDC)

estimate_parasitics -placement

# ----------------------------------------------------------------------
# fclk and lclk match
# ----------------------------------------------------------------------

# lclk should reach its registers about 0.1 ns before fclk, which gives the
# 128-bit hand-off from fclk to lclk its hold margin. The tree builder
# balances each clock on its own, so while lclk is not at least 0.05 ns
# early, a buffer behind the fclk clock mux delays the whole fclk tree, by
# about 0.09 ns at the slow corner. Routing later adds 0.05 to 0.09 ns to
# the lead. The functional trees alone are measured.
set trim_cell  sg13g2_buf_4
set least_lead 0.05

proc register_mean {clock} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach found [get_property $pin clocks] {
      lappend clocks [get_full_name $found]
    }
    if {$clock ni $clocks} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / max($count, 1)}
}

set_case_analysis 0 [get_ports scan_mode]
for {set trims 0} {$trims < 4} {incr trims} {
  set lead [expr {[register_mean fclk] - [register_mean lclk]}]
  puts [format "post_cts: lclk %.3f ns ahead of fclk" $lead]
  if {$lead >= $least_lead} {
    break
  }
  set root [get_nets -of_objects [get_pins u_clock_mux_fclk.mux/X]]
  insert_buffer -buffer_cell $trim_cell -net $root -buffer_name fclk_delay -net_name fclk_delay_net
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------

# An SRAM clock pin may lead the fclk register mean by 0.15 ns at most.
# Routing added up to 0.07 ns to the lead of the degamma tables, whose clock
# runs farthest, so a pin that leads by more than 0.06 ns here gets a
# buffer of its own in front of it.
set sram_delay_cell sg13g2_buf_1
set sram_most_lead  0.06

set fclk_mean [register_mean fclk]
set sram_delays 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_pins -quiet [$inst getName]/A_CLK]
  for {set trims 0} {$trims < 2 && [llength $clock_pin]} {incr trims} {
    set lead [expr {$fclk_mean - [get_property $clock_pin arrival_max_rise]}]
    puts [format "post_cts: %s leads fclk by %.3f ns" [$inst getName] $lead]
    if {$lead <= $sram_most_lead} {
      break
    }
    insert_buffer -buffer_cell $sram_delay_cell -load_pins $clock_pin \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
    incr sram_delays
  }
}
puts "post_cts: $sram_delays buffers in front of SRAM clock pins"
unset_case_analysis [get_ports scan_mode]

set trim_cells [get_cells -quiet {fclk_delay* sram_clock_delay*}]
if {[llength $trim_cells]} {
  set_dont_touch $trim_cells
}

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

repair_timing_helper -setup

# ----------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------

# The SRAM data, address and enable pins hold for up to 1.0 ns at the slow
# corner, against about 0.35 ns of clock-to-output. Each pin that misses is
# given its own chain of delay cells, one for every 0.6 ns missing, so that
# hold repair does not build the same delay from small buffers. The bit
# masks are tied off and are skipped.
set delay_cell     sg13g2_dlygate4sd3_1
set delay_per_cell 0.60
set hold_margin    $::env(HOLD_SLACK_MARGIN)
set sram_inputs    {A_ADDR* A_DIN* A_WEN A_REN A_MEN}

set delayed_pins 0
set delay_count  0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set pin_name [get_property $pin lib_pin_name]
    set matched 0
    foreach pattern $sram_inputs {
      if {[string match $pattern $pin_name]} {
        set matched 1
      }
    }
    if {!$matched || [get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $hold_margin} {
      continue
    }
    set cells [expr {min(3, int(ceil(($hold_margin - $slack) / $delay_per_cell)))}]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -buffer_name sram_hold -net_name sram_hold_net
    }
    incr delayed_pins
    incr delay_count $cells
  }
}
puts "post_cts: $delay_count $delay_cell on $delayed_pins SRAM input pins"

# Later repairs would take the chains for plain buffers and remove them.
set sram_hold_cells [get_cells -quiet sram_hold*]
if {[llength $sram_hold_cells]} {
  set_dont_touch $sram_hold_cells
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -hold

detailed_placement
check_placement -verbose

# The tree and the repairs have added cells since the grid was connected.
global_connect
