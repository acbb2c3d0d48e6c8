#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# pin_table.tcl
# Pin, supply and keep-out tables from the DEF
# ----------------------------------------------------------------------

# Usage: tclsh scripts/pin_table.tcl DEF FOLDER [LEF ...]
# The LEF files give the sizes of the macros to list.

if {[llength $argv] < 2} {
    puts stderr "usage: pin_table.tcl DEF FOLDER \[LEF ...\]"
    exit 2
}
set def_file    [lindex $argv 0]
set folder      [lindex $argv 1]
set macro_files [lrange $argv 2 end]
file mkdir $folder

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Simple reStructuredText table, every column as wide as its longest entry
proc rst_table {header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return "[join $lines \n]\n"
}

# ----------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------

set macro_size [dict create]
foreach path $macro_files {
    set channel [open $path]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set macro_size $name [list $width $height]
            set name ""
        }
    }
    close $channel
}

# ----------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------

set dbu      1000.0
set die      {}
set section  ""
set pins     {}
set pin      {}
set macros   {}
set keepouts {}

set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set dbu [expr {double($units)}]
        continue
    }
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^(COMPONENTS|PINS|BLOCKAGES) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|PINS|BLOCKAGES)} $line]} {
        set section ""
        continue
    }

    switch $section {
        COMPONENTS {
            if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line \
                     -> instance master x y orient] && [dict exists $macro_size $master]} {
                lappend macros [list $instance $master $x $y $orient]
            }
        }
        PINS {
            if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
                set pin [dict create name $name shapes {}]
            } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line \
                           -> layer x0 y0 x1 y1]} {
                dict lappend pin shapes [list $layer $x0 $y0 $x1 $y1]
            }
            if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
                if {$orient ne "N"} {
                    error "pin_table.tcl: pin [dict get $pin name] has orientation $orient"
                }
                dict set pin x $x
                dict set pin y $y
                lappend pins $pin
            }
        }
        BLOCKAGES {
            if {[regexp {^\s*- (.*) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line \
                     -> kind x0 y0 x1 y1]} {
                lappend keepouts [list [string trim $kind] $x0 $y0 $x1 $y1]
            }
        }
    }
}
close $channel

