# ----------------------------------------------------------------------
# view_check.tcl
# Hand-off views against sign-off timing
# ----------------------------------------------------------------------

# Run from the project root in OpenSTA, for example
#   VIEW_DIR=build/views VIEW_CHECK_DIR=build/view-check \
#   VIEW_CHECK_REPORT=build/signoff/bitplane_formatter/report.json \
#   sta -no_splash -exit scripts/view_check.tcl

set design  bitplane_formatter
set modes   {func shift}
set corners {slow typ fast}

set signoff_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set stdcell_view   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_view      {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Tolerances in ns. An error in a model arc enters the slack of a port path
# at the chip one for one, so the arcs are held to the same 10 ps as the
# worst slacks against sign-off. The model's tables are interpolated in
# load and slew, which leaves a few picoseconds even on a correct model.
set slack_tolerance 0.010
set arc_tolerance   0.010

# The reset inputs are bounded with set_max_delay -ignore_clock_latency,
# which no Liberty check arc can express, because the model counts the clock
# insertion into their setup arcs. Their difference is listed and not held
# to the tolerance.
set unmodelled_ports {rst_core_n rst_pix_n rst_reg_n}

set view_dir  $::env(VIEW_DIR)
set check_dir $::env(VIEW_CHECK_DIR)

# ----------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------

proc read_block {corner spef} {
    global design view_dir macros stdcell_view sram_view
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
    foreach macro $macros {
        read_liberty $sram_dir/lib/${macro}_[dict get $sram_view $corner].lib
    }
    read_verilog $view_dir/$design.v
    link_design $design
    read_spef $spef
}

proc print_ports {} {
    foreach port [get_ports *] {
        puts [format "PORT %s %s %s %s" [get_full_name $port] [get_property $port direction] \
                [get_property $port slack_max] [get_property $port slack_min]]
    }
}

if {[info exists ::env(VIEW_CHECK_STEP)]} {
    set corner $::env(VIEW_CHECK_CORNER)
    set spef   $view_dir/${design}_$corner.spef

    switch $::env(VIEW_CHECK_STEP) {
        slack {
            # The delivered netlist, SPEF and SDC, as a chip flow reads them
            set mode $::env(VIEW_CHECK_MODE)
            read_block $corner $spef
            read_sdc $view_dir/${design}_$mode.sdc
            puts [format "SLACK %s %s %.6f %.6f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
        }
        flat {
            read_block $corner $spef
            read_sdc $check_dir/boundary.sdc
            print_ports
        }
        model {
            read_liberty $view_dir/${design}_$corner.lib
            read_verilog $check_dir/boundary.v
            link_design ${design}_boundary
            read_sdc $check_dir/boundary.sdc
            print_ports
        }
    }
    exit 0
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set misses {}
set inputs [list $view_dir/$design.v $view_dir/${design}_timing_model.sdc]
foreach mode $modes {
    lappend inputs $view_dir/${design}_$mode.sdc
}
foreach corner $corners {
    lappend inputs $view_dir/${design}_$corner.spef $view_dir/${design}_$corner.lib
}
if {![info exists ::env(VIEW_CHECK_REPORT)]} {
    puts "FAIL view_check: VIEW_CHECK_REPORT names no sign-off report"
    exit 1
}
lappend inputs $::env(VIEW_CHECK_REPORT)
foreach path $inputs {
    if {![file exists $path]} {
        lappend misses "missing input $path"
    }
}
if {[llength $misses]} {
    foreach miss $misses {
        puts "FAIL $miss"
    }
    puts "FAIL view_check: [llength $misses] inputs missing"
    exit 1
}
file mkdir $check_dir

set channel [open $::env(VIEW_CHECK_REPORT)]
set report [read $channel]
close $channel

# ----------------------------------------------------------------------
# Boundary constraints and model wrapper
# ----------------------------------------------------------------------

# The timing-model SDC without its references to inner pins, so that the
# flat block and the model are timed under the same lines. Port delays then
# count from the clock edge at the port, in both. The derates stay in both,
# because the model's clock-to-output arcs carry none and take the chip's
# derates as a cell does, while its check arcs already hold the block's.
set channel [open $view_dir/${design}_timing_model.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set boundary  {}
set clocks    {}
set constants {}
set delayed   {}
foreach line [split $text \n] {
    if {[string match "#*" [string trim $line]]} {
        continue
    }
    regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
        continue
    }
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> ports]} {
        lappend clocks {*}$ports
    }
    if {[regexp {^set_case_analysis .*\[get_ports \{([^\}]+)\}\]} $line -> ports]} {
        lappend constants {*}$ports
    }
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]} $line -> -> ports]} {
        lappend delayed {*}$ports
    }
    lappend boundary $line
}
set channel [open $check_dir/boundary.sdc w]
puts $channel [join $boundary \n]
close $channel

