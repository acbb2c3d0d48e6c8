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

set scan_outputs [get_ports scan_out[*]]

# Outside scan the last flop of a chain can sit in any domain and nothing reads
# the scan outputs, so they are only bounded, like an asynchronous output.
set_max_delay 8.500 -ignore_clock_latency -to $scan_outputs
set_false_path -hold                      -to $scan_outputs
