# ======================================================================
# views.tcl
# Hand-off views of the routed block
# ======================================================================

# One session per view kind and per corner, because a session with several
# corners loaded writes the slow clock-to-output into the fast model. The
# Makefile sets VIEW_STEP, VIEW_CORNER or VIEW_MODE, VIEW_DATABASE and
# VIEW_DIR.
set step     $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
set design   bitplane_formatter

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Standard cells and SRAMs by corner. The kit's fast SRAM views are
# characterised at -55 C, the cells at -40 C.
set stdcell_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_view    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Capacitance of the one extraction, scaled as sign-off scales its corners
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_view $corner].lib
foreach macro $macros {
  read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_view $corner].lib
}
read_db $::env(VIEW_DATABASE)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

switch $step {
  abstract {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }

  sdc {
    # The constraints as the timer reads them after the tree, with the port
    # delays tied to the mean clock arrival of this layout.
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$mode.sdc
    write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
  }

  corner {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set nominal [file tempfile nominal_path ${design}.spef]
    close $nominal
    write_spef $nominal_path

    set channel [open $nominal_path]
    set text [read $channel]
    close $channel
    file delete $nominal_path
    set spef $view_dir/${design}_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel \
      [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_scale $corner] PF"] $text]
    close $channel
    read_spef $spef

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
