# ----------------------------------------------------------------------------
# cqi_engine.sdc
# Clocks, ports and crossings of both modes
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name ctl_clk -period $ctl_clk_period [get_ports ctl_clk]
set_clock_uncertainty -setup 100 [get_clocks ctl_clk]
set_clock_uncertainty -hold  8   [get_clocks ctl_clk]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its arcs carry a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Channel stream (clk)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set ch_inputs [get_ports {ch_tdata[*] ch_tuser[*] ch_tlast ch_tvalid}]
set_input_delay  {*}$outside -max 355 $ch_inputs
set_input_delay  {*}$outside -min 0   $ch_inputs
set_output_delay {*}$outside -max 355 [get_ports ch_tready]
set_output_delay {*}$outside -min 0   [get_ports ch_tready]

# ----------------------------------------------------------------------------
# Report stream (clk)
# ----------------------------------------------------------------------------

set rpt_outputs [get_ports {rpt_data[*] rpt_last rpt_valid}]
set_input_delay  {*}$outside -max 445 [get_ports rpt_ready]
set_input_delay  {*}$outside -min 0   [get_ports rpt_ready]
set_output_delay {*}$outside -max 445 $rpt_outputs
set_output_delay {*}$outside -min 0   $rpt_outputs

# ----------------------------------------------------------------------------
# Register port (ctl_clk)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival ctl_clk]
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$outside -max 1800 $reg_inputs
set_input_delay  {*}$outside -min 0    $reg_inputs
set_output_delay {*}$outside -max 1800 $reg_outputs
set_output_delay {*}$outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters only its reset_sync, so its wire is bounded to one compute
# period and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ctl_rst_n is asynchronous and enters only its reset_sync, so its wire is bounded to one control
# period and has no hold check
set_max_delay $ctl_clk_period -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ctl_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or in a capture register
# enabled from one, so its data path is bounded to one mission compute period (889 ps, in both modes)
# and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

# Status, toggles and the reset copy from the compute domain end in two-flop synchronizers on ctl_clk,
# or in registers loaded after one, so these paths are bounded to 889 ps and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
