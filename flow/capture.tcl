# ======================================================================
# capture.tcl
# SRAM capture groups and their clock lag
# ======================================================================

# A capture group holds the registers that an SRAM's read data drives with
# no logic between. Its lag is the earliest early clock arrival at the
# group less the late arrival at the SRAM clock pin, at slow. A session
# with every corner loaded gives the slow late arrival as the largest, and
# the early one is scaled from it by the derates of the constraints.

proc capture_group {sram} {
  set group {}
  foreach pin [get_pins $sram/A_DOUT*] {
    set group [concat $group [read_loads [get_nets -of_objects $pin]]]
  }
  lsort -unique $group
}

# Registers whose D a net drives, directly or through buffers
proc read_loads {net} {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells $cell] ref_name]
    if {[string match sg13g2_buf_* $master]} {
      set registers [concat $registers [read_loads [get_nets -of_objects [get_pins $cell/X]]]]
    } elseif {[get_property $pin lib_pin_name] eq "D" && [llength [get_pins -quiet $cell/CLK]]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc capture_relation {sram group} {
  set early_scale [expr {0.95 / 1.05}]
  set earliest 1e9
  foreach cell $group {
    set arrival [expr {[get_property [get_pins $cell/CLK] arrival_max_rise] * $early_scale}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  expr {$earliest - [get_property [get_pins $sram/A_CLK] arrival_max_rise]}
}

proc gate_root {group} {
  set roots {}
  foreach cell $group {
    set net [get_nets -of_objects [get_pins $cell/CLK]]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {[string match sg13g2_*lgcp* $master]} {
        lappend roots [get_full_name $net]
        break
      }
      if {![string match sg13g2_*buf* $master]} {
        return {}
      }
      set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    return {}
  }
  if {[lsort -unique [tree_sinks $roots]] ne $group} {
    return {}
  }
  return $roots
}

proc tree_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match sg13g2_*buf* [get_property [get_cells $cell] ref_name]]} {
      set sinks [concat $sinks [tree_sinks [get_full_name [get_nets -of_objects [get_pins $cell/X]]]]]
    } else {
      lappend sinks $cell
    }
  }
  return $sinks
}


# Delay cells above a register clock pin, listed from the top
proc delay_chain {cell} {
  set chain {}
  set net [get_nets -of_objects [get_pins $cell/CLK]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set buffer [get_full_name [get_cells -of_objects $driver]]
    if {![string match sg13g2_buf_* [get_property [get_cells $buffer] ref_name]]} {
      break
    }
    if {[string match capture_delay* $buffer]} {
      set chain [linsert $chain 0 $buffer]
    }
    set net [get_nets -of_objects [get_pins $buffer/A]]
  }
  return $chain
}

proc capture_chains {group} {
  set chains {}
  foreach cell $group {
    set chain [delay_chain $cell]
    if {[llength $chain] && $chain ni $chains} {
      lappend chains $chain
    }
  }
  return $chains
}

# On the routed layout each group is brought to the least lag that meets
# the target. The next buffer in a chain is first given a slower size, in
# the order below, the same one in every chain, and a stage is added to
# each chain only once every buffer has the slowest.
set ::capture_sizes {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}

proc swap_size {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}

proc capture_trim {sram group target} {
  set chains [capture_chains $group]
  if {![llength $chains]} {
    error "capture.tcl: the capture registers of $sram have no delay cells"
  }
  set slowest [lindex $::capture_sizes end]
  for {set step 0} {$step < 24} {incr step} {
    set lag [capture_relation $sram $group]
    if {$lag >= $target} {
      return [list $lag $step]
    }
    set length [llength [lindex $chains 0]]
    set position -1
    for {set index 0} {$index < $length} {incr index} {
      set master [get_property [get_cells [lindex $chains 0 $index]] ref_name]
      if {$master ne $slowest} {
        set position $index
        break
      }
    }
    if {$position >= 0} {
      set next [lindex $::capture_sizes [expr {[lsearch $::capture_sizes $master] + 1}]]
      foreach chain $chains {
        swap_size [lindex $chain $position] $next
      }
      continue
    }
    set grown {}
    foreach chain $chains {
      set top [lindex $chain 0]
      [[ord::get_db_block] findInst $top] setDoNotTouch 0
      insert_buffer -buffer_cell [lindex $::capture_sizes 0] -load_pins [get_pins $top/A] \
        -buffer_name capture_delay -net_name capture_delay_net
      set added [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects [get_pins $top/A]] -filter "direction == output"]]]
      [[ord::get_db_block] findInst $added] setDoNotTouch 1
      [[ord::get_db_block] findInst $top] setDoNotTouch 1
      lappend grown [linsert [lmap buffer $chain {set buffer}] 0 $added]
    }
    set chains $grown
  }
  error "capture.tcl: $sram stays [format %.3f [capture_relation $sram $group]] ns after its capture registers"
}

# Capture SRAMs of the grade: the banks and the sequence table
proc capture_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_1P_512x* [[$inst getMaster] getName]]} {
      lappend srams [$inst getName]
    }
  }
  return $srams
}
