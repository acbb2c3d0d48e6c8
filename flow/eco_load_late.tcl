# ======================================================================
# eco_load_late.tcl
# Release 1.1 ECO: STATUS.LOAD_LATE on the routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(BITPLANE_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

# Fill cells give way to the new cells and are placed again at the end.
remove_fillers

set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getPlacementStatus]]
}
puts "eco: [dict size $standing] cells in the start database"

global_route -start_incremental

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Registers keep their RTL names, and their outputs name the nets.
proc existing_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc existing_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean position of the cells that drive its
# inputs, and legalization then takes it to the nearest free sites.
set added {}
set created_nets [dict create]
set loaded_nets  [dict create]

proc add_cell {name master connections} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  set x 0
  set y 0
  set drivers 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    if {[$iterm isInputSignal]} {
      if {![dict exists $::created_nets [$net getName]]} {
        dict set ::loaded_nets [$net getName] $net
      }
      set driver [driver_of $net]
      if {$driver ne "NULL" && [$driver isPlaced]} {
        lassign [center_of $driver] driver_x driver_y
        incr x $driver_x
        incr y $driver_y
        incr drivers
      }
    }
  }
  if {$drivers == 0} {
    error "eco: $name has no placed driver"
  }
  $inst setLocation [expr {$x / $drivers}] [expr {$y / $drivers}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  dict set ::created_nets $name $net
  return $net
}

proc bits {stem count} {
  set nets {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend nets [existing_net "$stem\[$bit\]"]
  }
  return $nets
}

# ----------------------------------------------------------------------
# Sequencer: load_late
# ----------------------------------------------------------------------

set fetch_state    [bits u_sequencer.fetch_state 3]
set send_row       [bits u_sequencer.send_row 10]
set send_offset    [bits u_sequencer.send_offset 6]
set send_block     [bits u_sequencer.send_block 4]
set block_busy     [bits u_sequencer.block_busy 16]
set staged_waiting [bits u_load_formatter.staged_waiting 7]
set next_duration_valid [existing_net u_sequencer.next_duration_valid]
set priming             [existing_net u_sequencer.priming]
set send_request        [existing_net u_sequencer.send_request]

# Row due: fetching an entry (READ, WAIT or ROWS), or rows of a fetched entry left to request
set fetch_any   [new_net eco_load_late.fetch_any]
set fetching    [new_net eco_load_late.fetching]
set row_low     [new_net eco_load_late.send_row_low]
set row_high    [new_net eco_load_late.send_row_high]
set row_nonzero [new_net eco_load_late.send_row_nonzero]
set row_due     [new_net eco_load_late.row_due]

add_cell eco_load_late.fetch_any_or sg13g2_or2_1 \
    [list A [lindex $fetch_state 0] B [lindex $fetch_state 1] X $fetch_any]
add_cell eco_load_late.fetching_nor sg13g2_nor2b_1 \
    [list A [lindex $fetch_state 2] B_N $fetch_any Y $fetching]
add_cell eco_load_late.send_row_low_or sg13g2_or4_1 \
    [list A [lindex $send_row 0] B [lindex $send_row 1] C [lindex $send_row 2] D [lindex $send_row 3] X $row_low]
add_cell eco_load_late.send_row_high_or sg13g2_or4_1 \
    [list A [lindex $send_row 4] B [lindex $send_row 5] C [lindex $send_row 6] D [lindex $send_row 7] X $row_high]
add_cell eco_load_late.send_row_or sg13g2_or4_1 \
    [list A $row_low B $row_high C [lindex $send_row 8] D [lindex $send_row 9] X $row_nonzero]
add_cell eco_load_late.row_due_or sg13g2_or3_1 \
    [list A $fetching B $row_nonzero C $next_duration_valid X $row_due]

# Block free for loading: not its first row, or the block is not busy
set busy_groups {}
for {set group 0} {$group < 4} {incr group} {
  set busy_group [new_net eco_load_late.busy_group_$group]
  lappend busy_groups $busy_group
  set base [expr {4 * $group}]
  add_cell eco_load_late.busy_group_mux_$group sg13g2_mux4_1 \
      [list A0 [lindex $block_busy $base] A1 [lindex $block_busy [expr {$base + 1}]] \
            A2 [lindex $block_busy [expr {$base + 2}]] A3 [lindex $block_busy [expr {$base + 3}]] \
            S0 [lindex $send_block 0] S1 [lindex $send_block 1] X $busy_group]
}
set busy_selected [new_net eco_load_late.busy_selected]
add_cell eco_load_late.busy_mux sg13g2_mux4_1 \
    [list A0 [lindex $busy_groups 0] A1 [lindex $busy_groups 1] A2 [lindex $busy_groups 2] \
          A3 [lindex $busy_groups 3] S0 [lindex $send_block 2] S1 [lindex $send_block 3] X $busy_selected]

