# ----------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for cqi_engine
# ----------------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = cqi_engine
export DESIGN_NICKNAME = cqi_engine
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/func.sdc

# slang reads every file at once, packages first wherever they are listed
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner; the platform's default corner is the fast one
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 889

# The first Vt listed gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL = 0

# ABC maps each arithmetic operator on its own, so that its area recovery cannot turn the
# prefix adders back into ripple chains. The flow links the netlist flat all the same.
export SYNTH_WRAPPED_OPERATORS = 1
export OPENROAD_HIERARCHICAL   = 1

# Own script: ORFS synthesis with inferred clock gates ahead of flop mapping
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

# The platform assigns DONT_USE_CELLS after this file, so only an override holds. DFFHQx4 has no
# scan twin, and SDF* and ICG* are needed for scan and clock gating.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 belong to the chip grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

export NUM_CORES ?= 4
