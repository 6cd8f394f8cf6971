# ----------------------------------------------------------------------------
# clock_taps.tcl
# Clock arrivals, tree nets and port-register taps, shared by the tree and repair stages
# ----------------------------------------------------------------------------

proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

# Input pins of a net or an instance
proc input_iterms {object} {
    set inputs {}
    foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# A macro's data, address and control pins, and the clock pins of the registers in their input cone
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
    return [list $pins [lsort -unique $registers]]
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

# The nearest candidate {time net} to a target time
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

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds each clock's registers on port paths within 5% of the period (44.45 ps) of their
# mean clock arrival, at every corner. The tree builder balances all sinks of a clock alike, so a
# port register on a slow leaf lands late (clocks1: u_ingress.wake 72.7 ps after the mean at SS).
# Port registers further than port_window from their clock's mean, at the slow or the fast corner,
# are re-hung on taps of their own branch (tap_port_registers below). scan_in and scan_out count as
# data ports: the specification times them in func mode, so the first and last flops of each chain
# are port registers too (signoff5: u_pass.u_done_tx.toggle, the first flop of chain 8, 59.2 ps
# after the mean at SS). The mean is that of all the clock's registers, as sign-off takes it: the
# port registers' own mean lay 8.5 ps later at SS on dev7's tree. A tap's source net has its
# driver within port_radius of the group; a tap over tap_reach from its group is moved halfway by
# the repair stage. u_ingress.wake, alone at the west edge, hangs 85 um from its level-3 branch
# point and came out 78.3 ps after the mean at SS on dev7's tree, where the earlier nets of its
# branch lie 100 to 110 um away.
set port_window      25.0
set port_radius      120.0
set port_group_span  20.0
set port_group_sinks 12
set port_net_taps    2
set scan_ports     {scan_en test_mode}
set unclocked_ins  {rst_n ctl_rst_n}

proc clock_of {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} { return $clock }
    }
    return ""
}

proc is_scan_or_reset {name} {
    global scan_ports unclocked_ins
    foreach pattern [concat $scan_ports $unclocked_ins] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Clock pins of the registers on paths from data inputs and to data outputs
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![is_scan_or_reset [get_full_name $port]]} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![is_scan_or_reset [get_full_name $port]]} { lappend outputs $port }
    }
    set instances {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {[$pin is_top_level_port]} continue
        lappend instances [get_full_name [$pin instance]]
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        lappend instances [get_full_name [$pin instance]]
    }
    set clock_pins {}
    foreach name [lsort -unique $instances] {
        set pin [sta::find_pin $name/CLK]
        if {$pin ne "NULL" && $pin ne ""} { lappend clock_pins $pin }
    }
    return $clock_pins
}

# The net at the top of a sink's branch: up through clock buffers to a gate's output or the port
proc branch_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# {clock {slow fast}}: each clock's mean arrival over all its registers at both corners. A register
# without an arrival stops the stage.
proc register_means {} {
    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set pin [sta::find_pin [$inst getName]/CLK]
        set clock [clock_of $pin slow]
        if {$clock eq ""} continue
        if {[arrival $pin slow] eq "" || [arrival $pin fast] eq ""} { error "no clock arrival at [$inst getName]/CLK" }
        dict lappend sums $clock [list [arrival $pin slow] [arrival $pin fast]]
    }
    set means {}
    dict for {clock times} $sums {
        dict set means $clock [list [mean [lmap time $times {lindex $time 0}]] [mean [lmap time $times {lindex $time 1}]]]
    }
    return $means
}

# Each clock's port registers with their arrivals at both corners
proc port_register_arrivals {} {
    set found {}
    foreach pin [port_register_clock_pins] {
        set clock [clock_of $pin slow]
        if {$clock eq ""} continue
        dict lappend found $clock [list $pin [arrival $pin slow] [arrival $pin fast]]
    }
    return $found
}

proc report_port_registers {label} {
    global port_window
    set means [register_means]
    dict for {clock registers} [port_register_arrivals] {
        foreach corner {slow fast} index {1 2} {
            set times {}
            foreach register $registers { lappend times [lindex $register $index] }
            set average [lindex [dict get $means $clock] [expr {$index - 1}]]
            set worst 0.0
            set over 0
            foreach time $times {
                set offset [expr {abs($time - $average)}]
                if {$offset > $worst} { set worst $offset }
                if {$offset > $port_window} { incr over }
            }
            puts [format "port registers %s, %s, %s: %d registers, mean of all registers %.1f ps, worst %.1f ps from it, %d beyond %.0f ps" \
                $label $clock $corner [llength $times] $average $worst $over $port_window]
        }
    }
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return ""
}

