# ----------------------------------------------------------------------
# exception_report.tcl
# Endpoints governed by each timing exception
# ----------------------------------------------------------------------

# Run from the project root by make exception-report, or in OpenROAD on the
# final DEF:
#   EXCEPTION_DATABASE=6_final.def openroad -exit -no_init scripts/exception_report.tcl

set default_modes {
    func  constraints/bitplane_formatter_func.sdc
    shift constraints/bitplane_formatter_shift.sdc
    flow  constraints/bitplane_formatter_flow.sdc
}
set signoff_modes {func shift}
set modes [expr {[info exists ::env(EXCEPTION_MODES)] ? $::env(EXCEPTION_MODES) : $default_modes}]
set work_dir [expr {[info exists ::env(EXCEPTION_WORK)] ? $::env(EXCEPTION_WORK) : "build/exceptions"}]

set exception_commands {
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
}

# ----------------------------------------------------------------------
# One mode and one side in a session of its own
# ----------------------------------------------------------------------

if {[info exists ::env(EXCEPTION_SIDE)]} {
    set mode $::env(EXCEPTION_MODE)
    set sdc  $::env(EXCEPTION_SDC)
    set side $::env(EXCEPTION_SIDE)
    set library_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set macros {
        RM_IHPSG13_1P_512x64_c2_bm_bist
        RM_IHPSG13_1P_256x16_c2_bm_bist
        RM_IHPSG13_1P_512x32_c2_bm_bist
    }

    # Views and database
    # The counts do not depend on delays, so one corner serves and no
    # parasitics are read.
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
        read_liberty $library_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    set database $::env(EXCEPTION_DATABASE)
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

    # ------------------------------------------------------------------
    # Recording of exception commands
    # ------------------------------------------------------------------

    # Every exception command is held back while the SDC is read, with its
    # file, line and evaluated arguments, so that it can be applied later in
    # any order and as often as needed.
    set exceptions {}
    set problems   {}

    set point_options   {-from -rise_from -fall_from -to -rise_to -fall_to}
    set through_options {-through -rise_through -fall_through}
    set side_of_command [dict create set_max_delay max set_min_delay min]
    set type_priority   [dict create \
        set_false_path 4000 set_clock_groups 4000 set_max_delay 3000 set_min_delay 3000 \
        set_multicycle_path 2000 set_disable_timing 9000]

    proc object_kind {object} {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> kind]} {
            return name
        }
        return $kind
    }

    # Objects named in a point option, as pins (ports and instances alike) or clocks
    proc point_kinds {objects} {
        set kinds {}
        foreach object $objects {
            set kind [object_kind $object]
            switch -- $kind {
                Pin - Port - Instance { lappend kinds pins }
                Clock                 { lappend kinds clocks }
                Net                   { lappend kinds nets }
                default               { return -code error "names $object, not an object from get_pins, get_ports, get_cells or get_clocks" }
            }
        }
        if {![llength $kinds]} {
            return -code error "has an empty object list"
        }
        lsort -unique $kinds
    }

    # Parse one exception into sides, priority, tie order and path filters.
    # The priority follows the timer: false paths over delays over
    # multicycles, then start pins, through points, end pins, start clocks
    # and end clocks, then a limit on one side only.
    proc parse_exception {command arguments} {
        global point_options through_options side_of_command type_priority
        set flags [dict create]
        set filter {}
        set values {}
        set groups {}
        set from_to {}
        set weight 0
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            if {$word in {-setup -hold -start -end -ignore_clock_latency -logically_exclusive
                          -physically_exclusive -asynchronous}} {
                dict set flags $word 1
            } elseif {$word in {-comment -name}} {
                incr at
            } elseif {$word eq "-group"} {
                lappend groups [lindex $arguments [incr at]]
            } elseif {$command eq "set_disable_timing" && $word in {-from -to}} {
                dict set from_to $word [lindex $arguments [incr at]]
            } elseif {$word in $point_options || $word in $through_options} {
                set objects [lindex $arguments [incr at]]
                if {[catch {point_kinds $objects} kinds]} {
                    return -code error "$word $kinds"
                }
                if {$word in $through_options} {
                    set weight [expr {$weight | 32}]
                } elseif {[string match *from $word]} {
                    set weight [expr {$weight | ("pins" in $kinds ? 64 : 0) | ("clocks" in $kinds ? 8 : 0)}]
                } else {
                    set weight [expr {$weight | ("pins" in $kinds ? 16 : 0) | ("clocks" in $kinds ? 4 : 0)}]
                }
                lappend filter $word $objects
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                return -code error "has the option $word, which this report does not handle"
            } else {
                lappend values $word
            }
        }

        # Sides and filters
        switch -- $command {
            set_max_delay - set_min_delay {
                if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
                    return -code error "needs one delay value"
                }
                set sides [dict get $side_of_command $command]
                set filters [list $filter]
            }
            set_false_path - set_multicycle_path {
                if {$command eq "set_multicycle_path"
                    && ([llength $values] != 1 || ![string is integer -strict [lindex $values 0]])} {
                    return -code error "needs one multiplier"
                }
                if {$command eq "set_false_path" && [llength $values]} {
                    return -code error "has the stray words $values"
                }
                if {![llength $filter]} {
                    return -code error "names no start, through or end point"
                }
                set setup [dict exists $flags -setup]
                set hold  [dict exists $flags -hold]
                set sides [expr {$setup == $hold ? {max min} : ($setup ? "max" : "min")}]
                set filters [list $filter]
            }
            set_clock_groups {
                if {[llength $values] || [llength $filter] || ![llength $groups]} {
                    return -code error "needs groups and nothing else"
                }
                foreach group $groups {
                    if {[catch {point_kinds $group} kinds] || $kinds ne "clocks"} {
                        return -code error "has a group that is not a list of clocks from get_clocks"
                    }
                }
                if {[llength $groups] == 1} {
                    set others {}
                    foreach clock [all_clocks] {
                        if {$clock ni [lindex $groups 0]} {
                            lappend others $clock
                        }
                    }
                    lappend groups $others
                }
                set filters {}
                foreach one $groups {
                    foreach other $groups {
                        if {$one ne $other} {
                            lappend filters [list -from $one -to $other]
                        }
                    }
                }
                set sides {max min}
                set weight 12
            }
            set_disable_timing {
                if {[llength $values] != 1 || [llength $filter]} {
                    return -code error "needs one list of objects"
                }
                set filters {}
                foreach object [lindex $values 0] {
                    set kind [object_kind $object]
                    if {$kind eq "Instance" && [dict size $from_to] == 2} {
                        set name [get_full_name $object]
                        set arc_from [get_pins -quiet -of_objects $object -filter "name == [dict get $from_to -from]"]
                        set arc_to   [get_pins -quiet -of_objects $object -filter "name == [dict get $from_to -to]"]
                        if {![llength $arc_from] || ![llength $arc_to]} {
                            return -code error "names no arc of $name"
                        }
                        lappend filters [list -through $arc_from -through $arc_to]
                    } elseif {$kind in {Pin Port} && ![dict size $from_to]} {
                        lappend filters [list -through $object] [list -to $object]
                    } else {
                        set kind_name [string map {LibertyCell "library cell" LibertyPort "library pin"} $kind]
                        return -code error "cuts a [string tolower $kind_name] in a form that this report does not handle (name instances with -from and -to, or pins)"
                    }
                }
                set sides {max min}
            }
        }

        # Priority, and the order of exceptions of equal priority
        set priorities [dict create]
        foreach side $sides {
            dict set priorities $side [expr {[dict get $type_priority $command] + $weight + ([llength $sides] == 1)}]
        }
        set tie 0.0
        if {$command in {set_max_delay set_multicycle_path}} {
            set tie [lindex $values 0]
        } elseif {$command eq "set_min_delay"} {
            set tie [expr {-[lindex $values 0]}]
        }
        dict create command $command arguments $arguments sides $sides priorities $priorities \
            tie $tie filters $filters value [lindex $values 0]
    }

    # File and line of a command, relative to the project root, or the
    # nearest file line above it when it was built by eval or a proc
    proc site_of {level} {
        set frame [info frame $level]
        set direct [expr {[dict get $frame type] eq "source" && [dict exists $frame file]}]
        while {![dict exists $frame file] && $level > 1} {
            set frame [info frame [incr level -1]]
        }
        if {![dict exists $frame file]} {
            return [list 0 "an unknown line"]
        }
        set file [dict get $frame file]
        set root [pwd]/
        if {[string first $root $file] == 0} {
            set file [string range $file [string length $root] end]
        }
        list $direct $file:[dict get $frame line]
    }

    proc record_exception {command arguments level} {
        global exceptions problems
        lassign [site_of $level] direct site
        if {!$direct} {
            lappend problems "FAIL $site: $command is built by code there, so no line of a constraint file holds it"
            return
        }
        if {[catch {parse_exception $command $arguments} parsed]} {
            lappend problems "FAIL $site: $command $parsed"
            return
        }
        lappend exceptions [dict merge $parsed [dict create site $site index [llength $exceptions]]]
    }

    foreach command $exception_commands {
        rename ::$command ::exception_report_$command
        proc ::$command {args} [format {record_exception %s $args [expr {[info frame] - 1}]} $command]
    }

    # A command that takes back an exception leaves no line to count against.
    foreach command {unset_path_exceptions unset_clock_groups unset_disable_timing} {
        if {[info commands ::$command] eq ""} {
            continue
        }
        rename ::$command ::exception_report_$command
        proc ::$command {args} [format {
            set site [lindex [site_of [expr {[info frame] - 1}]] 1]
            lappend ::problems "FAIL $site: %s takes back an exception, which this report does not handle"
        } $command]
    }

    # ------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------

    set ::clock_tree_built 1
    if {![file readable $sdc] || [catch {source $sdc} message]} {
        puts "FAIL $mode: $sdc cannot be read: [expr {[info exists message] ? $message : "no such file"}]"
        exit 1
    }
    set_propagated_clock [all_clocks]
    if {[llength $problems]} {
        puts [join $problems \n]
        exit 1
    }

    # The calls are built as lists because the timer reads the calling line
    # of every procedure above an exception command as a list.
    proc apply {exception} {
        set call [linsert [dict get $exception arguments] 0 exception_report_[dict get $exception command]]
        eval $call
    }

    # The exception as a cut of one side: every path that it matches is
    # then taken out, whatever the timer would otherwise have chosen.
    proc cut {exception side} {
        if {[dict get $exception command] eq "set_disable_timing"} {
            apply $exception
            return
        }
        set side_flag [expr {$side eq "max" ? "-setup" : "-hold"}]
        foreach filter [dict get $exception filters] {
            set call [linsert $filter 0 exception_report_set_false_path $side_flag]
            eval $call
        }
    }

    # A scan flop pin that the mode leaves unloaded: D while SCE is 1, SCD while SCE is 0
    proc unloaded {pin} {
        if {[get_property $pin is_port]} {
            return 0
        }
        set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == SCE"]
        if {[llength $enable] != 1} {
            return 0
        }
        set value [sta::pin_sim_logic_value $enable]
        set name  [get_property $pin name]
        expr {($name eq "D" && $value eq "1") || ($name eq "SCD" && $value eq "0")}
    }

    # Endpoints of the paths that match an exception on one side, each with
    # the clock pairs of its paths and whether the mode leaves it unloaded
    proc endpoints {exception side} {
        set found [dict create]
        foreach filter [dict get $exception filters] {
            set call [concat [list find_timing_paths -path_delay $side -group_path_count 10000000 \
                                  -endpoint_path_count 4 -unique_paths_to_endpoint] $filter]
            set paths [eval $call]
            foreach path $paths {
                set pair {}
                foreach property {startpoint_clock endpoint_clock} {
                    set clock [get_property $path $property]
                    lappend pair [expr {$clock in {"" NULL} ? "-" : [get_full_name $clock]}]
                }
                set pin  [get_property $path endpoint]
                set name [get_full_name $pin]
                if {![dict exists $found $name]} {
                    dict set found $name [dict create pairs {} unloaded [unloaded $pin]]
                }
                dict with found $name {
                    lappend pairs [join $pair >]
                }
            }
        }
        return $found
    }

    set detail [open $::env(EXCEPTION_DETAIL) w]

    # ------------------------------------------------------------------
    # Timed endpoints with every exception in place
    # ------------------------------------------------------------------

    if {$side eq "timed"} {
        foreach exception $exceptions {
            apply $exception
            puts $detail [list exception [dict get $exception site] [dict get $exception command] \
                              [dict get $exception sides] [dict get $exception value]]
        }
        foreach path_side {max min} {
            set timed [dict create]
            foreach path [find_timing_paths -path_delay $path_side -group_path_count 10000000 -endpoint_path_count 1] {
                dict set timed [get_full_name [get_property $path endpoint]] 1
            }
            puts $detail [list timed $path_side [dict size $timed]]
        }
        close $detail
        exit 0
    }

    # ------------------------------------------------------------------
    # Matched and governed endpoints on one side
    # ------------------------------------------------------------------

    # Exceptions of the other side alone are applied as written. Delays and
    # multicycles of this side are applied too, since they cut nothing and
    # time paths that have no clock.
    set ranked {}
    foreach exception $exceptions {
        set command [dict get $exception command]
        if {$side ni [dict get $exception sides]} {
            apply $exception
        } else {
            if {$command in {set_max_delay set_min_delay set_multicycle_path}} {
                apply $exception
            }
            lappend ranked [list [expr {-[dict get $exception priorities $side]}] \
                                [dict get $exception tie] [dict get $exception index] $exception]
        }
    }

    # Matched: the paths of an exception before any other cut
    foreach entry $ranked {
        set exception [lindex $entry end]
        foreach pin [dict keys [endpoints $exception $side]] {
            puts $detail [list matched [dict get $exception site] $side $pin]
        }
    }

    # Governed: from the highest priority down, each exception keeps the
    # paths that no higher one has cut, and is then cut itself.
    foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 -integer $ranked]]] {
        set exception [lindex $entry end]
        dict for {pin found} [endpoints $exception $side] {
            puts $detail [list governed [dict get $exception site] $side $pin \
                              [lsort -unique [dict get $found pairs]] [dict get $found unloaded]]
        }
        cut $exception $side
    }
    close $detail
    exit 0
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

