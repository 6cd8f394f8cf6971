# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by scan flops
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_views
read_db $build/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "net scan_en not found"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# DFFHQN and SDFH both drive QN only, so D and QN keep their nets and the logic is unchanged. odb
# swaps masters only between cells with the same pins, so each flop is rebuilt under its own name.
# Until the chains are stitched after placement, SI reads the flop's own QN.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }

    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "$name: pin $pin is not connected"
        }
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
    [$scan_flop findITerm SE] connect $scan_enable

    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# The new cells take their supplies from the grid's stored connection rules
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set plain 0
set scan  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { incr plain }
    if {[string match SDF* $master]} { incr scan }
}
puts "scan flops: $scan (swapped $swapped), plain flops left: $plain"
if {$plain > 0} {
    error "$plain flops have no scan twin"
}
if {$scan == 0} {
    error "no flop was swapped"
}

foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin {VDD VSS} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "scan flop [$inst getName] has no $pin"
        }
    }
}

# Every clock gate opens on scan_en, which synthesis wired
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne $scan_enable} {
        error "clock gate [$inst getName] test enable is not on scan_en"
    }
}

write_db $build/scan_swap.odb
