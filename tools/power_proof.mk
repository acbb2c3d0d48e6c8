# ----------------------------------------------------------------------
# power_proof.mk
# Clock gate enable proof of release 1.5
# ----------------------------------------------------------------------

# Included after equivalence.mk, whose libraries, clock list and run step
# are reused. The Makefile sets the two trees, the file list and the folder.

.PHONY: power-proof power-proof-case

POWER_PROOF_GOLDEN  ?= build/power/base
POWER_PROOF_SOURCE  ?= build/power/source
POWER_PROOF_FILES   ?= $(DESIGN_RTL_FILES)
POWER_PROOF_DIR     ?= build/power/proof
POWER_PROOF_THREADS := 4
POWER_PROOF_BUDGET  := 300


# The macro-pin registers that release 1.5 lets hold in idle cycles differ
# from release 1.4 there, so no cycle-by-cycle proof covers them. The
# candidate is read with this define, under which the RTL ties the enables
# of those gates to 1'b1. Their gated form is left to the bench and its
# assertions against the always-loading copy.
POWER_PROOF_DEFINE := POWER_PROOF

# ----------------------------------------------------------------------
# Claim
# ----------------------------------------------------------------------

# The register names of both designs are the same, so the registers are
# paired by name and each next state is compared alone, which settles a
# good candidate in seconds and gives a bad one a trace. Each clock gate of
# either design stands for the enable of its flops. scan_en is held at 0,
# since a gate whose test enable is high loads where release 1.4 holds.
# scan_mode stays free: it selects tclk and holds the synchronized resets
# inactive alike in both designs, so the proof holds for either value.
POWER_PROOF_CLAIM := "golden_x: free" \
                     "fine_cells: both" \
                     "registers: paired" \
                     "clock_gates: as_enables" \
                     "clock: $(call eqcheck_list,$(EQCHECK_CLOCKS))" \
                     "control_rule: off" \
                     "constants: {scan_en: 0}"

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# The checker takes word-level cells in the golden only, so both trees are
# written as generic gates at the first bit-level stage of synthesis, with
# the registers kept under their RTL names. The reference of the golden
# gives the list of macro boxes.
# $(1) folder, $(2) golden tree, $(3) candidate tree
define power_proof_inputs
	rm -rf $(1)/in
	mkdir -p $(1)/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBERTY)) -G TILE_WIDTH=$(TILE_WIDTH) \
	    --findings $(1)/in/golden.findings -o $(1)/in/golden.v $(addprefix $(2)/,$(POWER_PROOF_FILES)) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(SYNTHESIS_TOOL) --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --threads $(POWER_PROOF_THREADS) \
	    --registers keep -G TILE_WIDTH=$(TILE_WIDTH) --dump blast=$(1)/in/golden.gates.v --stop-after blast \
	    $(addprefix $(2)/,$(POWER_PROOF_FILES)) > $(1)/golden.log 2>&1 || { tail -20 $(1)/golden.log; exit 1; }
	$(SYNTHESIS_TOOL) --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --threads $(POWER_PROOF_THREADS) \
	    --registers keep -G TILE_WIDTH=$(TILE_WIDTH) -D $(POWER_PROOF_DEFINE) \
	    --dump blast=$(1)/in/candidate.gates.v --stop-after blast \
	    $(addprefix $(3)/,$(POWER_PROOF_FILES)) > $(1)/candidate.log 2>&1 || { tail -20 $(1)/candidate.log; exit 1; }
endef

# $(1) folder
define power_proof_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.gates.v', 'in/golden.v.boxes']" \
	    "  - ['in/candidate.gates.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" \
	    "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBERTY))" \
	    $(POWER_PROOF_CLAIM) \
	    "threads: $(POWER_PROOF_THREADS)" \
	    "budget_wall_s: $(POWER_PROOF_BUDGET)" \
	    "report_json: report.json" \
	    "log_file: detail.log" \
	    > $(1)/job.yaml
endef

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

# Passes only on exit status 0 with the verdict EQUIVALENT.
power-proof:
	@test -d $(POWER_PROOF_SOURCE)/rtl || { echo "no $(POWER_PROOF_SOURCE)/rtl"; exit 1; }
	rm -rf $(POWER_PROOF_DIR)
	$(call power_proof_inputs,$(POWER_PROOF_DIR),$(POWER_PROOF_GOLDEN),$(POWER_PROOF_SOURCE))
	$(call power_proof_job,$(POWER_PROOF_DIR))
	$(call eqcheck_run,$(POWER_PROOF_DIR),0)
	grep -q '"verdict":"EQUIVALENT"' $(POWER_PROOF_DIR)/report.json

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each script is applied to every file of a copy of the candidate and must
# change at least one. A case passes only on exit status 1 with
# NOT-EQUIVALENT, since status 2 (no answer) shows no fault. The dropped
# term is the kept bad input of the proof; the other two take the form of
# the mutants that survived the testbench in the gated logic. The sent_block
# form ended INCONCLUSIVE, register by register (the differing register's
# data found, with the golden's gates unpaired) and from reset (the wall
# budget spent), so it stays out of CI as a listed miss.
# $(1) case name
define power_proof_case
	@test -d $(POWER_PROOF_SOURCE)/rtl || { echo "no $(POWER_PROOF_SOURCE)/rtl"; exit 1; }
	rm -rf $(POWER_PROOF_DIR)-$(1)
	changed=0; \
	for file in $(POWER_PROOF_FILES); do \
	    mkdir -p $(POWER_PROOF_DIR)-$(1)/source/$$(dirname $$file); \
	    sed -f tests/cases/power_proof_$(1).sed $(POWER_PROOF_SOURCE)/$$file > $(POWER_PROOF_DIR)-$(1)/source/$$file; \
	    cmp -s $(POWER_PROOF_SOURCE)/$$file $(POWER_PROOF_DIR)-$(1)/source/$$file || changed=1; \
	done; \
	test $$changed -eq 1 || { echo "FAIL power_proof_$(1): the script changed nothing"; exit 1; }
	$(call power_proof_inputs,$(POWER_PROOF_DIR)-$(1),$(POWER_PROOF_GOLDEN),$(POWER_PROOF_DIR)-$(1)/source)
	$(call power_proof_job,$(POWER_PROOF_DIR)-$(1))
	$(call eqcheck_run,$(POWER_PROOF_DIR)-$(1),1)
	grep -q '"verdict":"NOT-EQUIVALENT"' $(POWER_PROOF_DIR)-$(1)/report.json
	echo "PASS power_proof_$(1): the proof found the fault"
endef

.PHONY: power-proof-mutants power-proof-sent-block

power-proof-case:
	$(call power_proof_case,dropped_term)

power-proof-mutants:
	$(call power_proof_case,group_select)

power-proof-sent-block:
	$(call power_proof_case,sent_block)
