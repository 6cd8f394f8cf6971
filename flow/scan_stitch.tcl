# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_db $build/placed.odb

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

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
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
            set inputs [signal_inputs $inst]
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

# Each unit is one flop, or a first stage with its second, placed by the first
proc units_of {insts} {
    global partner second_stages dbu
    set units {}
    foreach inst $insts {
        if {[dict exists $second_stages $inst]} continue
        set members [list $inst]
        if {[dict exists $partner $inst]} { lappend members [dict get $partner $inst] }
        set box [$inst getBBox]
        lappend units [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {double([$box yMin]) / $dbu}] $members]
    }
    return $units
}

proc unit_size {units} {
    set size 0
    foreach unit $units { incr size [llength [lindex $unit 2]] }
    return $size
}

# Rows are walked in a serpentine, down the west half of a strip and back up the east half, so both
# ends of a chain lie at the north edge beside the scan ports
proc serpentine {units direction} {
    set rows [dict create]
    foreach unit $units {
        dict lappend rows [expr {int(round([lindex $unit 1] * 1000))}] $unit
    }
    set order {}
    set flip 0
    foreach row [lsort -integer $direction [dict keys $rows]] {
        set sense [expr {$flip ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real $sense -index 0 [dict get $rows $row]]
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

# Chains are shared between domains to make the longest one as short as possible
set sizes [dict create]
foreach port $clock_ports {
    dict set sizes $port [llength [dict get $flops $port]]
}
set ctl_flops [dict get $sizes ctl_clk]
set clk_flops [dict get $sizes clk]
set best_length inf
for {set ctl_chains 1} {$ctl_chains < $chain_count} {incr ctl_chains} {
    set length [expr {max(ceil(double($ctl_flops) / $ctl_chains), ceil(double($clk_flops) / ($chain_count - $ctl_chains)))}]
    if {$length < $best_length} {
        set best_length $length
        set chains_of [dict create ctl_clk $ctl_chains clk [expr {$chain_count - $ctl_chains}]]
    }
}

set chains {}
foreach port $clock_ports {
    set units [lsort -real -index 0 [units_of [dict get $flops $port]]]
    foreach strip [split_by_count $units [dict get $chains_of $port]] {
        set halves [split_by_count $strip 2]
        set order [concat [serpentine [lindex $halves 0] -decreasing] [serpentine [lindex $halves 1] -increasing]]
        set members {}
        foreach unit $order { lappend members {*}[lindex $unit 2] }
        lappend chains [list [lindex $order 0 0] $port $members]
    }
}
set chains [lsort -real -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# An input port may have gained a buffer at placement; the chain starts behind it
proc scan_input_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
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
    lassign $chain x port members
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
    lassign $chain x port members
    set line [format "chain %2d  clock %-7s  length %4d  scan_in\[%d\]  scan_out\[%d\]" \
        $index $port [llength $members] $index $index]
    puts $line
    puts $list $line
    foreach inst $members {
        puts $list "    [$inst getName]"
    }
    incr index
}
close $list

write_db $build/scan.odb
