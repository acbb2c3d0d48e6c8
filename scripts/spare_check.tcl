# ======================================================================
# spare_check.tcl
# Spare cells of the routed layout
# ======================================================================

# Reads the routed database and the list that the spare script wrote at
# insertion, and judges the spares as the specification's section on spare
# cells asks:
#   count    every inserted spare is still there with its master, and no
#            other spare_* cell stands in the layout;
#   used     the spares that a metal-only change put into use (SPARE_USED)
#            drive something and have no open input, and no other spare
#            drives anything;
#   ties     every input of every unused spare is driven by a tie cell of
#            its own cluster, and no tie drives more than 8 inputs;
#   touch    every unused spare but the flop is dont_touch;
#   clock    each spare flop hangs on the fclk tree, behind the fclk clock
#            mux and no clock gate;
#   reach    every standard-cell register lies within the reach
#            (Manhattan, centre to cluster centre) of a cluster;
#   area     the spare area is a share of the standard-cell area within the
#            specification's range;
#   keep-out no spare overlaps a macro, a macro halo or a channel mouth.
# With SPARE_GATED set (release 1.5) the spare flops hang on spare clock
# gates instead, which the inserted list names with their clusters:
#   gates    every inserted spare gate and its tie cell are still there,
#            no other spare_gate_* cell stands in the layout, and every
#            cluster belongs to exactly one gate; the gates are counted
#            apart from the cluster mix and the spare area;
#   clock    each spare flop is clocked, through the tree builder's
#            buffers, by exactly one gate, the spare gate of its cluster,
#            and that gate from the fclk clock mux with no other gate on
#            the way; a functional gate or none fails;
#   ties     both enables of every spare gate (GATE, SCE) are driven by
#            its own tie cell, low, or GATE high where the group holds a
#            used spare, and the gate and tie are dont_touch.
# A kept bad input (SPARE_CASE) takes clusters out of the layout and of the
# inserted list, or hangs a spare flop on another clock net, before the
# checks run. Each failed item prints a FAIL line, and the script exits 1
# if any did.

foreach name {SPARE_DATABASE SPARE_INSERTED SPARE_REPORT SPARE_LIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL spare_check: $name is not set"
    exit 1
  }
}
foreach name {SPARE_DATABASE SPARE_INSERTED} {
  if {![file exists $::env($name)]} {
    puts "FAIL spare_check: $::env($name) does not exist"
    exit 1
  }
}

set reach_most [expr {[info exists ::env(SPARE_REACH_MOST)] ? $::env(SPARE_REACH_MOST) : 100.0}]
set area_least 3.5
set area_most  6.0
set tie_most   8
set halo       30.0
set bank_name  RM_IHPSG13_1P_512x64_c2_bm_bist
set fclk_mux   u_clock_mux_fclk.mux
set gate_name  sg13g2_slgcp_1
set gated      [expr {[info exists ::env(SPARE_GATED)] && $::env(SPARE_GATED) ni {"" 0}}]

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

set failures 0
proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

# ----------------------------------------------------------------------
# Inserted list and the layout's spares
# ----------------------------------------------------------------------

set inserted [dict create]
set inserted_gates [dict create]
set gate_cells [dict create]
set channel [open $::env(SPARE_INSERTED)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {$gated && [string match spare_gate_* [lindex $line 3]] && [llength $line] >= 5} {
    lassign $line group x y instance master
    dict set gate_cells $instance [list $group $master]
    if {$master eq $gate_name} {
      dict set inserted_gates $group [lrange $line 5 end]
    }
    continue
  }
  if {[llength $line] != 5} {
    puts "FAIL spare_check: unparsed line in $::env(SPARE_INSERTED): $line"
    exit 1
  }
  lassign $line cluster x y instance master
  dict set inserted $instance [list $cluster $master]
}
close $channel
if {![dict size $inserted]} {
  puts "FAIL spare_check: $::env(SPARE_INSERTED) lists no spare"
  exit 1
}
if {$gated && ![dict size $inserted_gates]} {
  puts "FAIL spare_check: $::env(SPARE_INSERTED) lists no spare gate"
  exit 1
}