# A chip-level wrapper with the block's ports, which instantiates the model
set channel [open $view_dir/$design.v]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations $direction [string trim $range] $name
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_|endmodule)} $line]} {
        break
    }
}
close $channel
set names [lmap {direction range name} $declarations {set name}]
set channel [open $check_dir/boundary.v w]
puts $channel "module ${design}_boundary ([join $names {, }]);"
foreach {direction range name} $declarations {
    puts $channel "  $direction $range $name;"
}
puts $channel "  $design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# One corner a session, because a session with several corners loaded times
# the fast corner with slow clock arrivals. A warning on reading the SPEF
# (a pin or node that the netlist lacks) fails the session.
set tool   [info nameofexecutable]
set script [file normalize [info script]]

proc run_session {step corner {mode {}}} {
    global tool script misses
    set ::env(VIEW_CHECK_STEP)   $step
    set ::env(VIEW_CHECK_CORNER) $corner
    set ::env(VIEW_CHECK_MODE)   $mode
    set failed [catch {exec $tool -no_splash -no_init -exit -threads 4 $script 2>@1} output]
    unset ::env(VIEW_CHECK_STEP) ::env(VIEW_CHECK_CORNER) ::env(VIEW_CHECK_MODE)
    set name [string trim "$step $mode $corner"]
    if {$failed} {
        puts [join [lrange [split $output \n] end-5 end] \n]
        lappend misses "$name: the session failed"
        return {}
    }
    set spef_warnings [regexp -all -nocase -line {warning.*\.spef} $output]
    if {$spef_warnings} {
        puts [lindex [regexp -all -inline -nocase -line {^.*warning.*\.spef.*$} $output] 0]
        lappend misses "$name: $spef_warnings warnings on reading the SPEF"
    }
    return $output
}

# ----------------------------------------------------------------------
# Worst slack against sign-off
# ----------------------------------------------------------------------

puts [format "%-5s %-6s %-5s %10s %10s %9s  %s" mode corner check views signoff difference result]
foreach mode $modes {
    foreach corner $corners {
        set output [run_session slack $corner $mode]
        if {![regexp -line {^SLACK \S+ \S+ (\S+) (\S+)$} $output -> setup hold]} {
            lappend misses "slack $mode $corner: no slack in the session's output"
            continue
        }
        foreach check {setup hold} value [list $setup $hold] {
            set figure ${check}_slack_${mode}_[dict get $signoff_corner $corner]_ns
            if {![regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $report -> reference]} {
                lappend misses "slack $mode $corner: the sign-off report has no $figure"
                continue
            }
            set difference [expr {$value - $reference}]
            set result pass
            if {abs($difference) > $slack_tolerance} {
                set result "FAIL over [expr {$slack_tolerance * 1000}] ps"
                lappend misses "slack $mode $corner $check: [format %+.1f [expr {$difference * 1000}]] ps from sign-off"
            }
            puts [format "%-5s %-6s %-5s %10.4f %10.4f %+7.1f ps  %s" \
                    $mode $corner $check $value $reference [expr {$difference * 1000}] $result]
        }
    }
}
puts ""

