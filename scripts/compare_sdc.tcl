# ----------------------------------------------------------------------------
# compare_sdc.tcl
# Port budgets and path group slacks under one SDC
# ----------------------------------------------------------------------------

# Run by openroad from the project root, one mode, corner and SDC a session, so that no second
# read_sdc adds to the first and the helper resolves its reference pins at this corner alone.
# COMPARE_SDC is "committed" for constraints/<mode>.sdc or the path of a written SDC.

source flow/setup.tcl

set mode   $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set sdc    $::env(COMPARE_SDC)

read_views
read_corners [list $corner $corner]
read_verilog $::env(COMPARE_NETLIST)
link_design cqi_engine

# The helper times the tree while the committed SDC is read, so the parasitics come first under
# both SDCs
read_spef $::env(COMPARE_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed SDC finds its reference pins on the built tree through the sign-off helper. A
# written SDC must stand alone, so it is read as given, and the helper must not appear after it.
if {$sdc eq "committed"} {
    # The hand-off shift constraints declare the clock gates' test enable don't-care before the
    # committed file is read, so that a chip times the gated registers and the port budgets refer
    # to the mean of every register that the mode clocks (flow/handoff_sdc.tcl). That is their one
    # intended difference from the committed file, and it is made here too.
    if {$mode eq "shift"} {
        set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] \
            -filter "lib_pin_name == SE"]
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach chosen [lsort [array names ::clock_arrival::chosen]] {
        puts "reference [string map {, " "} $chosen]"
    }
} else {
    read_sdc $sdc
    if {[namespace exists ::clock_arrival]} {
        puts "Error: $sdc loaded the sign-off helper"
        exit 1
    }
}

sta::find_timing_cmd 0

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Times in ps, or "-" where no path reaches the port
proc picoseconds {path field} {
    if {$path eq "NULL" || $path eq ""} { return "-" }
    return [format %.3f [sta::time_sta_ui [$path $field]]]
}

# The required time of the worst path to an output, which carries the output delay and the
# capture clock
proc required_time {port side} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "-" }
    return [format %.3f [sta::time_sta_ui [[lindex $ends 0] data_required_time]]]
}

foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin]} {
        puts "port $name clock - -"
        continue
    }
    set value [sta::pin_case_logic_value $pin]
    if {$value in {0 1}} {
        puts "port $name constant$value - -"
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set vertex [lindex [$pin vertices] 0]
        puts "port $name arrival [picoseconds [sta::vertex_worst_arrival_path $vertex max] arrival]\
            [picoseconds [sta::vertex_worst_arrival_path $vertex min] arrival]"
    } else {
        puts "port $name required [required_time $port max] [required_time $port min]"
    }
}

# ----------------------------------------------------------------------------
# Path group slacks
# ----------------------------------------------------------------------------

proc worst_slack {group side} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "-" }
    return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

foreach group [lsort [sta::path_group_names]] {
    puts "group [worst_slack $group max] [worst_slack $group min] $group"
}

puts "figures: mode $mode, corner $corner, sdc $sdc"
