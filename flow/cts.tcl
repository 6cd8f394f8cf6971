# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees and SRAM clock taps
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/placed.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow times scan_en and test_mode free, so the shift paths from QN to SI also get hold repair.
# Sign-off's modes fix both by case analysis.
set constraints constraints/func.sdc
proc read_flow_constraints {} {
    global constraints
    read_sdc $constraints
    unset_case_analysis [get_ports {scan_en test_mode}]
}

read_flow_constraints
set_wire_models

# The platform's clock wire model is M2-like at 51 ohm/um; the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would clock the macros on a tree of their own, so their pins leave the clock
# nets until the register tree stands
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}
puts "SRAM clock pins disconnected: [llength $srams]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
    -root_buf  BUFx12_ASAP7_75t_L \
    -buf_list  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder places the six unit gates itself, as the first level below the trunk: runs with
# the gates drawn beside the clock pin (cts1) and drawn to the centre of their loads (cts2) gave the
# same gate positions and the same clock arrivals at the gates, to 0.1 ps. Their positions are
# reported here.
set unit_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_cg_*.u_icg [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts [format "unit clock gate %-32s at %.1f %.1f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr unit_gates
}
if {$unit_gates != 6} {
    error "expected six unit clock gates, found $unit_gates"
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each macro is clocked from its own gate's tree about 60 ps (at FF) before the registers that
# drive its inputs, so its 50 ps input hold is met by skew. The tap is the tree net whose arrival
# lies nearest that target; a buffer beside the tap drives the wire to the macro.
set sram_lead  60.0
set tap_corner fast
set tap_buffer BUFx4_ASAP7_75t_L

proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

proc driving_registers {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set registers {}
    foreach start [get_fanin -to $pins -startpoints_only] {
        set clock [sta::find_pin "[get_full_name [$start instance]]/CLK"]
        if {$clock ne "NULL" && $clock ne ""} { lappend registers $clock }
    }
    return [lsort -unique $registers]
}

# Tree nets below a macro's own clock net: the net itself and every net that clock buffers drive
proc tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue next]
        foreach iterm [$next getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

# The tap buffers are made in odb, all six at once, so the choice needs only two timing updates
proc choose_tap {candidates target} {
    set best {}
    set best_error inf
    foreach candidate $candidates {
        set error [expr {abs([lindex $candidate 0] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $candidate
        }
    }
    return $best
}

proc place_tap {buffer net} {
    global block
    set driver [$block findInst [sta::get_full_name [[driver_pin $net] instance]]]
    set box [$driver getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
}

set tap_master [[ord::get_db] findMaster $tap_buffer]
sta::find_timing_cmd 0
set taps {}
foreach sram $srams {
    lassign $sram inst clock_net
    set name [$inst getName]

    set register_times {}
    foreach pin [driving_registers $inst] {
        set time [arrival $pin $tap_corner]
        if {$time ne ""} { lappend register_times $time }
    }
    if {![llength $register_times]} {
        error "$name: no clocked register drives its inputs"
    }
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set target [expr {$register_mean - $sram_lead}]

    set candidates {}
    foreach net [tree_nets $clock_net] {
        if {[string match *__clock [$net getName]]} continue
        set time [arrival [driver_pin $net] $tap_corner]
        if {$time ne ""} { lappend candidates [list $time $net] }
    }
    set choice [choose_tap $candidates $target]

    set buffer [odb::dbInst_create $block $tap_master "${name}__clock_tap"]
    set tap_net [odb::dbNet_create $block "${name}__clock"]
    [$buffer findITerm Y] connect $tap_net
    [$inst findITerm clk] connect $tap_net
    place_tap $buffer [lindex $choice 1]
    lappend taps [list $inst $buffer $target $candidates $choice]
}
global_connect
estimate_parasitics -placement
sta::find_timing_cmd 0

# The first choice ignored the buffer and its wire. Their delay, as measured there, is allowed for in
# the second.
set moved {}
foreach tap $taps {
    lassign $tap inst buffer target candidates choice
    set overhead [expr {[arrival [sta::find_pin [$inst getName]/clk] $tap_corner] - [lindex $choice 0]}]
    set second [choose_tap $candidates [expr {$target - $overhead}]]
    if {[lindex $second 1] ne [lindex $choice 1]} {
        place_tap $buffer [lindex $second 1]
    }
    lappend moved [list $inst [lindex $second 1]]
}
set taps $moved

detailed_placement
estimate_parasitics -placement

# Each macro's lead over its drivers, as built
sta::find_timing_cmd 0
foreach tap $taps {
    lassign $tap inst net
    set name [$inst getName]
    set line [format "%-32s tap %-28s" $name [$net getName]]
    foreach corner {fast slow} {
        set register_times {}
        foreach pin [driving_registers $inst] { lappend register_times [arrival $pin $corner] }
        set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        set lead [expr {$mean - [arrival [sta::find_pin $name/clk] $corner]}]
        append line [format "  %s: registers %.1f ps, macro lead %.1f ps" $corner $mean $lead]
    }
    puts $line
}

write_db $build/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
