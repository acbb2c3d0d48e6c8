# ----------------------------------------------------------------------
# test.tcl
# Test clock and scan port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name tclk -period 50.000 -waveform {0.000 25.000} [get_ports tclk]

set_clock_uncertainty -setup 1.500 [get_clocks tclk]
set_clock_uncertainty -hold  0.050 [get_clocks tclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks tclk]
}

# ----------------------------------------------------------------------
# tclk: scan ports (south)
# ----------------------------------------------------------------------

# The tester drives scan_in and scan_en and samples scan_out within a fifth
# of the shift period, and scan_en reaches every flop through its own tree.
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports scan_out[*]]
set scan_clock   [at_mean_arrival tclk]

set_input_delay  {*}$scan_clock -max 10.000 $scan_inputs
set_input_delay  {*}$scan_clock -min  0.000 $scan_inputs
set_output_delay {*}$scan_clock -max 10.000 $scan_outputs
set_output_delay {*}$scan_clock -min  0.000 $scan_outputs
