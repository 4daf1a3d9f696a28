# Release 2.3: beats handed off together, assertions in shift mode and the same-edge hand-off
# hold, an ECO on the routed layout of release 2.2

BYPASS_BUILD := build/rrm_bypass
BYPASS_PATCHES := $(ECO_PATCHES) eco/rrm_queues.patch eco/rrm_assertions.patch $(wildcard eco/rrm_tb_2_3.patch) eco/rrm_func_sdc.patch
BYPASS_SDC := $(BYPASS_BUILD)/constraints/rrm_func.sdc

.PHONY: bypass-sources bypass-synth bypass-map bypass-route bypass-final bypass-gds bypass-handoff bypass-check-views \
        bypass-model-changes bypass-equiv bypass-signoff-run bypass-checks bypass-map-bad bypass-timing-bad bypass-equiv-bad \
        bypass-handoff-sdc

# Stamps, logs and reports stay in the release's folder, which times its own constraints
BYPASS_TARGETS := bypass-synth bypass-map bypass-route bypass-final bypass-gds bypass-model-changes bypass-signoff-run \
    bypass-map-bad bypass-timing-bad bypass-equiv-bad
$(BYPASS_TARGETS): private LOGS := $(BYPASS_BUILD)/logs
$(BYPASS_TARGETS): private STAMPS := $(BYPASS_BUILD)/stamps
$(BYPASS_TARGETS): private REPORTS_DIR := $(BYPASS_BUILD)/reports
$(BYPASS_TARGETS): private export SDC_FILE := $(BYPASS_SDC)

# Patch a copy of the RTL, the testbench and the constraints
# Earlier releases' patches go first. The copy is made again on every call, and a folder of it
# replaces the one in use only where it differs, so that a sign-off reading that one can go on.
define patch_sources
	@rm -rf $(1)/patched
	@mkdir -p $(1)/patched
	@cp -r rtl tb constraints $(1)/patched/
	@for patch in $(2); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(1)/patched < $$patch || { echo "$(3): $$patch does not apply"; exit 1; }; \
	done
	@for folder in rtl tb constraints; do \
	    if ! diff -rq $(1)/patched/$$folder $(1)/$$folder > /dev/null 2>&1; then \
	        rm -rf $(1)/$$folder && cp -r $(1)/patched/$$folder $(1)/$$folder; \
	    fi; \
	done
	@echo "$(3): $(2) applied in $(1)"
endef

bypass-sources:
	$(call patch_sources,$(BYPASS_BUILD),$(BYPASS_PATCHES),bypass-sources)

# Synthesise the patched RTL
# Sign-off and equivalence compare the ECO netlist with this one. The layout is never built from it.
BYPASS_SOURCES = $(addprefix $(BYPASS_BUILD)/,$(SOURCES))
BYPASS_CONSTRAINTS = $(addprefix $(BYPASS_BUILD)/,$(CONSTRAINTS))

bypass-synth: bypass-sources
	@mkdir -p $(BYPASS_BUILD)/reports
	@printf '%s\n' $(BYPASS_SOURCES) > $(BYPASS_BUILD)/sources.txt
	$(call stage,bypass_synth,$(BYPASS_SOURCES) $(BYPASS_CONSTRAINTS) tools/synth.tcl $(LAYOUT_COMMON) $(BYPASS_BUILD)/sources.txt,\
	    $(SYNTH) $(BYPASS_BUILD) $(BYPASS_BUILD)/sources.txt $(BYPASS_SDC),$(BYPASS_BUILD)/1_synth.v)

# Map the change onto the layout of release 2.2
# The map splits each hand-off valid tree between the tags' matches and the rest, takes two free
# spare flops for the seen flags, and lists the new gates with the places they go to.
BYPASS_ENV = ECO_START=$(ECO_BUILD) RESULTS_DIR=$(BYPASS_BUILD) REPORTS_DIR=$(BYPASS_BUILD)/reports
BYPASS_MAP = python3 flow/eco_bypass.py --def $(ECO_BUILD)/6_final.def --liberty $(ECO_LIBERTY) --lef $(ECO_CELL_LEFS)

