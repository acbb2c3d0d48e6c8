# ======================================================================
# detail_route.tcl
# Decap cells ahead of detailed routing
# ======================================================================

# The kit's decap cells break rule M1.b when they are dropped next to routed
# wires, so they are placed now and the router works around them. The
# Liberty gives them no capacitance, so it is counted here as cell area,
# and the target is about 4% of the core, which leaves room for the ECO.
set decap_cells {sg13g2_decap_8 12.70 sg13g2_decap_4 7.26}
set decap_area  60000

set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_area -cells $decap_cells -net VDD

global_connect
check_placement
