# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin and scan targets of the placed block
# ----------------------------------------------------------------------------

# Run by openroad with FLOORPLAN_DB, PLACED_DB and FLOW_DIR set. Prints each failure and exits 1.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------

set target_utilization 54.0
set utilization_band   2.0

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan utilization %.2f%% (target %.0f%%)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > $utilization_band} {
    fail [format "floorplan utilization %.2f%% is outside %.0f +- %.0f%%" $utilization $target_utilization $utilization_band]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core aspect %.2f" $aspect]
if {abs($aspect - 1.6) > 0.1} {
    fail [format "core aspect %.2f is not about 1.6" $aspect]
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set placed_used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_used [expr {$placed_used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "placed utilization %.2f%%" [expr {100.0 * $placed_used / $core_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# West to east: name, orientation, and the gap before it (strip, channel or abutment)
set macro_plan {
    u_ch0  MY strip
    u_ch1  R0 channel
    u_ch2  MY abut
    u_fac0 R0 channel
    u_fac1 MY abut
    u_mi   R0 channel
}
set min_channel 20.0
set min_strip   14.0
set halo        1.0

set previous_edge [$core xMin]
foreach {name orientation gap} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}.u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$name: expected one macro, found [llength $found]"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]

    if {[$inst getOrient] ne $orientation} {
        fail "$name: orientation [$inst getOrient], planned $orientation"
    }
    if {[$box yMin] != [$core yMin]} {
        fail [format "$name: south edge at %.3f um, core edge at %.3f um" [microns [$box yMin]] [microns [$core yMin]]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name: placement status [$inst getPlacementStatus] is not fixed"
    }

    set spacing [microns [expr {[$box xMin] - $previous_edge}]]
    switch $gap {
        abut    { if {$spacing != 0} { fail [format "$name: %.3f um from its pair, planned to abut" $spacing] } }
        channel { if {$spacing < $min_channel} { fail [format "$name: channel of %.2f um under %.0f um" $spacing $min_channel] } }
        strip   { if {$spacing < $min_strip} { fail [format "$name: west strip of %.2f um under %.0f um" $spacing $min_strip] } }
    }
    set previous_edge [$box xMax]

    # Keep-out
    set covered 0
    foreach blockage [$block getBlockages] {
        set keep_out [$blockage getBBox]
        if {[$keep_out xMin] <= [$box xMin] - $halo * $dbu && [$keep_out xMax] >= [$box xMax] + $halo * $dbu
            && [$keep_out yMin] <= [$box yMin] && [$keep_out yMax] >= [$box yMax] + $halo * $dbu} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$name: no placement blockage covers the macro and its $halo um halo"
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $halo * $dbu && [$cell xMin] < [$box xMax] + $halo * $dbu
            && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax] + $halo * $dbu} {
            fail "$name: cell [$other getName] lies in the keep-out"
            break
        }
    }
}
set east_strip [microns [expr {[$core xMax] - $previous_edge}]]
if {$east_strip < $min_strip} {
    fail [format "east strip of %.2f um under %.0f um" $east_strip $min_strip]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

# Every signal pin must stand where the pin table of the integration notes puts it: same edge,
# layer and offset along the edge (to the nanometre), so the order along each edge holds as well.
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pin_table.rst"}]
set stated {}
set handle [open $pin_table]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+"([^"]+)",\s*(\w+),\s*(M\d+),\s*([0-9.]+)\s*$} $line -> name edge layer offset]} {
        dict set stated $name [list $edge $layer $offset]
    }
}
close $handle
if {[dict size $stated] == 0} {
    fail "no pin rows read from $pin_table"
}

set top_layer 7
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {[scan $layer M%d level] != 1 || $level > $top_layer} { fail "supply port $name on $layer" }
            }
        }
        continue
    }
    incr signal_ports
    if {![dict exists $stated $name]} {
        fail "port $name is not in the pin table"
        continue
    }
    lassign [dict get $stated $name] planned_edge planned_layer planned_offset
    set shapes {}
    foreach pin [$bterm getBPins] { lappend shapes {*}[$pin getBoxes] }
    if {[llength $shapes] != 1} {
        fail "port $name has [llength $shapes] pin shapes, expected one"
        continue
    }
    set shape [lindex $shapes 0]
    set edge  [edge_of $shape $die]
    set layer [[$shape getTechLayer] getName]
    if {$edge in {west east}} {
        set offset [microns [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
    } else {
        set offset [microns [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
    }
    if {$edge ne $planned_edge} { fail "port $name on the $edge edge, stated $planned_edge" }
    if {$layer ne $planned_layer} { fail "port $name on $layer, stated $planned_layer" }
    if {abs($offset - $planned_offset) > 0.0005} {
        fail [format "port %s at %.3f um along the %s edge, stated %.3f um" $name $offset $edge $planned_offset]
    }
}
foreach name [dict keys $stated] {
    if {[$block findBTerm $name] eq "NULL"} { fail "pin table names $name, which is no port" }
}
puts "signal pins held to $pin_table: $signal_ports"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || $layer eq ""} continue
            if {[scan [$layer getName] M%d level] == 1 && $level > $top_layer} {
                fail "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

set settings [open $::env(FLOW_DIR)/config.mk]
set config [read $settings]
close $settings
foreach variable {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
    if {![regexp -line "^export $variable *= *M(\\d)\\s*\$" $config -> level]} {
        fail "$variable is not set in config.mk"
    } elseif {$level > $top_layer} {
        fail "$variable is M$level, above M$top_layer"
    }
}
foreach script [glob $::env(FLOW_DIR)/*.tcl] {
    set handle [open $script]
    set text [regsub -all -line {#.*$} [read $handle] ""]
    close $handle
    if {[regexp {\mM[89]\M} $text layer]} {
        fail "[file tail $script] names $layer"
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every clock gate opens on scan_en, so chains shift through gated branches. Repair may have
# buffered the enable, so the net is followed back through buffers to its port. On a final
# database the chain is up to 47 buffers long (release4), so the walk stops only at 256.
proc source_port {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || $net eq ""} {
        fail "clock gate [$inst getName] has no test enable"
    } elseif {[source_port $net] ne "scan_en"} {
        fail "clock gate [$inst getName] test enable is on [$net getName], not driven from scan_en"
    }
}
puts "clock gates: $gates"
if {$gates == 0} {
    fail "no clock gate found"
}

foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} { fail "port $port is missing" }
}
set scan_inputs 0
set scan_outputs 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr scan_inputs }
    if {[string match {scan_out\[*\]} [$bterm getName]]} { incr scan_outputs }
}
if {$scan_inputs != 16 || $scan_outputs != 16} {
    fail "$scan_inputs scan inputs and $scan_outputs scan outputs, planned 16 each"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
