# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by clock leaf and placement, after the clock tree
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock_taps.tcl

read_views
read_corners {slow SS fast FF}
read_db $build/cts.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 16
set clock_ports {clk ctl_clk}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop's clock is followed back through clock gates and single-input cells to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs [input_iterms $inst]
            if {[llength $inputs] != 1} { return "" }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {![$inst isPlaced]} {
        error "scan flop [$inst getName] is not placed"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $clock_ports} {
        error "scan flop [$inst getName] is clocked from '$port', not from $clock_ports"
    }
    dict lappend flops $port $inst
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed in its chain by its own second stage, found through at
# most two gates on QN. A chain then never ends on a first stage, and in shift mode the first stage
# feeds nothing but its second.
proc next_flops {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_flop $load]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
                } elseif {![string match ICG* [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return [lsort -unique $found]
}

set partner [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![string match *stage1* [$inst getName]]} continue
    set next [next_flops $inst]
    if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $next] flops, expected its second stage"
    }
    dict set partner $inst [lindex $next 0]
    dict set second_stages [lindex $next 0] 1
}
puts "synchronizer first stages: [dict size $partner]"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each unit is one flop, or a first stage with its second, placed by the first. Its group is the
# clock net at its first flop's pin: a leaf of the built tree.
proc units_of {insts} {
    global partner second_stages dbu
    set units {}
    foreach inst $insts {
        if {[dict exists $second_stages $inst]} continue
        set members [list $inst]
        if {[dict exists $partner $inst]} { lappend members [dict get $partner $inst] }
        set box [$inst getBBox]
        lappend units [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {double([$box yMin]) / $dbu}] $members \
                            [[[$inst findITerm CLK] getNet] getName]]
    }
    return $units
}

proc unit_size {units} {
    set size 0
    foreach unit $units { incr size [llength [lindex $unit 2]] }
    return $size
}

# Neighbours on one leaf net see the same clock edge, so a shift path between them needs no hold
# buffer; a step from one leaf to another carries the skew between them. Units are therefore
# replaced by their leaf's centre for the order, and a leaf's units stay together.
proc with_leaf_centres {units} {
    set sums [dict create]
    foreach unit $units {
        lassign $unit x y members leaf
        if {[dict exists $sums $leaf]} {
            lassign [dict get $sums $leaf] sx sy n
        } else {
            lassign {0.0 0.0 0} sx sy n
        }
        dict set sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set placed {}
    foreach unit $units {
        lassign $unit x y members leaf
        lassign [dict get $sums $leaf] sx sy n
        lappend placed [list [expr {$sx / $n}] [expr {$sy / $n}] $members $leaf $x $y]
    }
    return $placed
}

# Leaves are walked in a serpentine over bands of the strip, down the west half of a strip and back
# up the east half, so both ends of a chain lie at the north edge beside the scan ports. Inside a
# leaf its units follow the direction of travel.
set band_height 6.0
proc serpentine {units direction} {
    global band_height
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int(floor([lindex $unit 1] / $band_height))}] $unit
    }
    set order {}
    set flip 0
    foreach band [lsort -integer $direction [dict keys $bands]] {
        set sense [expr {$flip ? "-decreasing" : "-increasing"}]
        set by_leaf [dict create]
        foreach unit [lsort -real $sense -index 0 [dict get $bands $band]] {
            dict lappend by_leaf [lindex $unit 3] $unit
        }
        dict for {leaf members} $by_leaf {
            lappend order {*}[lsort -real $sense -index 4 $members]
        }
        set flip [expr {!$flip}]
    }
    return $order
}

