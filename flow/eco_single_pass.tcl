# ======================================================================
# eco_single_pass.tcl
# Release 1.4 metal-only change: CONTROL.SINGLE_PASS on spares
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../spare/6_final.odb ../spare/6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(BITPLANE_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

# Nothing may be added, removed, moved or resized: the fill cells stay too.
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient]]
}
puts "eco: [dict size $standing] cells in the start database"

set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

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

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center_of $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# The cell behind a pin, through buffers
proc source_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [master_of $driver]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

# ----------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------

# SEQUENCE_ENABLE's next state is inv(a22oi): the register through B1 and
# the hold select through B2, the written bit through A1 and A2.
set enable_flop   [existing_inst {u_register_file.sequence_enable$_DFFE_PP_}]
set enable        [pin_net $enable_flop Q]
set enable_invert [driver_of [pin_net $enable_flop D]]
expect {[master_of $enable_invert] eq "sg13g2_inv_1"} "SEQUENCE_ENABLE's D is not an inverter"
set enable_next   [driver_of [pin_net $enable_invert A]]
expect {[master_of $enable_next] eq "sg13g2_a22oi_1"} "SEQUENCE_ENABLE's next state is not an a22oi"
expect {[pin_net $enable_next B1] eq $enable} "SEQUENCE_ENABLE's hold input is not on B1"
set hold_select   [pin_net $enable_next B2]
set enable_data   [pin_net $enable_next A2]

# VIDEO_ENABLE shares the hold select, so it is the CONTROL write's.
set video_flop    [existing_inst {u_register_file.video_enable$_DFFE_PP_}]
set video_next    [driver_of [pin_net [driver_of [pin_net $video_flop D]] A]]
expect {[pin_net $video_next B2] eq $hold_select} "VIDEO_ENABLE has another hold select"

# The written bit is access_wdata[1] with the core reset, a nor2b; bit 2
# has a twin on the same reset net.
set data_gate [driver_of $enable_data]
expect {[master_of $data_gate] eq "sg13g2_nor2b_1"} "SEQUENCE_ENABLE's write data is not a nor2b"
set core_reset [pin_net $data_gate A]
set wdata_bit  [existing_net {u_register_file.access_wdata[2]}]
set write_data NULL
foreach iterm [input_loads $core_reset] {
  set gate [$iterm getInst]
  if {[master_of $gate] eq "sg13g2_nor2b_1" && [[$iterm getMTerm] getName] eq "A"
      && [source_of [pin_net $gate B_N]] eq $wdata_bit} {
    set write_data [pin_net $gate Y]
  }
}
expect {$write_data ne "NULL"} "no gate gives access_wdata[2] with the core reset"

# Read of bit 1 at CONTROL: an and2 of the register and the address select
set control_select NULL
foreach iterm [input_loads $enable] {
  set gate [$iterm getInst]
  if {[master_of $gate] eq "sg13g2_and2_1"} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set control_select [pin_net $gate $other]
    set read_gate $gate
  }
}
expect {$control_select ne "NULL"} "no read-back gate on SEQUENCE_ENABLE"

# read_data[2] takes a21o(A1 = read value, A2 = load enable, B1 = hold).
set read_flop  [existing_inst {u_register_file.read_data[2]$_DFFE_PP_}]
set read_next  [driver_of [pin_net $read_flop D]]
expect {[master_of $read_next] eq "sg13g2_a21o_1"} "read_data[2]'s D is not an a21o"
set read_value [pin_net $read_next A1]
set read_hold  [driver_of [pin_net $read_next B1]]
expect {[source_of [pin_net $read_hold B_N]] eq [pin_net $read_flop Q]} "read_data[2]'s hold term is not its own"

# Sequencer terms
set entry_end [existing_net u_sequencer.entry_end]
set row_valid [existing_net u_sequencer.row_valid]

