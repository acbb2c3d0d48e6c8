# ======================================================================
# check_floorplan.tcl
# Floorplan and scan targets on the placed or routed design
# ======================================================================

# Run in an OpenROAD session:
#   CHECK_DESIGN=3_3_place_gp.odb|6_final.odb|.def [CHECK_SETTINGS=config.mk]
#   [SPARE_USED=spares_used.txt] [CHECK_CASE=case.txt] openroad -exit check_floorplan.tcl
# A DEF needs TECH_LEF, SC_LEF and ADDITIONAL_LEFS, as the flow exports
# them. MIN_ROUTING_LAYER and MAX_ROUTING_LAYER come from the environment,
# and a settings file overrides them. SPARE_USED lists the spares that a
# metal-only change put into use ("INSTANCE ROLE"), and a used spare flop
# is then checked as a chain flop. A kept bad input (CHECK_CASE) changes
# the design in memory before the checks.

set target_utilization 52.0
set utilization_margin 1.0
set target_ratio       1.4
set ratio_margin       0.01
set minimum_halo       30.0
set memory_span        1000.0
set clock_span         100.0
set chain_count        6
set top_signal_layer   Metal5
set chip_layer         TopMetal2

set failures 0

proc report {passed item message} {
  if {$passed} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}

proc give_up {message} {
  puts "FAIL setup: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  give_up "CHECK_DESIGN does not name a DEF or ODB file"
}
set design $::env(CHECK_DESIGN)

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach name {TECH_LEF SC_LEF} {
    if {![info exists ::env($name)]} {
      give_up "$name is not set, so $design cannot be read"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $design
}

set settings [dict create]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file [open $::env(CHECK_SETTINGS)]
  foreach line [split [read $settings_file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value]
        && ![string match {*$*} $value]} {
      dict set settings $name $value
    }
  }
  close $settings_file
}

set used_flops {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file exists $::env(SPARE_USED)]} {
    give_up "SPARE_USED names $::env(SPARE_USED), which does not exist"
  }
  set used_file [open $::env(SPARE_USED)]
  foreach line [split [read $used_file] "\n"] {
    if {[regexp {^\s*(spare_[0-9]+_flop)\s} $line -> name]} {
      lappend used_flops $name
    }
  }
  close $used_file
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------
# Kept bad input
# ----------------------------------------------------------------------