proc split_by_count {units parts} {
    set total [unit_size $units]
    set groups {}
    set group {}
    set taken 0
    set part 1
    foreach unit $units {
        lappend group $unit
        incr taken [llength [lindex $unit 2]]
        if {$part < $parts && $taken >= $total * $part / double($parts)} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group
    return $groups
}

# The ctl_clk flops form chain 15 alone, and the clk flops chains 0 to 14 in strips from west to
# east: the constraints and the pin plan of the floorplan assume that split.
set ctl_chain 15
set chains_of [dict create ctl_clk 1 clk [expr {$chain_count - 1}]]
set ctl_flops [llength [dict get $flops ctl_clk]]
set clk_flops [llength [dict get $flops clk]]
if {$ctl_flops > ceil(double($clk_flops) / ($chain_count - 1))} {
    error "$ctl_flops ctl_clk flops make chain $ctl_chain the longest"
}

set chains {}
foreach port {clk ctl_clk} {
    set units [lsort -real -index 0 [with_leaf_centres [units_of [dict get $flops $port]]]]
    foreach strip [split_by_count $units [dict get $chains_of $port]] {
        set halves [split_by_count $strip 2]
        set order [concat [serpentine [lindex $halves 0] -decreasing] [serpentine [lindex $halves 1] -increasing]]
        lappend chains [list [lindex $order 0 0] $port $order]
    }
}
# clk chains take indices 0 to 14 from west to east; the ctl_clk chain comes last
set chains [concat [lsort -real -index 0 [lrange $chains 0 end-1]] [lrange $chains end end]]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The specification times scan_in and scan_out in func mode, so the first and last flop of each
# chain are port registers, held with the others within 44.45 ps of their clock's mean arrival.
# A chain that starts or ends on a register behind a late inferred clock gate cannot be tapped
# back to the mean (signoff6: thresh[153], the last flop of chain 10, 80.7 ps after the mean at
# SS, behind the gate _000358_). Each chain therefore starts and ends on the flop nearest its
# natural end, within end_radius, whose clock arrives within end_window of the mean of the built
# tree's port registers at both corners, by the tree's placement-parasitics timing; failing that,
# on the one within end_radius nearest the means. The radius keeps the port's wire and the step
# back into the chain short: ends taken up to 357 units down the chain (signoff7) drove long scan_in
# wires; within 80 um, every end of the built tree of route5 lies within 23 ps of the means.
set end_window  12.0
set end_radius  80.0

read_constraints_on_placement
sta::find_timing_cmd 0

set end_means [dict create]
dict for {clock registers} [port_register_arrivals] {
    dict set end_means $clock [list [mean [lmap register $registers {lindex $register 1}]] \
                                    [mean [lmap register $registers {lindex $register 2}]]]
    puts [format "port registers of the built tree, %s: %d, mean %.1f ps slow, %.1f ps fast" \
        $clock [llength $registers] {*}[dict get $end_means $clock]]
}

proc end_error {unit clock} {
    global end_means
    lassign [dict get $end_means $clock] slow_mean fast_mean
    set pin [sta::find_pin [[lindex $unit 2 0] getName]/CLK]
    return [expr {max(abs([arrival $pin slow] - $slow_mean), abs([arrival $pin fast] - $fast_mean))}]
}

# {index error distance} of the chosen end among the units of an order, counted from its start
proc end_choice {order clock} {
    global end_window end_radius
    lassign [lrange [lindex $order 0] 4 5] x0 y0
    set near {}
    set index 0
    foreach unit $order {
        lassign [lrange $unit 4 5] x y
        set distance [expr {hypot($x - $x0, $y - $y0)}]
        if {[llength [lindex $unit 2]] == 1 && $distance <= $end_radius} {
            lappend near [list $index [end_error $unit $clock] $distance]
        }
        incr index
    }
    if {![llength $near]} { return [list 0 [end_error [lindex $order 0] $clock] 0.0] }
    set inside {}
    foreach candidate $near {
        if {[lindex $candidate 1] <= $end_window} { lappend inside $candidate }
    }
    if {[llength $inside]} { return [lindex [lsort -real -index 2 $inside] 0] }
    return [lindex [lsort -real -index 1 $near] 0]
}

proc with_chosen_ends {order clock label} {
    set head_error [end_error [lindex $order 0] $clock]
    lassign [end_choice $order $clock] head error head_distance
    set order [concat [lrange $order $head $head] [lreplace $order $head $head]]
    set tail_error [end_error [lindex $order end] $clock]
    set reversed [lreverse [lrange $order 1 end]]
    lassign [end_choice $reversed $clock] tail tail_chosen tail_distance
    set reversed [concat [lrange $reversed $tail $tail] [lreplace $reversed $tail $tail]]
    set order [concat [lrange $order 0 0] [lreverse $reversed]]
    puts [format "%s: first flop %s, %.1f um away (%.1f ps from the means, %.1f before); last flop %s, %.1f um away (%.1f ps, %.1f before)" \
        $label [[lindex $order 0 2 0] getName] $head_distance $error $head_error \
        [[lindex $order end 2 0] getName] $tail_distance $tail_chosen $tail_error]
    return $order
}

set index 0
set ended {}
foreach chain $chains {
    lassign $chain x port order
    set order [with_chosen_ends $order $port "chain [format %2d $index]"]
    set members {}
    set leaves 0
    set previous ""
    foreach unit $order {
        lappend members {*}[lindex $unit 2]
        if {[lindex $unit 3] ne $previous} { incr leaves }
        set previous [lindex $unit 3]
    }
    lappend ended [list $x $port $members $leaves]
    incr index
}
set chains $ended

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The chain starts behind the port's input buffer. A scan_in that reads nothing until now has none
# from placement, and sign-off wants a buffer at each port that switches (signoff7: scan_in[9],
# [11] and [13] drove a flop's SI directly); it gets one beside its pin, as placement gives the
# other inputs.
proc scan_input_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {![llength $loads]} {
        set base [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${base}_input"]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block "${base}_buffered"]
        [$buffer findITerm Y] connect $output
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        return $output
    }
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
}

# scan_out is tied low in the RTL through buffers. The buffer next to the tie cell is moved onto
# the chain's last QN, so the port keeps its output buffers.
proc scan_output_pin {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set upstream [driver_of [$input getNet]]
        if {$upstream ne "" && [string match TIE* [[[$upstream getInst] getMaster] getName]]} {
            return $input
        }
        set net [$input getNet]
    }
    error "$name is not driven from a tie cell through buffers"
}

