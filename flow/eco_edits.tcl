# ----------------------------------------------------------------------------
# eco_edits.tcl
# Listed buffer and resize edits on a routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl

set input_db   $::env(ECO_DB)
set edit_list  $::env(ECO_EDITS)
set output_dir $::env(ECO_OUT)
set sdc_file   constraints/func.sdc
if {[info exists ::env(ECO_SDC)]} { set sdc_file $::env(ECO_SDC) }

read_views
read_corners {slow SS fast FF}
read_db $input_db

set block [ord::get_db_block]
set db    [ord::get_db]

file mkdir $output_dir

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# One edit a line, '#' starts a comment:
#   buffer LOAD_PIN [LOAD_PIN ...] MASTER
#   resize INSTANCE MASTER
# Every line is checked before the database changes, and any fault stops the stage.
proc master_barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc check_master {line_number name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
        error "edit list line $line_number: no master $name in the libraries"
    }
    if {[master_barred $name]} {
        error "edit list line $line_number: $name is barred by DONT_USE_CELLS"
    }
    return $master
}

proc signal_terms {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend names [$mterm getName]/[$mterm getIoType]
    }
    return [lsort $names]
}

set edits {}
set line_number 0
set file [open $edit_list]
foreach line [split [read $file] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set kind  [lindex $words 0]
    switch -- $kind {
        buffer {
            if {[llength $words] < 3} {
                error "edit list line $line_number: a buffer edit needs load pins and a master"
            }
            set master [check_master $line_number [lindex $words end]]
            if {![[lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
                error "edit list line $line_number: [$master getName] is not a buffer"
            }
            set pins {}
            set nets {}
            foreach name [lrange $words 1 end-1] {
                set pin [sta::find_pin $name]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "edit list line $line_number: no pin $name"
                }
                if {[get_property $pin direction] ne "input"} {
                    error "edit list line $line_number: $name is not an input"
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    error "edit list line $line_number: $name is not connected"
                }
                lappend pins $pin
                lappend nets [get_full_name $net]
            }
            if {[llength [lsort -unique $nets]] != 1} {
                error "edit list line $line_number: the load pins lie on more than one net ([lsort -unique $nets])"
            }
            lappend edits [list buffer $line_number $pins $master]
        }
        resize {
            if {[llength $words] != 3} {
                error "edit list line $line_number: a resize edit needs one instance and a master"
            }
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} {
                error "edit list line $line_number: no instance [lindex $words 1]"
            }
            set master [check_master $line_number [lindex $words 2]]
            if {[signal_terms $master] ne [signal_terms [$inst getMaster]]} {
                error "edit list line $line_number: [$master getName] does not have the pins of [[$inst getMaster] getName]"
            }
            lappend edits [list resize $line_number $inst $master]
        }
        default {
            error "edit list line $line_number: unknown edit '$kind'"
        }
    }
}
close $file
if {[llength $edits] == 0} {
    error "edit list $edit_list holds no edit"
}
puts "edits listed: [llength $edits]"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Pins whose slack the edits aim at: the loads of each new buffer and the outputs of each
# resized cell
set watched {}
foreach edit $edits {
    lassign $edit kind line_number target master
    if {$kind eq "buffer"} {
        foreach pin $target { lappend watched [get_full_name $pin] }
    } else {
        foreach iterm [$target getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend watched [$target getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}

# Extraction rewrites every wire of the block in its own order, and the detailed router then reads
# the untouched nets as broken (on a small block, 5,700 markers and "pin not visited" on 50 nets).
# The database is therefore extracted only once it is written: the input in a session of its own
# (ECO_STEP=before), the result at the end of this one. The SDC is read on the extracted wires
# (flow/eco.tcl), and its case analysis stays, since the edits are judged in the functional mode
# that sign-off times.
proc report_timing {when spef} {
    global sdc_file watched
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    puts "$when:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach name $watched {
        set pin [sta::find_pin $name]
        puts [format "  %-60s setup %8.1f  hold %8.1f" $name \
                  [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    report_checks -path_delay max -scenes slow -digits 1
    report_checks -path_delay min -scenes fast -digits 1
}

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "before"} {
    report_timing "before the edits" $output_dir/before.spef
    exit
}

# ----------------------------------------------------------------------------
# Wires before the edits
# ----------------------------------------------------------------------------

# A net's wire is summed up by its entry count and a checksum of its opcodes and data, so that a
# wire that the router rewrote shows even where its length stayed the same
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set entries {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        lappend entries [$wire getOpcode $i] [$wire getData $i]
    }
    return [format "%d/%08x" $count [zlib crc32 [join $entries ,]]]
}

set signatures [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [wire_signature $net]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Fill goes for the ECO and comes back after routing, with the masters that the database held
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { lappend fill_masters [$master getName] }
}
set fill_masters [lsort -unique $fill_masters]
puts "fill masters: $fill_masters"
remove_fillers

global_route -start_incremental

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# Changed cells, with the location each had before legalisation (empty for new ones)
set changed [dict create]
foreach edit $edits {
    lassign $edit kind line_number target master
    if {$kind eq "buffer"} {
        set x 0.0
        set y 0.0
        foreach pin $target {
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {$x / [llength $target] / $dbu}]
        set y [expr {$y / [llength $target] / $dbu}]
        # insert_buffer appends a number to the names given, so the new cell is found as the
        # driver of the loads' new net
        insert_buffer -buffer_cell [$master getName] -load_pins $target -location [list $x $y] \
            -buffer_name eco_buffer -net_name eco_net
        set inst NULL
        foreach iterm [[[sta::sta_to_db_pin [lindex $target 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq "NULL" || [$inst getMaster] ne $master} {
            error "edit list line $line_number: insert_buffer made no [$master getName] on the loads"
        }
        set name [$inst getName]
        dict set changed $name {}
        puts "line $line_number: $name ([$master getName]) drives [llength $target] loads"
    } else {
        set old [$target getMaster]
        set same_pins [expr {[$old getWidth] == [$master getWidth] && [pin_shapes $old] eq [pin_shapes $master]}]
        $target swapMaster $master
        dict set changed [$target getName] [list {*}[$target getLocation] $same_pins]
        puts "line $line_number: [$target getName] [$old getName] to [$master getName]"
    }
}

# Only the changed cells move in legalisation: every other placed cell is locked around it
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is rerouted when a pin on it is new, moved or of another shape
set rerouted [dict create]
dict for {name before} $changed {
    set inst [$block findInst $name]
    if {$before ne ""} {
        lassign $before x y same_pins
        lassign [$inst getLocation] new_x new_y
        if {$same_pins && $x == $new_x && $y == $new_y} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] 1
    }
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach name [dict keys $rerouted] {
    destroy_wire [$block findNet $name]
}
puts "nets rerouted by the edits: [dict size $rerouted]"

global_route -end_incremental

# The database keeps the guides of the first route for every net, and the detailed router reads
# them all (946,000 guides here, past 12 GB before routing began). Nets with no guide within
# guide_margin of a changed cell lose theirs: they are routed already, and the router can still
# repair the neighbours of the new wires. Without any guides, a net that the router rips up for a
# marker cannot be rerouted well (a small block went from 4 markers to 99).
set guide_margin [expr {20 * [$block getDbUnitsPerMicron]}]
set windows {}
foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $guide_margin}] [expr {[$box yMin] - $guide_margin}] \
                         [expr {[$box xMax] + $guide_margin}] [expr {[$box yMax] + $guide_margin}]]
}
set guided 0
foreach net [$block getNets] {
    if {[dict exists $rerouted [$net getName]]} { incr guided; continue }
    set near 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
                break
            }
        }
        if {$near} break
    }
    if {$near} { incr guided } else { $net clearGuides }
}
puts "nets that keep their guides: $guided"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router tapers the pin vias of a net under a non-default rule to the LEF rules, but reads a
# routed wire back without that taper and then holds those vias to the rule's double spacing from
# rails and pins (966 markers on release3's final database, none of them seen by the route stage).
# Untouched nets with a rule are therefore held to the LEF rules in this pass, as sign-off holds
# them, and get their rule back afterwards, with their own wire where the router kept its shapes.
# Note that new wires then keep only the LEF spacing from these nets.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE     { lappend items [[$decoder getLayer] getName] } \
            $odb::dbWireDecoder_POINT     { lappend items [$decoder getPoint] } \
            $odb::dbWireDecoder_POINT_EXT { lappend items [$decoder getPoint_ext] } \
            $odb::dbWireDecoder_VIA       { lappend items [[$decoder getVia] getName] } \
            $odb::dbWireDecoder_TECH_VIA  { lappend items [[$decoder getTechVia] getName] } \
            $odb::dbWireDecoder_RECT      { lappend items rect [$decoder getPoint] }
    }
    $decoder -delete

    # The decoder gives no patch offsets in Tcl, so they are read from the raw entries (RECT, then
    # three operands)
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend items [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]
        }
    }
    return [format "%d/%08x" [llength $items] [zlib crc32 [join $items ,]]]
}

