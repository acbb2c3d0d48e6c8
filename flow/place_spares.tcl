# ======================================================================
# place_spares.tcl
# Hook after the first global placement of the spare variant
# ======================================================================

# The chains are stitched first, as in every layout, so that the spare
# flops stay out of them; the spare clusters follow. The hook is sourced
# inside a procedure, and the spare script runs at global level, where its
# procedures find its settings.
source [file join [file dirname [info script]] scan_stitch.tcl]
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]

# The new cells join the supply nets at once, so that the placed database
# has no open supply pin; the flow would otherwise connect them only at the
# clock tree.
global_connect
