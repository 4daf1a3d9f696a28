# Release 2.2: register map change, a metal-only ECO on the routed layout of release 2.1

ECO_BUILD := build/rrm_eco
ECO_PATCHES := eco/rrm_csr.patch $(wildcard eco/rrm_tb.patch)

.PHONY: eco-sources eco-synth eco-map eco-route eco-final eco-gds eco-handoff eco-check-views eco-model-changes eco-equiv \
        eco-signoff-run eco-checks eco-map-bad eco-splice-bad eco-timing-bad

# Stamps, logs and reports of the ECO stages stay in the ECO folder
# They are private, so the stages of release 2.1 behind them keep their own.
ECO_TARGETS := eco-synth eco-map eco-route eco-final eco-gds eco-model-changes eco-signoff-run eco-map-bad eco-splice-bad eco-timing-bad
$(ECO_TARGETS): private LOGS := $(ECO_BUILD)/logs
$(ECO_TARGETS): private STAMPS := $(ECO_BUILD)/stamps
$(ECO_TARGETS): private REPORTS_DIR := $(ECO_BUILD)/reports

# Patch a copy of the RTL and the testbench
# The copy is made again on every call. The stages behind it look at its contents only.
eco-sources:
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_BUILD) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-sources: $(ECO_PATCHES) applied in $(ECO_BUILD)"

# Synthesise the patched RTL
# Sign-off and equivalence compare the ECO netlist with this one. The layout is never built from it.
ECO_SOURCES = $(addprefix $(ECO_BUILD)/,$(SOURCES))

