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

.PHONY: all synth synth-scheduler floorplan place cts route eco finish gds views picture ci-flow clean-flow FORCE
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

DESIGN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES        ?= $(DESIGN_RTL_FILES)

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

SCHEDULER_DIR   := build/synth-scheduler
SCHEDULER_SDC   := constraints/reset_scheduler.sdc
SCHEDULER_FILES := rtl/reset_scheduler.sv

# Release 1.1 is an ECO on release 1.0: its RTL and testbench are a copy of
# rtl/, tb/ and the bench script with the patch applied, and are synthesized
# with the same script and settings.
ECO_PATCH         := eco/load_late.patch
ECO_DIR           := build/eco
ECO_SOURCE        := $(ECO_DIR)/source
ECO_RTL_FILES      = $(addprefix $(ECO_SOURCE)/,$(DESIGN_RTL_FILES))
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------

# The 135 MHz grade is release 1.1's RTL implemented again at a faster
# clock. Its settings come in through these variables, whose defaults build
# release 1.0. The constraints and the flow's hooks read them from the
# environment.
BITPLANE_GRADE        ?= 117
BITPLANE_PIN_TABLE    ?=
BITPLANE_CHANNEL_ROWS ?=
BITPLANE_CTS_READ_SLACK ?=
BITPLANE_LCLK_LEAD    ?=
BITPLANE_FCLK_TRIM    ?=
BITPLANE_READ_SLACK   ?=
BITPLANE_TCLK_LEGS    ?=
BITPLANE_SPARES       ?=
BITPLANE_SPARE_GATES  ?=
BITPLANE_POWER_FLOOR  ?=
BITPLANE_LCLK_MOST    ?=
FLOW_NAME             ?= $(DESIGN)
FLOW_VARIANT          ?= base

export BITPLANE_GRADE BITPLANE_PIN_TABLE BITPLANE_CHANNEL_ROWS BITPLANE_CTS_READ_SLACK BITPLANE_LCLK_LEAD \
       BITPLANE_FCLK_TRIM BITPLANE_READ_SLACK BITPLANE_TCLK_LEGS BITPLANE_SPARES BITPLANE_SPARE_GATES \
       BITPLANE_POWER_FLOOR BITPLANE_LCLK_MOST

include tools/tools.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call content_stamp,$@,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(CONSTRAINTS),$(SYNTH_SETTINGS) $(BITPLANE_GRADE))

synth-scheduler: $(SCHEDULER_DIR)/summary.txt

# ----------------------------------------------------------------------
# Release 1.1 source and synthesis
# ----------------------------------------------------------------------

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/patched

$(ECO_DIR)/source.sha: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) tb/files.f scripts/run_bench.sh $(ECO_PATCH),)

$(ECO_SOURCE)/patched: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/scripts
	cp -r rtl tb $(ECO_SOURCE)/
	cp scripts/run_bench.sh $(ECO_SOURCE)/scripts/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 < $(ECO_PATCH) > $(ECO_DIR)/patch.log \
	    || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log
	touch $@

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SOURCE)/patched FORCE
	$(call content_stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(CONSTRAINTS),$(SYNTH_SETTINGS))

# Registers added by the patch and the logic cones of those whose next state
# it changes; the ECO's goals are set from this report.
ECO_CHANGED_REGISTERS := u_register_file.read_data[3]$$_DFFE_PP_

.PHONY: eco-difference eco-difference-case

eco-difference: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	DIFFERENCE_BEFORE=$(SYNTH_NETLIST) DIFFERENCE_AFTER=$(ECO_SYNTH_NETLIST) \
	    DIFFERENCE_REGISTERS='$(ECO_CHANGED_REGISTERS)' DIFFERENCE_REPORT=$(ECO_DIR)/difference.txt \
	    sta -no_splash -exit scripts/eco_difference.tcl > $(ECO_DIR)/difference.log 2>&1; \
	    status=$$?; cat $(ECO_DIR)/difference.txt; grep -E "^(PASS|FAIL)" $(ECO_DIR)/difference.log; exit $$status

# A register that neither netlist holds must make the report fail.
eco-difference-case: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	DIFFERENCE_BEFORE=$(SYNTH_NETLIST) DIFFERENCE_AFTER=$(ECO_SYNTH_NETLIST) \
	    DIFFERENCE_REGISTERS="$$(cat tests/cases/eco_difference_unknown_register.txt)" \
	    DIFFERENCE_REPORT=$(ECO_DIR)/difference_case.txt \
	    sta -no_splash -exit scripts/eco_difference.tcl > $(ECO_DIR)/difference_case.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL eco_difference_unknown_register: the report passed"; exit 1; fi
	grep -q "^FAIL register .* not found" $(ECO_DIR)/difference_case.log
	echo "PASS eco_difference_unknown_register: the report failed"

$(SCHEDULER_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SCHEDULER_FILES) tools/synth.tcl $(SCHEDULER_SDC) constraints/environment.tcl,$(SYNTH_SETTINGS))

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# A flow variant other than base keeps its results and stamps beside the
# base layout of the same flow folder, which it leaves untouched.
FLOW_DIR  := $(abspath build/flow-$(FLOW_NAME))
RESULTS   := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
REPORTS   := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
STAMP_DIR := $(FLOW_DIR)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))

FLOORPLAN_INPUTS := flow/config.mk flow/post_floorplan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl \
                    flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/pins.tcl flow/pins_fixed.tcl $(BITPLANE_PIN_TABLE) flow/scan_stitch.tcl \
                    $(if $(BITPLANE_SPARES),flow/place_spares.tcl flow/spares.tcl)
CTS_INPUTS       := flow/pre_cts.tcl flow/post_cts.tcl flow/capture.tcl
ROUTE_INPUTS     := flow/global_route.tcl flow/detail_route.tcl
ECO_INPUTS       := flow/eco.tcl flow/capture.tcl

# The flow's own stages run one at a time, even under make -j, since its
# rules race when run in parallel. The copied netlist and every project file
# of the flow are declared old, so that the stamps below alone decide which
# stages are redone.
export BITPLANE_NETLIST := $(abspath $(SYNTH_NETLIST))

ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
       $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT)) \
       $(addprefix -o ,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc \
           $(abspath $(FLOW_SDC) $(CONSTRAINTS) $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) \
               $(ROUTE_INPUTS) $(ECO_INPUTS)))

# A variant given FLOORPLAN_FROM takes the netlist and floorplan of that
# results folder as they stand, with their dates, and starts at placement.
FLOORPLAN_FROM ?=

ifeq ($(FLOORPLAN_FROM),)
$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(FLOW_SDC) $(CONSTRAINTS) $(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(NUM_CORES) \
	    $(BITPLANE_GRADE) $(BITPLANE_CHANNEL_ROWS))
else
$(STAMP_DIR)/floorplan.sha: FORCE
	$(call content_stamp,$@,$(addprefix $(FLOORPLAN_FROM)/,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc) \
	    $(FLOW_SDC) $(CONSTRAINTS) $(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(NUM_CORES) $(BITPLANE_GRADE))
endif

$(STAMP_DIR)/place.sha: $(STAMP_DIR)/floorplan.sha FORCE
	$(call content_stamp,$@,$(STAMP_DIR)/floorplan.sha $(PLACE_INPUTS),$(BITPLANE_PIN_TABLE) $(BITPLANE_SPARE_GATES) \
	    $(BITPLANE_SPARE_PULL))

$(STAMP_DIR)/cts.sha: $(STAMP_DIR)/place.sha FORCE
	$(call content_stamp,$@,$(STAMP_DIR)/place.sha $(CTS_INPUTS),$(CTS_ARGS) $(BITPLANE_CTS_READ_SLACK) \
	    $(BITPLANE_CTS_LAG_MOST) $(BITPLANE_LCLK_LEAD) \
	    $(BITPLANE_FCLK_TRIM) $(BITPLANE_TCLK_LEGS) $(BITPLANE_POWER_FLOOR) $(BITPLANE_LCLK_MOST))

$(STAMP_DIR)/route.sha: $(STAMP_DIR)/cts.sha FORCE
	$(call content_stamp,$@,$(STAMP_DIR)/cts.sha $(ROUTE_INPUTS),)

$(STAMP_DIR)/eco.sha: $(STAMP_DIR)/route.sha FORCE
	$(call content_stamp,$@,$(STAMP_DIR)/route.sha $(ECO_INPUTS),$(BITPLANE_READ_SLACK))

# A changed stamp removes the results of its stage and of all later ones.
ifeq ($(FLOORPLAN_FROM),)
$(RESULTS)/1_2_yosys.v: $(STAMP_DIR)/floorplan.sha
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
else
$(RESULTS)/1_2_yosys.v: $(STAMP_DIR)/floorplan.sha
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_*
	cp -p $(FLOORPLAN_FROM)/[12]_* $(RESULTS)/
	touch $@
endif

$(STAMP_DIR)/place.clean: $(STAMP_DIR)/place.sha
	rm -f $(RESULTS)/[3-6]_*
	touch $@

$(STAMP_DIR)/cts.clean: $(STAMP_DIR)/cts.sha
	rm -f $(RESULTS)/[4-6]_*
	touch $@

$(STAMP_DIR)/route.clean: $(STAMP_DIR)/route.sha
	rm -f $(RESULTS)/[5-6]_*
	touch $@

$(STAMP_DIR)/eco.clean: $(STAMP_DIR)/eco.sha
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	touch $@

floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS)/1_2_yosys.v $(STAMP_DIR)/place.clean
	$(ORFS) place

cts: $(RESULTS)/1_2_yosys.v $(STAMP_DIR)/place.clean $(STAMP_DIR)/cts.clean
	$(ORFS) cts

route: cts $(STAMP_DIR)/route.clean
	$(ORFS) 5_2_route

# The ECO runs on the routed database as the first step of the fill stage,
# before any filler takes the free sites.
eco: route $(STAMP_DIR)/eco.clean
	$(ORFS) 5_3_fillcell

finish: eco
	$(ORFS) $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory gds

# The flow merges the GDS again at every call, with the date in its records,
# so the merge runs only when the content of the final DEF has changed.
$(STAMP_DIR)/gds.sha: FORCE
	$(call content_stamp,$@,$(RESULTS)/6_final.def,)

gds: $(RESULTS)/6_final.gds

# The metal-only variant has its own merge rule with its change below.
ifneq ($(FLOW_VARIANT),metal)
$(RESULTS)/6_final.gds: $(STAMP_DIR)/gds.sha
	$(ORFS) gds
endif

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------

# The ECO script starts from the routed release 1.0 database, in a flow
# variant of its own, and writes the filled database of that variant. The
# flow's final report and GDS merge then run on it as on the main layout.
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_SCRIPT  := flow/eco_load_late.tcl
ECO_ORFS     = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco-layout

$(FLOW_DIR)/eco-layout.sha: FORCE
	$(call content_stamp,$@,$(RESULTS)/6_final.def $(RESULTS)/scan_chains.txt $(ECO_SCRIPT) flow/config.mk \
	    $(FLOW_SDC) $(CONSTRAINTS),$(LAYOUT_VERSION) $(NUM_CORES))

$(ECO_RESULTS)/6_final.def: $(FLOW_DIR)/eco-layout.sha
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_load_late run
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(FLOW_DIR)/eco-gds.sha: FORCE
	$(call content_stamp,$@,$(ECO_RESULTS)/6_final.def,)

$(ECO_RESULTS)/6_final.gds: $(FLOW_DIR)/eco-gds.sha
	$(ECO_ORFS) do-gds

# The release 1.0 layout is finished first, since the ECO starts from it.
eco-layout: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEW_DIR     ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_THREADS := 4

