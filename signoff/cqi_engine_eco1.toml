# ----------------------------------------------------------------------------
# cqi_engine_eco1.toml
# Sign-off configuration of the revision 2 ECO
# ----------------------------------------------------------------------------

# The ECO keeps the base's modes, port budgets, crossings, settings and grid feed points. The start
# cells that the ECO removes are listed by make eco1-removed.
include = [
    "signoff/cqi_engine_eco1.limits.toml",
    "signoff/cqi_engine.sources.toml",
    "signoff/cqi_engine.common.toml",
    "signoff/cqi_engine_eco1.removed.toml",
]
design  = "$design_file"

# The ECO's design description, its build folder, and the base build folder that holds its start
# database. eco/trial_rev1.json pairs release 1.1's RTL with the revision 2 bench, for the trial
# in which that bench must fail.
[vars]
design_file = "eco/design.json"
build       = "build/cqi_engine_eco1"
base_build  = "build/cqi_engine"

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

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Ceilings from the cones of the three changed register inputs (runs/eco11.rst). The new cones
# hold 217 cells, and the old cones in release 1.1's final netlist 257. Their nets number 376 and
# 392, and the changed nets and any neighbours that the router rips up must stay within the sum.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 217

[[goal]]
figure = "cells_removed"
max    = 257

[[goal]]
figure = "nets_rerouted"
max    = 768
