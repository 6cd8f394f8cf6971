# ----------------------------------------------------------------------------
# cqi_engine.common.toml
# Modes, budgets and exceptions of every cqi_engine layout
# ----------------------------------------------------------------------------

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

# test_mode is held at 1 in shift mode and 0 in func mode, as the mode table gives it, for the
# chip's test controller. The block's scan muxes and the clock gates' test enables take scan_en,
# so no cell reads test_mode.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "mode strap of the chip's test controller; scan muxes and clock-gate test enables use scan_en"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Registers are named as synthesis names their flops: each after the net bit that it drives, which
# for a register wired to a unit's output is the top level's name (u_rst_sync.rst is rst, and
# u_regs.abort_toggle is abort_toggle).

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "each reset enters only its own two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["rst", "ctl_rst"]
reason = "each domain's synchronized reset enters the other through sync_2ff in cdc_reset_rx"

[[crossing]]
scheme = "synchroniser"
from   = ["start_req", "start_ack"]
reason = "four-phase level handshake of the start request, each level through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["abort_toggle", "aborted_toggle", "captured_toggle", "done_toggle", "frame_err_toggle", "setup_err_toggle", "tag_err_toggle"]
reason = "event toggles (done, captured, errors, abort) through sync_2ff and an edge detector"

[[crossing]]
scheme = "synchroniser"
from   = ["pass_busy"]
reason = "the pass status level is read in ctl_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["cfg_num_tones", "cfg_num_hyp", "cfg_sb_size", "cfg_sigma2", "cfg_thresh", "cfg_hyp"]
reason = "setup registers are held by the setup lock and captured in one clk cycle qualified by the synchronized start"

[[crossing]]
scheme = "qualified"
from   = ["done_drop_count", "done_pass_count"]
reason = "pass figures are held after a pass and loaded in ctl_clk qualified by the synchronized done toggle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The busy window of the full-rate workload, as the bench prints it
# The feed points stand on the M7 straps at the assumed 20 um pitch of the chip's M8 straps
# (signoff/cqi_engine.sources.toml)
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
