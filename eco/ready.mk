# Release 2.4: a head that waits in its slice stays ready until its grant, an ECO on the routed
# layout of release 2.3

READY_BUILD := build/rrm_ready
READY_PATCHES := $(BYPASS_PATCHES) eco/rrm_queues_2_4.patch $(wildcard eco/rrm_tb_2_4.patch)
READY_SDC := $(READY_BUILD)/constraints/rrm_func.sdc

.PHONY: ready-sources ready-synth ready-map ready-route ready-final ready-gds ready-handoff ready-check-views \
        ready-handoff-sdc ready-model-changes ready-equiv ready-signoff-run ready-checks ready-map-bad ready-timing-bad ready-equiv-bad

# Stamps, logs and reports stay in the release's folder, which times its own constraints
READY_TARGETS := ready-synth ready-map ready-route ready-final ready-gds ready-model-changes ready-signoff-run \
    ready-map-bad ready-timing-bad ready-equiv-bad
$(READY_TARGETS): private LOGS := $(READY_BUILD)/logs
$(READY_TARGETS): private STAMPS := $(READY_BUILD)/stamps
$(READY_TARGETS): private REPORTS_DIR := $(READY_BUILD)/reports
$(READY_TARGETS): private export SDC_FILE := $(READY_SDC)

# Patch a copy of the RTL, the testbench and the constraints
# The patches of releases 2.2 and 2.3 go first.
ready-sources:
	$(call patch_sources,$(READY_BUILD),$(READY_PATCHES),ready-sources)

# Synthesise the patched RTL
# Sign-off and equivalence compare the ECO netlist with this one. The layout is never built from it.
READY_SOURCES = $(addprefix $(READY_BUILD)/,$(SOURCES))
READY_CONSTRAINTS = $(addprefix $(READY_BUILD)/,$(CONSTRAINTS))

ready-synth: ready-sources
	@mkdir -p $(READY_BUILD)/reports
	@printf '%s\n' $(READY_SOURCES) > $(READY_BUILD)/sources.txt
	$(call stage,ready_synth,$(READY_SOURCES) $(READY_CONSTRAINTS) tools/synth.tcl $(LAYOUT_COMMON) $(READY_BUILD)/sources.txt,\
	    $(SYNTH) $(READY_BUILD) $(READY_BUILD)/sources.txt $(READY_SDC),$(READY_BUILD)/1_synth.v)

# Map the change onto the layout of release 2.3
# The map finds each queue's grant by its function and lists the new gates beside the queue's
# ready and lost flops.
READY_ENV = ECO_START=$(BYPASS_BUILD) RESULTS_DIR=$(READY_BUILD) REPORTS_DIR=$(READY_BUILD)/reports
READY_MAP = python3 flow/eco_ready.py --liberty $(ECO_LIBERTY)

ready-map: bypass-final ready-sources
	@mkdir -p $(READY_BUILD)/reports
	$(call stage,ready_map,$(BYPASS_BUILD)/6_final.def flow/eco_ready.py flow/eco_map.py,\
	    $(READY_MAP) --def $(BYPASS_BUILD)/6_final.def --map $(READY_BUILD)/eco_map.txt,$(READY_BUILD)/eco_map.txt)

# Add the gates, route them, then mend setup by threshold swaps and hold by buffers
# Every cell of release 2.3 keeps its place. The fill comes out for the new cells and goes back
# at the finish.
ready-route: ready-map
	$(call stage,ready_edit,$(BYPASS_BUILD)/6_final.odb $(READY_BUILD)/eco_map.txt flow/eco_edit.tcl $(TIMED) $(READY_SDC),\
	    $(READY_ENV) $(LAYOUT) flow/eco_edit.tcl,$(READY_BUILD)/6_4_eco.odb $(READY_BUILD)/6_4_eco.spef $(READY_BUILD)/eco_nets.txt $(READY_BUILD)/eco_cells.txt)
	$(call stage,ready_repair,$(READY_BUILD)/6_4_eco.odb $(READY_BUILD)/6_4_eco.spef flow/eco_repair.tcl $(TIMED) $(READY_SDC),\
	    $(READY_ENV) $(LAYOUT) flow/eco_repair.tcl,$(READY_BUILD)/6_5_eco.odb $(READY_BUILD)/6_5_eco.def $(READY_BUILD)/6_5_eco.spef $(READY_BUILD)/eco_nets_final.txt $(READY_BUILD)/eco_cells_final.txt)
	$(call stage,ready_timing,$(READY_BUILD)/6_5_eco.def $(READY_BUILD)/6_5_eco.spef flow/eco_timing.tcl $(TIMED) $(READY_SDC),\
	    $(READY_ENV) $(LAYOUT) flow/eco_timing.tcl,$(READY_BUILD)/reports/eco_timing.rpt)
	@cp $(BYPASS_BUILD)/scan_chains.txt $(READY_BUILD)/scan_chains.txt

