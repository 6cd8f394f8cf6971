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

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints_on_placement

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

# Each port register's offset from the mean of all its clock's registers, the larger of the two
# corners'
proc port_register_errors {} {
    set errors {}
    set means [register_means]
    dict for {clock registers} [port_register_arrivals] {
        lassign [dict get $means $clock] slow_mean fast_mean
        foreach register $registers {
            lassign $register pin slow fast
            dict set errors "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK" [expr {max(abs($slow - $slow_mean), abs($fast - $fast_mean))}]
        }
    }
    return $errors
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

sta::find_timing_cmd 0
report_port_registers "after stitching"
set errors_before [port_register_errors]
# Each port register's clock net by name, and each tap of the tree stage as {master x y source}:
# tap_port_registers removes a tap whose registers have all moved, and an undone tap restores it
set nets_before {}
set old_taps {}
foreach name [dict keys $errors_before] {
    set net [[[$block findInst [string range $name 0 end-4]] findITerm CLK] getNet]
    dict set nets_before $name [$net getName]
    if {[string match *__port_tap*__clock [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set tap [$iterm getInst]
            dict set old_taps [$net getName] [list [$tap getName] [[$tap getMaster] getName] \
                {*}[$tap getLocation] [[[$tap findITerm A] getNet] getName]]
        }
    }
}

# The clock net of that name, made again as the tree stage left it if it has gone
proc restored_net {name} {
    global block old_taps
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    lassign [dict get $old_taps $name] tap_name master x y source
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $tap_name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$tap findITerm A] connect [$block findNet $source]
    [$tap findITerm Y] connect $net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    puts "port tap $tap_name of the tree stage restored"
    return $net
}
set insts_before {}
foreach inst [$block getInsts] { dict set insts_before [$inst getName] 1 }

tap_port_registers
estimate_parasitics -placement
sta::find_timing_cmd 0

# A tap is chosen on the overhead measured at its first source net; where the second choice is
# another net, the buffer stands beside another driver and that overhead no longer holds. On route6
# the tap of last_sent's group predicted 16.1 ps from the means and measured 31.7 ps early (32.1 ps
# late before), and sign-off found it 44.8 ps early at SS (signoff7). Each tap of this stage is
# therefore measured once placed, and undone unless its group ends port_gain nearer the means than
# before (that tap, measured, gained 0.2 ps by swapping sides).
set port_gain 5.0
set errors_after [port_register_errors]
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] || ![string match *__port_tap* $name]} continue
    set tap_net [[$inst findITerm Y] getNet]
    set sinks [input_iterms $tap_net]
    set before [tcl::mathfunc::max {*}[lmap iterm $sinks {dict get $errors_before [pin_name $iterm]}]]
    set after  [tcl::mathfunc::max {*}[lmap iterm $sinks {dict get $errors_after [pin_name $iterm]}]]
    if {$after <= $before - $port_gain} {
        puts [format "port tap %-48s kept: %.1f ps from the means, %.1f before" $name $after $before]
        continue
    }
    foreach iterm $sinks {
        set original [restored_net [dict get $nets_before [pin_name $iterm]]]
        $iterm disconnect
        $iterm connect $original
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tap_net
    incr undone
    puts [format "port tap %-48s undone: %.1f ps from the means, %.1f before" $name $after $before]
}
puts "port taps of this stage undone: $undone"

# A tap stands beside its source net's driver, so its own net carries the wire to its registers.
# Over tap_reach, that wire alone sets the clock slew at the registers: the tree stage's tap of
# u_ingress.wake drives 88.0 um to one register, and gave 76.5 ps of clock slew at TT in signoff7
# (limit 60), under 60 in signoff6 with the same placement. Such a buffer moves to halfway between
# the source driver and its registers' centre, which halves each wire.
set tap_reach 50.0
set moved_taps 0
foreach inst [$block getInsts] {
    if {![string match *__port_tap* [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    set sinks [input_iterms [[$inst findITerm Y] getNet]]
    set reach 0.0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, hypot($x - $bx, $y - $by) / $dbu)}]
    }
    if {$reach <= $tap_reach} continue
    lassign [driver_location [[$inst findITerm A] getNet]] dx dy
    lassign [sink_centre $sinks] cx cy
    $inst setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    incr moved_taps
    puts [format "port tap %-48s %.1f um from its farthest register: moved halfway" [$inst getName] $reach]
}
puts "port taps moved: $moved_taps"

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
