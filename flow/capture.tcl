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

# The read as sign-off times it: the worst setup path from the SRAM clock
# pin into its capture group, with the clock path that the SRAM and the
# capture register share credited (clock reconvergence pessimism). Its
# credited lag is the early capture clock arrival less the late SRAM clock
# arrival plus that credit. Returns slack, credited lag and register, in ns.
proc read_path {sram} {
  set ends [find_timing_paths -from [get_pins $sram/A_CLK] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "capture.tcl: no timed read from $sram"
  }
  set end [lindex $ends 0]
  set register [get_full_name [get_cells -of_objects [$end pin]]]
  set slack  [expr {[$end slack] * 1e9}]
  set credit [expr {[$end check_crpr] * 1e9}]
  set lag [expr {[$end target_clk_delay] * 1e9 - [get_property [get_pins $sram/A_CLK] arrival_max_rise] + $credit}]
  list $slack $lag $register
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

# Sizes of the delay cells, in the order of their delay on a capture branch
# as the trim first found it.
set ::capture_sizes {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}

proc swap_size {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}

# A stage of delay above each chain of a group; a group without chains is
# delayed at the output of its own clock gate, or else at each of its leaf
# nets. Returns the chains, listed from the top.
proc capture_insert {group chains} {
  set block [ord::get_db_block]
  if {![llength $chains]} {
    set root [gate_root $group]
    if {[llength $root]} {
      insert_buffer -buffer_cell [lindex $::capture_sizes 0] -net [get_nets $root] \
        -buffer_name capture_delay -net_name capture_delay_net
    } else {
      set leaves [dict create]
      foreach cell $group {
        set pin [get_pins $cell/CLK]
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
      dict for {net pins} $leaves {
        insert_buffer -buffer_cell [lindex $::capture_sizes 0] -load_pins $pins \
          -buffer_name capture_delay -net_name capture_delay_net
      }
    }
    set chains [capture_chains $group]
    foreach chain $chains {
      foreach buffer $chain {
        [$block findInst $buffer] setDoNotTouch 1
      }
    }
    return $chains
  }
  set grown {}
  foreach chain $chains {
    set top [lindex $chain 0]
    [$block findInst $top] setDoNotTouch 0
    insert_buffer -buffer_cell [lindex $::capture_sizes 0] -load_pins [get_pins $top/A] \
      -buffer_name capture_delay -net_name capture_delay_net
    set new [get_full_name [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [get_pins $top/A]] -filter "direction == output"]]]
    [$block findInst $new] setDoNotTouch 1
    [$block findInst $top] setDoNotTouch 1
    lappend grown [linsert $chain 0 $new]
  }
  return $grown
}

# The top stage of each chain taken out: the loads of its output net move
# to its input net, and the cell and its output net are destroyed. The
# input nets are listed in ::capture_rewired, whose wires the ECO takes up.
set ::capture_rewired {}
proc capture_remove {chains} {
  set block [ord::get_db_block]
  set shorter {}
  foreach chain $chains {
    set top [lindex $chain 0]
    set inst [$block findInst $top]
    if {$inst eq "NULL" || ![string match capture_delay* $top]} {
      error "capture.tcl: $top is no delay cell of a capture chain"
    }
    $inst setDoNotTouch 0
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    lappend ::capture_rewired [$input getName]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[llength $chain] > 1} {
      lappend shorter [lrange $chain 1 end]
    }
  }
  return $shorter
}

# The clock buffer that heads a group's own subtree below its delay cells,
# when the group has a clock gate of its own and the buffer's sinks are the
# group alone; else none.
proc subtree_head {group} {
  if {![llength [gate_root $group]]} {
    return {}
  }
  set net [get_nets -of_objects [get_pins [lindex $group 0]/CLK]]
  set head {}
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set buffer [get_full_name [get_cells -of_objects $driver]]
    if {![string match sg13g2_buf_* [get_property [get_cells $buffer] ref_name]] || [string match capture_delay* $buffer]} {
      break
    }
    set head $buffer
    set net [get_nets -of_objects [get_pins $buffer/A]]
  }
  if {$head eq "" || [lsort -unique [tree_sinks [get_full_name [get_nets -of_objects [get_pins $head/X]]]]] ne $group} {
    return {}
  }
  return $head
}

