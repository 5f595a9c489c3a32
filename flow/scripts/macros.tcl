# SRAM placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Find the macros and the antenna that each serves, from the generate index in its name.
set accumulators {0 {} 1 {}}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {antenna\W*(\d)} [$inst getName] -> antenna]} {
        error "macro [$inst getName] names no antenna"
    }
    switch -glob [$master getName] {
        *_32x512_8 { dict lappend accumulators $antenna $inst }
        *_32x256_8 { dict set taps $antenna $inst }
        default { error "unexpected macro [$master getName]" }
    }
}
foreach antenna {0 1} {
    if {[llength [dict get $accumulators $antenna]] != 2 || ![dict exists $taps $antenna]} {
        error "antenna $antenna lacks its three macros"
    }
}

set gap 60.0
set accumulator_width 683.1
set accumulator_height 416.54
set tap_width 479.78
set tap_height 397.5

# The accumulator rows set the east band: two macros and one gap, flush with the east edge.
set band_x0 [expr {$core_x1 - 2 * $accumulator_width - $gap}]
set bus_width [expr {$band_x0 - ($core_x0 + ($core_x1 - $core_x0) / 3.0)}]
puts [format "macros: east band from x %.2f, bus column %.1f um wide" $band_x0 $bus_width]
if {$bus_width < 100.0} {
    error [format "bus column of %.1f um is too narrow for the 131 transmit pins" $bus_width]
}

# Accumulators: antenna 0 along the north edge and antenna 1 along the south edge, port 0
# (bottom edge in R0) facing the core. Sort by name so that bank 0 sits west.
foreach antenna {0 1} {
    set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $accumulators $antenna]]
    set y [expr {$antenna == 0 ? $core_y1 - $accumulator_height : $core_y0}]
    set orientation [expr {$antenna == 0 ? "R0" : "MX"}]
    foreach inst $banks x [list $band_x0 [expr {$core_x1 - $accumulator_width}]] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
    }
}

# Tap memories side by side in the middle row, west end of the band. Antenna 0's faces up to
# the upper channel and antenna 1's down. The row's top edge sits 0.8 um above a multiple of
# 6.9 um, where the macro's top pins met the routing grid on earlier blocks.
set middle_top [expr {($core_y0 + $core_y1 + $tap_height) / 2.0}]
set middle_top [expr {6.9 * floor(($middle_top - 0.8) / 6.9) + 0.8}]
set middle_y [expr {$middle_top - $tap_height}]
foreach antenna {0 1} orientation {MX R0} {
    set x [expr {$band_x0 + $antenna * ($tap_width + $gap)}]
    set inst [dict get $taps $antenna]
    place_macro -macro_name [$inst getName] -location [list $x $middle_y] -orientation $orientation -exact
    puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $middle_y $orientation]
}

# Keep cells out of a halo round each macro, and thin them in the channels between
# side-by-side macros, where the pins of both crowd the routing.
set halo 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set channels [list \
    [list [expr {$band_x0 + $accumulator_width}] [expr {$core_y1 - $accumulator_height}] [expr {$core_x1 - $accumulator_width}] $core_y1] \
    [list [expr {$band_x0 + $accumulator_width}] $core_y0 [expr {$core_x1 - $accumulator_width}] [expr {$core_y0 + $accumulator_height}]] \
    [list [expr {$band_x0 + $tap_width}] $middle_y [expr {$band_x0 + $tap_width + $gap}] $middle_top]]
foreach channel $channels {
    create_blockage -region $channel -soft
    puts "macros: soft blockage over channel $channel"
}

# lock the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

save_stage $::env(BUILD)/db/2_2_macros.odb