# Every load of the register but its hold input, its read-back and the
# scan chain is the sequencer's.
set sequencer_loads {}
foreach iterm [input_loads $enable] {
  set gate [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {$gate eq $enable_next || $gate eq $read_gate || $pin eq "SCD"} {
    continue
  }
  expect {[string match _* [$gate getName]] || [string match u_sequencer.* [$gate getName]]} \
    "unexpected load [$gate getName]/$pin of SEQUENCE_ENABLE"
  lappend sequencer_loads $iterm
}
puts "eco: SEQUENCE_ENABLE has [llength $sequencer_loads] sequencer loads"

foreach {name net} [list hold_select $hold_select write_data $write_data core_reset $core_reset \
                         control_select $control_select read_value $read_value entry_end $entry_end \
                         row_valid $row_valid enable $enable] {
  puts "eco: $name is [$net getName], [llength [input_loads $net]] loads"
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# The spares of each cluster, by kind
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}

proc nearest_cluster {target kinds} {
  set best ""
  set best_distance 0
  dict for {cluster cells} $::clusters {
    set ok 1
    foreach kind $kinds {
      if {![dict exists $cells $kind]} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    set here [distance [centroid [dict values $cells]] $target]
    if {$best eq "" || $here < $best_distance} {
      set best $cluster
      set best_distance $here
    }
  }
  expect {$best ne ""} "no cluster with $kinds"
  puts "eco: $best for $kinds, [um $best_distance] um from its logic"
  return $best
}

# Register cluster beside the CONTROL write logic; sequencer cluster
# beside the sequencer's loads of the register.
set register_target [centroid [list $enable_next [driver_of $hold_select] [driver_of $control_select] \
                                    $read_next [driver_of $read_value]]]
set register_cluster [nearest_cluster $register_target {flop mux2 nand2_0 nand2_1 inv_0}]
set sequencer_insts {}
foreach iterm $sequencer_loads {
  lappend sequencer_insts [$iterm getInst]
}
lappend sequencer_insts [driver_of $entry_end] [driver_of $row_valid]
set sequencer_cluster [nearest_cluster [centroid $sequencer_insts] {nand2_0 inv_0 inv_1 a21oi buf2}]

proc spare {cluster kind} {
  return [dict get $::clusters $cluster $kind]
}

# ----------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------

# A used spare leaves its ties. dont_touch is lifted on the cell and the
# tie net while they change, and set again after.
set used [dict create]
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc use {inst role} {
  dict set ::used [$inst getName] [list $inst $role]
  $inst setDoNotTouch 0
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# SINGLE_PASS register: D = hold ? single_pass : access_wdata[2] & !core_reset
set flop        [spare $register_cluster flop]
set single_pass [new_net u_register_file.single_pass]
set pass_next   [new_net eco_single_pass.single_pass_next]
set pass_mux    [spare $register_cluster mux2]
use $flop "single_pass register"
use $pass_mux "single_pass next state"
join_pin $pass_mux A0 $write_data
join_pin $pass_mux A1 $single_pass
join_pin $pass_mux S  $hold_select
join_pin $pass_mux X  $pass_next
join_pin $flop D $pass_next
join_pin $flop Q $single_pass

# sequence_run = enable & !(single_pass & entry_end & row_valid)
set row_end      [new_net eco_single_pass.row_end_n]
set row_end_high [new_net eco_single_pass.row_end]
set enable_low   [new_net eco_single_pass.sequence_enable_n]
set run          [new_net u_register_file.sequence_run]
set run_hold     [new_net eco_single_pass.sequence_run_hold]
set run_nand     [spare $sequencer_cluster nand2_0]
set run_invert   [spare $sequencer_cluster inv_0]
set enable_inv   [spare $sequencer_cluster inv_1]
set run_gate     [spare $sequencer_cluster a21oi]
set run_buffer   [spare $sequencer_cluster buf2]
use $run_nand   "entry_end and row_valid"
use $run_invert "entry_end and row_valid"
use $enable_inv "sequence_enable inverted"
use $run_gate   "sequence_run"
use $run_buffer "sequence_run to the hold input"
join_pin $run_nand A $entry_end
join_pin $run_nand B $row_valid
join_pin $run_nand Y $row_end
join_pin $run_invert A $row_end
join_pin $run_invert Y $row_end_high
join_pin $enable_inv A $enable
join_pin $enable_inv Y $enable_low
join_pin $run_gate A1 $single_pass
join_pin $run_gate A2 $row_end_high
join_pin $run_gate B1 $enable_low
join_pin $run_gate Y  $run

# The sequencer reads sequence_run where it read the register. The hold
# input lies some 500 um away, beside the register, and takes it through
# the cluster's buffer.
foreach iterm $sequencer_loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $run
}
join_pin $run_buffer A $run
join_pin $run_buffer X $run_hold
join_pin $enable_next B1 $run_hold

# Read of bit 2: read value | (control select & single_pass)
set read_term   [new_net eco_single_pass.control_read_n]
set value_low   [new_net eco_single_pass.read_value_n]
set read_bit    [new_net eco_single_pass.read_value]
set read_nand   [spare $register_cluster nand2_0]
set value_inv   [spare $register_cluster inv_0]
set read_or     [spare $register_cluster nand2_1]
use $read_nand "single_pass read select"
use $value_inv "read value inverted"
use $read_or   "read value with single_pass"
join_pin $read_nand A $control_select
join_pin $read_nand B $single_pass
join_pin $read_nand Y $read_term
join_pin $value_inv A $read_value
join_pin $value_inv Y $value_low
join_pin $read_or A $read_term
join_pin $read_or B $value_low
join_pin $read_or Y $read_bit
join_pin $read_next A1 $read_bit

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The register goes into chain 4 between the pair of consecutive fclk
# flops nearest to it, and takes a scan enable of a nearby flop with a
# free load. Its reset stays tied high.
set chain_file $::env(RESULTS_DIR)/../spare/scan_chains.txt
set channel [open $chain_file]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel

set flop_place [center_of $flop]
set previous ""
set best ""
set best_distance 0
foreach line $chain_lines {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line " "] chain position kind name clock
  if {$chain != 4} {
    continue
  }
  if {$kind eq "flop" && $clock eq "fclk"} {
    set inst [$block findInst $name]
    expect {$inst ne "NULL"} "chain register $name not in the database"
    if {$previous ne ""} {
      set here [expr {[distance [center_of [lindex $previous 0]] $flop_place] + [distance [center_of $inst] $flop_place]}]
      if {$best eq "" || $here < $best_distance} {
        set best [list $position [lindex $previous 0] $inst]
        set best_distance $here
      }
    }
    set previous [list $inst]
  } else {
    set previous ""
  }
}
expect {$best ne ""} "no pair of fclk flops in chain 4"
lassign $best scan_position scan_before scan_after
set scan_into [pin_net $scan_after SCD]
expect {[driver_of $scan_into] eq $scan_before} "[$scan_after getName] is not scanned from [$scan_before getName]"
join_pin $scan_after SCD $single_pass
join_pin $flop SCD $scan_into
puts "eco: chain 4 between [$scan_before getName] and [$scan_after getName] (position $scan_position),\
      [um $best_distance] um of scan wire"

set enable_best NULL
set enable_distance 0
foreach net [$block getNets] {
  set scan_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE"
        && ![string match spare_* [[$iterm getInst] getName]]} {
      incr scan_loads
    }
  }
  if {$scan_loads == 0 || [llength [input_loads $net]] >= 8} {
    continue
  }
  set here [distance [center_of [driver_of $net]] $flop_place]
  if {$enable_best eq "NULL" || $here < $enable_distance} {
    set enable_best $net
    set enable_distance $here
  }
}
expect {$enable_best ne "NULL"} "no scan enable net with a free load"
join_pin $flop SCE $enable_best
puts "eco: scan enable from [$enable_best getName], driver [um $enable_distance] um away"

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  if {[string match #* $line]} {
    puts $channel $line
    continue
  }
  lassign [split $line " "] chain position kind name clock
  if {$chain == 4 && $position >= $scan_position} {
    if {$position == $scan_position} {
      puts $channel "4 $position flop [$flop getName] fclk"
    }
    incr position
  }
  puts $channel "$chain $position $kind $name $clock"
}
close $channel

