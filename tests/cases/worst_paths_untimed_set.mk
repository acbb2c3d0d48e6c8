# ----------------------------------------------------------------------
# worst_paths_untimed_set.mk
# Bad input: a named set of registers that no hold path reaches
# ----------------------------------------------------------------------

# The synchronizers' first stages take no hold check, since their data
# crosses from another clock (set_false_path -hold in the crossing
# constraints). As a named set they have setup paths but no hold path at
# fast, and worst_paths.tcl must report the set as a miss.
export PATHS_NAMED_EXTRA = {synchronizer first stages} -to *.stage1*