set held_rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set copy NULL
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
    }
    dict set held_rules [$net getName] [list $rule $copy [wire_shapes $net]]
    $net setNonDefaultRule NULL
}
puts "untouched nets routed under the LEF rules instead of their own: [dict size $held_rules]"

proc restore_rule {name keep_wire} {
    global block held_rules
    lassign [dict get $held_rules $name] rule copy shapes
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    dict unset held_rules $name
    if {$copy eq "NULL"} { return 0 }
    if {$keep_wire && [wire_shapes $net] eq $shapes} {
        destroy_wire $net
        $copy attach $net
        return 1
    }
    odb::dbWire_destroy $copy
    return 0
}

# Nets that keep their wires are routed already, so the router's first passes route only the nets
# without wires. A pass can still stop with DRT-1231 on a pin of an untouched net that the new cells
# crowd. The wires of the nets named are then destroyed as well, and the router runs again.
set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $output_dir/route_drc.rpt \
            -droute_end_iter 64 \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set router_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == $attempts} {
        error "detailed route failed: $message"
    }
    foreach {match pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "detailed route failed on pin $pin_name, which is not in the database"
        }
        set net [$iterm getNet]
        puts "DRT-1231 on $pin_name: net [$net getName] rerouted as well"
        if {[dict exists $held_rules [$net getName]]} {
            restore_rule [$net getName] 0
        }
        dict set rerouted [$net getName] 1
        destroy_wire $net
    }
}

