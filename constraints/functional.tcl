# ----------------------------------------------------------------------
# functional.tcl
# Functional clocks and port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/periods.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# lclk is fclk divided by two outside the block. Both start at time 0,
# so their rising edges align and every path between them is timed.
create_clock -name fclk -period $fclk_period -waveform [list 0.000 [expr {$fclk_period / 2.0}]] [get_ports fclk]
create_clock -name lclk -period $lclk_period -waveform [list 0.000 [expr {$lclk_period / 2.0}]] [get_ports lclk]
create_clock -name pclk -period 15.384 -waveform {0.000  7.692} [get_ports pclk]
create_clock -name rclk -period 40.000 -waveform {0.000 20.000} [get_ports rclk]

set_clock_uncertainty -setup $fclk_setup [get_clocks fclk]
set_clock_uncertainty -setup $lclk_setup [get_clocks lclk]
set_clock_uncertainty -setup 0.462 [get_clocks pclk]
set_clock_uncertainty -setup 1.200 [get_clocks rclk]
set_clock_uncertainty -hold  0.050 [get_clocks {fclk lclk pclk rclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {fclk lclk pclk rclk}]
}

# ----------------------------------------------------------------------
# pclk: pixel input (west)
# ----------------------------------------------------------------------

set pixel_inputs [get_ports pix_*]
set pixel_clock  [at_mean_arrival pclk]

set_input_delay {*}$pixel_clock -max 6.900 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.000 $pixel_inputs

# ----------------------------------------------------------------------
# fclk: memory port (north)
# ----------------------------------------------------------------------

set memory_inputs  [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set memory_clock   [at_mean_arrival fclk]

set_input_delay  {*}$memory_clock -max 4.300 $memory_inputs
set_input_delay  {*}$memory_clock -min 0.000 $memory_inputs
set_output_delay {*}$memory_clock -max 4.300 $memory_outputs
set_output_delay {*}$memory_clock -min 0.000 $memory_outputs

# ----------------------------------------------------------------------
# lclk: load bus and block reset (east)
# ----------------------------------------------------------------------

set load_outputs [get_ports load_*]
set load_clock   [at_mean_arrival lclk]

set_output_delay {*}$load_clock -max 7.700 $load_outputs
set_output_delay {*}$load_clock -min 0.000 $load_outputs

# ----------------------------------------------------------------------
# rclk: register port (south)
# ----------------------------------------------------------------------

set register_inputs  [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set register_clock   [at_mean_arrival rclk]

set_input_delay  {*}$register_clock -max 14.000 $register_inputs
set_input_delay  {*}$register_clock -min  0.000 $register_inputs
set_output_delay {*}$register_clock -max 14.000 $register_outputs
set_output_delay {*}$register_clock -min  0.000 $register_outputs

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

# Each reset is referred to one clock that it covers, so that the first stages
# of its synchronizers count as constrained. The bound that applies is the
# maximum delay in crossings.tcl.
set_input_delay 0.000 -clock fclk [get_ports rst_core_n]
set_input_delay 0.000 -clock pclk [get_ports rst_pix_n]
set_input_delay 0.000 -clock rclk [get_ports rst_reg_n]

# ----------------------------------------------------------------------
# Scan data pins
# ----------------------------------------------------------------------

# The pins exist only once the scan flops are swapped in.
set scan_data         [get_pins -hierarchical -quiet */SCD]
set functional_clocks [get_clocks {fclk lclk pclk rclk}]

if {[llength $scan_data]} {
    # A chain runs through every domain, and its scan data pins load only while
    # scan_en is high, under tclk. Under the functional clocks they are only
    # bounded, like a crossing, and have no hold check.
    set_max_delay $crossing_bound -ignore_clock_latency -from $functional_clocks -to $scan_data
    set_false_path -hold                      -from $functional_clocks -to $scan_data
}
