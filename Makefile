# ----------------------------------------------------------------------------
# Makefile
# Build, flow and check targets of cqi_engine
# ----------------------------------------------------------------------------

SHELL := /bin/bash

NUM_CORES    ?= 4
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
BUILD_DIR    ?= build/cqi_engine

ORFS_WORK     = $(abspath $(BUILD_DIR))/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/asap7/cqi_engine/$(FLOW_VARIANT)
SYNTH_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v

export NUM_CORES FLOW_HOME
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
export DONT_USE_CELLS = $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)
export BUILD_DIR

# ----------------------------------------------------------------------------
# Stage reruns
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs has changed. Its hash of the inputs is kept
# beside its database and written once the stage has succeeded.
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).hash; \
	    $(4) && echo $$hash > $(BUILD_DIR)/$(1).hash; \
	fi
endef

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SYNTH_FILES  = $(RTL_FILES) flow/config.mk flow/synth.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(abspath $(RTL_FILES))"

.PHONY: synth
synth:
	$(call stage,synth,$(SYNTH_FILES),$(SYNTH_NETLIST),\
	    $(ORFS) clean_synth >/dev/null && $(ORFS) synth)

# ----------------------------------------------------------------------------
# Floorplan, grid and placement (own scripts)
# ----------------------------------------------------------------------------

SETUP = flow/setup.tcl

.PHONY: floorplan pdn place
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(SETUP),$(BUILD_DIR)/floorplan.odb,\
	    NETLIST=$(SYNTH_NETLIST) $(OPENROAD) -log $(BUILD_DIR)/logs/floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(SETUP),$(BUILD_DIR)/pdn.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/pdn.log flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD_DIR)/pdn.odb flow/place.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/placed.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/place.log flow/place.tcl)

# IR feed points for the sign-off configuration, renewed whenever the outline changes
.PHONY: power-sources
power-sources: pdn
	cp $(BUILD_DIR)/power_sources.toml signoff/cqi_engine.sources.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/cqi_engine.toml

.PHONY: bench early check-floorplan reset-check ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff_bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.odb -j $(NUM_CORES) --out build/signoff_early

check-floorplan: place
	FLOORPLAN_DB=$(BUILD_DIR)/floorplan.odb PLACED_DB=$(BUILD_DIR)/placed.odb FLOW_DIR=flow \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The four-state simulation of the reset is not written yet, so this target fails
reset-check:
	@echo "reset-check: the four-state reset simulation is missing"
	@exit 1

ci: bench place early check-floorplan reset-check
