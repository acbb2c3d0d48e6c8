# ----------------------------------------------------------------------
# bitplane_formatter_shift.sdc
# Scan shift mode for sign-off
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: the clock muxes pass tclk to every flop and SRAM, and every scan
# flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

source constraints/environment.tcl
source constraints/test.tcl
source constraints/crossings.tcl

# ----------------------------------------------------------------------
# tclk: functional ports
# ----------------------------------------------------------------------

# The neighbouring blocks shift at the same time, so the functional ports are
# held to the scan port budget on tclk.
set shift_inputs  [get_ports {pix_* mem_* reg_*} -filter "direction == input"]
set shift_outputs [get_ports {mem_* load_* reg_*} -filter "direction == output"]

set_input_delay  {*}$scan_clock -max 10.000 $shift_inputs
set_input_delay  {*}$scan_clock -min  0.000 $shift_inputs
set_output_delay {*}$scan_clock -max 10.000 $shift_outputs
set_output_delay {*}$scan_clock -min  0.000 $shift_outputs

# The resets are referred to tclk, so that the first stages of their
# synchronizers count as constrained. The bound that applies is the maximum
# delay in crossings.tcl.
set_input_delay 0.000 -clock tclk [get_ports {rst_core_n rst_pix_n rst_reg_n}]
