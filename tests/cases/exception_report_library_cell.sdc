# ----------------------------------------------------------------------
# exception_report_library_cell.sdc
# Bad constraints: an arc cut on a library cell
# ----------------------------------------------------------------------

# exception_report.tcl must fail on this file, because a cut on a library
# cell names no instance whose endpoints it can count.
source constraints/bitplane_formatter_func.sdc

# Select arc of every two-input mux, the clock muxes included
set_disable_timing -from S -to X [get_lib_cells */sg13g2_mux2_1]
