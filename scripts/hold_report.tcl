# ----------------------------------------------------------------------
# hold_report.tcl
# Hold-fix cells and their area by cause
# ----------------------------------------------------------------------

set corners  {slow typ fast}
set modes    {func shift}
set sessions {func slow func typ func fast shift slow shift typ shift fast}

set area_limit 8.0

# ----------------------------------------------------------------------
# Worst hold path through each hold cell, one mode at one corner
# ----------------------------------------------------------------------

if {[info exists ::env(HOLD_SESSION)]} {
    lassign $::env(HOLD_SESSION) mode corner
    set database $::env(HOLD_DATABASE)
    set spef     [lindex $::env(CHECK_SPEF) [lsearch $corners $corner]]
    source [file join [file dirname [info script]] corner_session.tcl]

    # Clock tree of every register and SRAM, traced from the clock mux at
    # its root through buffers and clock gates. In shift every tree carries
    # tclk, so the tree and not the clock tells the domains apart.
    set tree_of [dict create]
    foreach domain $domains {
        set nets [get_nets -of_objects [get_pins u_clock_mux_$domain.mux/X]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $pin is_register_clock]} {
                    dict set tree_of [get_full_name $cell] $domain
                } elseif {[get_property $pin lib_pin_name] in {A CLK}} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend nets {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
    }
    set strays 0
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $tree_of [get_full_name [get_cells -of_objects $pin]]]} {
            incr strays
        }
    }
    if {$strays} {
        give_up "$strays registers hang on no clock mux, so their domains are unknown"
    }

    proc tree {pin} {
        if {[get_property $pin is_port]} {
            return port
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        expr {[dict exists $::tree_of $cell] ? [dict get $::tree_of $cell] : "none"}
    }

    proc is_scan {pin} {
        if {[get_property $pin is_port]} {
            return [string match scan_* [get_full_name $pin]]
        }
        expr {[get_property $pin lib_pin_name] in {SCD SCE}
              || [string match sg13g2_dllrq* [get_property [get_cells -of_objects $pin] ref_name]]}
    }

    proc cause {start end} {
        if {![get_property $end is_port] && [get_property [get_cells -of_objects $end] ref_name] in $::macros} {
            return sram
        }
        if {[is_scan $start] || [is_scan $end]} {
            return scan
        }
        set from [tree $start]
        set to   [tree $end]
        if {$from in $::domains && $to in $::domains && $from ne $to} {
            return $from-$to
        }
        return other
    }

    # Standard-cell area and hold cells. Hold repair names its buffers
    # holdN and the SRAM input chains are sram_holdN, and a delay cell
    # serves hold wherever it stands, unless it is a spare (spare_*), whose
    # output is open.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell_area  0.0
    set hold_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {([regexp {^(sram_)?hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]])
            && ![string match spare_* [$inst getName]]} {
            lappend hold_cells [list [$inst getName] [$master getName] $area]
        }
    }
    puts [list AREA $cell_area]

    foreach entry $hold_cells {
        lassign $entry name master area
        set output    [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set path_ends [find_timing_paths -through $output -path_delay min -group_path_count 1 \
                           -endpoint_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} {
            puts [list HOLD $name $master $area - untimed - -]
            continue
        }
        set path_end [lindex $path_ends 0]
        set start    [get_property $path_end startpoint]
        set end      [get_property $path_end endpoint]
        puts [list HOLD $name $master $area [get_property $path_end slack] [cause $start $end] \
                  [get_full_name $start] [get_full_name $end]]
    }
    exit 0
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

proc give_up {message} {
    puts "FAIL hold_report: $message"
    exit 1
}

foreach name {HOLD_DATABASE CHECK_SPEF HOLD_SUMMARY HOLD_LIST} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set summary_file $::env(HOLD_SUMMARY)
set list_file    $::env(HOLD_LIST)
file delete $summary_file $list_file

if {![file exists $::env(HOLD_DATABASE)]} {
    give_up "$::env(HOLD_DATABASE) does not exist"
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

# Each mode and corner is timed in a session of its own, because a session
# keeps every Liberty view and constraint once read.
set tool   [info nameofexecutable]
set script [file normalize [info script]]

set cell_area ""
set masters   [dict create]
set paths     [dict create]
foreach {mode corner} $sessions {
    set ::env(HOLD_SESSION) "$mode $corner"
    set failed [catch {exec $tool -no_init -exit -threads 4 $script 2>@1} output]
    set lines [split $output \n]
    set fails [lsearch -all -inline $lines "FAIL *"]
    if {$failed || [llength $fails]} {
        puts [join [expr {[llength $fails] ? $fails : [lrange $lines end-5 end]}] \n]
        give_up "$mode $corner could not be timed"
    }
    foreach line $lines {
        switch -- [lindex $line 0] {
            AREA {
                set cell_area [lindex $line 1]
            }
            HOLD {
                lassign $line - name master area slack cause start end
                dict set masters $name [list $master $area]
                if {$cause ne "untimed"} {
                    dict set paths $name $mode $corner [list $slack $cause $start $end]
                }
            }
        }
    }
}
unset ::env(HOLD_SESSION)

if {$cell_area eq "" || $cell_area <= 0} {
    give_up "no standard-cell area was measured"
}
if {![dict size $masters]} {
    give_up "no hold cell was found, although the SRAM inputs need them"
}

# ----------------------------------------------------------------------
# Binding corner and cause of each cell
# ----------------------------------------------------------------------

# In each mode a cell takes the cause of its least hold slack over the
# corners. As built, a cell that serves both modes is counted once, under
# the mode and corner of its least slack, and a cell that no mode times is
# counted as untimed.
set cells [dict create]
dict for {name entry} $masters {
    lassign $entry master area
    set record [dict create master $master area $area modes {} binding - slack - cause untimed]
    foreach mode $modes {
        if {![dict exists $paths $name $mode]} {
            continue
        }
        set least ""
        dict for {corner path} [dict get $paths $name $mode] {
            if {$least eq "" || [lindex $path 0] < [lindex $least 1]} {
                set least [list $corner {*}$path]
            }
        }
        dict set record $mode $least
        dict lappend record modes $mode
        if {[dict get $record slack] eq "-" || [lindex $least 1] < [dict get $record slack]} {
            dict set record slack   [lindex $least 1]
            dict set record binding [lindex $least 0]/$mode
            dict set record cause   [lindex $least 2]
        }
    }
    dict set cells $name $record
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

proc cause_label {cause} {
    switch -glob -- $cause {
        sram    {return "SRAM input pins"}
        scan    {return "scan shift"}
        other   {return "other"}
        untimed {return "not timed"}
        *-*     {return "cross-domain, [string map {- " to "} $cause]"}
    }
}

proc cause_order {cause} {
    switch -glob -- $cause {
        sram      {return 0}
        fclk-lclk {return 1}
        lclk-fclk {return 2}
        *-*       {return 3}
        scan      {return 4}
        other     {return 5}
        default   {return 6}
    }
}

proc share {area} {
    format %.3f [expr {100.0 * $area / $::cell_area}]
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

# Rows of cells and area for each cause, with a total
proc cause_rows {causes} {
    set count [dict create]
    set area  [dict create]
    foreach {cause cell_area} $causes {
        dict incr count $cause
        dict set area $cause [expr {([dict exists $area $cause] ? [dict get $area $cause] : 0.0) + $cell_area}]
    }
    set rows {}
    set total_count 0
    set total_area  0.0
    foreach cause [lsort -command {apply {{a b} {expr {[cause_order $a] - [cause_order $b]}}}} [dict keys $count]] {
        lappend rows [list [cause_label $cause] [dict get $count $cause] \
                          [format %.1f [dict get $area $cause]] [share [dict get $area $cause]]]
        incr total_count [dict get $count $cause]
        set total_area [expr {$total_area + [dict get $area $cause]}]
    }
    lappend rows [list total $total_count [format %.1f $total_area] [share $total_area]]
    list $rows $area $total_area
}

set sections {}
set results  {}
set misses   {}
set figures  {}
set header   {Cause Cells "Area (um2)" "Share (%)"}

# Each mode counts the cells that it times, under their cause in that mode.
foreach mode $modes {
    set causes {}
    set idle   {}
    dict for {name record} $cells {
        if {[dict exists $record $mode]} {
            lappend causes [lindex [dict get $record $mode] 2] [dict get $record area]
        } else {
            lappend idle [dict get $record area]
        }
    }
    lassign [cause_rows $causes] rows areas total
    lappend sections "The hold cells on paths timed in $mode mode are listed by cause below.\
[llength $idle] further cells with [format %.1f [tcl::mathop::+ 0.0 {*}$idle]] um2 are not timed in this mode."
    lappend sections [restructured $header $rows]
    set passed [expr {100.0 * $total / $cell_area < $area_limit}]
    lappend results "[expr {$passed ? "PASS" : "FAIL"}] area $mode: [share $total]% of the standard-cell area, limit under $area_limit"
    if {!$passed} {
        lappend misses "$mode over $area_limit%"
    }
    lappend figures "FIGURE hold_area_pct_$mode [share $total]"
}

# As built, every cell once
set causes {}
dict for {name record} $cells {
    lappend causes [dict get $record cause] [dict get $record area]
}
lassign [cause_rows $causes] rows areas total
lappend sections "As built, each hold cell is counted once, under the cause of the mode and\
corner where its hold slack is least. The table below gives the result."
lappend sections [restructured $header $rows]
set passed [expr {100.0 * $total / $cell_area < $area_limit}]
lappend results "[expr {$passed ? "PASS" : "FAIL"}] area as built: [share $total]% of the standard-cell area, limit under $area_limit"
if {!$passed} {
    lappend misses "as built over $area_limit%"
}

# Against the allotments of the hold budget; the hand-off counts both
# directions between fclk and lclk, and other clock pairs go with the rest.
set groups [list \
    "SRAM input pins"              2.5 {sram} \
    "fclk and lclk hand-off"       1.0 {fclk-lclk lclk-fclk} \
    "scan shift"                   2.5 {scan} \
    "other clock pairs and other"  1.0 rest]
set claimed {}
set allotment_rows {}
foreach {label allotment members} $groups {
    set group_area 0.0
    dict for {cause area} $areas {
        if {$cause in $members || ($members eq "rest" && $cause ni $claimed)} {
            set group_area [expr {$group_area + $area}]
        }
    }
    lappend claimed {*}$members
    set result [expr {[share $group_area] <= $allotment ? "within" : "over, from the reserve"}]
    lappend allotment_rows [list $label [share $group_area] [format %.1f $allotment] $result]
}
lappend allotment_rows [list reserve - 1.0 -] [list total [share $total] [format %.1f $area_limit] \
    [expr {$passed ? "under the limit" : "over the limit"}]]
lappend sections "The specification's hold budget divides the $area_limit% of standard-cell area\
([format %.1f $cell_area] um2 here) by cause as below."
lappend sections [restructured {Group "Share (%)" "Allotment (%)" Result} $allotment_rows]

# Binding corners
set binding [dict create]
dict for {name record} $cells {
    dict incr binding [dict get $record binding]
}
set binding_rows {}
foreach mode $modes {
    foreach corner $corners {
        if {[dict exists $binding $corner/$mode]} {
            lappend binding_rows [list $corner $mode [dict get $binding $corner/$mode]]
        }
    }
}
if {[dict exists $binding -]} {
    lappend binding_rows [list - "not timed" [dict get $binding -]]
}
lappend sections "Each cell binds at the corner and mode of its least hold slack. The cells\
bind as follows."
lappend sections [restructured {Corner Mode Cells} $binding_rows]

# Examples, the two tightest cells of each cause
set examples {}
foreach cause [lsort -command {apply {{a b} {expr {[cause_order $a] - [cause_order $b]}}}} [dict keys $areas]] {
    set members {}
    dict for {name record} $cells {
        if {[dict get $record cause] eq $cause && [dict get $record slack] ne "-"} {
            lappend members [list $name [dict get $record slack]]
        }
    }
    foreach member [lrange [lsort -real -index 1 $members] 0 1] {
        set name    [lindex $member 0]
        set record  [dict get $cells $name]
        lassign [split [dict get $record binding] /] corner mode
        lassign [dict get $record $mode] - slack - start end
        lappend examples [format "%s, %s (%s): %s to %s, %.3f ns at %s" [cause_label $cause] $name \
                              [dict get $record master] $start $end $slack [dict get $record binding]]
    }
}
lappend sections "The two tightest cells of each cause are these:"
lappend sections [join [lmap example $examples {string cat "* " $example}] \n]

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

set channel [open $summary_file w]
puts $channel "Hold cells of [file tail $::env(HOLD_DATABASE)], timed at the corners $corners in\
the modes $modes with the parasitics [join [lmap spef $::env(CHECK_SPEF) {file tail $spef}] {, }].\
The standard-cell area, without macros, fillers and decaps, is [format %.1f $cell_area] um2.\n"
puts $channel [join $sections \n\n]
close $channel

set channel [open $list_file w]
puts $channel "# name master area_um2 cause mode binding slack_ns"
puts $channel "# cause: sram, scan, other, untimed or the clock pair as launch-capture"
puts $channel "# mode: the modes that time a hold path through the cell"
puts $channel "# binding: corner/mode of the least hold slack"
foreach name [lsort -dictionary [dict keys $cells]] {
    set record [dict get $cells $name]
    set modes_served [dict get $record modes]
    set mode [expr {[llength $modes_served] == 2 ? "both" : ([llength $modes_served] ? $modes_served : "none")}]
    set slack [dict get $record slack]
    if {$slack ne "-"} {
        set slack [format %.3f $slack]
    }
    puts $channel [format "%-14s %-22s %8.3f %-10s %-5s %-11s %s" $name [dict get $record master] \
        [dict get $record area] [dict get $record cause] $mode [dict get $record binding] $slack]
}
close $channel

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

dict for {cause area} $areas {
    lappend figures "FIGURE hold_area_um2_[string map {- _to_} $cause] [format %.1f $area]"
}
lappend figures "FIGURE hold_cells [dict size $cells]" "FIGURE hold_area_um2 [format %.1f $total]" \
    "FIGURE hold_area_pct [share $total]" "FIGURE stdcell_area_um2 [format %.1f $cell_area]"

puts [join $sections \n\n]
puts ""
puts [join $figures \n]
puts [join $results \n]
if {[llength $misses]} {
    puts "FAIL hold_report: [llength $misses] misses"
    exit 1
}
puts "PASS hold_report"
exit 0