# Fill, checks and reports of release 2.1 on the release's folder
ready-final: ready-route
	$(call stage,ready_finish,$(READY_BUILD)/6_5_eco.def flow/finish.tcl flow/reports.tcl $(LAYOUT_COMMON),\
	    $(READY_ENV) $(LAYOUT) flow/finish.tcl,$(READY_BUILD)/6_final.odb $(READY_BUILD)/6_final.def $(READY_BUILD)/6_final.v)
	$(call stage,ready_final_report,$(READY_BUILD)/6_final.def flow/final_report.tcl $(TIMED) $(READY_SDC),\
	    $(READY_ENV) $(LAYOUT) flow/final_report.tcl,$(READY_BUILD)/reports/final_timing.rpt)

# GDS and the picture of the changed region
ready-gds: ready-final
	$(call stage,ready_gds,$(READY_BUILD)/6_final.def flow/merge_gds.py $(ADDITIONAL_LEFS),\
	    $(subst $(BUILD)/,$(READY_BUILD)/,$(GDS_ENV)) $(GDS_MERGE),$(READY_BUILD)/6_final.gds)
	$(call stage,ready_image,$(READY_BUILD)/6_final.gds $(READY_BUILD)/6_final.def $(READY_BUILD)/eco_cells_final.txt $(READY_BUILD)/eco_nets_final.txt flow/eco_image.py,\
	    IMAGE_GDS=$(READY_BUILD)/6_final.gds IMAGE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_SPARES=$(READY_BUILD)/eco_cells_final.txt \
	    IMAGE_DEF=$(READY_BUILD)/6_final.def IMAGE_NETS=$(READY_BUILD)/eco_nets_final.txt IMAGE_OUT=doc/images/eco_ready.png $(ECO_PICTURE),\
	    doc/images/eco_ready.png)

# Hand-off views of the release and their read-back
READY_MAKE = $(MAKE) --no-print-directory BUILD=$(READY_BUILD) SOURCES="$(READY_SOURCES)" SDC_FILE=$(READY_SDC)

ready-handoff: ready-gds
	$(READY_MAKE) -o gds handoff

ready-check-views: ready-handoff
	$(READY_MAKE) -o gds -o handoff SIGNOFF_REPORT=build/signoff/ready/report.json check-views check-views-bad

# The hand-off SDC may not move the hold check of the hand-off registers
ready-handoff-sdc: ready-handoff eco-handoff
	$(call handoff_sdc_check,$(READY_BUILD),ready-handoff-sdc)

# What changed in the timing model against release 2.3, corner by corner
ready-model-changes: bypass-handoff ready-handoff
	$(call model_changes,$(BYPASS_BUILD)/handoff,$(READY_BUILD),ready-model-changes)

# Equivalence of the ECO netlist with the patched RTL
# The two spare flops of release 2.3's seen flags are named after the registers they hold.
ready-equiv: ready-route ready-synth bypass-route
	@grep -v '^#' $(BYPASS_BUILD)/eco_spares.txt | awk '{ print $$1, $$8 "$$_DFF_P_" }' > $(READY_BUILD)/equiv_names.txt
	$(READY_MAKE) -o global_place EQUIV_STAGE=6_5_eco EQUIV_NAMES=$(READY_BUILD)/equiv_names.txt equiv

# Sign-off of the release, then the own checks on its layout
SIGNOFF_READY = $(subst signoff/rrm.toml,signoff/rrm_ready.toml,$(SIGNOFF))