if {![info exists ::env(EXCEPTION_DATABASE)] || ![file exists $::env(EXCEPTION_DATABASE)]} {
    puts "FAIL exception_report: EXCEPTION_DATABASE does not name a database"
    exit 1
}
file mkdir $work_dir

# A session cannot take back what an SDC has set, so each mode and side is
# read in a session of its own, started from this one.
set tool   [info nameofexecutable]
set script [file normalize [info script]]
set failures      {}
set sites         {}
set commands      [dict create]
set values        [dict create]
set timed         [dict create]
set matched       [dict create]
set governed      [dict create]
set same_clock    [dict create]
set unloaded_pins [dict create]
foreach {mode sdc} $modes {
    foreach side {timed max min} {
        set detail_file $work_dir/${mode}_$side.txt
        file delete $detail_file
        set ::env(EXCEPTION_MODE)   $mode
        set ::env(EXCEPTION_SDC)    $sdc
        set ::env(EXCEPTION_SIDE)   $side
        set ::env(EXCEPTION_DETAIL) $detail_file
        set status [catch {exec $tool -no_init -exit -threads 4 $script 2>@1} output]
        set fail_lines [lsearch -all -inline -regexp [split $output \n] {^FAIL }]
        if {$status || [llength $fail_lines] || ![file exists $detail_file]} {
            if {![llength $fail_lines]} {
                puts [join [lrange [split $output \n] end-5 end] \n]
                set fail_lines [list "FAIL $mode: the $side session stopped"]
            }
            lappend failures {*}$fail_lines
            break
        }
        set channel [open $detail_file]
        while {[gets $channel line] >= 0} {
            set fields [lassign $line kind]
            switch -- $kind {
                exception {
                    lassign $fields site command sides value
                    if {$site ni $sites} {
                        lappend sites $site
                    }
                    dict set commands $site $command
                    dict set values $site $value
                    dict set timed $mode sides $site $sides
                }
                timed {
                    dict set timed $mode [lindex $fields 0] [lindex $fields 1]
                }
                matched {
                    lassign $fields site path_side pin
                    dict set matched $mode $site $pin 1
                }
                governed {
                    lassign $fields site path_side pin pin_pairs pin_unloaded
                    dict set governed $mode $site $path_side $pin 1
                    dict set governed $mode any $path_side $pin 1
                    foreach pair $pin_pairs {
                        lassign [split $pair >] launch capture
                        if {$launch eq $capture && $launch ne "-"} {
                            dict set same_clock $mode $site $pin 1
                        }
                    }
                    if {$pin_unloaded} {
                        dict set unloaded_pins $mode $site $pin 1
                    }
                }
            }
        }
        close $channel
    }
}
foreach name {EXCEPTION_MODE EXCEPTION_SDC EXCEPTION_SIDE EXCEPTION_DETAIL} {
    unset -nocomplain ::env($name)
}