bypass-map: eco-final bypass-sources
	@mkdir -p $(BYPASS_BUILD)/reports
	$(call stage,bypass_map,$(ECO_BUILD)/6_final.def $(ECO_BUILD)/eco_spares.txt flow/eco_bypass.py flow/eco_map.py,\
	    $(BYPASS_MAP) --used $(ECO_BUILD)/eco_spares.txt --map $(BYPASS_BUILD)/eco_map.txt --spares $(BYPASS_BUILD)/eco_spares.txt,\
	    $(BYPASS_BUILD)/eco_map.txt $(BYPASS_BUILD)/eco_spares.txt)

# Add the gates, route them, then mend setup by threshold swaps and hold by buffers
# Every cell of release 2.2 keeps its place. The fill comes out for the new cells and goes back
# at the finish.
bypass-route: bypass-map
	$(call stage,bypass_edit,$(ECO_BUILD)/6_final.odb $(BYPASS_BUILD)/eco_map.txt flow/eco_edit.tcl $(TIMED) $(BYPASS_SDC),\
	    $(BYPASS_ENV) $(LAYOUT) flow/eco_edit.tcl,$(BYPASS_BUILD)/6_4_eco.odb $(BYPASS_BUILD)/6_4_eco.spef $(BYPASS_BUILD)/eco_nets.txt $(BYPASS_BUILD)/eco_cells.txt)
	$(call stage,bypass_repair,$(BYPASS_BUILD)/6_4_eco.odb $(BYPASS_BUILD)/6_4_eco.spef flow/eco_repair.tcl $(TIMED) $(BYPASS_SDC),\
	    $(BYPASS_ENV) $(LAYOUT) flow/eco_repair.tcl,$(BYPASS_BUILD)/6_5_eco.odb $(BYPASS_BUILD)/6_5_eco.def $(BYPASS_BUILD)/6_5_eco.spef $(BYPASS_BUILD)/eco_nets_final.txt $(BYPASS_BUILD)/eco_cells_final.txt)
	$(call stage,bypass_timing,$(BYPASS_BUILD)/6_5_eco.def $(BYPASS_BUILD)/6_5_eco.spef flow/eco_timing.tcl $(TIMED) $(BYPASS_SDC),\
	    $(BYPASS_ENV) $(LAYOUT) flow/eco_timing.tcl,$(BYPASS_BUILD)/reports/eco_timing.rpt)
	@cp $(ECO_BUILD)/scan_chains.txt $(BYPASS_BUILD)/scan_chains.txt

# Fill, checks and reports of release 2.1 on the release's folder
bypass-final: bypass-route
	$(call stage,bypass_finish,$(BYPASS_BUILD)/6_5_eco.def flow/finish.tcl flow/reports.tcl $(LAYOUT_COMMON),\
	    $(BYPASS_ENV) $(LAYOUT) flow/finish.tcl,$(BYPASS_BUILD)/6_final.odb $(BYPASS_BUILD)/6_final.def $(BYPASS_BUILD)/6_final.v)
	$(call stage,bypass_final_report,$(BYPASS_BUILD)/6_final.def flow/final_report.tcl $(TIMED) $(BYPASS_SDC),\
	    $(BYPASS_ENV) $(LAYOUT) flow/final_report.tcl,$(BYPASS_BUILD)/reports/final_timing.rpt)

# GDS and the picture of the changed region
bypass-gds: bypass-final
	$(call stage,bypass_gds,$(BYPASS_BUILD)/6_final.def flow/merge_gds.py $(ADDITIONAL_LEFS),\
	    $(subst $(BUILD)/,$(BYPASS_BUILD)/,$(GDS_ENV)) $(GDS_MERGE),$(BYPASS_BUILD)/6_final.gds)
	$(call stage,bypass_image,$(BYPASS_BUILD)/6_final.gds $(BYPASS_BUILD)/6_final.def $(BYPASS_BUILD)/eco_cells_final.txt $(BYPASS_BUILD)/eco_nets_final.txt flow/eco_image.py,\
	    IMAGE_GDS=$(BYPASS_BUILD)/6_final.gds IMAGE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_SPARES=$(BYPASS_BUILD)/eco_cells_final.txt \
	    IMAGE_DEF=$(BYPASS_BUILD)/6_final.def IMAGE_NETS=$(BYPASS_BUILD)/eco_nets_final.txt IMAGE_OUT=doc/images/eco_bypass.png $(ECO_PICTURE),\
	    doc/images/eco_bypass.png)

