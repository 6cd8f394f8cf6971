# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees and SRAM clock taps
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock_taps.tcl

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
# Leaf nets
# ----------------------------------------------------------------------------

# Clock nets that drive register or macro clock pins, with their sinks' spread and worst slew at the
# slow corner (placement parasitics, clock wires at M5's resistance)
proc leaf_nets {} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            if {$name eq "CLK" || $name eq "clk"} { lappend sinks $iterm }
        }
        if {[llength $sinks]} { lappend leaves [list $net $sinks] }
    }
    return $leaves
}

proc leaf_figures {net sinks} {
    global dbu
    set xs {}
    set ys {}
    set worst 0.0
    set worst_pin ""
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    return [list $worst $span [llength $sinks] $worst_pin]
}

proc report_leaf_nets {label count} {
    set rows {}
    foreach leaf [leaf_nets] {
        lassign $leaf net sinks
        lappend rows [concat [list [$net getName]] [leaf_figures $net $sinks]]
    }
    puts "leaf nets $label: [llength $rows]"
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
        lassign $row name slew span fanout pin
        puts [format "  %-44s slew %5.1f ps  sinks %3d  spread %6.1f um  worst %s" $name $slew $fanout $span $pin]
    }
}


# The tree builder clusters the few registers of a branch that lie far apart, such as port registers
# along the edges, on one leaf (clocks1: 88.8 ps of clock slew at TT on such a leaf, against the
# limit of 60). A leaf whose worst sink slew at the slow corner is over leaf_slew is split: its sinks
# are halved along the longer side of their spread until each group spans at most leaf_span and has
# at most leaf_sinks sinks, and each group gets a buffer of the leaf driver's master at its centre, driven from the driver's own
# input net, so that every group keeps the driver's depth in the tree. A leaf driven by a clock gate
# is only reported.
set leaf_slew  50.0
set leaf_span  30.0
set leaf_sinks 12

proc repair_leaf {net sinks} {
    global block leaf_span leaf_sinks
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "leaf [$net getName]: driven by [expr {$driver eq "" ? "a port" : [[$driver getMaster] getName]}], not split"
        return 0
    }
    set parent [[$driver findITerm A] getNet]
    set groups [split_sinks $sinks $leaf_span $leaf_sinks]
    lassign [sink_centre [lindex $groups 0]] x y
    $driver setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$index"]
        set leaf [odb::dbNet_create $block "[$net getName]_split_$index"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $leaf
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf
        }
        lassign [sink_centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    return [llength $groups]
}

report_leaf_nets "as built, by slow-corner slew" 12

set split_leaves 0
set split_buffers 0
foreach leaf [leaf_nets] {
    lassign $leaf net sinks
    if {[lindex [leaf_figures $net $sinks] 0] <= $leaf_slew} continue
    set groups [repair_leaf $net $sinks]
    if {$groups} {
        incr split_leaves
        incr split_buffers [expr {$groups - 1}]
    }
}
puts "leaves repaired: $split_leaves, buffers added: $split_buffers"
global_connect
estimate_parasitics -placement
sta::find_timing_cmd 0
report_leaf_nets "repaired, by slow-corner slew" 12

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each macro is clocked from its own gate's tree about 60 ps (at FF) before the registers that
# drive its inputs, so its 50 ps input hold is met by skew. The tap is the tree net whose arrival
# lies nearest that target; a buffer beside the tap drives the wire to the macro.
set sram_lead  60.0
set tap_corner fast
set tap_buffer BUFx4_ASAP7_75t_L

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
    foreach pin [lindex [driving_registers $inst] 1] {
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

global_connect
estimate_parasitics -placement
sta::find_timing_cmd 0

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The procedures and limits are in flow/clock_taps.tcl. The repair stage taps again once the chains
# are stitched, since the first and last flops of each chain are port registers too.
report_port_registers "as built"
tap_port_registers
detailed_placement
estimate_parasitics -placement
sta::find_timing_cmd 0
report_port_registers "with taps"

# Each macro's lead over its drivers, as built
sta::find_timing_cmd 0
foreach tap $taps {
    lassign $tap inst net
    set name [$inst getName]
    set line [format "%-32s tap %-28s" $name [$net getName]]
    foreach corner {fast slow} {
        set register_times {}
        foreach pin [lindex [driving_registers $inst] 1] { lappend register_times [arrival $pin $corner] }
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

report_leaf_nets "with taps, by slow-corner slew" 12
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
