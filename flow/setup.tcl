# ----------------------------------------------------------------------------
# setup.tcl
# Libraries, corners and wire models for own stages
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set vt_tags  {L R SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_views {} {
    global platform vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_256x64.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The kit's releases of each library, as the platform lists them
set libraries {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SIMPLE 211120.lib.gz
    SEQ    220123.lib
}

# The fakeram Liberty is typical only, so the same view serves both corners
proc read_corners {corners} {
    global platform vt_tags libraries
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach vt $vt_tags {
            foreach {kind release} $libraries {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${release}
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    }
}

proc set_wire_models {} {
    global platform
    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# The flow times scan_en and test_mode free, so the shift paths from QN to SI also get hold repair.
# Sign-off's modes fix both by case analysis. Read on placement parasitics, the SDC's port budgets
# count from the register truly at the mean clock arrival (flow/eco.tcl).
proc read_constraints_on_placement {} {
    set_wire_models
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_propagated_clock [all_clocks]
}
