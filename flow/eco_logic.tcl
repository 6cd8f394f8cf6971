# ----------------------------------------------------------------------------
# eco_logic.tcl
# Functional ECO: changed cones onto a routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_route.tcl

set start_db  $::env(ECO_START)
set cone_list $::env(ECO_CONES)
set prefix    $::env(ECO_PREFIX)

read_views
read_corners {slow SS fast FF}
read_db $start_db

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Cone list
# ----------------------------------------------------------------------------

# Written by scripts/eco_cone.py from the resynthesized netlist, one line each:
#   sink REGISTER PIN SOURCE
#   cell NAME MASTER PIN=SOURCE ...
# A source is register:NAME:PIN, port:NAME, const:0 or const:1, or net:NUMBER inside the cones.
# Every name is looked up before the database changes, and any fault stops the stage.
proc master_barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Bus bits of the netlist's names are escaped in the database
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc check_source {line_number source} {
    global block
    set fields [split $source :]
    switch -- [lindex $fields 0] {
        register {
            set inst [find_inst [join [lrange $fields 1 end-1] :]]
            if {$inst eq "NULL" || [$inst findITerm [lindex $fields end]] eq "NULL"} {
                error "cone list line $line_number: no register pin for $source in the database"
            }
        }
        port {
            if {[$block findBTerm [lindex $fields 1]] eq "NULL"} {
                error "cone list line $line_number: no port [lindex $fields 1]"
            }
        }
        const - net {}
        default {
            error "cone list line $line_number: unknown source $source"
        }
    }
}

set sinks {}
set cells {}
set line_number 0
set file [open $cone_list]
foreach line [split [read $file] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        sink {
            lassign $words kind name pin source
            set inst [find_inst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "cone list line $line_number: no register pin $name/$pin in the database"
            }
            check_source $line_number $source
            lappend sinks [list $inst $pin $source]
        }
        cell {
            set master [$db findMaster [lindex $words 2]]
            if {$master eq "NULL"} {
                error "cone list line $line_number: no master [lindex $words 2]"
            }
            if {[master_barred [$master getName]]} {
                error "cone list line $line_number: [$master getName] is barred by DONT_USE_CELLS"
            }
            set pins {}
            foreach connection [lrange $words 3 end] {
                lassign [split $connection =] pin source
                if {[$master findMTerm $pin] eq "NULL"} {
                    error "cone list line $line_number: [$master getName] has no pin $pin"
                }
                check_source $line_number $source
                lappend pins $pin $source
            }
            lappend cells [list [lindex $words 1] $master $pins]
        }
        default {
            error "cone list line $line_number: unknown entry [lindex $words 0]"
        }
    }
}
close $file
if {[llength $sinks] == 0 || [llength $cells] == 0} {
    error "cone list $cone_list holds no sink or no cell"
}
puts "changed register inputs: [llength $sinks]"
puts "cone cells to add: [llength $cells]"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set signatures [wire_signatures $block]

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}

# Fill goes for the ECO and comes back after routing, with the masters that the database held
set fill_masters [fill_masters $block]
puts "fill masters: $fill_masters"
remove_fillers

global_route -start_incremental

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# Each changed register input is cut from its old driver, and every cell that then drives nothing
# goes, back towards the registers. Registers, macros, clock gates and ports are never removed.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
    if {[string match ICG* [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} { return 0 }
        }
    }
    return 1
}

set rerouted [dict create]
set removed {}
set queue {}
foreach sink $sinks {
    lassign $sink inst pin source
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        dict set rerouted [$net getName] 1
        lappend queue $net
    }
}

while {[llength $queue] > 0} {
    set net  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![removable $driver]} continue

    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial] || [$iterm isOutputSignal]} continue
        lappend inputs $input
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset rerouted [$output getName]
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        dict set rerouted [$input getName] 1
        lappend queue $input
    }
}
puts "cells swept from the old cones: [llength $removed]"
set file [open $build/reports/eco_removed.txt w]
puts -nonewline $file [join [lsort $removed] "\n"]
close $file

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------

# A constant gets a tie cell of its own next to its load
set tie_masters [dict create 1 [$db findMaster TIEHIx1_ASAP7_75t_R] 0 [$db findMaster TIELOx1_ASAP7_75t_R]]
set new_insts {}
set new_nets [dict create]
set tie_count 0

