# ----------------------------------------------------------------------
# hold_report.tcl
# Hold-fix cells and their area by cause
# ----------------------------------------------------------------------

# Run from the project root in the router's timing shell, for example
#   HOLD_DATABASE=6_final.odb openroad -exit -no_init scripts/hold_report.tcl
# HOLD_DATABASE may be an .odb or a .def. HOLD_CORNER chooses the corner
# (fast by default) and HOLD_SPEF extracted parasitics, with CORNER in place
# of the corner name. HOLD_LIST, if set, receives one line for each cell.

set modes  {func shift}
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]

set area_limit 8.0
set causes     {handoff crossing sram scan other}
set cause_name [dict create \
    handoff  "fclk and lclk" \
    crossing "other clock pairs" \
    sram     "SRAM input pins" \
    scan     "scan shift" \
    other    "other"]
set allotment  [dict create handoff 1.0 sram 2.5 scan 2.5]
set else_allotment 1.0

set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set stdcell_view [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_view    [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# ----------------------------------------------------------------------
# Classification in one mode
# ----------------------------------------------------------------------

if {[info exists ::env(HOLD_MODE)]} {
    set mode $::env(HOLD_MODE)
    set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

    # Views
    read_liberty $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
    foreach macro $macros {
        read_liberty $library_dir/sg13g2_sram/lib/${macro}_[dict get $sram_view $corner].lib
    }

    # Database
    set database $::env(HOLD_DATABASE)
    if {[file extension $database] eq ".odb"} {
        read_db $database
    } else {
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        foreach macro $macros {
            read_lef $library_dir/sg13g2_sram/lef/$macro.lef
        }
        read_def $database
    }
    set block [ord::get_db_block]
    set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # Constraints
    set ::clock_tree_built 1
    read_sdc constraints/bitplane_formatter_$mode.sdc
    set_propagated_clock [all_clocks]

    # Parasitics
    source $platform_dir/setRC.tcl
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(HOLD_SPEF)]} {
        read_spef [string map [list CORNER $corner] $::env(HOLD_SPEF)]
        set parasitics "read from SPEF"
    } elseif {$routed} {
        close [file tempfile spef_path hold_report.spef]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_path
        read_spef $spef_path
        file delete $spef_path
        set parasitics extracted
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    puts "SCENE $mode $corner $parasitics"

    # Clock tree of a clock pin: the clock mux at the root, found back
    # through buffers and clock gates
    set tree_of_net [dict create]
    proc clock_tree {pin} {
        global tree_of_net
        set visited {}
        set tree unknown
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                break
            }
            set net_name [get_full_name $net]
            if {[dict exists $tree_of_net $net_name]} {
                set tree [dict get $tree_of_net $net_name]
                break
            }
            lappend visited $net_name
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {$port ne ""} {
                set tree [get_full_name $port]
                break
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set inst [get_cells -of_objects $driver]
            if {[regexp {u_clock_mux_([A-Za-z0-9]+)} [get_full_name $inst] -> tree]} {
                break
            }
            set pin ""
            foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $input name] in {CLK A}} {
                    set pin $input
                    break
                }
            }
            if {$pin eq ""} {
                set tree [get_full_name $inst]
                break
            }
        }
        foreach net_name $visited {
            dict set tree_of_net $net_name $tree
        }
        return $tree
    }

    # Tree of the register or SRAM that owns a data pin, or "port"
    proc pin_tree {pin} {
        if {[get_property $pin is_port]} {
            return port
        }
        set inst [get_cells -of_objects $pin]
        foreach other [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $other is_register_clock]} {
                return [clock_tree $other]
            }
        }
        return none
    }

    proc is_sram_pin {pin} {
        expr {![get_property $pin is_port] \
              && [get_property [get_cells -of_objects $pin] ref_name] in $::macros}
    }

    proc is_scan_pin {pin} {
        if {[get_property $pin is_port]} {
            return [regexp {^scan_(in|out|en)} [get_full_name $pin]]
        }
        if {[get_property $pin name] in {SCD SCE}} {
            return 1
        }
        string match sg13g2_dllrq* [get_property [get_cells -of_objects $pin] ref_name]
    }

    # Standard-cell area
    set cell_area 0.0
    set hold_cells {}
    foreach cell [get_cells *] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]

        # The repair names its cells holdN; delay cells count wherever they stand.
        if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            lappend hold_cells [list $cell [$master getName] $area]
        }
    }
    puts [format "AREA %s %.1f" $mode $cell_area]

    # Cause of each hold cell, from the worst hold path through it
    foreach entry $hold_cells {
        lassign $entry cell master area
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set ends   [find_timing_paths -through $output -path_delay min \
                        -group_path_count 1 -endpoint_path_count 1]
        set timed  [llength $ends]
        if {$timed} {
            set path_end [lindex $ends 0]
            set start [get_property $path_end startpoint]
            set end   [get_property $path_end endpoint]
            set slack [format %.3f [get_property $path_end slack]]
            set ends  [list $end]
            set start_tree [pin_tree $start]
            set start_name [get_full_name $start]
        } else {
            set ends  [get_fanout -from $output -endpoints_only -flat]
            set slack -
            set start_tree none
            set start_name -
        }

        set cause other
        set end_tree none
        foreach end $ends {
            if {[is_sram_pin $end]} {
                set cause sram
                break
            }
            if {[is_scan_pin $end] || ($timed && [is_scan_pin $start])} {
                set cause scan
                break
            }
            set end_tree [pin_tree $end]
        }
        if {$cause eq "other" && $start_tree ni {port none} && $end_tree ni {port none}
            && $start_tree ne $end_tree} {
            set pair [lsort [list $start_tree $end_tree]]
            set cause [expr {$pair eq {fclk lclk} ? "handoff" : "crossing"}]
        }
        set end_name [expr {[llength $ends] ? [get_full_name [lindex $ends 0]] : "-"}]
        puts "HOLD $mode [get_full_name $cell] $master $area $cause $timed $slack $start_name $end_name"
    }
    exit 0
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

