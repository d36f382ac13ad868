# Power breakdown of the block's sign-off run, by part, with a picture of
# its clock tree

POWER_RUN ?= $(SIGNOFF_DIR)/$(SIGNOFF_NAME)
POWER_DIR := $(BUILD_DIR)/power
POWER_LABEL ?= $(DESIGN)
SRAM_LEFS := $(MACRO_LEFS)

.PHONY: power-breakdown power-breakdown-self-test

# $(call power_report,run folder,output folder,table)
power_report = python3 scripts/power_breakdown.py --tables $(2) --signoff-table $(3) \
  --netlist $(1)/layout/final.v --activity $(1)/activity/activity.tcl --label '$(POWER_LABEL)' \
  --output $(2)/breakdown.rst --tsv $(2)/breakdown.tsv

power-breakdown:
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "power breakdown: FAIL, no power table in $(POWER_RUN)"; exit 1; }
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@echo "power breakdown: reading $(POWER_RUN)"
	@$(call power_tables,$(POWER_RUN),$(POWER_DIR),$(POWER_DIR)/tables.log) || { tail -3 $(POWER_DIR)/tables.log; exit 1; }
	@$(call power_report,$(POWER_RUN),$(POWER_DIR),$(POWER_RUN)/power/instances.tsv)
	@$(STREAM_PYTHON) scripts/clock_picture.py --tables $(POWER_DIR) --def $(POWER_RUN)/layout/final.def \
	  --lef $(SRAM_LEFS) --title '$(DESIGN) clock tree ($(POWER_LABEL))' --output $(POWER_DIR)/clock_tree.png

# Give the report a sign-off table with one cell's power changed, which it
# must refuse
power-breakdown-self-test: power-breakdown
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$6 = $$6 * 2 + 1e-3 } { print }' $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/damaged.tsv
	@if $(call power_report,$(POWER_RUN),$(POWER_DIR),$(POWER_DIR)/damaged.tsv) > $(POWER_DIR)/self_test.log 2>&1; then \
	  echo "power breakdown self-test: FAIL, a changed cell power was accepted"; exit 1; \
	else \
	  grep 'FAIL' $(POWER_DIR)/self_test.log; echo "power breakdown self-test: pass, the changed table is refused"; \
	fi
