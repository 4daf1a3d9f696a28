# Release 2.5: a two-cycle loader, and a loaded burst that is its queue's candidate in its
# landing cycle. A new layout of the patched RTL, in the outline and pins of release 2.4.

LOAD_BUILD := build/rrm_load
LOAD_PATCHES := $(READY_PATCHES) eco/rrm_queues_2_5.patch $(wildcard eco/rrm_tb_2_5.patch)
LOAD_SDC := $(LOAD_BUILD)/constraints/rrm_func.sdc

.PHONY: load-sources load-gds load-images load-handoff load-check-views load-handoff-sdc load-model-changes \
        load-equiv load-equiv-bad load-signoff-run load-checks

# Logs of the targets that run here stay in the release's folder
LOAD_TARGETS := load-model-changes load-signoff-run load-equiv-bad
$(LOAD_TARGETS): private LOGS := $(LOAD_BUILD)/logs

# Patch a copy of the RTL, the testbench and the constraints
# The patches of releases 2.2, 2.3 and 2.4 go first.
load-sources:
	$(call patch_sources,$(LOAD_BUILD),$(LOAD_PATCHES),load-sources)

# Every stage of the flow, from synthesis to GDS, on the patched RTL in the release's folder
LOAD_SOURCES = $(addprefix $(LOAD_BUILD)/,$(SOURCES))
LOAD_CONSTRAINTS = $(addprefix $(LOAD_BUILD)/,$(CONSTRAINTS))
LOAD_MAKE = $(MAKE) --no-print-directory BUILD=$(LOAD_BUILD) SOURCES="$(LOAD_SOURCES)" SDC_FILE=$(LOAD_SDC) \
    CONSTRAINTS="$(LOAD_CONSTRAINTS)" PLACED_PICTURE=doc/images/load_placed.png ROUTED_PICTURE=doc/images/load_routed.png

load-gds: load-sources
	$(LOAD_MAKE) gds

load-images: load-gds
	$(LOAD_MAKE) image

# Hand-off views of the release and their read-back
load-handoff: load-gds
	$(LOAD_MAKE) handoff

load-check-views: load-handoff
	$(LOAD_MAKE) SIGNOFF_REPORT=build/signoff/load/report.json check-views check-views-bad

# The hand-off SDC may not move the hold check of the hand-off registers
load-handoff-sdc: load-handoff eco-handoff
	$(call handoff_sdc_check,$(LOAD_BUILD),load-handoff-sdc)

# What changed in the timing model against release 2.4, corner by corner
load-model-changes: ready-handoff load-handoff
	$(call model_changes,$(READY_BUILD)/handoff,$(LOAD_BUILD),load-model-changes)

# Equivalence of the routed netlist with the patched RTL, and its refusal of release 2.4's RTL
# The netlist is written from the layout before fill, so the finish stage's netlist stays as written.
load-equiv: load-gds
	$(LOAD_MAKE) -o global_place EQUIV_STAGE=6_5_eco equiv

load-equiv-bad: load-equiv ready-sources
	@mkdir -p $(LOAD_BUILD)/bad $(LOGS)
	@echo "load-equiv-bad: the routed netlist against the RTL of release 2.4 must fail the proof"
	@if $(MAKE) --no-print-directory BUILD=$(LOAD_BUILD) SOURCES="$(READY_SOURCES)" SDC_FILE=$(LOAD_SDC) -o global_place \
	        EQUIV_STAGE=6_5_eco EQUIV_DIR=$(shell realpath -m $(LOAD_BUILD)/bad)/equiv equiv > $(LOGS)/load_equiv_bad.log 2>&1; then \
	    echo "load-equiv-bad: FAILED, the proof passed against release 2.4's RTL"; exit 1; fi
	@grep 'equiv: FAILED with exit code' $(LOGS)/load_equiv_bad.log || \
	    { tail -5 $(LOGS)/load_equiv_bad.log; echo "load-equiv-bad: FAILED, the proof stopped for another reason"; exit 1; }
	@echo "load-equiv-bad: refused as expected"

# Sign-off of the release
SIGNOFF_LOAD = $(subst signoff/rrm.toml,signoff/rrm_load.toml,$(SIGNOFF))

load-signoff-run: load-gds rebuilt-views ready-gds
	@mkdir -p $(LOGS)
	@echo "load signoff: running, log in $(LOGS)/signoff_load.log"
	$(SIGNOFF_LOAD) $(SIGNOFF_FLAGS) --out build/signoff/load > $(LOGS)/signoff_load.log 2>&1; status=$$?; \
	    tail -3 $(LOGS)/signoff_load.log; exit $$status

# Own checks on the release's layout and their bad inputs
# The layout is new, so every spare stands in its island, tied, as in release 2.1.
LOAD_CHECK_MAKE = $(LOAD_MAKE) CHECKS=$(LOAD_BUILD)/checks CHECK_LAYOUT=$(LOAD_BUILD)/6_final.odb \
    CHECK_CHAINS=$(LOAD_BUILD)/scan_chains.txt

load-checks: load-gds
	$(LOAD_CHECK_MAKE) check-spares-final check-spares-bad check-clocks-spare-bad checks checks-bad