# The views, checks and hand-off set are written from the layout of release
# 1.0 unless VIEW_RESULTS and VIEW_LAYOUT name the ECO's.
VIEW_RESULTS ?= $(RESULTS)
VIEW_LAYOUT  ?= $(if $(LAYOUTS_BUILT),,finish)

VIEW_SETTINGS = VIEW_DIR=$(VIEW_DIR) VIEW_DATABASE=$(VIEW_RESULTS)/6_final.odb VIEW_DEF=$(VIEW_RESULTS)/6_final.def
VIEW_RUN      = $(VIEW_SETTINGS) $(OPENROAD_EXE) -exit -no_init -threads $(VIEW_THREADS) flow/views.tcl

# Each corner is written in a session of its own, and its timing model from
# the functional constraints without port drivers. The parasitics are
# extracted from the DEF in OpenROAD, as sign-off extracts them, because the
# router's own extraction gave 2.2% more capacitance on this layout.
views: $(VIEW_LAYOUT)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/$(DESIGN).gds
	VIEW_STEP=parasitics $(VIEW_SETTINGS) openroad -exit -no_init -threads $(VIEW_THREADS) flow/views.tcl \
	    > $(VIEW_DIR)/logs/parasitics.log 2>&1
	VIEW_STEP=abstract $(VIEW_RUN) > $(VIEW_DIR)/logs/abstract.log 2>&1
	VIEW_STEP=netlist $(VIEW_RUN) > $(VIEW_DIR)/logs/netlist.log 2>&1
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=sdc VIEW_MODE=$$mode $(VIEW_RUN) > $(VIEW_DIR)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done
	grep -v '^set_driving_cell' $(VIEW_DIR)/$(DESIGN)_func.sdc > $(VIEW_DIR)/$(DESIGN)_timing_model.sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=corner VIEW_CORNER=$$corner $(VIEW_RUN) > $(VIEW_DIR)/logs/corner_$$corner.log 2>&1 || exit 1; \
	done
	ls $(VIEW_DIR)

# ----------------------------------------------------------------------
# View check and hand-off
# ----------------------------------------------------------------------

VIEW_CHECK_DIR ?= build/view-check
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
SIGNOFF_LOG    ?= build/signoff-run.log
SIGNOFF_RUN    ?= runs/027-release-1-5.rst
HANDOFF_DIR    ?= build/handoff

.PHONY: view-check view-check-case handoff

# The views are timed in OpenSTA, the timer of sign-off. The router's timer
# takes the late clock arrival at a reference pin for the hold check of an
# output, which put shift hold at typ 27 ps below sign-off's.
VIEW_CHECK = VIEW_CHECK_REPORT=$(SIGNOFF_REPORT) sta -no_splash -exit scripts/view_check.tcl

view-check: views
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) $(VIEW_CHECK) > $(VIEW_CHECK_DIR)/view_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(VIEW_CHECK_DIR)/view_check.log; exit $$status

# The kept bad SPEF replaces the slow one among links to the other views,
# and the check must fail on it.
VIEW_CASE_DIR := $(VIEW_CHECK_DIR)/view_check_quarter_resistance

view-check-case: views
	rm -rf $(VIEW_CASE_DIR)
	mkdir -p $(VIEW_CASE_DIR)/views
	for view in $(abspath $(wildcard $(VIEW_DIR)/$(DESIGN)*)); do ln -s $$view $(VIEW_CASE_DIR)/views/; done
	rm $(VIEW_CASE_DIR)/views/$(DESIGN)_slow.spef
	sed -f tests/cases/view_check_quarter_resistance.sed $(VIEW_DIR)/$(DESIGN)_slow.spef \
	    > $(VIEW_CASE_DIR)/views/$(DESIGN)_slow.spef
	VIEW_DIR=$(VIEW_CASE_DIR)/views VIEW_CHECK_DIR=$(VIEW_CASE_DIR) $(VIEW_CHECK) > $(VIEW_CASE_DIR).log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL view_check_quarter_resistance: the check passed"; exit 1; fi
	grep -q "^FAIL slack .* slow" $(VIEW_CASE_DIR).log \
	    || { echo "FAIL view_check_quarter_resistance: no slow slack failed"; exit 1; }
	echo "PASS view_check_quarter_resistance: the check failed"

HANDOFF_FILES := $(DESIGN).odb $(DESIGN).def $(DESIGN).gds $(DESIGN).v $(DESIGN).lef \
                 $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
                 $(DESIGN)_hold.rpt $(DESIGN)_hold_cells.txt $(if $(BITPLANE_SPARES),$(DESIGN)_spares.txt) \
                 $(if $(BITPLANE_MASK_LIST),$(DESIGN)_masks.txt)

# The DEF goes with the database because OpenROAD cannot read the router's
# .odb. The manifest compares the delivered DEF and GDS with the files that
# sign-off judged.
handoff: views view-check hold-report
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_RESULTS)/6_final.odb $(HANDOFF_DIR)/$(DESIGN).odb
	cp $(VIEW_RESULTS)/6_final.def $(HANDOFF_DIR)/$(DESIGN).def
	cp $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
	    $(HANDOFF_DIR)/
	cp $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc) $(HANDOFF_DIR)/
	cp $(CHECK_DIR)/hold_report.txt $(HANDOFF_DIR)/$(DESIGN)_hold.rpt
	cp $(CHECK_DIR)/hold_cells.txt $(HANDOFF_DIR)/$(DESIGN)_hold_cells.txt
	$(if $(BITPLANE_SPARES),cp $(CHECK_DIR)/spare_list.txt $(HANDOFF_DIR)/$(DESIGN)_spares.txt)
	$(if $(BITPLANE_MASK_LIST),cp $(BITPLANE_MASK_LIST) $(HANDOFF_DIR)/$(DESIGN)_masks.txt)
	verdict=$$(grep -m1 -o "^SIGNOFF [A-Z]* $(DESIGN).*" $(SIGNOFF_LOG)) \
	    || { echo "FAIL handoff: $(SIGNOFF_LOG) holds no verdict line"; exit 1; }; \
	judged_def=$$(grep -o '"[^"]*/$(notdir $(VIEW_RESULTS))/6_final.def": "[0-9a-f]*"' $(SIGNOFF_REPORT) | cut -d'"' -f4); \
	judged_gds=$$(grep -o '"[^"]*/$(notdir $(VIEW_RESULTS))/6_final.gds": "[0-9a-f]*"' $(SIGNOFF_REPORT) | cut -d'"' -f4); \
	[ -n "$$judged_def" ] && [ -n "$$judged_gds" ] \
	    || { echo "FAIL handoff: $(SIGNOFF_REPORT) names no DEF or GDS"; exit 1; }; \
	delivered_def=$$(sha256sum < $(HANDOFF_DIR)/$(DESIGN).def | cut -d' ' -f1); \
	delivered_gds=$$(sha256sum < $(HANDOFF_DIR)/$(DESIGN).gds | cut -d' ' -f1); \
	changed=$$(git status --porcelain --untracked-files=no | cut -c4- | tr '\n' ' '); \
	{ \
	    echo "design          $(DESIGN)"; \
	    echo "commit          $$(git rev-parse HEAD)"; \
	    echo "work tree       $${changed:+modified: }$${changed:-clean}"; \
	    echo "sign-off run    $(SIGNOFF_RUN), $$(sed -n 's/.*"release": \(true\|false\).*/release \1/p' $(SIGNOFF_REPORT) | head -1)"; \
	    echo "verdict         $$verdict"; \
	    echo "report          $(SIGNOFF_REPORT)"; \
	    echo "report verdict  $$(grep -o '"verdict": "[A-Z]*"' $(SIGNOFF_REPORT) | cut -d'"' -f4)"; \
	    echo "report sha256   $$(sha256sum < $(SIGNOFF_REPORT) | cut -d' ' -f1)"; \
	    echo "judged DEF      $$judged_def"; \
	    echo "delivered DEF   $$([ "$$judged_def" = "$$delivered_def" ] && echo same || echo different)"; \
	    echo "judged GDS      $$judged_gds"; \
	    echo "delivered GDS   $$([ "$$judged_gds" = "$$delivered_gds" ] && echo same || echo different)"; \
	    echo ""; \
	    (cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES)); \
	} > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# The picture in doc/ is committed; this rule draws it again from the final DEF.
picture: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PNG=$(abspath doc/layout.png) \
	    LAYOUT_WIDTH=760 openroad -no_init -threads 4 -exit scripts/layout_picture.tcl > build/picture.log 2>&1

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CHECK_MODES   := func shift flow
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Flow through global placement, then each mode's constraints and the layout
# are checked. The DEF written there is the input of the early sign-off run.
ci-flow: $(RESULTS)/1_2_yosys.v $(STAMP_DIR)/place.clean
	$(ORFS) 3_3_place_gp
	status=0; for mode in $(CHECK_MODES); do \
	    CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECK_DEF=$(RESULTS)/3_3_place_gp.def \
	    CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	    $(LAYOUT_RUN) scripts/check_placed.tcl > $(REPORTS)/check_placed_$$mode.log 2>&1 || status=1; \
	    grep -E "^(FAIL|PASS)" $(REPORTS)/check_placed_$$mode.log; \
	done; exit $$status
# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

CHECK_DIR      ?= build/checks
FINAL_DATABASE ?= $(VIEW_RESULTS)/6_final.odb
FINAL_NETLIST  ?= $(VIEW_RESULTS)/6_final.v
SCAN_ORDER     ?= $(VIEW_RESULTS)/scan_chains.txt

# Spares that a metal-only change put into use, one "INSTANCE ROLE" a line
SPARE_USED     ?=
KIT_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Parasitics of the final layout, one file for each corner in this order
CHECK_CORNERS := slow typ fast
CHECK_SPEF    ?= $(foreach corner,$(CHECK_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)

.PHONY: clock-report-case hold-report-case worst-paths worst-paths-case
.PHONY: checks clock-report hold-report scan-shift reset-xcheck check-cases exception-report exception-report-case \
        chain-check-case

checks: clock-report hold-report worst-paths exception-report scan-shift reset-xcheck

# A grade that delays its SRAM capture registers sets the least lag that
# the clock report holds them to.
CLOCK_CAPTURE_MOST ?=
CLOCK_LEAD_TYP     ?=
export CLOCK_CAPTURE_MOST CLOCK_LEAD_TYP

# Each report times one corner and mode at a time, in sessions of four threads.
clock-report hold-report worst-paths: NUM_CORES = 4

clock-report:
	mkdir -p $(CHECK_DIR)
	CLOCK_DATABASE=$(FINAL_DATABASE) CHECK_SPEF="$(CHECK_SPEF)" CLOCK_TABLE=$(CHECK_DIR)/clock_report.txt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(CHECK_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|NOTE)" $(CHECK_DIR)/clock_report.log; exit $$status

# The tree judged before routing: the clock report on the database after
# the tree, with wires estimated from placement at each corner.
CTS_CHECK_DIR = $(CHECK_DIR)/cts
CTS_SPEF      = $(foreach corner,$(CHECK_CORNERS),$(CTS_CHECK_DIR)/$(DESIGN)_cts_$(corner).spef)

.PHONY: cts-clock-report
cts-clock-report: NUM_CORES = 4
cts-clock-report:
	mkdir -p $(CTS_CHECK_DIR)
	for corner in $(CHECK_CORNERS); do \
	    SPEF_DATABASE=$(RESULTS)/4_cts.odb SPEF_CORNER=$$corner SPEF_FILE=$(CTS_CHECK_DIR)/$(DESIGN)_cts_$$corner.spef \
	        $(LAYOUT_RUN) scripts/placed_spef.tcl > $(CTS_CHECK_DIR)/placed_spef_$$corner.log 2>&1 \
	        || { tail -5 $(CTS_CHECK_DIR)/placed_spef_$$corner.log; exit 1; }; \
	done
	CHECK_ESTIMATED=1 CLOCK_STAGE=tree CLOCK_DATABASE=$(abspath $(RESULTS)/4_cts.odb) CHECK_SPEF="$(CTS_SPEF)" \
	    CLOCK_TABLE=$(CTS_CHECK_DIR)/clock_report.txt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(CTS_CHECK_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|NOTE)" $(CTS_CHECK_DIR)/clock_report.log; exit $$status

hold-report:
	mkdir -p $(CHECK_DIR)
	HOLD_DATABASE=$(FINAL_DATABASE) CHECK_SPEF="$(CHECK_SPEF)" HOLD_SUMMARY=$(CHECK_DIR)/hold_report.txt \
	    HOLD_LIST=$(CHECK_DIR)/hold_cells.txt $(LAYOUT_RUN) scripts/hold_report.tcl > $(CHECK_DIR)/hold_report.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_DIR)/hold_report.log; exit $$status

# Named sets of registers that a level adds to the script's own
PATHS_NAMED ?=

worst-paths:
	mkdir -p $(CHECK_DIR)
	PATHS_NAMED_EXTRA="$(PATHS_NAMED) $$PATHS_NAMED_EXTRA" \
	    PATHS_DATABASE=$(FINAL_DATABASE) CHECK_SPEF="$(CHECK_SPEF)" PATHS_REPORT=$(CHECK_DIR)/worst_paths.txt \
	    $(LAYOUT_RUN) scripts/worst_paths.tcl > $(CHECK_DIR)/worst_paths.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_DIR)/worst_paths.log; exit $$status

