# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

set clk_period     889
set ctl_clk_period 4000

# Mission mode holds the scan enable at 0
set_case_analysis 0 [get_ports scan_en]
# Mission mode holds test_mode at 0
set_case_analysis 0 [get_ports test_mode]

source constraints/cqi_engine.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports carry no data in mission mode. They are timed at half the compute period each way,
# which the short chain ends meet, so they need no exception.
# Chain 15 runs on ctl_clk and chains 0 to 14 on clk (flow/scan_stitch.tcl), so each port pair is
# timed against the clock of its own chain.
set scan_chain_clocks {}
for {set index 0} {$index < 16} {incr index} {
    dict set scan_chain_clocks $index [expr {$index == 15 ? "ctl_clk" : "clk"}]
}
dict for {index clock} $scan_chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 444 [get_ports [format {scan_in[%d]} $index]]
    set_input_delay  {*}$outside -min 0 [get_ports [format {scan_in[%d]} $index]]
    set_output_delay {*}$outside -max 444 [get_ports [format {scan_out[%d]} $index]]
    set_output_delay {*}$outside -min 0 [get_ports [format {scan_out[%d]} $index]]
}
