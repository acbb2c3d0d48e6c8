# ----------------------------------------------------------------------
# clock_report_capture_lag.mk
# Bad input: capture groups clocked further out than their bound
# ----------------------------------------------------------------------

# The grade's layout against a bound on the credited capture lag that it
# exceeds, as the layout of run 013 exceeded 0.12 ns, set over the grade's
# own bound given on the command line: the clock report must
# fail on each capture group and name it.
override CLOCK_CAPTURE_MOST = -0.2
