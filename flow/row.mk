# Row layout, from the black-box netlist to the merged GDS

ROW_REPORTS_DIR := $(ROW_DIR)/reports
ROW_LOG_DIR := $(ROW_DIR)/logs
BLOCK_DIR := build/$(DESIGN)
BLOCK_LEF := $(BLOCK_DIR)/$(DESIGN).lef
BLOCK_SLOW_LIB := $(BLOCK_DIR)/$(DESIGN)_slow.lib
BLOCK_FAST_LIB := $(BLOCK_DIR)/$(DESIGN)_fast.lib
# The row's constraints read the blocks' clock latency. The port buffers are
# placed with the slow model loaded, and the tree, repair and final stages
# time the row on the slow and fast models together.
BLOCK_LATENCY := $(foreach corner,slow typ fast,$(BLOCK_DIR)/$(DESIGN)_$(corner)_latency.tcl)
BLOCK_LIBS := $(BLOCK_SLOW_LIB) $(BLOCK_FAST_LIB) $(BLOCK_LATENCY)
BLOCK_GDS := $(BLOCK_DIR)/6_final.gds
BLOCK_NETLIST := $(BLOCK_DIR)/6_final.v
block_spef = $(BLOCK_DIR)/6_final_$(1).spef
BLOCK_SDC := $(SDC_FILE)

ROW_ENV = ROW_DESIGN_NAME=$(ROW_DESIGN) ROW_BLOCK_MASTER=$(DESIGN) \
  ROW_RESULTS_DIR=$(ROW_DIR) ROW_REPORTS_DIR=$(ROW_REPORTS_DIR) ROW_NETLIST=$(ROW_DIR)/1_synth.v \
  ROW_SDC_FILE=$(ROW_SDC_FILE) ROW_BLOCK_LEF=$(BLOCK_LEF) ROW_BLOCK_SLOW_LIB=$(BLOCK_SLOW_LIB) \
  ROW_BLOCK_FAST_LIB=$(BLOCK_FAST_LIB)

ROW_COMMON := flow/row/settings.tcl flow/row/load.tcl flow/row/checks.tcl flow/stage.tcl flow/checks.tcl
ROW_FLOOR_SCRIPTS := $(ROW_COMMON) flow/row/floorplan.tcl flow/row/pdn.tcl
ROW_PLACE_SCRIPTS := $(ROW_COMMON) flow/row/place.tcl flow/row/cells.tcl
ROW_CTS_SCRIPTS := $(ROW_COMMON) flow/row/cts.tcl flow/row/cells.tcl flow/reports.tcl
ROW_ROUTE_SCRIPTS := $(ROW_COMMON) flow/row/route.tcl flow/reports.tcl
ROW_FINAL_SCRIPTS := $(ROW_COMMON) flow/row/final.tcl flow/reports.tcl

.PHONY: row-floorplan row-place row-cts row-route row-final row-gds row-picture row row-flat-timing row-flat-timing-self-test

row: row-final row-gds row-picture $(ROW_DIR)/6_final.spef
row-floorplan: $(ROW_DIR)/2_floorplan.odb
row-place: $(ROW_DIR)/3_place.odb
row-cts: $(ROW_DIR)/4_cts.odb
row-route: $(ROW_DIR)/5_route.odb
row-final: $(ROW_DIR)/6_final.odb
row-gds: $(ROW_DIR)/6_final.gds
row-picture: $(ROW_DIR)/6_final.png

# Floorplan, abutted blocks, pins and power grid
$(ROW_DIR)/2_floorplan.sum: $(ROW_DIR)/1_synth.v $(ROW_FLOOR_SCRIPTS) $(ROW_SDC_FILE) $(BLOCK_LEF) $(BLOCK_SLOW_LIB) $(BLOCK_LATENCY) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(PLATFORM_DIR) $(MACRO_LEFS))

$(ROW_DIR)/2_floorplan.odb: $(ROW_DIR)/2_floorplan.sum
	$(call timed,$(ROW_ENV) $(call lay_out,flow/row/floorplan.tcl,$(ROW_LOG_DIR)/2_floorplan.log),2_floorplan,$(ROW_LOG_DIR))
	@cat $(ROW_REPORTS_DIR)/2_floorplan_outline.txt

