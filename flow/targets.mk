# Targets of the specification that the sign-off run does not judge

# Limits
CLOCK_INSERTION_LIMIT_NS := 2.7
CLOCK_SKEW_LIMIT_NS := 0.6
PORT_REGISTER_SPREAD_LIMIT_NS := 0.4
# Each clock window keeps this much of its limit as margin
CLOCK_WINDOW_MARGIN_NS := 0.1
# A port's clock and BIST clock pins, one of each for the main line's 13
# ports and the derivative's 14
SRAM_CLOCK_PINS_rosefinch := 26
SRAM_CLOCK_PINS_rosefinch_2k := 28
SRAM_CLOCK_PINS := $(SRAM_CLOCK_PINS_$(DESIGN))
LIBERTY_ERROR_LIMIT_PCT := 3.0
IR_DROP_TOTAL_PCT := 3.0

TARGET_DIR := $(BUILD_DIR)/targets
# The floorplan that the outline and utilization come from; a change in
# metal has none of its own and takes its base's
FLOORPLAN_DEF ?= $(BUILD_DIR)/2_floorplan.def
TARGET_CORNERS := slow typ fast
FINAL_ODB := $(BUILD_DIR)/6_final.odb
# Parasitics of one corner, extracted as sign-off does
corner_spef = $(BUILD_DIR)/6_final_$(1).spef
SIGNOFF_DIR := build/signoff
# Names of the sign-off runs, which a change's configurations rename
SIGNOFF_NAME ?= $(DESIGN)
ROW_SIGNOFF_NAME ?= $(ROW_DESIGN)
BLOCK_REPORT := $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/report.json
ROW_REPORT := $(SIGNOFF_DIR)/$(ROW_SIGNOFF_NAME)/report.json
# The sign-off run extracts the slow corner with its own rules. Its
# parasitics count only while they are newer than the layout.
SIGNOFF_SLOW_SPEF = $(firstword $(wildcard $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/parasitics/slow*.spef))

TARGET_CHECKS := target-clock target-utilization target-through target-liberty target-ir
.PHONY: check-targets check-targets-self-test $(TARGET_CHECKS)

# Run every check, so that one failure does not hide the others
check-targets:
	@echo "targets: $(BUILD_DIR) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ' with changes')"
	@passed=0; failed=0; \
	for check in $(TARGET_CHECKS); do \
	  echo "targets: $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "targets: $$check FAILED"; \
	  fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call clock_check,spef,log[,margin])
clock_check = ( TARGET_DATABASE=$(FINAL_ODB) TARGET_SPEF=$(1) TARGET_SDC=$(SDC_FILE) \
  TARGET_WINDOW_MARGIN=$(or $(3),$(CLOCK_WINDOW_MARGIN_NS)) \
  TARGET_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_NS) TARGET_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_NS) \
  TARGET_PORT_SPREAD_LIMIT=$(PORT_REGISTER_SPREAD_LIMIT_NS) TARGET_SRAM_CLOCK_PINS=$(SRAM_CLOCK_PINS) \
  $(call lay_out,scripts/target_clock.tcl,$(2)); status=$$?; $(call show_log,$(2)); exit $$status )

# Show what a layout session printed of its own
show_log = grep -E '^(clock|liberty):|^  (pass|FAIL|note) ' $(1) || { echo "  FAIL  nothing read from $(1)"; false; }

target-clock:
	@mkdir -p $(TARGET_DIR)
	@test -f $(FINAL_ODB) || { echo "  FAIL  no routed layout $(FINAL_ODB)"; exit 1; }
	@spef=$(call corner_spef,slow); \
	if [ -n "$(SIGNOFF_SLOW_SPEF)" ] && [ "$(SIGNOFF_SLOW_SPEF)" -nt $(FINAL_ODB) ]; then spef=$(SIGNOFF_SLOW_SPEF); fi; \
	echo "clock: parasitics $$spef"; \
	$(call clock_check,$$spef,$(TARGET_DIR)/clock.log)

