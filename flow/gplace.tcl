# ----------------------------------------------------------------------------
# gplace.tcl
# Global placement and electrical repair
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/scan_swap.odb
read_sdc constraints/func.sdc
set_wire_models

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/gplaced.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