# A report given a kept bad input must fail with its own message.
# $(1) report target, $(2) case, $(3) message
define report_case
	mkdir -p $(CHECK_DIR)/$(2)
	$(MAKE) --no-print-directory -f Makefile -f tests/cases/$(2).mk $(1) CHECK_DIR=$(CHECK_DIR)/$(2) \
	    > $(CHECK_DIR)/$(2).log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL $(2): $(1) passed"; exit 1; fi
	grep -q "$(3)" $(CHECK_DIR)/$(2).log || { echo "FAIL $(2): $(1) failed without its message"; exit 1; }
	echo "PASS $(2): $(1) failed"
endef

clock-report-case:
	$(call report_case,clock-report,clock_report_no_tree,has no clock tree)

hold-report-case:
	$(call report_case,hold-report,hold_report_missing_spef,parasitics .* do not exist)

.PHONY: clock-report-capture-case clock-report-gated-case
clock-report-capture-case:
	$(call report_case,clock-report,clock_report_capture_lag,FAIL capture lag u_bank_arbiter.bank0.macro)

# Release 1.5 only: its spare clock gates are held off by design, and
# the estimate of the tree lets their constant branches go without
# parasitics.
clock-report-gated-case:
	$(call report_case,clock-report,clock_report_gated_functional,FAIL func slow: 192 register clock pins see no single propagated clock)

.PHONY: cts-clock-report-branch-case
cts-clock-report-branch-case:
	$(call report_case,cts-clock-report,cts_clock_report_functional_branch,: 1 drivers lack parasitics and 0 have them in part)

worst-paths-case:
	$(call report_case,worst-paths,worst_paths_stale_spef,drivers lack parasitics)

# A named set of registers that no hold path reaches, and a placement
# estimate without its capacitance unit
.PHONY: worst-paths-named-case placed-spef-case
worst-paths-named-case:
	$(call report_case,worst-paths,worst_paths_untimed_set,FAIL no hold path of func at fast for the synchronizer first stages)

placed-spef-case:
	$(call report_case,cts-clock-report,placed_spef_no_capacitance_unit,FAIL placed_spef: no capacitance unit of 1 PF in the estimate)

scan-shift:
	SPARE_USED=$(SPARE_USED) tclsh scripts/scan_shift.tcl $(SCAN_ORDER) $(FINAL_NETLIST) $(CHECK_DIR)/scan_shift
	$(call simulate_netlist,scan_shift_tb,$(CHECK_DIR)/scan_shift/files.f) > $(CHECK_DIR)/scan_shift.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|FAIL scan_shift" $(CHECK_DIR)/scan_shift.log; exit $$status

$(CHECK_DIR)/reset_xcheck.f: FORCE
	mkdir -p $(CHECK_DIR)
	printf '%s\n' $(KIT_MODELS) $(abspath $(FINAL_NETLIST) scripts/reset_xcheck.sv) > $@

reset-xcheck: $(CHECK_DIR)/reset_xcheck.f
	$(call simulate_netlist,reset_xcheck_tb,$<) > $(CHECK_DIR)/reset_xcheck.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|FAIL reset_xcheck|unknown at" $(CHECK_DIR)/reset_xcheck.log; exit $$status

# A flop taken out of the chain order must fail the chain check of the
# scan shift set-up.
chain-check-case:
	mkdir -p $(CHECK_DIR)
	SPARE_USED=$(SPARE_USED) tclsh scripts/scan_shift.tcl $(SCAN_ORDER) $(FINAL_NETLIST) \
	    $(CHECK_DIR)/chain_check_unchained_flop tests/cases/chain_check_unchained_flop.txt \
	    > $(CHECK_DIR)/chain_check_unchained_flop.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL chain_check_unchained_flop: the chain check passed"; exit 1; fi
	grep -q "^FAIL scan_shift: 1 flops are in no chain" $(CHECK_DIR)/chain_check_unchained_flop.log \
	    || { echo "FAIL chain_check_unchained_flop: the chain check failed without its message"; exit 1; }
	echo "PASS chain_check_unchained_flop: the chain check failed"

# An unused spare flop put into the order of chain 4 must fail the chain
# check, whatever the used-spare list holds.
.PHONY: chain-check-spare-case
chain-check-spare-case:
	mkdir -p $(CHECK_DIR)
	SPARE_USED=$(SPARE_USED) tclsh scripts/scan_shift.tcl $(SCAN_ORDER) $(FINAL_NETLIST) \
	    $(CHECK_DIR)/chain_check_spare_in_chain tests/cases/chain_check_spare_in_chain.txt \
	    > $(CHECK_DIR)/chain_check_spare_in_chain.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL chain_check_spare_in_chain: the chain check passed"; exit 1; fi
	grep -q "^FAIL scan_shift: spare flop spare_090_flop is in chain 4" $(CHECK_DIR)/chain_check_spare_in_chain.log \
	    || { echo "FAIL chain_check_spare_in_chain: the chain check failed without its message"; exit 1; }
	echo "PASS chain_check_spare_in_chain: the chain check failed"

# Every bad input must make its check fail with its own message.
check-cases: exception-report-case clock-report-case hold-report-case worst-paths-case chain-check-case \
             netlist-cases

# The cases on the final netlist alone, which a layout without placed and
# tree databases of its own (release 1.4) runs apart
.PHONY: netlist-cases
netlist-cases: $(CHECK_DIR)/reset_xcheck.f
	for case in tests/cases/scan_shift_*.txt; do \
	    name=$$(basename $$case .txt); \
	    SPARE_USED=$(SPARE_USED) tclsh scripts/scan_shift.tcl $(SCAN_ORDER) $(FINAL_NETLIST) $(CHECK_DIR)/$$name $$case \
	        || exit 1; \
	    $(call simulate_netlist,scan_shift_tb,$(CHECK_DIR)/$$name/files.f) > $(CHECK_DIR)/$$name.log 2>&1; \
	    grep -q "FAIL scan_shift:" $(CHECK_DIR)/$$name.log || { echo "FAIL $$name: scan_shift did not fail"; exit 1; }; \
	    echo "PASS $$name: scan_shift failed"; \
	done
	cat $(CHECK_DIR)/reset_xcheck.f tests/cases/reset_xcheck_short_reset.f > $(CHECK_DIR)/reset_xcheck_short_reset.f
	$(call simulate_netlist,reset_xcheck_tb,$(CHECK_DIR)/reset_xcheck_short_reset.f) \
	    > $(CHECK_DIR)/reset_xcheck_short_reset.log 2>&1; \
	    grep -q "^reg_ack .*unknown at" $(CHECK_DIR)/reset_xcheck_short_reset.log \
	    || { echo "FAIL reset_xcheck_short_reset: reset_xcheck did not fail"; exit 1; }
	echo "PASS reset_xcheck_short_reset: reset_xcheck failed"

EXCEPTION_DIR ?= build/exceptions

exception-report exception-report-case: NUM_CORES = 4

exception-report:
	mkdir -p $(CHECK_DIR) $(EXCEPTION_DIR)
	EXCEPTION_DATABASE=$(FINAL_DATABASE) EXCEPTION_WORK=$(EXCEPTION_DIR) EXCEPTION_REPORT=$(CHECK_DIR)/exceptions.txt \
	    $(LAYOUT_RUN) scripts/exception_report.tcl > $(EXCEPTION_DIR)/exception_report.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(EXCEPTION_DIR)/exception_report.log; exit $$status

# The kept bad constraints must make the report fail.
exception-report-case:
	mkdir -p $(EXCEPTION_DIR)/case
	EXCEPTION_DATABASE=$(FINAL_DATABASE) EXCEPTION_WORK=$(EXCEPTION_DIR)/case \
	    EXCEPTION_MODES="func tests/cases/exception_report_library_cell.sdc" \
	    $(LAYOUT_RUN) scripts/exception_report.tcl > $(EXCEPTION_DIR)/case.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL exception_report_library_cell: the report passed"; exit 1; fi
	grep -q "^FAIL tests/cases/exception_report_library_cell.sdc:[0-9]*: set_disable_timing" $(EXCEPTION_DIR)/case.log
	echo "PASS exception_report_library_cell: the report failed"

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

include tools/equivalence.mk

# The enable proof of release 1.5 against release 1.4's RTL, both taken from
# their patched copies. The golden takes release 1.5's frame buffer mend,
# so that both sides choose and complete frames alike.
POWER_PROOF_GOLDEN := build/power/golden
POWER_PROOF_SOURCE := build/power/source
POWER_PROOF_FILES  := $(DESIGN_RTL_FILES)
POWER_PROOF_DIR    := build/power/proof
include tools/power_proof.mk

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

PLACED_DATABASE := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF      := $(RESULTS)/3_3_place_gp.def

# The floorplan check reads the first global placement, and the final
# database of a metal-only change, whose ECO changes a chain after placement.
FLOORPLAN_DATABASE ?= $(PLACED_DATABASE)

floorplan-check:
	mkdir -p $(CHECK_DIR)
	CHECK_DESIGN=$(FLOORPLAN_DATABASE) CHECK_SETTINGS=flow/config.mk SPARE_USED=$(SPARE_USED) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_DIR)/floorplan.log; exit $$status

# The kept bad settings must make the check fail.
floorplan-check-case:
	mkdir -p $(CHECK_DIR)
	CHECK_DESIGN=$(FLOORPLAN_DATABASE) CHECK_SETTINGS=tests/cases/check_floorplan_topmetal2.mk SPARE_USED=$(SPARE_USED) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_case.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL check_floorplan_topmetal2: the check passed"; exit 1; fi
	grep -q "^FAIL setting MAX_ROUTING_LAYER" $(CHECK_DIR)/floorplan_case.log
	echo "PASS check_floorplan_topmetal2: the check failed"

