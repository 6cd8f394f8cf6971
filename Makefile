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
# beside its database and written once the stage has succeeded and its output exists. Only
# contents are hashed, so a build folder keeps its stages when it is moved.
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@hash=$$(sha256sum $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).hash; \
	    $(4) && [ -f $(3) ] && echo $$hash > $(BUILD_DIR)/$(1).hash; \
	fi
endef

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SYNTH_FILES  = $(RTL_FILES) flow/config.mk flow/synth.tcl

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(abspath $(RTL_FILES))"

.PHONY: synth
synth:
	$(call stage,synth,$(SYNTH_FILES),$(SYNTH_NETLIST),\
	    $(ORFS) clean_synth >/dev/null && $(ORFS) synth)

# ----------------------------------------------------------------------------
# Floorplan, grid, scan flops and placement (own scripts)
# ----------------------------------------------------------------------------

SETUP = flow/setup.tcl

.PHONY: floorplan pdn scan-swap gplace place
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(SETUP),$(BUILD_DIR)/floorplan.odb,\
	    NETLIST=$(SYNTH_NETLIST) $(OPENROAD) -log $(BUILD_DIR)/logs/floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(SETUP),$(BUILD_DIR)/pdn.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/pdn.log flow/pdn.tcl)

# Flops become scan flops before placement, so the placer sees their size
scan-swap: pdn
	$(call stage,scan_swap,$(BUILD_DIR)/pdn.odb flow/scan_swap.tcl $(SETUP),$(BUILD_DIR)/scan_swap.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/scan_swap.log flow/scan_swap.tcl)

gplace: scan-swap
	$(call stage,gplace,$(BUILD_DIR)/scan_swap.odb flow/gplace.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/gplaced.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/gplace.log flow/gplace.tcl)

place: gplace
	$(call stage,place,$(BUILD_DIR)/gplaced.odb flow/place.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/placed.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/place.log flow/place.tcl)

# ----------------------------------------------------------------------------
# Scan chains, clock tree, routing and final views (own scripts)
# ----------------------------------------------------------------------------

.PHONY: cts scan repair groute route eco vt final
# The chains are stitched on the built tree, so that neighbours in a chain share a clock leaf
cts: place
	$(call stage,cts,$(BUILD_DIR)/placed.odb flow/cts.tcl flow/clock_taps.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/cts.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/cts.log flow/cts.tcl)

scan: cts
	$(call stage,scan,$(BUILD_DIR)/cts.odb flow/scan_stitch.tcl flow/clock_taps.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/scan.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/scan_stitch.log flow/scan_stitch.tcl)

repair: scan
	$(call stage,repair,$(BUILD_DIR)/scan.odb flow/repair.tcl flow/clock_taps.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/repaired.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/repair.log flow/repair.tcl)

# Global route and its repair are judged before the long detailed route starts
groute: repair
	$(call stage,groute,$(BUILD_DIR)/repaired.odb flow/groute.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/grouted.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/groute.log flow/groute.tcl)

route: groute
	$(call stage,route,$(BUILD_DIR)/grouted.odb flow/route.tcl $(SETUP),$(BUILD_DIR)/route.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/route.log flow/route.tcl)

# The last violations are repaired on the routed database, on extracted parasitics
eco: route
	$(call stage,eco,$(BUILD_DIR)/route.odb flow/eco.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/eco.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/eco.log flow/eco.tcl)

# LVT cells with setup slack move to RVT; a swap keeps the footprint, so the routing stands
vt: eco
	$(call stage,vt,$(BUILD_DIR)/eco.odb flow/vt_recover.tcl flow/clock_taps.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/vt.odb,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/vt_recover.log flow/vt_recover.tcl)

# The final views start from the routed database and take the vt stage's masters
final: vt
	$(call stage,final,$(BUILD_DIR)/route.odb $(BUILD_DIR)/vt.odb flow/cell_masters.tcl flow/final.tcl $(SETUP),$(BUILD_DIR)/final.gds,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/cell_masters.log flow/cell_masters.tcl && \
	    $(OPENROAD) -log $(BUILD_DIR)/logs/final.log flow/final.tcl)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each mode's constraints, and each mode and corner's early and late Liberty models, are written in
# a session of their own
HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = ss ff

.PHONY: handoff handoff-views handoff-check sdc-compare
# The views are written from the ECO's final database, the design as released
handoff: eco1
	$(ECO_MAKE) handoff-views

