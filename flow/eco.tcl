# ----------------------------------------------------------------------------
# eco.tcl
# Hold and setup ECO on the routed database, by Vt swaps alone
# ----------------------------------------------------------------------------

# The last hold misses are mended by moving cells of the failing paths from LVT or SLVT to RVT.
# A swap keeps the cell's footprint and pins, so the routing stands as it is. Inserting hold
# buffers needs the detailed router again, and on this design it routes every net once more: the
# first such ECO grew to 34 GB at a fifth of the router's first pass and was stopped by the kernel
# on a 47 GB machine (run eco1).

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/route.odb

set block [ord::get_db_block]
set db    [ord::get_db]

file mkdir $build/reports

# Parasitics come from the router's wires, extracted with the platform's rules as sign-off
# extracts them (vias at the rules' resistance), for both corners.
# A swapped cell's nets lose theirs, so they are read again after every round.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/eco.spef

proc refresh_parasitics {} {
    global build
    foreach corner {slow fast} {
        read_spef -corner $corner $build/reports/eco.spef
    }
}
refresh_parasitics

# The SDC is read on the extracted wires: its port budgets count from the register that
# at_mean_arrival finds at the mean clock arrival when the SDC is read, and on a database without
# wire parasitics that register lay about 50 ps after the true mean at SS, so inputs' hold looked
# 50 ps better in the flow than at sign-off (route6: ch_tdata[8] to u_ingress.tail_data[8], +40.1 ps
# in the flow and -8.4 ps in signoff7; -7.4 ps with the SDC read after the SPEF).
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Candidates on the failing hold paths
# ----------------------------------------------------------------------------

# Hold is mended to this margin (ps); a cell is swapped only if its outputs keep this much setup
# slack, and a round that makes setup fail is undone
set hold_margin  5.0
set setup_guard 20.0
set rounds       6

# Worst setup and hold slack over a cell's outputs. A pin's slack is that of the worst path
# through it, so a cell drives a failing hold path exactly when its hold slack is under the margin.
proc output_slacks {inst} {
    set setup inf
    set hold  inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {abs($slack) < 1e20} { set setup [expr {min($setup, $slack)}] }
        set slack [get_property $pin slack_min]
        if {abs($slack) < 1e20} { set hold [expr {min($hold, $slack)}] }
    }
    return [list $setup $hold]
}

# Cells that drive the data of a failing hold path, launch registers included; clock-tree cells
# keep their flavour, since the tree was balanced with them. (Walking the paths themselves, by
# find_timing_paths and their points, stopped OpenROAD in Path::prevArc on this design.)
proc hold_candidates {margin guard} {
    global db
    set candidates [dict create]
    set failing 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base flavour]} continue
        if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} continue
        set name [$inst getName]
        if {[string match clkbuf* $name] || [string match delaybuf* $name]} continue
        lassign [output_slacks $inst] setup hold
        if {$hold eq "inf" || $hold >= $margin} continue
        incr failing
        if {$flavour eq "R" || $setup < $guard} continue
        set rvt [$db findMaster ${base}_ASAP7_75t_R]
        if {$rvt eq "NULL"} continue
        dict set candidates $name [list $inst $rvt [$inst getMaster]]
    }
    return [list $failing $candidates]
}

# ----------------------------------------------------------------------------
# Rounds of swaps
# ----------------------------------------------------------------------------

set start_wns [sta::worst_slack -max]
set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [hold_candidates $hold_margin $setup_guard] failing candidates
    if {$failing == 0} {
        puts "round $round: no cell on a hold path under $hold_margin ps"
        break
    }
    if {[dict size $candidates] == 0} {
        puts "round $round: $failing cells on hold paths under $hold_margin ps, and none of them left to swap"
        break
    }
    dict for {name swap} $candidates {
        [lindex $swap 0] swapMaster [lindex $swap 1]
    }
    refresh_parasitics
    set wns  [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$wns < 0.0 && $wns < $start_wns} {
        dict for {name swap} $candidates {
            [lindex $swap 0] swapMaster [lindex $swap 2]
        }
        refresh_parasitics
        puts [format "round %d: %d swaps undone, setup fell to %.1f ps" $round [dict size $candidates] $wns]
        break
    }
    incr swapped [dict size $candidates]
    puts [format "round %d: %d cells on hold paths under %.0f ps, %d of them to RVT; setup %.1f ps, hold %.1f ps" \
              $round $failing $hold_margin [dict size $candidates] $wns $hold]
}
puts "cells swapped to RVT by the ECO: $swapped"

# ----------------------------------------------------------------------------
# Setup misses
# ----------------------------------------------------------------------------

# A setup miss left on the extracted wires is mended the same way, the other direction: cells of
# the failing paths move one flavour faster (RVT to LVT, LVT to SLVT) where their outputs keep
# hold_guard of hold slack. A round that leaves hold worse than before, or setup no better, is
# undone. The pin order of release 1.1 left setup at -0.3 ps at global route (run pins5).
set setup_target 2.0
set hold_guard  10.0
set faster      {R L L SL}

proc setup_candidates {target guard} {
    global db faster
    set candidates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
        if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} continue
        set name [$inst getName]
        if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match *__port_tap* $name]} continue
        lassign [output_slacks $inst] setup hold
        if {$setup eq "inf" || $setup >= $target || $hold < $guard} continue
        set quicker [$db findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
        if {$quicker eq "NULL"} continue
        dict set candidates $name [list $inst $quicker [$inst getMaster]]
    }
    return $candidates
}

set sped 0
for {set round 1} {$round <= $rounds} {incr round} {
    set wns_before  [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    if {$wns_before >= $setup_target} {
        puts [format "setup round %d: worst setup %.1f ps, nothing to mend" $round $wns_before]
        break
    }
    set candidates [setup_candidates $setup_target $hold_guard]
    if {[dict size $candidates] == 0} {
        puts [format "setup round %d: worst setup %.1f ps and no cell left to speed up" $round $wns_before]
        break
    }
    dict for {name swap} $candidates {
        [lindex $swap 0] swapMaster [lindex $swap 1]
    }
    refresh_parasitics
    set wns  [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$wns <= $wns_before || ($hold < $hold_before && $hold < $hold_margin)} {
        dict for {name swap} $candidates {
            [lindex $swap 0] swapMaster [lindex $swap 2]
        }
        refresh_parasitics
        puts [format "setup round %d: %d swaps undone (setup %.1f ps, hold %.1f ps)" $round [dict size $candidates] $wns $hold]
        break
    }
    incr sped [dict size $candidates]
    puts [format "setup round %d: %d cells one flavour faster; setup %.1f ps, hold %.1f ps" \
              $round [dict size $candidates] $wns $hold]
}
puts "cells made faster by the ECO: $sped"

write_db $build/eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "after the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
