# ----------------------------------------------------------------------------
# clock_insertion.tcl
# Clock insertion delay at registers and SRAMs
# ----------------------------------------------------------------------------

# Run by openroad from the project root, one corner a session, since several corners loaded mix
# the clock latencies. INSERTION_CORNER is SS, TT or FF, INSERTION_DB the final database and
# INSERTION_SPEF the sign-off parasitics of that corner.

source flow/setup.tcl

set corner     $::env(INSERTION_CORNER)
set database   $::env(INSERTION_DB)
set parasitics $::env(INSERTION_SPEF)
set constraints constraints/func.sdc

foreach file [list $database $parasitics $constraints] {
    if {![file readable $file]} {
        puts "clock insertion: cannot read $file"
        exit 1
    }
}

read_views
read_corners [list $corner $corner]
read_db $database
read_spef $parasitics

# A parasitics file of another database leaves loaded nets without wires, which would shorten the
# tree. Drivers with no load (the tree's dummy loads, test_mode) have no wires and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> names partial]} {
    puts "clock insertion: no annotation count in: $annotation"
    exit 1
}
if {$partial} {
    puts "clock insertion: $partial drivers partly without parasitics in $parasitics"
    exit 1
}
set unannotated 0
foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} continue
    set net_name [get_full_name $net]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -filter "direction == output" $net_name]]
    if {[llength $loads]} {
        puts "clock insertion: $name drives [llength $loads] pins without parasitics"
        incr unannotated
    }
}
if {$unannotated} {
    puts "clock insertion: $unannotated loaded drivers without parasitics in $parasitics"
    exit 1
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Registers as the port budgets count them: the active edge at each clock pin, midway between the
# early and late arrival, clock gates left out. The SRAMs are read apart, at their rising edge.
set sinks {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict lappend sinks [list $clock registers] [sta::time_sta_ui [dict get $corners $corner]]
    }
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $times]} {
        puts "clock insertion: [$inst getName] has no clock arrival"
        exit 1
    }
    dict for {clock corners} $times {
        dict lappend sinks [list $clock SRAMs] [sta::time_sta_ui [dict get $corners $corner]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set empty 0
puts [format "%-9s %-10s %6s %9s %9s %9s" clock sinks count min mean max]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set found 0
    foreach kind {registers SRAMs} {
        if {![dict exists $sinks [list $clock $kind]]} continue
        set times [dict get $sinks [list $clock $kind]]
        puts [format "%-9s %-10s %6d %9.1f %9.1f %9.1f" $clock $kind [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
        incr found
    }
    if {!$found} {
        puts [format "%-9s %-10s %6d" $clock none 0]
        incr empty
    }
}
puts "corner $corner; clock arrival in ps from the clock port; clocks without a sink: $empty"
if {$empty} { exit 1 }