handoff-views:
	$(call stage,handoff,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds flow/handoff.tcl flow/handoff_sdc.tcl flow/timing_model.tcl $(SETUP) constraints/*.sdc,$(HANDOFF_DIR)/cqi_engine_shift_ff_late.lib,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/handoff.log flow/handoff.tcl && \
	    for mode in $(HANDOFF_MODES); do \
	        HANDOFF_MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/logs/handoff_sdc_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	        for corner in $(HANDOFF_CORNERS); do \
	            HANDOFF_MODE=$$mode MODEL_CORNER=$$corner $(OPENROAD) \
	                -log $(BUILD_DIR)/logs/timing_model_$${mode}_$$corner.log flow/timing_model.tcl || exit 1; \
	        done; \
	    done)

# The resets are asynchronous and bounded inside the block by set_max_delay, so they have no arc
HANDOFF_NO_ARC = rst_n ctl_rst_n

# The views as an integrator takes them: each mode and corner's models in a wrapper against the
# block's own STA on a sign-off run's parasitics, and the abstract against the GDS and the port map
handoff-check: handoff
	@mkdir -p $(ECO_BUILD)/handoff_check
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in ss:SS ff:FF; do \
	        report=$(ECO_BUILD)/handoff_check/$${mode}_$${corner#*:}.txt; \
	        python3 scripts/try_liberty.py --mode $$mode --corner $${corner#*:} \
	            --early $(HANDOFF_DIR)/cqi_engine_$${mode}_$${corner%:*}_early.lib \
	            --late $(HANDOFF_DIR)/cqi_engine_$${mode}_$${corner%:*}_late.lib \
	            --netlist $(HANDOFF_DIR)/cqi_engine.v --sdc $(HANDOFF_DIR)/cqi_engine_$$mode.sdc \
	            --spef $(ECO_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef --no-arc $(HANDOFF_NO_ARC) \
	            --threads $(NUM_CORES) --work $(ECO_BUILD)/handoff_check/$${mode}_$${corner#*:} \
	            > $$report 2>&1 || status=1; \
	        grep -E '^(FAIL|NO ARC|PASS|try_liberty)' $$report; \
	    done; \
	done; \
	$${PYTHON_EXE:-python3} scripts/check_lef.py --lef $(HANDOFF_DIR)/cqi_engine.lef \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --gds $(HANDOFF_DIR)/cqi_engine.gds \
	    --netlist $(HANDOFF_DIR)/cqi_engine.v || status=1; \
	exit $$status

# The hand-off SDC of each mode against the committed constraints, on the ECO sign-off run's
# parasitics
sdc-compare: handoff
	python3 scripts/compare_sdc.py --handoff-dir $(HANDOFF_DIR) --spef-dir $(ECO_SIGNOFF_OUT)/parasitics \
	    --work $(ECO_BUILD)/sdc_compare --threads $(NUM_CORES)

# IR feed points for the sign-off configuration, renewed whenever the outline changes
.PHONY: power-sources
power-sources: pdn
	cp $(BUILD_DIR)/power_sources.toml signoff/cqi_engine.sources.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/cqi_engine.toml

# Sign-off jobs of the bench and early checks. CI runs them beside the flow with one fewer.
CHECK_JOBS ?= $(NUM_CORES)

.PHONY: bench model-test early check-floorplan reset-check ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) --out build/signoff_bench

model-test:
	python3 -m pytest -q tests/test_model.py

# CI stops at global placement, so these read the globally placed database
early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/gplaced.odb -j $(CHECK_JOBS) --out build/signoff_early

FLOORPLAN_DEPS ?= gplace
FLOORPLAN_DB   ?= $(BUILD_DIR)/floorplan.odb
PLACED_DB      ?= $(BUILD_DIR)/gplaced.odb

check-floorplan: $(FLOORPLAN_DEPS)
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PLACED_DB) FLOW_DIR=flow \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The pin table of the integration notes, renewed whenever the floorplan's pins change
.PHONY: pin-table
pin-table: floorplan
	PIN_DB=$(BUILD_DIR)/floorplan.odb PIN_TABLE=doc/pin_table.rst $(OPENROAD) scripts/pin_table.tcl

reset-check:
	sh tests/reset_check/run_reset_check.sh

# The idle-power target rests on every unit clock stopping while its unit is idle: the workload
# runs on the RTL and each gated clock's edges are counted while the engine is idle
.PHONY: gate-idle
gate-idle:
	sh tests/gate_idle/run_gate_idle.sh

# Proofs behind the default-seed mutant survivors, each task with a deliberately wrong twin
.PHONY: proofs
proofs:
	FORMAL_JOBS=$(NUM_CORES) sh tests/formal/run_proofs.sh

# The ECO's checks that need only its sources; its layout starts from a routed database, so it has
# no early run here
.PHONY: eco1-bench eco1-model-test
eco1-bench: eco1-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) --out build/signoff_eco1_bench

eco1-model-test: eco1-source
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/tests/test_model.py

# make -j2 takes these in order, so the flow starts beside the base's bench
ci: model-test reset-check bench gplace eco1-model-test eco1-reset-check eco1-bench early check-floorplan

# ----------------------------------------------------------------------------
# Project checks on the final layout
# ----------------------------------------------------------------------------

# The ECO runs these on its own build folder, with nothing to make first, and its bench from the
# patched copy
CHECK_DEPS   ?= final
BENCH_SOURCE ?= .

.PHONY: scan-check idle-ratio vt-mix
scan-check: $(CHECK_DEPS)
	python3 scripts/scan_shift_check.py --netlist $(BUILD_DIR)/final.v \
	    --chains $(BUILD_DIR)/scan_chains.txt --work $(BUILD_DIR)/scan_check

idle-ratio: $(CHECK_DEPS)
	python3 scripts/idle_ratio.py $(BUILD_DIR)/final.v --db $(BUILD_DIR)/final.odb \
	    --work $(BUILD_DIR)/idle_ratio --threads $(NUM_CORES) --source $(BENCH_SOURCE)

vt-mix: $(CHECK_DEPS)
	python3 scripts/vt_mix.py $(BUILD_DIR)/final.odb --work $(BUILD_DIR)/vt_mix

# Utilization is held by check-floorplan, and port-register skew by the sign-off clocks check.

# A report, not a limit: each SRAM's clock lead over its driving registers and the slack at its
# inputs (design review, finding 5), one corner a session on a sign-off run's parasitics
SIGNOFF_OUT ?= build/signoff_full
.PHONY: sram-lead
sram-lead: $(CHECK_DEPS)
	@mkdir -p $(BUILD_DIR)/sram_lead
	@for corner in FF TT SS; do \
	    LEAD_CORNER=$$corner LEAD_DB=$(BUILD_DIR)/final.odb LEAD_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        $(OPENROAD) -log $(BUILD_DIR)/sram_lead/$$corner.log scripts/sram_lead.tcl >/dev/null || exit 1; \
	    sed -n '/^macro /,/^corner /p' $(BUILD_DIR)/sram_lead/$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage is rebuilt as needed, the base and then the ECO, and each is judged by its sign-off
# configuration and the project checks. All of them run even after a failure, and any failure
# fails the target.
PROJECT_CHECKS = reset-check gate-idle check-floorplan scan-check idle-ratio vt-mix
ECO_CHECKS     = eco1-reset-check eco1-gate-idle eco1-check-floorplan eco1-pin-table \
                 eco1-scan-check eco1-idle-ratio eco1-vt-mix

# SIGNOFF_ARGS passes more options to the sign-off command, such as --record after a change that
# moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-base signoff-eco1
signoff: final eco1
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	exit $$status

signoff-base: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(NUM_CORES) --out build/signoff_full $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-eco1: eco1
	@status=0; \
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base_build=$(BUILD_DIR) -j $(NUM_CORES) \
	    --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Revision 2 ECO on the base's final database
# ----------------------------------------------------------------------------

# The base's RTL, bench, model, cases and flow stay as they are, so the base database still
# rebuilds. The change is a patch on a copy in the ECO's build folder; the patched RTL is
# synthesized with the base's settings, the changed cones are found by comparing the two
# netlists (scripts/eco_cone.py), and flow/eco_logic.tcl puts them onto a copy of the base's
# final database. flow/final.tcl then writes the ECO's views as it writes the base's.
ECO_BUILD  ?= build/cqi_engine_eco1
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_PATCH   = eco/revision2.patch
ECO_CONFIG  = signoff/cqi_engine_eco1.toml
ECO_SIGNOFF_OUT = build/signoff_eco1
ECO_PREFIX  = rev2
BASE_BUILD ?= $(BUILD_DIR)
BASE_NETLIST = $(abspath $(BASE_BUILD))/orfs/results/asap7/cqi_engine/$(FLOW_VARIANT)/1_2_yosys.v

ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) BASE_BUILD=$(BUILD_DIR) CHECK_DEPS= \
           BENCH_SOURCE=$(ECO_SOURCE)

.PHONY: eco1 eco1-source eco1-synth eco1-cones eco1-logic eco1-cones-stage eco1-logic-stage eco1-final-stage
# The patched copy is made once for each content of the patch and its inputs, and a copy that a
# check may be reading is never changed or deleted (scripts/eco_source.sh), so ECO targets can run
# side by side
eco1-source:
	sh scripts/eco_source.sh $(ECO_PATCH) $(ECO_SOURCE)

eco1-synth: eco1-source
	$(ECO_MAKE) synth RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | tr '\n' ' ')"

eco1-cones: eco1-synth synth
	$(ECO_MAKE) eco1-cones-stage

eco1-logic: eco1-cones final
	$(ECO_MAKE) eco1-logic-stage

eco1: eco1-logic
	$(ECO_MAKE) eco1-final-stage

eco1-cones-stage:
	$(call stage,eco1_cones,$(BASE_NETLIST) $(SYNTH_NETLIST) eco/registers.txt scripts/eco_cone.py,$(BUILD_DIR)/cones.txt,\
	    python3 scripts/eco_cone.py --base $(BASE_NETLIST) --patched $(SYNTH_NETLIST) \
	        --platform $(PLATFORM_DIR) --registers eco/registers.txt --work $(BUILD_DIR)/cones \
	        --out $(BUILD_DIR)/cones.txt)

eco1-logic-stage:
	$(call stage,eco1_logic,$(BASE_BUILD)/final.odb $(BUILD_DIR)/cones.txt flow/eco_logic.tcl flow/eco_route.tcl $(SETUP) constraints/*.sdc,$(BUILD_DIR)/route.odb,\
	    ECO_START=$(BASE_BUILD)/final.odb ECO_CONES=$(BUILD_DIR)/cones.txt ECO_PREFIX=$(ECO_PREFIX) \
	        $(OPENROAD) -log $(BUILD_DIR)/logs/eco_logic.log flow/eco_logic.tcl)

# The chains are frozen with the placement, so the base's chain list describes the ECO's
eco1-final-stage:
	$(call stage,eco1_final,$(BUILD_DIR)/route.odb $(BUILD_DIR)/cell_masters.txt flow/final.tcl $(SETUP),$(BUILD_DIR)/final.gds,\
	    cp $(BASE_BUILD)/scan_chains.txt $(BUILD_DIR)/scan_chains.txt && \
	    $(OPENROAD) -log $(BUILD_DIR)/logs/final.log flow/final.tcl)

# The start cells that the ECO sweeps, for the frozen table of its sign-off configuration
.PHONY: eco1-removed
eco1-removed:
	{ echo "# Generated by make eco1-removed from the ECO stage's list of swept cells (reports/eco_removed.txt)"; \
	  echo "[frozen]"; \
	  echo 'reason = "cells of the old setup-check and ID read cones that drove only the changed registers, swept by flow/eco_logic.tcl"'; \
	  echo "except = ["; \
	  awk '{ print "    \"" $$1 "\"," }' $(ECO_BUILD)/reports/eco_removed.txt | sort; \
	  echo "]"; } > signoff/cqi_engine_eco1.removed.toml

# ----------------------------------------------------------------------------
# Project checks on the ECO
# ----------------------------------------------------------------------------

# The RTL checks run the patched copy's own scripts, which read the copy's RTL and bench
.PHONY: eco1-reset-check eco1-gate-idle eco1-check-floorplan eco1-pin-table eco1-scan-check eco1-idle-ratio eco1-vt-mix
eco1-reset-check: eco1-source
	sh $(ECO_SOURCE)/tests/reset_check/run_reset_check.sh

eco1-gate-idle: eco1-source
	sh $(ECO_SOURCE)/tests/gate_idle/run_gate_idle.sh

# The ECO keeps the base's floorplan, so its final database is held to the base's floorplan
eco1-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEPS= FLOORPLAN_DB=$(BUILD_DIR)/floorplan.odb \
	    PLACED_DB=$(ECO_BUILD)/final.odb

# Pins are frozen, so the ECO's pin table equals the one in the integration notes
eco1-pin-table:
	PIN_DB=$(ECO_BUILD)/final.odb PIN_TABLE=$(ECO_BUILD)/pin_table.rst $(OPENROAD) scripts/pin_table.tcl
	diff doc/pin_table.rst $(ECO_BUILD)/pin_table.rst && echo "pin table of the ECO equals doc/pin_table.rst"

eco1-idle-ratio: eco1-source
	$(ECO_MAKE) idle-ratio

eco1-scan-check eco1-vt-mix:
	$(ECO_MAKE) $(@:eco1-%=%)

# The SRAM clock lead on the ECO's views, a report as for the base
.PHONY: eco1-sram-lead
eco1-sram-lead:
	$(ECO_MAKE) sram-lead SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Listed edits on a routed database
# ----------------------------------------------------------------------------

# Buffer and resize edits from ECO_EDITS on a copy of a routed database (flow/eco_edits.tcl)
ECO_DB  ?= $(BUILD_DIR)/final.odb
ECO_DIR ?= $(BUILD_DIR)/eco_edits

.PHONY: eco-edits
eco-edits:
	@test -n "$(ECO_EDITS)" || { echo "eco-edits: give ECO_EDITS=list"; exit 1; }
	@mkdir -p $(ECO_DIR)
	ECO_STEP=before ECO_DB=$(ECO_DB) ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_DIR) \
	    $(OPENROAD) -log $(ECO_DIR)/before.log flow/eco_edits.tcl
	ECO_DB=$(ECO_DB) ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_DIR) \
	    $(OPENROAD) -log $(ECO_DIR)/eco_edits.log flow/eco_edits.tcl