set restored 0
foreach name [dict keys $held_rules] {
    incr restored [restore_rule $name 1]
}
puts "nets with their rule and own wire restored: $restored"

set markers 0
if {[file exists $output_dir/route_drc.rpt]} {
    set report [open $output_dir/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $report
}
puts "detailed route violations: $markers"

set antenna_violations [check_antennas -report_file $output_dir/antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"

# ----------------------------------------------------------------------------
# Fill and wire check
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

set file [open $output_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file

# Every other net must keep the wire it had
set kept 0
set changed_wires {}
dict for {name before} $signatures {
    if {[dict exists $rerouted $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend changed_wires "$name removed"
    } elseif {[wire_signature $net] ne $before} {
        lappend changed_wires "$name $before [wire_signature $net]"
    } else {
        incr kept
    }
}
set file [open $output_dir/wires_changed.txt w]
puts -nonewline $file [join $changed_wires "\n"]
close $file
puts "untouched nets that kept their wires: $kept of [expr {$kept + [llength $changed_wires]}]"
if {[llength $changed_wires] > 0} {
    puts "WARNING: the router rewired [llength $changed_wires] untouched nets, see $output_dir/wires_changed.txt"
}

write_db $output_dir/eco_edits.odb

# ----------------------------------------------------------------------------
# Timing after the edits
# ----------------------------------------------------------------------------

report_timing "after the edits" $output_dir/after.spef

if {$markers > 0 || $antenna_violations > 0} {
    error "$markers routing violations and $antenna_violations antenna violations after the ECO"
}
