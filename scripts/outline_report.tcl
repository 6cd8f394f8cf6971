# ----------------------------------------------------------------------------
# outline_report.tcl
# Outline, macros and supply straps of a database
# ----------------------------------------------------------------------------

# Run by openroad with OUTLINE_DB; prints the figures of integration notes sections 1 and 3.

read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Outline
set die  [$block getDieArea]
set core [$block getCoreArea]
puts "die  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]\
    area [format %.1f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]"
puts "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]\
    area [format %.1f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"

# Macros
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts "macro [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]]\
        [um [$box xMax]] [um [$box yMax]] [$inst getOrient]"
}

# Supply straps on the top routing layer of the grid
set strap_layer M7
if {[info exists ::env(OUTLINE_LAYER)]} { set strap_layer $::env(OUTLINE_LAYER) }
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no supply net $net_name" }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $strap_layer} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $straps] == 0} { error "no $strap_layer strap on $net_name" }
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x0 y0 x1 y1
        puts "strap $net_name $strap_layer centre [um [expr {($x0 + $x1) / 2}]]\
            width [um [expr {$x1 - $x0}]] y [um $y0] [um $y1]"
    }
}