# An unused spare flop stitched into chain 4 in memory must fail the chain
# balance and scan enable items. Layouts with spare cells only.
.PHONY: floorplan-check-spare-case
floorplan-check-spare-case:
	mkdir -p $(CHECK_DIR)
	CHECK_DESIGN=$(FLOORPLAN_DATABASE) CHECK_SETTINGS=flow/config.mk SPARE_USED=$(SPARE_USED) \
	    CHECK_CASE=tests/cases/check_floorplan_spare_in_chain.txt $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan_spare_case.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL check_floorplan_spare_in_chain: the check passed"; exit 1; fi
	grep -q "^FAIL chain balance: .*unused in a chain: spare_090_flop" $(CHECK_DIR)/floorplan_spare_case.log \
	    && grep -q "^FAIL scan enable: " $(CHECK_DIR)/floorplan_spare_case.log \
	    || { echo "FAIL check_floorplan_spare_in_chain: the spare items did not fail"; exit 1; }
	echo "PASS check_floorplan_spare_in_chain: the check failed"

# ----------------------------------------------------------------------
# Tile width
# ----------------------------------------------------------------------

LINT_MODELS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module $(DESIGN) $(RTL_FILES) $(LINT_MODELS)

# Each accepted width must elaborate, and any other must stop elaboration.
tile-width-check:
	mkdir -p $(CHECK_DIR)
	for width in 64 128 256 192; do \
	    $(LINT) -GTILE_WIDTH=$$width > $(CHECK_DIR)/tile_width_$$width.log 2>&1; \
	    grep -q "TILE_WIDTH must be" $(CHECK_DIR)/tile_width_$$width.log && stopped=1 || stopped=0; \
	    if [ $$width = 192 ]; then expected=1; else expected=0; fi; \
	    [ $$stopped = $$expected ] || { echo "FAIL TILE_WIDTH $$width: elaboration stopped = $$stopped"; exit 1; }; \
	done
	echo "PASS tile widths: 64, 128 and 256 elaborate, 192 stops"

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  := 8

.PHONY: tile-width-check floorplan-check floorplan-check-case bench bench-case function-signoff early-signoff \
        ci-function ci-bench ci-proof ci-layout ci-levels ci signoff drc-extra

bench:
	scripts/run_bench.sh

BENCH_CASE_DIR ?= build/tb-case

# The kept bad input must stop the scheduler run through the order assertion.
bench-case:
	mkdir -p $(BENCH_CASE_DIR)
	BENCH_DIR=$(BENCH_CASE_DIR) BENCH_CASE=tests/cases/scheduler_order_swapped.sv scripts/run_bench.sh scheduler \
	    > $(BENCH_CASE_DIR)/scheduler_order_swapped.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL scheduler_order_swapped: the bench passed"; exit 1; fi
	grep -q "eligible_timers_ordered: timer falls" $(BENCH_CASE_DIR)/tb/verilator/scheduler.log \
	    || { echo "FAIL scheduler_order_swapped: the bench failed without eligible_timers_ordered"; exit 1; }
	echo "PASS scheduler_order_swapped: eligible_timers_ordered failed"

function-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-ci

EARLY_OUT ?= build/signoff-early

early-signoff: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(EARLY_OUT)

# The layout half of CI, in order; it can run beside the function sign-off.
# A failed sign-off run does not keep the later checks from running; the
# recipe fails at its end.
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equivalence-placed
	status=0; \
	    $(MAKE) early-signoff || status=1; \
	    $(MAKE) floorplan-check || status=1; \
	    exit $$status

# The function half of CI, in order.
ci-function:
	$(MAKE) tile-width-check
	$(MAKE) function-signoff

# The bench adds the scheduler order check and the run from a random start,
# which sign-off's bench leaves out. It runs beside the function sign-off,
# whose mutants take about 18 minutes, instead of after it (8 minutes more).
# Release 1.4's and release 1.5's patched benches run beside it too, since
# each build spends about 11 minutes on one core compiling one large file.
.PHONY: ci-bench-metal ci-bench-power
ci-bench:
	$(MAKE) bench

ci-bench-metal:
	$(MAKE) metal-bench

ci-bench-power:
	$(MAKE) power-bench

# Release 1.5's enable proof, its kept bad input and the form of the FIFO
# mutant that survived the testbench
ci-proof:
	$(MAKE) power-proof
	$(MAKE) power-proof-case
	$(MAKE) power-proof-mutants

# Release 1.5's flow through global placement with its floorplan check and
# the equivalence of its placed netlist, and the early sign-off of the
# levels that the other halves do not place: release 1.5 on its placed
# design, releases 1.1 and 1.4 on their synthesized netlists.
ci-levels:
	$(MAKE) power-place
	$(POWER_MAKE) floorplan-check
	$(POWER_MAKE) equivalence-placed
	status=0; \
	    $(MAKE) power-early-signoff || status=1; \
	    $(MAKE) check-placed-gated-case || status=1; \
	    $(MAKE) eco-early-signoff || status=1; \
	    $(MAKE) metal-early-signoff || status=1; \
	    exit $$status

# What every landing runs: early sign-off on all six levels, with the flow
# through global placement and the placed netlist's equivalence for
# releases 1.0, 1.2 and 1.5. Release 1.1's bench added eight minutes to CI
# (1,609 s in all), so it runs in make signoff only.
ci: ci-function ci-bench ci-bench-metal ci-bench-power ci-layout ci-grade ci-proof ci-levels

# The whole runs leave out the deck's extra rules, as a release over 10,000
# cells does. They take over an hour on one core each, so they run apart, on
# a copy of the configuration that turns them on.
DRC_EXTRA_DIR := build/signoff-drc-extra

drc-extra: finish
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/$(DESIGN).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(DESIGN).toml
	signoff run $(DRC_EXTRA_DIR)/$(DESIGN).toml --only drc -j 4 --out $(DRC_EXTRA_DIR)/out

# Every level from a clean checkout to GDS, the project's own checks, the
# whole sign-off, and then the hand-off set, whose view check and manifest
# read the sign-off report and name its verdict. The layouts are built
# first, one after another and each at the thread count of its release
# (NUM_CORES), so that every layout repeats exactly. Release 1.0 and its
# ECO, release 1.1, form a chain, the grade starts from synthesis, and
# release 1.3 from the grade's floorplan, release 1.4 from release 1.3's
# routed database, and release 1.5 from its own synthesis. Then the six
# levels' checks and sign-off runs go side by side, SIGNOFF_JOBS at a time
# on SIGNOFF_LEVEL_CORES threads each, with LAYOUTS_BUILT set so that no
# level goes back to a layout or a stamp that another level reads. A level
# whose sign-off fails still writes its hand-off set and lets the others
# run, and the target fails at its end. Release 1.5's frame checks run as
# one more job.
SIGNOFF_LEVELS := base-signoff eco-signoff grade-signoff spare-signoff metal-signoff power-signoff power-frame-checks

.PHONY: signoff-layouts base-signoff

signoff-layouts:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco-synth eco-layout
	$(MAKE) --no-print-directory eco-views
	mkdir -p $(GRADE_DIR)
	cp build/views-eco/$(DESIGN).lef $(RELEASE_1_1_LEF)
	$(MAKE) --no-print-directory grade-pins grade-layout
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory metal-synth metal-layout
	$(MAKE) --no-print-directory power-synth power-layout

# Six levels side by side on three threads each ran out of 47 GB, so three
# go at a time on five threads each, which fills fifteen cores.
SIGNOFF_JOBS        := 3
SIGNOFF_LEVEL_CORES := 5

signoff: signoff-layouts
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=recurse LAYOUTS_BUILT=1 \
	    SIGNOFF_CORES=$(SIGNOFF_LEVEL_CORES) $(SIGNOFF_LEVELS)

# The steps of one level run one after another (-j 1), since the views
# are written again before the checks and the hand-off set read them.
base-signoff:
	$(MAKE) --no-print-directory -j 1 views checks check-cases bench-case floorplan-check floorplan-check-case
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_LOG).status; } 2>&1 \
	    | tee $(SIGNOFF_LOG)
	status=$$(cat $(SIGNOFF_LOG).status); \
	    $(MAKE) --no-print-directory -j 1 view-check-case handoff || status=1; \
	    exit $$status

# ----------------------------------------------------------------------
# Release 1.1 checks, sign-off and hand-off
# ----------------------------------------------------------------------

ECO_CONFIG   := signoff/$(DESIGN)_eco.toml
ECO_SETTINGS := VIEW_RESULTS=$(ECO_RESULTS) VIEW_LAYOUT=$(if $(LAYOUTS_BUILT),,eco-layout) VIEW_DIR=build/views-eco \
                CHECK_DIR=build/checks-eco VIEW_CHECK_DIR=build/view-check-eco EXCEPTION_DIR=build/exceptions-eco \
                HANDOFF_DIR=build/handoff-eco SIGNOFF_REPORT=build/signoff/$(DESIGN)-eco/report.json \
                SIGNOFF_LOG=build/signoff-eco-run.log SIGNOFF_RUN=runs/027-release-1-5.rst
ECO_MAKE      = $(MAKE) --no-print-directory -j 1 $(ECO_SETTINGS)

.PHONY: eco-bench eco-views eco-checks eco-handoff eco-signoff eco-function-signoff eco-drc-extra

# The patched bench builds and runs inside the patched copy.
eco-bench: eco-source
	$(ECO_SOURCE)/scripts/run_bench.sh

eco-views:
	$(ECO_MAKE) views

eco-checks:
	$(ECO_MAKE) checks

eco-handoff:
	$(ECO_MAKE) handoff

eco-function-signoff: eco-source
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-eco-ci

# Release 1.1 is an ECO on a routed database, so CI holds its constraints
# to its limits on its synthesized netlist.
.PHONY: eco-early-signoff
eco-early-signoff: eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff-early-eco

# The patched synthesis, the ECO on the release 1.0 layout, its checks and
# bench, its own sign-off, and its hand-off set
eco-signoff: $(if $(LAYOUTS_BUILT),,eco-synth) eco-difference eco-difference-case
	$(ECO_MAKE) views checks
	$(MAKE) --no-print-directory -j 1 eco-bench
	{ signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff-eco-run.log.status; } 2>&1 \
	    | tee build/signoff-eco-run.log
	status=$$(cat build/signoff-eco-run.log.status); \
	    $(ECO_MAKE) handoff || status=1; \
	    exit $$status

eco-drc-extra: eco-layout
	mkdir -p $(DRC_EXTRA_DIR)-eco
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > $(DRC_EXTRA_DIR)-eco/$(DESIGN)_eco.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-eco/$(DESIGN)_eco.toml
	signoff run $(DRC_EXTRA_DIR)-eco/$(DESIGN)_eco.toml --only drc -j 4 --out $(DRC_EXTRA_DIR)-eco/out

# ----------------------------------------------------------------------
# 135 MHz grade
# ----------------------------------------------------------------------

GRADE_NAME      := $(DESIGN)_135
GRADE_CONFIG    := signoff/$(GRADE_NAME).toml
GRADE_PINS      := flow/pins_release_1_1.txt
GRADE_DIR       := build/grade
RELEASE_1_1_DEF := $(ECO_RESULTS)/6_final.def
RELEASE_1_1_LEF := $(GRADE_DIR)/release_1_1.lef

