# Lane capture placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_7_trunk.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set row_height 2.72
set site_width 0.46

# The capture flops, buffer entries and their clock gates are placed here in a bit-sliced
# array at the lane pins and made FIRM, because a region fence fails in the global placer.
# It counts every placement blockage of the die into each region's fixed area (GPL-0017).
# Leave two sites between cells for pin access, and start 4.6 um in from the core edge.
set gap [expr {2 * $site_width}]
set inset 4.6

# Return the fixed cells of each row between two heights, as x spans in microns.
proc row_obstacles {y0 y1} {
    global block
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[um [$box yMax]] <= $y0 + 0.01 || [um [$box yMin]] >= $y1 - 0.01} continue
        for {set y [um [$box yMin]]} {$y < [um [$box yMax]] - 0.01} {set y [expr {$y + 2.72}]} {
            dict lappend spans [format %.2f $y] [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
    return $spans
}

# Place a cell at the first free site at or east of x in the row at y, with the row's own
# orientation, and return the x where the next cell may start.
proc place_in_row {inst y x} {
    global block obstacles site_width core_x0 gap
    set width [um [[$inst getMaster] getWidth]]
    set key [format %.2f $y]
    set spans [expr {[dict exists $obstacles $key] ? [dict get $obstacles $key] : {}}]
    set x [expr {$core_x0 + $site_width * ceil(($x - $core_x0) / $site_width - 1e-6)}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high - 0.001 && $x + $width > $low + 0.001} {
                set x [expr {$core_x0 + $site_width * ceil(($high - $core_x0) / $site_width - 1e-6)}]
                set moved 1
            }
        }
    }
    set row [row_at $y]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    dict lappend obstacles $key [list $x [expr {$x + $width}]]
    return [expr {$x + $width + $gap}]
}

proc row_at {y} {
    global block
    foreach row [$block getRows] {
        if {abs([um [lindex [$row getOrigin] 1]] - $y) < 0.01 && [um [lindex [$row getOrigin] 0]] < $::core_x0 + 50.0} {
            return $row
        }
    }
    error "no row at y $y"
}

# the instance that drives a pin's net
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# Place a synchroniser's first stage and, beside it, the flop whose D pin it drives.
proc place_stages {first y x} {
    set x [place_in_row $first $y $x]
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            set x [place_in_row [$iterm getInst] $y $x]
        }
    }
    return $x
}

