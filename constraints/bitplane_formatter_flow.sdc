# ----------------------------------------------------------------------
# bitplane_formatter_flow.sdc
# Both modes at once for synthesis and layout
# ----------------------------------------------------------------------

# scan_mode and scan_en are left free, so that every step sees the functional
# clocks and tclk together and repairs the shift paths too.

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

source constraints/environment.tcl
source constraints/functional.tcl
source constraints/test.tcl
source constraints/crossings.tcl

# ----------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------

# Behind the four clock muxes a register sees either its functional clock or
# tclk, never both, because scan_mode selects one of them for the whole block.
set_clock_groups -name clock_muxes -physically_exclusive -group [get_clocks tclk] -group [get_clocks {fclk lclk pclk rclk}]
