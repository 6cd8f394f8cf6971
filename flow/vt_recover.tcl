# ----------------------------------------------------------------------------
# vt_recover.tcl
# LVT cells with setup slack moved to RVT
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/eco.odb

set block [ord::get_db_block]

file mkdir $build/reports

# The routed database is extracted; a globally routed one (for trials) is estimated from its guides.
# A swapped cell's nets lose their parasitics, so they are read again after every batch.
set global_trial [expr {[info exists ::env(VT_PARASITICS)] && $::env(VT_PARASITICS) eq "global"}]
if {$global_trial} {
    set_wire_models
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/reports/vt_recover.spef
}

proc refresh_parasitics {} {
    global global_trial build
    if {$global_trial} {
        estimate_parasitics -global_routing
    } else {
        foreach corner {slow fast} {
            read_spef -corner $corner $build/reports/vt_recover.spef
        }
    }
}
refresh_parasitics

# The SDC is read on the wires' parasitics, so that its port budgets count from the register truly
# at the mean clock arrival (flow/eco.tcl)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# The share is counted as the Vt-mix check counts it: standard cells, without fill, decap and taps
proc vt_share {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} { dict incr counts $tag }
    }
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    return [list [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]
}

set target_rvt   40.0
set slack_margin 40.0
set db [ord::get_db]