# Every assignment of the sizes to the cells that set a group's delay, the
# same in every chain of the group, timed as the read and sorted by slack.
# The cells are the last two of each chain and the head of the group's own
# subtree, or the last three of each chain where the group has none.
proc capture_assignments {sram chains head} {
  set length [llength [lindex $chains 0]]
  set varied [expr {min($length, [llength $head] ? 2 : 3)}]
  set count  [expr {int(pow([llength $::capture_sizes], $varied + [llength $head]))}]
  set timed {}
  for {set code 0} {$code < $count} {incr code} {
    set sizes {}
    set rest $code
    for {set index 0} {$index < $varied + [llength $head]} {incr index} {
      lappend sizes [lindex $::capture_sizes [expr {$rest % [llength $::capture_sizes]}]]
      set rest [expr {$rest / [llength $::capture_sizes]}]
    }
    capture_apply $chains $head $sizes
    lassign [read_path $sram] slack lag
    lappend timed [list $slack $lag $sizes]
  }
  lsort -real -index 0 $timed
}

# The sizes of an assignment: the head's first, if there is one, then the
# last cells of each chain
proc capture_apply {chains head sizes} {
  if {[llength $head]} {
    if {[get_property [get_cells $head] ref_name] ne [lindex $sizes 0]} {
      swap_size $head [lindex $sizes 0]
    }
    set sizes [lrange $sizes 1 end]
  }
  foreach chain $chains {
    set first [expr {[llength $chain] - [llength $sizes]}]
    foreach buffer [lrange $chain $first end] master $sizes {
      if {[get_property [get_cells $buffer] ref_name] ne $master} {
        swap_size $buffer $master
      }
    }
  }
}

# On the routed layout each group is brought to the least lag whose read
# keeps the setup slack kept (BITPLANE_READ_SLACK), either way. Every
# assignment of sizes to its delay cells is timed, and the one with the
# least slack at or above the kept slack stands; the assignments of two
# or three cells lie about 0.01 ns apart. When none reaches the kept
# slack, a stage is added to each chain; when even the fastest exceeds it,
# a stage is taken out and the group timed again, and put back if the
# shorter chains fall short. The caller holds scan_mode at 0, so that the
# arrivals are fclk's alone.
proc capture_aim {sram target} {
  set group  [capture_group $sram]
  set chains [capture_chains $group]
  set head   [subtree_head $group]
  set start  [expr {[llength $head] ? [get_property [get_cells $head] ref_name] : ""}]
  set direction ""
  for {set round 0} {$round < 8} {incr round} {
    if {[llength $head]} {
      swap_size $head $start
    }
    set timed  [capture_assignments $sram $chains $head]
    set length [llength [lindex $chains 0]]
    puts "capture.tcl: $sram, $length stages, read slacks [join [lmap entry $timed {format %.3f [lindex $entry 0]}] { }]"
    if {[lindex $timed end 0] < $target} {
      if {$length >= 5} {
        error "capture.tcl: the read from $sram keeps [format %.3f [lindex $timed end 0]] ns, short of $target ns"
      }
      set chains [capture_insert $group $chains]
      set direction up
      continue
    }
    if {[lindex $timed 0 0] >= $target && $length > 0 && $direction ne "up"} {
      set chains [capture_remove $chains]
      set direction down
      continue
    }
    foreach entry $timed {
      if {[lindex $entry 0] >= $target} {
        set chosen $entry
        break
      }
    }
    capture_apply $chains $head [lindex $chosen 2]
    lassign [read_path $sram] slack lag
    return [list $slack $lag $length [concat $head [lindex $chosen 2]]]
  }
  error "capture.tcl: the capture registers of $sram found no delay in $round rounds"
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
