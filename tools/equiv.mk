# Equivalence of the placed netlist with the RTL

REAL_BUILD = $(shell realpath -m $(BUILD))
EQUIV_DIR = $(REAL_BUILD)/equiv
EQUIV_STAGE ?= 5_gpl
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(VIEWS)/sram_128x64_2clk_SS.lib $(VIEWS)/sram_128x64_1clk_SS.lib

# Write the netlist of a layout stage
NETLIST = laypnr -threads $(THREADS) -no_init -exit flow/write_netlist.tcl

# Write the word-level reference of the RTL, without the scan outputs that only the layout drives
EQUIV_REF = gatesyn ref --top rrm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(SOURCES)

# Prove the netlist equal to the reference
# Scan is compared in functional mode, with scan_en held low. The clocks are unrelated for the
# checker, so its guard against new pulses on clocks and crossings is off: crossings are judged
# by the sign-off crossing check instead.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rrm'
verilog_design2_top: 'rrm'
liberty_files: $(EQUIV_LIBERTY)
mode: replace
golden_x: free
coarse_cells: true
clock: [aclk, dfi_clk0, dfi_clk1, reg_clk, scan_clk]
constants: {scan_en: 0}
control_rule: off
hints: ['$(REAL_BUILD)/synth_stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: report.json
log_file: equiv.log
endef
export EQUIV_JOB
comma := ,
EQUIV_LIBERTY = [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))')))]

EQUIV = cd $(EQUIV_DIR) && eqcheck --config job.yaml

# Spare flops that an ECO wired in take the names of the registers they hold, from EQUIV_NAMES,
# since the checker pairs a new register with a flip-flop by name alone.
EQUIV_NAMES ?=

.PHONY: equiv
equiv: global_place
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the netlist of $(EQUIV_STAGE)"
	NETLIST_DB=$(BUILD)/$(EQUIV_STAGE).odb NETLIST_OUT=$(BUILD)/$(EQUIV_STAGE).v $(NETLIST) > $(LOGS)/equiv_netlist.log 2>&1
	python3 scripts/strip_ports.py $(BUILD)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/net.v scan_out
	$(if $(EQUIV_NAMES),python3 scripts/rename_registers.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v $(EQUIV_NAMES))
	@echo "equiv: writing the reference"
	$(EQUIV_REF) > $(LOGS)/equiv_ref.log 2>&1
	@printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving, log in $(EQUIV_DIR)/equiv.log"
	@( $(EQUIV) ) > $(LOGS)/equiv.log 2>&1; status=$$?; tail -5 $(LOGS)/equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAILED with exit code $$status"; exit 1; fi
	@echo "equiv: passed"

# Equivalence of the RTL with release 1.1
# The checker reads no word-level cells in a candidate, and does not pair the registers of a
# word-level golden with flip-flops. Both releases are therefore synthesized with every register
# kept under its own name, the two netlists are compared register by register, and each netlist
# is proved equal to its own RTL.
EQUIV_RTL_RELEASE := c3db75d
EQUIV_RTL_PATCH := tests/cases/release_1_1_rtl.patch
EQUIV_RTL_COMMITTED := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("views/")))')

# Write release 1.1's RTL from history into a folder
# rtl/ of the release commit with its counter freeze patch, and that commit's design.json.
equiv_rtl_release = git archive $(EQUIV_RTL_RELEASE) rtl eco/rrm_csr.patch design.json | tar -x -C $(1) && \
	patch --quiet --forward --no-backup-if-mismatch -p1 -d $(1) < $(1)/eco/rrm_csr.patch && rm -r $(1)/eco
EQUIV_RTL_NAME ?= equiv_rtl
EQUIV_RTL_DIR = $(REAL_BUILD)/$(EQUIV_RTL_NAME)
EQUIV_RTL_THREADS := 4
EQUIV_RTL_REF = gatesyn ref --top rrm $(addprefix --lib ,$(EQUIV_LIBS))

