#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# lef_pins.tcl
# Compare a block's LEF pins with a pin table
# ----------------------------------------------------------------------

# Usage: tclsh scripts/lef_pins.tcl LEF TABLE
# TABLE is in the form of scripts/pin_placement.tcl. Every signal pin of the
# LEF must have exactly the layer and rectangle of its line in the table,
# and the two must name the same pins.

if {[llength $argv] != 2} {
    puts stderr "usage: lef_pins.tcl LEF TABLE"
    exit 2
}
lassign $argv lef_file table_file

proc give_up {message} {
    puts "FAIL lef_pins: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set expected [dict create]
set channel [open $table_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 6} {
        give_up "$table_file: unreadable line '$line'"
    }
    dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $channel

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

set channel [open $lef_file]
set text [read $channel]
close $channel

set found [dict create]
set supplies 0
set name ""
foreach line [split $text \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set name   [lindex $words 1]
            set supply 0
            set shapes {}
            set layer  ""
        }
        USE {
            if {$name ne "" && [lindex $words 1] in {POWER GROUND}} {
                set supply 1
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$name ne ""} {
                lappend shapes [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]]
            }
        }
        END {
            if {$name eq "" || [lindex $words 1] ne $name} {
                continue
            }
            if {$supply} {
                incr supplies
            } elseif {[llength $shapes] != 1} {
                give_up "$name has [llength $shapes] rectangles in $lef_file, one expected"
            } else {
                dict set found $name [lindex $shapes 0]
            }
            set name ""
        }
    }
}
if {![dict size $found]} {
    give_up "$lef_file has no signal pins"
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set differences 0
dict for {name shape} $expected {
    if {![dict exists $found $name]} {
        puts "FAIL lef_pins: $name is missing from $lef_file"
        incr differences
    } elseif {[dict get $found $name] ne $shape} {
        puts "FAIL lef_pins: $name is [dict get $found $name] in $lef_file, $shape in $table_file"
        incr differences
    }
}
dict for {name shape} $found {
    if {![dict exists $expected $name]} {
        puts "FAIL lef_pins: $name of $lef_file is not in $table_file"
        incr differences
    }
}
if {$differences} {
    give_up "$differences of [dict size $expected] pins differ"
}
puts "PASS lef_pins: [dict size $found] signal pins equal to $table_file, $supplies supply pins not compared"
