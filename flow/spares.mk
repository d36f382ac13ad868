# Spare cell groups

SPARE_DIR := $(BUILD_DIR)/spares
SPARE_LIST ?= $(REPORTS_DIR)/3_place_spares.txt
SPARE_DEF := $(BUILD_DIR)/6_final.def
SPARE_LEFS := $(SC_LEF) $(MACRO_LEFS)

.PHONY: spare-check spare-check-self-test spare-table spare-picture

# Hold every spare to its place, master and orientation at placement
spare-check:
	@echo "spares: $(SPARE_LIST) against $(SPARE_DEF)"
	@python3 scripts/spare_report.py check --list $(SPARE_LIST) --def $(SPARE_DEF)

# Damaged copies of the list must be refused
spare-check-self-test:
	@mkdir -p $(SPARE_DIR)/self_test
	@python3 scripts/spare_report.py check --self-test --list $(SPARE_LIST) --def $(SPARE_DEF) --work $(SPARE_DIR)/self_test

spare-table:
	@mkdir -p $(SPARE_DIR)
	@python3 scripts/spare_report.py table --list $(SPARE_LIST) --def $(SPARE_DEF) --lef $(SPARE_LEFS) \
	  --settings flow/settings.tcl --output $(SPARE_DIR)/table.rst --tsv $(SPARE_DIR)/table.tsv

spare-picture:
	@mkdir -p $(SPARE_DIR)
	@$(STREAM_PYTHON) scripts/spare_picture.py --list $(SPARE_LIST) --def $(SPARE_DEF) --lef $(SPARE_LEFS) \
	  --settings flow/settings.tcl --title '$(DESIGN) spare groups' --output $(SPARE_DIR)/$(DESIGN)_spares.png

# The nets that synthesis keeps for a change, each one net as routed
KEPT_NETLIST ?= $(BUILD_DIR)/6_final.v
.PHONY: kept-nets kept-nets-self-test

kept-nets:
	@python3 scripts/kept_nets.py --netlist $(KEPT_NETLIST) --nets $(subst /,.,$(KEEP_NETS))

# A net that the netlist lacks must be refused
kept-nets-self-test:
	@python3 scripts/kept_nets.py --self-test --netlist $(KEPT_NETLIST) --nets $(subst /,.,$(KEEP_NETS))

# Reach of the full groups and of both kinds by band, bounds for the full
# groups alone, and the groups that the plan's distance would need
.PHONY: spare-reach spare-clock
spare-reach:
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_reach.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --settings flow/settings.tcl \
	  --output $(SPARE_DIR)/reach.rst

# Clock arrivals of the spare gates and flip-flops on the built tree
spare-clock:
	@mkdir -p $(SPARE_DIR)
	SPARE_CLOCK_STAGE=4_cts.odb $(call lay_out,scripts/spare_clock.tcl,$(SPARE_DIR)/clock.log)
	@grep '^spare clock' $(SPARE_DIR)/clock.log