# Release 1.1's RTL from its patched copy, with the grade's clocks, the
# pins of release 1.1, the macro channel of release 1.0 and the grade's
# clock steps. The channel of 69 rows is the one release 1.0's netlist
# asked for. The tree stage keeps each capture group's credited lag within
# 0.11 ns, 0.01 ns inside the clock report's 0.12 ns, since the report's
# placement parasitics read up to 0.003 ns more lag than the tree stage.
GRADE_SETTINGS := BITPLANE_GRADE=135 BITPLANE_PIN_TABLE=$(abspath $(GRADE_PINS)) BITPLANE_CHANNEL_ROWS=69 \
                  BITPLANE_CTS_READ_SLACK=0.02 BITPLANE_CTS_LAG_MOST=0.11 \
                  BITPLANE_READ_SLACK=0.07 BITPLANE_TCLK_LEGS=balance \
                  BITPLANE_LCLK_LEAD=0.10 BITPLANE_FCLK_TRIM=port CLOCK_CAPTURE_MOST=0.12 \
                  CLOCK_LEAD_TYP="0.05 0.15" \
                  FLOW_NAME=$(GRADE_NAME) SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" \
                  EQUIVALENCE_PLACED_DIR=$(GRADE_DIR)/eq-placed EARLY_OUT=build/signoff-early-135 \
                  VIEW_DIR=build/views-135 CHECK_DIR=build/checks-135 VIEW_CHECK_DIR=build/view-check-135 \
                  EXCEPTION_DIR=build/exceptions-135 HANDOFF_DIR=build/handoff-135 \
                  SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_REPORT=build/signoff/$(GRADE_NAME)/report.json \
                  SIGNOFF_LOG=build/signoff-135-run.log SIGNOFF_RUN=runs/027-release-1-5.rst
GRADE_MAKE      = $(MAKE) --no-print-directory -j 1 $(GRADE_SETTINGS)

.PHONY: grade-synth grade-place grade-layout grade-pins grade-lef-pins grade-lef-pins-case grade-placed-lef \
        grade-views grade-checks grade-handoff grade-signoff grade-early-signoff grade-function-signoff \
        grade-drc-extra grade-picture ci-grade

grade-synth: eco-source
	$(GRADE_MAKE) synth

# Through global placement, with each mode's constraints checked there
grade-place: grade-synth
	$(GRADE_MAKE) ci-flow

grade-layout: grade-synth
	$(GRADE_MAKE) finish

# The committed pin table must still be the one that release 1.1's DEF gives.
grade-pins: eco-layout
	mkdir -p $(GRADE_DIR)
	tclsh scripts/pin_placement.tcl $(RELEASE_1_1_DEF) $(GRADE_DIR)/pins_release_1_1.txt
	cmp $(GRADE_DIR)/pins_release_1_1.txt $(GRADE_PINS) \
	    && echo "PASS grade pins: $(GRADE_PINS) is the table of $(RELEASE_1_1_DEF)" \
	    || { echo "FAIL grade pins: $(GRADE_PINS) differs from the table of $(RELEASE_1_1_DEF)"; exit 1; }

# The grade's LEF, written from its first global placement for CI
GRADE_PLACED_LEF_DIR := $(GRADE_DIR)/placed-lef

grade-placed-lef: grade-place
	mkdir -p $(GRADE_PLACED_LEF_DIR)
	VIEW_STEP=abstract VIEW_DIR=$(GRADE_PLACED_LEF_DIR) \
	    VIEW_DATABASE=$(abspath build/flow-$(GRADE_NAME))/results/ihp-sg13g2/$(DESIGN)/base/3_3_place_gp.odb \
	    $(OPENROAD_EXE) -exit -no_init -threads $(VIEW_THREADS) flow/views.tcl > $(GRADE_PLACED_LEF_DIR)/abstract.log 2>&1

# Every signal pin of the grade's LEF against release 1.1's: the committed
# table in CI, and release 1.1's own LEF once both are written.
grade-lef-pins: grade-placed-lef
	tclsh scripts/lef_pins.tcl $(GRADE_PLACED_LEF_DIR)/$(DESIGN).lef $(GRADE_PINS)

grade-lef-pins-case: grade-placed-lef
	sed -f tests/cases/lef_pins_moved.sed $(GRADE_PLACED_LEF_DIR)/$(DESIGN).lef > $(GRADE_PLACED_LEF_DIR)/moved.lef
	tclsh scripts/lef_pins.tcl $(GRADE_PLACED_LEF_DIR)/moved.lef $(GRADE_PINS) > $(GRADE_PLACED_LEF_DIR)/moved.log; \
	    if [ $$? -eq 0 ]; then echo "FAIL lef_pins_moved: the comparison passed"; exit 1; fi
	grep -q "^FAIL lef_pins: .* differ" $(GRADE_PLACED_LEF_DIR)/moved.log
	echo "PASS lef_pins_moved: the comparison failed"

grade-early-signoff: grade-place
	$(GRADE_MAKE) early-signoff

grade-function-signoff: eco-source
	signoff run $(GRADE_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-135-ci

# The grade's flow through global placement, its floorplan check, the
# early sign-off, the equivalence of the placed netlist and the pins, then
# release 1.3's spares on the grade's floorplan, placed globally for its
# early sign-off and then in detail for the spare check
ci-grade:
	$(MAKE) grade-place
	$(GRADE_MAKE) floorplan-check
	$(GRADE_MAKE) equivalence-placed
	status=0; \
	    $(MAKE) grade-early-signoff || status=1; \
	    $(MAKE) grade-lef-pins || status=1; \
	    $(MAKE) grade-lef-pins-case || status=1; \
	    $(MAKE) spare-early-signoff || status=1; \
	    $(MAKE) ci-spare || status=1; \
	    exit $$status

grade-views: grade-layout
	$(GRADE_MAKE) views

grade-checks: grade-layout
	$(GRADE_MAKE) checks

.PHONY: grade-cts-clock
grade-cts-clock:
	$(GRADE_MAKE) cts-clock-report

.PHONY: grade-check-cases
grade-check-cases: grade-layout
	$(GRADE_MAKE) -k clock-report-capture-case worst-paths-named-case placed-spef-case

grade-handoff: grade-layout
	$(GRADE_MAKE) handoff

# The grade's layout, the pins against release 1.1, its own sign-off and
# hand-off set, and then the project's checks on its layout, every one run
# even where another fails. The hand-off set is written whatever the
# verdict, which its manifest records, and the target fails at the end if
# sign-off or a check failed. Release 1.1 is built first, since the frozen
# check reads its DEF.
grade-signoff: $(if $(LAYOUTS_BUILT),,eco-layout grade-pins grade-layout)
	$(GRADE_MAKE) views
	test -f $(RELEASE_1_1_LEF) || { $(MAKE) --no-print-directory eco-views && mkdir -p $(GRADE_DIR) \
	    && cp build/views-eco/$(DESIGN).lef $(RELEASE_1_1_LEF); }
	tclsh scripts/lef_pins.tcl build/views-135/$(DESIGN).lef $(GRADE_PINS)
	tclsh scripts/pin_placement.tcl $(RELEASE_1_1_DEF) $(GRADE_DIR)/release_1_1_pins.txt
	tclsh scripts/lef_pins.tcl $(RELEASE_1_1_LEF) $(GRADE_DIR)/release_1_1_pins.txt
	{ signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff-135-run.log.status; } 2>&1 \
	    | tee build/signoff-135-run.log
	status=$$(cat build/signoff-135-run.log.status); \
	    $(GRADE_MAKE) handoff || status=1; \
	    $(GRADE_MAKE) -k checks floorplan-check cts-clock-report clock-report-capture-case \
	        worst-paths-named-case placed-spef-case || status=1; \
	    exit $$status

# The grade's picture in doc/, drawn from its final DEF
grade-picture: grade-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath build/flow-$(GRADE_NAME))/results/ihp-sg13g2/$(DESIGN)/base/6_final.def \
	    LAYOUT_PNG=$(abspath doc/layout_135.png) LAYOUT_WIDTH=760 \
	    openroad -no_init -threads 4 -exit scripts/layout_picture.tcl > build/picture-135.log 2>&1

grade-drc-extra: grade-layout
	mkdir -p $(DRC_EXTRA_DIR)-135
	sed 's/^extra_rules = false$$/extra_rules = true/' $(GRADE_CONFIG) > $(DRC_EXTRA_DIR)-135/$(GRADE_NAME).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-135/$(GRADE_NAME).toml
	signoff run $(DRC_EXTRA_DIR)-135/$(GRADE_NAME).toml --only drc -j 4 --out $(DRC_EXTRA_DIR)-135/out

# ----------------------------------------------------------------------
# Release 1.3: the 135 MHz grade with spare cells
# ----------------------------------------------------------------------

# A flow variant of the grade's layout: the grade's netlist, floorplan,
# macro places and power grid as its floorplan stage left them, its pin
# table and clock steps, with spare-cell clusters added after the first
# global placement. The grade's own variant, release 1.2, is not touched.
SPARE_NAME     := $(DESIGN)_135-spare
SPARE_CONFIG   := signoff/$(DESIGN)_135_spare.toml
SPARE_DIR      := build/spare
GRADE_RESULTS  := $(abspath build/flow-$(GRADE_NAME))/results/ihp-sg13g2/$(DESIGN)/base
SPARE_RESULTS  := $(abspath build/flow-$(GRADE_NAME))/results/ihp-sg13g2/$(DESIGN)/spare
SPARE_SETTINGS := $(GRADE_SETTINGS) FLOW_VARIANT=spare BITPLANE_SPARES=1 FLOORPLAN_FROM=$(GRADE_RESULTS) \
                  EQUIVALENCE_PLACED_DIR=$(SPARE_DIR)/eq-placed EARLY_OUT=build/signoff-early-spare \
                  VIEW_DIR=build/views-spare CHECK_DIR=build/checks-spare VIEW_CHECK_DIR=build/view-check-spare \
                  EXCEPTION_DIR=build/exceptions-spare HANDOFF_DIR=build/handoff-spare \
                  SIGNOFF_CONFIG=$(SPARE_CONFIG) SIGNOFF_REPORT=build/signoff/$(SPARE_NAME)/report.json \
                  SIGNOFF_LOG=build/signoff-spare-run.log
SPARE_MAKE      = $(MAKE) --no-print-directory -j 1 $(SPARE_SETTINGS)

.PHONY: spare-floorplan spare-place spare-layout spare-views spare-checks spare-check spare-check-case \
        spare-handoff spare-signoff spare-picture spare-drc-extra chain-check-case ci-spare spare-early-signoff

# The grade's floorplan stage alone, which the variant copies
spare-floorplan: grade-synth
	$(GRADE_MAKE) floorplan

spare-place: spare-floorplan
	$(SPARE_MAKE) ci-flow

spare-layout: spare-floorplan
	$(SPARE_MAKE) finish

spare-views: spare-layout
	$(SPARE_MAKE) views

spare-checks: spare-layout
	$(SPARE_MAKE) checks spare-check

# The spares on the routed layout: the reach of every register, the spare
# area, the count by type against the list written at insertion, the loads
# of each tie, and no spare in a halo or channel mouth. It also writes the
# spare list of the hand-off set.
SPARE_CHECKED     ?= 6_final.odb
SPARE_CHECKED_DIR ?= $(SPARE_RESULTS)
SPARE_CHECK        = SPARE_DATABASE=$(SPARE_CHECKED_DIR)/$(SPARE_CHECKED) SPARE_INSERTED=$(SPARE_RESULTS)/spares.txt \
                     SPARE_USED=$(SPARE_USED) $(LAYOUT_RUN) scripts/spare_check.tcl

spare-check:
	mkdir -p $(CHECK_DIR)
	SPARE_REPORT=$(CHECK_DIR)/spare_check.txt SPARE_LIST=$(CHECK_DIR)/spare_list.txt $(SPARE_CHECK) \
	    > $(CHECK_DIR)/spare_check.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_DIR)/spare_check.log; exit $$status

