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
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))')))]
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

EQUIV = cd $(EQUIV_DIR) && eqcheck --config job.yaml

.PHONY: equiv
equiv: global_place
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the netlist of $(EQUIV_STAGE)"
	NETLIST_DB=$(BUILD)/$(EQUIV_STAGE).odb NETLIST_OUT=$(BUILD)/$(EQUIV_STAGE).v $(NETLIST) > $(LOGS)/equiv_netlist.log 2>&1
	python3 scripts/strip_ports.py $(BUILD)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/net.v scan_out
	@echo "equiv: writing the reference"
	$(EQUIV_REF) > $(LOGS)/equiv_ref.log 2>&1
	@printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving, log in $(EQUIV_DIR)/equiv.log"
	@( $(EQUIV) ) > $(LOGS)/equiv.log 2>&1; status=$$?; tail -5 $(LOGS)/equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAILED with exit code $$status"; exit 1; fi
	@echo "equiv: passed"
