# ----------------------------------------------------------------------
# worst_paths.tcl
# Worst setup and hold paths and what limits them
# ----------------------------------------------------------------------

set corners {slow typ fast}

# Check, mode and corner of each set of paths
set path_sets {
    setup func  slow
    hold  func  fast
    hold  shift fast
}
set path_count 5

# Named sets of the functional mode: the worst path launched from, or
# captured by, each set of registers, at slow for setup and at fast for
# hold. The capture groups of the SRAM reads and the reset scheduler's
# compare are listed so.
set named_sets {
    "bank capture registers"     -from u_bank_arbiter.g_capture*.capture*
    "sequence table entry_word"  -from u_sequencer.entry_word*
    "reset scheduler"            -to   u_reset_scheduler.*
}

# PATHS_NAMED_EXTRA adds sets, as a Tcl list of name, direction and
# pattern, for the kept bad input of tests/cases.
if {[info exists ::env(PATHS_NAMED_EXTRA)]} {
    lappend named_sets {*}$::env(PATHS_NAMED_EXTRA)
}

# fclk 10% faster, lclk with it
set faster_period 7.740
set uncertainty_share 0.03

# ----------------------------------------------------------------------
# Paths of one check at one corner in one mode
# ----------------------------------------------------------------------

if {[info exists ::env(PATHS_SESSION)]} {
    lassign $::env(PATHS_SESSION) check mode corner
    set database $::env(PATHS_DATABASE)
    set spef     [lindex $::env(CHECK_SPEF) [lsearch $corners $corner]]
    source [file join [file dirname [info script]] corner_session.tcl]

    set min_max [expr {$check eq "setup" ? "max" : "min"}]

    # Figures of one path, in ns. The launch edge is the last whole period
    # of the launch clock before the data leaves its startpoint.
    proc figures {path_end} {
        global macros min_max check
        set start  [get_property $path_end startpoint]
        set end    [get_property $path_end endpoint]
        set points [get_property $path_end points]
        set leave  [get_property [lindex $points 0] arrival]

        # Launch
        set kind   port
        set launch -
        set edge   0.0
        if {![get_property $start is_port]} {
            set cell [get_cells -of_objects $start]
            set reference [get_property $cell ref_name]
            set kind [expr {$reference in $macros ? "sram" : [regexp {^sg13g2_dl[hl]} $reference] ? "latch" : "register"}]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {$kind ne "latch" && [get_property $pin is_register_clock]} {
                    set launch [get_property $pin arrival_${min_max}_rise]
                    set period [get_property [get_property $path_end startpoint_clock] period]
                    set edge   [expr {$period * floor(($leave - $launch) / $period)}]
                }
            }
        }
        set start_delay [expr {$launch eq "-" ? $leave - $edge : $leave - $edge - $launch}]

        # Data path after the startpoint
        set cells  0.0
        set nets   0.0
        set stages 0
        set before $leave
        foreach point [lrange $points 1 end] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $arrival - $before}]
                incr stages
            } else {
                set nets [expr {$nets + $arrival - $before}]
            }
            set before $arrival
        }

        # Capture
        set capture [expr {[$path_end target_clk_delay] * 1e9}]
        set crpr    [expr {[$path_end crpr] * 1e9}]
        set margin  [expr {[$path_end margin] * 1e9}]
        set offset  [expr {$launch eq "-" ? "-" : $capture + $crpr - $launch}]

        # What limits the path: for setup the largest share of the period
        # that is used up, for hold the larger of the capture clock offset
        # and the hold time of the pin.
        if {$check eq "setup"} {
            set shares [list "logic depth ($stages stages)" [expr {$kind eq "register" ? $cells + $start_delay : $cells}] \
                            wire $nets]
            switch $kind {
                sram { lappend shares "SRAM access" $start_delay }
                port { lappend shares "port budget" $start_delay }
            }
            if {[get_property $end is_port]} {
                lappend shares "port budget" $margin
            }
            if {$offset ne "-"} {
                lappend shares "clock offset" [expr {-$offset}]
            }
        } else {
            set arrival_offset [expr {$offset eq "-" ? $capture + $crpr - $leave : $offset}]
            set shares [list "clock offset" $arrival_offset "pin hold time" $margin]
        }
        set limit ""
        foreach {name share} $shares {
            if {$limit eq "" || $share > [lindex $limit 1]} {
                set limit [list $name $share]
            }
        }

        list [get_full_name $start] [get_full_name $end] [get_property $path_end slack] [lindex $limit 0] \
            [get_full_name [get_property $path_end startpoint_clock]] [get_full_name [get_property $path_end endpoint_clock]] \
            $kind $launch $capture $offset $start_delay $cells $stages $nets $margin
    }

    # Worst paths to distinct endpoints
    set path_ends [find_timing_paths -path_delay $min_max -group_path_count $path_count \
                       -endpoint_path_count 1 -sort_by_slack]
    set endpoints {}
    foreach path_end $path_ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$endpoint in $endpoints || [llength $endpoints] == $path_count} {
            continue
        }
        lappend endpoints $endpoint
        puts [list PATH {*}[figures $path_end]]
    }
    if {$mode eq "func"} {
        foreach {name direction pattern} $named_sets {
            set cells [get_cells -quiet $pattern]
            set ends {}
            if {[llength $cells]} {
                set ends [find_timing_paths -path_delay $min_max $direction $cells -group_path_count 1 -sort_by_slack]
            }
            if {![llength $ends]} {
                puts [list NAMED $name]
                continue
            }
            puts [list NAMED $name {*}[figures [lindex $ends 0]]]
        }
    }
    if {$check ne "setup"} {
        exit 0
    }

    # Slack of every setup endpoint by path group
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max 1e6] {
        puts [list ENDPOINT [$path_end path_group_name] [get_property $path_end slack]]
    }

    # fclk and lclk redefined at the faster period, with the setup
    # uncertainty kept at its share of the period. Bounds set by
    # set_max_delay and the external port delays stay as they are.
    set fclk_period [get_property [get_clocks fclk] period]
    set lclk_period [get_property [get_clocks lclk] period]
    puts [list PERIOD $fclk_period]
    set scale [expr {$faster_period / $fclk_period}]
    foreach clock {fclk lclk} period [list $fclk_period $lclk_period] {
        set period [expr {$period * $scale}]
        create_clock -name $clock -period $period -waveform [list 0.0 [expr {$period / 2}]] [get_ports $clock]
        set_clock_uncertainty -setup [expr {$uncertainty_share * $period}] [get_clocks $clock]
        set_propagated_clock [get_clocks $clock]
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max 1e6] {
        puts [list FASTER [$path_end path_group_name] [get_property $path_end slack]]
    }
    exit 0
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