set offset_low     [new_net eco_load_late.send_offset_low]
set offset_nonzero [new_net eco_load_late.send_offset_nonzero]
set send_allowed   [new_net eco_load_late.send_allowed]
add_cell eco_load_late.send_offset_low_or sg13g2_or4_1 \
    [list A [lindex $send_offset 0] B [lindex $send_offset 1] C [lindex $send_offset 2] \
          D [lindex $send_offset 3] X $offset_low]
add_cell eco_load_late.send_offset_or sg13g2_or3_1 \
    [list A $offset_low B [lindex $send_offset 4] C [lindex $send_offset 5] X $offset_nonzero]
add_cell eco_load_late.send_allowed_nand sg13g2_nand2b_1 \
    [list A_N $offset_nonzero B $busy_selected Y $send_allowed]

# Row staged: staged_waiting is not zero
set staged_low [new_net eco_load_late.staged_low]
set row_staged [new_net eco_load_late.row_staged]
add_cell eco_load_late.staged_low_or sg13g2_or4_1 \
    [list A [lindex $staged_waiting 0] B [lindex $staged_waiting 1] C [lindex $staged_waiting 2] \
          D [lindex $staged_waiting 3] X $staged_low]
add_cell eco_load_late.row_staged_or sg13g2_or4_1 \
    [list A $staged_low B [lindex $staged_waiting 4] C [lindex $staged_waiting 5] \
          D [lindex $staged_waiting 6] X $row_staged]

# Event
set held      [new_net eco_load_late.held]
set load_late [new_net eco_load_late.load_late]
add_cell eco_load_late.held_nor sg13g2_nor3_1 \
    [list A $priming B $send_request C $row_staged Y $held]
add_cell eco_load_late.event_and sg13g2_and3_1 \
    [list A $row_due B $send_allowed C $held X $load_late]

# ----------------------------------------------------------------------
# Register file: STATUS bit 3
# ----------------------------------------------------------------------

set address      [bits u_register_file.access_address 12]
set active       [existing_net u_register_file.active]
set access_write [existing_net u_register_file.access_write]
set wdata_bit    [existing_net {u_register_file.access_wdata[3]}]

# core_reset is the AND of the fclk reset synchronizer and the inverted
# scan_mode. The synchronizer also drives other gates, so the AND is the one
# whose other input is scan_mode through an inverter.
proc from_port {net port} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set reset_stage [existing_net u_reset_sync_core_fclk.stage2]
set reset_gates {}
foreach iterm [$reset_stage getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne "sg13g2_and2_1"} {
    continue
  }
  set other [$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  set inverter [driver_of [$other getNet]]
  if {$inverter ne "NULL" && [string match sg13g2_inv_* [[$inverter getMaster] getName]]
      && [from_port [[$inverter findITerm A] getNet] scan_mode]} {
    lappend reset_gates $gate
  }
}
if {[llength $reset_gates] != 1} {
  error "eco: [llength $reset_gates] gates form the fclk core reset"
}
set core_reset [[[lindex $reset_gates 0] findITerm X] getNet]

# Address 0x005
set address_high  [new_net eco_load_late.address_high_zero]
set address_mid   [new_net eco_load_late.address_mid_zero]
set address_low   [new_net eco_load_late.address_low_zero]
set address_ones  [new_net eco_load_late.address_ones]
set address_match [new_net eco_load_late.address_status]
add_cell eco_load_late.address_high_nor sg13g2_nor4_1 \
    [list A [lindex $address 8] B [lindex $address 9] C [lindex $address 10] D [lindex $address 11] \
          Y $address_high]
add_cell eco_load_late.address_mid_nor sg13g2_nor4_1 \
    [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7] \
          Y $address_mid]
add_cell eco_load_late.address_low_nor sg13g2_nor2_1 \
    [list A [lindex $address 1] B [lindex $address 3] Y $address_low]
add_cell eco_load_late.address_ones_and sg13g2_and2_1 \
    [list A [lindex $address 0] B [lindex $address 2] X $address_ones]
add_cell eco_load_late.address_and sg13g2_and4_1 \
    [list A $address_high B $address_mid C $address_low D $address_ones X $address_match]

