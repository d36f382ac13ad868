# Hand-off of each product's block and row

HANDOFF_VERSION ?= 4.2
HANDOFF_ROOT := build/handoff
HANDOFF_DIR := $(HANDOFF_ROOT)/$(DESIGN)-$(HANDOFF_VERSION)
HANDOFF_WORK := $(HANDOFF_ROOT)/work/$(DESIGN)
HANDOFF_LOG_DIR := $(HANDOFF_WORK)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

# The signed-off layouts, which are read and never rebuilt from here.
# HANDOFF_ALLOW_OPEN=1 writes a hand-off that the sign-off runs do not
# cover, and the manifest says why.
HANDOFF_BLOCK_DIR ?= build/$(DESIGN)
HANDOFF_ROW_DIR ?= build/$(ROW_DESIGN)
HANDOFF_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
HANDOFF_BLOCK_REPORT ?= $(HANDOFF_SIGNOFF_DIR)/$(DESIGN)/report.json
HANDOFF_ROW_REPORT ?= $(HANDOFF_SIGNOFF_DIR)/$(ROW_DESIGN)/report.json
HANDOFF_MODEL ?= tb/rosefinch_model.sv
# A change in metal names the release whose base layers it needs; a new
# base names none
HANDOFF_BASE ?=
HANDOFF_ALLOW_OPEN ?= 0

# Block parasitics with max RC at slow, nominal RC at typ and min RC at fast
HANDOFF_SLOW_SPEF ?= $(HANDOFF_BLOCK_DIR)/6_final_slow.spef
HANDOFF_TYP_SPEF ?= $(HANDOFF_BLOCK_DIR)/6_final_typ.spef
HANDOFF_FAST_SPEF ?= $(HANDOFF_BLOCK_DIR)/6_final_fast.spef
handoff_spef = $(if $(filter slow,$(1)),$(HANDOFF_SLOW_SPEF),$(if $(filter typ,$(1)),$(HANDOFF_TYP_SPEF),$(HANDOFF_FAST_SPEF)))

# Row parasitics of each corner
HANDOFF_ROW_SLOW_SPEF ?= $(HANDOFF_ROW_DIR)/6_final_slow.spef
HANDOFF_ROW_TYP_SPEF ?= $(HANDOFF_ROW_DIR)/6_final_typ.spef
HANDOFF_ROW_FAST_SPEF ?= $(HANDOFF_ROW_DIR)/6_final_fast.spef
handoff_row_spef = $(if $(filter slow,$(1)),$(HANDOFF_ROW_SLOW_SPEF),$(if $(filter typ,$(1)),$(HANDOFF_ROW_TYP_SPEF),$(HANDOFF_ROW_FAST_SPEF)))

# Corner names as the sign-off runs give them to the constraints
handoff_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
handoff_role = $(if $(filter typ,$(1)),typical,$(1))

# Files taken as they are, each as source:name
HANDOFF_COPIES = \
  $(HANDOFF_BLOCK_DIR)/6_final.gds:$(DESIGN)/$(DESIGN).gds \
  $(HANDOFF_BLOCK_DIR)/$(DESIGN).lef:$(DESIGN)/$(DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BLOCK_DIR)/$(DESIGN)_$(corner).lib:$(DESIGN)/$(DESIGN)_$(corner).lib) \
  $(HANDOFF_BLOCK_DIR)/6_final.v:$(DESIGN)/$(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)):$(DESIGN)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF_MODEL):model/rosefinch_model.sv \
  doc/reference_model.rst:model/reference_model.rst \
  $(HANDOFF_ROW_DIR)/6_final.gds:$(ROW_DESIGN)/$(ROW_DESIGN).gds \
  $(HANDOFF_ROW_DIR)/6_final.v:$(ROW_DESIGN)/$(ROW_DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row_spef,$(corner)):$(ROW_DESIGN)/$(ROW_DESIGN)_$(corner).spef) \
  scripts/row_flat_timing.tcl:scripts/row_flat_timing.tcl \
  scripts/handoff_timing.tcl:scripts/handoff_timing.tcl

HANDOFF_REPORTS = $(HANDOFF_BLOCK_REPORT) $(HANDOFF_ROW_REPORT)
HANDOFF_INPUTS = $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) \
  $(foreach dir,$(HANDOFF_BLOCK_DIR) $(HANDOFF_ROW_DIR),$(dir)/6_final.odb $(dir)/6_final.def) \
  $(HANDOFF_REPORTS) $(BLOCK_SDC) $(ROW_SDC_FILE)

# $(call handoff_netlist,database,netlist with supplies,netlist,def,log)
handoff_netlist = HANDOFF_DATABASE=$(1) HANDOFF_PG_NETLIST=$(2) HANDOFF_NETLIST=$(3) HANDOFF_DEF=$(4) \
  $(call lay_out,flow/handoff_netlist.tcl,$(5))

