# ----------------------------------------------------------------------------
# place.tcl
# Timing repair of the placed design
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/gplaced.odb
read_sdc constraints/func.sdc
set_wire_models

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired against both corners, the slow one binding. Hold waits for the clock tree: with
# ideal clocks every SRAM input would get hold buffers that the early SRAM branch makes needless.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose

write_db $build/placed.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
