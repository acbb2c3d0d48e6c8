# ----------------------------------------------------------------------
# check_placed.tcl
# Constraint, macro and supply checks on a placed block
# ----------------------------------------------------------------------

# CHECK_DATABASE is read with CHECK_LIBERTY and the constraints of CHECK_SDC.
# The layout itself is checked in the pass whose CHECK_MODE is flow, which
# also writes CHECK_DEF. Any fault ends the run with exit code 1.

set mode     $::env(CHECK_MODE)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every query of the constraints that finds nothing is recorded, unless it
# was asked with -quiet.
set queries   {get_cells get_pins get_ports get_nets get_clocks}
set unmatched {}

foreach query $queries {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

read_sdc $::env(CHECK_SDC)

foreach query $queries {
    rename $query {}
    rename original_$query $query
}

foreach query $unmatched {
    fail "$mode: the constraint query '$query' matches nothing"
}

# Ports bounded by a maximum delay alone have no port delay, and the flow
# constraints see each register under its functional clock and tclk.
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report

# With SPARE_GATED set (release 1.5), a spare flop behind its spare clock
# gate, whose enables are tied low, has no clock by design. It is left out
# of the unclocked count only when its clock pin's net is driven by that
# gate's output.
proc held_spare_flop {pin_name} {
    if {![regexp {^(spare_\d+_flop)/CLK$} $pin_name -> inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "spare_gate_*" [[$driver getInst] getName]]
            && [[$driver getMTerm] getName] eq "GCLK"} {
            return 1
        }
    }
    return 0
}

set spare_gated [expr {[info exists ::env(SPARE_GATED)] && $::env(SPARE_GATED) ne ""}]
set problem ""
set held 0
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count problem]} {
        set held 0
        if {[string match "*missing set_*_delay*" $problem]} {
            set problem ""
        } elseif {[string match "*multiple clocks*" $problem] && $mode eq "flow"} {
            set problem ""
        } else {
            set reported($problem) $count
        }
        continue
    }
    if {$spare_gated && [string match "*unclocked register/latch pins*" $problem]
        && [held_spare_flop [string trim $line]]} {
        incr reported($problem) -1
        incr held
        set held_count $held
    }
}
foreach problem [array names reported] {
    if {$reported($problem) > 0} {
        fail "$mode: check_setup finds $reported($problem) $problem"
    }
}
if {[info exists held_count]} {
    puts "held spare flops: $held_count, behind spare clock gates tied low"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}

if {$mode eq "flow"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
}

for {set index 0} {$index < [llength $macros]} {incr index} {
    set macro [lindex $macros $index]
    set name  [$macro getName]
    set box   [$macro getBBox]

    if {[$macro getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
        fail "macro $name is not placed"
    }
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name has orientation [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }

    foreach other [lrange $macros [expr {$index + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

if {$mode eq "flow"} {
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$pin getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        fail "[llength $open_pins] supply pins are not connected, such as [lrange $open_pins 0 9]"
    }

    # Cells stand on their rows only after detailed placement, so the grid
    # alone is checked for connection.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            fail "supply net [$net getName]: $message"
        }
    }

    write_def $::env(CHECK_DEF)
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

if {$mode eq "flow"} {
    puts "macros checked: [llength $macros]"
}
if {$failures} {
    puts "FAIL: $failures faults in $mode"
    exit 1
}
puts "PASS: $mode"