# Port buffers
$(ROW_DIR)/3_place.sum: $(ROW_DIR)/2_floorplan.odb $(ROW_PLACE_SCRIPTS) $(ROW_SDC_FILE) $(BLOCK_LIBS) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE))

$(ROW_DIR)/3_place.odb: $(ROW_DIR)/3_place.sum
	$(call timed,$(ROW_ENV) $(call lay_out,flow/row/place.tcl,$(ROW_LOG_DIR)/3_place.log),3_place,$(ROW_LOG_DIR))

# Clock tree, timing repair at both corners and antenna cells
$(ROW_DIR)/4_cts.sum: $(ROW_DIR)/3_place.odb $(ROW_CTS_SCRIPTS) $(ROW_SDC_FILE) $(BLOCK_LIBS) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES))

$(ROW_DIR)/4_cts.odb: $(ROW_DIR)/4_cts.sum
	$(call timed,$(ROW_ENV) $(call lay_out,flow/row/cts.tcl,$(ROW_LOG_DIR)/4_cts.log),4_cts,$(ROW_LOG_DIR))
	@cat $(ROW_REPORTS_DIR)/4_cts_timing.txt

# Routing
$(ROW_DIR)/5_route.sum: $(ROW_DIR)/4_cts.odb $(ROW_ROUTE_SCRIPTS) $(ROW_SDC_FILE) $(BLOCK_LIBS) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES))

$(ROW_DIR)/5_route.odb: $(ROW_DIR)/5_route.sum
	$(call timed,$(ROW_ENV) $(call lay_out,flow/row/route.tcl,$(ROW_LOG_DIR)/5_route.log),5_route,$(ROW_LOG_DIR))
	@cat $(ROW_REPORTS_DIR)/5_route_timing.txt

# Fill, extraction and final timing
$(ROW_DIR)/6_final.sum: $(ROW_DIR)/5_route.odb $(ROW_FINAL_SCRIPTS) $(ROW_SDC_FILE) $(BLOCK_LIBS) FORCE
	$(call stamp,SDC_MODE=$(SDC_MODE) $(FAST_LIB_FILES) $(RCX_RULES))

$(ROW_DIR)/6_final.odb: $(ROW_DIR)/6_final.sum
	$(call timed,$(ROW_ENV) $(call lay_out,flow/row/final.tcl,$(ROW_LOG_DIR)/6_final.log),6_final,$(ROW_LOG_DIR))
	@cat $(ROW_REPORTS_DIR)/6_final_timing.txt

$(ROW_DIR)/6_final.def $(ROW_DIR)/6_final.v: $(ROW_DIR)/6_final.odb

# Parasitics of every corner, as the sign-off run extracts them
$(ROW_DIR)/6_final.spef: private MACRO_LEFS += $(BLOCK_LEF)
$(ROW_DIR)/6_final.spef: $(ROW_DIR)/6_final.def $(BLOCK_LEF) $(EXTRACT_SCRIPTS)
	$(call timed,$(call extract,$<,$(ROW_DIR),6_final,$(ROW_LOG_DIR)/6_final_extract.log),6_final_extract,$(ROW_LOG_DIR))

$(foreach corner,slow typ fast,$(ROW_DIR)/6_final_$(corner).spef): $(ROW_DIR)/6_final.spef

# GDS with the blocks' own layout merged in. The block's abstract and GDS
# join the kit's views for these two targets alone.
$(ROW_DIR)/6_final.gds: private MACRO_LEFS += $(BLOCK_LEF)
$(ROW_DIR)/6_final.gds: private CELL_GDS += $(BLOCK_GDS)
$(ROW_DIR)/6_final.gds: $(ROW_DIR)/6_final.def $(BLOCK_GDS) $(BLOCK_LEF) flow/gds.py
	$(call timed,$(call stream,$<,$@,$(ROW_LOG_DIR)/6_final_gds.log),6_final_gds,$(ROW_LOG_DIR))

# The row's picture shows the four block outlines, one bus join and the
# row's own cells under its grid, from the merged GDS
$(ROW_DIR)/6_final.png: $(ROW_DIR)/6_final.gds scripts/row_picture.py
	$(call timed,$(STREAM_PYTHON) scripts/row_picture.py --gds $< --block $(DESIGN) --output $@ > $(ROW_LOG_DIR)/6_final_picture.log 2>&1,6_final_picture,$(ROW_LOG_DIR))

