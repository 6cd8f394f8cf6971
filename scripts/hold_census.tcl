# ----------------------------------------------------------------------------
# hold_census.tcl
# Instance lists and hold-buffer endpoints of a database
# ----------------------------------------------------------------------------

# Run by openroad from the project root (scripts/hold_census.py).
#   HC_DB     the database
#   HC_STEP   "names": write each instance's name and master to HC_OUT
#             "classify": read the hold buffers named in HC_BUFFERS ("name stage" a line) and
#             write, for each, its master, area, leakage at TT, the pins its chain of hold
#             buffers ends on, and what drives the head of that chain
#   HC_OUT    the output file

source flow/setup.tcl

set step $::env(HC_STEP)
read_views
if {$step eq "classify"} {
    read_corners {slow SS typical TT fast FF}
}
read_db $::env(HC_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(HC_OUT) w]

if {$step eq "names"} {
    foreach inst [$block getInsts] {
        puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
    close $out
    exit 0
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

set buffers {}
set file [open $::env(HC_BUFFERS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] != 2} continue
    dict set buffers [lindex $line 0] [lindex $line 1]
}
close $file

proc is_hold_buffer {inst} {
    return [dict exists $::buffers [$inst getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The pins at the end of a hold buffer's chain: each load that is not itself a hold buffer, as
# INSTANCE/PIN MASTER, or "port NAME" for an output port
proc chain_ends {inst} {
    set ends {}
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} { return {unconnected} }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend ends {*}[chain_ends $load]
        } else {
            lappend ends "[$load getName]/[[$iterm getMTerm] getName] [[$load getMaster] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ends "port [$bterm getName]" }
    }
    return $ends
}

# What drives the head of the chain: "port NAME" for an input port, else the driver's master
proc chain_head {inst} {
    while 1 {
        set input [input_iterm $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} { return "unconnected" }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "undriven" }
        if {![is_hold_buffer $driver]} { return "cell [[$driver getMaster] getName]" }
        set inst $driver
    }
}

# The endpoint pins in a buffer's fanout, through combinational cells, as "PIN MASTER" or
# "port NAME"; used for a buffer that is on no endpoint's worst hold path
proc reached_endpoints {inst} {
    set found {}
    set seen {}
    set queue [list [[output_iterm $inst] getNet]]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set found "port [$bterm getName]" 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$load getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)} $master]} {
                dict set found "[$load getName]/[[$iterm getMTerm] getName] $master" 1
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return [dict keys $found]
}

# Leakage at TT from the power report, which gives each instance's leakage in its own column
set found {}
dict for {name stage} $buffers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend found $name }
}
set leakage {}
set report ""
if {[llength $found]} {
    set power_file $::env(HC_OUT).power
    sta::redirect_file_begin $power_file
    report_power -instances [get_cells $found] -corner typical -digits 6
    sta::redirect_file_end
    set file [open $power_file]
    set report [read $file]
    close $file
}

foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [dict exists $buffers [lindex $words 4]] && [string is double [lindex $words 2]]} {
        dict set leakage [lindex $words 4] [lindex $words 2]
    }
}

# The endpoints whose worst hold path runs through each buffer, timed as the repair stage times
# them, with one path enumeration for every endpoint
set ::clock_tree_built 1
read_constraints_on_placement
sta::find_timing_cmd 0

set served {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set end_pin [$end pin]
    if {[$end is_output_delay]} {
        set end_text "port [get_full_name $end_pin] -"
    } else {
        set end_text "pin [get_full_name $end_pin] [[[$end_pin instance] cell] name]"
    }
    set start ""
    set through {}
    foreach step [lreverse [[$end path] pins]] {
        if {$start eq "" && ![sta::is_clock $step]} { set start $step }
        if {$start eq "" || [$step is_top_level_port] || ![$step is_driver]} continue
        set owner [get_full_name [$step instance]]
        if {[dict exists $::buffers $owner]} { lappend through $owner }
    }
    set start_kind [expr {[$start is_top_level_port] ? "port" : "pin"}]
    foreach owner $through {
        dict lappend served $owner [format "%.3f %s %s %s" [sta::time_sta_ui [$end slack]] $start_kind \
                                        [get_full_name $start] $end_text]
    }
}

dict for {name stage} $buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $out "buffer $name $stage absent"
        continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $leakage $name]} {
        puts "Error: no leakage for $name in the power report"
        exit 1
    }
    puts $out [format "buffer %s %s %s %.6f %s" $name $stage [$master getName] $area [dict get $leakage $name]]
    puts $out "head [chain_head $inst]"
    if {[dict exists $served $name]} {
        foreach path [dict get $served $name] { puts $out "path $path" }
    } else {
        foreach reached [reached_endpoints $inst] { puts $out "reach $reached" }
    }
    foreach end [chain_ends $inst] {
        puts $out "end $end"
    }
}
close $out