set index 0
foreach chain $chains {
    lassign $chain x port members leaves
    set previous [scan_input_net "scan_in\[$index\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set output [scan_output_pin "scan_out\[$index\]"]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[driver_of $tie_net] getInst]
        odb::dbNet_destroy $tie_net
    }
    incr index
}

# ----------------------------------------------------------------------------
# Checks and chain list
# ----------------------------------------------------------------------------

# Every scan flop now sits in exactly one chain, and no chain ends on a first stage
set stitched 0
foreach chain $chains {
    lassign $chain x port members
    incr stitched [llength $members]
    if {[string match *stage1* [[lindex $members end] getName]]} {
        error "a chain ends on synchronizer stage [[lindex $members end] getName]"
    }
}
set total [expr {$ctl_flops + $clk_flops}]
if {$stitched != $total} {
    error "$stitched flops stitched of $total"
}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
        error "scan flop [$inst getName] is left out of every chain"
    }
}

# The list names each chain's ports, clock and length, then its flops from scan_in to scan_out
set list [open $build/scan_chains.txt w]
puts $list "# Generated by flow/scan_stitch.tcl"
set index 0
foreach chain $chains {
    lassign $chain x port members leaves
    set line [format "chain %2d  clock %-7s  length %4d  leaf steps %4d  scan_in\[%d\]  scan_out\[%d\]" \
        $index $port [llength $members] [expr {$leaves - 1}] $index $index]
    puts $line
    puts $list $line
    foreach inst $members {
        puts $list "    [$inst getName]"
    }
    incr index
}
close $list

write_db $build/scan.odb
