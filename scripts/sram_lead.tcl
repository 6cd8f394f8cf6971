# ----------------------------------------------------------------------------
# sram_lead.tcl
# Each SRAM macro's clock lead over the registers that drive it, on routed and extracted views
# ----------------------------------------------------------------------------

# Run by openroad from the project root, one corner a session (several corners loaded mix the
# clock latencies). LEAD_CORNER is SS, TT or FF, LEAD_DB the final database and LEAD_SPEF that
# corner's parasitics. Prints, for each macro: the mean clock arrival of its driving registers, the
# macro's own clock arrival, the lead (the first less the second), the worst setup and hold slack at
# its input pins, and the buffers and delay cells strung in front of those pins.

source flow/setup.tcl

set corner $::env(LEAD_CORNER)
read_views
read_corners [list lead $corner]
read_db $::env(LEAD_DB)
read_spef $::env(LEAD_SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/clock_taps.tcl
sta::find_timing_cmd 0

set block [ord::get_db_block]

# Single-input buffers and delay cells strung in front of one input pin
proc buffers_in_front {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

set missing 0
puts [format "%-28s %8s %8s %8s %10s %10s %8s" macro registers macro lead "setup" "hold" buffers]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [driving_registers $inst] pins registers
    set times {}
    foreach pin $registers {
        set time [arrival $pin lead]
        if {$time eq ""} { incr missing; continue }
        lappend times $time
    }
    set own [arrival [sta::find_pin [$inst getName]/clk] lead]
    if {![llength $times] || $own eq ""} {
        puts "[$inst getName]: no clock arrival"
        incr missing
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        # get_property gives slack in the session's time unit
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    if {$setup >= 1e9 || $hold >= 1e9} {
        puts "[$inst getName]: input pins without a timing check"
        incr missing
        continue
    }
    set buffers 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        incr buffers [buffers_in_front $iterm]
    }
    puts [format "%-28s %8.1f %8.1f %8.1f %10.1f %10.1f %8d" [string map {u_ch_buffer. "" u_fstore. "" u_mistore. "" .u_macro ""} [$inst getName]] \
        $mean $own [expr {$mean - $own}] $setup $hold $buffers]
}
puts "corner $corner; times in ps; macros or registers without a clock arrival or check: $missing"
if {$missing} { exit 1 }
