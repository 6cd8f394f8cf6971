# ----------------------------------------------------------------------------
# groute.tcl
# Global routing on M2 to M7 and repair on its parasitics
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/repaired.odb

set ::clock_tree_built 1
read_constraints_on_placement

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 belong to the chip grid. The clock stays on M4 and above, off the pin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 carries the cells' pin access, and with a flat 0.25 it took 45% of its resource against 4% on
# M5, and the detailed router's first pass left 22,204 markers, 70% of them on M2 (run route0).
# Reserving more of M2 and M3 moves that demand to M4 and M5: on the same database global route
# gave M2 58% of its smaller resource, M4 32%, M5 9%, with no overflow.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# global_route stops with an error while any overflow remains, so reaching here means none
puts "global route overflow: 0"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew is repaired with 10% to spare: one 116-load net (place16460) read 0.321 to 0.325 ns at FF
# at sign-off against the library's 0.32 (signoff7), and passed just under it on route5's views.
estimate_parasitics -global_routing
repair_design -slew_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# Hold is repaired here without giving up setup. With setup allowed to fail, the hold pass took
# the setup pass's +10.1 ps to -12.9 ps (run pins4): its buffers at the rpt_ready port delayed
# the report registers' setup paths as well. A hold endpoint left under the margin is repaired by
# the eco stage on extracted parasitics.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules and no diode cell, so any violation stops the
# flow rather than being repaired
set antenna_violations [check_antennas -report_file $build/reports/antenna_grt.rpt]
puts "antenna violations after global route: $antenna_violations"
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations and no diode cell to repair them"
}

write_db $build/grouted.odb