# stitch_spare SPARE FLOP: the spare flop is put into the chain just ahead
# of FLOP, taking over its scan data and scan enable nets, and FLOP then
# shifts from the spare's output.
if {[info exists ::env(CHECK_CASE)]} {
  set case_file [open $::env(CHECK_CASE)]
  set case_lines [split [read $case_file] "\n"]
  close $case_file
  foreach line $case_lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line action spare_name flop_name
    set spare [$block findInst $spare_name]
    set flop  [$block findInst $flop_name]
    if {$action ne "stitch_spare" || $spare eq "NULL" || $flop eq "NULL"} {
      give_up "case line not understood, or its cells not found: $line"
    }
    foreach pin {SCD SCE Q} {
      set iterm [$spare findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    [$spare findITerm SCD] connect [[$flop findITerm SCD] getNet]
    [$spare findITerm SCE] connect [[$flop findITerm SCE] getNet]
    set link [odb::dbNet_create $block case_scan_link_$spare_name]
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $link
    [$spare findITerm Q] connect $link
    puts "case: $spare_name stitched into the chain ahead of $flop_name"
  }
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio      [expr {$die_width / $die_height}]
report [expr {abs($ratio - $target_ratio) <= $ratio_margin && $die_width > $die_height}] outline \
  [format "die %.2f x %.2f um, width over height %.4f (target %.2f, long side north)" \
     $die_width $die_height $ratio $target_ratio]

# The target counts the synthesized, scan-inserted cells and the macros.
# Spare cells (spare_NNN_*) are added on top of it, and are given apart.
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"
      || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set spare_note  ""
if {$spare_area > 0} {
  set spare_note [format ", %.2f%% with %.0f um2 of spare cells" \
                    [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}] $spare_area]
}
report [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% +-%.0f)%s" \
     $utilization $cell_area $macro_area $core_area $target_utilization $utilization_margin $spare_note]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set planned {
  *bank0*          R0 west  upper
  *bank1*          R0 east  upper
  *bank2*          MX west  lower
  *bank3*          MX east  lower
  *degamma_red*    MX west  south
  *degamma_green*  MX -     south
  *degamma_blue*   MX -     south
  *sequence_table* MX east  south
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 8}] "macro count" "[llength $macros] macros (8 planned)"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_y {}
foreach {pattern orient side row} $planned {
  set matches {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    report 0 "macro $pattern" "[llength $matches] instances match"
    continue
  }
  set inst [lindex $matches 0]
  set box  [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], planned $orient"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  if {$side eq "west" && [$box xMin] - [$core xMin] >= $site_width} {
    lappend problems "not flush with the west core edge"
  }
  if {$side eq "east" && [$core xMax] - [$box xMax] >= $site_width} {
    lappend problems "not flush with the east core edge"
  }
  if {$row eq "south" && [$box yMin] != [$core yMin]} {
    lappend problems "not on the south core edge"
  }
  if {$row in {upper lower}} {
    dict lappend row_y $row [$box yMin]
    dict lappend row_y ${row}_top [$box yMax]
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    lappend problems "off the manufacturing grid"
  }
  report [expr {[llength $problems] == 0}] "macro [$inst getName]" \
    [expr {[llength $problems] ? [join $problems ", "] : "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"}]
}
# The channel between the bank rows lies in the upper half of the core
if {[dict exists $row_y upper] && [dict exists $row_y lower]} {
  set upper   [lsort -unique [dict get $row_y upper]]
  set lower   [lsort -unique [dict get $row_y lower]]
  set channel [expr {([lindex [dict get $row_y lower_top] 0] + [lindex $upper 0]) / 2.0}]
  set middle  [expr {([$core yMin] + [$core yMax]) / 2.0}]
  report [expr {[llength $upper] == 1 && [llength $lower] == 1 && $upper > $lower && $channel > $middle}] \
    "bank rows" [format "rows at %.2f and %.2f um, channel centre %.2f um, core middle %.2f um" \
                   [microns [lindex $upper 0]] [microns [lindex $lower 0]] [microns $channel] [microns $middle]]
}