# $(call handoff_sdc,mode,corner,libraries,parasitics,sdc,output,log), after
# HANDOFF_DEF (and HANDOFF_LEFS, the views of the blocks in it), or the
# netlists of a flat row
handoff_sdc = SIGNOFF_MODE=$(1) SDC_MODE=$(1) SIGNOFF_CORNER=$(call handoff_corner_name,$(2)) \
  SIGNOFF_ROLE=$(call handoff_role,$(2)) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(3)' HANDOFF_SPEF=$(4) \
  HANDOFF_SDC=$(5) HANDOFF_SDC_OUTPUT=$(HANDOFF_DIR)/$(6) $(call constrain,flow/handoff_sdc.tcl,$(7)) || \
  { echo "handoff: see $(7)"; exit 1; }; \
  echo "handoff: wrote $(6) from $(5)"

# Constraints of one mode and corner: the block's, the row's on the block
# models of that corner, and the row's with every block flat
define handoff_constraints
	@HANDOFF_DEF=$(HANDOFF_BLOCK_DIR)/6_final.def \
	  $(call handoff_sdc,$(1),$(2),$(call view_libs,$(2)),$(HANDOFF_DIR)/$(DESIGN)/$(DESIGN)_$(2).spef,$(BLOCK_SDC),$(DESIGN)/$(DESIGN)_$(1)_$(2).sdc,$(HANDOFF_LOG_DIR)/sdc_$(DESIGN)_$(1)_$(2).log)
	@HANDOFF_DEF=$(HANDOFF_ROW_DIR)/6_final.def HANDOFF_LEFS=$(HANDOFF_DIR)/$(DESIGN)/$(DESIGN).lef \
	  $(call handoff_sdc,$(1),$(2),$(call view_libs,$(2)) $(HANDOFF_DIR)/$(DESIGN)/$(DESIGN)_$(2).lib,$(HANDOFF_DIR)/$(ROW_DESIGN)/$(ROW_DESIGN)_$(2).spef,$(ROW_SDC_FILE),$(ROW_DESIGN)/$(ROW_DESIGN)_$(1)_$(2).sdc,$(HANDOFF_LOG_DIR)/sdc_$(ROW_DESIGN)_$(1)_$(2).log)
	@HANDOFF_TOP=$(ROW_DESIGN) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(ROW_DESIGN)/$(ROW_DESIGN).v \
	  HANDOFF_BLOCK_NETLIST=$(HANDOFF_DIR)/$(DESIGN)/$(DESIGN).v HANDOFF_BLOCK_SPEF=$(HANDOFF_DIR)/$(DESIGN)/$(DESIGN)_$(2).spef \
	  $(call handoff_sdc,$(1),$(2),$(call view_libs,$(2)),$(HANDOFF_DIR)/$(ROW_DESIGN)/$(ROW_DESIGN)_$(2).spef,$(ROW_SDC_FILE),$(ROW_DESIGN)/$(ROW_DESIGN)_flat_$(1)_$(2).sdc,$(HANDOFF_LOG_DIR)/sdc_$(ROW_DESIGN)_flat_$(1)_$(2).log)

endef

HANDOFF_START := $(shell date +%s)
.PHONY: handoff handoff-product handoff-inputs handoff-copy handoff-netlists handoff-constraints handoff-check \
  handoff-manifest handoff-sdc-test handoff-sdc-self-test handoff-views-self-test

# Every product in turn, so that one that fails does not stop the others
handoff:
	@failed=0; \
	for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory DESIGN=$$product handoff-product || \
	    { failed=$$((failed + 1)); echo "handoff: $$product FAILED"; }; \
	done; \
	test $$failed -eq 0

# Each step needs the one before it
handoff-product: handoff-manifest
	@echo "handoff: $(HANDOFF_DIR) written in $$(( $$(date +%s) - $(HANDOFF_START) )) s"

handoff-copy: handoff-inputs
handoff-netlists: handoff-copy
handoff-constraints: handoff-netlists
handoff-check: handoff-constraints
handoff-manifest: handoff-check

# Check that every input exists before anything is written
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "handoff: $$missing inputs missing, and the flow is not run from here"; \
	  echo "handoff: HANDOFF_SLOW_SPEF, HANDOFF_TYP_SPEF and HANDOFF_FAST_SPEF name other parasitics"; \
	  exit 1; \
	fi; \
	echo "handoff: every input found"

