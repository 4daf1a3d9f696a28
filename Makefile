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

.PHONY: synth floorplan pdn scan_swap global_place place image cts route final gds signoff signoff-run signoff-quick handoff \
        rebuilt-views \
        check-views check-views-bad \
        ci-flow check-constraints check-floorplan check-constraints-bad check-shift-cuts-bad check-placed check-floorplan-bad check-gate-places-bad \
        check-spares check-spares-final check-spares-bad check-clocks-spare-bad \
        check-markers-bad versions clean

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
	$(call stage,global_place,$(BUILD)/4_scan_swap.def flow/global_place.tcl flow/spares.tcl flow/spare_grid.tcl flow/scan_stitch.tcl flow/clock_trees.tcl flow/timing_setup.tcl $(LAYOUT_COMMON) $(CONSTRAINTS),\
	    $(LAYOUT) flow/global_place.tcl,$(BUILD)/5_gpl.odb)

place: global_place
	$(call stage,detail_place,$(BUILD)/5_gpl.def flow/detail_place.tcl flow/clock_trees.tcl flow/report_timing.tcl flow/timing_setup.tcl $(LAYOUT_COMMON) $(CONSTRAINTS),\
	    $(LAYOUT) flow/detail_place.tcl,$(BUILD)/6_dpl.odb)

# Pictures of the placed and routed layout
PLACED_PICTURE ?= doc/images/placed.png
ROUTED_PICTURE ?= doc/images/routed.png

image: place
	$(call stage,image,$(BUILD)/6_dpl.def flow/image.tcl flow/shrink_image.py,\
	    $(PICTURE) flow/image.tcl && python3 flow/shrink_image.py $(BUILD)/placed.ppm $(PLACED_PICTURE),$(PLACED_PICTURE))

# Clock trees and the repair behind them
# Both modes are timed at every corner from here on, so the views' other corners count too.
CORNER_LIBS := $(ADDITIONAL_LIBS:_SS.lib=_TT.lib) $(ADDITIONAL_LIBS:_SS.lib=_FF.lib)
TIMED := flow/scenes.tcl flow/clock_trees.tcl flow/reports.tcl tools/hooks.tcl $(LAYOUT_COMMON) $(CORNER_LIBS) $(CONSTRAINTS)

cts: place
	$(call stage,cts,$(BUILD)/6_dpl.def flow/cts.tcl flow/timing_setup.tcl $(TIMED),\
	    $(LAYOUT) flow/cts.tcl,$(BUILD)/6_1_cts.odb)
	$(call stage,cts_repair,$(BUILD)/6_1_cts.def flow/cts_repair.tcl $(TIMED),\
	    $(LAYOUT) flow/cts_repair.tcl,$(BUILD)/6_2_repaired.odb)

route: cts
	$(call stage,global_route,$(BUILD)/6_2_repaired.def flow/global_route.tcl flow/spare_grid.tcl $(TIMED),\
	    $(LAYOUT) flow/global_route.tcl,$(BUILD)/6_3_grt.odb)
	$(call stage,detail_route,$(BUILD)/6_3_grt.def flow/detail_route.tcl $(TIMED),\
	    $(LAYOUT) flow/detail_route.tcl,$(BUILD)/6_4_route.odb $(BUILD)/6_4_route.spef)
	$(call stage,eco,$(BUILD)/6_4_route.def $(BUILD)/6_4_route.spef flow/eco.tcl $(TIMED),\
	    $(LAYOUT) flow/eco.tcl,$(BUILD)/6_5_eco.odb)

# Fill, final checks and the picture of the routed layout
final: route
	$(call stage,finish,$(BUILD)/6_5_eco.def flow/finish.tcl flow/reports.tcl $(LAYOUT_COMMON),\
	    $(LAYOUT) flow/finish.tcl,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v)
	$(call stage,final_report,$(BUILD)/6_final.def flow/final_report.tcl $(TIMED),\
	    $(LAYOUT) flow/final_report.tcl,$(REPORTS_DIR)/final_timing.rpt)
	$(call stage,routed_image,$(BUILD)/6_final.def flow/routed_image.tcl flow/shrink_image.py,\
	    $(PICTURE) flow/routed_image.tcl && python3 flow/shrink_image.py --script flow/routed_image.tcl \
	    $(BUILD)/routed.ppm $(ROUTED_PICTURE),$(ROUTED_PICTURE))