# Clock-network cells keep their flavour: the tree was balanced with them. They are found by
# tracing the nets from the clock ports through every cell that is neither a register nor a
# macro: tree buffers, clock gates, dummy loads and the SRAMs' clock taps.
proc clock_network {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach port {clk ctl_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}
set clock_cells [clock_network]
puts "clock-network cells kept as they are: [dict size $clock_cells]"

set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG)} $master]} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    # Registers keep theirs too: an RVT register's clock pin loads the balanced leaf differently
    # and its hold time is longer, and on eco2's database a batch with registers in it lost 2 ps
    # of hold on paths whose launch had plenty of slack.
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
    set rvt [$db findMaster ${base}_ASAP7_75t_R]
    if {$rvt eq "NULL"} continue
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {abs($slack) > 1e20} continue
        set worst [expr {min($worst, $slack)}]
    }
    if {$worst eq "inf" || $worst < $slack_margin} continue
    lappend candidates [list $worst $inst $rvt [$inst getMaster]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
lassign [vt_share] rvt_share slvt_share
puts [format "before: RVT %.2f%%, SLVT %.2f%%, %d LVT candidates with at least %.0f ps" \
    $rvt_share $slvt_share [llength $candidates] $slack_margin]

# ----------------------------------------------------------------------------
# Swaps in batches, each kept only if setup holds
# ----------------------------------------------------------------------------

set start_wns  [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "worst setup slack before: %.1f ps, hold %.1f ps" $start_wns $start_hold]

set batch 4000
set position 0
while {$position < [llength $candidates] && $rvt_share < $target_rvt && $batch >= 50} {
    set chunk [lrange $candidates $position [expr {$position + $batch - 1}]]
    foreach candidate $chunk {
        [lindex $candidate 1] swapMaster [lindex $candidate 2]
    }
    refresh_parasitics
    set wns [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    # A batch may not make setup fail where it passed, nor worsen a failing slack or hold by more
    # than half a picosecond
    set setup_lost [expr {$wns < 0.0 && $wns < $start_wns - 0.5}]
    if {$setup_lost || $hold < $start_hold - 0.5} {
        foreach candidate $chunk {
            [lindex $candidate 1] swapMaster [lindex $candidate 3]
        }
        refresh_parasitics
        puts [format "batch of %d at %d undone: worst slack %.1f ps, hold %.1f ps" [llength $chunk] $position $wns $hold]
        set batch [expr {$batch / 2}]
        continue
    }
    incr position [llength $chunk]
    set batch [expr {min(2 * $batch, 4000)}]
    lassign [vt_share] rvt_share slvt_share
    puts [format "batch of %d kept: RVT %.2f%%, worst slack %.1f ps, hold %.1f ps" [llength $chunk] $rvt_share $wns $hold]
}

lassign [vt_share] rvt_share slvt_share
puts [format "after: RVT %.2f%%, SLVT %.2f%%" $rvt_share $slvt_share]

# ----------------------------------------------------------------------------
# Port registers against the mean of all registers
# ----------------------------------------------------------------------------

# Sign-off holds each port register within 44.45 ps of the mean clock arrival of all the clock's
# registers, the same mean that the port budgets count from. The tree and repair stages aim at that
# mean on placement parasitics, and the routed wires move both. On route7, the 11 registers on the
# tree-stage tap rpt_data[5]$_SDFFE_PP0P___port_tap came out 44.3 to 46.3 ps early at SS
# (signoff8: last_sent, 7 of 367 over). On the extracted wires, a port register beyond
# port_eco_window before that mean at either corner gets its clock net's driver, a port tap, moved
# from LVT to RVT, whose longer delay brings the group later; the swap stays only where the group
# ends nearer the means and no register of the clock's port registers ends beyond the window late.
source flow/clock_taps.tcl
set port_eco_window 40.0

# {pin clock early late} for each port register: its offsets from the means, the larger early and late.
# Timing is brought up to date first; a register without an arrival stops the stage.
proc port_offsets {} {
    sta::find_timing_cmd 0
    set means [register_means]
    set offsets {}
    dict for {clock registers} [port_register_arrivals] {
        lassign [dict get $means $clock] slow_mean fast_mean
        foreach register $registers {
            lassign $register pin slow fast
            if {$slow eq "" || $fast eq ""} { error "no clock arrival at [get_full_name $pin]" }
            set early [expr {max($slow_mean - $slow, $fast_mean - $fast)}]
            set late  [expr {max($slow - $slow_mean, $fast - $fast_mean)}]
            lappend offsets [list $pin $clock $early $late]
        }
    }
    return $offsets
}

proc worst_offsets {offsets} {
    set early 0.0
    set late 0.0
    foreach offset $offsets {
        set early [expr {max($early, [lindex $offset 2])}]
        set late  [expr {max($late, [lindex $offset 3])}]
    }
    return [list $early $late]
}

set offsets [port_offsets]
if {![llength $offsets]} { error "no port registers found" }
lassign [worst_offsets $offsets] early late
puts [format "port registers from the mean of all registers: %.1f ps early, %.1f ps late at worst" $early $late]
set taps {}
foreach offset $offsets {
    lassign $offset pin clock register_early register_late
    if {$register_early <= $port_eco_window} continue
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set taps [[$iterm getInst] getName] 1 }
    }
}
foreach name [dict keys $taps] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match *__port_tap* $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        puts "port registers early behind $name ($master): not a port tap in LVT, left"
        continue
    }
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    refresh_parasitics
    set new_offsets [port_offsets]
    if {[llength $new_offsets] != [llength $offsets]} {
        error "[llength $new_offsets] port registers after the swap, [llength $offsets] before"
    }
    lassign [worst_offsets $new_offsets] new_early new_late
    if {$new_late > $port_eco_window || max($new_early, $new_late) >= max($early, $late)} {
        $inst swapMaster [$db findMaster $master]
        refresh_parasitics
        puts [format "port tap %s to RVT undone: %.1f ps early, %.1f ps late" $name $new_early $new_late]
        continue
    }
    puts [format "port tap %s to RVT: %.1f ps early, %.1f ps late at worst" $name $new_early $new_late]
    set early $new_early
    set late $new_late
}

