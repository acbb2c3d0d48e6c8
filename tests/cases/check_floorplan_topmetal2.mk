# ======================================================================
# check_floorplan_topmetal2.mk
# Bad settings: signal routing up to TopMetal2
# ======================================================================

# check_floorplan.tcl must fail on these settings, because TopMetal2
# belongs to the chip grid and signals stay on Metal1 to Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
