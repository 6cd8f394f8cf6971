# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database, on extracted parasitics
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/route.odb

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

file mkdir $build/reports

# Parasitics come from the router's wires, extracted with the platform's rules, for both corners
proc extract {name} {
    global build
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res
    write_spef $build/reports/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/reports/$name.spef
    }
}

define_process_corner -ext_model_index 0 X
extract eco_before

puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Each signal net is noted with its pins and their places
# ----------------------------------------------------------------------------

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Rerouting of the nets whose pins changed or moved
# ----------------------------------------------------------------------------

set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets rerouted by the ECO: $rerouted"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 50
detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set report [open $build/reports/eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $report
}
puts "detailed route violations after the ECO: $markers"

set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract eco_after
puts "after the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