# A port register beyond port_eco_window after the mean at either corner (dev6: u_ingress.wake
# 58.9 ps late at SS, measured here as sign-off measured it) has the LVT buffers of its clock path
# moved to SLVT, one at a time from its own clock net upwards: the faster buffer brings it, and the
# registers behind that buffer, earlier. A swap stays only where the port registers end nearer the
# means, none beyond the window early, and hold is no more than half a picosecond worse.
set late_depth 4
foreach offset [port_offsets] {
    lassign $offset pin clock register_early register_late
    if {$register_late <= $port_eco_window} continue
    set name [get_full_name [$pin instance]]
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    for {set depth 0} {$depth < $late_depth} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
            puts "port register $name late behind [$driver getName] ($master): not a buffer, stopped"
            break
        }
        set net [[$driver findITerm A] getNet]
        if {$flavour eq "SL"} continue
        set hold [sta::worst_slack -min]
        $driver swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        refresh_parasitics
        set new_offsets [port_offsets]
        lassign [worst_offsets $new_offsets] new_early new_late
        set new_hold [sta::worst_slack -min]
        set register_now ""
        foreach new_offset $new_offsets {
            if {[get_full_name [lindex $new_offset 0]] eq [get_full_name $pin]} { set register_now [lindex $new_offset 3] }
        }
        if {$register_now eq ""} { error "port register $name lost after the swap" }
        if {$new_early > $port_eco_window || max($new_early, $new_late) >= max($early, $late) ||
            $new_hold < $hold - 0.5} {
            $driver swapMaster [$db findMaster $master]
            refresh_parasitics
            puts [format "clock buffer %s to SLVT undone: %.1f ps early, %.1f ps late at worst, hold %.1f ps" \
                [$driver getName] $new_early $new_late $new_hold]
            break
        }
        puts [format "clock buffer %s to SLVT for %s: %.1f ps late, %.1f ps early and %.1f ps late at worst" \
            [$driver getName] $name $register_now $new_early $new_late]
        set early $new_early
        set late $new_late
        if {$register_now <= $port_eco_window} break
    }
}
lassign [worst_offsets [port_offsets]] early late
puts [format "port registers from the mean of all registers, after the swaps: %.1f ps early, %.1f ps late at worst" $early $late]

# ----------------------------------------------------------------------------
# Hold misses left by the eco stage
# ----------------------------------------------------------------------------

# The eco stage moves the data cells of failing hold paths to RVT; where all of them already are,
# a miss stays (dev7: -0.2 ps at FF from s_tag[1], launched 118.5 ps before its capture, through
# four RVT hold buffers). Such a launch register's clock leaf buffer moves one flavour slower
# (SLVT to LVT, LVT to RVT), which launches it later; the leaf's other registers move with it.
# A swap stays only where the register's own paths gain hold, worst hold is no worse, setup stays
# met and no worse than 0.5 ps, and no port register ends beyond port_eco_window from the means.
set hold_target 2.0
set slower {SL L L R}
proc launch_hold {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
        if {abs($slack) < 1e20} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}
sta::find_timing_cmd 0
set tried {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[launch_hold $inst] >= $hold_target} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [dict exists $tried [$driver getName]]} continue
    dict set tried [$driver getName] 1
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
        puts "hold from [$inst getName]: clock driver [$driver getName] ($master) not a faster-flavour buffer, left"
        continue
    }
    set wns    [sta::worst_slack -max]
    set hold   [sta::worst_slack -min]
    set launch [launch_hold $inst]
    $driver swapMaster [$db findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]]
    refresh_parasitics
    lassign [worst_offsets [port_offsets]] new_early new_late
    set new_wns    [sta::worst_slack -max]
    set new_hold   [sta::worst_slack -min]
    set new_launch [launch_hold $inst]
    if {$new_launch <= $launch || $new_hold < $hold || $new_wns < 0.0 || $new_wns < $wns - 0.5 ||
        max($new_early, $new_late) > $port_eco_window} {
        $driver swapMaster [$db findMaster $master]
        refresh_parasitics
        puts [format "clock buffer %s slower for hold from %s undone: its paths %.1f to %.1f ps, worst hold %.1f ps, setup %.1f ps, ports %.1f/%.1f ps" \
            [$driver getName] [$inst getName] $launch $new_launch $new_hold $new_wns $new_early $new_late]
        continue
    }
    puts [format "clock buffer %s slower for hold from %s: its paths %.1f to %.1f ps, worst hold %.1f to %.1f ps, setup %.1f ps" \
        [$driver getName] [$inst getName] $launch $new_launch $hold $new_hold $new_wns]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/vt.odb
