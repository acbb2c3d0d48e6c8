# ======================================================================
# views.tcl
# Hand-off views of the routed block
# ======================================================================

# One session per view kind and per corner, because a session with several
# corners loaded writes the slow clock-to-output into the fast model. The
# Makefile sets VIEW_STEP, VIEW_CORNER or VIEW_MODE, VIEW_DATABASE, VIEW_DEF
# and VIEW_DIR. The parasitics step runs first and alone reads the DEF.
set step     $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
set design   bitplane_formatter

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2
set sram_dir     $kit_dir/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Standard cells and SRAMs by corner. The kit's fast SRAM views are
# characterised at -55 C, the cells at -40 C.
set stdcell_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_view    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The constraints are written with every corner loaded, so that each port
# delay is tied to the register whose clock arrival lies nearest the mean
# at all three corners together.
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set loaded_corners [list $corner]
if {$step eq "sdc"} {
  set loaded_corners {slow typ fast}
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {$step eq "parasitics"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_def $::env(VIEW_DEF)
} else {
  define_corners {*}$loaded_corners
  foreach loaded $loaded_corners {
    read_liberty -corner $loaded $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_view $loaded].lib
    foreach macro $macros {
      read_liberty -corner $loaded $sram_dir/lib/${macro}_[dict get $sram_view $loaded].lib
    }
  }
  read_db $::env(VIEW_DATABASE)
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

switch $step {
  parasitics {
    # Cut resistances in ohms, from the kit's technology LEF
    # ($PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef).
    # The flow's database holds the via estimates of the platform's
    # setRC.tcl instead (2 ohms for Via1), so the values are set here.
    set cut_resistance {
      Cont     22.0
      Via1     20.0
      Via2     20.0
      Via3     20.0
      Via4     20.0
      TopVia1   4.0
      TopVia2   2.2
    }
    dict for {layer ohms} $cut_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # Wire resistance and capacitance from the kit's pattern rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal_spef $view_dir/${design}_nominal.spef
    write_spef $nominal_spef

    # Sign-off extracts once and scales only the capacitance unit of its
    # corners, by 1.12 at slow and 0.88 at fast. Resistance keeps the
    # extracted values at every corner. The corner files do the same, so
    # that they equal sign-off's apart from the date line.
    set capacitance_scale {slow 1.12 typ 1 fast 0.88}

    set channel [open $nominal_spef]
    set text [read $channel]
    close $channel
    if {[string first "\n*C_UNIT 1 PF\n" $text] < 0 || [string first "\n*R_UNIT 1 OHM\n" $text] < 0} {
      error "views.tcl: $nominal_spef does not give its units as 1 PF and 1 OHM"
    }
    dict for {spef_corner scale} $capacitance_scale {
      set channel [open $view_dir/${design}_$spef_corner.spef w]
      puts -nonewline $channel [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
      close $channel
    }
    file delete $nominal_spef
  }

  abstract {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }

  netlist {
    # The netlist keeps the antenna diodes, because the SPEF names their
    # pins. Only cells without a signal pin (fill and decap) are left out.
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {$signal_pins == 0} {
          lappend physical_cells [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_cells $view_dir/$design.v
  }

  sdc {
    # The constraints as the timer reads them after the tree, with the port
    # delays tied to the mean clock arrival of this layout, on the extracted
    # parasitics of each corner.
    set mode $::env(VIEW_MODE)
    foreach loaded $loaded_corners {
      read_spef -corner $loaded $view_dir/${design}_$loaded.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$mode.sdc
    set sdc $view_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc

    # With several corners loaded, each port driver is written with the slow
    # library's name, which no other corner finds. The name is taken out, so
    # that every corner takes its own view of the driver, as the source
    # constraints do.
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
  }

  corner {
    read_spef $view_dir/${design}_$corner.spef

    # The timing model takes no port drivers, since the model would count
    # the driver of the clock ports into every arc.
    read_sdc $view_dir/${design}_timing_model.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -corner $corner -library_name ${design}_$corner \
      $view_dir/${design}_$corner.lib
  }

  default {
    error "views.tcl: unknown VIEW_STEP $step"
  }
}