if {[llength $failures]} {
    puts [join $failures \n]
    puts "FAIL exception_report: [llength $failures] problem(s), no counts written"
    exit 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc count {dictionary args} {
    expr {[dict exists $dictionary {*}$args] ? [dict size [dict get $dictionary {*}$args]] : 0}
}

set lines {}
lappend lines "Timing exceptions on $::env(EXCEPTION_DATABASE)"
lappend lines ""
lappend lines "An endpoint counts under an exception when one of its timed paths is governed by it, setup"
lappend lines "and hold apart. Same clock counts the endpoints where such a path, among the four worst of"
lappend lines "the endpoint, is launched and captured by one clock, and not loaded those on a scan flop pin"
lappend lines "that the mode leaves unused. Matched counts every endpoint that the points of the exception"
lappend lines "reach, whichever exception governs the path."

# Timed and excepted endpoints
lappend lines ""
lappend lines [format "%-6s %9s %9s %9s %9s %9s" mode timed timed excepted excepted excepted]
lappend lines [format "%-6s %9s %9s %9s %9s %9s" "" setup hold setup hold either]
foreach {mode sdc} $modes {
    set either [dict create]
    foreach side {max min} {
        if {[dict exists $governed $mode any $side]} {
            set either [dict merge $either [dict get $governed $mode any $side]]
        }
    }
    lappend lines [format "%-6s %9d %9d %9d %9d %9d" $mode [dict get $timed $mode max] [dict get $timed $mode min] \
                       [count $governed $mode any max] [count $governed $mode any min] [dict size $either]]
}

# Each exception in each mode
set width [tcl::mathfunc::max 9 {*}[lmap site $sites {string length $site}]]
set row "%-${width}s  %-19s %-6s %7s %7s %7s %7s %7s"
lappend lines ""
lappend lines [format $row exception command mode setup hold same not matched]
lappend lines [format $row "" "" "" "" "" clock loaded ""]
foreach site $sites {
    foreach {mode sdc} $modes {
        if {![dict exists $timed $mode sides $site]} {
            continue
        }
        set sides [dict get $timed $mode sides $site]
        set cells {}
        foreach side {max min} {
            lappend cells [expr {$side in $sides ? [count $governed $mode $site $side] : "-"}]
        }
        lappend lines [format $row $site [dict get $commands $site] $mode {*}$cells \
                           [count $same_clock $mode $site] [count $unloaded_pins $mode $site] [count $matched $mode $site]]
    }
}

# Sign-off figures, summed over the modes of the sign-off configuration
set figure_modes {}
set timed_total 0
set matched_total 0
set bounds {}
foreach {mode sdc} $modes {
    if {$mode ni $signoff_modes} {
        continue
    }
    lappend figure_modes $mode
    incr timed_total [dict get $timed $mode max]
    foreach site $sites {
        if {![dict exists $timed $mode sides $site]} {
            continue
        }
        incr matched_total [count $matched $mode $site]
        if {[dict get $commands $site] eq "set_max_delay"} {
            lappend bounds [format %.3f [dict get $values $site]]
        }
    }
}
set bounds [lsort -real -unique $bounds]
set bound_sum [tcl::mathop::+ 0.0 {*}$bounds]
if {[llength $figure_modes]} {
    lappend lines ""
    lappend lines "Sign-off figures over [join $figure_modes { and }]"
    lappend lines "  timed_endpoints     [format %6d $timed_total]  setup endpoints, summed over the modes"
    lappend lines "  excepted_endpoints  [format %6d $matched_total]  matched endpoints, summed over exceptions and modes"
    lappend lines "  max_delays_ns       [format %6.3f $bound_sum]  sum of the distinct set_max_delay values ([join $bounds {, }])"
}

set report [join $lines \n]
puts $report
if {[info exists ::env(EXCEPTION_REPORT)]} {
    file mkdir [file dirname $::env(EXCEPTION_REPORT)]
    set channel [open $::env(EXCEPTION_REPORT) w]
    puts $channel $report
    close $channel
}
puts "PASS exception_report: [llength $sites] exceptions counted in the modes [join [dict keys $modes] {, }]"
exit 0
