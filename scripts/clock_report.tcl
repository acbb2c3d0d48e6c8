# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew and offsets at every corner
# ----------------------------------------------------------------------

set corners  {slow typ fast}
set sessions {func slow func typ func fast shift slow shift typ shift fast}

set insertion_limit [dict create fclk 2.7 lclk 2.7 pclk 2.7 rclk 2.7 tclk 3.5]
set skew_limit      0.6
set match_limit     0.3
set lclk_lead_aim   0.1
set sram_lead_limit 0.15
set sram_count      8

# A grade whose SRAM reads need their capture registers clocked late sets
# CLOCK_CAPTURE_MOST, the most credited lag at slow in the functional mode:
# the lag as sign-off times the read, with the shared clock path credited.
set capture_most ""
if {[info exists ::env(CLOCK_CAPTURE_MOST)] && $::env(CLOCK_CAPTURE_MOST) ne ""} {
    set capture_most $::env(CLOCK_CAPTURE_MOST)
}

# lclk leads fclk at every corner, within the match limit. A level that
# states its lead at typ sets CLOCK_LEAD_TYP to the range judged there (the
# grade: 0.05 to 0.15 ns for "about 0.1 ns"); a lead built from cells scales
# with the corner, so the aim is stated at typ.
set lclk_lead_typ {}
if {[info exists ::env(CLOCK_LEAD_TYP)] && $::env(CLOCK_LEAD_TYP) ne ""} {
    set lclk_lead_typ $::env(CLOCK_LEAD_TYP)
}

# At the tree (CLOCK_STAGE = tree), before routing adds about 0.035 ns to
# the lead at every corner, the lead is listed but not judged against its
# aim; the match limit is judged at every stage.
set lead_judged [expr {!([info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) eq "tree")}]
set capture_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# ----------------------------------------------------------------------
# Sink arrivals of one mode at one corner
# ----------------------------------------------------------------------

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

# Register whose Q drives a net, directly or through buffers
proc port_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set master [get_property [get_cells $cell] ref_name]
        if {[string match sg13g2_buf_* $master]} {
            return [port_driver [get_nets -of_objects [get_pins $cell/A]]]
        }
        if {[llength [get_pins -quiet $cell/CLK]]} {
            return $cell
        }
    }
    return {}
}

# The spare gate behind which a clock pin hangs, through the tree's buffers
# and inverters, or an empty string. Release 1.5 ties the enables of these gates low, so their
# spare flops see no clock by design.
proc spare_gate_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 8 && [llength $net]} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match spare_gate_* [get_full_name $cell]] && [get_property $driver lib_pin_name] eq "GCLK"} {
            return [get_full_name $cell]
        }
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]
            && ![string match sg13g2_inv_* [get_property $cell ref_name]]} {
            return ""
        }
        set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return ""
}

