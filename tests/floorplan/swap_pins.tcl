# ----------------------------------------------------------------------------
# swap_pins.tcl
# Copy of a database with two pins swapped
# ----------------------------------------------------------------------------

# Run by openroad with SWAP_DB, SWAP_OUT and SWAP_PINS (two port names). The floorplan check must
# fail on the copy.

read_db $::env(SWAP_DB)
set block [ord::get_db_block]
lassign $::env(SWAP_PINS) first second

set boxes {}
foreach name [list $first $second] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set pin   [lindex [$bterm getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    lappend boxes [list $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

foreach index {0 1} {
    set pin [lindex $boxes $index 0]
    lassign [lindex $boxes [expr {1 - $index}]] -> layer x0 y0 x1 y1
    odb::dbBPin_destroy $pin
    set bterm [$block findBTerm [lindex [list $first $second] $index]]
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer $x0 $y0 $x1 $y1
    $moved setPlacementStatus FIRM
}
puts "swapped $first and $second"
write_db $::env(SWAP_OUT)
