# Equivalence check of the placed netlist against the RTL

EQUIVALENCE := eqcheck
REFERENCE := gatesyn ref
EQUIV_BUDGET_S ?= 900
EQUIV_DIR = $(BUILD_DIR)/equivalence
EQUIV_STAGES = $(BUILD_DIR)/stages
EQUIV_CLOCKS := clk cfg_clk
EQUIV_SCAN_OUTPUTS := scan_out

# Quote a list for the job file
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

.PHONY: equivalence

equivalence: $(EQUIV_DIR)/passed

# $(call prove_equivalence,folder,rtl files). The checker refuses inputs in
# its working folder and paths through a link (build/ is one), so it runs in
# the resolved folder on inputs in in/. Clock gates that the placement split
# by channel have no partner in the RTL, so the RTL is proved against the
# netlist with the clones folded back, and that netlist against the placed
# one register by register, where a clone may stand for its gate.
EQUIV_CLONES = $(REPORTS_DIR)/3_place_gate_clones.txt

define prove_equivalence
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: write the placed netlist without $(EQUIV_SCAN_OUTPUTS), and with its gate clones folded back"
	@test -f $(EQUIV_CLONES) || { echo "equivalence: FAIL, no list of gate clones $(EQUIV_CLONES)"; exit 1; }
	EQUIV_DATABASE=$(abspath $(BUILD_DIR))/3_place.odb EQUIV_SCAN_OUTPUTS=$(EQUIV_SCAN_OUTPUTS) \
	  EQUIV_CLONES=$(abspath $(EQUIV_CLONES)) EQUIV_NETLIST=$(abspath $(1))/in/net.v EQUIV_FOLDED=$(abspath $(1))/in/folded.v \
	  $(LAYOUT) $(LAYOUT_OPTIONS) scripts/equivalence_netlists.tcl > $(1)/netlist.log 2>&1
	@grep '^equivalence:' $(1)/netlist.log
	@echo "equivalence: write the reference from the RTL"
	$(REFERENCE) --top $(DESIGN) -G WINDOW_W=$(WINDOW_W) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) --findings $(1)/in/ref.findings --threads $(THREADS) \
	  -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1
	@awk '$$1 ~ /^(x|z|undriven|full_case|parallel_case|latch)$$/ {print "equivalence: the reference reports " $$0}' $(1)/in/ref.findings
	@if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(1)/in/stages; \
	  else echo "equivalence: no synthesis stages in $(EQUIV_STAGES), so the search has no hints"; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/folded.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(1)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	@{ echo "input_paths:"; \
	  echo "  - ['in/folded.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "golden_x: free"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: clones.json"; } > $(1)/clones.yaml
	@echo "equivalence: prove the RTL against the folded netlist, at most $(EQUIV_BUDGET_S) s"
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -n 5 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status), see $(1)/check.log"; exit 1; fi
	@echo "equivalence: prove the folded netlist against the placed one, at most $(EQUIV_BUDGET_S) s"
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config clones.yaml > clones.log 2>&1; \
	  status=$$?; tail -n 2 clones.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: clones not proved (exit $$status), see $(1)/clones.log"; exit 1; fi
	@touch $@
	@echo "equivalence: proved"
endef

$(EQUIV_DIR)/passed: $(BUILD_DIR)/3_place.odb $(RTL_FILES) $(RTL_HEADERS) tools/equivalence.mk scripts/equivalence_netlists.tcl
	$(call prove_equivalence,$(EQUIV_DIR),$(RTL_FILES))

# Each product's RTL against that of its last release. The define holds
# the read data capture gates open, which leaves the clocks of the release
# unchanged, and the patches put the intended changes of function into the
# release's copy, so that the proof covers the rest. The checker takes a
# word-level reference as the golden design alone, so both references are
# proved against one netlist that synthesis builds from the new RTL with the
# define: the new reference first, which shows the netlist true to it, then
# the release's. Each self-test leaves out the define or the patches, and
# the release's proof must then end in a difference.
EQUIV_RELEASE ?= b55471b
EQUIV_RELEASE_DEFINES := ROSEFINCH_CAPTURE_OPEN
EQUIV_RELEASE_PATCHES := formal/held_check_bit.patch
EQUIV_RELEASE_DIR = $(BUILD_DIR)/equivalence_release
EQUIV_RELEASE_SELF_TEST_DIR = $(BUILD_DIR)/equivalence_release_self_test
EQUIV_RELEASE_PATCH_SELF_TEST_DIR = $(BUILD_DIR)/equivalence_release_patch_self_test

.PHONY: equivalence-release equivalence-release-self-test equivalence-release-patch-self-test

# The release proofs take the product's top. The patch's self-test takes
# the one module that the patches change.
RELEASE_TOP = $(DESIGN)
RELEASE_PARAMETERS = -G WINDOW_W=$(WINDOW_W)
RELEASE_CLOCKS = $(EQUIV_CLOCKS)

