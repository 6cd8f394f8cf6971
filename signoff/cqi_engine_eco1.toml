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
# hold 217 cells and read 159 register and port nets, each of which may get one fanout buffer; the
# old cones in release 1.1's final netlist hold 257 cells. The nets of the new cones (376), of
# the fanout buffers (159) and of the old cones (392) bound the nets that the ECO and the
# router's rip-ups may touch.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 376

[[goal]]
figure = "cells_removed"
max    = 257

[[goal]]
figure = "nets_rerouted"
max    = 927
