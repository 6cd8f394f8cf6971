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
# which the short chain ends meet, so they need no exception. Chains run on either clock.
foreach clock {clk ctl_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 444 -add_delay [get_ports {scan_in[*]}]
    set_input_delay  {*}$outside -min 0   -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max 444 -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0   -add_delay [get_ports {scan_out[*]}]
}