# The kept bad input takes one cluster out of the north band, and the check
# must fail on the reach.
spare-check-case:
	mkdir -p $(CHECK_DIR)/spare_check_north_band
	SPARE_REPORT=$(CHECK_DIR)/spare_check_north_band/spare_check.txt \
	    SPARE_LIST=$(CHECK_DIR)/spare_check_north_band/spare_list.txt \
	    SPARE_CASE=tests/cases/spare_check_north_band.txt $(SPARE_CHECK) > $(CHECK_DIR)/spare_check_north_band.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL spare_check_north_band: the check passed"; exit 1; fi
	grep -q "^FAIL reach" $(CHECK_DIR)/spare_check_north_band.log \
	    || { echo "FAIL spare_check_north_band: the check failed without its reach message"; exit 1; }
	echo "PASS spare_check_north_band: the check failed"

# A used-spare list naming two spares that the layout leaves tied must fail
# the used item.
.PHONY: spare-check-used-case
spare-check-used-case: override SPARE_USED = tests/cases/spare_check_tied_used.txt
spare-check-used-case:
	mkdir -p $(CHECK_DIR)/spare_check_tied_used
	SPARE_REPORT=$(CHECK_DIR)/spare_check_tied_used/spare_check.txt \
	    SPARE_LIST=$(CHECK_DIR)/spare_check_tied_used/spare_list.txt \
	    $(SPARE_CHECK) > $(CHECK_DIR)/spare_check_tied_used.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL spare_check_tied_used: the check passed"; exit 1; fi
	grep -q "^FAIL used: spare_090_flop is listed as used" $(CHECK_DIR)/spare_check_tied_used.log \
	    || { echo "FAIL spare_check_tied_used: the check failed without its used message"; exit 1; }
	echo "PASS spare_check_tied_used: the check failed"

# The gated check of release 1.5 must fail its clock item on a spare flop
# moved behind a functional gate and on one moved to the fclk mux.
.PHONY: spare-check-gate-case
spare-check-gate-case:
	mkdir -p $(CHECK_DIR)/spare_check_functional_gate
	SPARE_REPORT=$(CHECK_DIR)/spare_check_functional_gate/spare_check.txt \
	    SPARE_LIST=$(CHECK_DIR)/spare_check_functional_gate/spare_list.txt \
	    SPARE_CASE=tests/cases/spare_check_functional_gate.txt $(SPARE_CHECK) \
	    > $(CHECK_DIR)/spare_check_functional_gate.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL spare_check_functional_gate: the check passed"; exit 1; fi
	grep -q "^FAIL clock: spare_090_flop is behind the functional gate" $(CHECK_DIR)/spare_check_functional_gate.log \
	    || { echo "FAIL spare_check_functional_gate: no message for the flop behind a functional gate"; exit 1; }
	grep -q "^FAIL clock: spare_012_flop is behind no spare gate" $(CHECK_DIR)/spare_check_functional_gate.log \
	    || { echo "FAIL spare_check_functional_gate: no message for the flop behind no gate"; exit 1; }
	echo "PASS spare_check_functional_gate: the check failed"

# CI inserts the spares on the grade's placed design and runs the spare
# check and its case after detailed placement.
ci-spare: spare-floorplan
	$(SPARE_MAKE) place
	$(SPARE_MAKE) SPARE_CHECKED=3_place.odb CHECK_DIR=$(SPARE_DIR)/placed-check spare-check spare-check-case

spare-handoff: spare-layout
	$(SPARE_MAKE) spare-check handoff

spare-early-signoff: spare-place
	$(SPARE_MAKE) early-signoff

# Release 1.3's layout, its pins against release 1.1, its own sign-off and
# hand-off set with the spare list, and then the project's checks on its
# layout, every one run even where another fails. As for the grade, the
# hand-off set is written whatever the verdict, and the target fails at the
# end if sign-off or a check failed.
spare-signoff: $(if $(LAYOUTS_BUILT),,eco-layout grade-pins spare-layout)
	$(SPARE_MAKE) views
	test -f $(RELEASE_1_1_LEF) || { $(MAKE) --no-print-directory eco-views && mkdir -p $(GRADE_DIR) \
	    && cp build/views-eco/$(DESIGN).lef $(RELEASE_1_1_LEF); }
	mkdir -p $(SPARE_DIR)
	tclsh scripts/lef_pins.tcl build/views-spare/$(DESIGN).lef $(GRADE_PINS)
	tclsh scripts/pin_placement.tcl $(RELEASE_1_1_DEF) $(SPARE_DIR)/release_1_1_pins.txt
	tclsh scripts/lef_pins.tcl $(RELEASE_1_1_LEF) $(SPARE_DIR)/release_1_1_pins.txt
	{ signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff-spare-run.log.status; } 2>&1 \
	    | tee build/signoff-spare-run.log
	status=$$(cat build/signoff-spare-run.log.status); \
	    $(SPARE_MAKE) spare-check handoff || status=1; \
	    $(SPARE_MAKE) -k checks floorplan-check cts-clock-report clock-report-capture-case \
	        worst-paths-named-case placed-spef-case spare-check-case spare-check-used-case chain-check-case \
	        chain-check-spare-case floorplan-check-spare-case || status=1; \
	    exit $$status

# Release 1.3's picture in doc/, with the spare clusters marked
spare-picture: spare-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARE_RESULTS)/6_final.def LAYOUT_PNG=$(abspath doc/layout_135_spare.png) \
	    LAYOUT_WIDTH=760 LAYOUT_MARK=spare_ openroad -no_init -threads 4 -exit scripts/layout_picture.tcl \
	    > build/picture-spare.log 2>&1

spare-drc-extra: spare-layout
	mkdir -p $(DRC_EXTRA_DIR)-spare
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SPARE_CONFIG) > $(DRC_EXTRA_DIR)-spare/$(DESIGN)_135_spare.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-spare/$(DESIGN)_135_spare.toml
	signoff run $(DRC_EXTRA_DIR)-spare/$(DESIGN)_135_spare.toml --only drc -j 4 --out $(DRC_EXTRA_DIR)-spare/out

# ----------------------------------------------------------------------
# Release 1.4: single-pass mode as a metal-only change on release 1.3
# ----------------------------------------------------------------------

# The grade's source (release 1.1's patched copy) with the single-pass patch
# of the RTL and the patch of the model and testbench on top
METAL_NAME          := $(DESIGN)_135-metal
METAL_CONFIG        := signoff/$(DESIGN)_135_metal.toml
METAL_DIR           := build/metal
METAL_SOURCE        := $(METAL_DIR)/source
METAL_PATCHES       := eco/single_pass.patch eco/single_pass_bench.patch
METAL_RTL_FILES      = $(addprefix $(METAL_SOURCE)/,$(DESIGN_RTL_FILES))
METAL_SYNTH_DIR     := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN).v

.PHONY: metal-source metal-bench metal-synth metal-function-signoff

metal-source: $(METAL_SOURCE)/patched

$(METAL_DIR)/source.sha: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) tb/files.f scripts/run_bench.sh $(ECO_PATCH) $(METAL_PATCHES),)

$(METAL_SOURCE)/patched: $(METAL_DIR)/source.sha
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)/scripts
	cp -r rtl tb $(METAL_SOURCE)/
	cp scripts/run_bench.sh $(METAL_SOURCE)/scripts/
	for patch in $(ECO_PATCH) $(METAL_PATCHES); do \
	    patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch >> $(METAL_DIR)/patch.log \
	        || { cat $(METAL_DIR)/patch.log; exit 1; }; \
	done
	cat $(METAL_DIR)/patch.log
	touch $@

# The patched bench builds and runs inside the patched copy.
metal-bench: metal-source
	$(METAL_SOURCE)/scripts/run_bench.sh

# The patched RTL with the grade's settings; equivalence compares the
# metal-only change with this netlist.
metal-synth: metal-source
	$(GRADE_MAKE) SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" synth

