# Reserved channels for the core clock trunk

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_6_scan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_width [um [$core dx]]
set middle [expr {($core_y0 + $core_y1) / 2.0}]

# Bound the east channels by the macros: the middle row of tap memories and the
# accumulator rows above and below it. The macros' west edge closes the bus column.
set band_x0 1e9
set middle_y0 1e9
set middle_y1 -1e9
set north_y0 1e9
set south_y1 -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band_x0 [expr {min($band_x0, [um [$box xMin]])}]
    if {[um [$box yMin]] > $middle} {
        set north_y0 [expr {min($north_y0, [um [$box yMin]])}]
    } elseif {[um [$box yMax]] < $middle} {
        set south_y1 [expr {max($south_y1, [um [$box yMax]])}]
    } else {
        set middle_y0 [expr {min($middle_y0, [um [$box yMin]])}]
        set middle_y1 [expr {max($middle_y1, [um [$box yMax]])}]
    }
}

# Keep a strip of four rows free at the mid-height of each channel, from the west limit
# of the middle third to the macros, where the trunk's repeaters cross the bus column.
set row_height 2.72
set strip_height [expr {4 * $row_height}]
set bus_x0 [expr {$core_x0 + $core_width / 3.0}]
foreach name {upper lower} low [list $middle_y1 $south_y1] high [list $north_y0 $middle_y0] {
    set centre [expr {($low + $high) / 2.0}]
    set y0 [expr {$core_y0 + $row_height * round(($centre - $strip_height / 2.0 - $core_y0) / $row_height)}]
    create_blockage -region [list $bus_x0 $y0 $band_x0 [expr {$y0 + $strip_height}]]
    puts [format "trunk: %s channel %.2f to %.2f um, strip x %.2f to %.2f, y %.2f to %.2f" \
        $name $low $high $bus_x0 $band_x0 $y0 [expr {$y0 + $strip_height}]]
}

save_stage $::env(BUILD)/db/2_7_trunk.odb
