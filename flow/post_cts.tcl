# ======================================================================
# post_cts.tcl
# Timing repair and SRAM hold cells after the tree
# ======================================================================

# Port delays refer to the mean clock arrival, so the constraints are read
# again now that the tree exists and clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BITPLANE_SDC)

# With spare gates (release 1.5) the capture delays and hold cells of this
# step crowd the rows beside the channel mouths, and legalization pushed
# spare cells into a mouth. The spare cells other than the gates are held
# firm through this step and placed cells again at its end.
set spares_held [expr {[info exists ::env(BITPLANE_SPARE_GATES)] && $::env(BITPLANE_SPARE_GATES) ne ""}]
if {$spares_held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_gate_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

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

# The 135 MHz grade asks for a larger lead, since its fast corner kept only
# 0.019 ns of release 1.0's 0.08 ns at slow.
if {[info exists ::env(BITPLANE_LCLK_LEAD)] && $::env(BITPLANE_LCLK_LEAD) ne ""} {
  set least_lead $::env(BITPLANE_LCLK_LEAD)
}

# Behind the mux the buffers also delay the fclk sinks under tclk, which
# at the grade's larger lead spread the shift tree beyond its skew limit.
# BITPLANE_FCLK_TRIM = port puts them ahead of the mux, on fclk alone.
set trim_ahead [expr {[info exists ::env(BITPLANE_FCLK_TRIM)] && $::env(BITPLANE_FCLK_TRIM) eq "port"}]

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
  if {$trim_ahead} {
    insert_buffer -buffer_cell $trim_cell -load_pins [get_pins u_clock_mux_fclk.mux/A0] \
      -buffer_name fclk_delay -net_name fclk_delay_net
  } else {
    set root [get_nets -of_objects [get_pins u_clock_mux_fclk.mux/X]]
    insert_buffer -buffer_cell $trim_cell -net $root -buffer_name fclk_delay -net_name fclk_delay_net
  }
  estimate_parasitics -placement
}

# The gated fclk branches of release 1.5 deepen the fclk tree, so lclk can
# come far earlier than the lead asks. With BITPLANE_LCLK_MOST set, buffers
# ahead of the lclk clock mux delay lclk alone until the lead is no more
# than that, and the sinks under tclk are not moved.
if {[info exists ::env(BITPLANE_LCLK_MOST)] && $::env(BITPLANE_LCLK_MOST) ne ""} {
  set most_lead $::env(BITPLANE_LCLK_MOST)
  for {set trims 0} {$trims < 8} {incr trims} {
    set lead [expr {[register_mean fclk] - [register_mean lclk]}]
    puts [format "post_cts: lclk %.3f ns ahead of fclk" $lead]
    if {$lead <= $most_lead} {
      break
    }
    insert_buffer -buffer_cell $trim_cell -load_pins [get_pins u_clock_mux_lclk.mux/A0] \
      -buffer_name lclk_delay -net_name lclk_delay_net
    estimate_parasitics -placement
  }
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


# ----------------------------------------------------------------------
# SRAM capture lag
# ----------------------------------------------------------------------

# At 135 MHz a read from a bank or from the sequence table into its capture
# registers fails unless the registers are clocked after the SRAM. The
# branch of each capture group is therefore delayed by buffers of about
# 0.06 to 0.09 ns, until the read keeps BITPLANE_CTS_READ_SLACK of
# setup slack, timed as sign-off times it, with the shared clock path
# credited. That is set below the slack kept on the routed layout, since
# routing moved the lag by -0.04 to +0.07 ns, and the ECO stage brings each
# group to the kept slack on extracted parasitics in steps of about
# 0.01 ns, either way. A group behind a clock gate of its own is delayed at
# the gate output, and any other at each of its leaf nets. Release 1.0 has
# no such step.
#
# A step moves its whole group, by up to 0.16 ns at slow, whether it is at
# the gate output or on each leaf net.
# With BITPLANE_CTS_LAG_MOST set, a step that would put the group's
# credited lag beyond it is taken back, and the read is left short of its
# aim for the ECO stage; the clock report holds that lag to its bound on
# the same placement parasitics.
source [file join [file dirname [info script]] capture.tcl]

proc capture_delay_names {} {
  set names {}
  foreach cell [get_cells -quiet capture_delay*] {
    lappend names [get_full_name $cell]
  }
  return $names
}

# Takes back buffers that insert_buffer has just put on a clock net: the
# loads of each buffer's new net, the one of its two nets that is not in
# nets_before, return to the net it was cut from.
proc remove_capture_delays {names nets_before} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "post_cts: no buffer $name to take back"
    }
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set new_nets {}
    foreach net [list $input_net $output_net] {
      if {[$net getName] ni $nets_before} {
        lappend new_nets $net
      }
    }
    if {[llength $new_nets] != 1} {
      error "post_cts: $name has [llength $new_nets] new nets"
    }
    set new_net [lindex $new_nets 0]
    set old_net [expr {$new_net eq $input_net ? $output_net : $input_net}]
    if {[llength [$new_net getBTerms]]} {
      error "post_cts: the net of $name reaches a port"
    }
    foreach iterm [$new_net getITerms] {
      if {[[$iterm getInst] getName] ne $name} {
        $iterm disconnect
        $iterm connect $old_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new_net
  }
}

