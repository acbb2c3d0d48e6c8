# ----------------------------------------------------------------------
# hold_report_missing_spef.mk
# Bad input: parasitics that were never written
# ----------------------------------------------------------------------

# The files are named for their corners but do not exist, so hold_report.tcl
# must stop before it times anything.
override CHECK_SPEF = $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/missing_$(corner).spef)
