# ----------------------------------------------------------------------------
# handoff.tcl
# Abstract, parasitics, netlist and constraints for integration
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/final.odb

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff/cqi_engine.lef
write_verilog $handoff/cqi_engine.v
file copy -force $build/final.gds $handoff/cqi_engine.gds

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/cqi_engine.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed constraints of both modes go with the views. The functional mode is also written as
# resolved against the built tree, with port budgets referred to the register nearest the mean
# arrival. A second mode read into the same session would add to the first, so shift is not resolved.
foreach name {func shift cqi_engine} {
    file copy -force constraints/$name.sdc $handoff/$name.sdc
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff/cqi_engine_func.sdc