# $(call utilization_check,floorplan)
utilization_check = python3 scripts/target_utilization.py --floorplan $(1) --routed $(BUILD_DIR)/6_final.def

target-utilization:
	@$(call utilization_check,$(FLOORPLAN_DEF))

# $(call through_check,netlist)
through_check = python3 scripts/target_through.py --netlist $(1)

target-through:
	@$(call through_check,$(BUILD_DIR)/6_final.v)

# $(call liberty_check,corner,model,prefix of the session files)
liberty_check = rm -f $(3).request.tcl $(3).measured.txt && \
  python3 scripts/target_liberty.py --liberty $(2) --corner $(1) --request $(3).request.tcl && \
  { VIEW_CORNER=$(1) VIEW_LIB_FILES='$(call view_libs,$(1))' TARGET_DATABASE=$(FINAL_ODB) TARGET_SPEF=$(call corner_spef,$(1)) \
    TARGET_SDC=$(VIEW_SDC) TARGET_REQUEST=$(3).request.tcl TARGET_MEASURED=$(3).measured.txt \
    $(call lay_out,scripts/target_liberty.tcl,$(3).log); status=$$?; $(call show_log,$(3).log); test $$status -eq 0; } && \
  python3 scripts/target_liberty.py --liberty $(2) --corner $(1) --measured $(3).measured.txt --limit $(LIBERTY_ERROR_LIMIT_PCT)

# One corner a session, as the models were written
target-liberty:
	@mkdir -p $(TARGET_DIR)
	@failed=0; \
	$(foreach corner,$(TARGET_CORNERS),$(call liberty_check,$(corner),$(BUILD_DIR)/$(DESIGN)_$(corner).lib,$(TARGET_DIR)/liberty_$(corner)) || failed=1;) \
	test $$failed -eq 0

# $(call ir_check,block report,row report)
ir_check = python3 scripts/target_ir.py --block $(1) --row $(2) --block-limits signoff/$(DESIGN).limits.toml \
  --row-limits signoff/$(ROW_DESIGN).limits.toml --total $(IR_DROP_TOTAL_PCT)

target-ir:
	@$(call ir_check,$(BLOCK_REPORT),$(ROW_REPORT))

# Each check must fail on a damaged copy of its input, in an item that
# passes on the real one
SELF_TEST_DIR := $(TARGET_DIR)/self_test

# $(call expect,label,pass or FAIL,item,command,output)
expect = { $(4); } > $(5) 2>&1; status=$$?; \
  if grep -q '^  $(2)  $(3)' $(5) && { [ $(2) = pass ] || [ $$status -ne 0 ]; }; then \
    echo "self-test: $(1): $(2) $(3), as expected"; \
  else \
    echo "self-test: $(1): FAILED, exit $$status without $(2) $(3), see $(5)"; failed=$$((failed + 1)); \
  fi