proc source_net {source} {
    global block prefix new_nets new_insts tie_masters tie_count rerouted
    set fields [split $source :]
    switch -- [lindex $fields 0] {
        register {
            set iterm [[find_inst [join [lrange $fields 1 end-1] :]] findITerm [lindex $fields end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${prefix}_[llength [dict keys $new_nets]]_q]
                $iterm connect $net
            }
        }
        port {
            # New loads go behind the port's input buffer, so the port's load stays as it was
            set net [[$block findBTerm [lindex $fields 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
                }
            }
        }
        net {
            set name ${prefix}_net_[lindex $fields 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        const {
            set tie [odb::dbInst_create $block [dict get $tie_masters [lindex $fields 1]] ${prefix}_tie_$tie_count]
            set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
            incr tie_count
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            lappend new_insts $tie
        }
    }
    dict set new_nets [$net getName] 1
    dict set rerouted [$net getName] 1
    return $net
}

# A register or port net that gains more than four loads drives them through a buffer of their
# own, so its old loads keep their slew. In the first trial, reg_addr[1] gained 51 loads and 64 pins
# missed the 320 ps slew limit at SS.
set fanout_limit  4
set fanout_master [$db findMaster BUFx4f_ASAP7_75t_R]
set load_counts [dict create]
foreach cell $cells {
    foreach {pin source} [lindex $cell 2] {
        if {[string match register:* $source] || [string match port:* $source]} {
            dict incr load_counts $source
        }
    }
}
set fanout_buffers [dict create]
set fanout_nets [dict create]
proc fanout_net {source} {
    global block prefix fanout_limit fanout_master load_counts fanout_buffers fanout_nets new_insts rerouted
    if {![dict exists $load_counts $source] || [dict get $load_counts $source] <= $fanout_limit} {
        return [source_net $source]
    }
    if {![dict exists $fanout_nets $source]} {
        set count [dict size $fanout_nets]
        set buffer [odb::dbInst_create $block $fanout_master ${prefix}_fanout_$count]
        set net [odb::dbNet_create $block ${prefix}_fanout_net_$count]
        [$buffer findITerm A] connect [source_net $source]
        [$buffer findITerm Y] connect $net
        lappend new_insts $buffer
        dict set fanout_buffers [$buffer getName] 1
        dict set fanout_nets $source $net
        dict set rerouted [$net getName] 1
    }
    return [dict get $fanout_nets $source]
}

set index 0
foreach cell $cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block $master ${prefix}_cell_$index]
    incr index
    lappend new_insts $inst
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [fanout_net $source]
    }
}
foreach sink $sinks {
    lassign $sink inst pin source
    [$inst findITerm $pin] connect [source_net $source]
}
global_connect

# Every new output must drive a load, and every new input must have a driver
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "net [$net getName] on [$inst getName] has a single pin"
        }
    }
}
puts "cells added: [llength $new_insts] (tie cells: $tie_count, fanout buffers: [dict size $fanout_buffers])"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins that it connects to, new cells included once
# they have a place, so a chain of new cells lies along its registers. The placer then moves it
# to the nearest free sites, with every start cell locked.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            # A fanout buffer is placed among its new loads
            if {[dict exists $fanout_buffers [$inst getName]] && ![$iterm isOutputSignal]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $start_cells [$neighbour getName]]} {
                    lassign [pin_centre $other] px py
                } elseif {[dict exists $placed [$neighbour getName]]} {
                    lassign [dict get $placed [$neighbour getName]] px py
                } else {
                    continue
                }
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
    set placed $next
}

foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
legalize_changed $block $new_names

set moved 0
dict for {name location} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne $location} { incr moved }
}
puts "start cells moved: $moved"
if {$moved > 0} {
    error "$moved start cells moved in legalisation"
}

set displacement 0.0
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set displacement [expr {max($displacement, abs($centre_x - $x) + abs($centre_y - $y))}]
}
puts [format "largest move of a new cell from its target: %.2f um" [expr {$displacement / $dbu}]]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach name [dict keys $rerouted] {
    destroy_wire [$block findNet $name]
}
puts "nets to reroute: [dict size $rerouted]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Slew at global route
# ----------------------------------------------------------------------------

set_wire_models
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators

prune_guides $block $rerouted $new_insts

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
    write_db $build/eco_grouted.odb
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set markers [route_changed_nets $block rerouted $build/reports]

set antenna_violations [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"

# ----------------------------------------------------------------------------
# Fill, wire check and outputs
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

# The router may rip up neighbours of the new wires to clear its markers. Those nets are listed in
# wires_changed.txt and count as rerouted.
set changed_wires [check_kept_wires $block $signatures $rerouted $build/reports]
puts "nets rerouted: [expr {[dict size $rerouted] + $changed_wires}] ([dict size $rerouted] changed, $changed_wires neighbours)"

if {$markers > 0 || $antenna_violations > 0} {
    write_db $build/eco_failed.odb
    error "$markers routing violations and $antenna_violations antenna violations after the ECO"
}

# The final stage (flow/final.tcl) starts from route.odb and the master list, as in the base flow
write_db $build/route.odb
set list [open $build/cell_masters.txt w]
foreach inst [$block getInsts] {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Extraction rewrites every wire in its own order, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/eco_logic.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/eco_logic.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach sink $sinks {
    lassign $sink inst pin source
    set name [$inst getName]/$pin
    set sta_pin [sta::find_pin $name]
    puts [format "  %-50s setup %8.1f  hold %8.1f" $name \
              [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}