metal-function-signoff: metal-source
	signoff run $(METAL_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-metal-function

# Release 1.4 is a metal-only change on a routed database, so CI holds its
# constraints to its limits on its synthesized netlist.
.PHONY: metal-early-signoff
metal-early-signoff: metal-synth
	signoff run $(METAL_CONFIG) --early $(METAL_SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff-early-metal

# The metal-only change runs on release 1.3's routed database in a flow
# variant of its own, and writes the filled database of that variant. The
# flow's final report and GDS merge then run on it as on the other layouts.
METAL_RESULTS := $(abspath build/flow-$(GRADE_NAME))/results/ihp-sg13g2/$(DESIGN)/metal
METAL_SCRIPT  := flow/eco_single_pass.tcl
METAL_MAKE     = $(MAKE) --no-print-directory -j 1 $(METAL_SETTINGS)

.PHONY: metal-layout metal-eco

$(STAMP_DIR)/metal-eco.sha: FORCE
	$(call content_stamp,$@,$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/scan_chains.txt $(METAL_SCRIPT) \
	    flow/config.mk $(FLOW_SDC) $(CONSTRAINTS),$(LAYOUT_VERSION) $(NUM_CORES))

$(METAL_RESULTS)/6_final.def: $(STAMP_DIR)/metal-eco.sha
	rm -rf $(METAL_RESULTS)
	mkdir -p $(METAL_RESULTS)
	$(ORFS) RUN_SCRIPT=$(abspath $(METAL_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_single_pass run
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) do-6_report

$(STAMP_DIR)/metal-gds.sha: FORCE
	$(call content_stamp,$@,$(METAL_RESULTS)/6_final.def,)

$(METAL_RESULTS)/6_final.gds: $(STAMP_DIR)/metal-gds.sha
	$(ORFS) do-gds

metal-eco:
	$(MAKE) --no-print-directory $(METAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(METAL_RESULTS)/6_final.gds

# Release 1.3 is finished first, since the change starts from it.
metal-layout: $(if $(LAYOUTS_BUILT),,spare-layout)
	$(METAL_MAKE) metal-eco

# ----------------------------------------------------------------------
# Release 1.4 own checks
# ----------------------------------------------------------------------

METAL_USED := $(METAL_RESULTS)/spares_used.txt
PYTHON_EXE ?= python3

# Masks that release 1.4 changes against release 1.3, layer by layer. A
# change outside Metal1 to Metal5 and Via1 to Via4 fails.
MASK_BEFORE ?= $(SPARE_RESULTS)/6_final.gds
MASK_AFTER  ?= $(METAL_RESULTS)/6_final.gds

.PHONY: mask-list mask-list-case metal-own-checks

mask-list:
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/mask_list.py $(MASK_BEFORE) $(MASK_AFTER) $(CHECK_DIR)/mask_list.txt \
	    > $(CHECK_DIR)/mask_list.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_DIR)/mask_list.log; exit $$status

# A box on Activ and a moved cell must fail on Activ; a box on Metal2 must
# pass and name Metal2.
mask-list-case:
	mkdir -p $(CHECK_DIR)
	for name in mask_list_activ_box mask_list_moved_cell; do \
	    $(PYTHON_EXE) scripts/mask_list.py $(MASK_BEFORE) $(MASK_AFTER) $(CHECK_DIR)/$$name.txt tests/cases/$$name.txt \
	        > $(CHECK_DIR)/$$name.log 2>&1 && { echo "FAIL $$name: the mask list passed"; exit 1; }; \
	    grep -q "^FAIL mask_list: Activ.drawing (1/0) differs" $(CHECK_DIR)/$$name.log \
	        || { echo "FAIL $$name: the mask list failed without naming Activ"; exit 1; }; \
	    echo "PASS $$name: the mask list failed on Activ"; \
	done
	$(PYTHON_EXE) scripts/mask_list.py $(MASK_BEFORE) $(MASK_AFTER) $(CHECK_DIR)/mask_list_metal2_box.txt \
	    tests/cases/mask_list_metal2_box.txt > $(CHECK_DIR)/mask_list_metal2_box.log 2>&1 \
	    || { echo "FAIL mask_list_metal2_box: the mask list failed"; exit 1; }
	grep -q "^PASS mask_list: .*Metal2.drawing" $(CHECK_DIR)/mask_list_metal2_box.log \
	    || { echo "FAIL mask_list_metal2_box: Metal2 is not named as changed"; exit 1; }
	echo "PASS mask_list_metal2_box: the mask list passed and named Metal2"

# The spare check with the used list, the floorplan check on the final
# database, the chain check and scan shift simulation with the stitched
# flop, the mask list against release 1.3, and their bad inputs
METAL_OWN_CHECKS := spare-check spare-check-case spare-check-used-case floorplan-check floorplan-check-case \
                    floorplan-check-spare-case scan-shift chain-check-case chain-check-spare-case mask-list mask-list-case

metal-own-checks:
	$(METAL_MAKE) -k $(METAL_OWN_CHECKS)

# ----------------------------------------------------------------------
# Release 1.4 views, checks, sign-off and hand-off
# ----------------------------------------------------------------------

# The worst paths add the new logic's registers as named sets: the
# SINGLE_PASS register, the sequencer's pass decision from entry_end and
# SEQUENCE_ENABLE through its hold input.
METAL_PATHS    := {single_pass register} -from spare_*_flop {single_pass next state} -to spare_*_flop \
                  {pass decision from entry_end} -from u_sequencer.entry_end* \
                  {SEQUENCE_ENABLE hold input} -to u_register_file.sequence_enable*
METAL_SETTINGS  = $(GRADE_SETTINGS) FLOW_VARIANT=metal BITPLANE_SPARES=1 VIEW_LAYOUT=$(if $(LAYOUTS_BUILT),,metal-eco) \
                  VIEW_DIR=build/views-metal CHECK_DIR=build/checks-metal VIEW_CHECK_DIR=build/view-check-metal \
                  EXCEPTION_DIR=build/exceptions-metal HANDOFF_DIR=build/handoff-metal \
                  SIGNOFF_CONFIG=$(METAL_CONFIG) SIGNOFF_REPORT=build/signoff/$(METAL_NAME)/report.json \
                  SIGNOFF_LOG=build/signoff-metal-run.log SPARE_CHECKED_DIR=$(METAL_RESULTS) SPARE_USED=$(METAL_USED) \
                  FLOORPLAN_DATABASE=$(METAL_RESULTS)/6_final.odb BITPLANE_MASK_LIST=build/checks-metal/mask_list.txt \
                  PATHS_NAMED='$(METAL_PATHS)'

.PHONY: metal-views metal-checks metal-handoff metal-signoff metal-drc-extra

metal-views: metal-layout
	$(METAL_MAKE) views

metal-checks: metal-layout
	$(METAL_MAKE) -k checks $(METAL_OWN_CHECKS)

metal-handoff: metal-layout
	$(METAL_MAKE) spare-check mask-list handoff

# The patched synthesis, the change on release 1.3's layout, its views,
# its own sign-off and hand-off set with the spare list and the mask list,
# then the project's checks on its layout, every one run even where another
# fails. The tree is release 1.3's, so its report after the tree stands.
metal-signoff: $(if $(LAYOUTS_BUILT),,metal-synth metal-layout)
	$(METAL_MAKE) views
	{ signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff-metal-run.log.status; } 2>&1 \
	    | tee build/signoff-metal-run.log
	status=$$(cat build/signoff-metal-run.log.status); \
	    $(METAL_MAKE) spare-check mask-list handoff || status=1; \
	    $(METAL_MAKE) -k checks netlist-cases exception-report-case hold-report-case $(METAL_OWN_CHECKS) \
	        clock-report-capture-case worst-paths-named-case \
	        || status=1; \
	    exit $$status

metal-drc-extra: metal-layout
	mkdir -p $(DRC_EXTRA_DIR)-metal
	sed 's/^extra_rules = false$$/extra_rules = true/' $(METAL_CONFIG) > $(DRC_EXTRA_DIR)-metal/$(DESIGN)_135_metal.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-metal/$(DESIGN)_135_metal.toml
	signoff run $(DRC_EXTRA_DIR)-metal/$(DESIGN)_135_metal.toml --only drc -j 4 --out $(DRC_EXTRA_DIR)-metal/out

.PHONY: metal-picture

# Release 1.4's picture in doc/, with the spare clusters, the used spares
# and the nets routed again marked
metal-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL_RESULTS)/6_final.def LAYOUT_PNG=$(abspath doc/layout_135_metal.png) \
	    LAYOUT_WIDTH=760 LAYOUT_MARK=spare_ LAYOUT_USED=$(METAL_USED) LAYOUT_NETS=$(METAL_RESULTS)/nets_rerouted.txt \
	    openroad -no_init -threads 4 -exit scripts/layout_picture.tcl > build/picture-metal.log 2>&1

# ----------------------------------------------------------------------
# Release 1.5: power recovery on the 135 MHz grade
# ----------------------------------------------------------------------

# The grade's source with the single-pass patches of release 1.4 and the
# power patch on top. The bench is release 1.4's, unchanged.
POWER_NAME          := $(DESIGN)_135-power
POWER_CONFIG        := signoff/$(DESIGN)_135_power.toml
POWER_DIR           := build/power
POWER_SOURCE        := $(POWER_DIR)/source
POWER_PATCH         := eco/power.patch
FRAME_PATCH         := eco/frame_buffer.patch
FRAME_BENCH_PATCH   := eco/frame_buffer_bench.patch
POWER_PATCHES       := $(ECO_PATCH) $(METAL_PATCHES) $(POWER_PATCH) $(FRAME_PATCH) $(FRAME_BENCH_PATCH)
POWER_GOLDEN        := $(POWER_DIR)/golden
POWER_RTL_FILES      = $(addprefix $(POWER_SOURCE)/,$(DESIGN_RTL_FILES))
POWER_SYNTH_DIR     := $(POWER_DIR)/synth
POWER_SYNTH_NETLIST := $(POWER_SYNTH_DIR)/$(DESIGN).v

.PHONY: power-source power-bench power-synth power-function-signoff

power-source: $(POWER_SOURCE)/patched

$(POWER_DIR)/source.sha: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) tb/files.f scripts/run_bench.sh $(POWER_PATCHES),)

$(POWER_SOURCE)/patched: $(POWER_DIR)/source.sha
	rm -rf $(POWER_SOURCE)
	mkdir -p $(POWER_SOURCE)/scripts
	cp -r rtl tb $(POWER_SOURCE)/
	cp scripts/run_bench.sh $(POWER_SOURCE)/scripts/
	rm -f $(POWER_DIR)/patch.log
	for patch in $(POWER_PATCHES); do \
	    patch -d $(POWER_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch >> $(POWER_DIR)/patch.log \
	        || { cat $(POWER_DIR)/patch.log; exit 1; }; \
	done
	cat $(POWER_DIR)/patch.log
	touch $@

# Release 1.4's RTL with the frame buffer mend, the golden of the enable proof
.PHONY: power-golden

power-golden: $(POWER_GOLDEN)/patched

$(POWER_DIR)/golden.sha: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) tb/files.f scripts/run_bench.sh $(ECO_PATCH) \
	    $(METAL_PATCHES) $(FRAME_PATCH),)

$(POWER_GOLDEN)/patched: $(POWER_DIR)/golden.sha
	rm -rf $(POWER_GOLDEN)
	mkdir -p $(POWER_GOLDEN)/scripts
	cp -r rtl tb $(POWER_GOLDEN)/
	cp scripts/run_bench.sh $(POWER_GOLDEN)/scripts/
	rm -f $(POWER_DIR)/golden.log
	for patch in $(ECO_PATCH) $(METAL_PATCHES) $(FRAME_PATCH); do \
	    patch -d $(POWER_GOLDEN) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch >> $(POWER_DIR)/golden.log \
	        || { cat $(POWER_DIR)/golden.log; exit 1; }; \
	done
	touch $@

power-bench: power-source
	$(POWER_SOURCE)/scripts/run_bench.sh

# The stall across a frame's end at the narrowest tile
.PHONY: power-bench-frame-w64 power-bench-frame-case power-frame-checks

power-bench-frame-w64: $(if $(LAYOUTS_BUILT),,power-source)
	TILE_WIDTH=64 $(POWER_SOURCE)/scripts/run_bench.sh frame_stall "frame_stall +seed=2"

# The kept bad input of frame_stall is release 1.5 without the frame buffer
# mend, with the mend's bench. It must fail on the newest complete buffer
# being the one written.
FRAME_CASE_DIR    := $(POWER_DIR)/frame-case
FRAME_CASE_SOURCE := $(FRAME_CASE_DIR)/source
FRAME_CASE_LOG    := $(FRAME_CASE_SOURCE)/build/tb/verilator/frame_stall.log

$(FRAME_CASE_DIR)/source.sha: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) tb/files.f scripts/run_bench.sh $(ECO_PATCH) \
	    $(METAL_PATCHES) $(POWER_PATCH) $(FRAME_BENCH_PATCH),)

$(FRAME_CASE_SOURCE)/patched: $(FRAME_CASE_DIR)/source.sha
	rm -rf $(FRAME_CASE_SOURCE)
	mkdir -p $(FRAME_CASE_SOURCE)/scripts
	cp -r rtl tb $(FRAME_CASE_SOURCE)/
	cp scripts/run_bench.sh $(FRAME_CASE_SOURCE)/scripts/
	for patch in $(ECO_PATCH) $(METAL_PATCHES) $(POWER_PATCH) $(FRAME_BENCH_PATCH); do \
	    patch -d $(FRAME_CASE_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch > /dev/null || exit 1; \
	done
	touch $@

power-bench-frame-case: $(FRAME_CASE_SOURCE)/patched
	$(FRAME_CASE_SOURCE)/scripts/run_bench.sh frame_stall > $(FRAME_CASE_DIR)/frame_stall.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL frame_stall_unmended: frame_stall passed"; exit 1; fi
	grep -q "^BENCH FAIL" $(FRAME_CASE_LOG) \
	    || { echo "FAIL frame_stall_unmended: frame_stall gave no verdict"; exit 1; }
	grep -Eq "newest_not_written: newest complete buffer|frame_status_newest_written: FRAME_STATUS" $(FRAME_CASE_LOG) \
	    || { echo "FAIL frame_stall_unmended: frame_stall failed without the frame buffer checks"; exit 1; }
	echo "PASS frame_stall_unmended: frame_stall failed on the newest complete buffer being written"

# Sign-off's mutant 95 of release 1.5, which its bench runs do not tell
# apart at the ports, stops the testbench on the sequencer's own check.
MUTANT_CASE_DIR    := $(POWER_DIR)/mutant-95
MUTANT_CASE_SOURCE := $(MUTANT_CASE_DIR)/source
MUTANT_CASE_PATCH  := tests/cases/sent_block_output_inverted.patch
MUTANT_CASE_LOG    := $(MUTANT_CASE_SOURCE)/build/tb/verilator/scheduler.log

.PHONY: power-bench-mutant-case

$(MUTANT_CASE_DIR)/source.sha: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv) tb/files.f scripts/run_bench.sh $(POWER_PATCHES) \
	    $(MUTANT_CASE_PATCH),)

