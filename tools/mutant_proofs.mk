# Equivalence check of one mutant against the RTL, from reset

CHECKER_MUTANT ?= rosefinch_15
CHECKER_BUDGET_S ?= 400
CHECKER_DIR = build/formal/checker/$(CHECKER_MUTANT)

.PHONY: prove-mutant-checker checker-inputs

# The checker takes a netlist as its candidate, so the mutant is synthesized
# first. Its file list is read once the copy exists, which is why the copy is
# a prerequisite of its own.
checker-inputs:
	@rm -rf $(CHECKER_DIR)
	@mkdir -p $(CHECKER_DIR)/in $(CHECKER_DIR)/mutant
	@echo "checker: apply $(CHECKER_MUTANT) to a copy of rtl/"
	cp rtl/*.sv $(CHECKER_DIR)/mutant/
	bash formal/mutants/$(CHECKER_MUTANT).sh $(CHECKER_DIR)/mutant
	@echo "checker: write the reference from the unchanged RTL"
	$(REFERENCE) --top $(DESIGN) -G WINDOW_W=$(WINDOW_W) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  --findings $(CHECKER_DIR)/in/ref.findings --threads $(THREADS) \
	  -o $(CHECKER_DIR)/in/ref.v $(RTL_FILES) > $(CHECKER_DIR)/ref.log 2>&1

# The checker refuses paths through a link (build/ is one), so it runs in the
# resolved folder on inputs in in/.
prove-mutant-checker: checker-inputs
	@echo "checker: synthesize the mutant"
	$(call synthesize,$(DESIGN),$(wildcard $(abspath $(CHECKER_DIR))/mutant/*.sv),WINDOW_W=$(WINDOW_W),,$(SDC_FILE),$(abspath $(CHECKER_DIR))/in/net.v,$(abspath $(CHECKER_DIR))/synth,$(abspath $(CHECKER_DIR))/synth.log)
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: coupled"; \
	  echo "clock_gates: as_enables"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(CHECKER_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $(CHECKER_DIR)/job.yaml
	@echo "checker: prove $(CHECKER_MUTANT), at most $(CHECKER_BUDGET_S) s"
	cd "$$(realpath $(CHECKER_DIR))" && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -n 1 check.log; \
	  case $$status in \
	    0) echo "checker: $(CHECKER_MUTANT) PROVED";; \
	    1) echo "checker: $(CHECKER_MUTANT) COUNTEREXAMPLE";; \
	    2) echo "checker: $(CHECKER_MUTANT) UNDECIDED";; \
	    *) echo "checker: did not run (exit $$status), see $(CHECKER_DIR)/check.log"; exit 1;; \
	  esac