# Hand-off views of the release and their read-back
BYPASS_MAKE = $(MAKE) --no-print-directory BUILD=$(BYPASS_BUILD) SOURCES="$(BYPASS_SOURCES)" SDC_FILE=$(BYPASS_SDC)

bypass-handoff: bypass-gds
	$(BYPASS_MAKE) -o gds handoff

bypass-check-views: bypass-handoff
	$(BYPASS_MAKE) -o gds -o handoff SIGNOFF_REPORT=build/signoff/bypass/report.json check-views check-views-bad

# The hand-off SDC may not move the hold check of the hand-off registers
# Every corner's functional SDC is read for a multicycle or false path that names a hand-off
# register or gate. Release 2.2's, which moves that check, must be refused.
HANDOFF_EXCEPTION = grep -lE 'set_(multicycle|false)_path.*u_ingress[01]\.handoff_'

define handoff_sdc_check
	@for corner in SS TT FF; do test -s $(1)/handoff/rrm_func_$$corner.sdc || { echo "$(2): FAILED, no rrm_func_$$corner.sdc"; exit 1; }; done
	@if $(HANDOFF_EXCEPTION) $(1)/handoff/rrm_func_*.sdc; then \
	    echo "$(2): FAILED, a hand-off exception in the files above"; exit 1; fi
	@echo "$(2): no hand-off exception in the functional SDC of any corner"
	@if ! $(HANDOFF_EXCEPTION) $(ECO_BUILD)/handoff/rrm_func_*.sdc > /dev/null; then \
	    echo "$(2): FAILED, the SDC of release 2.2 passed"; exit 1; fi
	@echo "$(2): the SDC of release 2.2 was refused as expected"
endef

bypass-handoff-sdc: bypass-handoff eco-handoff
	$(call handoff_sdc_check,$(BYPASS_BUILD),bypass-handoff-sdc)

# What changed in the timing model against release 2.2, corner by corner
bypass-model-changes: eco-handoff bypass-handoff
	$(call model_changes,$(ECO_BUILD)/handoff,$(BYPASS_BUILD),bypass-model-changes)

# Equivalence of the ECO netlist with the patched RTL
# The two spare flops of the seen flags are named after the registers they hold.
bypass-equiv: bypass-route bypass-synth
	@grep -v '^#' $(BYPASS_BUILD)/eco_spares.txt | awk '{ print $$1, $$8 "$$_DFF_P_" }' > $(BYPASS_BUILD)/equiv_names.txt
	$(BYPASS_MAKE) -o global_place EQUIV_STAGE=6_5_eco EQUIV_NAMES=$(BYPASS_BUILD)/equiv_names.txt equiv

# Sign-off of the release, then the own checks on its layout
SIGNOFF_BYPASS = $(subst signoff/rrm.toml,signoff/rrm_bypass.toml,$(SIGNOFF))

bypass-signoff-run: bypass-gds bypass-synth rebuilt-views
	@mkdir -p $(LOGS)
	@echo "bypass signoff: running, log in $(LOGS)/signoff_bypass.log"
	$(SIGNOFF_BYPASS) $(SIGNOFF_FLAGS) --out build/signoff/bypass > $(LOGS)/signoff_bypass.log 2>&1; status=$$?; \
	    tail -3 $(LOGS)/signoff_bypass.log; exit $$status