# GDS with the platform's cells; the SRAMs stay black boxes
GDS_ENV = GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_DEF=$(BUILD)/6_final.def GDS_OUT=$(BUILD)/6_final.gds GDS_TOP=$(DESIGN) \
    GDS_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)" \
    GDS_CELLS="$(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    GDS_BLACK_BOXES="$(basename $(notdir $(ADDITIONAL_LEFS)))"

gds: final
	$(call stage,gds,$(BUILD)/6_final.def flow/merge_gds.py $(ADDITIONAL_LEFS),\
	    $(GDS_ENV) $(GDS_MERGE),$(BUILD)/6_final.gds)

# Sign-off
# A whole run takes over 20 minutes and up to 36 GB: start it alone, in the background.
# Flags of the whole sign-off run, for example --record or --release
SIGNOFF_FLAGS ?=

# Fresh SRAM views, compared with the committed ones by the sign-off
REBUILT_VIEWS := $(BUILD)/views

rebuilt-views:
	@mkdir -p $(REBUILT_VIEWS)
	$(call stage,rebuilt_views,views/gen_sram_views.py,\
	    python3 views/gen_sram_views.py --out $(REBUILT_VIEWS),$(REBUILT_VIEWS)/sram_128x64_2clk.lef)

signoff-run: gds rebuilt-views
	@mkdir -p $(LOGS)
	@echo "signoff: running, log in $(LOGS)/signoff.log"
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/full > $(LOGS)/signoff.log 2>&1; status=$$?; tail -3 $(LOGS)/signoff.log; exit $$status

# The whole sign-off of releases 2.1 and 2.5, then the project's own checks and their bad inputs
# Release 2.1, the ECOs of releases 2.2, 2.3 and 2.4 on it, and the new layout of release 2.5 are
# built first, and releases 2.1 and 2.5 are signed off side by side. Release 2.4 holds the
# outline and pins that release 2.5 keeps, and the checks of the ECOs' stages still guard it.
SIGNOFF_CHECKS := checks checks-bad check-spares-final check-spares-bad check-clocks-spare-bad equiv-rtl equiv-rtl-bad
SIGNOFF_ECO_CHECKS := eco-map-bad eco-splice-bad eco-timing-bad
SIGNOFF_BYPASS_CHECKS := bypass-equiv bypass-equiv-bad bypass-map-bad bypass-timing-bad
SIGNOFF_READY_CHECKS := ready-checks ready-equiv ready-equiv-bad ready-map-bad ready-timing-bad
SIGNOFF_LOAD_CHECKS := load-checks load-equiv load-equiv-bad load-check-views load-handoff-sdc load-model-changes

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k gds eco-gds bypass-gds ready-gds ready-synth load-gds rebuilt-views || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-run load-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_BYPASS_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_READY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_LOAD_CHECKS) || status=1; \
	exit $$status

signoff-quick: gds
	@mkdir -p $(LOGS)
	$(SIGNOFF) --only slack,electrical,clocks --out build/signoff/quick > $(LOGS)/signoff_quick.log 2>&1; \
	    status=$$?; tail -3 $(LOGS)/signoff_quick.log; exit $$status

# Hand-off views, one timing session a corner
HANDOFF := $(BUILD)/handoff

HANDOFF_INPUTS := $(BUILD)/6_final.def flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_chains.tcl flow/clock_trees.tcl \
    $(LAYOUT_COMMON) $(CORNER_LIBS) $(CONSTRAINTS)
HANDOFF_VIEWS = LIBERTY_CORNER=$(1) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl
HANDOFF_CORNER = $(foreach view,rrm_$(1).lib rrm_$(1).spef rrm_func_$(1).sdc rrm_shift_$(1).sdc,$(HANDOFF)/$(view))