# Groups of clock pins: halved along the longer side of their spread until each group spans at
# most the given span and has at most the given count
proc sink_span {sinks} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [list $width $height]
}

proc split_sinks {sinks span count} {
    lassign [sink_span $sinks] width height
    if {[llength $sinks] < 2 || ($width + $height <= $span && [llength $sinks] <= $count)} { return [list $sinks] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks { lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm] }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                   [split_sinks [lrange $sorted $half end] $span $count]]
}

proc sink_centre {sinks} {
    set sx 0
    set sy 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# The candidate {slow fast net} whose arrival, with the tap's overhead at each corner, lies nearest
# both corners' means: a branch behind a clock gate scales from SS to FF unlike the free-running
# one, so a tap chosen at SS alone can leave a register off at FF
proc choose_port_tap {candidates slow_mean fast_mean slow_overhead fast_overhead} {
    set best {}
    set best_error inf
    foreach candidate $candidates {
        lassign $candidate slow fast
        set error [expr {max(abs($slow + $slow_overhead - $slow_mean), abs($fast + $fast_overhead - $fast_mean))}]
        if {$error < $best_error} {
            set best_error $error
            set best $candidate
        }
    }
    return $best
}

# A tap buffer's name; a register tapped again gets a numbered one
proc unique_name {name} {
    global block
    set candidate $name
    set index 1
    while {[$block findInst $candidate] ne "NULL"} {
        incr index
        set candidate "${name}_$index"
    }
    return $candidate
}

proc tap_master {count} {
    if {$count <= 4} { return BUFx4_ASAP7_75t_L }
    if {$count <= 8} { return BUFx8_ASAP7_75t_L }
    return BUFx12_ASAP7_75t_L
}

# A tap buffer stands beside the driver of its source net, so that the source net gains one short
# stub and the tap's own net carries the long wire to its registers; taps at the registers' end
# loaded the source with that wire and slowed every register behind it (route4's repair stage:
# taps on the output of the clock gate _000358_ delayed its other registers by 95 ps)
proc place_beside_driver {buffer net} {
    global block
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            $buffer setLocation [$box xMax] [$box yMin]
        }
    }
    $buffer setPlacementStatus PLACED
}

