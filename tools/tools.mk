# Tool commands and options

THREADS ?= 4

# Synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
SYNTH_MACROS := RM_IHPSG13_*
SYNTH_BUFFERS := sg13g2_buf_*
SYNTH_REGISTERS := sg13g2_*df*
SYNTH_CLOCK_GATE := sg13g2_slgcp_1

# $(call synthesize,top,files,parameters,blackboxes,sdc,netlist,reports,log)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_PARAMETERS='$(3)' SYNTH_BLACKBOXES='$(4)' \
  SYNTH_SDC='$(5)' SYNTH_SDC_DIR='$(SDC_INCLUDE_DIR)' SYNTH_NETLIST='$(6)' SYNTH_REPORTS='$(7)' \
  SYNTH_LIBS='$(LIB_FILES)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_THREADS='$(THREADS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_BUFFERS='$(SYNTH_BUFFERS)' \
  SYNTH_REGISTERS='$(SYNTH_REGISTERS)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(8) 2>&1

# Layout
LAYOUT := laypnr
LAYOUT_OPTIONS := -no_init -exit -threads $(THREADS)

# Lines of a layout log that show an SDC line which matched nothing
LAYOUT_SDC_MISSES := \[WARNING STA-[0-9]+\].*(not found|does nothing)

# $(call lay_out,script,log)
lay_out = $(LAYOUT_ENV) $(LAYOUT) $(LAYOUT_OPTIONS) $(1) > $(2) 2>&1 && \
  ! grep -E '$(LAYOUT_SDC_MISSES)' $(2)

# Stand-alone constraints of the hand-off, written by the open timer that
# the sign-off runs time with
CONSTRAINT_TOOL := openroad
# $(call constrain,script,log)
constrain = $(LAYOUT_ENV) $(CONSTRAINT_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 && \
  ! grep -E '$(LAYOUT_SDC_MISSES)' $(2)

# Extraction of the routed layouts, by the open tools. The router's own
# extraction gave each net about 6% more capacitance than the sign-off run's
# with the same rules, so it serves only the stage reports.
EXTRACTION_TOOL := openroad
# $(call extract,def,folder,name,log)
extract = $(LAYOUT_ENV) EXTRACT_DEF='$(1)' EXTRACT_DIR='$(2)' EXTRACT_NAME='$(3)' \
  $(EXTRACTION_TOOL) -no_init -exit -threads $(THREADS) flow/extract.tcl > $(4) 2>&1

# Pictures, by the open tools
PICTURE_TOOL := openroad
# $(call draw,def,png,log)
draw = $(LAYOUT_ENV) PICTURE_DEF='$(1)' PICTURE_FILE='$(2)' PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(3) 2>&1

# GDS, merged by KLayout's Python module
STREAM_PYTHON := $(PYTHON_EXE)
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(call view,gds,$(macro).gds,sg13g2_sram))
# $(call stream,def,gds,log)
stream = $(STREAM_PYTHON) flow/gds.py --def $(1) --tech $(GDS_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
  --gds $(CELL_GDS) --output $(2) > $(3) 2>&1

# Power breakdown, by the open timer, because the sign-off run's activity
# file sets pin activity by a command that the layout tool lacks
BREAKDOWN_TOOL := openroad
# $(call power_tables,sign-off run folder,output folder,log)
power_tables = PB_OUT='$(2)' PB_DATABASE='$(1)/layout/final.odb' \
  PB_LIBS='$(filter %stdcell_typ_1p20V_25C.lib,$(TYP_LIB_FILES)) $(sort $(wildcard $(1)/power/macro*.lib))' \
  PB_SPEF='$(firstword $(wildcard $(1)/parasitics/typ*.spef))' PB_PORTS_SDC='$(1)/power/ports.sdc' \
  PB_ACTIVITY='$(1)/activity/activity.tcl' \
  $(BREAKDOWN_TOOL) -no_init -exit -threads $(THREADS) scripts/power_breakdown.tcl > $(3) 2>&1