# Keep-outs: within the halo no row, a hard placement blockage, no other
# macro and no legalized cell. Cells off the row grid are still at their
# global placement and are left to the legalizer.
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set halo [expr {round($minimum_halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend intruders "row [$row getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
        && [$area xMin] <= max($x1, [$core xMin]) && [$area yMin] <= max($y1, [$core yMin])
        && [$area xMax] >= min($x2, [$core xMax]) && [$area yMax] >= min($y2, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend intruders "no placement blockage over the halo"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set area [$other getBBox]
    if {[[$other getMaster] isBlock]} {
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] \
          && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        lappend intruders "macro [$other getName] overlaps"
      }
      continue
    }
    if {![dict exists $row_origins [$area yMin]]
        || ([$area xMin] - [dict get $row_origins [$area yMin]]) % $site_width != 0} {
      continue
    }
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend intruders [$other getName]
    }
  }
  report [expr {[llength $intruders] == 0}] "keep-out [$inst getName]" \
    [expr {[llength $intruders] ? "[llength $intruders] within $minimum_halo um: [lrange $intruders 0 4]" \
                                 : "rows cut, blockage over the halo, nothing within $minimum_halo um"}]
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set groups {
  pix_*                          left   0
  mem_*                          top    memory
  load_*                         right  0
  reg_*                          bottom 0
  {fclk lclk pclk rclk tclk}     bottom clock
  {rst_* scan_*}                 bottom 0
}
foreach {patterns edge span} $groups {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set on_edge [dict create \
      left   [expr {[$box xMin] == [$die xMin]}] \
      right  [expr {[$box xMax] == [$die xMax]}] \
      bottom [expr {[$box yMin] == [$die yMin]}] \
      top    [expr {[$box yMax] == [$die yMax]}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {![dict get $on_edge $edge]} {
      lappend wrong "$name off the $edge edge"
    } elseif {$span eq "memory" && abs($x - $centre) > $memory_span * $dbu / 2} {
      lappend wrong "$name outside the central $memory_span um"
    } elseif {$span eq "clock" && abs($x - $centre) > $clock_span * $dbu} {
      lappend wrong "$name more than $clock_span um from the centre"
    }
  }
  report [expr {$count > 0 && [llength $wrong] == 0}] "ports $patterns" \
    [expr {[llength $wrong] ? "[llength $wrong] of $count: [lrange $wrong 0 4]" \
                             : "$count ports on the $edge edge"}]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Buffers, delay cells and inverters that repair may put on a scan path:
# one input A and one output, X or (inverting) Y
proc pass_through {inst} {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  expr {$signals == 2 && [$master findMTerm A] ne "NULL"
        && ([$master findMTerm X] ne "NULL" || [$master findMTerm Y] ne "NULL")}
}

proc inverting {inst} {
  expr {[[$inst getMaster] findMTerm Y] ne "NULL"}
}

# Input port behind a net through buffers and inverters, and whether the
# path inverts; repair puts inverter pairs on scan_mode and scan_en.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && [input_port $net] eq ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![pass_through [$driver getInst]]} {
      break
    }
    incr inverted [inverting [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return {"" 0}
    }
  }
  list [input_port $net] [expr {$inverted % 2}]
}

proc clock_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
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

# Spare flops (spare_NNN_flop) stay out of the chains, with their scan
# enable tied low, and are named apart. A spare flop that a metal-only
# change put into use is checked as every other flop.
set flops {}
set plain {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    if {[regexp {^spare_[0-9]+_flop$} [$inst getName]] && [$inst getName] ni $used_flops} {
      lappend spare_flops [$inst getName]
      continue
    }
    lappend flops $inst
    if {[$master findMTerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
}
report [expr {[llength $plain] == 0}] "scan flops" \
  [expr {[llength $plain] ? "[llength $plain] plain flops: [lrange $plain 0 4]" \
                          : "all [llength $flops] flops have scan inputs"}]

# Chains traced back from each scan_out through flops, lockup latches,
# buffers and inverter pairs to the scan_in of the same index
set in_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    report 0 "chain $chain" "no scan_out\[$chain\]"
    continue
  }
  set net      [$port getNet]
  set members  {}
  set problem  ""
  set source   ""
  set inverted 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    set source [input_port $net]
    if {$source ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set problem "undriven net [$net getName]"
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$driver getMTerm] eq [$master findMTerm Q]} {
      if {$inverted % 2} {
        set problem "inverted scan data after [$inst getName]"
        break
      }
      set members [linsert $members 0 [list flop $inst]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$master findMTerm GATE_N] ne "NULL"} {
      set members [linsert $members 0 [list lockup $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[pass_through $inst]} {
      incr inverted [inverting $inst]
      set net [[$inst findITerm A] getNet]
    } elseif {[$master getName] eq "sg13g2_and2_1" && [[$inst findITerm B] getNet] ne "NULL"
              && [source_port [[$inst findITerm B] getNet]] eq {scan_mode 0}} {
      # scan_out is gated by scan_mode, so that it is 0 in functional mode
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "driven by [$inst getName] ([$master getName])"
      break
    }
    if {$net eq "NULL"} {
      set problem "open input on [$inst getName]"
      break
    }
  }
  if {$problem eq "" && $source ne "scan_in\[$chain\]"} {
    set problem "starts at [expr {$source eq {} ? {nothing} : $source}]"
  }

  set count 0
  set previous ""
  set latch ""
  foreach entry $members {
    lassign $entry kind inst
    if {$kind eq "lockup"} {
      set latch $inst
      continue
    }
    incr count
    dict incr in_chain [$inst getName]
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $tree ne [lindex $previous 1] && $problem eq ""} {
      if {$latch eq ""} {
        set problem "no lockup latch from [lindex $previous 1] to $tree before [$inst getName]"
      } elseif {[clock_tree [[$latch findITerm GATE_N] getNet]] ne [lindex $previous 1]} {
        set problem "lockup latch [$latch getName] not on the launching clock"
      }
    }
    set previous [list $inst $tree]
    set latch ""
  }
  if {$problem eq "" && $previous ne ""} {
    if {[regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} [[lindex $previous 0] getName]]} {
      set problem "ends on synchronizer stage [[lindex $previous 0] getName]"
    }
  }
  lappend lengths $count
  report [expr {$problem eq "" && $count > 0}] "chain $chain" \
    [expr {$problem eq "" ? "$count flops from scan_in\[$chain\] to scan_out\[$chain\]" : $problem}]
}

