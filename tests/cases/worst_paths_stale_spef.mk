# ----------------------------------------------------------------------
# worst_paths_stale_spef.mk
# Bad input: final parasitics on the clock tree database
# ----------------------------------------------------------------------

# Routing and its repairs changed nets after the tree, so the parasitics of
# the final layout leave drivers of this database without their own and
# worst_paths.tcl must stop.
FINAL_DATABASE = $(RESULTS)/4_cts.odb