# The spare check holds the spares of both ECOs to their places alone, and every other spare to its ties.
bypass-checks: bypass-gds bypass-synth
	@cat $(ECO_BUILD)/eco_spares.txt $(BYPASS_BUILD)/eco_spares.txt > $(BYPASS_BUILD)/spares_used.txt
	$(BYPASS_MAKE) -o final SPARE_USED=$(BYPASS_BUILD)/spares_used.txt check-spares-final
	$(BYPASS_MAKE) CHECKS=$(BYPASS_BUILD)/checks CHECK_LAYOUT=$(BYPASS_BUILD)/6_final.odb CHECK_CHAINS=$(BYPASS_BUILD)/scan_chains.txt \
	    CLOCKS_BAD_LAYOUT=$(BUILD)/6_dpl.odb checks checks-bad

# The map and the timing gate on bad inputs
# The map must find no free spare flop once every spare flop counts as used, and the timing gate
# must refuse the layout against a floor of 1 ns of slack.
BYPASS_BAD := $(BYPASS_BUILD)/bad

bypass-map-bad: bypass-map
	@mkdir -p $(BYPASS_BAD) $(LOGS)
	@echo "bypass-map-bad: a layout whose spare flops are all used must be refused"
	@grep -oE '^ *- spare_[0-9]+_SDFHx1_[0-9]+ ' $(ECO_BUILD)/6_final.def | sed 's/^ *- //' > $(BYPASS_BAD)/all_flops.txt
	@if $(BYPASS_MAP) --used $(BYPASS_BAD)/all_flops.txt --map $(BYPASS_BAD)/eco_map.txt --spares $(BYPASS_BAD)/eco_spares.txt \
	        > $(LOGS)/bypass_map_bad.log 2>&1; then \
	    echo "bypass-map-bad: FAILED, the map took a used spare flop"; exit 1; fi
	@grep 'eco_bypass: FAIL, no free spare flop' $(LOGS)/bypass_map_bad.log || \
	    { tail -5 $(LOGS)/bypass_map_bad.log; echo "bypass-map-bad: FAILED, the map stopped for another reason"; exit 1; }
	@echo "bypass-map-bad: refused as expected"

bypass-timing-bad: bypass-route
	@mkdir -p $(BYPASS_BAD)/reports $(LOGS)
	@echo "bypass-timing-bad: the layout must be refused under a floor of 1000 ps"
	@if ECO_SLACK_FLOOR=1000 $(BYPASS_ENV) REPORTS_DIR=$(BYPASS_BAD)/reports $(LAYOUT) flow/eco_timing.tcl \
	        > $(LOGS)/bypass_timing_bad.log 2>&1; then \
	    echo "bypass-timing-bad: FAILED, the timing passed slacks under the floor"; exit 1; fi
	@grep -E 'eco_timing: [0-9]+ scenes? under 1000 ps' $(LOGS)/bypass_timing_bad.log || \
	    { tail -5 $(LOGS)/bypass_timing_bad.log; echo "bypass-timing-bad: FAILED, the timing stopped for another reason"; exit 1; }
	@echo "bypass-timing-bad: refused as expected"

# The proof must fail with the two seen flags named the wrong way round
bypass-equiv-bad: bypass-equiv
	@mkdir -p $(BYPASS_BAD) $(LOGS)
	@echo "bypass-equiv-bad: the seen flags of the two channels named the other way round must fail the proof"
	@sed -e 's/q\[0\]/q[X]/; s/q\[1\]/q[0]/; s/q\[X\]/q[1]/' $(BYPASS_BUILD)/equiv_names.txt > $(BYPASS_BAD)/equiv_names.txt
	@if $(BYPASS_MAKE) -o global_place EQUIV_STAGE=6_5_eco EQUIV_NAMES=$(BYPASS_BAD)/equiv_names.txt \
	        EQUIV_DIR=$(shell realpath -m $(BYPASS_BAD))/equiv equiv > $(LOGS)/bypass_equiv_bad.log 2>&1; then \
	    echo "bypass-equiv-bad: FAILED, the proof passed with the seen flags swapped"; exit 1; fi
	@grep 'equiv: FAILED with exit code' $(LOGS)/bypass_equiv_bad.log || \
	    { tail -5 $(LOGS)/bypass_equiv_bad.log; echo "bypass-equiv-bad: FAILED, the proof stopped for another reason"; exit 1; }
	@echo "bypass-equiv-bad: refused as expected"
