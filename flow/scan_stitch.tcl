# ======================================================================
# scan_stitch.tcl
# Six scan chains stitched by placement
# ======================================================================

# Runs after the first global placement. The flops of each clock tree
# follow a Hilbert curve over the core, the trees one after another, and
# that order is cut into six chains. A chain so covers one compact region,
# and the whole order changes tree only three times.

set chain_count   6
set curve_order   6
set lockup_name   sg13g2_dllrq_1
set tie_high_name sg13g2_tiehi
set buffer_name   sg13g2_buf_1
set gate_name     sg13g2_and2_1

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set lockup_master   [$db findMaster $lockup_name]
set tie_high_master [$db findMaster $tie_high_name]
set buffer_master   [$db findMaster $buffer_name]
set gate_master     [$db findMaster $gate_name]
set scan_mode_net   [[$block findBTerm scan_mode] getNet]

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock tree of a flop: the clock mux at its root, found back through
# clock gates and buffers, or the port where no mux is met
proc clock_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    if {[regexp {u_clock_mux_([A-Za-z0-9]+)} [$inst getName] -> tree]} {
      return $tree
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return [$inst getName]
    }
    set net $next
  }
  return unknown
}

proc hilbert_index {order x y} {
  set n [expr {1 << $order}]
  set index 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_first_stage {name} {
  regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} $name
}

proc new_cell {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    error "scan_stitch.tcl: [$inst getName] is not a scan flop"
  }
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count flops for $chain_count chains"
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

set cells     [expr {1 << $curve_order}]
set core_llx  [$core xMin]
set core_lly  [$core yMin]
set step_x    [expr {double([$core dx]) / $cells}]
set step_y    [expr {double([$core dy]) / $cells}]

set tree_of [dict create]
set keyed {}
foreach flop $flops {
  set clock_net [[$flop findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $tree_of $clock_name]} {
    dict set tree_of $clock_name [clock_tree $clock_net]
  }
  set tree [dict get $tree_of $clock_name]
  lassign [centre $flop] x y
  set column [expr {min($cells - 1, max(0, int(($x - $core_llx) / $step_x)))}]
  set row    [expr {min($cells - 1, max(0, int(($y - $core_lly) / $step_y)))}]
  lappend keyed [list $tree [hilbert_index $curve_order $column $row] $x $y $flop]
}

# Trees that sit early on the curve come first
set tree_sum [dict create]
set tree_size [dict create]
foreach entry $keyed {
  lassign $entry tree index
  dict incr tree_sum $tree $index
  dict incr tree_size $tree
}
set tree_rank {}
dict for {tree sum} $tree_sum {
  lappend tree_rank [list $tree [expr {double($sum) / [dict get $tree_size $tree]}]]
}
set tree_order {}
foreach entry [lsort -real -index 1 $tree_rank] {
  lappend tree_order [lindex $entry 0]
}

set ordered {}
foreach tree $tree_order {
  set members {}
  foreach entry $keyed {
    if {[lindex $entry 0] eq $tree} {
      lappend members $entry
    }
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $members]]] {
    lappend ordered [list [lindex $entry 4] $tree]
  }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Lengths differ by one flop at most
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# Chains pair with the scan ports from west to east
set port_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "scan_stitch.tcl: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set pins [$port getBPins]
  set x $chain
  if {[llength $pins] > 0 && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set x [lindex [centre [lindex $pins 0]] 0]
  }
  lappend port_x [list $chain $x]
}
set chain_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sum 0
  foreach entry [lindex $chains $chain] {
    incr sum [lindex [centre [lindex $entry 0]] 0]
  }
  lappend chain_x [list $chain [expr {double($sum) / [llength [lindex $chains $chain]]}]]
}
set paired [dict create]
foreach port [lsort -real -index 1 $port_x] region [lsort -real -index 1 $chain_x] {
  dict set paired [lindex $port 0] [lindex $chains [lindex $region 0]]
}

# Each chain starts at the end nearer its scan input, and never ends on
# the first stage of a synchronizer, whose output may be metastable
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $paired $chain]
  set port_at [list [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]]
  set pins [[$block findBTerm "scan_in\[$chain\]"] getBPins]
  if {[llength $pins] > 0 && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set port_at [centre [lindex $pins 0]]
  }
  if {[distance $port_at [centre [lindex $members end 0]]] \
      < [distance $port_at [centre [lindex $members 0 0]]]} {
    set members [lreverse $members]
  }
  set last [expr {[llength $members] - 1}]
  if {[is_first_stage [[lindex $members $last 0] getName]]} {
    set tree [lindex $members $last 1]
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![is_first_stage [[lindex $members $other 0] getName]] \
          && [lindex $members $other 1] eq $tree} {
        break
      }
    }
    if {$other < 0} {
      error "scan_stitch.tcl: chain $chain has no flop to end on"
    }
    set moved [lindex $members $other]
    lset members $other [lindex $members $last]
    lset members $last $moved
  }

  # Nor does a first stage sit just ahead of a change of tree, where it
  # would feed the lockup latch beside its own second stage
  for {set position 0} {$position < $last} {incr position} {
    set tree [lindex $members $position 1]
    if {![is_first_stage [[lindex $members $position 0] getName]] \
        || [lindex $members [expr {$position + 1}] 1] eq $tree} {
      continue
    }
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
      if {[lindex $members $other 1] ne $tree} {
        set other -1
        break
      }
      if {![is_first_stage [[lindex $members $other 0] getName]]} {
        break
      }
    }
    if {$other < 0} {
      error "scan_stitch.tcl: chain $chain has no flop of tree $tree to put ahead of its lockup"
    }
    set moved [lindex $members $other]
    lset members $other [lindex $members $position]
    lset members $position $moved
  }
  dict set paired $chain $members
}