# Spares put into use by a metal-only change, one a line: the instance and
# then its role, which may run to several words
set used      [dict create]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used_file ne ""} {
  if {![file exists $used_file]} {
    puts "FAIL spare_check: $used_file does not exist"
    exit 1
  }
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(spare_[0-9]+_\S+)\s+(\S.*?)\s*$} $line -> name role]} {
      puts "FAIL spare_check: unparsed line in $used_file: $line"
      exit 1
    }
    dict set used $name $role
  }
  close $channel
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
    dict set spares [$inst getName] [list $cluster $role $inst]
  }
}

# Clusters by the centre of their cells' bounding box
proc cluster_centres {spares} {
  set boxes [dict create]
  dict for {name entry} $spares {
    lassign $entry cluster role inst
    set box [$inst getBBox]
    set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set now [list [expr {min($x0, [lindex $now 0])}] [expr {min($y0, [lindex $now 1])}] \
                    [expr {max($x1, [lindex $now 2])}] [expr {max($y1, [lindex $now 3])}]]
    }
    dict set boxes $cluster $now
  }
  set centres [dict create]
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    dict set centres $cluster [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
  }
  return $centres
}

# ----------------------------------------------------------------------
# Kept bad input
# ----------------------------------------------------------------------

# drop_nearest FX FY: the cluster nearest the point at fractions FX, FY of
# the core leaves both the layout's spares and the inserted list.
# reclock FLOP INSTANCE PIN: the clock pin of FLOP moves, in memory only,
# to the net on INSTANCE/PIN.
if {[info exists ::env(SPARE_CASE)]} {
  set channel [open $::env(SPARE_CASE)]
  set case_lines [split [read $channel] \n]
  close $channel
  foreach line $case_lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line action fx fy
    if {$action eq "reclock"} {
      lassign $line action flop_name driver_name pin_name
      set flop   [$block findInst $flop_name]
      set driver [$block findInst $driver_name]
      if {$flop eq "NULL" || $driver eq "NULL" || [$driver findITerm $pin_name] eq "NULL"
          || [[$driver findITerm $pin_name] getNet] eq "NULL"} {
        puts "FAIL spare_check: case line names no such flop or driver: $line"
        exit 1
      }
      $flop setDoNotTouch 0
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm $pin_name] getNet]
      puts "case: $flop_name clocked from $driver_name/$pin_name"
      continue
    }
    if {$action ne "drop_nearest"} {
      puts "FAIL spare_check: unknown case action $action"
      exit 1
    }
    set px [expr {[um [$core xMin]] + $fx * [um [$core dx]]}]
    set py [expr {[um [$core yMin]] + $fy * [um [$core dy]]}]
    set nearest ""
    set nearest_distance 1e9
    dict for {cluster centre} [cluster_centres $spares] {
      set distance [expr {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py)}]
      if {$distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
      }
    }
    foreach name [dict keys $spares] {
      if {[lindex [dict get $spares $name] 0] eq $nearest} {
        dict unset spares $name
      }
    }
    foreach name [dict keys $inserted] {
      if {[lindex [dict get $inserted $name] 0] eq $nearest} {
        dict unset inserted $name
      }
    }
    puts [format "case: cluster %s at %.1f um from %.1f %.1f taken out" $nearest $nearest_distance $px $py]
  }
}

# ----------------------------------------------------------------------
# Count by type
# ----------------------------------------------------------------------

set inserted_by_type [dict create]
dict for {name entry} $inserted {
  dict incr inserted_by_type [lindex $entry 1]
}
set found_by_type [dict create]
dict for {name entry} $spares {
  dict incr found_by_type [[[lindex $entry 2] getMaster] getName]
}
dict for {name entry} $inserted {
  if {![dict exists $spares $name]} {
    fail count "$name ([lindex $entry 1]) was inserted and is gone"
  } elseif {[[[lindex [dict get $spares $name] 2] getMaster] getName] ne [lindex $entry 1]} {
    fail count "$name is [[[lindex [dict get $spares $name] 2] getMaster] getName], inserted as [lindex $entry 1]"
  }
}
dict for {name entry} $spares {
  if {![dict exists $inserted $name]} {
    fail count "$name stands in the layout but was not inserted"
  }
}
set type_lines {}
foreach master [lsort [dict keys $inserted_by_type]] {
  set found [expr {[dict exists $found_by_type $master] ? [dict get $found_by_type $master] : 0}]
  lappend type_lines [format "  %-24s %5d inserted %5d routed" $master [dict get $inserted_by_type $master] $found]
  if {$found != [dict get $inserted_by_type $master]} {
    fail count "$found $master routed, [dict get $inserted_by_type $master] inserted"
  }
}

# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# What a spare drives: every load of its output, the loads of a tie other
# than spare inputs, or the net that a diode was joined to.
proc spare_loads {inst} {
  set master_name [[$inst getMaster] getName]
  set loads {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string match sg13g2_antenna* $master_name]} {
      lappend loads [$net getName]
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {![string match sg13g2_tie* $master_name] || ![string match spare_* [[$load getInst] getName]]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend loads "port [$port getName]"
    }
  }
  return $loads
}

foreach name [dict keys $used] {
  if {![dict exists $spares $name]} {
    fail used "$name ([dict get $used $name]) is listed as used but is no spare of the layout"
    dict unset used $name
  }
}

set used_lines {}
dict for {name entry} $spares {
  set inst  [lindex $entry 2]
  set loads [spare_loads $inst]
  if {![dict exists $used $name]} {
    if {[llength $loads]} {
      set more [expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]
      fail used "$name drives [join [lrange $loads 0 2] {, }]$more but is not listed as used"
    }
    continue
  }
  if {![llength $loads]} {
    fail used "$name is listed as used ([dict get $used $name]) but drives nothing"
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([net_driver $net] eq "" && ![llength [$net getBTerms]])} {
      fail used "$name/[[$iterm getMTerm] getName] of a used spare is open"
    }
  }
  lappend used_lines [format "  %-20s %-22s %3d loads  %s" \
                        $name [[$inst getMaster] getName] [llength $loads] [dict get $used $name]]
}

# ----------------------------------------------------------------------
# Ties and dont_touch of the unused spares
# ----------------------------------------------------------------------

set tie_loads {}
set spare_flops 0
dict for {name entry} $spares {
  lassign $entry cluster role inst
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master_name]} {
    set net [[lindex [signal_iterms $inst] 0] getNet]
    if {$net eq "NULL"} {
      fail ties "$name drives no net"
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    lappend tie_loads $loads
    if {$loads > $tie_most} {
      fail ties "$name drives $loads inputs, more than $tie_most"
    }
  }
  if {[dict exists $used $name]} {
    continue
  }
  if {$role eq "flop"} {
    incr spare_flops
    if {[$inst isDoNotTouch]} {
      fail touch "$name, the spare flop, is dont_touch"
    }
  } elseif {![$inst isDoNotTouch]} {
    fail touch "$name is not dont_touch"
  }
  if {[string match sg13g2_tie* $master_name]} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || ($role eq "flop" && $pin eq "CLK")} {
      continue
    }
    if {$net eq "NULL"} {
      if {![string match sg13g2_antenna* $master_name]} {
        fail ties "$name/$pin is open"
      }
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
        || ![string match "${cluster}_*" [[$driver getInst] getName]]} {
      fail ties "$name/$pin is not driven by a tie cell of $cluster"
    }
  }
}

# ----------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------

# Back from the clock pin through buffers and inverters to the clock mux;
# a clock gate on the way fails.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::gate_name} {
      return "gate [$inst getName]"
    }
    if {[$inst getName] eq $::fclk_mux} {
      return mux
    }
    set next [$inst findITerm A]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return "cell [$inst getName]"
    }
    set net [$next getNet]
  }
  return unknown
}