handoff: gds
	$(call stage,handoff_SS,$(HANDOFF_INPUTS),$(call HANDOFF_VIEWS,SS),$(call HANDOFF_CORNER,SS) $(HANDOFF)/rrm.lef $(HANDOFF)/scan_chains.txt)
	$(call stage,handoff_TT,$(HANDOFF_INPUTS),$(call HANDOFF_VIEWS,TT),$(call HANDOFF_CORNER,TT))
	$(call stage,handoff_FF,$(HANDOFF_INPUTS),$(call HANDOFF_VIEWS,FF),$(call HANDOFF_CORNER,FF))
	@cp $(BUILD)/6_final.gds $(HANDOFF)/rrm.gds
	@cp $(BUILD)/6_final.v $(HANDOFF)/rrm.v
	@echo "handoff: $$(ls $(HANDOFF) | tr '\n' ' ')"

# Read each view back with the tool that uses it
# The netlist is held to the sign-off of the same DEF at every corner, and the timing model to
# the netlist, both with the hand-off constraints.
SIGNOFF_REPORT ?= build/signoff/full/report.json
VIEW_CHECKS := $(BUILD)/view_checks
CHECK_VIEWS = HANDOFF_DIR=$(HANDOFF) $(LAYOUT) scripts/check_views.tcl
COMPARE_VIEWS = python3 scripts/check_views.py model --corner $(1) --netlist $(VIEW_CHECKS)/netlist_$(1).txt \
    --model $(VIEW_CHECKS)/$(2).txt --signoff $(SIGNOFF_REPORT) --def $(BUILD)/6_final.def

define check_corner
	$(call stage,check_netlist_$(1),$(HANDOFF)/rrm.v $(call HANDOFF_CORNER,$(1)) scripts/check_views.tcl $(LAYOUT_COMMON) $(CORNER_LIBS) $(CONSTRAINTS),\
	    CHECK_STEP=netlist LIBERTY_CORNER=$(1) CHECK_OUT=$(VIEW_CHECKS)/netlist_$(1).txt $(CHECK_VIEWS),$(VIEW_CHECKS)/netlist_$(1).txt)
	$(call stage,check_model_$(1),$(HANDOFF)/rrm.lef $(call HANDOFF_CORNER,$(1)) scripts/check_views.tcl $(LAYOUT_COMMON) $(CORNER_LIBS),\
	    CHECK_STEP=model LIBERTY_CORNER=$(1) CHECK_OUT=$(VIEW_CHECKS)/model_$(1).txt $(CHECK_VIEWS),$(VIEW_CHECKS)/model_$(1).txt)
	$(call stage,compare_$(1),$(VIEW_CHECKS)/netlist_$(1).txt $(VIEW_CHECKS)/model_$(1).txt $(SIGNOFF_REPORT) scripts/check_views.py,\
	    $(call COMPARE_VIEWS,$(1),model_$(1)),)
endef

check-views: handoff
	@mkdir -p $(VIEW_CHECKS)
	$(call stage,check_abstract,$(BUILD)/6_final.def $(HANDOFF)/rrm.lef scripts/check_views.tcl $(LAYOUT_COMMON),\
	    CHECK_STEP=abstract $(CHECK_VIEWS),)
	$(call stage,check_gds,$(BUILD)/6_final.def $(HANDOFF)/rrm.gds scripts/check_views.py,\
	    python3 scripts/check_views.py gds --def $(BUILD)/6_final.def --gds $(HANDOFF)/rrm.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt,)
	$(call check_corner,SS)
	$(call check_corner,TT)
	$(call check_corner,FF)
	@echo "check-views: passed"