if {[info exists ::env(CLOCK_SESSION)]} {
    lassign $::env(CLOCK_SESSION) mode corner
    set database $::env(CLOCK_DATABASE)
    set spef     [lindex $::env(CHECK_SPEF) [lsearch $corners $corner]]
    source [file join [file dirname [info script]] corner_session.tcl]

    # Late and early arrival of the rising edge at each sink
    foreach pin [all_registers -clock_pins] {
        set cell   [get_cells -of_objects $pin]
        set clocks [get_property $pin clocks]
        set late   [get_property $pin arrival_max_rise]
        set early  [get_property $pin arrival_min_rise]
        if {[llength $clocks] != 1 || ![string is double -strict $late] || abs($late) > 1e6} {
            set gate [spare_gate_of $pin]
            if {$gate ne "" && [string match spare_*_flop [get_full_name $cell]]} {
                puts [list HELD [get_full_name $pin] $gate]
            } else {
                puts [list UNCLOCKED [get_full_name $pin]]
            }
            continue
        }
        set kind [expr {[get_property $cell ref_name] in $macros ? "sram" : "register"}]
        puts [list SINK [get_full_name $clocks] $kind [get_full_name $cell] $late $early]
    }

    # Registers fed from an SRAM's read data with no logic between, against
    # the late arrival at the SRAM clock pin
    foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set sram_name [get_full_name $sram]
        set earliest  ""
        set count     0
        set registers {}
        foreach pin [get_pins $sram_name/A_DOUT*] {
            set registers [concat $registers [read_loads [get_nets -of_objects $pin]]]
        }
        foreach cell [lsort -unique $registers] {
            set early [get_property [get_pins $cell/CLK] arrival_min_rise]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            incr count
        }
        set late [get_property [get_pins $sram_name/A_CLK] arrival_max_rise]
        if {$count} {
            # The worst read into the group as sign-off times it, with the
            # clock path that SRAM and register share credited
            set ends [find_timing_paths -from [get_pins $sram_name/A_CLK] -path_delay max -group_path_count 1]
            if {$mode eq "func" && [llength $ends]} {
                set end [lindex $ends 0]
                set credit [expr {[$end check_crpr] * 1e9}]
                set credited [expr {[$end target_clk_delay] * 1e9 - $late + $credit}]
                set read_slack [expr {[$end slack] * 1e9}]
            } else {
                set credit ""
                set credited ""
                set read_slack ""
            }
            puts [list CAPTURE $sram_name [get_property $sram ref_name] $count [expr {$earliest - $late}] \
                      $credited $credit $read_slack]
        } else {
            puts [list CAPTURE $sram_name [get_property $sram ref_name] 0 "" "" "" ""]
        }
    }

    # Registers at the data ports of each interface
    if {$mode eq "func"} {
        foreach {interface pattern} {pixel pix_* memory mem_* load load_* register reg_*} {
            set registers {}
            foreach port [get_ports $pattern] {
                set net [get_nets -quiet -of_objects $port]
                if {![llength $net]} {
                    continue
                }
                if {[get_property $port direction] eq "input"} {
                    set registers [concat $registers [read_loads $net]]
                } else {
                    lappend registers [port_driver $net]
                }
            }
            foreach cell [lsort -unique $registers] {
                if {$cell eq ""} {
                    continue
                }
                set pin [get_pins $cell/CLK]
                puts [list PORT $interface $cell [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
            }
        }
    }
    exit 0
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

proc give_up {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

foreach name {CLOCK_DATABASE CHECK_SPEF CLOCK_TABLE} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set table_file $::env(CLOCK_TABLE)
file delete $table_file

if {![file exists $::env(CLOCK_DATABASE)]} {
    give_up "$::env(CLOCK_DATABASE) does not exist"
}

# One SPEF for each corner, in the order of the corners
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

# Each mode and corner is timed in a session of its own, because a session
# keeps every Liberty view and constraint once read.
set tool   [info nameofexecutable]
set script [file normalize [info script]]

set late     [dict create]
set early    [dict create]
set register [dict create]
set srams    [dict create]
set captures [dict create]
set ports    [dict create]
set misses   {}
set held_lines {}
foreach {mode corner} $sessions {
    set ::env(CLOCK_SESSION) "$mode $corner"
    set failed [catch {exec $tool -no_init -exit -threads 4 $script 2>@1} output]
    set lines [split $output \n]
    set fails [lsearch -all -inline $lines "FAIL *"]
    if {$failed || [llength $fails]} {
        puts [join [expr {[llength $fails] ? $fails : [lrange $lines end-5 end]}] \n]
        give_up "$mode $corner could not be timed"
    }
    set unclocked 0
    set held      0
    foreach line $lines {
        switch -- [lindex $line 0] {
            UNCLOCKED {
                incr unclocked
            }
            HELD {
                incr held
            }
            PORT {
                lassign $line - interface cell arrival early_arrival
                dict lappend ports [list $corner $interface] $arrival
            }
            CAPTURE {
                lassign $line - sram master count relation credited credit read_slack
                dict set captures [list $mode $corner $sram] [list $master $count $relation $credited $credit $read_slack]
            }
            SINK {
                lassign $line - clock kind cell arrival early_arrival
                set key [list $mode $corner $clock]
                dict lappend late $key [list $arrival $cell]
                if {![dict exists $early $key] || $early_arrival < [dict get $early $key]} {
                    dict set early $key $early_arrival
                }
                if {$kind eq "register"} {
                    dict lappend register $key $arrival
                } else {
                    dict lappend srams [list $mode $corner] [list $cell $clock $arrival]
                }
            }
        }
    }
    if {$unclocked} {
        lappend misses "$mode $corner: $unclocked register clock pins see no single propagated clock"
    }
    if {$held} {
        lappend held_lines "PASS held $mode $corner: $held spare flops behind spare clock gates held off"
    }
}
unset ::env(CLOCK_SESSION)

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

set rows    {}
set figures {}
set results {}
proc judge {passed item message} {
    global results misses
    if {$passed} {
        lappend results "PASS $item: $message"
    } else {
        lappend results "FAIL $item: $message"
        lappend misses "$item: $message"
    }
}

# Insertion and skew
set means [dict create]
foreach {mode clocks} {func {fclk lclk pclk rclk} shift tclk} {
    foreach clock $clocks {
        foreach corner $corners {
            set key [list $mode $corner $clock]
            if {![dict exists $late $key]} {
                judge 0 "insertion $mode $corner $clock" "no sinks"
                continue
            }
            set arrivals [lsort -real -index 0 [dict get $late $key]]
            set values   [lmap entry $arrivals {lindex $entry 0}]
            set minimum  [lindex $arrivals 0 0]
            lassign [lindex $arrivals end] maximum latest
            set average [mean $values]
            set skew    [expr {$maximum - $minimum}]
            set spread  [expr {$maximum - [dict get $early $key]}]
            set limit   [dict get $insertion_limit $clock]
            dict set means $key $average
            lappend rows [list $clock $corner [llength $values] $minimum $average $maximum $skew $spread]

            judge [expr {$maximum <= $limit}] "insertion $mode $corner $clock" \
                [format "%.3f ns at %s, limit %.1f" $maximum $latest $limit]
            judge [expr {$spread <= $skew_limit}] "skew $mode $corner $clock" \
                [format "%.3f ns from the earliest early arrival to the late one at %s, limit %.1f" \
                    $spread $latest $skew_limit]
            foreach {name value} [list insertion_min $minimum insertion_mean $average insertion_max $maximum \
                                     skew $skew skew_derated $spread] {
                lappend figures [format "FIGURE clock_%s_ns_%s_%s_%s %.3f" $name $mode $corner $clock $value]
            }
        }
    }
}

# Every sink of the functional trees must take tclk in shift.
foreach corner $corners {
    set functional 0
    foreach clock {fclk lclk pclk rclk} {
        if {[dict exists $late [list func $corner $clock]]} {
            incr functional [llength [dict get $late [list func $corner $clock]]]
        }
    }
    set shift [expr {[dict exists $late [list shift $corner tclk]] ? [llength [dict get $late [list shift $corner tclk]]] : 0}]
    judge [expr {$functional > 0 && $shift == $functional}] "sinks $corner" \
        "$functional on the functional clocks, $shift on tclk"
}

# fclk and lclk match, lclk mean less fclk mean
set offsets {}
foreach corner $corners {
    set fclk_key [list func $corner fclk]
    set lclk_key [list func $corner lclk]
    if {![dict exists $means $fclk_key] || ![dict exists $means $lclk_key]} {
        judge 0 "match $corner" "fclk or lclk has no sinks"
        continue
    }
    set difference [expr {[dict get $means $lclk_key] - [dict get $means $fclk_key]}]
    judge [expr {abs($difference) <= $match_limit}] "match $corner" \
        [format "lclk mean %+.3f ns from fclk mean, limit %.1f" $difference $match_limit]
    if {!$lead_judged} {
        lappend results [format "NOTE lclk lead %s: %.3f ns at the tree, judged on the routed layout" $corner [expr {-$difference}]]
    } else {
        judge [expr {$difference < 0}] "lclk early $corner" [format "lclk mean %.3f ns before fclk mean" [expr {-$difference}]]
    }
    if {$corner eq "typ" && $lead_judged && ![llength $lclk_lead_typ]} {
        lappend results [format "NOTE lclk lead typ: %.3f ns, no aim at typ set for this level" [expr {-$difference}]]
    }
    if {$corner eq "typ" && $lead_judged && [llength $lclk_lead_typ]} {
        lassign $lclk_lead_typ least most
        judge [expr {-$difference >= $least && -$difference <= $most}] "lclk lead typ" \
            [format "%.3f ns, aim about %.1f (%.2f to %.2f)" [expr {-$difference}] $lclk_lead_aim $least $most]
    }
    lappend figures [format "FIGURE clock_lclk_minus_fclk_ns_%s %.3f" $corner $difference]
    dict set offsets $corner difference $difference
}

# SRAM clock pins against the fclk register mean; a positive lead is early.
foreach corner $corners {
    set pins [expr {[dict exists $srams [list func $corner]] ? [dict get $srams [list func $corner]] : {}}]
    set fclk_key [list func $corner fclk]
    if {[llength $pins] != $sram_count || ![dict exists $register $fclk_key]} {
        judge 0 "SRAM lead $corner" "[llength $pins] SRAM clock pins found, $sram_count expected"
        continue
    }
    set register_mean [mean [dict get $register $fclk_key]]
    set worst ""
    foreach entry [lsort -index 0 $pins] {
        lassign $entry cell clock arrival
        if {$clock ne "fclk"} {
            judge 0 "SRAM clock $corner" "$cell is clocked by $clock"
            continue
        }
        set lead [expr {$register_mean - $arrival}]
        if {$worst eq "" || $lead > [lindex $worst 0]} {
            set worst [list $lead $cell]
        }
    }
    lassign $worst lead cell
    judge [expr {$lead <= $sram_lead_limit}] "SRAM lead $corner" \
        [format "%.3f ns at %s, limit %.2f" $lead $cell $sram_lead_limit]
    lappend figures [format "FIGURE clock_sram_lead_ns_%s %.3f" $corner $lead]
    dict set offsets $corner lead $lead
    dict set offsets $corner sram $cell
}

# Capture registers of each SRAM: the earliest early register clock less
# the late SRAM clock, so a positive lag has the registers clocked after it
set capture_rows {}
foreach key [lsort [dict keys $captures {func *}]] {
    lassign $key mode corner sram
    lassign [dict get $captures $key] master count relation credited credit read_slack
    if {!$count} {
        lappend capture_rows [list $sram $corner 0 - - - -]
        continue
    }
    if {$credited eq ""} {
        judge 0 "capture read $sram $corner" "no timed read into its capture registers"
        continue
    }
    lappend capture_rows [list $sram $corner $count [format %+.3f $relation] [format %+.3f $credited] \
        [format %.3f $credit] [format %+.3f $read_slack]]
    lappend figures [format "FIGURE clock_capture_lag_ns_%s_%s %.3f" $corner $sram $relation]
    lappend figures [format "FIGURE clock_capture_credited_lag_ns_%s_%s %.3f" $corner $sram $credited]
    lappend figures [format "FIGURE clock_capture_read_slack_ns_%s_%s %.3f" $corner $sram $read_slack]
    if {$capture_most ne "" && $corner eq "slow" && $master in $capture_masters} {
        judge [expr {$credited <= $capture_most}] "capture lag $sram" \
            [format "%d registers %.3f ns after the SRAM clock at slow as the read is timed (%.3f uncredited),\
                     at most %.2f" $count $credited $relation $capture_most]
        judge [expr {$read_slack >= 0}] "capture read $sram" \
            [format "read setup slack %.3f ns at slow" $read_slack]
    }
}
if {$capture_most ne ""} {
    foreach master $capture_masters {
        set found [llength [lsearch -all -index 0 [dict values $captures] $master]]
        judge [expr {$found > 0}] "capture lag $master" "$found sessions show a $master"
    }
}

# Window of the late clock arrivals at the port registers of each
# interface, which the chip balances its own trees against
set port_rows {}
foreach interface {pixel memory load register} {
    foreach corner $corners {
        set key [list $corner $interface]
        if {![dict exists $ports $key]} {
            judge 0 "port registers $interface $corner" "none found"
            continue
        }
        set values  [lsort -real [dict get $ports $key]]
        set average [mean $values]
        lappend port_rows [list $interface $corner [llength $values] [format %.3f [lindex $values 0]] \
            [format %.3f $average] [format %.3f [lindex $values end]]]
        foreach {name value} [list min [lindex $values 0] mean $average max [lindex $values end]] {
            lappend figures [format "FIGURE clock_port_%s_ns_%s_%s %.3f" $name $interface $corner $value]
        }
    }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set header   {Clock Corner Sinks "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)" "Early to late (ns)"}
set cells    [lmap row $rows {
    lassign $row clock corner sinks minimum average maximum skew spread
    list $clock $corner $sinks [format %.3f $minimum] [format %.3f $average] [format %.3f $maximum] \
        [format %.3f $skew] [format %.3f $spread]
}]
set offset_header {Corner "lclk less fclk mean (ns)" "SRAM lead (ns)" "Leading SRAM"}
set offset_cells  {}
foreach corner $corners {
    if {[dict exists $offsets $corner lead] && [dict exists $offsets $corner difference]} {
        lappend offset_cells [list $corner [format %+.3f [dict get $offsets $corner difference]] \
            [format %.3f [dict get $offsets $corner lead]] [dict get $offsets $corner sram]]
    }
}

proc markdown {header rows} {
    set lines [list "| [join $header { | }] |" "|[string repeat {---|} [llength $header]]"]
    foreach row $rows {
        lappend lines "| [join $row { | }] |"
    }
    join $lines \n
}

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

set spef_names [join [lmap spef $::env(CHECK_SPEF) {file tail $spef}] ", "]
set introduction "Insertion delay is the late arrival of the rising edge at every sink, SRAM\
clock pins included, with the derates of the constraints. Skew is the spread of\
those arrivals, and the limit of [format %.1f $skew_limit] ns is held against the\
spread from the earliest early arrival to the latest late one. The layout is\
[file tail $::env(CLOCK_DATABASE)] with the parasitics $spef_names."
set offset_introduction "The offsets of lclk and of the SRAM clock pins against fclk are listed below.\
lclk should lead fclk at every corner, by about $lclk_lead_aim ns at typ, and lie within $match_limit ns\
of it, and no SRAM clock pin may lead the fclk register mean by more than $sram_lead_limit ns."

set port_header {Interface Corner Registers "Min (ns)" "Mean (ns)" "Max (ns)"}
set port_introduction "The late clock arrivals at the registers of each interface's data ports,\
in the functional mode, are listed below."
set capture_header {SRAM Corner Registers "Lag (ns)" "Credited lag (ns)" "Credit (ns)" "Read slack (ns)"}
set capture_introduction "Each SRAM's capture registers, fed from its read data with no logic between,\
are listed below in the functional mode with their lag both ways. The lag is the earliest\
early arrival at their clock pins less the late arrival at the SRAM clock pin. The credited\
lag is that of the worst read into the group as sign-off times it: the early arrival at\
its register's clock pin less the late arrival at the SRAM clock pin, plus the credit for\
the clock path that both share. The read slack is that path's setup slack. A positive lag\
has the registers clocked after the SRAM."

set channel [open $table_file w]
puts $channel "$introduction\n"
puts $channel "Markdown:\n"
puts $channel "[markdown $header $cells]\n"
puts $channel "$offset_introduction\n"
puts $channel "[markdown $offset_header $offset_cells]\n"
puts $channel "$capture_introduction\n"
puts $channel "[markdown $capture_header $capture_rows]\n"
puts $channel "$port_introduction\n"
puts $channel "[markdown $port_header $port_rows]\n"
puts $channel "reStructuredText:\n"
puts $channel "[restructured $header $cells]\n"
puts $channel "$offset_introduction\n"
puts $channel "[restructured $offset_header $offset_cells]\n"
puts $channel "$capture_introduction\n"
puts $channel "[restructured $capture_header $capture_rows]\n"
puts $channel "$port_introduction\n"
puts $channel "[restructured $port_header $port_rows]\n"
close $channel

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

puts [restructured $header $cells]
puts ""
puts [restructured $offset_header $offset_cells]
puts ""
puts [restructured $capture_header $capture_rows]
puts ""
puts [restructured $port_header $port_rows]
puts ""
puts [join $figures \n]
puts [join $results \n]
if {[llength $held_lines]} {
    puts [join $held_lines \n]
}
if {[llength $misses]} {
    foreach miss $misses {
        puts "FAIL $miss"
    }
    puts "FAIL clock_report: [llength $misses] misses"
    exit 1
}
puts "PASS clock_report"
exit 0
