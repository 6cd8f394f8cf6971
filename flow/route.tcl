# ----------------------------------------------------------------------------
# route.tcl
# Detailed routing on M2 to M7 and fill
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_db $build/grouted.odb

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers; detailed_route no longer takes its own
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -drc_report_iter_step 5 \
    -verbose 1

set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
    set report [open $build/reports/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $report
}
puts "detailed route violations: $markers"

set antenna_violations [check_antennas -report_file $build/reports/antenna_drt.rpt]
puts "antenna violations after detailed route: $antenna_violations"
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after detailed route"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to the wires
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/route.odb

# Remaining markers do not stop the flow: the final views and the whole sign-off run are made
# however dirty, and the sign-off drc check judges the layout
if {$markers > 0} {
    puts "WARNING: $markers routing violations remain, see $build/reports/route_drc.rpt"
}
