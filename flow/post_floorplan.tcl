# ----------------------------------------------------------------------
# post_floorplan.tcl
# Outline and scan flops after the first floorplan
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]

source $flow_dir/floorplan.tcl
source $flow_dir/scan_swap.tcl

# The scan swap rebuilds every flop under its old name, and the timer drops the
# exceptions of the old instances, so the constraints are read again before
# the stage writes them out.
read_sdc $::env(BITPLANE_SDC)
