# Block outline, rows and tracks

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(SYNTH_DB)
set block [ord::get_db_block]

# sum the synthesised cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline fixed at RTL freeze, 46% starting utilisation and 1.3 times as wide as
# tall, so that a later netlist is placed in the same die rather than a die derived again.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set core_width [expr {$core_x1 - $margin_x}]
set core_height [expr {$core_y1 - $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# report the outline
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilisation %.3f" $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), aspect %.3f, die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}] \
    $die_width $die_height]

save_stage $::env(BUILD)/db/2_1_floorplan.odb
