# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew and SRAM clock offset
# ----------------------------------------------------------------------

# Run from the project root in the router's timing shell, for example
#   CLOCK_DATABASE=4_cts.odb openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_DATABASE may be an .odb or a .def. CLOCK_SPEF names extracted
# parasitics, with CORNER in place of the corner name. Without it a routed
# design is extracted and a placed one is estimated.

set modes   {func shift}
set corners {slow typ fast}

set insertion_limit [dict create fclk 2.7 lclk 2.7 pclk 2.7 rclk 2.7 tclk 3.5]
set skew_limit      0.6
set match_limit     0.3
set sram_lead_limit 0.15

set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set stdcell_view [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_view    [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# ----------------------------------------------------------------------
# Measurement of one mode and corner
# ----------------------------------------------------------------------

if {[info exists ::env(CLOCK_MODE)]} {
    set mode   $::env(CLOCK_MODE)
    set corner $::env(CLOCK_CORNER)
    set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

    # Views
    read_liberty $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
    foreach macro $macros {
        read_liberty $library_dir/sg13g2_sram/lib/${macro}_[dict get $sram_view $corner].lib
    }

    # Database
    set database $::env(CLOCK_DATABASE)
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

    # Constraints
    set ::clock_tree_built 1
    read_sdc constraints/bitplane_formatter_$mode.sdc
    set_propagated_clock [all_clocks]

    # Parasitics
    source $platform_dir/setRC.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(CLOCK_SPEF)]} {
        read_spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
        set parasitics "read from SPEF"
    } elseif {$routed} {
        close [file tempfile spef_path clock_report.spef]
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

    # Clock tree of a pin: the clock mux at the root, found back through
    # buffers and clock gates, or the port where no mux is met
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

    # Sink arrivals
    set arrivals  [dict create]
    set registers [dict create]
    set domain_clock [dict create]
    set earliest     [dict create]
    set latest       [dict create]
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set clocks  [get_property $pin clocks]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $clocks] != 1} {
            incr unclocked
            continue
        }
        set clock [get_full_name $clocks]
        set tree  [clock_tree $pin]
        set domains [list $clock]
        if {$tree ne $clock} {
            lappend domains ${clock}_$tree
        }
        set cell    [get_cells -of_objects $pin]
        set is_sram [expr {[get_property $cell ref_name] in $macros}]
        if {$is_sram} {
            puts "SRAM $mode $corner $clock [get_full_name $cell] $arrival"
        }
        foreach domain $domains {
            dict set domain_clock $domain $clock
            dict lappend arrivals $domain $arrival
            if {![dict exists $earliest $domain] || $arrival < [lindex [dict get $earliest $domain] 1]} {
                dict set earliest $domain [list [get_full_name $pin] $arrival]
            }
            if {![dict exists $latest $domain] || $arrival > [lindex [dict get $latest $domain] 1]} {
                dict set latest $domain [list [get_full_name $pin] $arrival]
            }
            if {!$is_sram} {
                dict lappend registers $domain $arrival
            }
        }
    }
    puts "UNCLOCKED $mode $corner $unclocked"

    proc mean {values} {
        if {![llength $values]} {
            return 0.0
        }
        expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
    }

    foreach domain [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $domain]
        set register_values [expr {[dict exists $registers $domain] ? [dict get $registers $domain] : {}}]
        puts [format "DOMAIN %s %s %s %s %d %.4f %.4f %.4f %.4f %s %s" $mode $corner $domain \
                [dict get $domain_clock $domain] [llength $values] [tcl::mathfunc::min {*}$values] \
                [mean $values] [tcl::mathfunc::max {*}$values] [mean $register_values] \
                [lindex [dict get $earliest $domain] 0] [lindex [dict get $latest $domain] 0]]
    }
    exit 0
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

if {![info exists ::env(CLOCK_DATABASE)] || ![file exists $::env(CLOCK_DATABASE)]} {
    puts "FAIL clock_report: CLOCK_DATABASE does not name a database"
    exit 1
}

# Each mode and corner is measured in a session of its own, started from
# this one, because a session cannot drop a Liberty view or a mode once read.
set tool   [info nameofexecutable]
set script [file normalize [info script]]
set lines  {}
set misses {}
foreach mode $modes {
    foreach corner $corners {
        set ::env(CLOCK_MODE)   $mode
        set ::env(CLOCK_CORNER) $corner
        if {[catch {exec $tool -no_init -exit -threads 4 $script 2>@1} output]} {
            puts [join [lrange [split $output \n] end-5 end] \n]
            lappend misses "$mode $corner could not be measured"
            continue
        }
        foreach line [split $output \n] {
            if {[regexp {^(SCENE|DOMAIN|SRAM|UNCLOCKED) } $line]} {
                lappend lines $line
            }
        }
    }
}
unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

# ----------------------------------------------------------------------
# Table and checks
# ----------------------------------------------------------------------