# Keys of every proof
# Scan and test mode are held off: the test enable of every clock gate is scan_en, and release
# 1.1 has no gates to compare in shift. The clocks are unrelated, so crossings are left to the
# sign-off crossing check.
define EQUIV_RTL_JOB
verilog_design1_top: 'rrm'
verilog_design2_top: 'rrm'
liberty_files: $(EQUIV_LIBERTY)
clock: [aclk, dfi_clk0, dfi_clk1, reg_clk, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: 1200
threads: $(EQUIV_RTL_THREADS)
report_json: report.json
log_file: equiv.log
endef
export EQUIV_RTL_JOB

# Synthesize one release
# Arguments: folder, name of the release
define equiv_rtl_synth
	@echo "equiv-rtl: synthesizing $(2), log in $(1)/synth.log"
	@NUM_CORES=$(EQUIV_RTL_THREADS) $(SYNTH) $(1) $(1)/sources.txt $(SDC_FILE) > $(1)/synth.log 2>&1 || \
	    { tail -10 $(1)/synth.log; echo "equiv-rtl: FAILED, synthesis of $(2) stopped"; exit 1; }
endef

# Run one proof
# Only exit code 0 passes. Exit code 2 is no answer, and fails too.
# Arguments: folder, what is proved.
define equiv_rtl_prove
	@echo "equiv-rtl: proving $(2), log in $(1)/equiv.log"
	@cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	sed -n 's/^.*Verdict: /equiv-rtl: /p' $(1)/run.log; \
	if [ $$status -ne 0 ]; then \
	    sed -n 's/^.*diagnosis: /equiv-rtl: /p' $(1)/run.log | head -20; \
	    [ $$status -ne 1 ] || python3 -c "$$EQUIV_RTL_DIFFERENCES" $(1)/report.json; \
	    echo "equiv-rtl: FAILED, $(2) ended with exit code $$status"; exit 1; \
	fi
endef

# Print each point that differs with the values that make it differ
# A leaf is named by the pin it is read at, so a register kept as DFFHQN shows its complement.
define EQUIV_RTL_DIFFERENCES
import json, sys
for point in json.load(open(sys.argv[1]))["diagnosis"]["failing"][:8]:
    leaves = " ".join(f"{name}={value}" for name, value in point["leaves"].items())
    print(f"equiv-rtl: {point['golden']} is {point['values'][0]} in release 1.1 and {point['values'][1]} in the candidate when {leaves}")
endef
export EQUIV_RTL_DIFFERENCES

# Prove a netlist equal to its own RTL
# Arguments: synthesis folder, name of the release.
define equiv_rtl_anchor
	@mkdir -p $(1)/rtl/in
	@$(EQUIV_RTL_REF) -o $(1)/rtl/in/ref.v --findings $(1)/rtl/in/findings.txt $$(cat $(1)/sources.txt) > $(1)/rtl/ref.log 2>&1 || \
	    { tail -10 $(1)/rtl/ref.log; echo "equiv-rtl: FAILED, no reference of $(2)"; exit 1; }
	@cp $(1)/1_synth.v $(1)/rtl/in/net.v
	@{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['$(1)/synth_stages']"; \
	   echo "$$EQUIV_RTL_JOB"; } > $(1)/rtl/job.yaml
	$(call equiv_rtl_prove,$(1)/rtl,the netlist of $(2) against its RTL)
endef

.PHONY: equiv-rtl equiv-rtl-bad release-1-1-patch

# Write the patch that turns the committed RTL into release 1.1's
RELEASE_1_1_RTL := $(REAL_BUILD)/release_1_1_rtl

release-1-1-patch:
	@rm -rf $(RELEASE_1_1_RTL) && mkdir -p $(RELEASE_1_1_RTL)/golden $(RELEASE_1_1_RTL)/current
	@$(call equiv_rtl_release,$(RELEASE_1_1_RTL)/golden)
	@cp --parents $(EQUIV_RTL_COMMITTED) design.json $(RELEASE_1_1_RTL)/current/
	@{ echo "Generated by make release-1-1-patch from commit $(EQUIV_RTL_RELEASE): the committed RTL to release 1.1's"; \
	   cd $(RELEASE_1_1_RTL) && diff -ruN current golden; test $$? -eq 1; } | sed -E 's/\t20[0-9]{2}-[0-9-]+ [0-9:.]+ [+-][0-9]{4}$$//' > $(EQUIV_RTL_PATCH)
	@echo "release-1-1-patch: wrote $(EQUIV_RTL_PATCH), $$(grep -c '^+++ ' $(EQUIV_RTL_PATCH)) files"

equiv-rtl:
	@rm -rf $(EQUIV_RTL_DIR)
	@mkdir -p $(EQUIV_RTL_DIR)/golden/reports $(EQUIV_RTL_DIR)/candidate/reports $(EQUIV_RTL_DIR)/pair/in

# Take release 1.1 from history, or from the committed patch where history is missing
# The patch turns the committed RTL into release 1.1's. With history at hand it must give
# exactly the RTL that history gives, so that it can stand in for a shallow checkout.
	@mkdir -p $(EQUIV_RTL_DIR)/from_patch
	@cp --parents $(EQUIV_RTL_COMMITTED) design.json $(EQUIV_RTL_DIR)/from_patch/
	@patch --quiet --forward --remove-empty-files --no-backup-if-mismatch -p1 -d $(EQUIV_RTL_DIR)/from_patch < $(EQUIV_RTL_PATCH) || \
	    { echo "equiv-rtl: FAILED, $(EQUIV_RTL_PATCH) does not apply to the committed RTL: run make release-1-1-patch"; exit 1; }
	@if git cat-file -e $(EQUIV_RTL_RELEASE)^{commit} 2>/dev/null; then \
	    $(call equiv_rtl_release,$(EQUIV_RTL_DIR)/golden); \
	    diff -r -q $(EQUIV_RTL_DIR)/golden/rtl $(EQUIV_RTL_DIR)/from_patch/rtl || \
	        { echo "equiv-rtl: FAILED, $(EQUIV_RTL_PATCH) does not give the RTL of $(EQUIV_RTL_RELEASE): run make release-1-1-patch"; exit 1; }; \
	    echo "equiv-rtl: release 1.1 is rtl/ of $(EQUIV_RTL_RELEASE) with eco/rrm_csr.patch, and $(EQUIV_RTL_PATCH) gives the same"; \
	else \
	    cp -r $(EQUIV_RTL_DIR)/from_patch/. $(EQUIV_RTL_DIR)/golden/; \
	    echo "equiv-rtl: commit $(EQUIV_RTL_RELEASE) is not in this checkout$$( \
	        [ "$$(git rev-parse --is-shallow-repository 2>/dev/null)" = true ] && echo ', which is shallow'), so release 1.1 is the committed RTL with $(EQUIV_RTL_PATCH)"; \
	fi
	@python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"] if not name.startswith("views/")))' \
	    $(EQUIV_RTL_DIR)/golden > $(EQUIV_RTL_DIR)/golden/sources.txt
	@echo "equiv-rtl: release 1.1 has $$(wc -l < $(EQUIV_RTL_DIR)/golden/sources.txt) files"
	@printf '%s\n' $(SOURCES) > $(EQUIV_RTL_DIR)/candidate/sources.txt

	$(call equiv_rtl_synth,$(EQUIV_RTL_DIR)/golden,release 1.1)
	$(call equiv_rtl_synth,$(EQUIV_RTL_DIR)/candidate,the candidate)

# Compare the netlists register by register
# Give release 1.1's array registers the names of the packed arrays of the candidate
	@python3 scripts/flatten_array_names.py $(EQUIV_RTL_DIR)/golden/1_synth.v $(EQUIV_RTL_DIR)/candidate/1_synth.v \
	    $(EQUIV_RTL_DIR)/pair/in/golden.v | sed 's/^flatten_array_names: /equiv-rtl: /' | tail -1
	@cp $(EQUIV_RTL_DIR)/candidate/1_synth.v $(EQUIV_RTL_DIR)/pair/in/candidate.v
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; echo "registers: paired"; echo "clock_gates: as_enables"; \
	   echo "trace_vcd: difference.vcd"; echo "$$EQUIV_RTL_JOB"; } > $(EQUIV_RTL_DIR)/pair/job.yaml
	$(call equiv_rtl_prove,$(EQUIV_RTL_DIR)/pair,the registers of the candidate against release 1.1)

	$(call equiv_rtl_anchor,$(EQUIV_RTL_DIR)/golden,release 1.1)
	$(call equiv_rtl_anchor,$(EQUIV_RTL_DIR)/candidate,the candidate)
	@echo "equiv-rtl: passed, the RTL equals release 1.1 register by register"

# The candidate with one enable term left out of the free list gate
# The patch must break the proof of the registers, and at the registers behind that gate.
EQUIV_RTL_BAD_PATCH ?= tests/cases/equiv_rtl_free_gate.patch
EQUIV_RTL_BAD_REGISTER ?= u_desc_ingest.free_q
EQUIV_RTL_BAD := equiv_rtl_bad

equiv-rtl-bad:
	@echo "equiv-rtl-bad: the RTL edited by $(EQUIV_RTL_BAD_PATCH) must be refused at $(EQUIV_RTL_BAD_REGISTER)"
	@rm -rf $(REAL_BUILD)/$(EQUIV_RTL_BAD) && mkdir -p $(REAL_BUILD)/$(EQUIV_RTL_BAD)/source $(LOGS)
	@cp --parents $(SOURCES) $(REAL_BUILD)/$(EQUIV_RTL_BAD)/source/
	@patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REAL_BUILD)/$(EQUIV_RTL_BAD)/source < $(EQUIV_RTL_BAD_PATCH) || \
	    { echo "equiv-rtl-bad: FAILED, $(EQUIV_RTL_BAD_PATCH) does not apply"; exit 1; }
	$(call refuse,equiv-rtl-bad,$(MAKE) --no-print-directory EQUIV_RTL_NAME=$(EQUIV_RTL_BAD)/proof \
	    SOURCES="$(addprefix $(REAL_BUILD)/$(EQUIV_RTL_BAD)/source/,$(SOURCES))" equiv-rtl,\
	    $(LOGS)/equiv_rtl_bad.log,equiv-rtl: .*$(subst .,\.,$(EQUIV_RTL_BAD_REGISTER)))
	@grep -q '^equiv-rtl: NOT-EQUIVALENT' $(LOGS)/equiv_rtl_bad.log || \
	    { echo "equiv-rtl-bad: FAILED, the proof gave no difference"; exit 1; }
