# ----------------------------------------------------------------------
# config.mk
# Layout flow settings for bitplane_formatter
# ----------------------------------------------------------------------

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_CONFIG_DIR)/..)

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME     = bitplane_formatter
export DESIGN_NICKNAME = bitplane_formatter
export PLATFORM        = ihp-sg13g2

export NUM_CORES ?= 8

# ----------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast typ

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------

# A grade gives its own netlist in BITPLANE_NETLIST.
BITPLANE_NETLIST ?= $(PROJECT_DIR)/build/synth/bitplane_formatter.v

export SYNTH_NETLIST_FILES = $(BITPLANE_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/bitplane_formatter_flow.sdc

# The hooks read the constraints again in later stages, where SDC_FILE is no
# longer set.
export BITPLANE_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The stock outline is only a start. The hook redraws it from the netlist
# area and then swaps in the scan flops, before the power grid is built,
# because the swap fails once the grid exists.
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.714
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/post_floorplan.tcl

# The macro placer still runs after the hook. It moves none of the locked
# SRAMs, but sets its keep-outs from this halo.
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 30 30

export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl

export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/tracks.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The pin regions follow the placed macros. They are set just before the pins
# are placed against the first global placement, because pin constraints are
# not kept from one stage to the next.
export PRE_IO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/pins.tcl

# A grade is a drop-in for release 1.1: its pins are copied from the table
# in BITPLANE_PIN_TABLE instead, and fixed.
ifneq ($(BITPLANE_PIN_TABLE),)
export PRE_IO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/pins_fixed.tcl
endif

# Chains are stitched by location once the global placement is known.
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl

# The spare variant then adds its spare-cell clusters, before the tree.
ifneq ($(BITPLANE_SPARES),)
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place_spares.tcl
endif

# At the platform's 0.65 the comparators of the reset scheduler packed to
# 77% and left four gcell edges over capacity in global routing.
export PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock gates are moved to their registers before the tree is built.
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/pre_cts.tcl

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so timing repair runs in the hook after the constraints
# are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_CONFIG_DIR)/post_cts.tcl

# The Liberty fanout limit of 8 also binds the leaves of the tree.
export CTS_CLUSTER_SIZE = 8

# Hold into the SRAM data pins needs some margin at every corner.
export HOLD_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. Metal1 carries the rails and the pin
# access, so global routing starts on Metal2. TopMetal1 holds the grid, and
# TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Layer capacities are set just before global routing, so that the placer
# keeps the platform's.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/global_route.tcl

# Decap cells go in before detailed routing, which routes clear of them.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/detail_route.tcl

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Repair on extracted parasitics and incremental routing of the changed
# nets, on the routed database and ahead of the fillers. The hold slack
# extracted here came within 15 ps of sign-off's, so the ECO keeps a smaller
# hold margin than the repairs before routing. At 0.1 ns it padded 720 scan
# paths that already met hold.
export PRE_FILLCELL_TCL = $(FLOW_CONFIG_DIR)/eco.tcl
export ECO_HOLD_MARGIN  = 0.03

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# Decap cells break rule M1.b once routed, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The metric reports trace paths from scan_mode, which selects the clocks
# ahead of the reference pins of the port delays, and that search never ends.
export SKIP_REPORT_METRICS = 1
