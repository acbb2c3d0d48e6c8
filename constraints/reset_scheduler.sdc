# ----------------------------------------------------------------------
# reset_scheduler.sdc
# Stand-alone timing of the block reset choice
# ----------------------------------------------------------------------

source constraints/environment.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name fclk -period 8.510 -waveform {0.000 4.255} [get_ports clock]

set_clock_uncertainty -setup 0.256 [get_clocks fclk]
set_clock_uncertainty -hold  0.050 [get_clocks fclk]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The timers and eligible flags are sequencer registers next to the scheduler,
# so each input is driven like a register output from the clock edge on.
set timer_inputs [get_ports {block_timer* block_eligible* reset}]

set_driving_cell -lib_cell sg13g2_dfrbpq_1 -from_pin CLK -pin Q $timer_inputs
set_input_delay  0.000 -clock fclk                               $timer_inputs