proc net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    lappend names [$net getName]
  }
  return $names
}

set capture_cell sg13g2_buf_2
set capture_delays 0
set capture_lag_most ""
if {[info exists ::env(BITPLANE_CTS_LAG_MOST)] && $::env(BITPLANE_CTS_LAG_MOST) ne ""} {
  set capture_lag_most $::env(BITPLANE_CTS_LAG_MOST)
}
if {[info exists ::env(BITPLANE_CTS_READ_SLACK)] && $::env(BITPLANE_CTS_READ_SLACK) ne ""} {
  set cts_read_slack $::env(BITPLANE_CTS_READ_SLACK)
  foreach sram [capture_srams] {
    set group [capture_group $sram]
    if {![llength $group]} {
      error "post_cts: $sram has no capture registers"
    }
    set root [gate_root $group]
    for {set trims 0} {$trims <= 6} {incr trims} {
      lassign [read_path $sram] slack lag register
      puts [format "post_cts: read from %s keeps %.3f ns, %d capture registers %.3f ns after it (credited), %.3f ns (uncredited)" \
              $sram $slack [llength $group] $lag [capture_relation $sram $group]]
      if {$slack >= $cts_read_slack} {
        break
      }
      if {$trims == 6} {
        error "post_cts: the read from $sram keeps [format %.3f $slack] ns"
      }
      set placed_before [capture_delay_names]
      set nets_before [net_names]
      if {[llength $root]} {
        insert_buffer -buffer_cell $capture_cell -net [get_nets $root] \
          -buffer_name capture_delay -net_name capture_delay_net
        incr capture_delays
      } else {
        set leaves [dict create]
        foreach cell $group {
          set pin [get_pins $cell/CLK]
          dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $leaves {
          insert_buffer -buffer_cell $capture_cell -load_pins $pins \
            -buffer_name capture_delay -net_name capture_delay_net
          incr capture_delays
        }
      }
      estimate_parasitics -placement
      if {$capture_lag_most ne ""} {
        lassign [read_path $sram] stepped_slack stepped_lag
        if {$stepped_lag > $capture_lag_most} {
          set placed {}
          foreach name [capture_delay_names] {
            if {$name ni $placed_before} {
              lappend placed $name
            }
          }
          if {![llength $placed]} {
            error "post_cts: no new buffer found on the capture clock of $sram"
          }
          puts [format "post_cts: a step would put the capture registers of %s %.3f ns after it (credited), more than %.3f ns; %d buffers taken back" \
                  $sram $stepped_lag $capture_lag_most [llength $placed]]
          remove_capture_delays $placed $nets_before
          incr capture_delays -[llength $placed]
          estimate_parasitics -placement
          lassign [read_path $sram] slack lag register
          puts [format "post_cts: read from %s keeps %.3f ns, %d capture registers %.3f ns after it (credited), left to the ECO stage" \
                  $sram $slack [llength $group] $lag]
          break
        }
      }
    }
  }
}
puts "post_cts: $capture_delays buffers delay the SRAM capture registers"

# ----------------------------------------------------------------------
# tclk legs
# ----------------------------------------------------------------------

# In shift mode tclk passes each clock mux, and the lclk, pclk and rclk
# trees, shallower than fclk's, brought their sinks about 0.15 ns before
# the fclk sinks at slow, which widened tclk's skew by that much. With
# BITPLANE_TCLK_LEGS = balance, the leg from tclk into each of those muxes
# gets buffers of about 0.09 ns until the mean late arrival at the
# registers of its tree is within half a buffer of that of the fclk tree.
# The functional inputs of the muxes are not touched, so the functional
# relations, the fclk and lclk match among them, stay as they are.
proc tree_registers {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*buf* $master] || [string match sg13g2_*lgcp* $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set pins [concat $pins [tree_registers [get_full_name [get_nets -of_objects $output]]]]
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tree_mean {domain} {
  set pins [tree_registers [get_full_name [get_nets -of_objects [get_pins u_clock_mux_$domain.mux/X]]]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

set tclk_delays 0
if {[info exists ::env(BITPLANE_TCLK_LEGS)] && $::env(BITPLANE_TCLK_LEGS) eq "balance"} {
  set leg_cell sg13g2_buf_2
  set leg_step 0.09
  set_case_analysis 1 [get_ports scan_mode]
  foreach domain {lclk pclk rclk} {
    for {set trims 0} {$trims <= 4} {incr trims} {
      set behind [expr {[tree_mean fclk] - [tree_mean $domain]}]
      puts [format "post_cts: under tclk the %s registers %.3f ns before the fclk registers" $domain $behind]
      if {$behind <= $leg_step / 2.0 || $trims == 4} {
        break
      }
      insert_buffer -buffer_cell $leg_cell -load_pins [get_pins u_clock_mux_$domain.mux/A1] \
        -buffer_name tclk_delay -net_name tclk_delay_net
      estimate_parasitics -placement
      incr tclk_delays
    }
  }
}
puts "post_cts: $tclk_delays buffers on the tclk legs"
unset_case_analysis [get_ports scan_mode]

set trim_cells [get_cells -quiet {fclk_delay* sram_clock_delay* capture_delay* tclk_delay* lclk_delay*}]
if {[llength $trim_cells]} {
  set_dont_touch $trim_cells
}

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

repair_timing_helper -setup

# ----------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------

# Release 1.5 gives cells on paths with slack to spare a smaller size.
# Each path keeps BITPLANE_POWER_FLOOR of setup slack at slow on placement
# parasitics, the most that routing and extraction took from a path of
# release 1.3, so that no recovered path fails once routed.
if {[info exists ::env(BITPLANE_POWER_FLOOR)] && $::env(BITPLANE_POWER_FLOOR) ne ""} {
  repair_timing -recover_power 100 -setup_margin $::env(BITPLANE_POWER_FLOOR) -verbose
  estimate_parasitics -placement
}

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

# ----------------------------------------------------------------------
# Unloaded cells
# ----------------------------------------------------------------------

# Setup repair can leave a rebuffered inverter whose output drives nothing.
# Such cells are removed, and so are the drivers they leave unloaded. The
# spare cells (spare_*) of a spare variant drive nothing by design, and
# stay.
proc unloaded_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set loaded  0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        incr loaded
      }
    }
    if {$outputs && !$loaded} {
      lappend found $inst
    }
  }
  return $found
}

set block   [ord::get_db_block]
set removed 0
while {[llength [set unloaded [unloaded_cells $block]]]} {
  foreach inst $unloaded {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "post_cts: $removed unloaded cells removed"

detailed_placement
check_placement -verbose

# Spare cells held firm above are placed cells again.
if {$spares_held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The tree and the repairs have added cells since the grid was connected.
global_connect
