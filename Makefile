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

# Each mode and corner's constraints and early and late Liberty models are written in sessions of
# their own
HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = ss ff

.PHONY: handoff handoff-views handoff-check sdc-compare
handoff: final
	$(call stage,handoff,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds flow/handoff.tcl flow/handoff_sdc.tcl flow/timing_model.tcl $(SETUP) constraints/*.sdc,$(HANDOFF_DIR)/cqi_engine_shift_ff_late.lib,\
	    $(OPENROAD) -log $(BUILD_DIR)/logs/handoff.log flow/handoff.tcl && \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD) \
	                -log $(BUILD_DIR)/logs/handoff_sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	            HANDOFF_MODE=$$mode MODEL_CORNER=$$corner $(OPENROAD) \
	                -log $(BUILD_DIR)/logs/timing_model_$${mode}_$$corner.log flow/timing_model.tcl || exit 1; \
	        done; \
	    done)

# The resets are asynchronous and bounded inside the block by set_max_delay, so they have no arc
HANDOFF_NO_ARC = rst_n ctl_rst_n

# The views as an integrator takes them: each mode and corner's models in a wrapper against the
# block's own STA on a sign-off run's parasitics, and the abstract against the GDS and the port map
handoff-check: handoff
	@mkdir -p $(BUILD_DIR)/handoff_check
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in ss:SS ff:FF; do \
	        report=$(BUILD_DIR)/handoff_check/$${mode}_$${corner#*:}.txt; \
	        python3 scripts/try_liberty.py --mode $$mode --corner $${corner#*:} \
	            --early $(HANDOFF_DIR)/cqi_engine_$${mode}_$${corner%:*}_early.lib \
	            --late $(HANDOFF_DIR)/cqi_engine_$${mode}_$${corner%:*}_late.lib \
	            --netlist $(HANDOFF_DIR)/cqi_engine.v --sdc $(HANDOFF_DIR)/cqi_engine_$${mode}_$${corner%:*}.sdc \
	            --spef $(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef --no-arc $(HANDOFF_NO_ARC) \
	            --threads $(NUM_CORES) --work $(BUILD_DIR)/handoff_check/$${mode}_$${corner#*:} \
	            > $$report 2>&1 || status=1; \
	        grep -E '^(FAIL|NO ARC|PASS|try_liberty)' $$report; \
	    done; \
	done; \
	$${PYTHON_EXE:-python3} scripts/check_lef.py --lef $(HANDOFF_DIR)/cqi_engine.lef \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --gds $(HANDOFF_DIR)/cqi_engine.gds \
	    --netlist $(HANDOFF_DIR)/cqi_engine.v || status=1; \
	exit $$status

# The hand-off SDC of each mode and corner against the committed constraints, on the sign-off run's
# parasitics
sdc-compare: handoff
	python3 scripts/compare_sdc.py --handoff-dir $(HANDOFF_DIR) --spef-dir $(SIGNOFF_OUT)/parasitics \
	    --work $(BUILD_DIR)/sdc_compare --threads $(NUM_CORES)

# IR feed points for the sign-off configuration, renewed whenever the outline changes
.PHONY: power-sources
power-sources: pdn
	cp $(BUILD_DIR)/power_sources.toml signoff/cqi_engine.sources.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/cqi_engine.toml
SIGNOFF_OUT   ?= build/signoff_full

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

# Unit bench of the register port and pass controller (Verilator), outside CI. The bench ends
# with $$finish(0) either way, so its verdict line decides.
.PHONY: control-unit
control-unit:
	@mkdir -p build/control_tb
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	    --top-module control_tb --Mdir build/control_tb/obj -o control_tb \
	    rtl/cqi_tables_pkg.sv rtl/sync_2ff.sv rtl/cdc_reset_rx.sv rtl/cdc_toggle_rx.sv \
	    rtl/cdc_toggle_tx.sv rtl/cdc_capture.sv rtl/reset_sync.sv rtl/reg_port.sv rtl/pass_ctrl.sv \
	    tests/unit/control_tb.sv > build/control_tb/build.log 2>&1
	build/control_tb/obj/control_tb > build/control_tb/run.log; grep -E "checks|^BENCH" build/control_tb/run.log
	@grep -q '^BENCH PASS' build/control_tb/run.log

# Full-size passes after a short one at every SB_SIZE from 15 to 31, with the frame probe; too long
# for the sign-off bench, whose runs every mutant repeats
.PHONY: pass-rate
pass-rate:
	sh tests/pass_rate/run_pass_rate.sh

# Proofs behind the default-seed mutant survivors, each task with a deliberately wrong twin
.PHONY: proofs
proofs:
	FORMAL_JOBS=$(NUM_CORES) sh tests/formal/run_proofs.sh

# make -j2 takes these in order, so the flow starts beside the bench
ci: model-test reset-check pass-rate bench gplace early check-floorplan

# ----------------------------------------------------------------------------
# Project checks on the final layout
# ----------------------------------------------------------------------------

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

# Every stage is rebuilt as needed, and the layout is judged by its sign-off configuration and the
# project checks. All of them run even after a failure, and any failure fails the target.
PROJECT_CHECKS = reset-check gate-idle check-floorplan scan-check idle-ratio vt-mix

# SIGNOFF_ARGS passes more options to the sign-off command, such as --record after a change that
# moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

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
