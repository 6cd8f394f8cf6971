# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, tracks and taps
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_corners {slow SS}
read_verilog $::env(NETLIST)
link_design cqi_engine

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock gates with a constant enable
# ----------------------------------------------------------------------------

# Synthesis can leave an inferred gate whose enable has folded to a tie-high cell. OpenSTA passes
# no edge through such a gate, so its registers would go untimed in the flow. Its loads are moved
# to the gate's own clock and the gate is removed, which keeps the function.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    set tied 0
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $clock_net
        }
    }
    puts "clock gate [$inst getName] has a tied enable: bypassed"
    odb::dbInst_destroy $inst
    incr bypassed
}
puts "clock gates bypassed: $bypassed"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis drives every constant from one tie cell. One TIELO net reached 1,630 pins across the
# die (run route1), and its slew, merged into the wrapped adders' outputs, made their timing
# meaningless. Each constant pin gets a tie cell of its own, placed with its load.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set row_height  0.270
set site_width  0.054

# The core's south edge lies on both the row grid and the M4 track grid (0.048 um), so the
# macros' left-edge pins stand on tracks when the macros are flush with it.
set margin 2.160

# The outline is frozen at 242.946 x 153.630 um, the die that 54% of free area and a 1.6:1 aspect
# gave the frozen RTL's synthesis, so that the pins of the pin table keep their places. Sizing the
# die from each synthesis moved it with every change of cell count (dev6: 280 more cells widened
# it to 243.162 um, over the die-area goal). The utilization that the netlist reaches is reported.
set core_width  238.626
set core_height 149.310
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um at %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# West to east in data-flow order. Pins sit on each macro's left edge, so R0 faces west and MY
# faces east. Pairs abut back to back, and a logic channel lies between facing pin edges.
set macro_plan {
    gap u_ch0  MY
    gap u_ch1  R0
    -   u_ch2  MY
    gap u_fac0 R0
    -   u_fac1 MY
    gap u_mi   R0
    gap
}

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}.u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro for $name, found [llength $found]"
    }
    return [lindex $found 0]
}

set macro_width 0.0
set gaps        0
foreach {spacing name orientation} $macro_plan {
    if {$spacing eq "gap"} { incr gaps }
    if {$name ne ""} {
        set master [[find_macro $name] getMaster]
        set macro_width [expr {$macro_width + double([$master getWidth]) / $dbu}]
    }
}

# The spare width is shared equally by the west strip, the three channels and the east strip
set channel [expr {floor(($core_width - $macro_width) / $gaps / $site_width) * $site_width}]
set min_channel 20.0
puts [format "macro row %.2f um, channel %.2f um" $macro_width $channel]
if {$channel < $min_channel} {
    error [format "channels of %.2f um are under %.1f um: the core is too narrow for the macro row" $channel $min_channel]
}

