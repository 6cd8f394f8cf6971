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
# design replaces with its real drivers. A run-time copy of the constraints leaves it out.
set model_sdc $build/model_constraints
file mkdir $model_sdc
foreach name {func cqi_engine} {
    set source [open constraints/$name.sdc]
    set text [read $source]
    close $source
    set text [regsub -all -line {^set_driving_cell .*$} $text ""]
    set text [string map [list constraints/cqi_engine.sdc $model_sdc/cqi_engine.sdc] $text]
    set copy [open $model_sdc/$name.sdc w]
    puts -nonewline $copy $text
    close $copy
}

set ::clock_tree_built 1
read_sdc $model_sdc/func.sdc
set_propagated_clock [all_clocks]

# The parent supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cqi_engine_$corner -cell_name cqi_engine $handoff/cqi_engine_$corner.lib