# Flat timing of the row, with each block as real logic and its own
# parasitics, at one corner a session. The same ports are timed on the block
# models, and every port path must agree with its flat twin within the
# models' accuracy.
ROW_FLAT_DIR := $(ROW_DIR)/flat
ROW_FLAT_INPUTS := $(ROW_DIR)/6_final.v $(foreach corner,slow fast,$(ROW_DIR)/6_final_$(corner).spef $(call block_spef,$(corner)) \
  $(BLOCK_DIR)/$(DESIGN)_$(corner).lib $(BLOCK_DIR)/$(DESIGN)_$(corner)_latency.tcl) $(BLOCK_NETLIST) \
  $(ROW_SDC_FILE) $(BLOCK_SDC) scripts/row_flat_timing.tcl scripts/row_port_compare.py
ROW_MODEL_ACCURACY_PCT := 3.0
# The resets carry a wire bound and no port budget, and the models end them
# at the block's pin where the flat row follows them to the synchronizers.
ROW_COMPARE_SKIP := rst_n cfg_rst_n

# $(call flat_timing,corner,libraries,row spef,sdc,report,log[,view,ports])
flat_timing = FLAT_CORNER=$(1) FLAT_LIBS='$(2)' FLAT_ROW_TOP=$(ROW_DESIGN) FLAT_BLOCK_NETLIST=$(BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(call block_spef,$(1)) FLAT_BLOCK_SDC=$(BLOCK_SDC) \
  FLAT_ROW_NETLIST=$(ROW_DIR)/6_final.v FLAT_ROW_SPEF=$(3) FLAT_SDC=$(4) FLAT_REPORT=$(5) \
  $(if $(7),FLAT_VIEW=$(7)) $(if $(8),FLAT_PORTS=$(8)) \
  $(LAYOUT) $(LAYOUT_OPTIONS) scripts/row_flat_timing.tcl > $(6) 2>&1

# $(call port_compare,corner,model ports,flat ports)
port_compare = python3 scripts/row_port_compare.py --corner $(1) --model $(2) --flat $(3) \
  --latency $(BLOCK_DIR)/$(DESIGN)_$(1)_latency.tcl --limit $(ROW_MODEL_ACCURACY_PCT) --skip $(ROW_COMPARE_SKIP)

corner_libs = $(if $(filter slow,$(1)),$(LIB_FILES),$(FAST_LIB_FILES))

# $(call row_views,corner)
define row_views
	$(call timed,$(call flat_timing,$(1),$(call corner_libs,$(1)),$(ROW_DIR)/6_final_$(1).spef,$(ROW_SDC_FILE),$(ROW_FLAT_DIR)/$(1).rpt,$(ROW_LOG_DIR)/flat_$(1).log,flat,$(ROW_FLAT_DIR)/$(1)_flat_ports.jsonl),flat_$(1),$(ROW_LOG_DIR))
	@grep '^flat timing: $(1) ' $(ROW_LOG_DIR)/flat_$(1).log
	$(call timed,$(call flat_timing,$(1),$(call corner_libs,$(1)) $(BLOCK_DIR)/$(DESIGN)_$(1).lib,$(ROW_DIR)/6_final_$(1).spef,$(ROW_SDC_FILE),$(ROW_FLAT_DIR)/$(1)_model.rpt,$(ROW_LOG_DIR)/model_$(1).log,model,$(ROW_FLAT_DIR)/$(1)_model_ports.jsonl),model_$(1),$(ROW_LOG_DIR))
	@grep '^flat timing: $(1) ' $(ROW_LOG_DIR)/model_$(1).log
	$(call port_compare,$(1),$(ROW_FLAT_DIR)/$(1)_model_ports.jsonl,$(ROW_FLAT_DIR)/$(1)_flat_ports.jsonl)

endef

row-flat-timing: $(ROW_FLAT_INPUTS)
	@mkdir -p $(ROW_FLAT_DIR) $(ROW_LOG_DIR)
	$(call row_views,slow)
	$(call row_views,fast)

# The script must fail on a clock far too fast, on missing parasitics and on
# parasitics that stop after a few nets, and the comparison on models whose
# clocks keep no source latency
row-flat-timing-self-test: $(ROW_FLAT_INPUTS)
	@mkdir -p $(ROW_FLAT_DIR) $(ROW_LOG_DIR)
	sed 's/set clk_period 7.692/set clk_period 2.0/' $(ROW_SDC_FILE) > $(ROW_FLAT_DIR)/tight.sdc
	@! grep -q 'period 7.692' $(ROW_FLAT_DIR)/tight.sdc
	@if $(call flat_timing,slow,$(LIB_FILES),$(ROW_DIR)/6_final_slow.spef,$(ROW_FLAT_DIR)/tight.sdc,$(ROW_FLAT_DIR)/tight.rpt,$(ROW_LOG_DIR)/flat_tight.log); then \
	  echo "self-test: a 2 ns clock passed"; exit 1; fi
	@grep '^flat timing: slow ' $(ROW_LOG_DIR)/flat_tight.log
	@echo "self-test: a 2 ns clock fails, as it must"
	@if $(call flat_timing,slow,$(LIB_FILES),$(ROW_FLAT_DIR)/missing.spef,$(ROW_SDC_FILE),$(ROW_FLAT_DIR)/missing.rpt,$(ROW_LOG_DIR)/flat_missing.log); then \
	  echo "self-test: missing parasitics passed"; exit 1; fi
	@grep '^flat timing: slow' $(ROW_LOG_DIR)/flat_missing.log
	@echo "self-test: missing parasitics fail, as they must"
	sed '/^\*D_NET \*200 /,$$d' $(ROW_DIR)/6_final_slow.spef > $(ROW_FLAT_DIR)/truncated.spef
	@if $(call flat_timing,slow,$(LIB_FILES),$(ROW_FLAT_DIR)/truncated.spef,$(ROW_SDC_FILE),$(ROW_FLAT_DIR)/truncated.rpt,$(ROW_LOG_DIR)/flat_truncated.log); then \
	  echo "self-test: unread parasitics passed"; exit 1; fi
	@grep '^flat timing: slow' $(ROW_LOG_DIR)/flat_truncated.log
	@echo "self-test: unread parasitics fail, as they must"
	sed '/set_clock_latency -source \[expr {-$$arrival}\]/d' $(ROW_SDC_FILE) > $(ROW_FLAT_DIR)/no_latency.sdc
	@! grep -q 'set_clock_latency -source \[expr {-$$arrival}\]' $(ROW_FLAT_DIR)/no_latency.sdc
	@$(call flat_timing,slow,$(LIB_FILES),$(ROW_DIR)/6_final_slow.spef,$(ROW_SDC_FILE),$(ROW_FLAT_DIR)/self_flat.rpt,$(ROW_LOG_DIR)/self_flat.log,flat,$(ROW_FLAT_DIR)/self_flat_ports.jsonl) || \
	  { echo "self-test: the flat row did not time, see $(ROW_LOG_DIR)/self_flat.log"; exit 1; }
	@$(call flat_timing,slow,$(LIB_FILES) $(BLOCK_DIR)/$(DESIGN)_slow.lib,$(ROW_DIR)/6_final_slow.spef,$(ROW_FLAT_DIR)/no_latency.sdc,$(ROW_FLAT_DIR)/no_latency.rpt,$(ROW_LOG_DIR)/model_no_latency.log,model,$(ROW_FLAT_DIR)/no_latency_ports.jsonl) || true
	@grep '^flat timing: slow: clk source latency' $(ROW_LOG_DIR)/model_no_latency.log
	@if $(call port_compare,slow,$(ROW_FLAT_DIR)/no_latency_ports.jsonl,$(ROW_FLAT_DIR)/self_flat_ports.jsonl) > $(ROW_LOG_DIR)/compare_no_latency.log; then \
	  echo "self-test: models without source latency agreed with the flat row"; exit 1; fi
	@grep -E '^port compare: slow: [0-9]+ paths compared' $(ROW_LOG_DIR)/compare_no_latency.log
	@grep -E '^port compare: slow: worst difference .*, [1-9][0-9]* paths over' $(ROW_LOG_DIR)/compare_no_latency.log
	@echo "self-test: models without source latency fail the comparison, as they must"
