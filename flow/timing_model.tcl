# ----------------------------------------------------------------------------
# timing_model.tcl
# Liberty model of the block at one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl

# One corner a session: with both loaded, the fast model takes the slow clock-to-output
set corner $::env(MODEL_CORNER)
set corners [dict create slow SS fast FF]

read_views
read_corners [list $corner [dict get $corners $corner]]
read_db $build/final.odb

set handoff $::env(HANDOFF_DIR)
read_spef $handoff/cqi_engine.spef

# The model's arcs must not include the driving cell of the block's own SDC, which the parent
# design replaces with its real drivers. A run-time copy of the handed-off constraints leaves it out.
set source [open $handoff/cqi_engine_func.sdc]
set text [read $source]
close $source

set model_sdc $build/model_func.sdc
set copy [open $model_sdc w]
puts -nonewline $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
close $copy

read_sdc $model_sdc

# The parent supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cqi_engine_$corner -cell_name cqi_engine $handoff/cqi_engine_$corner.lib
