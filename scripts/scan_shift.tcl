#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# scan_shift.tcl
# Scan shift testbench set-up from the chain order
# ----------------------------------------------------------------------

# Usage: [SPARE_USED=spares_used.txt] tclsh scripts/scan_shift.tcl ORDER NETLIST FOLDER [CASE]
# A CASE from tests/cases/ damages a copy of the netlist or of the order.
# SPARE_USED lists the spares that a metal-only change put into use, one
# "INSTANCE ROLE" a line; a spare flop named there belongs in a chain.

if {[llength $argv] < 3} {
    puts stderr "usage: scan_shift.tcl ORDER NETLIST FOLDER \[CASE\]"
    exit 2
}
lassign $argv order_file netlist_file folder case_file
file mkdir $folder

set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Lockup latches keep their place in the order file but hold no bit of
# their own, so only flops are numbered.
set chains [dict create]
foreach line [split [read_file $order_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line chain position kind instance
    if {$kind eq "flop"} {
        dict lappend chains $chain [string map {\\ {}} $instance]
    }
}
if {![dict size $chains]} {
    puts stderr "scan_shift.tcl: no flops in $order_file"
    exit 1
}

# ----------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------

set netlist [read_file $netlist_file]
set netlist_changed 0

# Scan input net of one flop instance in the netlist text
proc scan_input_span {netlist instance} {
    set start [string first "\\$instance " $netlist]
    if {$start < 0} {
        set start [string first " $instance (" $netlist]
    }
    if {$start < 0} {
        error "scan_shift.tcl: $instance is not in the netlist"
    }
    set finish [string first ";" $netlist $start]
    if {![regexp -indices -start $start {\.SCD\(([^()]*)\)} $netlist -> span] || [lindex $span 0] > $finish} {
        error "scan_shift.tcl: $instance has no SCD connection"
    }
    return $span
}

if {$case_file ne ""} {
    foreach line [split [read_file $case_file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line action chain first second
        set members [dict get $chains $chain]
        set first_flop  [lindex $members [expr {$first - 1}]]
        set second_flop [expr {[string is integer -strict $second] ? [lindex $members [expr {$second - 1}]] : ""}]
        switch -- $action {
            swap_scan_inputs {
                # The later span is replaced first, so the earlier one keeps its place.
                set spans [lsort -integer -index 0 [list \
                    [scan_input_span $netlist $first_flop] [scan_input_span $netlist $second_flop]]]
                lassign $spans early late
                set early_net [string range $netlist {*}$early]
                set late_net  [string range $netlist {*}$late]
                set netlist [string replace $netlist {*}$late $early_net]
                set netlist [string replace $netlist {*}$early $late_net]
                set netlist_changed 1
                puts "case: scan inputs of flops $first and $second of chain $chain exchanged in the netlist"
            }
            swap_order {
                lset members [expr {$first - 1}] $second_flop
                lset members [expr {$second - 1}] $first_flop
                dict set chains $chain $members
                puts "case: flops $first and $second of chain $chain exchanged in the order"
            }
            drop_flop {
                dict set chains $chain [lreplace $members [expr {$first - 1}] [expr {$first - 1}]]
                puts "case: flop $first of chain $chain taken out of the order"
            }
            insert_flop {
                dict set chains $chain [linsert $members $first $second]
                puts "case: $second put into the order of chain $chain after flop $first"
            }
            default {
                error "scan_shift.tcl: unknown case action $action"
            }
        }
    }
}

if {$netlist_changed} {
    set netlist_file [file normalize $folder/netlist.v]
    write_file $netlist_file $netlist
}

# ----------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------

# Every flop of the netlist is in a chain, except the spare flops
# (spare_NNN_flop), which stay out of the chains until a metal-only change
# puts one into use. A flop in no chain would never be scanned.
set used_flops {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {![file exists $::env(SPARE_USED)]} {
        puts "FAIL scan_shift: $::env(SPARE_USED) does not exist"
        exit 1
    }
    foreach line [split [read_file $::env(SPARE_USED)] \n] {
        if {[regexp {^\s*(spare_[0-9]+_flop)\s} $line -> instance]} {
            lappend used_flops $instance
        }
    }
}

set chained [dict create]
dict for {chain members} $chains {
    foreach instance $members {
        dict set chained $instance $chain
    }
}
set spares {}
set unchained {}
set misplaced {}
set flop_count 0
foreach {match instance} [regexp -all -inline {\msg13g2_sdfrbpq_[0-9]+\s+\\?(\S+)\s*\(} $netlist] {
    incr flop_count
    if {[regexp {^spare_[0-9]+_flop$} $instance] && $instance ni $used_flops} {
        if {[dict exists $chained $instance]} {
            lappend misplaced "$instance is in chain [dict get $chained $instance]"
        }
        lappend spares $instance
    } elseif {![dict exists $chained $instance]} {
        lappend unchained $instance
    }
}
if {!$flop_count} {
    puts "FAIL scan_shift: no flop found in $netlist_file"
    exit 1
}
foreach entry $misplaced {
    puts "FAIL scan_shift: spare flop $entry and is not listed as used"
}
if {[llength $unchained]} {
    puts "FAIL scan_shift: [llength $unchained] flops are in no chain and are not unused spares: [join $unchained { }]"
}
if {[llength $misplaced] || [llength $unchained]} {
    exit 1
}
set spare_names [expr {[llength $spares] ? ": [join $spares { }]" : ""}]
set used_names  [expr {[llength $used_flops] ? ", used spare flops among them: [join $used_flops { }]" : ""}]
puts "scan_shift.tcl: [expr {$flop_count - [llength $spares]}] flops in the chains$used_names,\
      [llength $spares] spare flops outside them$spare_names"

# ----------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------

set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    lappend lengths [llength [dict get $chains $chain]]
}
set longest [tcl::mathfunc::max {*}$lengths]

set map "localparam int CHAIN_COUNT = [dict size $chains];\n"
append map "localparam int LONGEST = $longest;\n"
append map "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};\n\n"
append map "wire \[1:LONGEST\] chain_state \[CHAIN_COUNT\];\n\n"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach instance [dict get $chains $chain] {
        incr position
        append map "assign chain_state\[$chain\]\[$position\] = dut.\\$instance .Q;\n"
    }
    for {incr position} {$position <= $longest} {incr position} {
        append map "assign chain_state\[$chain\]\[$position\] = 1'b0;\n"
    }
}
write_file $folder/scan_chains.svh $map

# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------

set files [list $library_dir/sg13g2_stdcell/verilog/sg13g2_udp.v $library_dir/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
foreach macro $macros {
    lappend files $library_dir/sg13g2_sram/verilog/$macro.v
}
lappend files $library_dir/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
lappend files [file normalize $netlist_file]
lappend files [file normalize [file join [file dirname [info script]] scan_shift.sv]]
write_file $folder/files.f "+incdir+[file normalize $folder]\n[join $files \n]\n"

puts "scan_shift.tcl: [dict size $chains] chains of [join $lengths {, }] flops, files in $folder"