# $(call write_reference,folder,name,defines,include folder,rtl files)
define write_reference
	$(REFERENCE) --top $(RELEASE_TOP) $(RELEASE_PARAMETERS) $(foreach define,$(3),-D $(define)) -I $(4) \
	  $(foreach lib,$(LIB_FILES),--lib $(lib)) --findings $(1)/in/$(2).findings --threads $(THREADS) \
	  -o $(1)/in/$(2).v $(5) > $(1)/$(2).log 2>&1
	@awk '$$1 ~ /^(x|z|undriven|full_case|parallel_case|latch)$$/ {print "equivalence: the $(2) reference reports " $$0}' \
	  $(1)/in/$(2).findings
endef

# $(call prove_against,folder,reference name,exit status that passes)
define prove_against
	@{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/net.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: '$(RELEASE_TOP)'"; \
	  echo "verilog_design2_top: '$(RELEASE_TOP)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(RELEASE_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: $(2).json"; } > $(1)/$(2).yaml
	@echo "equivalence: prove the netlist against the $(2) reference, at most $(EQUIV_BUDGET_S) s"
	@cd "$$(realpath $(1))" && start=$$(date +%s); $(EQUIVALENCE) --config $(2).yaml > $(2).check.log 2>&1; \
	  status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(2).time; tail -n 1 $(2).check.log; \
	  echo "equivalence: exit $$status after $$(cat $(2).time)"; \
	  if [ $$status -ne $(3) ]; then echo "equivalence: FAIL, exit $(3) was expected, see $(1)/$(2).check.log"; exit 1; fi
endef

# $(call prove_release,folder,defines,exit status of the release's proof
# that passes,patches)
define prove_release
	@rm -rf $(1)
	@mkdir -p $(1)/in $(1)/release
	@echo "equivalence: take the RTL of $(EQUIV_RELEASE)"
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(1)/release
	$(foreach patch,$(4),@echo "equivalence: apply $(patch) to the release's RTL"
	cd $(1)/release && GIT_CEILING_DIRECTORIES="$$(realpath ..)" git apply --verbose $(CURDIR)/$(patch)
	)
	@echo "equivalence: write the release reference"
	$(call write_reference,$(1),release,,$(1)/release/rtl,$$(ls $(1)/release/rtl/*.sv))
	@echo "equivalence: write the new reference$(if $(2), with $(2))"
	$(call write_reference,$(1),new,$(2),rtl,$(RTL_FILES))
	@echo "equivalence: synthesize the new RTL$(if $(2), with $(2))"
	$(SYNTHESIS) --top $(RELEASE_TOP) $(RELEASE_PARAMETERS) $(foreach define,$(2),-D $(define)) -I rtl \
	  $(foreach lib,$(LIB_FILES),--lib $(lib)) --lef $(TECH_LEF) --same-polarity --threads $(THREADS) \
	  --stages $(1)/in/stages -o $(1)/in/net.v $(RTL_FILES) > $(1)/synthesis.log 2>&1
	$(call prove_against,$(1),new,0)
	$(call prove_against,$(1),release,$(3))
endef

equivalence-release: $(EQUIV_RELEASE_DIR)/passed

$(EQUIV_RELEASE_DIR)/passed: $(RTL_FILES) $(RTL_HEADERS) $(EQUIV_RELEASE_PATCHES) tools/equivalence.mk
	$(call prove_release,$(EQUIV_RELEASE_DIR),$(EQUIV_RELEASE_DEFINES),0,$(EQUIV_RELEASE_PATCHES))
	@touch $@
	@echo "equivalence: proved equal to $(EQUIV_RELEASE)"

# Exit 1 is a difference found, and 2 no answer, which proves nothing
equivalence-release-self-test:
	$(call prove_release,$(EQUIV_RELEASE_SELF_TEST_DIR),,1,$(EQUIV_RELEASE_PATCHES))
	@echo "equivalence self-test: pass, the netlist with the capture gates in use differs from $(EQUIV_RELEASE)"

# The patches' difference shows in the whole block only after a memory test
# of over 44,000 cycles, and that proof ends without an answer (exit 2 after
# 737 s), so this self-test proves the changed module alone, whose status
# inputs are ports
equivalence-release-patch-self-test: RELEASE_TOP := mbist_sequencer
equivalence-release-patch-self-test: RELEASE_PARAMETERS := -G LB_BANKS=$(shell sed -n 's/.*localparam int LB_BANKS = \([0-9]*\);.*/\1/p' rtl/$(DESIGN).sv)
equivalence-release-patch-self-test: RELEASE_CLOCKS := clk
equivalence-release-patch-self-test:
	$(call prove_release,$(EQUIV_RELEASE_PATCH_SELF_TEST_DIR),,1)
	@echo "equivalence self-test: pass, the memory test sequencer differs from $(EQUIV_RELEASE)'s without $(EQUIV_RELEASE_PATCHES)"
