# ----------------------------------------------------------------------------
# synth.tcl
# ORFS synthesis with inferred clock gating
# ----------------------------------------------------------------------------

# Inferred gates
# Registers that share an enable are moved behind an ICGx1 before flop mapping. Each inferred
# gate's test enable is joined to scan_en, so chains shift through it.
proc infer_clock_gates {} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4

    set found [tee -q -s result.string select -list $::env(DESIGN_NAME)/t:ICGx1_ASAP7_75t_R]
    yosys cd $::env(DESIGN_NAME)
    set count 0
    foreach gate [split [string trim $found] "\n"] {
        set name [lindex [split $gate /] end]
        if {[string match {$auto$clockgate*} $name]} {
            connect -port $name SE scan_en
            incr count
        }
    }
    yosys cd ..
    puts "inferred clock gates: $count"
}

# The stock ORFS script runs with the gates inserted ahead of its flop mapping. It stops here if
# that step can no longer be found.
set stock_file [open $::env(SCRIPTS_DIR)/synth.tcl]
set stock [read $stock_file]
close $stock_file

set marker "# Technology mapping of flip-flops"
if {[llength [regexp -all -inline -indices $marker $stock]] != 1} {
    error "flop mapping step not found in $::env(SCRIPTS_DIR)/synth.tcl"
}
eval [string map [list $marker "infer_clock_gates\n$marker"] $stock]
