# ----------------------------------------------------------------------------
# layout_dump.tcl
# Outline, instances, pins and signal nets as text
# ----------------------------------------------------------------------------

# Run by scripts/layout_picture.py: LAYOUT_DB names the database and LAYOUT_DUMP the text file.
# Coordinates are in database units. Names are written as they stand, one line a record, and
# contain no spaces.

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "LAYOUT DUMP FAIL no block in $::env(LAYOUT_DB)"
    exit 1
}

set out [open $::env(LAYOUT_DUMP) w]

# Outline
set die [$block getDieArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    puts $out "inst [$inst getId] [$inst getName] [$master getName] [$master getType]\
        [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $out "pin [$bterm getName] [$bterm getIoType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal nets, by the instances on them
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
        lappend members [[$iterm getInst] getId]
    }
    puts $out "net [$net getName] [$net getSigType] [join $members]"
}

close $out
puts "LAYOUT DUMP END [llength [$block getInsts]] instances"