if {![info exists ::env(HOLD_DATABASE)] || ![file exists $::env(HOLD_DATABASE)]} {
    puts "FAIL hold_report: HOLD_DATABASE does not name a database"
    exit 1
}

# Each mode is timed in a session of its own, started from this one,
# because a session cannot drop a mode's constraints once read.
set tool   [info nameofexecutable]
set script [file normalize [info script]]
set misses {}
set cell_area ""
set records [dict create]
foreach mode $modes {
    set ::env(HOLD_MODE) $mode
    if {[catch {exec $tool -no_init -exit -threads 4 $script 2>@1} output]} {
        puts [join [lrange [split $output \n] end-5 end] \n]
        lappend misses "$mode could not be timed"
        continue
    }
    foreach line [split $output \n] {
        set fields [lassign $line kind line_mode]
        switch -- $kind {
            SCENE {
                puts "$mode: [lindex $fields 0] corner, parasitics [lrange $fields 1 end]"
            }
            AREA {
                set cell_area [lindex $fields 0]
            }
            HOLD {
                dict set records $mode [lindex $fields 0] [lrange $fields 1 end]
            }
        }
    }
}
unset ::env(HOLD_MODE)

if {$cell_area eq "" || $cell_area <= 0} {
    puts "FAIL hold_report: no standard-cell area"
    exit 1
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

set figures {}
proc figure {name value} {
    global figures
    lappend figures "FIGURE $name $value"
}

proc print_table {title rows} {
    global causes cause_name allotment else_allotment cell_area
    set counts [dict create]
    set areas  [dict create]
    foreach {cell cause area} $rows {
        dict incr counts $cause
        dict set areas $cause [expr {([dict exists $areas $cause] ? [dict get $areas $cause] : 0.0) + $area}]
    }
    puts ""
    puts $title
    puts [format "  %-20s %7s %11s %8s %10s" cause cells "area (um2)" "share %" "allotted %"]
    set total_count 0
    set total_area  0.0
    set else_area   0.0
    foreach cause [concat $causes untimed] {
        if {![dict exists $counts $cause]} {
            dict set counts $cause 0
            dict set areas  $cause 0.0
        }
        set count [dict get $counts $cause]
        set area  [dict get $areas $cause]
        if {$cause eq "untimed" && !$count} {
            continue
        }
        set label [expr {$cause eq "untimed" ? "untimed in this mode" : [dict get $cause_name $cause]}]
        set share [expr {100.0 * $area / $cell_area}]
        set allotted [expr {[dict exists $allotment $cause] ? [format %.1f [dict get $allotment $cause]] : "-"}]
        puts [format "  %-20s %7d %11.1f %8.3f %10s" $label $count $area $share $allotted]
        incr total_count $count
        set total_area [expr {$total_area + $area}]
        if {![dict exists $allotment $cause] && $cause ne "untimed"} {
            set else_area [expr {$else_area + $area}]
        }
    }
    puts [format "  %-20s %7s %11.1f %8.3f %10.1f" "all else together" "" $else_area \
            [expr {100.0 * $else_area / $cell_area}] $else_allotment]
    puts [format "  %-20s %7d %11.1f %8.3f" total $total_count $total_area [expr {100.0 * $total_area / $cell_area}]]
    return [list $counts $areas $total_count $total_area]
}

puts [format "standard-cell area %.1f um2" $cell_area]

foreach mode $modes {
    if {![dict exists $records $mode]} {
        continue
    }
    set rows {}
    dict for {cell record} [dict get $records $mode] {
        lassign $record master area cause timed
        lappend rows $cell [expr {$timed ? $cause : "untimed"}] $area
    }
    lassign [print_table "Hold cells on paths timed in $mode mode" $rows] counts areas
    foreach cause $causes {
        figure hold_area_pct_${mode}_$cause [format %.3f [expr {100.0 * [dict get $areas $cause] / $cell_area}]]
    }
}

# A cell counts under the cause of the first mode that times a path through it.
set rows {}
set examples [dict create]
set first_mode [lindex [dict keys $records] 0]
if {$first_mode ne ""} {
    dict for {cell record} [dict get $records $first_mode] {
        set chosen $record
        foreach mode $modes {
            if {[dict exists $records $mode $cell] && [lindex [dict get $records $mode $cell] 3]} {
                set chosen [dict get $records $mode $cell]
                break
            }
        }
        lassign $chosen master area cause timed slack start end
        lappend rows $cell $cause $area
        if {![dict exists $examples $cause] || [llength [dict get $examples $cause]] < 3} {
            dict lappend examples $cause "$cell ($master): $start -> $end, hold slack $slack"
        }
    }
}
lassign [print_table "All hold cells, both modes" $rows] counts areas total_count total_area
set total_share [expr {100.0 * $total_area / $cell_area}]

puts ""
foreach cause $causes {
    if {[dict exists $examples $cause]} {
        puts "[dict get $cause_name $cause], for example:"
        foreach example [dict get $examples $cause] {
            puts "  $example"
        }
    }
}

if {[info exists ::env(HOLD_LIST)]} {
    set channel [open $::env(HOLD_LIST) w]
    puts $channel "# mode cell master area_um2 cause timed slack_ns startpoint endpoint"
    foreach mode $modes {
        if {[dict exists $records $mode]} {
            dict for {cell record} [dict get $records $mode] {
                puts $channel "$mode $cell $record"
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

foreach cause $causes {
    figure hold_cells_$cause    [dict get $counts $cause]
    figure hold_area_um2_$cause [format %.1f [dict get $areas $cause]]
    figure hold_area_pct_$cause [format %.3f [expr {100.0 * [dict get $areas $cause] / $cell_area}]]
}
figure hold_cells       $total_count
figure hold_area_um2    [format %.1f $total_area]
figure hold_area_pct    [format %.3f $total_share]
figure stdcell_area_um2 [format %.1f $cell_area]
puts ""
puts [join $figures \n]

if {$total_share > $area_limit} {
    lappend misses [format "hold cells take %.3f%% of standard-cell area, over %.1f%%" $total_share $area_limit]
}
foreach miss $misses {
    puts "FAIL $miss"
}
if {[llength $misses]} {
    puts "FAIL hold_report: [llength $misses] misses"
    exit 1
}
puts "PASS hold_report"
exit 0
