# ----------------------------------------------------------------------
# clock_report_no_tree.mk
# Bad input: the placed database, before the clock tree
# ----------------------------------------------------------------------

# Every register still hangs on its clock mux here, so clock_report.tcl must
# stop instead of reporting the delay of one net as the insertion.
FINAL_DATABASE = $(RESULTS)/3_place.odb