# A tap of an earlier stage whose registers have all moved to a new one goes, with its net
proc remove_empty_tap {net} {
    if {![string match *__port_tap*__clock [$net getName]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
}

# Candidates that can take one more tap
proc open_candidates {candidates net_taps} {
    global port_net_taps
    set open {}
    foreach candidate $candidates {
        set name [[lindex $candidate 2] getName]
        if {![dict exists $net_taps $name] || [dict get $net_taps $name] < $port_net_taps} { lappend open $candidate }
    }
    return $open
}

# Taps the port registers beyond the window, in two timing updates. Those of one branch (behind the
# same gate) are grouped by place, and each group gets one buffer, driven from the
# branch's net whose arrival, with the tap's overhead, brings the group nearest both corners'
# means. No net feeds more than port_net_taps taps: one buffer for each register overloaded the
# source net where many sat together (route4: the 32 rpt_data registers, 50 taps on one net, worst
# 112.9 -> 191.8 ps at SS).
proc tap_port_registers {} {
    global block dbu port_window port_radius port_group_span port_group_sinks
    set port_taps {}
    set net_taps {}
    set errors {}
    set old_nets {}
    set means [register_means]
    dict for {clock registers} [port_register_arrivals] {
        lassign [dict get $means $clock] slow_mean fast_mean
        set branches {}
        foreach register $registers {
            lassign $register pin slow fast
            set error [expr {max(abs($slow - $slow_mean), abs($fast - $fast_mean))}]
            if {$error <= $port_window} continue
            set clock_iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
            dict set errors $clock_iterm $error
            dict lappend branches [[branch_root [$clock_iterm getNet]] getName] $clock_iterm
        }
        dict for {root_name sinks} $branches {
            set branch [tree_nets [$block findNet $root_name]]
            foreach group [split_sinks $sinks $port_group_span $port_group_sinks] {
                lassign [sink_centre $group] x y

                # Nets of the branch whose driver lies within port_radius of the group's centre
                set candidates {}
                foreach net $branch {
                    if {[string match *__clock [$net getName]]} continue
                    set location [driver_location $net]
                    if {$location eq ""} continue
                    lassign $location dx dy
                    if {hypot($dx - $x, $dy - $y) / $dbu > $port_radius} continue
                    set slow_time [arrival [driver_pin $net] slow]
                    set fast_time [arrival [driver_pin $net] fast]
                    if {$slow_time ne "" && $fast_time ne ""} { lappend candidates [list $slow_time $fast_time $net] }
                }
                set open [open_candidates $candidates $net_taps]
                set first [[lindex $group 0] getInst]
                if {![llength $open]} {
                    puts "port registers from [$first getName]: no open net of their branch within $port_radius um"
                    continue
                }
                set name [unique_name "[$first getName]__port_tap"]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [tap_master [llength $group]]] $name]
                set tap_net [odb::dbNet_create $block "${name}__clock"]
                $tap_net setSigType CLOCK
                [$buffer findITerm Y] connect $tap_net
                set originals {}
                foreach iterm $group {
                    lappend originals [$iterm getNet]
                    lappend old_nets [[$iterm getNet] getName]
                    $iterm disconnect
                    $iterm connect $tap_net
                }
                set choice [choose_port_tap $open $slow_mean $fast_mean 0.0 0.0]
                [$buffer findITerm A] connect [lindex $choice 2]
                place_beside_driver $buffer [lindex $choice 2]
                dict incr net_taps [[lindex $choice 2] getName]
                lappend port_taps [list $group $originals $buffer $tap_net $slow_mean $fast_mean $candidates $choice]
            }
        }
    }
    global_connect
    estimate_parasitics -placement
    sta::find_timing_cmd 0

    # The second choice allows for the buffer and its wires, as measured on the first. A tap that
    # would leave its group no nearer the means than before is undone: where the branch has no net
    # early enough, as behind a late clock gate, a tap only adds its own delay.
    set kept 0
    foreach tap $port_taps {
        lassign $tap group originals buffer tap_net slow_mean fast_mean candidates choice
        set slow_times {}
        set fast_times {}
        foreach iterm $group {
            set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
            lappend slow_times [arrival $pin slow]
            lappend fast_times [arrival $pin fast]
        }
        set slow_overhead [expr {[mean $slow_times] - [lindex $choice 0]}]
        set fast_overhead [expr {[mean $fast_times] - [lindex $choice 1]}]
        dict incr net_taps [[lindex $choice 2] getName] -1
        set second [choose_port_tap [open_candidates $candidates $net_taps] $slow_mean $fast_mean $slow_overhead $fast_overhead]
        if {$second eq ""} { set second $choice }
        lassign $second slow fast
        set predicted [expr {max(abs($slow + $slow_overhead - $slow_mean), abs($fast + $fast_overhead - $fast_mean))}]
        set before [tcl::mathfunc::max {*}[lmap iterm $group {dict get $errors $iterm}]]
        set label [format "port registers %3d from %-40s" [llength $group] [[[lindex $group 0] getInst] getName]]
        if {$predicted >= $before} {
            foreach iterm $group original $originals {
                $iterm disconnect
                $iterm connect $original
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $tap_net
            puts [format "%s not tapped: best %.1f ps from the means, %.1f ps now" $label $predicted $before]
            continue
        }
        incr kept
        dict incr net_taps [[lindex $second 2] getName]
        if {[lindex $second 2] ne [lindex $choice 2]} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $second 2]
            place_beside_driver $buffer [lindex $second 2]
        }
        puts [format "%s tap %-30s (first %s, overhead %.1f ps SS, %.1f ps FF; %.1f ps from the means, %.1f before)" \
            $label [[lindex $second 2] getName] [[lindex $choice 2] getName] $slow_overhead $fast_overhead $predicted $before]
    }
    foreach old [lsort -unique $old_nets] {
        set net [$block findNet $old]
        if {$net ne "NULL"} { remove_empty_tap $net }
    }
    puts "port register taps: $kept"
}