# A timing model with a shifted arc must fail the comparison, and at that arc.
check-views-bad: check-views
	@mkdir -p $(LOGS)
	@echo "check-views-bad: tests/cases/views_shifted_arc.awk moves the setup arc of axi_rready in rrm_SS.lib"
	@awk -f tests/cases/views_shifted_arc.awk $(HANDOFF)/rrm_SS.lib > $(VIEW_CHECKS)/shifted_SS.lib
	@CHECK_STEP=model LIBERTY_CORNER=SS CHECK_LIBERTY=$(VIEW_CHECKS)/shifted_SS.lib CHECK_OUT=$(VIEW_CHECKS)/shifted_SS.txt \
	    $(CHECK_VIEWS) > $(LOGS)/check_views_bad.log 2>&1
	@if $(call COMPARE_VIEWS,SS,shifted_SS) >> $(LOGS)/check_views_bad.log 2>&1; then \
	    echo "check-views-bad: FAILED, the check passed a shifted arc"; exit 1; fi
	@grep -E '^check_views: (MISS|FAIL)' $(LOGS)/check_views_bad.log
	@grep -q 'MISS model at SS: axi_rready setup' $(LOGS)/check_views_bad.log || \
	    { echo "check-views-bad: FAILED, the check stopped for another reason"; exit 1; }
	@echo "check-views-bad: refused as expected"

# What changed in the timing model since release 2.0, corner by corner
# Release 2.0's views are built from its commit in a folder of their own, as its own make
# builds them. The report judges nothing, and a model cut off in the middle must stop it.
RELEASE_2_0 := a578d3b
RELEASE_2_0_DIR := build/release_2_0
RELEASE_2_0_VIEWS ?= $(RELEASE_2_0_DIR)/build/rrm/handoff
MODEL_CHANGES := $(BUILD)/model_changes

$(RELEASE_2_0_VIEWS)/rrm_SS.lib:
	@git cat-file -e $(RELEASE_2_0)^{commit} 2>/dev/null || { echo "model-changes: commit $(RELEASE_2_0) is not in this checkout"; exit 1; }
	@rm -rf $(RELEASE_2_0_DIR) && mkdir -p $(RELEASE_2_0_DIR) $(LOGS)
	@git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)
	@echo "model-changes: building the views of release 2.0 from $(RELEASE_2_0) in $(RELEASE_2_0_DIR)"
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_DIR) handoff > $(LOGS)/release_2_0_views.log 2>&1 || \
	    { tail -20 $(LOGS)/release_2_0_views.log; exit 1; }

.PHONY: model-changes
model-changes: handoff $(RELEASE_2_0_VIEWS)/rrm_SS.lib
	@mkdir -p $(MODEL_CHANGES)
	@for corner in SS TT FF; do \
	    python3 scripts/compare_models.py $(RELEASE_2_0_VIEWS)/rrm_$$corner.lib $(HANDOFF)/rrm_$$corner.lib \
	        > $(MODEL_CHANGES)/$$corner.txt || { cat $(MODEL_CHANGES)/$$corner.txt; exit 1; }; \
	    echo "model-changes: $$corner: $$(grep -E '^(arcs in both|largest change)' $(MODEL_CHANGES)/$$corner.txt | tr '\n' ' ')"; \
	done
	@head -c 300000 $(RELEASE_2_0_VIEWS)/rrm_SS.lib > $(MODEL_CHANGES)/cut_SS.lib
	@if python3 scripts/compare_models.py $(MODEL_CHANGES)/cut_SS.lib $(HANDOFF)/rrm_SS.lib > $(MODEL_CHANGES)/cut_SS.txt; then \
	    echo "model-changes: a model cut off at 300 kB was read as whole"; exit 1; fi
	@echo "model-changes: a model cut off at 300 kB was refused: $$(cat $(MODEL_CHANGES)/cut_SS.txt)"

# Gates for continuous integration
CHECK_CONSTRAINTS := $(BUILD)/5_gpl.def flow/check_constraints.tcl tools/strict.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)