proc give_up {message} {
    puts "FAIL worst_paths: $message"
    exit 1
}

foreach name {PATHS_DATABASE CHECK_SPEF PATHS_REPORT} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set report_file $::env(PATHS_REPORT)
file delete $report_file

if {![file exists $::env(PATHS_DATABASE)]} {
    give_up "$::env(PATHS_DATABASE) does not exist"
}
if {[llength $::env(CHECK_SPEF)] != [llength $corners]} {
    give_up "CHECK_SPEF names [llength $::env(CHECK_SPEF)] files, one for each of $corners expected"
}
foreach corner $corners spef $::env(CHECK_SPEF) {
    if {![string match *$corner* [file tail $spef]]} {
        give_up "$spef is given for the $corner corner"
    }
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# Each corner is timed in a session of its own, with one mode loaded.
set tool   [info nameofexecutable]
set script [file normalize [info script]]

set paths     [dict create]
set named     [dict create]
set endpoints [dict create]
set faster    [dict create]
foreach {check mode corner} $path_sets {
    set ::env(PATHS_SESSION) "$check $mode $corner"
    set failed [catch {exec $tool -no_init -exit -threads 4 $script 2>@1} output]
    set lines [split $output \n]
    set fails [lsearch -all -inline $lines "FAIL *"]
    if {$failed || [llength $fails]} {
        puts [join [expr {[llength $fails] ? $fails : [lrange $lines end-5 end]}] \n]
        give_up "$check paths of $mode at $corner could not be timed"
    }
    foreach line $lines {
        switch -- [lindex $line 0] {
            PATH     { dict lappend paths "$check $mode $corner" [lrange $line 1 end] }
            NAMED    { dict lappend named "$check $mode $corner" [lrange $line 1 end] }
            ENDPOINT { dict lappend endpoints [lindex $line 1] [lindex $line 2] }
            FASTER   { dict lappend faster [lindex $line 1] [lindex $line 2] }
            PERIOD   { set fclk_period [lindex $line 1] }
        }
    }
}
unset ::env(PATHS_SESSION)

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

proc restructured {header rows} {
    set widths {}
    for {set column 0} {$column < [llength $header]} {incr column} {
        set width 0
        foreach row [concat [list $header] $rows] {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule  [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set line {}
        foreach value $row width $widths {
            lappend line [format "%-*s" $width $value]
        }
        lappend lines [string trimright [join $line "  "]]
    }
    lappend lines $rule
    join $lines \n
}

proc ns {value} {
    if {$value eq "-"} {
        return -
    }
    format %.3f $value
}

set sections [list "Launch and capture are the clock arrivals at the start and end registers,\
and the offset is capture less launch with the credit for the shared clock\
path. The start delay is the clock-to-output of the start register or SRAM,\
or the arrival at an input port. Cells and nets sum the data path after it,\
and the library time is the setup or hold time of the endpoint, or the\
external delay of an output port. All figures are in ns."]
set misses {}
foreach {check mode corner} $path_sets {
    set found [expr {[dict exists $paths "$check $mode $corner"] ? [dict get $paths "$check $mode $corner"] : {}}]
    if {[llength $found] < $path_count} {
        lappend misses "[llength $found] $check paths of $mode at $corner, $path_count expected"
    }
    set path_rows   {}
    set figure_rows {}
    set rank 0
    foreach path $found {
        lassign $path start end slack limit launch_clock capture_clock kind launch capture offset \
            start_delay cells stages nets margin
        incr rank
        lappend path_rows [list $rank $start $end [ns $slack] $limit]
        lappend figure_rows [list $rank "$launch_clock to $capture_clock" $kind [ns $launch] [ns $capture] \
                                 [ns $offset] [ns $start_delay] "[ns $cells] ($stages)" [ns $nets] [ns $margin]]
    }
    lappend sections "The $path_count worst $check paths of $mode mode at the $corner corner, one to each\
endpoint, are these:"
    lappend sections [restructured {No. Startpoint Endpoint "Slack (ns)" Limit} $path_rows]
    lappend sections "Their figures are these:"
    lappend sections [restructured {No. Clocks Start Launch Capture Offset "Start delay" "Cells (stages)" Nets \
                                        "Library time"} $figure_rows]
}

# Named sets
foreach {check mode corner} $path_sets {
    if {$mode ne "func"} {
        continue
    }
    set found [expr {[dict exists $named "$check $mode $corner"] ? [dict get $named "$check $mode $corner"] : {}}]
    set path_rows {}
    set figure_rows {}
    foreach entry $found {
        set name [lindex $entry 0]
        if {[llength $entry] == 1} {
            lappend misses "no $check path of $mode at $corner for the $name"
            continue
        }
        lassign [lrange $entry 1 end] start end slack limit launch_clock capture_clock kind launch capture offset \
            start_delay cells stages nets margin
        lappend path_rows [list $name $start $end [ns $slack] $limit]
        lappend figure_rows [list $name "$launch_clock to $capture_clock" $kind [ns $launch] [ns $capture] \
                                 [ns $offset] [ns $start_delay] "[ns $cells] ($stages)" [ns $nets] [ns $margin]]
    }
    if {[llength $found] != [llength $named_sets] / 3} {
        lappend misses "[llength $found] named $check sets of $mode at $corner, [expr {[llength $named_sets] / 3}] expected"
    }
    lappend sections "The worst $check path of $mode mode at the $corner corner launched from, or captured by, each\
named set of registers is this:"
    lappend sections [restructured {Set Startpoint Endpoint "Slack (ns)" Limit} $path_rows]
    lappend sections "Their figures are these:"
    lappend sections [restructured {Set Clocks Start Launch Capture Offset "Start delay" "Cells (stages)" Nets \
                                        "Library time"} $figure_rows]
}

# Histogram of setup slack in the functional mode at the slow corner
set slack_bins {0.0 0.77 1.0 1.5 2.0 3.0 5.0}
set setup_set [lrange $path_sets 0 2]
set groups [lsort [dict keys $endpoints]]
set histogram_rows {}
set bounds [concat -1e9 $slack_bins 1e9]
for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
    set low  [lindex $bounds $index]
    set high [lindex $bounds $index+1]
    set label [expr {$low < -1e6 ? "below [lindex $bounds 1]" : $high > 1e6 ? "$low and above" : "$low to $high"}]
    set row [list $label]
    foreach group $groups {
        set count 0
        foreach slack [dict get $endpoints $group] {
            if {$slack >= $low && $slack < $high} {
                incr count
            }
        }
        lappend row $count
    }
    lappend histogram_rows $row
}
lappend histogram_rows [concat total [lmap group $groups {llength [dict get $endpoints $group]}]]
lappend sections "Every setup endpoint of [lindex $setup_set 1] mode at the [lindex $setup_set 2] corner\
is counted below by its slack in ns and its path group. The group path delay\
holds the endpoints bounded by set_max_delay."
lappend sections [restructured [linsert $groups 0 "Slack (ns)"] $histogram_rows]

# fclk at the faster period
if {![info exists fclk_period]} {
    give_up "the fclk period was not read"
}
set cut [format %.2f [expr {$fclk_period - $faster_period}]]
set faster_rows {}
set failing_total 0
foreach group $groups {
    set before [tcl::mathfunc::min {*}[dict get $endpoints $group]]
    set after  [expr {[dict exists $faster $group] ? [tcl::mathfunc::min {*}[dict get $faster $group]] : "-"}]
    set failing 0
    set under   0
    foreach slack [dict get $endpoints $group] {
        if {$slack < $cut} {
            incr under
        }
    }
    if {[dict exists $faster $group]} {
        foreach slack [dict get $faster $group] {
            if {$slack < 0} {
                incr failing
            }
        }
    }
    incr failing_total $failing
    lappend faster_rows [list $group [ns $before] $under [ns $after] $failing]
}
lappend sections "With fclk at $faster_period ns instead of [format %.3f $fclk_period] ns, lclk at twice that and the setup uncertainty at [expr {int($uncertainty_share * 100)}]% of each period,\
the same layout times as below. The external port delays and the set_max_delay\
bounds are kept."
lappend sections [restructured [list "Path group" "Worst slack (ns)" "Endpoints under $cut ns" \
                                    "Worst slack, faster (ns)" "Failing, faster"] $faster_rows]

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Worst timing paths of [file tail $::env(PATHS_DATABASE)] with the parasitics\
[join [lmap spef $::env(CHECK_SPEF) {file tail $spef}] {, }].\n"
puts $channel [join $sections \n\n]
close $channel

puts [join $sections \n\n]
puts ""
puts "FIGURE setup_endpoints_under_[string map {. p} $cut]_ns_func_slow [tcl::mathop::+ 0 {*}[lmap row $faster_rows {lindex $row 2}]]"
puts "FIGURE setup_endpoints_failing_faster_func_slow $failing_total"
foreach miss $misses {
    puts "FAIL $miss"
}
if {[llength $misses]} {
    puts "FAIL worst_paths: [llength $misses] misses"
    exit 1
}
puts "PASS worst_paths"
exit 0
