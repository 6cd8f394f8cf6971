# ----------------------------------------------------------------------------
# timing_model.tcl
# Early and late Liberty models of one mode and corner
# ----------------------------------------------------------------------------

source flow/setup.tcl

# One mode and one corner a session: with both corners loaded, the fast model takes the slow
# clock-to-output, and a second read_sdc would add to the first
set mode    $::env(HANDOFF_MODE)
set corner  $::env(MODEL_CORNER)
set handoff $::env(HANDOFF_DIR)
set kit_corners {ss SS ff FF}

read_views
read_corners [list $corner [dict get $kit_corners $corner]]
read_db $build/final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The chip replaces the block's drivers and loads with its own, so a run-time copy of the
# handed-off constraints leaves them out and the tables below span a range of both. Uncertainty
# is the chip's own. Port delays count from the clock edge, so that no launch shares a clock path
# with a capture. Derates, exceptions and case analysis stay, so every arc carries the sign-off
# derates.
set source [open $handoff/cqi_engine_${mode}_$corner.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set text [regsub -all -line {^(set_driving_cell|set_load|set_input_transition|set_clock_uncertainty) .*$} $text ""]
set text [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text ""]

set model_sdc $build/model_${mode}_$corner.sdc
set copy [open $model_sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $model_sdc

# The chip supplies the source latency
set_clock_latency -source 0 [all_clocks]

set spef $handoff/cqi_engine.spef

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set clock_ports {}
set constant_ports {}
set data_inputs {}
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin]} {
        lappend clock_ports $port
    } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
        lappend constant_ports $port
    } else {
        lappend data_inputs $port
    }
}
set outputs [all_outputs]

# ----------------------------------------------------------------------------
# Table axes
# ----------------------------------------------------------------------------

# Input transitions and output loads step together, since no input reaches an output without a
# register (checked below). The load axis holds the constraints' own 5 fF, and the transition
# axes bracket what a BUFx2 gives at the block's pins. The clock axis reaches further, since each
# clock pin drives a wire to the root of its tree, which slows a BUFx2's transition.
set clock_slews {5 20 80 160}
set data_slews  {5 10 20 40 80 160}
set loads       {1 2.5 5 10 20 40}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# A load set after the parasitics is timed wrongly until they are read again
set loaded ""
proc set_point {row column} {
    global clock_slews data_slews loads clock_ports data_inputs outputs spef loaded
    if {$column ne $loaded} {
        set_load -pin_load [lindex $loads $column] $outputs
        read_spef $spef
        set loaded $column
    }
    set_input_transition [lindex $data_slews $column] $data_inputs
    set_input_transition [lindex $clock_slews $row] $clock_ports
    sta::find_timing_cmd 0
}

# {clock edge transition side} -> seconds from the launching clock edge, with the derates of the
# constraints: the earliest arrival for min, the latest for max
proc output_arrivals {port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} continue
                set edge [edge_name $mark]
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                set key [list $clock $edge $transition $side]
                if {[dict exists $found $key]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $key]]
                }
                dict set found $key $time
            }
            $paths finish
        }
    }
    return $found
}

# {clock edge check} -> seconds, the worst requirement at the port against the clock pin over
# the paths from the port: data delay less capture latency plus setup time, and capture latency
# plus hold time less data delay. Paths bounded by set_max_delay are listed apart.
proc path_checks {port} {
    global bounded
    set found {}
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
        if {[$end is_path_delay]} {
            set clock [$end target_clk]
            dict set bounded [get_full_name $port] [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] 1
            continue
        }
        if {[$end is_output_delay]} {
            error "[get_full_name $port] reaches output [get_full_name [$end pin]] without a register"
        }
        if {![$end is_check] && ![$end is_gated_clock] && ![$end is_latch_check] && ![$end is_data_check]} continue
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set capture [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
            set check setup
            set value [expr {$data - $capture + [$end margin]}]
        } else {
            set check hold
            set value [expr {$capture + [$end margin] - $data}]
        }
        set edge [[$end target_clk_edge] transition]
        set key [list [get_name [$end target_clk]] [expr {$edge eq "rise" || $edge eq "^" ? "rise" : "fall"}] $check]
        if {[dict exists $found $key]} {
            set value [expr {max($value, [dict get $found $key])}]
        }
        dict set found $key $value
    }
    return $found
}