check-constraints: global_place
	$(call stage,check_func,$(CHECK_CONSTRAINTS),\
	    SDC_FILE=constraints/rrm_func.sdc STRICT_SCRIPT=flow/check_constraints.tcl $(LAYOUT_STRICT),)
	$(call stage,check_shift,$(CHECK_CONSTRAINTS),\
	    SDC_FILE=constraints/rrm_shift.sdc STRICT_SCRIPT=flow/check_constraints.tcl $(LAYOUT_STRICT),)

# Run the constraint check on a bad input
# It must fail, and for the expected reason. Arguments: target, constraints, what the input
# holds, expected reason.
define refuse_constraints
	@mkdir -p $(LOGS)
	@echo "$(1): $(2) must be refused"
	@if SDC_FILE=$(2) STRICT_SCRIPT=flow/check_constraints.tcl $(LAYOUT_STRICT) > $(LOGS)/$(subst -,_,$(1)).log 2>&1; then \
	    echo "$(1): FAILED, the check passed $(3)"; exit 1; fi
	@grep -q "$(4)" $(LOGS)/$(subst -,_,$(1)).log || { echo "$(1): FAILED, the check stopped for another reason"; exit 1; }
	@echo "$(1): refused as expected"
endef

# A constraint that matches nothing must stop the constraint check.
check-constraints-bad: global_place
	$(call refuse_constraints,check-constraints-bad,tests/cases/unmatched.sdc,a constraint that matches nothing,no_such_register)

# The shift constraints may cut only the paths from functional inputs to D pins of scan flops.
check-shift-cuts-bad: global_place
	$(call refuse_constraints,check-shift-cuts-bad,tests/cases/shift_si_cut.sdc,a cut of scan inputs,scan inputs lost their checks)

check-floorplan: global_place
	$(call stage,check_floorplan,$(BUILD)/3_pdn.def scripts/check_floorplan.tcl $(LAYOUT_COMMON),\
	    CHECK_STAGE=floorplan CHECK_LAYOUT=$(BUILD)/3_pdn.odb $(LAYOUT) scripts/check_floorplan.tcl,)
	$(call stage,check_global,$(BUILD)/5_gpl.def scripts/check_floorplan.tcl $(LAYOUT_COMMON),\
	    CHECK_STAGE=global CHECK_LAYOUT=$(BUILD)/5_gpl.odb $(LAYOUT) scripts/check_floorplan.tcl,)

# Spare islands
# The used spares of an ECO are named in SPARE_USED, and are then only held to their places.
SPARE_USED ?=
SPARE_CHECK = CHECK_LAYOUT=$(1) SPARE_USED=$(2) LIBERTY_CORNER=TT $(LAYOUT) scripts/check_spares.tcl
SPARE_CHECK_INPUTS := scripts/check_spares.tcl flow/spare_grid.tcl $(LAYOUT_COMMON)

check-spares: global_place
	$(call stage,check_spares,$(BUILD)/5_gpl.def $(SPARE_CHECK_INPUTS),$(call SPARE_CHECK,$(BUILD)/5_gpl.odb,),)

check-spares-final: final
	$(call stage,check_spares_final,$(BUILD)/6_final.def $(SPARE_USED) $(SPARE_CHECK_INPUTS),\
	    $(call SPARE_CHECK,$(BUILD)/6_final.odb,$(SPARE_USED)),)

# A layout with a spare removed and another wired into the logic must be refused for both,
# and a third wired spare on the used list must pass.
check-spares-bad: global_place
	@mkdir -p $(LOGS)
	@echo "check-spares-bad: $(BUILD)/5_gpl.odb damaged by tests/cases/spares_bad.tcl must be refused"
	@SPARES_BAD_IN=$(BUILD)/5_gpl.odb SPARES_BAD_OUT=$(BUILD)/spares_bad.def $(LAYOUT) tests/cases/spares_bad.tcl \
	    > $(LOGS)/spares_bad.log 2>&1 || { tail -5 $(LOGS)/spares_bad.log; exit 1; }
	@if $(call SPARE_CHECK,$(BUILD)/spares_bad.def,tests/cases/spares_used.txt) > $(LOGS)/check_spares_bad.log 2>&1; then \
	    echo "check-spares-bad: FAILED, the check passed damaged islands"; exit 1; fi
	@grep -E '^check_spares: MISS' $(LOGS)/check_spares_bad.log
	@grep -q 'MISS island spare_05: spare_05_NOR2x1_1 is missing' $(LOGS)/check_spares_bad.log && \
	 grep -q 'MISS island spare_12: spare_12_NAND2x1_0 A is not tied in its island' $(LOGS)/check_spares_bad.log && \
	 ! grep -E '^check_spares: MISS' $(LOGS)/check_spares_bad.log | grep -q spare_20 || \
	    { echo "check-spares-bad: FAILED, the expected misses were not reported alone"; exit 1; }
	@echo "check-spares-bad: refused as expected"