dict for {name entry} $spares {
  lassign $entry cluster role inst
  if {$role ne "flop"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail clock "$name has no clock"
    continue
  }
  set root [clock_root $net]
  if {$gated} {
    if {$root eq "mux"} {
      fail clock "$name is behind no spare gate, straight from $fclk_mux"
      continue
    }
    if {![regexp {^gate (.*)$} $root -> gate]} {
      fail clock "$name is clocked from $root, not from a spare gate"
      continue
    }
    if {![dict exists $inserted_gates $gate]} {
      fail clock "$name is behind the functional gate $gate"
      continue
    }
    if {$cluster ni [dict get $inserted_gates $gate]} {
      fail clock "$name is behind $gate, which its cluster $cluster is not listed under"
    }
    set gate_root [clock_root [[[$block findInst $gate] findITerm CLK] getNet]]
    if {$gate_root ne "mux"} {
      fail clock "$gate, the spare gate of $name, is clocked from $gate_root, not from $fclk_mux without a gate"
    }
    continue
  }
  if {$root ne "mux"} {
    fail clock "$name is clocked from $root, not from $fclk_mux without a gate"
  }
}

# ----------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------

# Forward from a gate's output through the tree builder's buffers: the
# sinks reached, the buffers and their depth.
proc gated_branch {net} {
  set sinks {}
  set buffers 0
  set depth 0
  set level [list $net]
  while {[llength $level] && $depth < 64} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set out ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set out [$candidate getNet]
          }
        }
        if {[[$iterm getMTerm] getName] eq "A" && $out ne ""} {
          incr buffers
          lappend next $out
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  list $sinks $buffers $depth
}

