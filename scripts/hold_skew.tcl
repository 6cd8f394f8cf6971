# ----------------------------------------------------------------------------
# hold_skew.tcl
# Hold endpoints under the repair margin, with skew
# ----------------------------------------------------------------------------

# Run by openroad from the project root on HS_DB (the repair stage's input), timed as that stage
# times it, at FF. Each endpoint whose worst hold slack is under HS_MARGIN ps is written to HS_OUT
# as: slack, clock skew (capture minus launch latency), end pin, end kind, unit.

source flow/setup.tcl

read_views
read_corners {slow SS fast FF}
read_db $::env(HS_DB)
set ::clock_tree_built 1
read_constraints_on_placement
sta::find_timing_cmd 0

set out [open $::env(HS_OUT) w]
set margin $::env(HS_MARGIN)
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max [expr {$margin * 1e-12}]] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[$end is_output_delay]} {
        set kind port
    } else {
        set kind [[$pin liberty_port] name]
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    puts $out [format "%.3f %.3f %s %s %s" [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end clk_skew]] \
                   $name $kind $unit]
}
close $out
