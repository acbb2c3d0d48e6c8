# ----------------------------------------------------------------------
# equivalence.mk
# Equivalence of synthesized and placed netlists to RTL
# ----------------------------------------------------------------------

.PHONY: equivalence-synth equivalence-placed equivalence-changed-gate

EQCHECK_TOOL    := eqcheck
EQCHECK_THREADS := 8
EQCHECK_BUDGET  := 300

EQCHECK_LIBERTY := $(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)
EQCHECK_CLOCKS  := fclk lclk pclk rclk tclk

eqcheck_comma := ,
eqcheck_space := $(subst ,, )
eqcheck_list   = [$(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $1))]

# ----------------------------------------------------------------------
# Claims
# ----------------------------------------------------------------------

# Every clock is listed. With several clocks the pulse guard has to be
# off, so glitches and crossings are left to the crossing check.
EQCHECK_CLAIM_COMMON := "golden_x: free" \
                        "coarse_cells: true" \
                        "clock: $(call eqcheck_list,$(EQCHECK_CLOCKS))" \
                        "control_rule: off"

EQCHECK_CLAIM_SYNTH  := "mode: replace"

# scan_mode stays free, because it selects tclk and holds the resets
# inactive in both designs alike, and the proof holds for either value.
EQCHECK_CLAIM_PLACED := "mode: replace" \
                        "constants: {scan_en: 0}"

# A changed gate is not found from a free power-up state, where the search
# ends without an answer, so this job resets the design first. scan_mode
# is held low because it keeps the synchronized resets inactive.
EQCHECK_CLAIM_RESET  := "mode: reset" \
                        "reset: {rst_core_n: 0, rst_pix_n: 0, rst_reg_n: 0}" \
                        "reset_cycles: 8" \
                        "constants: {scan_mode: 0, scan_en: 0}"

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# $(1) folder, $(2) ports taken off the reference
define eqcheck_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBERTY)) \
	    -G TILE_WIDTH=$(TILE_WIDTH) $(addprefix --remove-port ,$(2)) \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
endef

# $(1) folder, $(2) name of the claim variable
define eqcheck_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" \
	    "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBERTY))" \
	    $(EQCHECK_CLAIM_COMMON) \
	    $($(2)) \
	    "hints: [in/stages]" \
	    "threads: $(EQCHECK_THREADS)" \
	    "budget_wall_s: $(EQCHECK_BUDGET)" \
	    "report_json: report.json" \
	    "log_file: detail.log" \
	    > $(1)/job.yaml
endef

# The checker refuses a path through a link and inputs beside the job,
# so it runs in the resolved folder with its inputs in in/.
# $(1) folder, $(2) the exit status that passes
define eqcheck_run
	status=0; \
	( cd $$(realpath $(1)) && exec $(EQCHECK_TOOL) --config job.yaml ) > $(1)/eqcheck.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis|Found difference for" $(1)/eqcheck.log || tail -5 $(1)/eqcheck.log; \
	echo "exit status $$status, $$(grep -o '"wall_s":[0-9.]*' $(1)/report.json 2>/dev/null | head -1)"; \
	test $$status -eq $(2)
endef

# ----------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------

EQCHECK_SYNTH_DIR := build/eq-synth

equivalence-synth: $(SYNTH_NETLIST)
	$(call eqcheck_reference,$(EQCHECK_SYNTH_DIR),)
	cp $(SYNTH_NETLIST) $(EQCHECK_SYNTH_DIR)/in/netlist.v
	$(call eqcheck_job,$(EQCHECK_SYNTH_DIR),EQCHECK_CLAIM_SYNTH)
	$(call eqcheck_run,$(EQCHECK_SYNTH_DIR),0)
	grep -q '"verdict":"EQUIVALENT"' $(EQCHECK_SYNTH_DIR)/report.json

# ----------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------

# The netlist of the first global placement, with the scan chains stitched.
# scan_out is taken off both designs, since the RTL ties it low.
# The Makefile names the folder EQUIVALENCE_PLACED_DIR.
EQUIVALENCE_PLACED_DIR  ?= build/eq-placed
EQCHECK_PLACED_DIR      := $(EQUIVALENCE_PLACED_DIR)
EQCHECK_PLACED_DATABASE := $(RESULTS)/3_3_place_gp.odb

equivalence-placed:
	@test -f $(EQCHECK_PLACED_DATABASE) || { echo "no $(EQCHECK_PLACED_DATABASE), run make ci-flow first"; exit 1; }
	$(call eqcheck_reference,$(EQCHECK_PLACED_DIR),scan_out)
	EQCHECK_DATABASE=$(EQCHECK_PLACED_DATABASE) EQCHECK_NETLIST=$(EQCHECK_PLACED_DIR)/in/netlist.v \
	    EQCHECK_REMOVED_PORTS=scan_out $(LAYOUT_RUN) tools/eqcheck_netlist.tcl \
	    > $(EQCHECK_PLACED_DIR)/netlist.log 2>&1 || { tail -20 $(EQCHECK_PLACED_DIR)/netlist.log; exit 1; }
	$(call eqcheck_job,$(EQCHECK_PLACED_DIR),EQCHECK_CLAIM_PLACED)
	$(call eqcheck_run,$(EQCHECK_PLACED_DIR),0)
	grep -q '"verdict":"EQUIVALENT"' $(EQCHECK_PLACED_DIR)/report.json

# ----------------------------------------------------------------------
# Changed gate
# ----------------------------------------------------------------------

EQCHECK_CHANGE_DIR    := build/eq-changed-gate
EQCHECK_CHANGE_SCRIPT := tests/cases/equivalence_changed_gate.sed

# Passes only when the check finds the difference, with exit status 1.
equivalence-changed-gate: $(SYNTH_NETLIST)
	$(call eqcheck_reference,$(EQCHECK_CHANGE_DIR),)
	sed -f $(EQCHECK_CHANGE_SCRIPT) $(SYNTH_NETLIST) > $(EQCHECK_CHANGE_DIR)/in/netlist.v
	! cmp -s $(SYNTH_NETLIST) $(EQCHECK_CHANGE_DIR)/in/netlist.v
	$(call eqcheck_job,$(EQCHECK_CHANGE_DIR),EQCHECK_CLAIM_RESET)
	$(call eqcheck_run,$(EQCHECK_CHANGE_DIR),1)