set gate_lines {}
set gate_area 0.0
set gated_buffers 0
set gated_depth 0
set gated_farthest 0.0
if {$gated} {
  set owner [dict create]
  dict for {gate clusters} $inserted_gates {
    foreach cluster $clusters {
      if {[dict exists $owner $cluster]} {
        fail gates "$cluster is listed under $gate and [dict get $owner $cluster]"
      }
      dict set owner $cluster $gate
    }
  }
  dict for {name entry} $inserted {
    set cluster [lindex $entry 0]
    if {![dict exists $owner $cluster]} {
      fail gates "$cluster is listed under no spare gate"
      dict set owner $cluster ""
    }
  }
  dict for {name entry} $gate_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail gates "$name ([lindex $entry 1]) was inserted and is gone"
    } elseif {[[$inst getMaster] getName] ne [lindex $entry 1]} {
      fail gates "$name is [[$inst getMaster] getName], inserted as [lindex $entry 1]"
    } elseif {![$inst isDoNotTouch]} {
      fail touch "$name is not dont_touch"
    }
  }
  set found_gates 0
  set found_ties 0
  foreach inst [$block getInsts] {
    if {![string match spare_gate_* [$inst getName]]} {
      continue
    }
    if {![dict exists $gate_cells [$inst getName]]} {
      fail gates "[$inst getName] stands in the layout but was not inserted"
    }
    set master [$inst getMaster]
    set gate_area [expr {$gate_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $gate_name} {
      incr found_gates
    } else {
      incr found_ties
    }
  }
  set used_gates [dict create]
  dict for {name role} $used {
    if {[dict exists $spares $name] && [dict exists $owner [lindex [dict get $spares $name] 0]]
        && [dict get $owner [lindex [dict get $spares $name] 0]] ne ""} {
      dict set used_gates [dict get $owner [lindex [dict get $spares $name] 0]] 1
    }
  }

  dict for {gate clusters} $inserted_gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      continue
    }
    foreach pin {GATE SCE} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      set want [expr {$pin eq "GATE" && [dict exists $used_gates $gate] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$driver eq ""} {
        fail ties "$gate/$pin is not tied"
      } elseif {$want eq "sg13g2_tielo" && [[$driver getInst] getName] ne "${gate}_tielo"} {
        fail ties "$gate/$pin is driven by [[$driver getInst] getName], not by its own tie ${gate}_tielo"
      } elseif {[[[$driver getInst] getMaster] getName] ne $want} {
        fail ties "$gate/$pin is driven by a [[[$driver getInst] getMaster] getName], not a $want"
      }
    }
    set tie [$block findInst ${gate}_tielo]
    if {$tie ne "NULL" && [[lindex [signal_iterms $tie] 0] getNet] ne "NULL"} {
      set loads 0
      foreach load [[[lindex [signal_iterms $tie] 0] getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      lappend tie_loads $loads
      if {$loads > $tie_most} {
        fail ties "${gate}_tielo drives $loads inputs, more than $tie_most"
      }
    }

    lassign [gated_branch [[$inst findITerm GCLK] getNet]] sinks buffers depth
    set gated_buffers [expr {$gated_buffers + $buffers}]
    set gated_depth [expr {max($gated_depth, $depth)}]
    lassign [$inst getLocation] gx gy
    set farthest_here 0.0
    set flops_here 0
    foreach sink $sinks {
      set load [$sink getInst]
      if {![regexp {^(spare_[0-9]+)_flop$} [$load getName] -> cluster] || [[$sink getMTerm] getName] ne "CLK"} {
        fail clock "$gate clocks [$load getName]/[[$sink getMTerm] getName], which is no spare flop"
        continue
      }
      incr flops_here
      lassign [$load getLocation] fx fy
      set farthest_here [expr {max($farthest_here, [um [expr {abs($fx - $gx) + abs($fy - $gy)}]])}]
    }
    set gated_farthest [expr {max($gated_farthest, $farthest_here)}]
    lappend gate_lines [format "  %-14s %2d clusters %2d flops %3d buffers %2d levels %6.1f um  %s" \
                          $gate [llength $clusters] $flops_here $buffers $depth $farthest_here \
                          [expr {[dict exists $used_gates $gate] ? "enabled" : "tied low"}]]
  }
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

set centres [cluster_centres $spares]
set registers 0
set farthest 0.0
set farthest_name ""
set beyond 0
set reach_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]
      || ([$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL")} {
    continue
  }
  set box [$inst getBBox]
  set rx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set ry [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best 1e9
  dict for {cluster centre} $centres {
    set best [expr {min($best, abs([lindex $centre 0] - $rx) + abs([lindex $centre 1] - $ry))}]
  }
  incr registers
  set reach_sum [expr {$reach_sum + $best}]
  if {$best > $reach_most} {
    incr beyond
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_name [format "%s at %.1f %.1f" [$inst getName] $rx $ry]
  }
}
if {!$registers} {
  fail reach "no register found"
} elseif {$beyond} {
  fail reach [format "%d of %d registers lie beyond %.0f um of a cluster, the farthest %.1f um (%s)" \
                $beyond $registers $reach_most $farthest $farthest_name]
}

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
}
dict for {name entry} $spares {
  set master [[lindex $entry 2] getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area_pct [expr {100.0 * $spare_area / $cell_area}]
if {$area_pct < $area_least || $area_pct > $area_most} {
  fail area [format "spares take %.2f%% of the standard-cell area, outside %.1f to %.1f%%" $area_pct $area_least $area_most]
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Macros, halos (the hard blockages) and the channel mouths, which lie where
# each spine opens into the channel: between the halo corners of its two
# banks, one halo deep on either side of the opening.
set keepouts {}
set banks {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list halo [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend keepouts [list macro {*}$corners]
    if {[[$inst getMaster] getName] eq $bank_name} {
      lappend banks $corners
    }
  }
}
if {[llength $banks] != 4} {
  fail keep-out "[llength $banks] banks found, 4 expected"
} else {
  set by_y  [lsort -real -index 1 $banks]
  set lower [lsort -real -index 0 [lrange $by_y 0 1]]
  set upper [lsort -real -index 0 [lrange $by_y 2 3]]
  foreach {pair opening} [list $upper [expr {[lindex $upper 0 1] - $halo}] \
                               $lower [expr {[lindex $lower 0 3] + $halo}]] {
    lappend keepouts [list mouth [expr {[lindex $pair 0 2] + $halo}] [expr {$opening - $halo}] \
                                 [expr {[lindex $pair 1 0] - $halo}] [expr {$opening + $halo}]]
  }
}
dict for {name entry} $spares {
  set box [[lindex $entry 2] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kind kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      fail keep-out [format "%s overlaps a %s at %.1f %.1f %.1f %.1f" $name $kind $kx0 $ky0 $kx1 $ky1]
    }
  }
}

# ----------------------------------------------------------------------
# Report and list
# ----------------------------------------------------------------------

set clusters [dict size $centres]
set report [open $::env(SPARE_REPORT) w]
puts $report "Spare cells of $::env(SPARE_DATABASE)"
puts $report ""
puts $report [format "clusters                 %d" $clusters]
puts $report [format "spare cells              %d, %d of them flops outside the scan chains" [dict size $spares] $spare_flops]
puts $report [format "spare area               %.0f um2 of %.0f um2 standard-cell area, %.2f%% (%.1f to %.1f%% allowed)" \
                $spare_area $cell_area $area_pct $area_least $area_most]
puts $report [format "registers                %d" $registers]
puts $report [format "reach, farthest          %.1f um (%s), at most %.0f um" $farthest $farthest_name $reach_most]
puts $report [format "reach, mean              %.1f um" [expr {$registers ? $reach_sum / $registers : 0}]]
puts $report [format "tie loads                at most %d of %d allowed" \
                [expr {[llength $tie_loads] ? [tcl::mathfunc::max {*}$tie_loads] : 0}] $tie_most]
if {$used_file ne ""} {
  puts $report [format "used spares              %d, listed in %s" [dict size $used] $used_file]
}
if {$gated} {
  puts $report [format "spare gates              %d %s and %d tie cells of %d inserted, %.0f um2 apart from the spare area" \
                  $found_gates $gate_name $found_ties [dict size $inserted_gates] $gate_area]
  puts $report [format "gated branches           %d buffers, at most %d levels, farthest flop %.1f um from its gate" \
                  $gated_buffers $gated_depth $gated_farthest]
}
puts $report ""
puts $report "count by type"
puts $report [join $type_lines \n]
if {$gated} {
  puts $report ""
  puts $report "spare gates"
  puts $report [join $gate_lines \n]
}
if {[llength $used_lines]} {
  puts $report ""
  puts $report "used spares"
  puts $report [join [lsort $used_lines] \n]
}
close $report

# With a used list, each line ends in the spare's role, or "unused", and the
# used spares come first.
proc list_line {name} {
  lassign [dict get $::spares $name] cluster role inst
  lassign [$inst getLocation] x y
  format "%s %s %.2f %.2f %s %s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $cluster
}

set listing [open $::env(SPARE_LIST) w]
puts $listing "# Spare cells of the routed layout, written by scripts/spare_check.tcl"
if {$used_file ne ""} {
  puts $listing "# instance master x_um y_um orientation cluster use"
  puts $listing "# used"
  foreach name [lsort [dict keys $used]] {
    puts $listing "[list_line $name] [dict get $used $name]"
  }
  puts $listing "# unused"
  foreach name [lsort [dict keys $spares]] {
    if {![dict exists $used $name]} {
      puts $listing "[list_line $name] unused"
    }
  }
} else {
  puts $listing "# instance master x_um y_um orientation cluster"
  foreach name [lsort [dict keys $spares]] {
    puts $listing [list_line $name]
  }
}

# Spare gates, each with the clusters whose flops it clocks
if {$gated} {
  puts $listing "# spare gates: instance master x_um y_um orientation group clusters"
  foreach instance [lsort [dict keys $gate_cells]] {
    lassign [dict get $gate_cells $instance] group master
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set served [expr {[dict exists $inserted_gates $group] ? [dict get $inserted_gates $group] : {}}]
    puts $listing [format "%s %s %.2f %.2f %s %s %s" $instance $master [um $x] [um $y] [$inst getOrient] \
                     $group [join $served ,]]
  }
}
close $listing

puts "FIGURE spare_clusters $clusters"
puts "FIGURE spare_cells [dict size $spares]"
puts [format "FIGURE spare_area_pct %.2f" $area_pct]
puts [format "FIGURE spare_reach_max_um %.1f" $farthest]
puts "FIGURE spare_used [dict size $used]"
if {$gated} {
  puts "FIGURE spare_gates $found_gates"
}
if {$failures} {
  puts "FAIL spare_check: $failures items failed"
  exit 1
}
puts [format "PASS spare_check: %d clusters, %.2f%% of the cell area, every register within %.1f um, %d spares used" \
        $clusters $area_pct $farthest [dict size $used]]