set x $margin
foreach {spacing name orientation} $macro_plan {
    if {$spacing eq "gap"} { set x [expr {$x + $channel}] }
    if {$name eq ""} continue
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A 1 um ring around every macro stays free of cells, and rows are cut there
set halo 1.0
foreach {spacing name orientation} $macro_plan {
    if {$name eq ""} continue
    set box [[find_macro $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($halo * $dbu)}] [expr {[$box yMin]}] \
        [expr {[$box xMax] + int($halo * $dbu)}] [expr {[$box yMax] + int($halo * $dbu)}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin has a fixed place, so that a neighbour can floorplan against it. Pins stand on
# the tracks of M4 (west and east) and M5 (north), at a pitch in whole tracks.
set track_offset 0.012
set track_pitch  0.048
set pin_width    0.024
set pin_length   0.192

proc on_track {value} {
    global track_offset track_pitch
    return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

proc ports_by_bit {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_name $port]
        if {![regexp {\[(\d+)\]$} $name -> index]} { set index 0 }
        lappend bits [list $index $name]
    }
    if {[llength $bits] == 0} { error "no port matches $pattern" }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    return $names
}

set placed_pins {}
proc place_row {edge names start pitch} {
    global die_width die_height pin_width pin_length placed_pins
    set offset $start
    foreach name $names {
        if {$name ne "-"} {
            if {[dict exists $placed_pins $name]} { error "port $name is placed twice" }
            switch $edge {
                west  { place_pin -pin_name $name -layer M4 -location [list 0 $offset] \
                            -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
                east  { place_pin -pin_name $name -layer M4 -location [list $die_width $offset] \
                            -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
                north { place_pin -pin_name $name -layer M5 -location [list $offset $die_height] \
                            -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
            }
            dict set placed_pins $name $edge
        }
        set offset [expr {$offset + $pitch}]
    }
}

# Channel and report streams, west and east edges, at the spans and pitch of release 1.0, on which
# its closure rests. Bits run from south to north, each interface's handshake after its data.
set stream_pitch 0.096
set ch_names [concat [ports_by_bit {ch_tdata[*]}] [ports_by_bit {ch_tuser[*]}] [get_name [get_ports ch_tlast]] \
                  [get_name [get_ports ch_tvalid]] [get_name [get_ports ch_tready]]]
place_row west $ch_names [on_track 74.892] $stream_pitch
set rpt_names [concat [ports_by_bit {rpt_data[*]}] [get_name [get_ports rpt_last]] \
                   [get_name [get_ports rpt_valid]] [get_name [get_ports rpt_ready]]]
place_row east $rpt_names [on_track 75.180] $stream_pitch

# Register port, clocks, resets and test controls, north edge, from where release 1.0 had them,
# beside the register-port unit near the middle of the edge. The register port's request side
# comes first and its response after, each with its handshake beside the data.
# A free slot on each side of a clock pin keeps data pins off it. Chain 15, the ctl_clk chain, has
# its pair at the ends of the group.
set scan_chains 16
set ctl_chain   15
set north_pitch 0.096
set north_names [concat \
    [list "scan_in\[$ctl_chain\]" - clk - rst_n scan_en test_mode - ctl_clk - ctl_rst_n] \
    [get_name [get_ports reg_req]] [get_name [get_ports reg_we]] \
    [ports_by_bit {reg_addr[*]}] [ports_by_bit {reg_wdata[*]}] \
    [get_name [get_ports reg_ack]] [get_name [get_ports reg_irq]] [ports_by_bit {reg_rdata[*]}] \
    [list "scan_out\[$ctl_chain\]"]]
set north_span  [expr {([llength $north_names] - 1) * $north_pitch}]
set north_start [on_track 115.596]
place_row north $north_names $north_start $north_pitch

# Chains 0 to 14 are stitched in strips from west to east (flow/scan_stitch.tcl), each starting and
# ending at the north edge, so each pair stands over the middle of its strip, within the
# specification's 4 um (section 7, Floorplan). The middle strip's centre falls inside the
# register-port group, so its pair stands beside the group on the side nearer that centre, one
# free slot from the group's end pin.
set strip [expr {$die_width / ($scan_chains - 1)}]
set scan_window 4.0
set north_end [expr {$north_start + $north_span}]
for {set index 0} {$index < $scan_chains - 1} {incr index} {
    set strip_centre [expr {($index + 0.5) * $strip}]
    set centre $strip_centre
    if {$centre > $north_start - 3 * $north_pitch && $centre < $north_end + 3 * $north_pitch} {
        set west [expr {$north_start - 3 * $north_pitch}]
        set east [expr {$north_end + 3 * $north_pitch}]
        set centre [expr {$strip_centre - $west < $east - $strip_centre ? $west : $east}]
    }
    set first [on_track [expr {$centre - $north_pitch}]]
    set last  [expr {$first + 2 * $north_pitch}]
    foreach offset [list $first $last] {
        if {abs($offset - $strip_centre) > $scan_window} {
            error [format "scan pair %d at %.3f um, more than %.1f um from its strip centre %.3f um" \
                       $index $offset $scan_window $strip_centre]
        }
    }
    place_row north [list "scan_in\[$index\]" "scan_out\[$index\]"] $first [expr {2 * $north_pitch}]
}

# Every signal port must have been placed by the rules above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed_pins [$bterm getName]]} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
puts "pins placed: [dict size $placed_pins]"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

write_db $build/floorplan.odb
