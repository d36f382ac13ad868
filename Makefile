# Rosefinch-SLD build

# Products, each a block and its row of four: the main line and the
# 2,048-pixel derivative. DESIGN selects the block of a run, and PRODUCTS
# the products that signoff, ci and handoff take.
KNOWN_PRODUCTS := rosefinch rosefinch_2k
DESIGN ?= rosefinch
PRODUCTS ?= $(KNOWN_PRODUCTS)
ifneq ($(filter-out $(KNOWN_PRODUCTS),$(DESIGN) $(PRODUCTS)),)
$(error $(filter-out $(KNOWN_PRODUCTS),$(DESIGN) $(PRODUCTS)) is no product, only $(KNOWN_PRODUCTS) are)
endif
ROW_DESIGN := $(DESIGN)_row
WINDOW_W ?= 6
SDC_MODE ?= func
SCAN_STITCH ?= 1

BUILD_DIR ?= build/$(DESIGN)$(if $(filter-out 6,$(WINDOW_W)),_w$(WINDOW_W))
REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs

# Kit views, the flow platform's copy where it has one, as sign-off reads them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
TECH_LEF := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
SC_LEF := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef,sg13g2_sram))
LIB_FILES := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
TYP_LIB_FILES := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(call view,lib,$(macro)_typ_1p20V_25C.lib,sg13g2_sram))
FAST_LIB_FILES := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(call view,lib,$(macro)_fast_1p32V_m55C.lib,sg13g2_sram))
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SDC_INCLUDE_DIR := /opt/signoff
PICTURE_RESOLUTION ?= 1.0

