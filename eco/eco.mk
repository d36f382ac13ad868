# Change in metal on the released base

CHANGE_NAME := dropped_start
CHANGE_DIR := build/eco
CHANGE_ROW_DIR := build/eco_row
CHANGE_SOURCE := $(CHANGE_DIR)/source
CHANGE_PATCH := eco/$(CHANGE_NAME).patch
CHANGE_SCRIPT := eco/$(CHANGE_NAME).tcl
BASE_DIR := build/$(DESIGN)
BASE_GDS_CHECKSUM := eco/base_gds.sha256

CHANGE_MAKE = $(MAKE) --no-print-directory CHANGE=$(CHANGE_NAME) BUILD_DIR=$(CHANGE_DIR) \
  SIGNOFF_NAME=rosefinch_eco ROW_SIGNOFF_NAME=rosefinch_row_eco ROW_DIR=$(CHANGE_ROW_DIR) BLOCK_DIR=$(CHANGE_DIR)
# Masks that the change must leave as released: every layer below Metal1,
# Via4 and up, and TopMetal1 with its supply grid. New wires stay on Metal1
# to Metal3, but a rerouted net gives up its old wires on Metal4 too.
HELD_LAYERS := Activ GatPoly Cont NWell pSD Via4 Metal5 TopVia1 TopMetal1
MASK_DIR := $(CHANGE_DIR)/masks
LAYER_PROPERTIES := $(PLATFORM_DIR)/sg13g2.lyp

.PHONY: change change-source change-row change-base-checksum signoff-change signoff-change-row change-masks change-masks-self-test \
  change-checks change-handoff

# Build the base, then the change in its own folder
change: final views
	$(CHANGE_MAKE) synth $(CHANGE_DIR)/1_synth_patched.v final views $(CHANGE_DIR)/6_final.png

change-source:
	$(CHANGE_MAKE) $(CHANGE_SOURCE)/applied

# Row of four changed blocks
change-row: change
	$(CHANGE_MAKE) row

signoff-change: change-source
	$(SIGNOFF) run signoff/rosefinch_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-change-row: change-source
	$(SIGNOFF) run signoff/rosefinch_row_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Layers of the change's GDS against the base's
change-masks:
	@mkdir -p $(MASK_DIR)
	@$(STREAM_PYTHON) scripts/mask_diff.py --base $(BASE_DIR)/6_final.gds --change $(CHANGE_DIR)/6_final.gds \
	  --layers $(LAYER_PROPERTIES) --hold $(HELD_LAYERS) --output $(MASK_DIR)/layers.txt

# A box added on a held layer must be refused
change-masks-self-test:
	@$(STREAM_PYTHON) scripts/mask_diff.py --self-test --base $(BASE_DIR)/6_final.gds \
	  --layers $(LAYER_PROPERTIES) --hold $(HELD_LAYERS) --work $(MASK_DIR)/self_test

# The project's own checks on the changed block and its row
CHANGE_CHECKS := check-scan check-reset check-targets row-flat-timing spare-check kept-nets power-breakdown \
  check-scan-self-test check-reset-self-test check-targets-self-test row-flat-timing-self-test \
  spare-check-self-test power-breakdown-self-test
change-checks:
	@passed=0; failed=0; \
	for check in $(CHANGE_CHECKS); do \
	  echo "change checks: $$check"; \
	  if $(CHANGE_MAKE) SPARE_LIST=$(BASE_DIR)/reports/3_place_spares.txt FLOORPLAN_DEF=$(BASE_DIR)/2_floorplan.def \
	    $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "change checks: $$check FAILED"; \
	  fi; \
	done; \
	echo "change checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Record the checksum of the base's GDS at its release
change-base-checksum: final
	cd $(BASE_DIR) && sha256sum 6_final.gds > $(CURDIR)/$(BASE_GDS_CHECKSUM)
	@cat $(BASE_GDS_CHECKSUM)

ifneq ($(CHANGE),)
BASE_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(patsubst rtl/%,$(CHANGE_SOURCE)/rtl/%,$(BASE_RTL_FILES))
CHANGE_TB_FILES := $(patsubst tb/%,$(CHANGE_SOURCE)/tb/%,$(TB_FILES))

# Patch a copy of the sources
$(CHANGE_DIR)/source.sum: $(BASE_RTL_FILES) $(TB_FILES) $(CHANGE_PATCH) FORCE
	$(call stamp,)

$(CHANGE_SOURCE)/applied: $(CHANGE_DIR)/source.sum
	rm -rf $(CHANGE_SOURCE) && mkdir -p $(CHANGE_SOURCE)
	cp -r rtl tb $(CHANGE_SOURCE)/
	patch -p1 -s -d $(CHANGE_SOURCE) < $(CHANGE_PATCH)
	touch $@

$(RTL_FILES) $(CHANGE_TB_FILES): $(CHANGE_SOURCE)/applied

# Build the operators as the base did, so that the change's netlist stays
# close enough to the base's for the equivalence proof
export SYNTH_LIKE := $(BASE_DIR)/reports/synth/choices.txt
export SYNTH_BORDERS := $(BASE_DIR)/reports/synth/borders.txt
$(BUILD_DIR)/1_synth.sum: $(SYNTH_LIKE) $(SYNTH_BORDERS)

# The base's netlist with the changed modules synthesized anew, which the
# change's layout is proved against
$(BUILD_DIR)/1_synth_patched.v: $(BUILD_DIR)/1_synth.v $(BASE_DIR)/1_synth_modules.v scripts/swap_module.py
	python3 scripts/swap_module.py --base $(BASE_DIR)/1_synth_modules.v --change $(BUILD_DIR)/1_synth_modules.v \
	  --modules $(APART_MODULES) --output $@

# Start only from the released base, checked by its GDS
$(CHANGE_DIR)/base_check.txt: $(BASE_DIR)/6_final.gds $(BASE_GDS_CHECKSUM)
	@mkdir -p $(@D)
	@cd $(BASE_DIR) && sha256sum -c $(CURDIR)/$(BASE_GDS_CHECKSUM) > $(CURDIR)/$@.new 2>&1 || \
	  { cat $(CURDIR)/$@.new; echo "eco: FAIL, $(BASE_DIR)/6_final.gds is not the released base"; exit 1; }
	@mv $@.new $@
	@echo "eco: base GDS matches the released checksum"

# Make the change on the base's routed database
CHANGE_SCRIPTS := $(CHANGE_SCRIPT) flow/settings.tcl flow/load.tcl flow/stage.tcl flow/reports.tcl flow/checks.tcl

$(BUILD_DIR)/6_final.sum: $(BASE_DIR)/6_final.odb $(CHANGE_DIR)/base_check.txt $(CHANGE_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp,CHANGE=$(CHANGE) $(FAST_LIB_FILES) $(RCX_RULES))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.sum
	$(call timed,ECO_BASE_DB=$(BASE_DIR)/6_final.odb FLOW_DIR=flow \
	  $(call lay_out,$(CHANGE_SCRIPT),$(LOG_DIR)/6_final.log),6_final)
	@grep '^eco:' $(LOG_DIR)/6_final.log
	@cat $(REPORTS_DIR)/6_final_timing.txt
endif
