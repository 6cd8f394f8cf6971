# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set clk_period     10000
set ctl_clk_period 10000

# Shift mode holds the scan enable at 1
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode at 1
set_case_analysis 1 [get_ports test_mode]

source constraints/cqi_engine.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# A chain takes well under 1 ns from scan_in to its first flop and from its last flop to scan_out, so the
# tester is given 6 ns of the 10 ns shift cycle each way.
# Chain 15 runs on ctl_clk and chains 0 to 14 on clk (flow/scan_stitch.tcl), so each port pair is
# timed against the clock of its own chain.
set scan_chain_clocks {}
for {set index 0} {$index < 16} {incr index} {
    dict set scan_chain_clocks $index [expr {$index == 15 ? "ctl_clk" : "clk"}]
}
dict for {index clock} $scan_chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 6000 [get_ports [format {scan_in[%d]} $index]]
    set_input_delay  {*}$outside -min 0 [get_ports [format {scan_in[%d]} $index]]
    set_output_delay {*}$outside -max 6000 [get_ports [format {scan_out[%d]} $index]]
    set_output_delay {*}$outside -min 0 [get_ports [format {scan_out[%d]} $index]]
}