if {$die eq {} || [llength $pins] == 0} {
    puts stderr "pin_table.tcl: no die area or pins in $def_file"
    exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------
# Signal pins by side
# ----------------------------------------------------------------------

# Pins lie along the edge that their shape touches. The position along
# the edge is the shape centre, x on north and south, y on east and west.
set on_side [dict create]
set supply  {}
foreach pin $pins {
    set name [dict get $pin name]
    set x    [dict get $pin x]
    set y    [dict get $pin y]
    if {[llength [dict get $pin shapes]] != 1} {
        lappend supply $pin
        continue
    }
    lassign [lindex [dict get $pin shapes] 0] layer dx0 dy0 dx1 dy1
    set x0 [expr {$x + $dx0}]
    set y0 [expr {$y + $dy0}]
    set x1 [expr {$x + $dx1}]
    set y1 [expr {$y + $dy1}]
    if {$y0 <= $die_y0} {
        set side south
        set along [expr {($x0 + $x1) / 2.0}]
    } elseif {$y1 >= $die_y1} {
        set side north
        set along [expr {($x0 + $x1) / 2.0}]
    } elseif {$x0 <= $die_x0} {
        set side west
        set along [expr {($y0 + $y1) / 2.0}]
    } elseif {$x1 >= $die_x1} {
        set side east
        set along [expr {($y0 + $y1) / 2.0}]
    } else {
        lappend supply $pin
        continue
    }
    set group $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> group index
    set size [format "%.2f x %.2f" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    dict lappend on_side $side [list $along $group $index $name $layer \
        [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] $size]
}

# Groups in order of their first pin along each edge. The pitch is the
# closest spacing between a pin of the group and its neighbour on the edge.
set pin_rows {}
set clock_rows {}
set clock_names {fclk lclk pclk rclk tclk}
foreach side {west north east south} {
    if {![dict exists $on_side $side]} {
        continue
    }
    set ordered [lsort -real -index 0 [dict get $on_side $side]]
    set count [llength $ordered]
    set groups {}
    for {set position 0} {$position < $count} {incr position} {
        lassign [lindex $ordered $position] along group index name layer
        set gap Inf
        if {$position > 0} {
            set gap [expr {min($gap, $along - [lindex $ordered [expr {$position - 1}] 0])}]
        }
        if {$position < $count - 1} {
            set gap [expr {min($gap, [lindex $ordered [expr {$position + 1}] 0] - $along)}]
        }
        if {![dict exists $groups $group]} {
            dict set groups $group [dict create first $along last $along pitch $gap \
                layers {} indices {} positions {}]
        }
        dict with groups $group {
            set last  $along
            set pitch [expr {min($pitch, $gap)}]
            if {$layer ni $layers} {
                lappend layers $layer
            }
            lappend indices $index
            lappend positions $position
        }
    }

    dict for {group facts} $groups {
        set indices [dict get $facts indices]
        set pins_in [llength $indices]
        set order "-"
        if {$pins_in > 1} {
            if {$indices eq [lsort -integer $indices]} {
                set order ascending
            } elseif {$indices eq [lsort -integer -decreasing $indices]} {
                set order descending
            } else {
                set order mixed
            }
        }

        # Other groups with a pin between the first and last of this one
        set positions [dict get $facts positions]
        set among {}
        for {set position [lindex $positions 0]} {$position <= [lindex $positions end]} {incr position} {
            set other [lindex $ordered $position 1]
            if {$other ne $group && $other ni $among} {
                lappend among $other
            }
        }
        set among [expr {[llength $among] ? [join [lsort $among] ", "] : "-"}]

        set pitch [dict get $facts pitch]
        lappend pin_rows [list $side $group $pins_in [join [dict get $facts layers] ,] \
            [format %.2f [microns [dict get $facts first]]] [format %.2f [microns [dict get $facts last]]] \
            [expr {$pitch eq "Inf" ? "-" : [format %.2f [microns $pitch]]}] $order $among]
    }

    foreach entry $ordered {
        lassign $entry along group index name layer x y size
        if {$name in $clock_names} {
            lappend clock_rows [list $name $side $layer [format %.2f $x] [format %.2f $y] $size]
        }
    }
}

set text "Signal pins by side, groups in order of their first pin, positions in um\n"
append text "([file tail $def_file], die [format %.2f [microns $die_x1]] x [format %.2f [microns $die_y1]] um)\n\n"
append text [rst_table {Side Group Pins Layer From To Pitch Order Interleaved} $pin_rows]
write_file $folder/pins.rst $text

set text "Clock pins in order along their edge, centres in um\n\n"
append text [rst_table {Pin Side Layer x y {Size (um)}} $clock_rows]
write_file $folder/clock_pins.rst $text

# ----------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------

set strap_rows {}
foreach pin $supply {
    set centres {}
    set widths {}
    set bottom Inf
    set top -Inf
    set layers {}
    foreach shape [dict get $pin shapes] {
        lassign $shape layer dx0 dy0 dx1 dy1
        lappend centres [expr {[dict get $pin x] + ($dx0 + $dx1) / 2.0}]
        lappend widths [expr {$dx1 - $dx0}]
        set bottom [expr {min($bottom, [dict get $pin y] + $dy0)}]
        set top    [expr {max($top, [dict get $pin y] + $dy1)}]
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    set centres [lsort -real $centres]
    set pitches {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
        set step [format %.2f [microns [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]]]
        if {$step ni $pitches} {
            lappend pitches $step
        }
    }
    set width_list [lsort -unique [lmap width $widths {format %.2f [microns $width]}]]
    lappend strap_rows [list [dict get $pin name] [join $layers ,] [llength $centres] [join $width_list ,] \
        [join $pitches ,] [format %.2f [microns [lindex $centres 0]]] [format %.2f [microns [lindex $centres end]]] \
        [format %.2f [microns $bottom]] [format %.2f [microns $top]]]
}

set text "Supply pins, one vertical strap per shape, in um\n\n"
append text [rst_table {Net Layer Straps Width Pitch {First x} {Last x} {y from} {y to}} $strap_rows]
write_file $folder/supply_pins.rst $text

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

set orientation_name {N R0 S R180 FN MY FS MX}
set macro_rows {}
foreach macro [lsort -index 0 $macros] {
    lassign $macro instance master x y orient
    lassign [dict get $macro_size $master] width height
    set x0 [microns $x]
    set y0 [microns $y]
    lappend macro_rows [list $instance $master [dict get $orientation_name $orient] \
        [format %.2f $x0] [format %.2f $y0] [format %.2f [expr {$x0 + $width}]] [format %.2f [expr {$y0 + $height}]]]
}

set keepout_rows {}
foreach keepout [lsort -real -index 2 [lsort -real -index 1 $keepouts]] {
    lassign $keepout kind x0 y0 x1 y1
    lappend keepout_rows [list [string tolower $kind] [format %.2f [microns $x0]] [format %.2f [microns $y0]] \
        [format %.2f [microns $x1]] [format %.2f [microns $y1]]]
}

set text "Macros, boxes in um\n\n"
append text [rst_table {Instance Master Orientation x0 y0 x1 y1} $macro_rows]
append text "\nBlockages, boxes in um\n\n"
append text [rst_table {Kind x0 y0 x1 y1} $keepout_rows]
write_file $folder/keepouts.rst $text

puts "pin_table: [llength $pins] pins, [llength $macros] macros, [llength $keepouts] blockages, tables in $folder"