# The same requirement from the required times at the port, {clock rise check transition} ->
# seconds, with a rising capture one period after a rising launch for setup and at the same edge
# for hold. It needs one timing update for all ports in place of a search from each, and holds
# only where no path from the port ends at another clock; path_checks confirms it at one point.
proc required_checks {port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} continue
                set required [$path required]
                if {abs($required) > 1e-6} continue
                set period [[sta::find_clock $clock] period]
                if {$side eq "max"} {
                    set key [list $clock rise setup $transition]
                    set value [expr {$period - $required}]
                } else {
                    set key [list $clock rise hold $transition]
                    set value $required
                }
                if {[edge_name $mark] ne "rise"} {
                    error "[get_full_name $port] is launched on a falling edge of $clock"
                }
                if {[dict exists $found $key]} {
                    set value [expr {max($value, [dict get $found $key])}]
                }
                dict set found $key $value
            }
            $paths finish
        }
    }
    return $found
}

# The search from each port at the first point finds the paths under set_max_delay and gives
# the figures against which the required times are checked
set bounded {}
set_point 0 0
set reference {}
foreach port $data_inputs {
    dict set reference [get_full_name $port] [path_checks $port]
}

# Paths between the clocks are bounded inside the block and have no arc, so they are taken out
# of the required times
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            set_false_path -from $launch -to $capture
        }
    }
}

set arrivals {}
set checks {}
set slews {}
for {set column 0} {$column < [llength $loads]} {incr column} {
    for {set row 0} {$row < [llength $clock_slews]} {incr row} {
        set_point $row $column
        sta::find_requireds

        foreach port $outputs {
            set name [get_full_name $port]
            dict set arrivals $name $row $column [output_arrivals $port]
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach transition {rise fall} {
                foreach side {min max} {
                    dict set slews $name $row $column $transition $side [$vertex slew $transition $side]
                }
            }
        }
        foreach port $data_inputs {
            dict set checks [get_full_name $port] $row $column [required_checks $port]
        }
    }
}

# Both ways must give the same worst requirement, arc for arc
dict for {name expected} $reference {
    set measured {}
    dict for {key value} [dict get $checks $name 0 0] {
        set arc [lrange $key 0 2]
        if {![dict exists $measured $arc] || $value > [dict get $measured $arc]} {
            dict set measured $arc $value
        }
    }
    if {[lsort [dict keys $measured]] ne [lsort [dict keys $expected]]} {
        error "$name: arcs [dict keys $measured] from the required times, [dict keys $expected] from its paths"
    }
    dict for {arc value} $expected {
        if {abs($value - [dict get $measured $arc]) > 1e-14} {
            error "$name: $arc is [expr {[dict get $measured $arc] * 1e12}] ps from the required times, [expr {$value * 1e12}] ps from its paths"
        }
    }
}

# ----------------------------------------------------------------------------
# Combinational paths
# ----------------------------------------------------------------------------

# The shared axis of input transition and load holds only while no input reaches an output
# without a register. path_checks stops at such a path, and this search also finds paths that
# no constraint times.
set through [find_timing_paths -from $data_inputs -to $outputs -unconstrained -path_delay min_max]
if {[llength $through]} {
    foreach end $through {
        puts "combinational path to [get_full_name [$end pin]] from [get_full_name [[[$end path] start_path] pin]]"
    }
    error "timing_model: inputs reach outputs without a register, which the model does not hold"
}

# ----------------------------------------------------------------------------
# Pin capacitance and area
# ----------------------------------------------------------------------------