# A final layout with a spare flop hung behind a clock gate must fail the clock check.
SPARE_GATED := $(BUILD)/spare_gated.def

check-clocks-spare-bad:
	@echo "check-clocks-spare-bad: $(BUILD)/6_final.def edited by tests/cases/spare_gated.sed must be refused"
	@sed -f tests/cases/spare_gated.sed $(BUILD)/6_final.def > $(SPARE_GATED)
	@cmp -s $(BUILD)/6_final.def $(SPARE_GATED) && { echo "check-clocks-spare-bad: FAILED, the edit found no spare flop"; exit 1; } || true
	$(call refuse,check-clocks-spare-bad,\
	    CHECK_LAYOUT=$(SPARE_GATED) CHECK_MODE=func CHECK_CORNER=SS $(CHECK_RUN) scripts/check_clocks.tcl,\
	    $(CHECK_LOGS)/check_clocks_spare_bad.log,MISS spare flops of aclk on ungated leaves)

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

# A placed layout with a clock gate far from its flops must be refused.
check-gate-places-bad: place
	@mkdir -p $(LOGS)
	@echo "check-gate-places-bad: $(BUILD)/6_dpl.def edited by tests/cases/gate_far.sed must be refused"
	@sed -f tests/cases/gate_far.sed $(BUILD)/6_dpl.def > $(BUILD)/gate_far.def
	@if CHECK_STAGE=placed CHECK_LAYOUT=$(BUILD)/gate_far.def \
	        $(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_gate_places_bad.log 2>&1; then \
	    echo "check-gate-places-bad: FAILED, the check passed a gate far from its flops"; exit 1; fi
	@grep -q 'MISS gate places: 1 gates stand over 3 um' $(LOGS)/check_gate_places_bad.log || \
	    { echo "check-gate-places-bad: FAILED, the check stopped for another reason"; exit 1; }
	@echo "check-gate-places-bad: refused as expected"

# A router report with a marker in it must stop the layout checks.
check-markers-bad:
	@mkdir -p $(LOGS)
	@echo "check-markers-bad: tests/cases/route_drc_bad.rpt must be refused"
	@if tclsh <(echo 'source flow/reports.tcl; check_markers check-markers-bad tests/cases/route_drc_bad.rpt') \
	        > $(LOGS)/check_markers_bad.log 2>&1; then \
	    echo "check-markers-bad: FAILED, the check passed a report with markers"; exit 1; fi
	@grep -q "the router left 2 markers" $(LOGS)/check_markers_bad.log || \
	    { echo "check-markers-bad: FAILED, the check stopped for another reason"; exit 1; }
	@echo "check-markers-bad: refused as expected"

ci-flow: check-constraints check-constraints-bad check-shift-cuts-bad check-floorplan check-floorplan-bad check-spares check-spares-bad \
    check-markers-bad
	@echo "ci-flow: passed"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# Equivalence, own checks and protocol models
include tools/equiv.mk
include tools/checks.mk
-include model/model.mk
-include eco/eco.mk
-include eco/bypass.mk
-include eco/ready.mk
-include eco/load.mk

# Test command
# Sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its
# checks, equivalence of the placed netlist, equivalence of the RTL with release 1.1 and its bad
# input, the early sign-off and the flavour share.
.PHONY: ci
ci:
	scripts/ci.sh
