# ----------------------------------------------------------------------
# cts_clock_report_functional_branch.mk
# Bad input: a functional clock gate's branch without parasitics
# ----------------------------------------------------------------------

# Release 1.5's tree judged from placement, with the estimate of the net
# behind the corner turn's pending gate left out. The corner sessions let
# the constant branches below the spare gates go without parasitics; a
# functional gate's branch is none of them, so the clock report must stop
# on the one driver that lacks them.
export SPEF_ESTIMATE_DROP_PIN = u_corner_turn.u_pending_gate.gate/GCLK
