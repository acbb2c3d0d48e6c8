# ----------------------------------------------------------------------
# check_placed_gated_functional.sdc
# Bad input: a functional clock gate held off
# ----------------------------------------------------------------------

# The functional constraints with the enables of the corner turn's pending
# gate held low, so that its 192 flops have no clock like a held spare flop.
# They are no spares, and the check must count them as unclocked.
source constraints/bitplane_formatter_func.sdc
set_case_analysis 0 [get_pins {u_corner_turn.u_pending_gate.gate/GATE}]
set_case_analysis 0 [get_pins {u_corner_turn.u_pending_gate.gate/SCE}]
