# ----------------------------------------------------------------------------
# shift_hold.tcl
# Worst hold paths of one corner and SDC
# ----------------------------------------------------------------------------

# Run by openroad from the project root, one corner and SDC a session (scripts/shift_hold.py).
#   SH_NETLIST  the netlist, SH_SPEF the parasitics of SH_CORNER (SS or FF)
#   SH_MODE     func or shift
#   SH_SDC      "committed" for constraints/SH_MODE.sdc, or the path of a written SDC
#   SH_SE       with "committed" in shift mode: "dc" declares the clock gates' SE pins don't-care
#               before the SDC is read, as make sdc-compare does, "dc-late" after it, as release
#               1.2's make sdc-compare did; "held" leaves SE at 1 through scan_en
#   SH_COUNT    how many endpoints to report, the worst first
# Times are printed in ps.

source flow/setup.tcl

set corner $::env(SH_CORNER)
set mode   $::env(SH_MODE)
set sdc    $::env(SH_SDC)
set count  $::env(SH_COUNT)
set se     [expr {[info exists ::env(SH_SE)] ? $::env(SH_SE) : "held"}]

read_views
read_corners [list $corner $corner]
read_verilog $::env(SH_NETLIST)
link_design cqi_engine
read_spef $::env(SH_SPEF)

set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set se_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]

proc ps {seconds} { return [format %.3f [sta::time_sta_ui $seconds]] }

# The mean latency of each clock's registers at this corner, as the sign-off helper counts it
proc print_means {label} {
    foreach clock {clk ctl_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set registers [dict size $pins]
        if {[dict exists $means $::corner]} {
            puts "mean $label $clock [ps [dict get $means $::corner]] $registers"
        } else {
            puts "mean $label $clock - $registers"
        }
    }
}

if {$sdc eq "committed"} {
    if {$mode eq "shift" && $se eq "dc"} {
        set_logic_dc $se_pins
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach chosen [lsort [array names ::clock_arrival::chosen]] {
        puts "reference [string map {, " "} $chosen]"
    }
    print_means [expr {$se eq "dc" ? "dc" : "held"}]
    if {$mode eq "shift" && $se eq "dc-late"} {
        set_logic_dc $se_pins
        print_means dc
    }
} else {
    read_sdc $sdc
    source /opt/signoff/sdc.tcl
    print_means written
}
puts "figures: mode $mode, corner $corner, sdc $sdc, se $se"

# ----------------------------------------------------------------------------
# Clock arrival at each port's reference pin
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock at every register clock pin that a port budget names
set references {}
if {$sdc eq "committed"} {
    foreach chosen [array names ::clock_arrival::chosen] {
        lappend references [lindex [split $chosen ,] 1]
    }
} else {
    set text [read [open $sdc]]
    foreach {- braced plain} [regexp -all -inline -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $text] {
        set name [expr {$braced ne "" ? $braced : $plain}]
        if {$name ni $references} { lappend references $name }
    }
}
foreach name [lsort $references] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock - edge
            puts "arrival $name $clock $edge $side [ps $time]"
        }
    }
}

# ----------------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------------

# The clock network is written out in full, launch and capture, so that each clock gate's pin and
# the edge it passes stand in the report
puts "paths begin"
report_checks -path_delay min -format full_clock_expanded -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pin} -digits 3
puts "paths end"

# The worst hold path to each port named in SH_FOCUS, so that one path can be followed across
# constraint sets
if {[info exists ::env(SH_FOCUS)]} {
    foreach name $::env(SH_FOCUS) {
        puts "paths begin"
        report_checks -path_delay min -format full_clock_expanded -to [get_ports $name] -fields {input_pin} -digits 3
        puts "paths end"
    }
}

# Each clock gate's arcs from CLK to GCLK, with the condition and delay of each, so that the arc a
# path took can be told by its edge and delay
foreach gate [lsort [lmap gate $gates {get_full_name $gate}]] {
    foreach side {min max} {
        puts "dcalc begin $gate $side"
        report_dcalc -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -$side -digits 3
        puts "dcalc end"
    }
}
