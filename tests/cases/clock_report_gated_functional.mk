# ----------------------------------------------------------------------
# clock_report_gated_functional.mk
# Bad input: a functional clock gate held off
# ----------------------------------------------------------------------

# Release 1.5's layout timed with the corner turn's pending gate held off
# in functional mode, so that its 192 flops see no clock like the spare
# flops behind their held spare gates. They are no spares: the clock report
# must count them as unclocked, not as held, and fail.
export SESSION_FUNC_SDC = tests/cases/check_placed_gated_functional.sdc