set missing 0
set repeated 0
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $in_chain $name]} {
    incr missing
  } elseif {[dict get $in_chain $name] > 1} {
    incr repeated
  }
}
set chained_spares {}
foreach name $spare_flops {
  if {[dict exists $in_chain $name]} {
    lappend chained_spares $name
  }
}
set spare_names ""
if {[llength $used_flops]} {
  append spare_names ", used spare flops checked as chain flops: [join [lsort $used_flops] { }]"
}
if {[llength $chained_spares]} {
  append spare_names ", unused in a chain: [join [lsort $chained_spares] { }]"
}
set outside {}
foreach name $spare_flops {
  if {$name ni $chained_spares} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  append spare_names ", [llength $outside] unused spare flops outside them ([join [lsort $outside] { }])"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
report [expr {$missing == 0 && $repeated == 0 && [llength $chained_spares] == 0 && [llength $lengths] == $chain_count
              && $spread <= 1}] \
  "chain balance" "lengths [join $lengths {, }], $missing flops in no chain, $repeated in several,\
                   [llength $chained_spares] unused spare flops in a chain$spare_names"

set enable_port [$block findBTerm scan_en]
set off_enable 0
foreach inst $flops {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    incr off_enable
    continue
  }
  if {[source_port [$iterm getNet]] ne {scan_en 0}} {
    incr off_enable
  }
}
set spare_low 0
foreach name $spare_flops {
  set net [[[$block findInst $name] findITerm SCE] getNet]
  if {$net ne "NULL" && [set driver [net_driver $net]] ne ""
      && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
    incr spare_low
  }
}
set spare_enable ""
if {[llength $spare_flops]} {
  set spare_enable ", $spare_low of [llength $spare_flops] unused spare flops have it tied low"
}
if {[llength $used_flops]} {
  set spare_enable ", used spare flops included$spare_enable"
}
report [expr {$off_enable == 0 && [llength $flops] > 0 && $spare_low == [llength $spare_flops]}] "scan enable" \
  "[expr {[llength $flops] - $off_enable}] of [llength $flops] flops take SCE from scan_en$spare_enable"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    report 0 "setting $name" "not given"
    continue
  }
  set layer [$tech findLayer [dict get $settings $name]]
  report [expr {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level}] \
    "setting $name" "[dict get $settings $name] (signals on Metal1 to $top_signal_layer)"
}

set chip_shapes 0
set high_wires  0
set high_pins   {}
set decoder     [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    $decoder begin $wire
    for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq $chip_layer} {
        incr chip_shapes
      }
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {$chip_shapes == 0}] "$chip_layer" "$chip_shapes supply and pin shapes (none allowed)"
report [expr {$high_wires == 0}] "signal wires" "$high_wires routes above $top_signal_layer"
report [expr {[llength $high_pins] == 0}] "signal pins" \
  [expr {[llength $high_pins] ? "above $top_signal_layer: [lrange $high_pins 0 4]" \
                              : "all on Metal1 to $top_signal_layer"}]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