# ----------------------------------------------------------------------
# Scan input nets
# ----------------------------------------------------------------------

# A port buffer in front of scan_in is kept, and the chain starts at its
# output. Where the port has none, one is added, since every input must
# reach logic through a buffer.
proc chain_input {block chain buffer_master} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  set first 1
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$first && ([llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]])} {
      set location [centre [lindex [$port getBPins] 0]]
      set buffer [new_cell $block $buffer_master "scan_in_buffer_${chain}" $location]
      [$buffer findITerm A] connect $net
      set buffered [odb::dbNet_create $block "scan_in_buffered_${chain}"]
      [$buffer findITerm X] connect $buffered
      return $buffered
    }
    set first 0
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set lockups 0
set listing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members  [dict get $paired $chain]
  set previous [chain_input $block $chain $buffer_master]
  set previous_flop ""
  set previous_tree ""
  set position 0
  lappend listing [list $chain $position port "scan_in\[$chain\]" -]

  foreach entry $members {
    lassign $entry flop tree

    # Lockup latch, transparent while the launching clock is low
    if {$previous_flop ne "" && $tree ne $previous_tree} {
      set where [$previous_flop getLocation]
      set latch [new_cell $block $lockup_master "scan_lockup_${chain}_${lockups}" $where]
      set tie   [new_cell $block $tie_high_master "scan_lockup_${chain}_${lockups}_tie" $where]
      set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      set tie_out   [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_reset"]
      [$latch findITerm D]       connect $previous
      [$latch findITerm GATE_N]  connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_out
      [$tie findITerm L_HI]      connect $tie_out
      [$latch findITerm Q]       connect $latch_out
      set previous $latch_out
      incr position
      lappend listing [list $chain $position lockup [$latch getName] $previous_tree]
      incr lockups
    }

    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    set previous_flop $flop
    set previous_tree $tree
    incr position
    lappend listing [list $chain $position flop [$flop getName] $tree]
  }

  # The constant on scan_out is replaced by the end of the chain. Port
  # buffers on the way are kept, and the tie cell goes once unloaded.
  set net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set sink   ""
  set driver [net_driver $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set sink   [[$driver getInst] findITerm A]
    set net    [$sink getNet]
    set driver [net_driver $net]
  }
  set tie ""
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match *tie* [[$tie getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$tie getName]"
    }
  }
  if {$sink eq ""} {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [new_cell $block $buffer_master "scan_out_buffer_${chain}" [$previous_flop getLocation]]
    [$buffer findITerm X] connect $net
    set sink [$buffer findITerm A]
  } else {
    $sink disconnect
  }

  # Gated by scan_mode, so that scan_out is 0 in functional mode and not
  # the unknown state of a data flop that no reset reaches
  set gate [new_cell $block $gate_master "scan_out_gate_${chain}" [$previous_flop getLocation]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_${chain}"]
  [$gate findITerm X] connect $gated
  $sink connect $gated

  if {$tie ne ""} {
    set tie_net [$driver getNet]
    if {$tie_net eq "NULL"} {
      odb::dbInst_destroy $tie
    } elseif {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  incr position
  lappend listing [list $chain $position port "scan_out\[$chain\]" -]
}

# ----------------------------------------------------------------------
# Chain listing
# ----------------------------------------------------------------------

set listing_file [open $chain_file w]
puts $listing_file "# chain position kind instance clock"
foreach line $listing {
  puts $listing_file [join $line " "]
}
close $listing_file

# Lockups, ties and gates added here need their supply pins
global_connect

# The added input buffers are kept from repair once they are wired
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set buffer [$block findInst "scan_in_buffer_${chain}"]
  if {$buffer ne "NULL"} {
    $buffer setDoNotTouch 1
  }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength [dict get $paired $chain]]
}
puts "scan_stitch: $flop_count flops in chains of [join $lengths {, }], $lockups lockup latches"
puts "scan_stitch: tree order [join $tree_order {, }], listing in $chain_file"
