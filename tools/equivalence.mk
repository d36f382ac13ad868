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
# the resolved folder on inputs in in/.
define prove_equivalence
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: write the placed netlist without $(EQUIV_SCAN_OUTPUTS)"
	@{ echo 'read_db $(abspath $(BUILD_DIR))/3_place.odb'; \
	  echo 'foreach term [[ord::get_db_block] getBTerms] {'; \
	  echo '  if {[string match {$(EQUIV_SCAN_OUTPUTS)*} [$$term getName]]} { odb::dbBTerm_destroy $$term }'; \
	  echo '}'; \
	  echo 'write_verilog $(abspath $(1))/in/net.v'; } > $(1)/netlist.tcl
	$(LAYOUT) $(LAYOUT_OPTIONS) $(1)/netlist.tcl > $(1)/netlist.log 2>&1
	@echo "equivalence: write the reference from the RTL"
	$(REFERENCE) --top $(DESIGN) -G WINDOW_W=$(WINDOW_W) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) --findings $(1)/in/ref.findings --threads $(THREADS) \
	  -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1
	@awk '$$1 ~ /^(x|z|undriven|full_case|parallel_case|latch)$$/ {print "equivalence: the reference reports " $$0}' $(1)/in/ref.findings
	@if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(1)/in/stages; \
	  else echo "equivalence: no synthesis stages in $(EQUIV_STAGES), so the search has no hints"; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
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
	@echo "equivalence: prove, at most $(EQUIV_BUDGET_S) s"
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -n 5 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status), see $(1)/check.log"; exit 1; fi
	@touch $@
	@echo "equivalence: proved"
endef

$(EQUIV_DIR)/passed: $(BUILD_DIR)/3_place.odb $(RTL_FILES) $(RTL_HEADERS) tools/equivalence.mk
	$(call prove_equivalence,$(EQUIV_DIR),$(RTL_FILES))

# The main line against the RTL of its last release, taken from the
# repository's history
EQUIV_RELEASE ?= 3700587
EQUIV_RELEASE_DIR = $(BUILD_DIR)/equivalence_release
EQUIV_RELEASE_RTL = $(BUILD_DIR)/release_rtl

.PHONY: equivalence-release

equivalence-release: $(EQUIV_RELEASE_DIR)/passed

$(EQUIV_RELEASE_DIR)/passed: $(BUILD_DIR)/3_place.odb tools/equivalence.mk
	@rm -rf $(EQUIV_RELEASE_RTL)
	@mkdir -p $(EQUIV_RELEASE_RTL)
	@echo "equivalence: take the RTL of $(EQUIV_RELEASE)"
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(EQUIV_RELEASE_RTL)
	$(call prove_equivalence,$(EQUIV_RELEASE_DIR),$$(ls $(EQUIV_RELEASE_RTL)/rtl/*.sv))