# The chip's driver sees the port net as one lumped capacitance, and the wire inside delays a
# driver less than that. The early model therefore gives the pins alone and the late model the
# pins and the wire, so that neither times the chip's driver optimistically.
set scene [sta::cmd_scene]
set capacitance {}
foreach port [concat $clock_ports $constant_ports $data_inputs] {
    set net [[[sta::get_port_pin $port] term] net]
    set name [get_full_name $port]
    dict set capacitance $name min [expr {[sta::Net_pin_capacitance $net $scene min] * 1e15}]
    dict set capacitance $name max [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Units, thresholds and operating conditions follow the kit's library of the corner
set kit_library $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_[dict get $kit_corners $corner]_nldm_220123.lib
set source [open $kit_library]
set kit_text [read $source]
close $source
set start [expr {[string first "\{" $kit_text [string first "library (" $kit_text]] + 1}]
set kit_header [string range $kit_text $start [expr {[string first "lu_table_template" $kit_text] - 1}]]
set header {}
foreach line [split $kit_header "\n"] {
    if {[regexp {^\s*/\*|^\s*(comment|date|revision)\s*:} $line] || [string trim $line] eq ""} continue
    lappend header [string trimright $line]
}

proc axis {values} {
    return "\"[join $values {, }]\""
}

proc table {out group template index_1 index_2 rows} {
    puts $out "        $group ($template) \{"
    puts $out "          index_1 ([axis $index_1]);"
    puts $out "          index_2 ([axis $index_2]);"
    set lines {}
    foreach row $rows {
        lappend lines "\"[join $row {, }]\""
    }
    puts $out "          values ([join $lines ", \\\n                  "]);"
    puts $out "        \}"
}

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Rows by clock transition, columns by the second axis, from the measured grid
proc grid_rows {measured key} {
    global clock_slews loads
    set rows {}
    for {set row 0} {$row < [llength $clock_slews]} {incr row} {
        set values {}
        for {set column 0} {$column < [llength $loads]} {incr column} {
            set point [dict get $measured $row $column]
            if {![dict exists $point $key]} {
                error "no figure for $key at clock transition [lindex $clock_slews $row], column $column"
            }
            lappend values [picoseconds [dict get $point $key]]
        }
        lappend rows $values
    }
    return $rows
}

proc port_timing {out port side} {
    global arrivals checks slews clock_slews data_slews loads
    set written 0
    if {[dict exists $arrivals $port]} {
        set launches {}
        dict for {key time} [dict get $arrivals $port 0 0] {
            lassign $key clock edge transition arrival_side
            if {$arrival_side eq $side} { dict set launches [list $clock $edge] $transition 1 }
        }
        dict for {launch transitions} $launches {
            lassign $launch clock edge
            set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
            puts $out "      timing () \{"
            puts $out "        related_pin : \"$source\";"
            puts $out "        timing_type : [dict get {rise rising fall falling} $edge]_edge;"
            foreach transition [dict keys $transitions] {
                table $out cell_$transition clock_to_output $clock_slews $loads \
                    [grid_rows [dict get $arrivals $port] [list $clock $edge $transition $side]]
                set slew_rows {}
                for {set row 0} {$row < [llength $clock_slews]} {incr row} {
                    set values {}
                    for {set column 0} {$column < [llength $loads]} {incr column} {
                        lappend values [picoseconds [dict get $slews $port $row $column $transition $side]]
                    }
                    lappend slew_rows $values
                }
                table $out ${transition}_transition clock_to_output $clock_slews $loads $slew_rows
            }
            puts $out "      \}"
            incr written
        }
    }
    if {[dict exists $checks $port]} {
        set arcs {}
        dict for {key value} [dict get $checks $port 0 0] {
            dict set arcs [lrange $key 0 2] [lindex $key 3] 1
        }
        dict for {arc transitions} $arcs {
            lassign $arc clock edge check
            set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
            puts $out "      timing () \{"
            puts $out "        related_pin : \"$source\";"
            puts $out "        timing_type : ${check}_[dict get {rise rising fall falling} $edge];"
            foreach transition [dict keys $transitions] {
                table $out ${transition}_constraint port_check $clock_slews $data_slews \
                    [grid_rows [dict get $checks $port] [concat $arc $transition]]
            }
            puts $out "      \}"
            incr written
        }
    }
    return $written
}

proc pin_group {out port side} {
    global capacitance clock_ports clock_slews data_slews loads
    set name [get_full_name $port]
    puts $out "    pin ($name) \{"
    if {[sta::port_direction $port] eq "input"} {
        puts $out "      direction : input;"
        puts $out "      capacitance : [format %.4f [dict get $capacitance $name $side]];"
        if {$port in $clock_ports} {
            puts $out "      clock : true;"
            puts $out "      max_transition : [lindex $clock_slews end];"
        } else {
            puts $out "      max_transition : [lindex $data_slews end];"
        }
    } else {
        puts $out "      direction : output;"
        puts $out "      max_capacitance : [lindex $loads end];"
    }
    set written [port_timing $out $name $side]
    puts $out "    \}"
    return $written
}

# Bus ports as the netlist declares them, {name {bits}} in declaration order
set top_cell [[sta::top_instance] cell]
set buses {}
set singles {}
set supplies {}
set ports [$top_cell port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[sta::port_direction $port] in {power ground}} {
        lappend supplies [get_name $port] [sta::port_direction $port]
    } elseif {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} { lappend bits [$members next] }
        $members finish
        dict set buses [regsub {\[.*$} [$port bus_name] ""] $bits
    } else {
        lappend singles $port
    }
}
$ports finish

proc bit_index {port} {
    regexp {\[(\d+)\]$} [get_full_name $port] -> index
    return $index
}

set unmodelled {}
foreach side {min max} view {early late} {
    set library cqi_engine_${mode}_${corner}_$view
    set out [open $handoff/$library.lib w]
    puts $out "/* Generated by flow/timing_model.tcl from the final layout, [dict get $kit_corners $corner] corner, $mode constraints. */"
    puts $out "/* The $side arcs of each output and the setup and hold of each input, with the derates of */"
    puts $out "/* the constraints. Times are in ps and capacitances in fF. */"
    puts $out "library ($library) \{"
    puts $out [join $header "\n"]
    puts $out "  lu_table_template (clock_to_output) \{"
    puts $out "    variable_1 : input_net_transition;"
    puts $out "    variable_2 : total_output_net_capacitance;"
    puts $out "    index_1 ([axis $clock_slews]);"
    puts $out "    index_2 ([axis $loads]);"
    puts $out "  \}"
    puts $out "  lu_table_template (port_check) \{"
    puts $out "    variable_1 : related_pin_transition;"
    puts $out "    variable_2 : constrained_pin_transition;"
    puts $out "    index_1 ([axis $clock_slews]);"
    puts $out "    index_2 ([axis $data_slews]);"
    puts $out "  \}"
    dict for {bus bits} $buses {
        puts $out "  type (${bus}_type) \{"
        puts $out "    base_type : array;"
        puts $out "    data_type : bit;"
        puts $out "    bit_width : [llength $bits];"
        puts $out "    bit_from : [bit_index [lindex $bits 0]];"
        puts $out "    bit_to : [bit_index [lindex $bits end]];"
        puts $out "    downto : [expr {[bit_index [lindex $bits 0]] > [bit_index [lindex $bits end]] ? "true" : "false"}];"
        puts $out "  \}"
    }
    puts $out "  cell (cqi_engine) \{"
    puts $out "    area : [format %.3f $area];"
    puts $out "    dont_touch : true;"
    puts $out "    dont_use : true;"
    puts $out "    interface_timing : true;"
    foreach {name direction} $supplies {
        puts $out "    pg_pin ($name) \{"
        puts $out "      voltage_name : $name;"
        puts $out "      pg_type : primary_$direction;"
        puts $out "    \}"
    }
    foreach port $singles {
        if {![pin_group $out $port $side] && $port ni $clock_ports} {
            dict set unmodelled [get_full_name $port] 1
        }
    }
    dict for {bus bits} $buses {
        puts $out "    bus ($bus) \{"
        puts $out "      bus_type : ${bus}_type;"
        puts $out "      direction : [sta::port_direction [lindex $bits 0]];"
        foreach bit $bits {
            if {![pin_group $out $bit $side]} {
                dict set unmodelled [get_full_name $bit] 1
            }
        }
        puts $out "    \}"
    }
    puts $out "  \}"
    puts $out "\}"
    close $out
}

# ----------------------------------------------------------------------------
# Ports without an arc
# ----------------------------------------------------------------------------

# Each is listed with what the block's timing gives it, so none is dropped unseen
puts "timing_model: $mode $corner, [dict size $unmodelled] ports without an arc"
foreach name [dict keys $unmodelled] {
    set port [get_ports $name]
    if {$port in $constant_ports} {
        set reason "held at [sta::pin_case_logic_value [sta::get_port_pin $port]] by case analysis"
    } elseif {[dict exists $bounded $name]} {
        set reason "bounded by set_max_delay only, to [join [dict keys [dict get $bounded $name]] {, }]"
    } else {
        set reason "no clocked path in the block's timing"
    }
    puts [format "NO ARC  %-16s %s" $name $reason]
}
dict for {name clocks} $bounded {
    if {![dict exists $unmodelled $name]} {
        puts [format "BOUNDED %-16s paths to %s under set_max_delay are not modelled" $name [join [dict keys $clocks] {, }]]
    }
}