set status_access [new_net eco_load_late.status_access]
set status_clear  [new_net eco_load_late.status_clear]
add_cell eco_load_late.status_access_and sg13g2_and2_1 \
    [list A $active B $address_match X $status_access]
add_cell eco_load_late.status_clear_and sg13g2_and3_1 \
    [list A $status_access B $access_write C $wdata_bit X $status_clear]

# The register: D = !core_reset & ((status & !clear) | load_late)
set status_bit  [new_net {u_register_file.status\[3\]}]
set status_kept [new_net eco_load_late.status_kept]
set status_none [new_net eco_load_late.status_none]
set status_next [new_net eco_load_late.status_next]
add_cell eco_load_late.status_kept_nor sg13g2_nor2b_1 \
    [list A $status_clear B_N $status_bit Y $status_kept]
add_cell eco_load_late.status_none_nor sg13g2_nor2_1 \
    [list A $status_kept B $load_late Y $status_none]
add_cell eco_load_late.status_next_nor sg13g2_nor2_1 \
    [list A $status_none B $core_reset Y $status_next]

# ----------------------------------------------------------------------
# Register placement, clock, scan and reset tie
# ----------------------------------------------------------------------

# The register goes beside STATUS bit 2.
set neighbour    [existing_inst {u_register_file.status[2]$_DFF_P_}]
set status_flop  [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] {u_register_file.status\[3\]$_DFF_P_}]
set tie          [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] {u_register_file.status\[3\]$_DFF_P__tie}]
set tie_net      [new_net eco_load_late.status_reset_tie]
lassign [$neighbour getLocation] neighbour_x neighbour_y
foreach inst [list $status_flop $tie] {
  $inst setLocation $neighbour_x $neighbour_y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
[$tie findITerm L_HI] connect $tie_net
[$status_flop findITerm RESET_B] connect $tie_net
[$status_flop findITerm D] connect $status_next
[$status_flop findITerm Q] connect $status_bit
set target [center_of $neighbour]

# Clock: the nearest leaf of the same ungated fclk tree with a free load
proc clock_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set neighbour_clock [[$neighbour findITerm CLK] getNet]
set fclk_root [clock_root $neighbour_clock]
set leaf_best NULL
set leaf_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [load_count $net] >= 8} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [clock_root $net] ne $fclk_root} {
    continue
  }
  set leaf_here [distance [center_of $driver] $target]
  if {$leaf_best eq "NULL" || $leaf_here < $leaf_distance} {
    set leaf_best $net
    set leaf_distance $leaf_here
  }
}
if {$leaf_best eq "NULL"} {
  error "eco: no fclk leaf with a free load"
}
[$status_flop findITerm CLK] connect $leaf_best
puts "eco: clock from [$leaf_best getName], driver [expr {$leaf_distance / 1000.0}] um away, [load_count $leaf_best] loads"

# Scan: the register goes into the chain ahead of the nearest fclk register
# of the chain order, and takes the scan enable of a nearby register with a
# free load.
set chain_file $::env(RESULTS_DIR)/../base/scan_chains.txt
set channel [open $chain_file]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel

set scan_best ""
set scan_distance 0
foreach line $chain_lines {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line " "] chain position kind name clock
  if {$kind ne "flop" || $clock ne "fclk"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: chain register $name not in the database"
  }
  set scan_here [distance [center_of $inst] $target]
  if {$scan_best eq "" || $scan_here < $scan_distance} {
    set scan_best [list $chain $position $inst]
    set scan_distance $scan_here
  }
}
lassign $scan_best scan_chain scan_position scan_next
set scan_in_net [[$scan_next findITerm SCD] getNet]
[$scan_next findITerm SCD] disconnect
[$scan_next findITerm SCD] connect $status_bit
[$status_flop findITerm SCD] connect $scan_in_net

set enable_best NULL
set enable_distance 0
foreach net [$block getNets] {
  set enable_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE"} {
      incr enable_loads
    }
  }
  if {$enable_loads == 0 || [load_count $net] >= 8} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set enable_here [distance [center_of $driver] $target]
  if {$enable_best eq "NULL" || $enable_here < $enable_distance} {
    set enable_best $net
    set enable_distance $enable_here
  }
}
if {$enable_best eq "NULL"} {
  error "eco: no scan enable net with a free load"
}
[$status_flop findITerm SCE] connect $enable_best
puts "eco: chain $scan_chain, ahead of [$scan_next getName] at position $scan_position;\
      scan enable from [$enable_best getName]"