# ----------------------------------------------------------------------
# Liberty arcs against flat timing
# ----------------------------------------------------------------------

proc port_slacks {output} {
    set slacks [dict create]
    foreach {-> name direction maximum minimum} [regexp -all -inline -line {^PORT (\S+) (\S+) (\S+) (\S+)$} $output] {
        dict set slacks $name [list $direction $maximum $minimum]
    }
    return $slacks
}

set arc_kind {input,max {input setup} input,min {input hold} output,max {clock to output, late} output,min {clock to output, early}}

puts [format "%-6s %-22s %6s %10s  %-28s %s" corner arc ports worst port result]
foreach corner $corners {
    set flat  [port_slacks [run_session flat $corner]]
    set model [port_slacks [run_session model $corner]]
    if {![dict size $flat] || ![dict size $model]} {
        lappend misses "arcs $corner: no port slacks"
        continue
    }

    set table [open $check_dir/arcs_$corner.tsv w]
    puts $table "port\tdirection\tcheck\tflat_ns\tmodel_ns\tdifference_ps"
    set worst [dict create]
    set counts [dict create]
    set over   [dict create]
    foreach name [lsort -dictionary [dict keys $flat]] {
        if {$name in $clocks || $name in $constants} {
            continue
        }
        if {![dict exists $model $name]} {
            lappend misses "arcs $corner: the model has no port $name"
            continue
        }
        lassign [dict get $flat $name] direction flat_max flat_min
        lassign [dict get $model $name] -> model_max model_min
        if {$name in $delayed && $flat_max eq "INF" && $flat_min eq "INF"} {
            lappend misses "arcs $corner $name: a port delay is set, but no path of the flat block is timed"
        }
        foreach check {max min} flat_value [list $flat_max $flat_min] model_value [list $model_max $model_min] {
            if {$flat_value eq "INF" && $model_value eq "INF"} {
                continue
            }
            if {$flat_value eq "INF" || $model_value eq "INF"} {
                set difference INF
            } else {
                set difference [expr {($model_value - $flat_value) * 1000}]
            }
            puts $table "$name\t$direction\t$check\t$flat_value\t$model_value\t$difference"
            if {$name in $unmodelled_ports} {
                puts [format "LISTED %s %s %s: model %s, flat %s, %s ps" $corner $name $check \
                        $model_value $flat_value [expr {$difference eq "INF" ? "INF" : [format %+.1f $difference]}]]
                continue
            }
            set kind "$direction,$check"
            dict incr counts $kind
            if {$difference eq "INF"} {
                lappend misses "arcs $corner $name $check: timed on one side only"
                continue
            }
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference $name]
            }
            if {abs($difference) > $arc_tolerance * 1000} {
                dict incr over $kind
            }
        }
    }
    close $table

    foreach kind [dict keys $arc_kind] {
        if {![dict exists $worst $kind]} {
            lappend misses "arcs $corner: no [dict get $arc_kind $kind] arc was compared"
            continue
        }
        lassign [dict get $worst $kind] difference name
        set result pass
        if {[dict exists $over $kind]} {
            set result "FAIL [dict get $over $kind] over [expr {$arc_tolerance * 1000}] ps"
            lappend misses "arcs $corner [dict get $arc_kind $kind]: [dict get $over $kind] ports over\
                    [expr {$arc_tolerance * 1000}] ps, worst [format %+.1f $difference] ps at $name"
        }
        puts [format "%-6s %-22s %6d %+7.1f ps  %-28s %s" $corner [dict get $arc_kind $kind] \
                [dict get $counts $kind] $difference $name $result]
    }
}
puts ""

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

if {[llength $misses]} {
    foreach miss $misses {
        puts "FAIL $miss"
    }
    puts "FAIL view_check: [llength $misses] misses"
    exit 1
}
puts "PASS view_check"
exit 0