check-targets-self-test:
	@mkdir -p $(SELF_TEST_DIR)
	@test -f $(FINAL_ODB) || { echo "self-test: no routed layout $(FINAL_ODB)"; exit 1; }
	@failed=0; \
	dir=$(SELF_TEST_DIR); \
	echo "self-test: clock, one port register's clock net 100 times as heavy"; \
	$(call expect,clock as routed,pass,port_register_spread,$(call clock_check,$(call corner_spef,slow),$$dir/clock_real.log),$$dir/clock_real.out); \
	python3 scripts/target_damage.py spef-clock $(call corner_spef,slow) $$dir/damaged.spef --instance 'u_pix_pipe\.bus_out\[3\].*' || failed=$$((failed + 1)); \
	$(call expect,clock damaged,FAIL,port_register_spread,$(call clock_check,$$dir/damaged.spef,$$dir/clock.log),$$dir/clock.out); \
	echo "self-test: clock, the real layout held to a margin of 0.25 ns, over what its skew leaves"; \
	$(call expect,clock with a wider margin,FAIL,skew,$(call clock_check,$(call corner_spef,slow),$$dir/clock_margin.log,0.25),$$dir/clock_margin.out); \
	rm -f $$dir/damaged.spef; \
	echo "self-test: utilization, a floorplan with a tenth of its rows dropped"; \
	$(call expect,utilization as routed,pass,starting_utilization,$(call utilization_check,$(FLOORPLAN_DEF)),$$dir/utilization_real.out); \
	python3 scripts/target_damage.py def-rows $(FLOORPLAN_DEF) $$dir/rows.def || failed=$$((failed + 1)); \
	$(call expect,utilization damaged,FAIL,starting_utilization,$(call utilization_check,$$dir/rows.def),$$dir/utilization.out); \
	rm -f $$dir/rows.def; \
	echo "self-test: through, netlists with one middle flop of each bus bypassed"; \
	$(call expect,through as routed,pass,through_flops,$(call through_check,$(BUILD_DIR)/6_final.v),$$dir/through_real.out); \
	python3 scripts/target_damage.py netlist-bypass $(BUILD_DIR)/6_final.v $$dir/bypass.v --instance 'u_pix_pipe.middle_data[3]$$_DFF_P_' || failed=$$((failed + 1)); \
	$(call expect,through damaged,FAIL,through_flops,$(call through_check,$$dir/bypass.v),$$dir/through.out); \
	python3 scripts/target_damage.py netlist-bypass $(BUILD_DIR)/6_final.v $$dir/bypass.v --instance 'u_res_pipe.middle_data[5]$$_DFF_P_' || failed=$$((failed + 1)); \
	$(call expect,through damaged at the merger,FAIL,through_flops,$(call through_check,$$dir/bypass.v),$$dir/through_merger.out); \
	rm -f $$dir/bypass.v; \
	echo "self-test: liberty, a slow model with one arc 5% longer"; \
	$(call expect,liberty as written,pass,slow_worst_error,$(call liberty_check,slow,$(BUILD_DIR)/$(DESIGN)_slow.lib,$$dir/liberty_real),$$dir/liberty_real.out); \
	python3 scripts/target_damage.py liberty-scale $(BUILD_DIR)/$(DESIGN)_slow.lib $$dir/scaled.lib --pin 'pix_in[0]' || failed=$$((failed + 1)); \
	$(call expect,liberty damaged,FAIL,slow_worst_error,$(call liberty_check,slow,$$dir/scaled.lib,$$dir/liberty),$$dir/liberty.out); \
	echo "self-test: ir, copies of the block's report with set drops"; \
	report=$(BLOCK_REPORT); \
	if [ ! -f $$report ]; then \
	  echo "self-test: ir: no sign-off report of the block yet, so the copies start from a stand-in"; \
	  report=$$dir/stand_in.json; python3 scripts/target_damage.py report-stand-in $$report VDD VSS; \
	fi; \
	python3 scripts/target_damage.py report-drops $$report $$dir/block.json '*=1.5' && \
	python3 scripts/target_damage.py report-drops $$report $$dir/row.json '*=0.5' && \
	python3 scripts/target_damage.py report-drops $$report $$dir/row_high.json '*=0.5' VDD=1.6 || failed=$$((failed + 1)); \
	$(call expect,ir at 1.5% and 0.5%,pass,sum/VDD,$(call ir_check,$$dir/block.json,$$dir/row.json),$$dir/ir_real.out); \
	$(call expect,ir with the row at 1.6%,FAIL,sum/VDD,$(call ir_check,$$dir/block.json,$$dir/row_high.json),$$dir/ir.out); \
	$(call expect,ir without the row,FAIL,no sign-off report,$(call ir_check,$$dir/block.json,$$dir/missing.json),$$dir/ir_missing.out); \
	echo "self-test: $$failed failed"; \
	test $$failed -eq 0