ready-signoff-run: ready-gds ready-synth rebuilt-views
	@mkdir -p $(LOGS)
	@echo "ready signoff: running, log in $(LOGS)/signoff_ready.log"
	$(SIGNOFF_READY) $(SIGNOFF_FLAGS) --out build/signoff/ready > $(LOGS)/signoff_ready.log 2>&1; status=$$?; \
	    tail -3 $(LOGS)/signoff_ready.log; exit $$status

# The spare check holds the spares of every ECO to their places alone, and every other spare to its ties.
ready-checks: ready-gds ready-synth
	@cat $(ECO_BUILD)/eco_spares.txt $(BYPASS_BUILD)/eco_spares.txt > $(READY_BUILD)/spares_used.txt
	$(READY_MAKE) -o final SPARE_USED=$(READY_BUILD)/spares_used.txt check-spares-final
	$(READY_MAKE) CHECKS=$(READY_BUILD)/checks CHECK_LAYOUT=$(READY_BUILD)/6_final.odb CHECK_CHAINS=$(READY_BUILD)/scan_chains.txt \
	    CLOCKS_BAD_LAYOUT=$(BUILD)/6_dpl.odb checks checks-bad

# The map, the timing gate and the proof on bad inputs
# The map must find no waiting term to build on release 2.2, which has no ready gates of release
# 2.3, the timing gate must refuse the layout against a floor of 1 ns of slack, and the proof
# must fail against release 2.3's RTL.
READY_BAD := $(READY_BUILD)/bad

ready-map-bad: ready-map eco-final
	@mkdir -p $(READY_BAD) $(LOGS)
	@echo "ready-map-bad: the layout of release 2.2 must be refused"
	@if $(READY_MAP) --def $(ECO_BUILD)/6_final.def --map $(READY_BAD)/eco_map.txt > $(LOGS)/ready_map_bad.log 2>&1; then \
	    echo "ready-map-bad: FAILED, the map passed a layout without the gates of release 2.3"; exit 1; fi
	@grep 'eco_ready: FAIL, no cell eco_queue_0_ready_ao' $(LOGS)/ready_map_bad.log || \
	    { tail -5 $(LOGS)/ready_map_bad.log; echo "ready-map-bad: FAILED, the map stopped for another reason"; exit 1; }
	@echo "ready-map-bad: refused as expected"

ready-timing-bad: ready-route
	@mkdir -p $(READY_BAD)/reports $(LOGS)
	@echo "ready-timing-bad: the layout must be refused under a floor of 1000 ps"
	@if ECO_SLACK_FLOOR=1000 $(READY_ENV) REPORTS_DIR=$(READY_BAD)/reports $(LAYOUT) flow/eco_timing.tcl \
	        > $(LOGS)/ready_timing_bad.log 2>&1; then \
	    echo "ready-timing-bad: FAILED, the timing passed slacks under the floor"; exit 1; fi
	@grep -E 'eco_timing: [0-9]+ scenes? under 1000 ps' $(LOGS)/ready_timing_bad.log || \
	    { tail -5 $(LOGS)/ready_timing_bad.log; echo "ready-timing-bad: FAILED, the timing stopped for another reason"; exit 1; }
	@echo "ready-timing-bad: refused as expected"

ready-equiv-bad: ready-equiv bypass-sources
	@mkdir -p $(READY_BAD) $(LOGS)
	@echo "ready-equiv-bad: the ECO netlist against the RTL of release 2.3 must fail the proof"
	@if $(MAKE) --no-print-directory BUILD=$(READY_BUILD) SOURCES="$(BYPASS_SOURCES)" SDC_FILE=$(READY_SDC) -o global_place \
	        EQUIV_STAGE=6_5_eco EQUIV_NAMES=$(READY_BUILD)/equiv_names.txt \
	        EQUIV_DIR=$(shell realpath -m $(READY_BAD))/equiv equiv > $(LOGS)/ready_equiv_bad.log 2>&1; then \
	    echo "ready-equiv-bad: FAILED, the proof passed against release 2.3's RTL"; exit 1; fi
	@grep 'equiv: FAILED with exit code' $(LOGS)/ready_equiv_bad.log || \
	    { tail -5 $(LOGS)/ready_equiv_bad.log; echo "ready-equiv-bad: FAILED, the proof stopped for another reason"; exit 1; }
	@echo "ready-equiv-bad: refused as expected"
