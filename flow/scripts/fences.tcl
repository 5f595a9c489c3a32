# Lane fences

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_7_trunk.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set row_height 2.72
# Fill a fence to 30% only, because its taps and the placer's target density of 0.5 must
# leave the members room to spread.
set density 0.3

foreach lane {0 1} {
    # Find the lane unit as the hierarchy that the lane's data pins feed.
    set units {}
    foreach bterm [$block getBTerms] {
        if {![string match "lane${lane}_data*" [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            dict incr units [lindex [split [[$iterm getInst] getName] /] 0]
        }
    }
    if {[dict size $units] != 1} {
        error "lane $lane data pins feed [dict keys $units], expected one unit"
    }
    set unit [lindex [dict keys $units] 0]

    # gather its cells and their area
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match "$unit/*" [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }

    # Size the fence for that density, 88 rows tall and centred on the lane's pins.
    set pin_y {}
    foreach bterm [$block getBTerms] {
        if {[string match "lane${lane}_*" [$bterm getName]]} {
            lappend pin_y [um [[$bterm getBBox] yCenter]]
        }
    }
    set centre [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]
    set height [expr {$row_height * 88}]
    set width [expr {0.46 * ceil($area / $density / $height / 0.46)}]
    set y0 [expr {[um [$core yMin]] + $row_height * round(($centre - $height / 2.0 - [um [$core yMin]]) / $row_height)}]

    if {!$::env(LANE_FENCES)} {
        puts "fences: skipped for $unit, LANE_FENCES is 0"
        continue
    }
    set region [odb::dbRegion_create $block lane${lane}_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $core_x0] [dbu $y0] [dbu [expr {$core_x0 + $width}]] [dbu [expr {$y0 + $height}]]
    set group [odb::dbGroup_create $region lane${lane}_fence]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "fences: %s, %d cells, %.0f um2, fence %.2f x %.2f um at y %.2f" \
        $unit [llength $members] $area $width $height $y0]
}

save_stage $::env(BUILD)/db/2_8_fences.odb
