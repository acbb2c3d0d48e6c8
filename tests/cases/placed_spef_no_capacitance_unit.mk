# ----------------------------------------------------------------------
# placed_spef_no_capacitance_unit.mk
# Bad input: a placement estimate without its capacitance unit
# ----------------------------------------------------------------------

# The estimate loses its *C_UNIT line before the corner's scale is put in,
# so placed_spef.tcl cannot scale it and must stop before the clock report
# reads it.
export SPEF_ESTIMATE_EDIT = /^\*C_UNIT /d