foreach lane {0 1} {
    # Find the capture flops as the flops whose D pin a lane data pin drives.
    set bits {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^lane${lane}_data\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
        set flops {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops [$iterm getInst]
            }
        }
        if {[llength $flops] != 2} {
            error "lane${lane}_data\[$bit\] drives [llength $flops] flops, expected a rising and a falling one"
        }
        lappend bits [list [um [[$bterm getBBox] yCenter]] $bit $flops]
    }
    if {[llength $bits] != 24} {
        error "lane $lane has [llength $bits] data pins, expected 24"
    }
    set bits [lsort -real -index 0 $bits]

    # Find the buffer entries as the flops whose D pin a capture flop drives, and their gates.
    set entries {}
    set gates {}
    foreach item $bits {
        lassign $item pin_y bit flops
        set words {}
        foreach flop $flops {
            foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ni $flops} {
                    set word [$iterm getInst]
                    lappend words $word
                    set gate [driver_of [$word findITerm CLK]]
                    if {$gate eq "" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
                        error "buffer entry [$word getName] has no clock gate"
                    }
                    dict set gates [$gate getName] $gate
                }
            }
        }
        if {[llength $words] != 16} {
            error "lane${lane}_data\[$bit\] capture flops drive [llength $words] entries, expected 16"
        }
        dict set entries $bit [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $words]
    }
    if {[dict size $gates] != 16} {
        error "lane $lane buffer entries have [dict size $gates] clock gates, expected 16"
    }

    # The lane clock's first cell, the test clock mux, goes in the middle row beside the clock pin.
    set clock_pin [$block findBTerm lane${lane}_clk]
    set clock_cell [lindex [[$clock_pin getNet] getITerms] 0]
    if {[llength [[$clock_pin getNet] getITerms]] != 1} {
        error "lane${lane}_clk drives more than one cell"
    }
    set clock_cell [$clock_cell getInst]

    # One row for each bit in the order of the pins, and the row of gates in the middle,
    # the whole centred on the pins.
    set pins_y [lmap item $bits {lindex $item 0}]
    set centre [expr {([lindex $pins_y 0] + [lindex $pins_y end]) / 2.0}]
    set rows 25
    set y0 [expr {$core_y0 + $row_height * round(($centre - $rows * $row_height / 2.0 - $core_y0) / $row_height)}]
    set obstacles [row_obstacles $y0 [expr {$y0 + ($rows + 1) * $row_height}]]

    # Place each bit's rising and falling capture flops nearest the pin, then its entries.
    set x_end 0.0
    for {set index 0} {$index < 24} {incr index} {
        lassign [lindex $bits $index] pin_y bit flops
        set row_index [expr {$index < 12 ? $index : $index + 1}]
        set y [expr {$y0 + $row_index * $row_height}]
        set x [expr {$core_x0 + $inset}]
        foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
            set x [place_in_row $flop $y $x]
        }
        foreach word [dict get $entries $bit] {
            set x [place_in_row $word $y $x]
        }
        set x_end [expr {max($x_end, $x)}]
    }

    # Put the clock mux at the west end of the middle row and each gate over its column.
    set y [expr {$y0 + 12 * $row_height}]
    set x [place_in_row $clock_cell $y [expr {$core_x0 + $inset}]]
    set gate_order {}
    foreach gate [dict values $gates] {
        set xs {}
        foreach word [concat {*}[dict values $entries]] {
            if {[driver_of [$word findITerm CLK]] eq $gate} {
                lappend xs [um [lindex [$word getLocation] 0]]
            }
        }
        lappend gate_order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $gate]
    }
    foreach item [lsort -real -index 0 $gate_order] {
        lassign $item column_x gate
        set x [place_in_row $gate $y [expr {max($x, $column_x)}]]
    }

    # Put the phase detector's toggle flop, its synchronisers' first stages and the delay
    # line in the row above the array. Placed by the global placer, the toggle's wire to the
    # core set the line's delay: lane 1's line met its 5.9 ns bound at ss by 0.030 ns on
    # release 1.2's route and missed it by 0.067 ns on release 1.3's. With 45 um from each
    # delay cell to the next, the clock tree stage read 0.40 and 0.37 ns to the ss bound and
    # 0.16 and 0.17 ns to the ff bound on the placement's estimate, the larger share where
    # the route adds.
    set y [expr {$y0 + $rows * $row_height}]
    set x [expr {$core_x0 + $inset}]
    set x [place_in_row [sta::sta_to_db_inst [get_cells u_lane${lane}/u_capture/toggle*]] $y $x]
    foreach name {u_rise_sync u_fall_sync} {
        set x [place_stages [sta::sta_to_db_inst [get_cells u_lane${lane}/u_phase/$name/meta*]] $y $x]
    }
    set stage_pitch 45.0
    foreach stage {0 1 2} {
        set cell [sta::sta_to_db_inst [get_cells u_lane${lane}/u_phase/u_delay/g_stage\[$stage\].u_cell]]
        set start $x
        set x [place_in_row $cell $y $x]
        if {$stage < 2} {
            set x [expr {max($x, $start + $stage_pitch)}]
        }
    }
    foreach name {u_delayed_rise u_delayed_fall} {
        set x [place_stages [sta::sta_to_db_inst [get_cells u_lane${lane}/u_phase/$name/meta*]] $y $x]
    }

    puts [format "lanes: lane %d, 48 capture flops, 384 entries, 16 gates, x %.2f to %.2f, y %.2f to %.2f, pins %.2f to %.2f" \
        $lane [expr {$core_x0 + $inset}] $x_end $y0 [expr {$y0 + $rows * $row_height}] [lindex $pins_y 0] [lindex $pins_y end]]
}

save_stage $::env(BUILD)/db/2_8_lanes.odb
