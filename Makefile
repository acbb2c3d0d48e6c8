# ----------------------------------------------------------------------
# Makefile
# Synthesis and layout targets for bitplane_formatter
# ----------------------------------------------------------------------

DESIGN     := bitplane_formatter
TILE_WIDTH ?= 256
NUM_CORES  ?= 8

SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist

CONSTRAINTS := $(wildcard constraints/*.tcl)
FLOW_SDC    := constraints/$(DESIGN)_flow.sdc

.PHONY: all synth synth-scheduler floorplan place cts route finish ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so its date
# follows the content and a stage is redone only when something it reads changed.
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$(strip $3)'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

SCHEDULER_DIR   := build/synth-scheduler
SCHEDULER_SDC   := constraints/reset_scheduler.sdc
SCHEDULER_FILES := rtl/reset_scheduler.sv

include tools/tools.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call content_stamp,$@,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(CONSTRAINTS),$(SYNTH_SETTINGS))

synth-scheduler: $(SCHEDULER_DIR)/summary.txt

$(SCHEDULER_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SCHEDULER_FILES) tools/synth.tcl $(SCHEDULER_SDC) constraints/environment.tcl,$(SYNTH_SETTINGS))

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

FLOW_DIR := $(abspath build/flow-$(DESIGN))
RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS  := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/base

FLOORPLAN_INPUTS := flow/config.mk flow/post_floorplan.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/pins.tcl flow/scan_stitch.tcl
CTS_INPUTS       := flow/post_cts.tcl

# The copied netlist and every project file of the flow are declared old, so
# that the stamps below alone decide which stages are redone.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
       $(addprefix -o ,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc \
           $(abspath $(FLOW_SDC) $(CONSTRAINTS) $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS)))

$(FLOW_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(FLOW_SDC) $(CONSTRAINTS) $(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(NUM_CORES))

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.sha FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/floorplan.sha $(PLACE_INPUTS),)

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.sha FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/place.sha $(CTS_INPUTS),)

# A changed stamp removes the results of its stage and of all later ones.
$(RESULTS)/1_2_yosys.v: $(FLOW_DIR)/floorplan.sha
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

$(FLOW_DIR)/place.clean: $(FLOW_DIR)/place.sha
	rm -f $(RESULTS)/[3-6]_*
	touch $@

$(FLOW_DIR)/cts.clean: $(FLOW_DIR)/cts.sha
	rm -f $(RESULTS)/[4-6]_*
	touch $@

floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/place.clean
	$(ORFS) place

cts: $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/place.clean $(FLOW_DIR)/cts.clean
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CHECK_MODES   := func shift flow
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Flow through global placement, then each mode's constraints and the layout
# are checked. The DEF written there is the input of the early sign-off run.
ci-flow: $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/place.clean
	$(ORFS) 3_3_place_gp
	status=0; for mode in $(CHECK_MODES); do \
	    CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECK_DEF=$(RESULTS)/3_3_place_gp.def \
	    CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	    $(LAYOUT_RUN) scripts/check_placed.tcl > $(REPORTS)/check_placed_$$mode.log 2>&1 || status=1; \
	    grep -E "^(FAIL|PASS)" $(REPORTS)/check_placed_$$mode.log; \
	done; exit $$status
