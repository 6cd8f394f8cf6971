# ----------------------------------------------------------------------------
# repair.tcl
# Setup and hold repair on the built clock tree and the stitched scan chains
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock_taps.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow times scan_en and test_mode free, so the shift paths from QN to SI also get hold repair.
# Sign-off's modes fix both by case analysis. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_wire_models
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Port registers after stitching
# ----------------------------------------------------------------------------

# The first flop of each chain takes scan_in and the last drives scan_out, ports that the
# specification times in func mode, so the chains make new port registers; the scan stage chose
# them near the mean arrival. Port registers still beyond the window get taps as in the tree stage
# (flow/clock_taps.tcl). A tap stands beside its source net's driver and drives the wire to its
# group: the tap of u_ch_buffer.void_flag drove 85.7 um of wire and missed clock slew at sign-off
# (73.6 ps at TT, signoff6), where one of 65.8 um passed, so this stage takes source nets within
# 70 um of a group.
set port_radius 70.0
sta::find_timing_cmd 0
report_port_registers "after stitching"
tap_port_registers
detailed_placement
estimate_parasitics -placement
sta::find_timing_cmd 0
report_port_registers "after stitching, with taps"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement

set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }

# Hold is repaired with 15 ps to spare, against the fast corner's optimism at sign-off
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold buffers on SRAM inputs
# ----------------------------------------------------------------------------

set sram_hold_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while 1 {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq "" || [dict exists $before_hold [$driver getName]]} break
            incr count
            set net [[$driver findITerm A] getNet]
        }
    }
    puts [format "hold buffers on %-32s %d" [$inst getName] $count]
    incr sram_hold_buffers $count
}
puts "hold buffers on SRAM inputs: $sram_hold_buffers"
puts "hold buffers in all: [expr {[llength [$block getInsts]] - [dict size $before_hold]}]"

write_db $build/repaired.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
