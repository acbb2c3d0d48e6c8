# ----------------------------------------------------------------------
# corner_session.tcl
# Final layout timed at one corner in one mode
# ----------------------------------------------------------------------

# The reports source this file from the project root once they have set
# database, spef, corner and mode.

set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set domains {fclk lclk pclk rclk}

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set stdcell_view [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_view    [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set stdcell_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $stdcell_dir/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
foreach macro $macros {
    read_liberty $sram_dir/${macro}_[dict get $sram_view $corner].lib
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

if {[file extension $database] ne ".odb" || ![file exists $database]} {
    give_up "$database is not a layout database"
}
read_db $database

# Before the tree is built, the registers hang straight on the clock mux
# outputs and every insertion delay would read as that of one net.
foreach domain $domains {
    set root [get_pins -quiet u_clock_mux_$domain.mux/X]
    if {![llength $root]} {
        give_up "$database has no clock mux for $domain"
    }
    set direct 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            incr direct
        }
    }
    if {$direct} {
        give_up "$direct register clock pins hang on the $domain clock mux, so $database has no clock tree"
    }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {![file exists $spef]} {
    give_up "the $corner parasitics $spef do not exist"
}
read_spef $spef

# A SPEF of another layout still reads, with warnings only, so the
# annotation of every driver is counted.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "the parasitic annotation of $spef could not be read"
}
# A driver pin on no net, such as an open output of a spare cell, has
# nothing to annotate and is let pass. A placement estimate
# (CHECK_ESTIMATED = 1) also leaves out the constant nets of the tie cells,
# which carry no timing.
if {$unannotated} {
    set estimated [expr {[info exists ::env(CHECK_ESTIMATED)] && $::env(CHECK_ESTIMATED) eq "1"}]

    # The estimate also leaves out the branches below the spare clock gates
    # of release 1.5, which their tied enables hold constant: the gate
    # outputs and the tree's buffers and inverters behind them.
    set constant_branch [dict create]
    if {$estimated} {
        set front {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match spare_gate_* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
                dict set constant_branch "[$inst getName]/GCLK" 1
                lappend front [[$inst findITerm GCLK] getNet]
            }
        }
        while {[llength $front]} {
            set net [lindex $front 0]
            set front [lrange $front 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[string match sg13g2_buf_* $master]} {
                    set output_name X
                } elseif {[string match sg13g2_inv_* $master]} {
                    set output_name Y
                } else {
                    continue
                }
                set output [$inst findITerm $output_name]
                if {$output ne "NULL" && ![dict exists $constant_branch "[$inst getName]/$output_name"]} {
                    dict set constant_branch "[$inst getName]/$output_name" 1
                    lappend front [$output getNet]
                }
            }
        }
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set others 0
    foreach line [lrange [split [string trim $listing] \n] 1 end] {
        set driver [string trim $line]
        if {$driver eq "" || [string match "Found *" $driver]} {
            continue
        }
        if {$estimated && ([string match */L_HI $driver] || [string match */L_LO $driver])} {
            continue
        }
        if {[dict exists $constant_branch [string map {\\ {}} $driver]]} {
            continue
        }
        set pin [get_pins -quiet $driver]
        if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            continue
        }
        incr others
    }
    set unannotated $others
}
if {$unannotated || $partial} {
    give_up "$spef does not fit $database: $unannotated drivers lack parasitics and $partial have them in part"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A bad-input case may give other functional constraints
# (SESSION_FUNC_SDC); every other session reads the mode's own.
set ::clock_tree_built 1
set sdc constraints/bitplane_formatter_$mode.sdc
if {$mode eq "func" && [info exists ::env(SESSION_FUNC_SDC)] && $::env(SESSION_FUNC_SDC) ne ""} {
    set sdc $::env(SESSION_FUNC_SDC)
}
if {![file exists $sdc]} {
    give_up "the $mode constraints $sdc do not exist"
}
read_sdc $sdc

# Port budgets in the constraints ask for clock arrivals, and a net keeps
# the reduced parasitics of that moment, which set_load does not reach.
# Reading the SPEF again brings the port loads in.
read_spef $spef
