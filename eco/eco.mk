# Release 1.1: counter freeze, an ECO on the routed layout of release 1.0

ECO_BUILD := build/rrm_eco
ECO_PATCHES := eco/rrm_csr.patch $(wildcard eco/rrm_tb.patch)

.PHONY: eco-sources eco-synth eco-route eco-final eco-gds eco-handoff eco-check-views eco-model-changes eco-equiv eco-signoff-run eco-checks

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
# Equivalence compares the ECO netlist with this one, and the new registers take its names.
# The layout is never built from it.
ECO_SOURCES = $(addprefix $(ECO_BUILD)/,$(SOURCES))

eco-synth: eco-sources
	@mkdir -p $(ECO_BUILD)/reports
	@printf '%s\n' $(ECO_SOURCES) > $(ECO_BUILD)/sources.txt
	$(call stage,eco_synth,$(ECO_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(LAYOUT_COMMON) $(ECO_BUILD)/sources.txt,\
	    $(SYNTH) $(ECO_BUILD) $(ECO_BUILD)/sources.txt $(SDC_FILE),$(ECO_BUILD)/1_synth.v)

# Patch the routed layout of release 1.0
# The ECO reads the final database, its extraction and its scan listing, and writes its own
# database under build/rrm_eco. Fill, reports and GDS are the stages of release 1.0 run there.
ECO_ENV = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports

eco-route: final
	@mkdir -p $(ECO_BUILD)/reports
	$(call stage,eco_freeze,$(BUILD)/6_final.def $(BUILD)/6_final.spef $(BUILD)/scan_chains.txt flow/eco_freeze.tcl $(TIMED),\
	    ECO_START=$(BUILD) $(ECO_ENV) $(LAYOUT) flow/eco_freeze.tcl,$(ECO_BUILD)/6_5_eco.odb $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/eco_cells.txt)

eco-final: eco-route
	$(call stage,eco_finish,$(ECO_BUILD)/6_5_eco.def flow/finish.tcl flow/reports.tcl $(LAYOUT_COMMON),\
	    $(ECO_ENV) $(LAYOUT) flow/finish.tcl,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v)
	$(call stage,eco_final_report,$(ECO_BUILD)/6_final.def flow/final_report.tcl $(TIMED),\
	    $(ECO_ENV) $(LAYOUT) flow/final_report.tcl,$(ECO_BUILD)/reports/final_timing.rpt)

eco-gds: eco-final
	$(call stage,eco_gds,$(ECO_BUILD)/6_final.def flow/merge_gds.py $(ADDITIONAL_LEFS),\
	    $(subst $(BUILD)/,$(ECO_BUILD)/,$(GDS_ENV)) $(GDS_MERGE),$(ECO_BUILD)/6_final.gds)
	$(call stage,eco_image,$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/eco_cells.txt flow/eco_image.py,\
	    IMAGE_GDS=$(ECO_BUILD)/6_final.gds IMAGE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_CELLS=$(ECO_BUILD)/eco_cells.txt \
	    IMAGE_OUT=doc/images/eco_freeze.png klayout -zz -r flow/eco_image.py,doc/images/eco_freeze.png)

# Hand-off views of the ECO layout and their read-back
# The targets of release 1.0 run again on the ECO folder, with the layout taken as built.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SOURCES="$(ECO_SOURCES)"

eco-handoff: eco-gds
	$(ECO_MAKE) -o gds handoff

eco-check-views: eco-handoff
	$(ECO_MAKE) -o gds -o handoff SIGNOFF_REPORT=build/signoff/eco/report.json check-views check-views-bad

# What changed in the timing model, corner by corner
# The report judges nothing. A model cut off in the middle must stop it.
eco-model-changes: handoff eco-handoff
	@for corner in SS TT FF; do \
	    python3 scripts/compare_models.py $(BUILD)/handoff/rrm_$$corner.lib $(ECO_BUILD)/handoff/rrm_$$corner.lib \
	        > $(ECO_BUILD)/model_changes_$$corner.txt || { cat $(ECO_BUILD)/model_changes_$$corner.txt; exit 1; }; \
	    echo "eco-model-changes: $$corner: $$(grep -E '^(arcs in both|largest change)' $(ECO_BUILD)/model_changes_$$corner.txt | tr '\n' ' ')"; \
	done
	@head -c 300000 $(BUILD)/handoff/rrm_SS.lib > $(ECO_BUILD)/model_cut_SS.lib
	@if python3 scripts/compare_models.py $(ECO_BUILD)/model_cut_SS.lib $(ECO_BUILD)/handoff/rrm_SS.lib > $(ECO_BUILD)/model_cut_SS.txt; then \
	    echo "eco-model-changes: a model cut off at 300 kB was read as whole"; exit 1; fi
	@echo "eco-model-changes: a model cut off at 300 kB was refused: $$(cat $(ECO_BUILD)/model_cut_SS.txt)"

# Equivalence of the ECO netlist with the patched RTL
eco-equiv: eco-final eco-synth
	$(ECO_MAKE) -o global_place EQUIV_STAGE=6_5_eco equiv

# Sign-off of the ECO layout, then the own checks on it
SIGNOFF_ECO = $(subst signoff/rrm.toml,signoff/rrm_eco.toml,$(SIGNOFF))

eco-signoff-run: eco-gds eco-synth rebuilt-views
	@mkdir -p $(LOGS)
	@echo "eco signoff: running, log in $(LOGS)/signoff_eco.log"
	$(SIGNOFF_ECO) $(SIGNOFF_FLAGS) --out build/signoff/eco > $(LOGS)/signoff_eco.log 2>&1; status=$$?; \
	    tail -3 $(LOGS)/signoff_eco.log; exit $$status

eco-checks: eco-gds eco-synth
	$(ECO_MAKE) CHECKS=build/checks_eco CHECK_LAYOUT=$(ECO_BUILD)/6_final.odb CHECK_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	    CLOCKS_BAD_LAYOUT=$(BUILD)/6_dpl.odb checks checks-bad