# Each BIST clock pin on its port's clock net, after the tree and at the end
.PHONY: clock-pairs clock-pairs-self-test

clock-pairs:
	@mkdir -p $(TARGET_DIR)
	CLOCK_PAIRS_DATABASE=$(FINAL_ODB) $(call lay_out,flow/clock_pairs.tcl,$(TARGET_DIR)/clock_pairs.log); \
	  status=$$?; grep -E '^(check|clock pairs):' $(TARGET_DIR)/clock_pairs.log; exit $$status

clock-pairs-self-test:
	@mkdir -p $(TARGET_DIR)
	CLOCK_PAIRS_DATABASE=$(FINAL_ODB) CLOCK_PAIRS_SPLIT=1 $(call lay_out,flow/clock_pairs.tcl,$(TARGET_DIR)/clock_pairs_self_test.log); \
	  status=$$?; grep -E '^(check|clock pairs):' $(TARGET_DIR)/clock_pairs_self_test.log; exit $$status

# Clock nets below the trunk whose loads lie on both sides of a memory strip
.PHONY: clock-strips

clock-strips:
	@mkdir -p $(TARGET_DIR)
	STRIPS_DATABASE=$(FINAL_ODB) $(call lay_out,scripts/clock_strips.tcl,$(TARGET_DIR)/clock_strips.log); \
	  status=$$?; grep -E '^clock strips:' $(TARGET_DIR)/clock_strips.log; exit $$status

# Each LB bank's clock lead over its capture registers on the sign-off
# run's parasitics, or the flow's own where that run is older than the layout
.PHONY: lb-lead

lb-lead:
	@mkdir -p $(TARGET_DIR)
	@test -f $(FINAL_ODB) || { echo "lb lead: FAIL, no routed layout $(FINAL_ODB)"; exit 1; }
	@spef=$(call corner_spef,slow); \
	if [ -n "$(SIGNOFF_SLOW_SPEF)" ] && [ "$(SIGNOFF_SLOW_SPEF)" -nt $(FINAL_ODB) ]; then spef=$(SIGNOFF_SLOW_SPEF); fi; \
	LEAD_DATABASE=$(FINAL_ODB) LEAD_SPEF=$$spef LEAD_SDC=$(SDC_FILE) \
	  $(call lay_out,scripts/lb_lead.tcl,$(TARGET_DIR)/lb_lead.log); \
	  status=$$?; grep -E '^lb lead:' $(TARGET_DIR)/lb_lead.log || echo "lb lead: FAIL, nothing read from $(TARGET_DIR)/lb_lead.log"; exit $$status

# Delay cells by the memory inputs, functional or BIST, that they lead to
.PHONY: hold-cells

hold-cells:
	@python3 scripts/hold_cells.py --netlist $(BUILD_DIR)/6_final.v

# Signal nets that pass the first memory strip north of C0, and the spine
# tracks beside it: REF0 in the main line, LB1 in the derivative
SPINE_STRIP_rosefinch := u_lane.u_ref0.u_macro
SPINE_STRIP_rosefinch_2k := u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro
SPINE_STRIP ?= $(SPINE_STRIP_$(DESIGN))

.PHONY: spine-crossings

spine-crossings:
	@mkdir -p $(TARGET_DIR)
	@test -f $(FINAL_ODB) || { echo "spine crossings: FAIL, no routed layout $(FINAL_ODB)"; exit 1; }
	SPINE_DATABASE=$(FINAL_ODB) SPINE_STRIP=$(SPINE_STRIP) $(call lay_out,scripts/spine_crossings.tcl,$(TARGET_DIR)/spine_crossings.log); \
	  status=$$?; grep -E '^spine crossings:' $(TARGET_DIR)/spine_crossings.log | grep -v ': net '; exit $$status
