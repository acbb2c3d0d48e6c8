# ======================================================================
# equivalence_changed_gate.sed
# Bad netlist: one NAND gate made a NOR
# ======================================================================

# The equivalence check must find this change. Only the first two-input
# NAND of the synthesized netlist is edited, and the NOR has the same pins.
0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