# Sources and constraints. A block's list holds its own product's two tops
# and neither of the other product's.
PRODUCT_TOPS := $(foreach product,$(KNOWN_PRODUCTS),rtl/$(product).sv rtl/$(product)_row.sv)
RTL_FILES := $(sort $(filter-out $(PRODUCT_TOPS),$(wildcard rtl/*.sv)) rtl/$(DESIGN).sv rtl/$(ROW_DESIGN).sv)
RTL_HEADERS := $(sort $(wildcard rtl/*.svh))
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh))
# The pixel issue logic is built apart, against fixed times at its ports,
# and its start decode of the taken pixel, with the taken and drop strobes,
# stays as nets, so that a change in metal can cut them and be proved
APART_MODULES := pixel_issue
KEEP_NETS := $(addprefix u_front_end.u_pixel_issue/,taken_line_start taken_frame_start taken drop)
# The derivative keeps the main line's ports and budgets, so both blocks
# read one SDC. Each row has its own, which names its block.
SDC_FILE := constraints/rosefinch.sdc
ROW_SDC_FILE := constraints/$(ROW_DESIGN).sdc

include tools/tools.mk
include tools/equivalence.mk

# Pins held from a released abstract
include flow/compat.mk

export SDC_MODE
LAYOUT_ENV = DESIGN_NAME=$(DESIGN) RESULTS_DIR=$(BUILD_DIR) REPORTS_DIR=$(REPORTS_DIR) \
  NETLIST=$(BUILD_DIR)/1_synth.v SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' MACRO_LEFS='$(MACRO_LEFS)' LIB_FILES='$(LIB_FILES)' \
  FAST_LIB_FILES='$(FAST_LIB_FILES)' TYP_LIB_FILES='$(TYP_LIB_FILES)' RCX_RULES=$(RCX_RULES) SCAN_STITCH=$(SCAN_STITCH) \
  KEPT_NETS='$(subst /,.,$(KEEP_NETS))'

# A product's own settings, where it has them, are read after the common
# ones
LAYOUT_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl)
FLOOR_SCRIPTS := $(LAYOUT_SETTINGS) flow/load.tcl flow/stage.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl flow/checks.tcl
PLACE_SCRIPTS := $(LAYOUT_SETTINGS) flow/load.tcl flow/stage.tcl flow/place.tcl flow/capture_place.tcl flow/clock_gates.tcl flow/channels.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/checks.tcl

.PHONY: all synth floorplan place cts route eco final views picture row-synth sweep clean-design FORCE
.DELETE_ON_ERROR:

all: final views picture

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.spef
picture: $(BUILD_DIR)/3_place.png $(BUILD_DIR)/6_final.png

# Stamp the content of a stage's inputs, and touch the stamp only when it
# changes, so that a stage reruns on new content and not on new dates.
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run a step and record its time
define timed
	@echo "run: $(2)"
	@start=$$(date +%s); $(1) || { echo "failed: $(2), see $(or $(3),$(LOG_DIR))/$(2).log"; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" > $(or $(3),$(LOG_DIR))/$(2).time; \
	  echo "done: $(2) in $$(cat $(or $(3),$(LOG_DIR))/$(2).time)"
endef

# Synthesis, aimed at a share of the period
SYNTH_AIM ?= 0.92
$(BUILD_DIR)/1_synth.sum: $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(DESIGN) WINDOW_W=$(WINDOW_W) SDC_MODE=$(SDC_MODE) $(LIB_FILES) $(SYNTH_DONT_USE) $(APART_MODULES) $(KEEP_NETS) AIM=$(SYNTH_AIM))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sum
	$(call timed,SYNTH_AIM='$(SYNTH_AIM)' SYNTH_APART='$(APART_MODULES)' SYNTH_KEEP_NETS='$(KEEP_NETS)' $(call synthesize,$(DESIGN),$(RTL_FILES),WINDOW_W=$(WINDOW_W),,$(SDC_FILE),$@,$(REPORTS_DIR)/synth,$(LOG_DIR)/1_synth.log),1_synth)
	@cat $(REPORTS_DIR)/synth/summary.txt

# Floorplan, memories, scan flip-flops, pins and power grid
$(BUILD_DIR)/2_floorplan.sum: $(BUILD_DIR)/1_synth.v $(FLOOR_SCRIPTS) $(SDC_FILE) $(PIN_REFERENCE) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(PLATFORM_DIR) $(MACRO_LEFS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sum
	$(call timed,$(call lay_out,flow/floorplan.tcl,$(LOG_DIR)/2_floorplan.log),2_floorplan)
	@cat $(REPORTS_DIR)/2_floorplan_outline.txt

# Global placement and timing
$(BUILD_DIR)/3_place.sum: $(BUILD_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) SCAN_STITCH=$(SCAN_STITCH))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.sum
	$(call timed,$(call lay_out,flow/place.tcl,$(LOG_DIR)/3_place.log),3_place)
	@cat $(REPORTS_DIR)/3_place_wns.rpt

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb

# Clock tree and timing repair
CTS_SCRIPTS := $(LAYOUT_SETTINGS) flow/load.tcl flow/stage.tcl flow/cts.tcl flow/clock_trunk.tcl flow/reports.tcl flow/checks.tcl

$(BUILD_DIR)/4_cts.sum: $(BUILD_DIR)/3_place.odb $(CTS_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.sum
	$(call timed,$(call lay_out,flow/cts.tcl,$(LOG_DIR)/4_cts.log),4_cts)
	@cat $(REPORTS_DIR)/4_cts_timing.txt

# Routing
ROUTE_SCRIPTS := $(LAYOUT_SETTINGS) flow/load.tcl flow/stage.tcl flow/route.tcl flow/reports.tcl flow/checks.tcl

$(BUILD_DIR)/5_route.sum: $(BUILD_DIR)/4_cts.odb $(ROUTE_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.sum
	$(call timed,$(call lay_out,flow/route.tcl,$(LOG_DIR)/5_route.log),5_route)
	@cat $(REPORTS_DIR)/5_global_repaired_timing.txt

# Clock ECO on the routed block
ECO_SCRIPTS := $(LAYOUT_SETTINGS) flow/load.tcl flow/stage.tcl flow/eco.tcl flow/reports.tcl flow/checks.tcl

$(BUILD_DIR)/5_eco.sum: $(BUILD_DIR)/5_route.odb $(ECO_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES) $(RCX_RULES))

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco.sum
	$(call timed,$(call lay_out,flow/eco.tcl,$(LOG_DIR)/5_eco.log),5_eco)
	@grep '^eco:' $(LOG_DIR)/5_eco.log
	@cat $(REPORTS_DIR)/5_eco_timing.txt

# Fill, final timing and the merged GDS
FINAL_SCRIPTS := $(LAYOUT_SETTINGS) flow/load.tcl flow/stage.tcl flow/final.tcl flow/reports.tcl flow/checks.tcl

$(BUILD_DIR)/6_final.sum: $(BUILD_DIR)/5_eco.odb $(FINAL_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES) $(RCX_RULES))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.sum
	$(call timed,$(call lay_out,flow/final.tcl,$(LOG_DIR)/6_final.log),6_final)
	@cat $(REPORTS_DIR)/6_final_timing.txt

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

# Parasitics of every corner, extracted as the sign-off run extracts them
EXTRACT_SCRIPTS := flow/extract.tcl flow/stage.tcl
CORNER_SPEFS := $(foreach corner,slow typ fast,$(BUILD_DIR)/6_final_$(corner).spef)

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.def $(EXTRACT_SCRIPTS)
	$(call timed,$(call extract,$<,$(BUILD_DIR),6_final,$(LOG_DIR)/6_final_extract.log),6_final_extract)

$(CORNER_SPEFS): $(BUILD_DIR)/6_final.spef

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/gds.py
	$(call timed,$(call stream,$<,$@,$(LOG_DIR)/6_final_gds.log),6_final_gds)

# Views of the block for the row: abstract, timing models with their mean
# register clock latency, netlist, parasitics and constraints
VIEW_SDC := $(BUILD_DIR)/views/$(DESIGN).sdc
VIEWS := $(BUILD_DIR)/$(DESIGN).lef $(foreach corner,slow typ fast,$(BUILD_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach corner,slow typ fast,$(BUILD_DIR)/$(DESIGN)_$(corner).spef $(BUILD_DIR)/$(DESIGN)_$(corner)_latency.tcl) \
  $(BUILD_DIR)/$(DESIGN).v $(BUILD_DIR)/$(DESIGN).sdc
view_libs = $(if $(filter slow,$(1)),$(LIB_FILES),$(if $(filter typ,$(1)),$(TYP_LIB_FILES),$(FAST_LIB_FILES)))

views: $(VIEWS)

# The models leave the input drivers out, which the row adds itself.
$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BUILD_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_%.spef $(VIEW_SDC) flow/views.tcl
	$(call timed,VIEW_CORNER=$* VIEW_LIB_FILES='$(call view_libs,$*)' VIEW_SDC_FILE=$(VIEW_SDC) \
	  $(call lay_out,flow/views.tcl,$(LOG_DIR)/views_$*.log),views_$*)

# The layout tool's abstract obstructs every layer over the whole outline,
# pins included. Cut it back around the pins, so that the row can reach them.
$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/$(DESIGN)_slow.lib $(BUILD_DIR)/6_final.gds flow/abstract_pins.py
	$(call timed,$(STREAM_PYTHON) flow/abstract_pins.py --lef $(BUILD_DIR)/views/$(DESIGN).lef --tech-lef $(TECH_LEF) \
	  --gds $(BUILD_DIR)/6_final.gds --top $(DESIGN) --output $@ > $(LOG_DIR)/abstract_pins.log 2>&1,abstract_pins)

$(BUILD_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.v
	cp $< $@

$(BUILD_DIR)/$(DESIGN)_%.spef: $(BUILD_DIR)/6_final_%.spef
	cp $< $@

$(BUILD_DIR)/$(DESIGN)_%_latency.tcl: $(BUILD_DIR)/$(DESIGN)_%.lib
	@test -f $@

$(BUILD_DIR)/$(DESIGN).sdc: $(VIEW_SDC)
	cp $< $@

# Pictures of the placed and the routed layout
.PRECIOUS: $(BUILD_DIR)/%_picture.sum
$(BUILD_DIR)/%_picture.sum: $(BUILD_DIR)/%.odb flow/picture.tcl FORCE
	$(call stamp,$(PICTURE_RESOLUTION))

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%_picture.sum
	$(call timed,$(call draw,$(BUILD_DIR)/$*.def,$@,$(LOG_DIR)/$*_picture.log),$*_picture)

# Row of four blocks, which stay black boxes
ROW_DIR := build/$(ROW_DESIGN)
row-synth: $(ROW_DIR)/1_synth.v

$(ROW_DIR)/1_synth.sum: $(RTL_FILES) $(RTL_HEADERS) $(ROW_SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(ROW_DESIGN) $(LIB_FILES))

$(ROW_DIR)/1_synth.v: $(ROW_DIR)/1_synth.sum
	@mkdir -p $(ROW_DIR)/reports $(ROW_DIR)/logs
	$(call timed,$(call synthesize,$(ROW_DESIGN),$(RTL_FILES),,$(DESIGN),$(ROW_SDC_FILE),$@,$(ROW_DIR)/reports/synth,$(ROW_DIR)/logs/1_synth.log),1_synth,$(ROW_DIR)/logs)

# Window widths side by side
sweep:
	@for width in 4 5 6; do $(MAKE) --no-print-directory synth WINDOW_W=$$width || exit 1; done
	@for width in 4 5 6; do \
	  dir=build/$(DESIGN)$$( [ $$width = 6 ] || echo _w$$width ); \
	  printf "WINDOW_W=%s " $$width; \
	  awk '{printf "%s=%s ", $$1, $$2} END {print ""}' $$dir/reports/synth/summary.txt; \
	done

clean-design:
	rm -rf $(BUILD_DIR)

# $(call run_steps,label,steps): run every step, so that one failure does
# not hide the others, and count them. A step given as product:step runs
# for that product, and any other for DESIGN.
define run_steps
	@passed=0; failed=0; \
	for item in $(2); do \
	  case $$item in *:*) product=$${item%%:*}; step=$${item#*:};; *) product=$(DESIGN); step=$$item;; esac; \
	  echo "$(1): $$item"; \
	  if $(MAKE) --no-print-directory DESIGN=$$product $$step; then \
	    passed=$$((passed + 1)); echo "$(1): $$item passed"; \
	  else \
	    failed=$$((failed + 1)); echo "$(1): $$item FAILED"; \
	  fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Continuous integration, the README's test command: each product's bench,
# flow to global placement, equivalence and early sign-off runs
SIGNOFF := signoff
CI_DIR := build/ci
PLACED_DEF := $(BUILD_DIR)/3_place.def
ROW_NETLIST := $(ROW_DIR)/1_synth.v
CI_STEPS := ci-bench ci-bench-row ci-place ci-equivalence ci-early ci-early-row \
  ci-floorplan ci-floorplan-self-test
# The main line's bench runs its mutants too
CI_BENCH_CHECKS_rosefinch := lock,design,bench,coverage,mutants
CI_BENCH_CHECKS_rosefinch_2k := lock,design,bench,coverage

.PHONY: ci $(CI_STEPS)

ci:
	$(call run_steps,ci,$(foreach product,$(PRODUCTS),$(addprefix $(product):,$(CI_STEPS))))

ci-bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_BENCH_CHECKS_$(DESIGN)) -j $(THREADS) --out $(CI_DIR)/$(DESIGN)

ci-bench-row:
	$(SIGNOFF) run signoff/$(ROW_DESIGN).toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/$(ROW_DESIGN)

ci-place: $(PLACED_DEF)

ci-equivalence: equivalence

# Later steps read what ci-place left, and never start the flow again
ci-early:
	test -f $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/$(DESIGN).early

ci-early-row: $(ROW_NETLIST)
	$(SIGNOFF) run signoff/$(ROW_DESIGN).toml --early $(ROW_NETLIST) -j $(THREADS) --out $(CI_DIR)/$(ROW_DESIGN).early

ci-floorplan:
	test -f $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(BUILD_DIR)/2_floorplan.def --settings flow

ci-floorplan-self-test:
	test -f $(PLACED_DEF)
	python3 scripts/check_floorplan.py --self-test --def $(PLACED_DEF) --floorplan $(BUILD_DIR)/2_floorplan.def --settings flow

# Gate-level checks, on the final netlist unless CHECK_NETLIST names another
include tools/simulation.mk

CHECK_NETLIST ?= $(BUILD_DIR)/6_final.v
CHECK_DIR = $(BUILD_DIR)/checks

.PHONY: check-scan check-scan-self-test check-reset check-reset-self-test

check-scan:
	python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --simulator '$(GATE_SIMULATOR)' --work $(CHECK_DIR)/scan

check-scan-self-test:
	python3 scripts/scan_shift_sim.py --self-test --netlist $(CHECK_NETLIST) --simulator '$(GATE_SIMULATOR)' --work $(CHECK_DIR)/scan_self_test

check-reset:
	python3 scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --simulator '$(GATE_SIMULATOR)' --dump '$(GATE_DUMP)' --work $(CHECK_DIR)/reset

check-reset-self-test:
	python3 scripts/reset_xcheck.py --self-test --netlist $(CHECK_NETLIST) --simulator '$(GATE_SIMULATOR)' --dump '$(GATE_DUMP)' --work $(CHECK_DIR)/reset_self_test

# Targets that the sign-off command does not measure
include flow/targets.mk

# Row of four blocks
include flow/row.mk

# Views for chip integration
include flow/handoff.mk

# Physical verification of the hand-off
include flow/pv.mk

# Proofs of the surviving mutants
include formal/mutants.mk

# Power breakdown of the sign-off run
include flow/power.mk

# Spare cell groups, held from placement to the routed block
include flow/spares.mk

# Every level of each product from a clean checkout to GDS, then the
# sign-off command and the project's own checks. Every step runs, and the
# count closes the output. Products run side by side, each with its whole
# output in its own log and its step lines here; one product alone runs
# here in full.
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS := signoff-block signoff-row power-breakdown pin-compat pin-compat-self-test check-scan check-reset check-targets \
  row-flat-timing check-scan-self-test check-reset-self-test check-targets-self-test \
  spare-check spare-check-self-test kept-nets kept-nets-self-test row-flat-timing-self-test \
  power-breakdown-self-test clock-pairs clock-pairs-self-test check-mbist-faults check-mbist-faults-self-test \
  test-power test-power-self-test equivalence-release equivalence-release-self-test \
  equivalence-release-patch-self-test
signoff_log = build/$(1)/logs/signoff.log

.PHONY: signoff signoff-product $(SIGNOFF_STEPS)

signoff:
	@for product in $(PRODUCTS); do mkdir -p $$(dirname $(call signoff_log,$$product)); done
	@if [ $(words $(PRODUCTS)) -eq 1 ]; then \
	  $(MAKE) --no-print-directory DESIGN=$(PRODUCTS) signoff-product 2>&1 | tee $(call signoff_log,$(PRODUCTS)); \
	else \
	  for product in $(PRODUCTS); do \
	    echo "signoff: $$product: whole output in $(call signoff_log,$$product)"; \
	    { $(MAKE) --no-print-directory DESIGN=$$product signoff-product 2>&1 | tee $(call signoff_log,$$product) | \
	      grep --line-buffered '^signoff: '; } & \
	  done; \
	  wait; \
	fi
	@passed=0; failed=0; \
	for product in $(PRODUCTS); do \
	  count=$$(grep -E "^signoff: $$product: [0-9]+ passed, [0-9]+ failed$$" $(call signoff_log,$$product) | tail -n 1); \
	  if [ -z "$$count" ]; then \
	    echo "signoff: $$product: no count, see $(call signoff_log,$$product)"; \
	    failed=$$((failed + $(words $(SIGNOFF_STEPS)))); continue; \
	  fi; \
	  count=$${count#signoff: $$product: }; \
	  passed=$$((passed + $${count%% passed*})); count=$${count##*, }; failed=$$((failed + $${count%% failed})); \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A product whose build fails has its steps counted as failed, because they
# would judge an older layout
signoff-product:
	@echo "signoff: $(DESIGN): build"
	@if $(MAKE) --no-print-directory final views row; then \
	  echo "signoff: $(DESIGN): build done"; \
	else \
	  echo "signoff: $(DESIGN): build FAILED"; \
	  echo "signoff: $(DESIGN): 0 passed, $(words $(SIGNOFF_STEPS) $(PRODUCT_STEPS_$(DESIGN))) failed"; \
	  exit 1; \
	fi
	$(call run_steps,signoff: $(DESIGN),$(SIGNOFF_STEPS) $(PRODUCT_STEPS_$(DESIGN)))

# SIGNOFF_FLAGS=--release makes each run a release run, with nothing open
SIGNOFF_FLAGS ?=

signoff-block:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-row:
	$(SIGNOFF) run signoff/$(ROW_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