# The chain order with the new register
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  if {[string match #* $line]} {
    puts $channel $line
    continue
  }
  lassign [split $line " "] chain position kind name clock
  if {$chain == $scan_chain && $position >= $scan_position} {
    if {$position == $scan_position} {
      puts $channel "$chain $position flop [$status_flop getName] fclk"
    }
    incr position
  }
  puts $channel "$chain $position $kind $name $clock"
}
close $channel

# ----------------------------------------------------------------------
# Read of STATUS bit 3
# ----------------------------------------------------------------------

# Bit 3 of the register read is 0 at address 0x005 before the change, so
# the status bit is ORed into the next state of read_data[3] while a read
# of STATUS ends.
set read_flop [existing_inst {u_register_file.read_data[3]$_DFFE_PP_}]
set read_next [[$read_flop findITerm D] getNet]
set status_selected [new_net eco_load_late.status_selected]
set read_term       [new_net eco_load_late.status_read]
set read_data       [new_net eco_load_late.read_data_next]
add_cell eco_load_late.status_read_and sg13g2_and2_1 \
    [list A $status_bit B $status_access X $status_selected]
add_cell eco_load_late.status_read_nor sg13g2_nor2b_1 \
    [list A $access_write B_N $status_selected Y $read_term]
[$read_flop findITerm D] disconnect
add_cell eco_load_late.read_data_or sg13g2_or2_1 [list A $read_next B $read_term X $read_data]
[$read_flop findITerm D] connect $read_data

# ----------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------

# A register output that the new logic takes past the fanout limit of 8
# drives the new loads through a buffer beside them. Where the output had
# the full fanout already, its nearest old loads move behind the buffer too.
set fanout_limit 8
set buffer_count 0
dict for {name net} $loaded_nets {
  if {[load_count $net] <= $fanout_limit} {
    continue
  }
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $new_loads {
    lassign [center_of [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set place [list [expr {$x / [llength $new_loads]}] [expr {$y / [llength $new_loads]}]]
  set moved_count [expr {[llength $old_loads] + 1 - $fanout_limit}]
  set by_distance {}
  foreach iterm $old_loads {
    lappend by_distance [list [distance [center_of [$iterm getInst]] $place] $iterm]
  }
  set behind $new_loads
  foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$moved_count - 1}]] {
    lappend behind [lindex $entry 1]
  }
  set buffered [new_net eco_load_late.fanout_$buffer_count]
  foreach iterm $behind {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_load_late.fanout_buffer_$buffer_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "eco: $name now drives [load_count $net] loads, and a buffer [llength $behind] ([llength $new_loads] new)"
  incr buffer_count
}

global_connect
puts "eco: [llength $added] cells added"

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Cells of the start database are locked, so only new cells take sites.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Every net on a new cell, or on a cell whose size or place changed, is
# routed again.
proc touched_nets {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::standing $name]} {
      lassign [dict get $::standing $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc route_touched {report} {
  set touched [touched_nets]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -bridge_antennas -verbose 1
}

route_touched $::env(REPORTS_DIR)/eco_load_late_drc.rpt

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

# The corners are extracted as sign-off extracts them: one extraction read
# with the capacitance scaled 12% up at slow and 12% down at fast.
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc report_slack {label} {
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns" $label \
          [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

extract_corners $::env(RESULTS_DIR)/eco_load_late_routed
report_slack "routed"
report_checks -path_delay max -through [get_nets eco_load_late.load_late] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {u_register_file.status[3]$_DFF_P_/D}]
report_checks -path_delay min -to [get_pins {u_register_file.status[3]$_DFF_P_/SCD}]
report_checks -path_delay min -through [get_nets {u_register_file.status[3]}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only buffers and cells of the same footprint, so that no cell moves. The
# hold margin is that of the release ECO stage.
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-9 || [sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal \
        -skip_cell_moves -match_cell_footprint -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -match_cell_footprint -verbose
  legalize
  route_touched $::env(REPORTS_DIR)/eco_load_late_repair_drc.rpt
  extract_corners $::env(RESULTS_DIR)/eco_load_late_repaired
  report_slack "repaired"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    lassign [dict get $standing $name] master location
    if {$location ne [$inst getLocation]} {
      puts "eco: moved $name"
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      puts "eco: resized $name from $master to [[$inst getMaster] getName]"
      incr resized
    }
  } else {
    puts "eco: added $name [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $standing]}] cells added, $moved moved, $resized resized"
if {$moved} {
  error "eco: $moved cells of the start database moved"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
