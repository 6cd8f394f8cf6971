# ----------------------------------------------------------------------------
# handoff.tcl
# Abstract, parasitics and netlist for integration
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_db $build/final.odb

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Earlier hand-offs held plain copies of the committed SDC, which need the sign-off helper
file delete $handoff/func.sdc $handoff/shift.sdc $handoff/cqi_engine.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff/cqi_engine.lef
write_verilog $handoff/cqi_engine.v
file copy -force $build/final.gds $handoff/cqi_engine.gds

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners. It is extracted
# as sign-off extracts, with the rules' via resistance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/cqi_engine.spef