set figures {}
proc figure {name value} {
    global figures
    lappend figures [format "FIGURE %s %.3f" $name $value]
}

foreach line $lines {
    if {[lindex $line 0] eq "SCENE"} {
        puts "[lindex $line 1] [lindex $line 2]: parasitics [lrange $line 3 end]"
    }
}
puts ""

puts [format "%-5s %-6s %-11s %6s %7s %7s %7s %7s  %s" \
        mode corner domain sinks min mean max skew result]
set means [dict create]
set register_means [dict create]
foreach line $lines {
    set fields [lassign $line kind mode corner]
    switch $kind {
        UNCLOCKED {
            if {[lindex $fields 0] > 0} {
                lappend misses "$mode $corner: [lindex $fields 0] register clock pins see no single clock"
            }
        }
        DOMAIN {
            lassign $fields domain clock sinks minimum mean maximum register_mean earliest_pin latest_pin
            set skew  [expr {$maximum - $minimum}]
            set limit [dict get $insertion_limit $clock]
            set result pass
            if {$maximum > $limit} {
                set result "FAIL insertion over $limit"
                lappend misses "$mode $corner $domain: insertion $maximum over $limit"
            }
            if {$skew > $skew_limit} {
                set result "FAIL skew over $skew_limit"
                lappend misses "$mode $corner $domain: skew [format %.3f $skew] over $skew_limit"
            }
            puts [format "%-5s %-6s %-11s %6d %7.3f %7.3f %7.3f %7.3f  %s" \
                    $mode $corner $domain $sinks $minimum $mean $maximum $skew $result]
            if {[string match FAIL* $result]} {
                puts "      earliest $earliest_pin, latest $latest_pin"
            }
            dict set means "$mode $corner $domain" $mean
            dict set register_means "$mode $corner $domain" $register_mean
            figure clock_insertion_max_ns_${mode}_${corner}_$domain  $maximum
            figure clock_insertion_min_ns_${mode}_${corner}_$domain  $minimum
            figure clock_insertion_mean_ns_${mode}_${corner}_$domain $mean
            figure clock_skew_ns_${mode}_${corner}_$domain           $skew
        }
    }
}
puts ""

# ----------------------------------------------------------------------
# fclk and lclk insertion match
# ----------------------------------------------------------------------

foreach corner $corners {
    if {![dict exists $means "func $corner fclk"] || ![dict exists $means "func $corner lclk"]} {
        lappend misses "func $corner: fclk or lclk has no sinks"
        continue
    }
    set difference [expr {[dict get $means "func $corner lclk"] - [dict get $means "func $corner fclk"]}]
    set result pass
    if {abs($difference) > $match_limit} {
        set result "FAIL over $match_limit"
        lappend misses "func $corner: lclk mean [format %+.3f $difference] from fclk mean"
    }
    puts [format "func  %-6s lclk mean minus fclk mean %+7.3f  %s" $corner $difference $result]
    figure clock_lclk_minus_fclk_ns_$corner $difference
}
puts ""

# ----------------------------------------------------------------------
# SRAM clock pins against the fclk registers
# ----------------------------------------------------------------------

# Lead is the fclk register mean less the SRAM pin arrival, so a positive
# value means the SRAM is clocked early.
set sram_count 0
foreach corner $corners {
    set worst_lead ""
    set early_count 0
    foreach line $lines {
        lassign $line kind mode line_corner clock inst arrival
        if {$kind ne "SRAM" || $mode ne "func" || $line_corner ne $corner} {
            continue
        }
        incr sram_count
        if {$clock ne "fclk" || ![dict exists $register_means "func $corner fclk"]} {
            lappend misses "func $corner: $inst is clocked by $clock"
            continue
        }
        set lead [expr {[dict get $register_means "func $corner fclk"] - $arrival}]
        if {$worst_lead eq "" || $lead > $worst_lead} {
            set worst_lead $lead
            set worst_inst $inst
        }
        if {$lead > $sram_lead_limit} {
            incr early_count
        }
    }
    if {$worst_lead eq ""} {
        continue
    }
    set result pass
    if {$early_count} {
        set result "FAIL over $sram_lead_limit"
        lappend misses "func $corner: $early_count SRAM clock pins over $sram_lead_limit ahead, worst $worst_inst"
    }
    puts [format "func  %-6s SRAM lead on fclk registers %+7.3f  %s (%s)" $corner $worst_lead $result $worst_inst]
    figure clock_sram_lead_ns_$corner $worst_lead
}
if {$sram_count != [llength $corners] * 8} {
    lappend misses "[expr {$sram_count / [llength $corners]}] SRAM clock pins found in func mode, 8 expected"
}
puts ""

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

puts [join $figures \n]
foreach miss $misses {
    puts "FAIL $miss"
}
if {[llength $misses]} {
    puts "FAIL clock_report: [llength $misses] misses"
    exit 1
}
puts "PASS clock_report"
exit 0
