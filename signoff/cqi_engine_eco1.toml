# ----------------------------------------------------------------------------
# cqi_engine_eco1.toml
# Sign-off configuration of the revision 2 ECO
# ----------------------------------------------------------------------------

# The ECO keeps the base's modes, port budgets, crossings, settings and grid feed points
include = [
    "signoff/cqi_engine_eco1.limits.toml",
    "signoff/cqi_engine.sources.toml",
    "signoff/cqi_engine.common.toml",
]
design  = "eco/design.json"

# The ECO's build folder and the base build folder that holds its start database
[vars]
build      = "build/cqi_engine_eco1"
base_build = "build/cqi_engine"

[files]
synth = "$build/orfs/results/asap7/cqi_engine/base/1_2_yosys.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start = "$base_build/final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
