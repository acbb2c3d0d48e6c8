# ----------------------------------------------------------------------
# bitplane_formatter_func.sdc
# Functional mode for sign-off
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: the clock muxes pass the functional clocks and every scan
# flop loads D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside scan the scan inputs are tied low.
set_case_analysis 0 [get_ports scan_in[*]]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

source constraints/environment.tcl
source constraints/functional.tcl
source constraints/crossings.tcl

# ----------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------

# Each scan output is gated by scan_mode, so it is held at 0 in this mode
# and needs no bound.
