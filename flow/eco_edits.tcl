# ----------------------------------------------------------------------------
# eco_edits.tcl
# Listed buffer and resize edits on a routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_route.tcl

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

set signatures [wire_signatures $block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Fill goes for the ECO and comes back after routing, with the masters that the database held
set fill_masters [fill_masters $block]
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

legalize_changed $block $changed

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

foreach name [dict keys $rerouted] {
    destroy_wire [$block findNet $name]
}
puts "nets rerouted by the edits: [dict size $rerouted]"

global_route -end_incremental

set changed_insts {}
foreach name [dict keys $changed] {
    lappend changed_insts [$block findInst $name]
}
prune_guides $block $rerouted $changed_insts

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set markers [route_changed_nets $block rerouted $output_dir]

set antenna_violations [check_antennas -report_file $output_dir/antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"

# ----------------------------------------------------------------------------
# Fill and wire check
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

check_kept_wires $block $signatures $rerouted $output_dir

write_db $output_dir/eco_edits.odb

# ----------------------------------------------------------------------------
# Timing after the edits
# ----------------------------------------------------------------------------

report_timing "after the edits" $output_dir/after.spef

if {$markers > 0 || $antenna_violations > 0} {
    error "$markers routing violations and $antenna_violations antenna violations after the ECO"
}
