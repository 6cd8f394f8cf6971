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
# tester is given 6 ns of the 10 ns shift cycle each way. Chains run on either clock, so both are named.
foreach clock {clk ctl_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 6000 -add_delay [get_ports {scan_in[*]}]
    set_input_delay  {*}$outside -min 0    -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max 6000 -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0    -add_delay [get_ports {scan_out[*]}]
}
