# ----------------------------------------------------------------------
# tools.mk
# Tool commands behind the generic make targets
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------

SYNTHESIS_TOOL      := gatesyn
export OPENROAD_EXE := /usr/local/bin/laypnr

# Versions enter the content stamps, so a new tool build redoes its stages.
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null)
LAYOUT_VERSION    := $(shell $(OPENROAD_EXE) -version 2>/dev/null | tail -1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_THREADS     := 8
SYNTH_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_TECH_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SYNTH_MACRO_LIBS  := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The platform's list, less the clock gate that the RTL instantiates. Scan flops
# are added after the floorplan, so synthesis must not use them as enable flops.
SYNTH_DONT_USE    := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

SYNTH_ENVIRONMENT = SYNTH_THREADS=$(SYNTH_THREADS) \
                    SYNTH_LIBERTY="$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)" \
                    SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
                    SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

SYNTH_SETTINGS = $(SYNTHESIS_VERSION) $(SYNTH_ENVIRONMENT) $(TILE_WIDTH)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENVIRONMENT) SYNTH_TOP=$(DESIGN) SYNTH_PARAMETERS="TILE_WIDTH $(TILE_WIDTH)" \
	    $(SYNTHESIS_TOOL) tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_ENVIRONMENT) SYNTH_TOP=$(DESIGN) SYNTH_PARAMETERS="TILE_WIDTH $(TILE_WIDTH)" \
	    $(SYNTHESIS_TOOL) tools/synth.tcl $(ECO_SYNTH_DIR) $(FLOW_SDC) $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/summary.txt

$(SCHEDULER_DIR)/summary.txt: $(SCHEDULER_DIR)/inputs.sha
	$(SYNTH_ENVIRONMENT) SYNTH_TOP=reset_scheduler SYNTH_PARAMETERS="" \
	    $(SYNTHESIS_TOOL) tools/synth.tcl $(SCHEDULER_DIR) $(SCHEDULER_SDC) $(SCHEDULER_FILES) \
	    > $(SCHEDULER_DIR)/synth.log 2>&1 || { tail -30 $(SCHEDULER_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SCHEDULER_DIR)/synth.log || true
	cat $(SCHEDULER_DIR)/summary.txt

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

LAYOUT_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# laypnr's tree builder spends skew on the SRAM read paths unless -max_skew
# bounds it, and clocked the SRAMs 1.28 ns ahead of the fclk registers. At
# a bound of 0.15 ns, the SRAM lead allowed by the specification, routing
# took the lead to 0.142 ns, so the bound keeps 30 ps for the routing.
# CTS_ARGS replaces CTS_CLUSTER_SIZE, so the fanout limit of 8 is repeated.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.12
# ----------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------

SIMULATOR := poppy

# Netlist simulation with the kit's cell models, whose delays are all zero
simulate_netlist = $(SIMULATOR) sim -nospecify --threads 4 --seed 1 --top $(1) -f $(2)
