# ----------------------------------------------------------------------------
# cell_census.tcl
# Instance count of each master in a layout or netlist
# ----------------------------------------------------------------------------

# CENSUS_DESIGN names a database (.odb) or a gate-level netlist of CENSUS_TOP

source flow/setup.tcl

set design $::env(CENSUS_DESIGN)
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_views
    read_verilog $design
    link_design $::env(CENSUS_TOP)
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "CENSUS FAIL no block in $design"
    exit 1
}

# Counts by master
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts {
    puts "CENSUS $key $count"
}
puts "CENSUS END [llength [$block getInsts]]"