handoff-copy:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	@for pair in $(HANDOFF_COPIES); do \
	  source=$${pair%%:*}; name=$${pair#*:}; \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $$name); \
	  cp $$source $(HANDOFF_DIR)/$$name || exit 1; \
	  echo "handoff: wrote $$name from $$source"; \
	done

# Netlists with supply connections, and the layouts written again to compare
handoff-netlists:
	@$(call handoff_netlist,$(HANDOFF_BLOCK_DIR)/6_final.odb,$(HANDOFF_DIR)/$(DESIGN)/$(DESIGN)_pg.v,$(HANDOFF_WORK)/$(DESIGN).v,$(HANDOFF_WORK)/$(DESIGN).def,$(HANDOFF_LOG_DIR)/netlist_$(DESIGN).log) || \
	  { echo "handoff: see $(HANDOFF_LOG_DIR)/netlist_$(DESIGN).log"; exit 1; }
	@echo "handoff: wrote $(DESIGN)/$(DESIGN)_pg.v from $(HANDOFF_BLOCK_DIR)/6_final.odb"
	@$(call handoff_netlist,$(HANDOFF_ROW_DIR)/6_final.odb,$(HANDOFF_DIR)/$(ROW_DESIGN)/$(ROW_DESIGN)_pg.v,$(HANDOFF_WORK)/$(ROW_DESIGN).v,$(HANDOFF_WORK)/$(ROW_DESIGN).def,$(HANDOFF_LOG_DIR)/netlist_$(ROW_DESIGN).log) || \
	  { echo "handoff: see $(HANDOFF_LOG_DIR)/netlist_$(ROW_DESIGN).log"; exit 1; }
	@echo "handoff: wrote $(ROW_DESIGN)/$(ROW_DESIGN)_pg.v from $(HANDOFF_ROW_DIR)/6_final.odb"

# The flat row timing reads the block's clock crossing bounds as single
# lines, which the resolved constraints no longer have
handoff-constraints:
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,$(mode),$(corner))))
	@grep -E '^set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$$' $(BLOCK_SDC) \
	  > $(HANDOFF_DIR)/$(ROW_DESIGN)/$(DESIGN)_crossings.sdc || { echo "handoff: no clock crossing bounds in $(BLOCK_SDC)"; exit 1; }
	@echo "handoff: wrote $(ROW_DESIGN)/$(DESIGN)_crossings.sdc from $(BLOCK_SDC)"

# Check the views against the layouts and each other
handoff-check:
	@python3 scripts/handoff_views.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) --block $(DESIGN) --row $(ROW_DESIGN) \
	  --block-def $(HANDOFF_BLOCK_DIR)/6_final.def --row-def $(HANDOFF_ROW_DIR)/6_final.def \
	  --macros '$(MACROS)' --tech-lef $(TECH_LEF) --cell-gds '$(CELL_GDS)' --output $(HANDOFF_WORK)/views.json

# The view checks must fail an abstract whose obstruction covers the pins of
# one layer, abstracts that leave out one pin's own metal or the block's other
# metal in the pins' free rings, and a row GDS with one SRAM placed twice
handoff-views-self-test:
	@python3 scripts/handoff_views.py --self-test --work $(HANDOFF_WORK)/views_self_test --block $(DESIGN) --row $(ROW_DESIGN) \
	  --lef $(HANDOFF_BLOCK_DIR)/$(DESIGN).lef --block-gds $(HANDOFF_BLOCK_DIR)/6_final.gds \
	  --row-gds $(HANDOFF_ROW_DIR)/6_final.gds \
	  --block-def $(HANDOFF_BLOCK_DIR)/6_final.def --row-def $(HANDOFF_ROW_DIR)/6_final.def \
	  --macros '$(MACROS)' --tech-lef $(TECH_LEF) --cell-gds '$(CELL_GDS)'

# The clean timer of the stand-alone test, which the notes name too
HANDOFF_TIMER := sta -no_init -no_splash -threads $(THREADS) -exit

handoff-manifest:
	@python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --views $(HANDOFF_WORK)/views.json --block $(DESIGN) --row $(ROW_DESIGN) \
	  --block-report $(HANDOFF_BLOCK_REPORT) --row-report $(HANDOFF_ROW_REPORT) --base '$(HANDOFF_BASE)' \
	  --copies '$(HANDOFF_COPIES)' --block-dir $(HANDOFF_BLOCK_DIR) --row-dir $(HANDOFF_ROW_DIR) \
	  --block-sdc $(BLOCK_SDC) --row-sdc $(ROW_SDC_FILE) --layout-command '$(LAYOUT) $(LAYOUT_OPTIONS)' \
	  --timer '$(HANDOFF_TIMER)' --allow-open $(HANDOFF_ALLOW_OPEN)

# Time the hand-off in a clean timer, with nothing but its own files and
# the kit's Liberty, against the sign-off runs' slacks
HANDOFF_TOLERANCE_PCT := 1.0
handoff_test = python3 scripts/handoff_sdc_test.py --handoff $(HANDOFF_DIR) --timer '$(HANDOFF_TIMER)' --block $(DESIGN) --row $(ROW_DESIGN) \
  --slow-libs '$(LIB_FILES)' --typ-libs '$(TYP_LIB_FILES)' --fast-libs '$(FAST_LIB_FILES)' \
  --block-report $(HANDOFF_BLOCK_REPORT) --row-report $(HANDOFF_ROW_REPORT) \
  --tolerance $(HANDOFF_TOLERANCE_PCT)

handoff-sdc-test:
	@$(handoff_test) --work $(HANDOFF_WORK)/sdc_test

# A copy without the bus inputs' budgets must fail
handoff-sdc-self-test:
	@$(handoff_test) --work $(HANDOFF_WORK)/sdc_self_test --self-test
