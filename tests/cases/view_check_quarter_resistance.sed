# ----------------------------------------------------------------------
# view_check_quarter_resistance.sed
# Bad SPEF: slow corner resistance at a quarter
# ----------------------------------------------------------------------

# An extraction with the flow's via estimates in place of the kit's cut
# resistances gave about a quarter of sign-off's net resistance. The slow
# SPEF is scaled so, and view_check.tcl must find the slow corner off
# sign-off and the Liberty arcs off the flat block.
s/^\*R_UNIT 1 OHM$/*R_UNIT 0.25 OHM/
