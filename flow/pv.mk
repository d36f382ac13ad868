# Physical verification of the hand-off

# Hand-off files, from any hand-off folder
PV_HANDOFF_DIR ?= build/handoff/$(DESIGN)-$(HANDOFF_VERSION)
PV_BLOCK_GDS ?= $(PV_HANDOFF_DIR)/$(DESIGN)/$(DESIGN).gds
PV_BLOCK_NETLIST ?= $(PV_HANDOFF_DIR)/$(DESIGN)/$(DESIGN)_pg.v
PV_ROW_GDS ?= $(PV_HANDOFF_DIR)/$(ROW_DESIGN)/$(ROW_DESIGN).gds
PV_ROW_NETLIST ?= $(PV_HANDOFF_DIR)/$(ROW_DESIGN)/$(ROW_DESIGN)_pg.v
PV_MANIFEST ?= $(PV_HANDOFF_DIR)/MANIFEST.json

# Sign-off runs whose inputs the hand-off's GDS must equal
PV_SIGNOFF_REPORTS ?= $(HANDOFF_BLOCK_REPORT)
PV_ROW_SIGNOFF_REPORTS ?= $(HANDOFF_ROW_REPORT)

PV_DIR ?= build/pv/$(DESIGN)
PV_THREADS ?= $(THREADS)
PV_MEMORY_GB ?= 25
PV_TIMEOUT_S ?= 0
PV_MODE ?= deep
PV_LVS_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/sg13g2.lvs
PV_CDL := $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/cdl/$(macro).cdl)

# Fill and via cells hold no devices, so they are flattened out of the
# extracted netlist and left out of the schematic. That takes 63,000 fill
# and 225,000 via instances of the block out of the deck's netlist purge,
# which ran for half an hour without an end with the vias left in.
PV_FLAT_CELLS ?= sg13g2_fill_* VIA*

# The kit's two-port SRAM layout does not match the kit's own netlist of it
# with the kit's deck, so the SRAMs are compared at their pins alone.
# The deck's SPICE reader names the schematic's circuits in capitals, so
# each name is given in both forms.
PV_BLACK_BOXES ?= $(foreach macro,$(MACROS),$(macro) $(shell echo $(macro) | tr a-z A-Z))

# Damage that the LVS self-test makes to the block's netlist
PV_DAMAGE ?= --swap sg13g2_sdfrbpq_1:D:SCE

# $(call pv_spice,top,verilog,spice,damage)
pv_spice = python3 scripts/verilog_to_spice.py --verilog $(2) --top $(1) --cdl $(PV_CDL) \
  $(foreach pattern,$(PV_FLAT_CELLS),--skip '$(pattern)') --output $(3) $(4)

# $(call pv_lvs,top,gds,spice,work,expected)
pv_lvs = $(STREAM_PYTHON) scripts/pv_lvs.py --layout $(2) --top $(1) --schematic $(3) --deck $(PV_LVS_DECK) \
  --work $(4) --threads $(PV_THREADS) --mode $(PV_MODE) --memory-limit-gb $(PV_MEMORY_GB) --timeout-s $(PV_TIMEOUT_S) \
  $(foreach pattern,$(PV_FLAT_CELLS),--flatten '$(pattern)') $(foreach name,$(PV_BLACK_BOXES),--blackbox $(name)) --expect $(5)

# $(call pv_checksums,gds,netlist,reports,recorded name,gds entry,netlist entry)
pv_checksums = python3 scripts/pv_checksums.py --gds $(1) --netlist $(2) $(foreach report,$(3),--report $(report)) \
  --recorded $(4) --manifest $(PV_MANIFEST) --entry $(5) --netlist-entry $(6)

.PHONY: pv-block-checksums pv-block-checksums-self-test pv-row-checksums pv-block-lvs pv-block-lvs-self-test \
  pv-row-pg-netlist pv-row-lvs

pv-block-checksums:
	@$(call pv_checksums,$(PV_BLOCK_GDS),$(PV_BLOCK_NETLIST),$(PV_SIGNOFF_REPORTS),build/$(DESIGN)/6_final.gds,$(DESIGN)/$(DESIGN).gds,$(DESIGN)/$(DESIGN)_pg.v)

# A copy of the GDS with one byte changed must fail
pv-block-checksums-self-test:
	@$(call pv_checksums,$(PV_BLOCK_GDS),$(PV_BLOCK_NETLIST),$(PV_SIGNOFF_REPORTS),build/$(DESIGN)/6_final.gds,$(DESIGN)/$(DESIGN).gds,$(DESIGN)/$(DESIGN)_pg.v) \
	  --self-test $(PV_DIR)/checksums_self_test

pv-row-checksums:
	@$(call pv_checksums,$(PV_ROW_GDS),$(PV_ROW_NETLIST),$(PV_ROW_SIGNOFF_REPORTS),build/$(ROW_DESIGN)/6_final.gds,$(ROW_DESIGN)/$(ROW_DESIGN).gds,$(ROW_DESIGN)/$(ROW_DESIGN)_pg.v)

# Block against its netlist with supplies
pv-block-lvs:
	@$(call pv_spice,$(DESIGN),$(PV_BLOCK_NETLIST),$(PV_DIR)/block/$(DESIGN).cir)
	@$(call pv_lvs,$(DESIGN),$(PV_BLOCK_GDS),$(PV_DIR)/block/$(DESIGN).cir,$(PV_DIR)/block/lvs,match)

# The same run on a damaged netlist must report a mismatch
pv-block-lvs-self-test:
	@$(call pv_spice,$(DESIGN),$(PV_BLOCK_NETLIST),$(PV_DIR)/block_self_test/$(DESIGN).cir,$(PV_DAMAGE))
	@$(call pv_lvs,$(DESIGN),$(PV_BLOCK_GDS),$(PV_DIR)/block_self_test/$(DESIGN).cir,$(PV_DIR)/block_self_test/lvs,mismatch)

# A row streamed again from its current database needs that database's own
# netlist, because the hand-off's netlist is of the layout that was handed off.
PV_ROW_DATABASE ?= $(ROW_DIR)/6_final.odb

pv-row-pg-netlist:
	@mkdir -p $(PV_DIR)/row
	@$(call handoff_netlist,$(PV_ROW_DATABASE),$(PV_DIR)/row/$(ROW_DESIGN)_pg.v,$(PV_DIR)/row/$(ROW_DESIGN).v,$(PV_DIR)/row/$(ROW_DESIGN).def,$(PV_DIR)/row/pg_netlist.log) || \
	  { echo "pv: see $(PV_DIR)/row/pg_netlist.log"; exit 1; }
	@echo "pv: wrote $(PV_DIR)/row/$(ROW_DESIGN)_pg.v from $(PV_ROW_DATABASE)"

# The row with all four blocks expanded, against the row's netlist and the block's below it
PV_ROW_WORK ?= $(PV_DIR)/row

pv-row-lvs:
	@$(call pv_spice,$(ROW_DESIGN),$(PV_ROW_NETLIST) $(PV_BLOCK_NETLIST),$(PV_ROW_WORK)/$(ROW_DESIGN).cir)
	@$(call pv_lvs,$(ROW_DESIGN),$(PV_ROW_GDS),$(PV_ROW_WORK)/$(ROW_DESIGN).cir,$(PV_ROW_WORK)/lvs,match)
