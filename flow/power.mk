# Power breakdown of the block's sign-off run, by part, with a picture of
# its clock tree, and the block's power and drop during the memory test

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

# Power and static drop of the block during the memory test, from the
# test's own activity on the final netlist, against the block's power at the
# workload in its sign-off report and the block's drop limit
TEST_POWER_DIR ?= $(BUILD_DIR)/test_power
TEST_POWER_LAYOUT ?= $(BUILD_DIR)/6_final
TEST_POWER_LIMIT_MW = $(shell python3 -c "import json; print(round(json.load(open('$(BLOCK_REPORT)'))['figures']['power_mw'], 3))" 2>/dev/null)
TEST_IR_LIMIT_PCT := 2.0

test_power = python3 scripts/test_power.py --design $(DESIGN) --netlist $(TEST_POWER_LAYOUT).v \
  --def $(TEST_POWER_LAYOUT).def --spef $(TEST_POWER_LAYOUT)_typ.spef --sdc $(SDC_FILE) \
  --tech-lef $(TECH_LEF) --sc-lef $(SC_LEF) --macro-lefs $(MACRO_LEFS) --libs $(TYP_LIB_FILES) --simulator '$(GATE_SIMULATOR)' --activity '$(ACTIVITY_DUMP)' \
  --timer '$(BREAKDOWN_TOOL) -no_init -exit -threads $(THREADS)' --work $(TEST_POWER_DIR) \
  --limit-mw $(TEST_POWER_LIMIT_MW) --ir-limit-pct $(TEST_IR_LIMIT_PCT)

.PHONY: test-power test-power-self-test

test-power:
	@test -f $(BLOCK_REPORT) || { echo "test power: FAIL, no sign-off report $(BLOCK_REPORT)"; exit 1; }
	@$(test_power)

# Judge the last run again with a limit below its figure, a power report
# without its total, a missing input and the other product's name, and run
# the bench with DONE expected one edge early; each must fail
test-power-self-test: test-power
	@$(test_power) --self-test