# ----------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------

dict for {name net} $touched {
  set count [llength [input_loads $net]]
  expect {$count <= 8} "$name drives $count loads"
}

dict for {name entry} $used {
  set inst [lindex $entry 0]
  if {[master_of $inst] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set rerouted [dict create]

proc route_touched {report} {
  dict for {name net} $::touched {
    dict set ::rerouted $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $::touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -bridge_antennas -verbose 1
}

route_touched $::env(REPORTS_DIR)/eco_single_pass_drc.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# A net that breaks the antenna rule takes a spare diode of the cluster
# nearest its gates and is routed again.
set diode_round 0
while {[set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_single_pass_antenna_$diode_round.rpt]] > 0} {
  incr diode_round
  expect {$diode_round <= 2} "antenna violations remain after two rounds of spare diodes"
  set channel [open $::env(REPORTS_DIR)/eco_single_pass_antenna_[expr {$diode_round - 1}].rpt]
  set text [read $channel]
  close $channel
  set diode_nets {}
  foreach {- name} [regexp -all -inline {Net: (\S+)} $text] {
    lappend diode_nets $name
  }
  expect {[llength $diode_nets] > 0} "$violations antenna violations, but no net named in the report"
  global_route -start_incremental
  set ::touched [dict create]
  foreach name [lsort -unique $diode_nets] {
    set net [$block findNet $name]
    set target [centroid [lmap iterm [input_loads $net] {$iterm getInst}]]
    set diode NULL
    set diode_distance 0
    dict for {cluster cells} $clusters {
      foreach kind {diode_0 diode_1} {
        if {[dict exists $cells $kind] && ![dict exists $used [[dict get $cells $kind] getName]]} {
          set here [distance [center_of [dict get $cells $kind]] $target]
          if {$diode eq "NULL" || $here < $diode_distance} {
            set diode [dict get $cells $kind]
            set diode_distance $here
          }
        }
      }
    }
    use $diode "antenna diode on $name"
    join_pin $diode A $net
    $diode setDoNotTouch 1
    puts "eco: diode [$diode getName] on $name, [um $diode_distance] um from its loads"
  }
  route_touched $::env(REPORTS_DIR)/eco_single_pass_diode_drc_$diode_round.rpt
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name]} {
    puts "eco: added $name"
    incr changed
    continue
  }
  lassign [dict get $standing $name] master location orient
  if {$master ne [master_of $inst] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts "eco: changed $name"
    incr changed
  }
}
expect {$changed == 0 && [llength [$block getInsts]] == [dict size $standing]} "$changed cells added, moved or resized"

set channel [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $channel "# Spares used by release 1.4, written by flow/eco_single_pass.tcl"
puts $channel "# instance role"
foreach name [lsort [dict keys $used]] {
  puts $channel "$name [lindex [dict get $used $name] 1]"
}
close $channel

set channel [open $::env(RESULTS_DIR)/nets_rerouted.txt w]
puts $channel "# Nets routed again by release 1.4, written by flow/eco_single_pass.tcl"
foreach name [lsort [dict keys $rerouted]] {
  puts $channel $name
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../spare/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
