# ----------------------------------------------------------------------
# post_cts.tcl
# Timing repair after the clock tree is built
# ----------------------------------------------------------------------

# Port delays refer to the mean clock arrival, so the constraints are read
# again now that the tree exists and clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BITPLANE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
