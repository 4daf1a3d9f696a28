# rrm implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

DESIGN := rrm
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
VIEWS ?= views
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("views/")))' 2>/dev/null || ls rtl/*.sv)

export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export ADDITIONAL_LEFS := $(VIEWS)/sram_128x64_2clk.lef $(VIEWS)/sram_128x64_1clk.lef
export ADDITIONAL_LIBS := $(VIEWS)/sram_128x64_2clk_SS.lib $(VIEWS)/sram_128x64_1clk_SS.lib
export SDC_FILE := constraints/rrm_func.sdc

CONSTRAINTS := constraints/rrm_func.sdc constraints/rrm_shift.sdc constraints/rrm_common.sdc
LAYOUT_COMMON := flow/settings.tcl flow/platform.tcl $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

# Run a stage when its inputs change
# The stamp of a stage holds a hash of the contents of its inputs, the command and the
# exported settings. A stage is run again only when that hash changes or an output is missing.
# Arguments: stage name, input files, command, output files.
define stage
	@mkdir -p $(LOGS) $(STAMPS) $(REPORTS_DIR)
	@sum=$$( { sha256sum $(2); echo '$(3)'; env | grep -E '^(PLATFORM_DIR|ADDITIONAL_LEFS|ADDITIONAL_LIBS|SDC_FILE|NUM_CORES)=' | sort; } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && ls $(4) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); start=$$(date +%s); echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    if ! ( $(3) ) > $(LOGS)/$(1).log 2>&1; then tail -25 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	    grep -E '^[a-z_]+: ' $(LOGS)/$(1).log || true; \
	    echo "$$sum" > $(STAMPS)/$(1); echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan pdn scan_swap global_place place image ci-flow check-constraints check-floorplan \
        check-constraints-bad check-placed check-floorplan-bad versions clean

synth:
	@mkdir -p $(BUILD)/reports
	@printf '%s\n' $(SOURCES) > $(BUILD)/sources.txt
	$(call stage,synth,$(SOURCES) $(CONSTRAINTS) tools/synth.tcl $(LAYOUT_COMMON) $(BUILD)/sources.txt,\
	    $(SYNTH) $(BUILD) $(BUILD)/sources.txt $(SDC_FILE),$(BUILD)/1_synth.v)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON) $(CONSTRAINTS),\
	    $(LAYOUT) flow/floorplan.tcl,$(BUILD)/2_floorplan.odb)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/2_floorplan.def flow/pdn.tcl $(LAYOUT_COMMON),\
	    $(LAYOUT) flow/pdn.tcl,$(BUILD)/3_pdn.odb)

scan_swap: pdn
	$(call stage,scan_swap,$(BUILD)/3_pdn.def flow/scan_swap.tcl $(LAYOUT_COMMON),\
	    $(LAYOUT) flow/scan_swap.tcl,$(BUILD)/4_scan_swap.odb)

global_place: scan_swap
	$(call stage,global_place,$(BUILD)/4_scan_swap.def flow/global_place.tcl flow/scan_stitch.tcl flow/timing_setup.tcl $(LAYOUT_COMMON) $(CONSTRAINTS),\
	    $(LAYOUT) flow/global_place.tcl,$(BUILD)/5_gpl.odb)

place: global_place
	$(call stage,detail_place,$(BUILD)/5_gpl.def flow/detail_place.tcl flow/report_timing.tcl flow/timing_setup.tcl $(LAYOUT_COMMON) $(CONSTRAINTS),\
	    $(LAYOUT) flow/detail_place.tcl,$(BUILD)/6_dpl.odb)

image: place
	$(call stage,image,$(BUILD)/6_dpl.def flow/image.tcl flow/shrink_image.py,\
	    $(PICTURE) flow/image.tcl && python3 flow/shrink_image.py $(BUILD)/placed.ppm doc/images/placed.png,doc/images/placed.png)

# Gates for continuous integration
CHECK_CONSTRAINTS := $(BUILD)/5_gpl.def flow/check_constraints.tcl tools/strict.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)

check-constraints: global_place
	$(call stage,check_func,$(CHECK_CONSTRAINTS),\
	    SDC_FILE=constraints/rrm_func.sdc STRICT_SCRIPT=flow/check_constraints.tcl $(LAYOUT_STRICT),)
	$(call stage,check_shift,$(CHECK_CONSTRAINTS),\
	    SDC_FILE=constraints/rrm_shift.sdc STRICT_SCRIPT=flow/check_constraints.tcl $(LAYOUT_STRICT),)

# A constraint that matches nothing must stop the constraint check.
check-constraints-bad: global_place
	@mkdir -p $(LOGS)
	@echo "check-constraints-bad: tests/cases/unmatched.sdc must be refused"
	@if SDC_FILE=tests/cases/unmatched.sdc STRICT_SCRIPT=flow/check_constraints.tcl $(LAYOUT_STRICT) \
	        > $(LOGS)/check_constraints_bad.log 2>&1; then \
	    echo "check-constraints-bad: FAILED, the check passed a constraint that matches nothing"; exit 1; fi
	@grep -q "no_such_register" $(LOGS)/check_constraints_bad.log || \
	    { echo "check-constraints-bad: FAILED, the check stopped for another reason"; exit 1; }
	@echo "check-constraints-bad: refused as expected"

check-floorplan: global_place
	$(call stage,check_floorplan,$(BUILD)/3_pdn.def scripts/check_floorplan.tcl $(LAYOUT_COMMON),\
	    CHECK_STAGE=floorplan CHECK_LAYOUT=$(BUILD)/3_pdn.odb $(LAYOUT) scripts/check_floorplan.tcl,)
	$(call stage,check_global,$(BUILD)/5_gpl.def scripts/check_floorplan.tcl $(LAYOUT_COMMON),\
	    CHECK_STAGE=global CHECK_LAYOUT=$(BUILD)/5_gpl.odb $(LAYOUT) scripts/check_floorplan.tcl,)

check-placed: place
	$(call stage,check_placed,$(BUILD)/6_dpl.def scripts/check_floorplan.tcl $(LAYOUT_COMMON),\
	    CHECK_STAGE=placed CHECK_LAYOUT=$(BUILD)/6_dpl.odb $(LAYOUT) scripts/check_floorplan.tcl,)

# The damaged floorplan must be refused, and for the misses that were put into it.
check-floorplan-bad:
	@mkdir -p $(LOGS)
	@echo "check-floorplan-bad: tests/cases/floorplan_bad.def must be refused"
	@if CHECK_STAGE=global CHECK_LAYOUT=tests/cases/floorplan_bad.def \
	        $(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: FAILED, the check passed a bad floorplan"; exit 1; fi
	@grep -E '^check_floorplan: MISS' $(LOGS)/check_floorplan_bad.log
	@grep -q 'MISS macro u_slice0.u_bank2 orientation' $(LOGS)/check_floorplan_bad.log && \
	 grep -q 'MISS pins axi_rdata\[7\] on top' $(LOGS)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: FAILED, the expected misses were not reported"; exit 1; }
	@echo "check-floorplan-bad: refused as expected"

ci-flow: check-constraints check-constraints-bad check-floorplan check-floorplan-bad
	@echo "ci-flow: passed"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
