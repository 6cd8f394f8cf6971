# ----------------------------------------------------------------------------
# eco_route.tcl
# Placement and routing of changes on a routed database
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Wire records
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

proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set signatures [$net getName] [wire_signature $net]
    }
    return $signatures
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc fill_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} { lappend masters [$master getName] }
    }
    return [lsort -unique $masters]
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Only the changed cells move in legalisation: every other placed cell is locked around them
proc legalize_changed {block changed_names} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed_names [$inst getName]]} continue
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
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# The database keeps the guides of the first route for every net, and the detailed router reads
# them all (946,000 guides here, past 12 GB before routing began). Nets with no guide within
# 20 um of a changed cell lose theirs: they are routed already, and the router can still
# repair the neighbours of the new wires. Without any guides, a net that the router rips up for a
# marker cannot be rerouted well (a small block went from 4 markers to 99).
proc prune_guides {block rerouted changed_insts} {
    set guide_margin [expr {20 * [$block getDbUnitsPerMicron]}]
    set windows {}
    foreach inst $changed_insts {
        set box [$inst getBBox]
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
}

# ----------------------------------------------------------------------------
# Non-default rules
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

proc hold_rules {block rerouted} {
    set held [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $rerouted [$net getName]]} continue
        set copy NULL
        if {[$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
        }
        dict set held [$net getName] [list $rule $copy [wire_shapes $net]]
        $net setNonDefaultRule NULL
    }
    puts "untouched nets routed under the LEF rules instead of their own: [dict size $held]"
    return $held
}

proc restore_rule {block held_var name keep_wire} {
    upvar $held_var held
    lassign [dict get $held $name] rule copy shapes
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    dict unset held $name
    if {$copy eq "NULL"} { return 0 }
    if {$keep_wire && [wire_shapes $net] eq $shapes} {
        destroy_wire $net
        $copy attach $net
        return 1
    }
    odb::dbWire_destroy $copy
    return 0
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Nets that keep their wires are routed already, so the router's first passes route only the nets
# without wires. A pass can still stop with DRT-1231 on a pin of an untouched net that the new cells
# crowd. The wires of the nets named are then destroyed as well, and the router runs again.
# Returns the number of markers left.
proc route_changed_nets {block rerouted_var output_dir} {
    upvar $rerouted_var rerouted
    set held [hold_rules $block $rerouted]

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
            if {[dict exists $held [$net getName]]} {
                restore_rule $block held [$net getName] 0
            }
            dict set rerouted [$net getName] 1
            destroy_wire $net
        }
    }

    set restored 0
    foreach name [dict keys $held] {
        incr restored [restore_rule $block held $name 1]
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
    return $markers
}

# ----------------------------------------------------------------------------
# Wire check
# ----------------------------------------------------------------------------

# Every net that was not rerouted must keep the wire it had; the rerouted and changed nets are
# listed in the output folder. Returns the number of untouched nets whose wire changed.
proc check_kept_wires {block signatures rerouted output_dir} {
    set file [open $output_dir/rerouted_nets.txt w]
    puts $file [join [lsort [dict keys $rerouted]] "\n"]
    close $file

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
    return [llength $changed_wires]
}
