# ----------------------------------------------------------------------------
# cqi_engine.toml
# Sign-off configuration of the CQI engine
# ----------------------------------------------------------------------------

include = "signoff/cqi_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/cqi_engine/orfs/results/asap7/cqi_engine/base/1_2_yosys.v"
odb   = "build/cqi_engine/final.odb"
gds   = "build/cqi_engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The functional ports keep their mission budgets in shift mode
[[timing.port]]
name      = "ch_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "rpt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports in mission mode, at half the compute period
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.444]

# The tester gets 6 ns of the 10 ns shift cycle each way
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 6.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after synthesis; the RTL keeps the scan ports with scan_out tied low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift mode clocks every reset_sync flop through its scan mux
[[crossing]]
scheme = "other"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizers are chain stages and their reset input is not sampled"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "each reset enters only its own two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync.stage2", "u_ctl_rst_sync.stage2"]
reason = "each domain's synchronized reset enters the other through sync_2ff in cdc_reset_rx"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_req", "u_pass.start_ack"]
reason = "four-phase level handshake of the start request, each level through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pass.u_*_tx.toggle", "u_regs.abort_toggle"]
reason = "event toggles (done, captured, errors, abort) through sync_2ff and an edge detector"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pass.pass_busy"]
reason = "the pass status level is read in ctl_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_num_tones", "u_regs.cfg_num_hyp", "u_regs.cfg_sb_size", "u_regs.cfg_sigma2", "u_regs.cfg_thresh", "u_regs.cfg_hyp"]
reason = "setup registers are held by the setup lock and captured in one clk cycle qualified by the synchronized start"

[[crossing]]
scheme = "qualified"
from   = ["u_pass.done_drop_count", "u_pass.pass_count"]
reason = "pass figures are held after a pass and loaded in ctl_clk qualified by the synchronized done toggle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The busy window of the full-rate workload, as the bench prints it
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
