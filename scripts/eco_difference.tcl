# ----------------------------------------------------------------------
# eco_difference.tcl
# Logic added by a patch, from two synthesized netlists
# ----------------------------------------------------------------------

# Environment: DIFFERENCE_BEFORE and DIFFERENCE_AFTER (netlists),
# DIFFERENCE_REGISTERS (registers whose next state the patch changes, by
# RTL name) and DIFFERENCE_REPORT.

set design      bitplane_formatter
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros      {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set report_file $::env(DIFFERENCE_REPORT)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------
# One netlist: registers, cells and the cones of the changed registers
# ----------------------------------------------------------------------

# A cone is every combinational cell between the register's D pin and the
# register outputs or ports that feed it.
proc cone_cells {register} {
    set cells [get_cells -quiet $register]
    if {[llength $cells] != 1} {
        return -1
    }
    set stops [dict create]
    foreach cell [all_registers -cells] {
        dict set stops [get_full_name $cell] 1
    }
    set cone [dict create]
    set inputs [dict create]
    set pending [get_pins -of_objects $cells -filter "direction == input && name == D"]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]]} {
            dict set inputs [get_full_name $net] 1
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $stops $name] || [get_property $cell is_macro]} {
                dict set inputs [get_full_name $net] 1
                continue
            }
            if {[dict exists $cone $name]} {
                continue
            }
            dict set cone $name 1
            lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    set ::cone_inputs($register) [dict keys $inputs]
    return [dict keys $cone]
}

proc read_netlist {netlist registers} {
    read_verilog $netlist
    link_design $::design
    set result [dict create]
    dict set result cells [llength [get_cells -hierarchical *]]
    set names {}
    foreach register [all_registers -edge_triggered -cells] {
        lappend names [get_full_name $register]
    }
    dict set result registers [lsort $names]
    set area 0.0
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_macro]} {
            set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
        }
    }
    dict set result area $area
    foreach register $registers {
        dict set result cone $register [cone_cells $register]
    }
    return $result
}

set before_netlist $::env(DIFFERENCE_BEFORE)
set after_netlist  $::env(DIFFERENCE_AFTER)

set before [read_netlist $before_netlist {}]

# ----------------------------------------------------------------------
# Second netlist
# ----------------------------------------------------------------------

# OpenSTA links one design at a time, so the second netlist replaces the first.
set added_registers {}
set after_names {}
set after [read_netlist $after_netlist {}]
foreach name [dict get $after registers] {
    if {[lsearch -sorted [dict get $before registers] $name] < 0} {
        lappend added_registers $name
    }
}
set removed_registers {}
foreach name [dict get $before registers] {
    if {[lsearch -sorted [dict get $after registers] $name] < 0} {
        lappend removed_registers $name
    }
}

set changed [concat $added_registers $::env(DIFFERENCE_REGISTERS)]
set after_cones [dict create]
foreach register $changed {
    dict set after_cones $register [cone_cells $register]
}
array set after_inputs [array get ::cone_inputs]

read_verilog $before_netlist
link_design $design
set before_cones [dict create]
foreach register $::env(DIFFERENCE_REGISTERS) {
    dict set before_cones $register [cone_cells $register]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failed 0
set channel [open $report_file w]
puts $channel [format "%-52s %10s %10s" "" "before" "after"]
puts $channel [format "%-52s %10d %10d" "cells" [dict get $before cells] [dict get $after cells]]
puts $channel [format "%-52s %10.1f %10.1f" "area with SRAMs (um2)" [dict get $before area] [dict get $after area]]
puts $channel [format "%-52s %10d %10d" "registers" [llength [dict get $before registers]] \
                   [llength [dict get $after registers]]]
foreach register $changed {
    set count_after [llength [dict get $after_cones $register]]
    if {[dict exists $before_cones $register]} {
        set count_before [llength [dict get $before_cones $register]]
    } else {
        set count_before -
    }
    if {[dict get $after_cones $register] eq "-1" || $count_before eq "-1"} {
        puts "FAIL register $register not found"
        set failed 1
    }
    puts $channel [format "%-52s %10s %10d" "cone of $register" $count_before $count_after]
    puts $channel [format "%-52s %10s %10d" "  nets entering it" "" [llength $after_inputs($register)]]
}
puts $channel ""
puts $channel "registers added:   [join $added_registers {, }]"
puts $channel "registers removed: [join $removed_registers {, }]"
close $channel

puts [exec cat $report_file]
if {$failed} {
    exit 1
}
puts "PASS eco difference: [llength $added_registers] registers added, [llength $removed_registers] removed"