eco-synth: eco-sources
	@mkdir -p $(ECO_BUILD)/reports
	@printf '%s\n' $(ECO_SOURCES) > $(ECO_BUILD)/sources.txt
	$(call stage,eco_synth,$(ECO_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(LAYOUT_COMMON) $(ECO_BUILD)/sources.txt,\
	    $(SYNTH) $(ECO_BUILD) $(ECO_BUILD)/sources.txt $(SDC_FILE),$(ECO_BUILD)/1_synth.v)

# Patch the routed layout of release 2.1 on its spare cells
# The map finds the existing nets whose NOR gives each new term and the nearest spares, the
# edit rewires those spares and the two flops' next states, and the changed nets are routed
# up to M5 with every other net held. Their wiring is then spliced into the edited DEF, which
# must equal the DEF of release 2.1 in everything else.
ECO_ENV = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports
# Cell functions come from the slow-corner Liberty that the equivalence proof reads.
ECO_LIBERTY = $(EQUIV_LIBS)
ECO_CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco-map: final
	@mkdir -p $(ECO_BUILD)/reports
	$(call stage,eco_map,$(BUILD)/6_final.def flow/eco_map.py,\
	    python3 flow/eco_map.py --def $(BUILD)/6_final.def --liberty $(ECO_LIBERTY) --lef $(ECO_CELL_LEFS) \
	    --map $(ECO_BUILD)/eco_map.txt --spares $(ECO_BUILD)/eco_spares.txt,$(ECO_BUILD)/eco_map.txt $(ECO_BUILD)/eco_spares.txt)

eco-route: eco-map
	$(call stage,eco_status,$(BUILD)/6_final.odb $(ECO_BUILD)/eco_map.txt flow/eco_status.tcl $(LAYOUT_COMMON),\
	    ECO_START=$(BUILD) $(ECO_ENV) $(LAYOUT) flow/eco_status.tcl,$(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_nets.txt)
	$(call stage,eco_held_route,$(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_nets.txt flow/eco_route.tcl flow/reports.tcl $(LAYOUT_COMMON),\
	    $(ECO_ENV) $(LAYOUT) flow/eco_route.tcl,$(ECO_BUILD)/eco_route.def)
	$(call stage,eco_splice,$(BUILD)/6_final.def $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_route.def $(ECO_BUILD)/eco_nets.txt flow/eco_splice.py,\
	    python3 flow/eco_splice.py --start $(BUILD)/6_final.def --edited $(ECO_BUILD)/eco_edit.def --routed $(ECO_BUILD)/eco_route.def \
	    --nets $(ECO_BUILD)/eco_nets.txt --out $(ECO_BUILD)/eco_spliced.def --report $(ECO_BUILD)/reports/eco_nets.rpt,\
	    $(ECO_BUILD)/eco_spliced.def $(ECO_BUILD)/reports/eco_nets.rpt)
	$(call stage,eco_assemble,$(ECO_BUILD)/eco_spliced.def $(ECO_BUILD)/eco_map.txt flow/eco_assemble.tcl $(TIMED),\
	    $(ECO_ENV) $(LAYOUT) flow/eco_assemble.tcl,$(ECO_BUILD)/6_5_eco.odb $(ECO_BUILD)/6_5_eco.def $(ECO_BUILD)/reports/eco_timing.rpt)
	@cp $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt

# Fill, checks and reports of release 2.1 on the ECO folder
# Fill is already in place, so the fill step must add nothing.
eco-final: eco-route
	$(call stage,eco_finish,$(ECO_BUILD)/6_5_eco.def flow/finish.tcl flow/reports.tcl $(LAYOUT_COMMON),\
	    $(ECO_ENV) $(LAYOUT) flow/finish.tcl,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v)
	@start=$$(grep -m1 '^COMPONENTS' $(BUILD)/6_final.def); final=$$(grep -m1 '^COMPONENTS' $(ECO_BUILD)/6_final.def); \
	    if [ "$$start" != "$$final" ]; then echo "eco-final: FAILED, $$start in release 2.1 but $$final after the ECO"; exit 1; fi; \
	    echo "eco-final: $$final as in release 2.1"
	$(call stage,eco_final_report,$(ECO_BUILD)/6_final.def flow/final_report.tcl $(TIMED),\
	    $(ECO_ENV) $(LAYOUT) flow/final_report.tcl,$(ECO_BUILD)/reports/final_timing.rpt)

# GDS and the picture of the changed region
ECO_PICTURE = $(subst flow/merge_gds.py,flow/eco_image.py,$(GDS_MERGE))

eco-gds: eco-final
	$(call stage,eco_gds,$(ECO_BUILD)/6_final.def flow/merge_gds.py $(ADDITIONAL_LEFS),\
	    $(subst $(BUILD)/,$(ECO_BUILD)/,$(GDS_ENV)) $(GDS_MERGE),$(ECO_BUILD)/6_final.gds)
	$(call stage,eco_image,$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.def $(ECO_BUILD)/eco_spares.txt $(ECO_BUILD)/eco_nets.txt flow/eco_image.py,\
	    IMAGE_GDS=$(ECO_BUILD)/6_final.gds IMAGE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_SPARES=$(ECO_BUILD)/eco_spares.txt \
	    IMAGE_DEF=$(ECO_BUILD)/6_final.def IMAGE_NETS=$(ECO_BUILD)/eco_nets.txt IMAGE_OUT=doc/images/eco_status.png $(ECO_PICTURE),\
	    doc/images/eco_status.png)

# Hand-off views of the ECO layout and their read-back
# The targets of release 2.1 run again on the ECO folder, with the layout taken as built.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SOURCES="$(ECO_SOURCES)"

eco-handoff: eco-gds
	$(ECO_MAKE) -o gds handoff

eco-check-views: eco-handoff
	$(ECO_MAKE) -o gds -o handoff SIGNOFF_REPORT=build/signoff/eco/report.json check-views check-views-bad

# What changed in the timing model, corner by corner
# The report judges nothing. A model cut off in the middle must stop it. The views of release
# 2.1 may come from another folder, for example one built with BUILD set to a copy of its layout.
ECO_BASE_VIEWS ?= $(BUILD)/handoff

# Compare the timing models of two releases, corner by corner
# Arguments: views of the earlier release, folder of the later release, target name.
define model_changes
	@for corner in SS TT FF; do \
	    python3 scripts/compare_models.py $(1)/rrm_$$corner.lib $(2)/handoff/rrm_$$corner.lib \
	        > $(2)/model_changes_$$corner.txt || { cat $(2)/model_changes_$$corner.txt; exit 1; }; \
	    echo "$(3): $$corner: $$(grep -E '^(arcs in both|largest change)' $(2)/model_changes_$$corner.txt | tr '\n' ' ')"; \
	done
endef

eco-model-changes: handoff eco-handoff
	$(call model_changes,$(ECO_BASE_VIEWS),$(ECO_BUILD),eco-model-changes)
	@head -c 300000 $(ECO_BASE_VIEWS)/rrm_SS.lib > $(ECO_BUILD)/model_cut_SS.lib
	@if python3 scripts/compare_models.py $(ECO_BUILD)/model_cut_SS.lib $(ECO_BUILD)/handoff/rrm_SS.lib > $(ECO_BUILD)/model_cut_SS.txt; then \
	    echo "eco-model-changes: a model cut off at 300 kB was read as whole"; exit 1; fi
	@echo "eco-model-changes: a model cut off at 300 kB was refused: $$(cat $(ECO_BUILD)/model_cut_SS.txt)"

# Equivalence of the ECO netlist with the patched RTL
# The proof of the base runs on the ECO folder, with the netlist of the spliced layout.
eco-equiv: eco-route eco-synth
	$(ECO_MAKE) -o global_place EQUIV_STAGE=6_5_eco equiv

# Sign-off of the ECO layout, then the own checks on it
SIGNOFF_ECO = $(subst signoff/rrm.toml,signoff/rrm_eco.toml,$(SIGNOFF))

eco-signoff-run: eco-gds eco-synth rebuilt-views
	@mkdir -p $(LOGS)
	@echo "eco signoff: running, log in $(LOGS)/signoff_eco.log"
	$(SIGNOFF_ECO) $(SIGNOFF_FLAGS) --out build/signoff/eco > $(LOGS)/signoff_eco.log 2>&1; status=$$?; \
	    tail -3 $(LOGS)/signoff_eco.log; exit $$status

# The spare check holds the used spares to their places alone, and every other spare to its ties.
eco-checks: eco-gds eco-synth
	$(ECO_MAKE) -o final SPARE_USED=$(ECO_BUILD)/eco_spares.txt check-spares-final
	$(ECO_MAKE) CHECKS=$(ECO_BUILD)/checks CHECK_LAYOUT=$(ECO_BUILD)/6_final.odb CHECK_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	    CLOCKS_BAD_LAYOUT=$(BUILD)/6_dpl.odb checks checks-bad

# The map, the splice and the timing of the changed flops on bad inputs
# The map must find no IDENT term in bit 10, which reads 0 in IDENT, the splice must refuse an
# edited DEF in which one held net lost a wire, and the timing must refuse the spliced layout
# against a floor of 1 ns of slack.
ECO_BAD := $(ECO_BUILD)/bad

eco-map-bad: eco-route
	@mkdir -p $(ECO_BAD) $(LOGS)
	@echo "eco-map-bad: the IDENT term of csr_rdata[10] must be refused"
	@if python3 flow/eco_map.py --def $(BUILD)/6_final.def --liberty $(ECO_LIBERTY) --lef $(ECO_CELL_LEFS) \
	        --ident-model 'u_csr.csr_rdata\[10\]$$_DFFE_PP_' \
	        --map $(ECO_BAD)/eco_map.txt --spares $(ECO_BAD)/eco_spares.txt > $(LOGS)/eco_map_bad.log 2>&1; then \
	    echo "eco-map-bad: FAILED, the map took bit 10 for an IDENT bit"; exit 1; fi
	@grep -q 'has no IDENT term' $(LOGS)/eco_map_bad.log || { tail -5 $(LOGS)/eco_map_bad.log; echo "eco-map-bad: FAILED, the map stopped for another reason"; exit 1; }
	@echo "eco-map-bad: refused as expected"

eco-splice-bad: eco-route
	@mkdir -p $(ECO_BAD) $(LOGS)
	@echo "eco-splice-bad: an edited DEF with a held net cut short must be refused"
	@awk '/^NETS/ { nets = 1 } nets && !done && /^      NEW M2 / { done = 1; next } { print }' $(ECO_BUILD)/eco_edit.def > $(ECO_BAD)/eco_edit.def
	@if python3 flow/eco_splice.py --start $(BUILD)/6_final.def --edited $(ECO_BAD)/eco_edit.def --routed $(ECO_BUILD)/eco_route.def \
	        --nets $(ECO_BUILD)/eco_nets.txt --out $(ECO_BAD)/eco_spliced.def --report $(ECO_BAD)/eco_nets.rpt > $(LOGS)/eco_splice_bad.log 2>&1; then \
	    echo "eco-splice-bad: FAILED, the splice passed a changed held net"; exit 1; fi
	@grep -q 'is not among the ECO nets but differs from the start' $(LOGS)/eco_splice_bad.log || \
	    { tail -5 $(LOGS)/eco_splice_bad.log; echo "eco-splice-bad: FAILED, the splice stopped for another reason"; exit 1; }
	@grep 'eco_splice: FAIL' $(LOGS)/eco_splice_bad.log
	@echo "eco-splice-bad: refused as expected"

eco-timing-bad: eco-route
	@mkdir -p $(ECO_BAD)/reports $(LOGS)
	@echo "eco-timing-bad: the changed flops must be refused under a floor of 1000 ps"
	@cp $(ECO_BUILD)/eco_spliced.def $(ECO_BUILD)/eco_map.txt $(ECO_BAD)/
	@if ECO_SLACK_FLOOR=1000 RESULTS_DIR=$(ECO_BAD) REPORTS_DIR=$(ECO_BAD)/reports $(LAYOUT) flow/eco_assemble.tcl \
	        > $(LOGS)/eco_timing_bad.log 2>&1; then \
	    echo "eco-timing-bad: FAILED, the timing passed slacks under the floor"; exit 1; fi
	@grep -E 'eco_assemble: [0-9]+ setup or hold slacks under 1000 ps' $(LOGS)/eco_timing_bad.log || \
	    { tail -5 $(LOGS)/eco_timing_bad.log; echo "eco-timing-bad: FAILED, the timing stopped for another reason"; exit 1; }
	@echo "eco-timing-bad: refused as expected"