$(MUTANT_CASE_SOURCE)/patched: $(MUTANT_CASE_DIR)/source.sha
	rm -rf $(MUTANT_CASE_SOURCE)
	mkdir -p $(MUTANT_CASE_SOURCE)/scripts
	cp -r rtl tb $(MUTANT_CASE_SOURCE)/
	cp scripts/run_bench.sh $(MUTANT_CASE_SOURCE)/scripts/
	for patch in $(POWER_PATCHES) $(MUTANT_CASE_PATCH); do \
	    patch -d $(MUTANT_CASE_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch > /dev/null || exit 1; \
	done
	touch $@

power-bench-mutant-case: $(MUTANT_CASE_SOURCE)/patched
	$(MUTANT_CASE_SOURCE)/scripts/run_bench.sh scheduler > $(MUTANT_CASE_DIR)/scheduler.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL sent_block_output_inverted: scheduler passed"; exit 1; fi
	line=$$(grep -n "row_sent && sent_offset == '0 |-> block_busy\[sent_block\]" $(MUTANT_CASE_SOURCE)/rtl/sequencer.sv \
	    | cut -d: -f1); \
	    test -n "$$line" || { echo "FAIL sent_block_output_inverted: no row check in the sequencer"; exit 1; }; \
	    grep -q "sequencer.sv:$$((line - 1)): Assertion failed" $(MUTANT_CASE_LOG) \
	    || { echo "FAIL sent_block_output_inverted: scheduler failed without the row check"; exit 1; }
	echo "PASS sent_block_output_inverted: scheduler stopped on the sequencer's row check"

# All three run in make signoff beside the levels, since each builds a
# bench of its own (about 13 minutes).
power-frame-checks:
	status=0; \
	    $(MAKE) --no-print-directory power-bench-frame-w64 || status=1; \
	    $(MAKE) --no-print-directory power-bench-frame-case || status=1; \
	    $(MAKE) --no-print-directory power-bench-mutant-case || status=1; \
	    exit $$status

power-synth: power-source
	$(GRADE_MAKE) SYNTH_DIR=$(POWER_SYNTH_DIR) RTL_FILES="$(POWER_RTL_FILES)" synth

power-proof power-proof-case power-proof-mutants power-proof-sent-block: power-golden power-source

power-function-signoff: power-source
	signoff run $(POWER_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-power-function

# Release 1.5 is laid out again from its own netlist on the grade's outline,
# macro places and grid, with release 1.3's spare clusters behind spare
# clock gates, and power recovery after the last setup repair before
# routing. Its floorplan stage runs from its own netlist, since the
# floorplan takes the scan swap of that netlist.
POWER_RESULTS  := $(abspath build/flow-$(GRADE_NAME))/results/ihp-sg13g2/$(DESIGN)/power
POWER_FLOOR    := 0.20

# The steps after the capture delays (power recovery, hold repair and
# legalization) took up to 0.056 ns from a bank read before routing, so
# the capture groups are delayed until the read keeps 0.07 ns at the tree,
# not the grade's 0.02 ns. The ECO stage brings each group to the kept
# read slack on extracted parasitics, either way.
POWER_CTS_READ_SLACK := 0.07

# Detailed placement and the legalization after the tree moved the farthest
# register of release 1.5 by 5.2 um after the insertion (94.9 to 100.1 um),
# more than the 5 um that release 1.3 keeps. A reach of 92 um took 227
# clusters (7.3% of the cell area), so registers beyond 90 um are pulled
# toward their nearest cluster instead.
POWER_SPARE_PULL := 90
POWER_PATHS    := {FIFO entries} -to u_pixel_fifo.entries* {sequencer block timers} -to u_sequencer.block_timer* \
                  {bank write data} -to u_bank_arbiter.bank_write_data*
POWER_SETTINGS  = $(GRADE_SETTINGS) FLOW_VARIANT=power BITPLANE_SPARES=1 BITPLANE_SPARE_GATES=1 \
                  BITPLANE_SPARE_PULL=$(POWER_SPARE_PULL) \
                  BITPLANE_POWER_FLOOR=$(POWER_FLOOR) BITPLANE_LCLK_MOST=0.15 SPARE_GATED=1 \
                  BITPLANE_CTS_READ_SLACK=$(POWER_CTS_READ_SLACK) \
                  SYNTH_DIR=$(POWER_SYNTH_DIR) RTL_FILES="$(POWER_RTL_FILES)" \
                  EQUIVALENCE_PLACED_DIR=$(POWER_DIR)/eq-placed EARLY_OUT=build/signoff-early-power \
                  VIEW_DIR=build/views-power CHECK_DIR=build/checks-power VIEW_CHECK_DIR=build/view-check-power \
                  EXCEPTION_DIR=build/exceptions-power HANDOFF_DIR=build/handoff-power \
                  SIGNOFF_CONFIG=$(POWER_CONFIG) SIGNOFF_REPORT=build/signoff/$(POWER_NAME)/report.json \
                  SIGNOFF_LOG=build/signoff-power-run.log SPARE_RESULTS=$(POWER_RESULTS) \
                  PATHS_NAMED='$(POWER_PATHS)'
POWER_MAKE      = $(MAKE) --no-print-directory -j 1 $(POWER_SETTINGS)

.PHONY: power-place power-layout power-views power-checks power-handoff power-signoff power-picture \
        power-drc-extra power-early-signoff power-report power-report-case

power-place: power-synth
	$(POWER_MAKE) ci-flow

power-layout: power-synth
	$(POWER_MAKE) finish

power-early-signoff: power-place
	$(POWER_MAKE) early-signoff

# The placed check leaves out a spare flop whose clock comes from a spare
# gate tied low. Its kept bad input holds a functional gate off the same
# way, and the check must count that gate's 192 flops as unclocked.
.PHONY: check-placed-gated-case
check-placed-gated-case:
	mkdir -p $(POWER_DIR)
	BITPLANE_GRADE=135 SPARE_GATED=1 CHECK_MODE=func CHECK_SDC=tests/cases/check_placed_gated_functional.sdc \
	    CHECK_DATABASE=$(POWER_RESULTS)/3_3_place_gp.odb CHECK_DEF=$(POWER_DIR)/check_placed_case.def \
	    CHECK_LIBERTY="$(CHECK_LIBERTY)" $(LAYOUT_RUN) scripts/check_placed.tcl > $(POWER_DIR)/check_placed_case.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL check_placed_gated_functional: the check passed"; exit 1; fi
	grep -q "^FAIL: func: check_setup finds 192 unclocked register/latch pins" $(POWER_DIR)/check_placed_case.log \
	    || { echo "FAIL check_placed_gated_functional: no count of the gate's flops"; exit 1; }
	echo "PASS check_placed_gated_functional: the check failed"

power-views: power-layout
	$(POWER_MAKE) views

power-checks: $(if $(LAYOUTS_BUILT),,power-layout)
	$(POWER_MAKE) -k checks spare-check spare-check-gate-case floorplan-check

power-handoff: power-layout
	$(POWER_MAKE) spare-check handoff

# Where the power of a layout goes, by unit and by cause, summed from the
# tables of its sign-off run. The report judges nothing; the goal is
# sign-off's.
POWER_REPORT_LEVEL ?= $(POWER_NAME)
POWER_REPORT_DIR   ?= build/power-report/$(POWER_REPORT_LEVEL)

POWER_REPORT_LAYOUT ?= $(POWER_RESULTS)/6_final.v

# Release 1.5's spare flops see no clock, so the clock-pin energy measured on
# release 1.4's idle spare flops is given.
POWER_REPORT_FLAGS ?= --clock-pin-fj 21.52

power-report:
	mkdir -p $(POWER_REPORT_DIR)
	python3 scripts/power_breakdown.py --signoff build/signoff/$(POWER_REPORT_LEVEL) --layout $(POWER_REPORT_LAYOUT) \
	    $(POWER_REPORT_FLAGS) --out $(POWER_REPORT_DIR) > $(POWER_REPORT_DIR)/power_breakdown.log 2>&1; \
	    status=$$?; tail -n 3 $(POWER_REPORT_DIR)/power_breakdown.log; exit $$status

# A power table with a line that does not parse must stop the report.
power-report-case:
	mkdir -p $(POWER_REPORT_DIR)-unparsed
	python3 scripts/power_breakdown.py --signoff build/signoff/$(POWER_REPORT_LEVEL) --layout $(POWER_REPORT_LAYOUT) \
	    --instances tests/cases/power_breakdown_unparsed.tsv --out $(POWER_REPORT_DIR)-unparsed \
	    > $(POWER_REPORT_DIR)-unparsed.log 2>&1 && { echo "FAIL power_breakdown_unparsed: the report passed"; exit 1; }; \
	    grep -q "unparsed line" $(POWER_REPORT_DIR)-unparsed.log \
	    || { echo "FAIL power_breakdown_unparsed: the report failed without its message"; exit 1; }
	echo "PASS power_breakdown_unparsed: the report stopped"

# Release 1.5's layout, its pins against release 1.1, its own sign-off and
# hand-off set with the spare list, the power report, and then the
# project's checks on its layout, every one run even where another fails.
power-signoff: $(if $(LAYOUTS_BUILT),,eco-layout grade-pins power-layout)
	$(POWER_MAKE) views
	test -f $(RELEASE_1_1_LEF) || { $(MAKE) --no-print-directory eco-views && mkdir -p $(GRADE_DIR) \
	    && cp build/views-eco/$(DESIGN).lef $(RELEASE_1_1_LEF); }
	mkdir -p $(POWER_DIR)
	tclsh scripts/lef_pins.tcl build/views-power/$(DESIGN).lef $(GRADE_PINS)
	tclsh scripts/pin_placement.tcl $(RELEASE_1_1_DEF) $(POWER_DIR)/release_1_1_pins.txt
	tclsh scripts/lef_pins.tcl $(RELEASE_1_1_LEF) $(POWER_DIR)/release_1_1_pins.txt
	{ signoff run $(POWER_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff-power-run.log.status; } 2>&1 \
	    | tee build/signoff-power-run.log
	status=$$(cat build/signoff-power-run.log.status); \
	    $(POWER_MAKE) spare-check handoff || status=1; \
	    $(MAKE) --no-print-directory power-report power-report-case || status=1; \
	    $(POWER_MAKE) -k checks floorplan-check cts-clock-report clock-report-capture-case clock-report-gated-case \
	        cts-clock-report-branch-case worst-paths-named-case placed-spef-case spare-check-case spare-check-gate-case chain-check-case \
	        chain-check-spare-case floorplan-check-spare-case || status=1; \
	    exit $$status

# Release 1.5's picture in doc/, with the spare clusters and the clock
# gates marked
power-picture: power-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(POWER_RESULTS)/6_final.def LAYOUT_PNG=$(abspath doc/layout_135_power.png) \
	    LAYOUT_WIDTH=760 LAYOUT_MARK=spare_ LAYOUT_GATES=1 openroad -no_init -threads 4 -exit scripts/layout_picture.tcl \
	    > build/picture-power.log 2>&1

power-drc-extra: power-layout
	mkdir -p $(DRC_EXTRA_DIR)-power
	sed 's/^extra_rules = false$$/extra_rules = true/' $(POWER_CONFIG) > $(DRC_EXTRA_DIR)-power/$(DESIGN)_135_power.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)-power/$(DESIGN)_135_power.toml
	signoff run $(DRC_EXTRA_DIR)-power/$(DESIGN)_135_power.toml --only drc -j 4 --out $(DRC_EXTRA_DIR)-power/out
