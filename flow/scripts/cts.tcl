# Clock trees

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/clock_gates.tcl
open_stage $::env(BUILD)/db/3_1_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Follow a clock net through buffers, inverters and clock gates, and return every net below it
# that the tree builder must buffer: the net itself and each gated or inverted net.
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {__(clk)?(inv|buf)_} $master]} {
            set output [$inst getFirstOutput]
            set output [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        } else {
            continue
        }
        if {$output ne "NULL"} {
            lappend nets {*}[clock_nets $output]
        }
    }
    return $nets
}

proc mux_output {name} {
    set pin [get_pins $name/u_cell/X]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        error "clock mux $name drives nothing"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# An SRAM's clock pin lies on its edge, some 500 um from its centre, so a macro sink is
# placed at its pin.
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [centre $inst]
    }
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# latest arrival of the clock's rising edge at a pin, for each corner
proc rise_arrivals {name clock} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals {}
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\d+ (\\S+) .* $clock \\^ \\(clock prop\\)" [$path tag] -> corner]} {
                set arrival [expr {[$path arrival] * 1e9}]
                if {![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner]} {
                    dict set arrivals $corner $arrival
                }
            }
        }
        $paths finish
    }
    return $arrivals
}

# Register and macro clock pins below a net, through buffers, inverters and clock gates,
# grouped by the net that drives them. Each group holds its latest latency at the slow
# corner, its earliest, and its members as {x y pin}.
proc sink_groups {net clock} {
    global register_pins
    if {![info exists register_pins]} {
        foreach pin [all_registers -clock_pins] {
            set register_pins([sta::sta_to_db_pin $pin]) $pin
        }
    }
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set groups {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(inv|buf)_|__s?dlclkp_} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            if {![info exists register_pins($iterm)]} continue
            set pin $register_pins($iterm)
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            set latency [expr {$rise <= $fall ? $rise : $rise - $half}]
            set name [$net getName]
            if {![dict exists $groups $name]} {
                dict set groups $name [list $latency $latency {}]
            }
            lassign [dict get $groups $name] late early members
            lappend members [list {*}[pin_centre $iterm] $pin]
            dict set groups $name [list [expr {max($late, $latency)}] [expr {min($early, $latency)}] $members]
        }
    }
    return $groups
}

proc add_buffer {master name input x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst getFirstOutput] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# floorplan figures, found as the trunk channels were
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_width [um [$core dx]]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set bus_x0 [expr {$core_x0 + $core_width / 3.0}]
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
set upper_y [expr {($middle_y1 + $north_y0) / 2.0}]
set lower_y [expr {($south_y1 + $middle_y0) / 2.0}]
set bus_middle [expr {($bus_x0 + $band_x0) / 2.0}]

# Clone the core clock's gates by position, so that each copy drives one local group of
# registers. A sdlclkp_4 reaches 150 ps of slew at tt with about 43 to 47 fF. On release
# 1.3's route the worst copy of the gain table's gates carried 1.46 times its estimated wire
# (0.215 fF/um, the clock wire estimate) and four of its registers read 157.2 ps at tt, so
# a core group may carry 30 fF by the estimate, which that ratio brings to about 43 fF.
set root_net [mux_output u_core_clock_mux]
set core_gate_load 0.030
clone_clock_gates $root_net sky130_fd_sc_hd__sdlclkp_4 $core_gate_load 31 0.215e-3

# The lane and transmit gates keep 40 fF, with which their registers met the limit.
set gate_load 0.040

# Clone the transmit and lane gates the same way. Uncloned, a gate drove 32 transmit or 24
# capture flops at up to 369 ps of clock slew at tt on the closure route.
foreach mux {u_tx_clock_mux u_lane0_clock_mux u_lane1_clock_mux} {
    clone_clock_gates [mux_output $mux] sky130_fd_sc_hd__sdlclkp_4 $gate_load 31 0.215e-3 1
}

# Take every sink off the core clock root and sort it into its zone by position: the front
# end north and south of the middle, and the west and east halves of the east band's upper
# and lower channels. Whole channels as zones gave trees 0.65 ns slower than the front end's.
set zones {north south upper lower upper_east lower_east}
set east_split [expr {($band_x0 + [um [$core xMax]]) / 2.0}]
foreach zone $zones {
    set sinks($zone) {}
}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    if {$x < $bus_middle} {
        set zone [expr {$y >= $middle ? "north" : "south"}]
    } else {
        set zone [expr {$y >= $middle ? "upper" : "lower"}]
        if {$x >= $east_split} {
            set zone ${zone}_east
        }
    }
    lappend sinks($zone) [list $x $y $iterm]
}

# Put each tap at the centre of its zone's sinks. The east taps sit on their channel's
# mid-line, where the reserved strip lets the trunk cross the bus column.
foreach zone $zones {
    if {![llength $sinks($zone)]} {
        error "core clock zone $zone has no sinks"
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks($zone) {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    set count [llength $sinks($zone)]
    set tap($zone) [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach zone {upper upper_east} {
    lset tap($zone) 1 $upper_y
}
foreach zone {lower lower_east} {
    lset tap($zone) 1 $lower_y
}

# Move the test clock mux to the core_clk pin, so that the port drives a short wire and the
# mux sees a sharp edge.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set mux [[sta::sta_to_db_pin [get_pins u_core_clock_mux/u_cell/X]] getInst]
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]
$mux setLocation [dbu [expr {$core_x0 + 2.0}]] [dbu $pin_y]
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

# Build the trunk from clkinv_16 stages: a driver beside the mux, a branch driver for each
# zone beside it, a repeater halfway along the branch and the zone's tap, four inversions on
# every branch. The branches part at the pin, so that no stage drives another zone's wire.
# The west branches run along the centre line and then up or down to the tap; the east ones
# run up or down at the pin and then east along their channel's mid-line.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]

# the point halfway along a branch's route to a tap: along the centre line and then up or
# down for the front end, up or down and then east for the east band
proc repeater_point {zone branch_x branch_y tap_x tap_y} {
    set rise [expr {abs($tap_y - $branch_y)}]
    set run [expr {abs($tap_x - $branch_x)}]
    set half [expr {($rise + $run) / 2.0}]
    set step_x [expr {$tap_x >= $branch_x ? 1.0 : -1.0}]
    set step_y [expr {$tap_y > $branch_y ? 1.0 : -1.0}]
    if {$zone in {north south}} {
        return [list [expr {$branch_x + $step_x * min($half, $run)}] \
            [expr {$branch_y + $step_y * max(0.0, $half - $run)}]]
    }
    return [list [expr {$branch_x + $step_x * max(0.0, $half - $rise)}] \
        [expr {$branch_y + $step_y * min($half, $rise)}]]
}
set drive_x [expr {$core_x0 + 14.0}]
set drive_net [add_buffer $trunk_master core_clock_drive $root_net $drive_x $pin_y]
set tap_nets {}
set offset -2.5
foreach zone $zones {
    lassign $tap($zone) tap_x tap_y
    set branch_x [expr {$drive_x + 16.0}]
    set branch_y [expr {$pin_y + 2 * 2.72 * $offset}]
    set branch_net [add_buffer $trunk_master core_clock_${zone}_branch $drive_net $branch_x $branch_y]
    set rise [expr {abs($tap_y - $branch_y)}]
    set run [expr {abs($tap_x - $branch_x)}]
    lassign [repeater_point $zone $branch_x $branch_y $tap_x $tap_y] repeater_x repeater_y
    set repeater_net [add_buffer $trunk_master core_clock_${zone}_repeater $branch_net $repeater_x $repeater_y]
    lappend tap_nets [add_buffer $trunk_master core_clock_${zone}_tap $repeater_net $tap_x $tap_y]
    puts [format "cts: zone %-5s %5d sinks, tap at (%.0f, %.0f), repeater at (%.0f, %.0f), branch %.0f um" \
        $zone [llength $sinks($zone)] $tap_x $tap_y $repeater_x $repeater_y [expr {$rise + $run}]]
    set offset [expr {$offset + 1.0}]
}

# Legalise the trunk before the zone trees are built, so that they start from the final taps.
detailed_placement
global_connect

# Report the trunk alone, before the taps take their sinks, with the core clock propagated.
# Unloaded, each tap reads a little early.
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
sta::worst_slack_cmd max
set mux_arrival [rise_arrivals u_core_clock_mux/u_cell/X core_clk]
puts [format "cts: trunk mux output %.3f ns slow, %.3f ns fast" [dict get $mux_arrival slow] [dict get $mux_arrival fast]]
foreach zone $zones {
    set arrival [rise_arrivals core_clock_${zone}_tap/Y core_clk]
    puts [format "cts: trunk zone %-5s tap %.3f ns slow, %.3f ns fast, %.3f ns after the mux at slow" \
        $zone [dict get $arrival slow] [dict get $arrival fast] \
        [expr {[dict get $arrival slow] - [dict get $mux_arrival slow]}]]
}

# Keep each synchroniser's two stages together, as one member of the leaf grouping, so that
# both hang on the same leaf net. A first stage is named meta and its second stage out or held.
# Stages placed far apart stay separate, because one leaf for both then drove 300 um of wire.
proc pair_synchronisers {members} {
    set by_name {}
    foreach member $members {
        dict set by_name [[[lindex $member 3 0] getInst] getName] $member
    }
    set pairs 0
    dict for {name member} $by_name {
        if {![regexp {^(.*)/meta(.*)$} $name -> prefix suffix]} continue
        foreach stage {out held} {
            set partner $prefix/$stage$suffix
            if {![dict exists $by_name $partner]} continue
            lassign $member x1 y1 cap1 pins1
            lassign [dict get $by_name $partner] x2 y2 cap2 pins2
            if {abs($x1 - $x2) + abs($y1 - $y2) > 40.0} continue
            dict set by_name $name [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
                [expr {$cap1 + $cap2}] [concat $pins1 $pins2]]
            dict unset by_name $partner
            incr pairs
            break
        }
    }
    return [list $pairs [dict values $by_name]]
}

proc add_driver {master_name name x y} {
    global block db
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
    $inst setPlacementStatus PLACED
    return $inst
}

# Build one zone's tree below its tap. Registers and SRAM clock pins are grouped by position
# under a clkbuf_4 each, within the same load as a gate copy, so that a free register sees
# about the delay of a gate (0.41 against 0.47 ns at 40 fF, slow corner). The gate copies and
# the lane inverters are leaves in their own right. Above the leaves, levels of clkinv_16
# each drive one group of the level below within the inner load, until the tap can drive
# what is left. The levels must come in pairs, since the tap's output has the clock's sense.
proc build_zone_tree {zone tap_net sinks} {
    global db leaf_master leaf_load inner_master inner_load first_load tap_load max_taps wire_capacitance zone_taps block
    set direct {}
    set buffered {}
    set macros {}
    foreach sink $sinks {
        lassign $sink x y iterm
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list {*}[pin_centre $iterm] [pin_capacitance $iterm] [list $iterm]]
        } elseif {[regexp {__s?dlclkp_|__(clk)?inv_} $master]} {
            lappend direct [list $x $y [pin_capacitance $iterm] [list $iterm]]
        } else {
            lappend buffered [list $x $y [pin_capacitance $iterm] [list $iterm]]
        }
    }
    lassign [pair_synchronisers $buffered] pairs buffered

    # leaf buffers
    set items $direct
    set index 0
    set leaf_groups [split_group $buffered $leaf_load 31 $wire_capacitance]
    foreach macro $macros {
        lappend leaf_groups [list $macro]
    }
    set leaf_pin [pin_capacitance_of $leaf_master A]
    foreach group $leaf_groups {
        lassign [group_centre $group] x y
        set inst [add_driver $leaf_master core_clock_${zone}_leaf$index $x $y]
        foreach member $group {
            foreach iterm [lindex $member 3] {
                $iterm disconnect
                $iterm connect [[$inst getFirstOutput] getNet]
            }
        }
        lappend items [list $x $y $leaf_pin [list [$inst findITerm A]]]
        incr index
    }

    # inverter levels
    set inner_pin [pin_capacitance_of $inner_master A]
    set level 0
    set counts {}
    while 1 {
        if {$level % 2 == 0} {
            set tap_groups [split_group $items $tap_load 1000 $wire_capacitance]
            if {[llength $tap_groups] <= $max_taps} break
        }
        incr level
        if {$level > 12} {
            error "zone $zone tree did not converge"
        }
        set next {}
        set index 0
        set groups [split_group $items [expr {$level == 1 ? $first_load : $inner_load}] 1000 $wire_capacitance]

        # Allow the tap's load where no two items fit the inner load, as near the top of a
        # wide zone, since the loop would otherwise add a level of single inverters forever.
        if {[llength $groups] == [llength $items]} {
            set groups [split_group $items $tap_load 1000 $wire_capacitance]
        }
        foreach group $groups {
            lassign [group_centre $group] x y
            set inst [add_driver $inner_master core_clock_${zone}_level${level}_$index $x $y]
            foreach member $group {
                foreach iterm [lindex $member 3] {
                    $iterm disconnect
                    $iterm connect [[$inst getFirstOutput] getNet]
                }
            }
            lappend next [list $x $y $inner_pin [list [$inst findITerm A]]]
            incr index
        }
        lappend counts [llength $next]
        set items $next
    }

    # Hang each top group on a tap of its own at the group's centre, all on the branch's last
    # net. Two more levels for one more group would cost about 0.45 ns at the slow corner.
    set tap [$block findInst core_clock_${zone}_tap]
    set branch_net [[$tap findITerm A] getNet]
    set zone_taps($zone) {}
    set index 0
    foreach group $tap_groups {
        lassign [group_centre $group] x y
        if {$index == 0} {
            set master [$tap getMaster]
            $tap setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
            set net $tap_net
        } else {
            set inst [add_driver $inner_master core_clock_${zone}_tap$index $x $y]
            [$inst findITerm A] connect $branch_net
            set tap $inst
            set net [[$inst getFirstOutput] getNet]
        }
        lappend zone_taps($zone) [$tap getName]
        foreach item $group {
            foreach iterm [lindex $item 3] {
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr index
    }
    puts [format "cts: zone %-5s tree: %d gate and inverter leaves, %d leaf buffers, %d synchroniser pairs kept, inverter levels %s, %d taps" \
        $zone [llength $direct] [llength $leaf_groups] $pairs $counts [llength $tap_groups]]
}

proc pin_capacitance_of {master_name pin_name} {
    set capacitance 0.0
    foreach lib_cell [get_lib_cells -quiet */$master_name] {
        foreach port [get_lib_pins -quiet -of_objects $lib_cell] {
            if {[get_name $port] eq $pin_name} {
                set capacitance [expr {max($capacitance, [get_property $port capacitance])}]
            }
        }
    }
    return $capacitance
}

# Size the lane inverters among the sinks, which clock the falling-edge pointer and phase
# flops, before they are counted as leaves.
foreach zone $zones {
    foreach sink $sinks($zone) {
        set inst [[lindex $sink 2] getInst]
        if {[regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
            $inst swapMaster [$db findMaster sky130_fd_sc_hd__clkinv_4]
        }
    }
}

# Build the zone trees. The leaf load is the gate copies' limit. An inner clkinv_16 drives up
# to 0.26 pF (0.19 ns of transition at tt, 0.30 ns of delay at the slow corner) and a tap
# up to 0.4 pF, on inner pins only, so that a front-end zone needs four levels and not six.
# The first level, whose leaves spread widest, takes 0.22 pF, since its nets reached 150 to
# 161 ps of clock slew at tt on the closure route with 0.26.
set leaf_master sky130_fd_sc_hd__clkbuf_4
set leaf_load 0.040
set inner_master sky130_fd_sc_hd__clkinv_16
set inner_load 0.260
set first_load 0.220
set tap_load 0.400
set max_taps 3
set wire_capacitance 0.215e-3
foreach zone $zones net $tap_nets {
    build_zone_tree $zone $net $sinks($zone)
}

# Move each zone's repeater halfway along its branch's route to the farthest of the zone's
# taps, now that the taps stand at their groups' centres. The trunk put it halfway to the
# zone's first tap position; on release 1.3's route the south repeater then stood 488 um
# from its branch and drove 796 um between pins to a tap, whose input slew reached 0.57 ns.
foreach zone $zones {
    lassign [centre [$block findInst core_clock_${zone}_branch]] branch_x branch_y
    set far -1.0
    foreach name $zone_taps($zone) {
        lassign [centre [$block findInst $name]] x y
        set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
        if {$distance > $far} {
            set far $distance
            set tap_x $x
            set tap_y $y
        }
    }
    lassign [repeater_point $zone $branch_x $branch_y $tap_x $tap_y] repeater_x repeater_y
    set repeater [$block findInst core_clock_${zone}_repeater]
    set master [$repeater getMaster]
    $repeater setLocation [dbu [expr {$repeater_x - [um [$master getWidth]] / 2.0}]] \
        [dbu [expr {$repeater_y - [um [$master getHeight]] / 2.0}]]
    puts [format "cts: zone %-10s repeater moved to (%.0f, %.0f), %.0f um from the branch to its farthest tap" \
        $zone $repeater_x $repeater_y $far]
}

# Keep the lane and transmit trees as they were: gates with more than eight loads are sized
# up, and a gated net whose registers span more than 150 um is given to the tree builder.
set local_trees {}
foreach mux {u_lane0_clock_mux u_lane1_clock_mux u_tx_clock_mux} {
    lappend local_trees {*}[clock_nets [mux_output $mux]]
}
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set local_nets {}
foreach net $local_trees {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set loads [lmap load [$gated getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] > 8 && [$inst getMaster] ne $gate_master} {
            $inst swapMaster $gate_master
        }
        set xs [lmap load $loads {lindex [centre [$load getInst]] 0}]
        set ys [lmap load $loads {lindex [centre [$load getInst]] 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= 150.0} {
            lappend local_nets [$gated getName]
        }
    }
}
set local_trees [lsort -unique [lmap net $local_trees {$net getName}]]
set local_trees [lmap name $local_trees {expr {$name in $local_nets ? [continue] : $name}}]

# Build the lane and transmit trees with the tree builder.
set tree_slew 225e-12
configure_cts_characterization -max_slew $tree_slew
clock_tree_synthesis -clk_nets [join $local_trees " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60
puts "cts: trees built after [elapsed $start]"

# Legalise, then re-read the constraints with the tree in place, so that the port budgets
# count from the mean clock arrival.
detailed_placement
global_connect
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Move each lane buffer gate up its lane's tree. The tree builder balances the gates' clock
# pins against the 48 capture flops, so the gated word registers switch a gate's delay
# (0.51 to 0.55 ns at the slow corner) after the capture flops, and the write side's skew was
# 0.525 ns against the 0.5 ns limit at this stage and 0.601 ns after routing. Each gate goes
# to the tree net, among those that a clock buffer drives, whose arrival plus the gate's own
# delay comes nearest the capture flops' median arrival (wire counted at 0.5 ps per um),
# which took the skew to 0.263 ns on the placement's estimate.
proc retap_lane_gates {lane} {
    global block
    set captures [lsort -real [lmap pin [get_pins u_lane${lane}/u_capture/rise_sample*/CLK] {
        get_property $pin arrival_max_rise}]]
    set target [lindex $captures [expr {[llength $captures] / 2}]]
    set nets {}
    set todo [list [mux_output u_lane${lane}_clock_mux]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend nets [list [$output getNet] [get_property [get_pins [$inst getName]/X] arrival_max_rise] [centre $inst]]
            lappend todo [$output getNet]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match u_lane${lane}/u_capture/* [$inst getName]] ||
            ![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
        set clk [$inst findITerm CLK]
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || [$clk getNet] eq "NULL"} continue
        set arrival_in [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set arrival_out ""
        foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
                set arrival_out [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
                break
            }
        }
        if {$arrival_out eq ""} continue
        set want [expr {$target - ($arrival_out - $arrival_in)}]
        lassign [centre $inst] x y
        set best ""
        set best_cost 1e9
        foreach candidate $nets {
            lassign $candidate net arrival at
            set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
            set cost [expr {abs($arrival + 0.0005 * $distance - $want)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best ne "" && $best ne [$clk getNet]} {
            $clk disconnect
            $clk connect $best
            incr moved
        }
    }
    return $moved
}
# Retap once more on the arrivals that the first pass leaves, since the moved gates load
# their new nets.
foreach pass {1 2} {
    foreach lane {0 1} {
        puts "cts: lane $lane, pass $pass, [retap_lane_gates $lane] buffer gates moved up the tree"
    }
    estimate_parasitics -placement
}

# Share each lane tree net that took more than eight loads among copies of its buffer, each
# at the centre of its own group. With the gates cloned, the upper nets took up to 19 gates
# and reached 223 ps of clock slew at tt on the placement, and a limit on the gates a net may
# take moved the gates onto later nets, which took the write-side skew to 0.62 ns.
proc split_tree_net {inst limit} {
    global block
    set net [[$inst getFirstOutput] getNet]
    set members {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        lappend members [list $x $y 0.0 $iterm]
    }
    if {[llength $members] <= $limit} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    set master [$inst getMaster]
    set index 0
    foreach group [split_group $members 1.0 $limit 0.0] {
        lassign [group_centre $group] x y
        if {$index > 0} {
            set copy [odb::dbInst_create $block $master "[$inst getName]_split$index"]
            [$copy findITerm A] connect $input
            set output [odb::dbNet_create $block "[$net getName]_split$index"]
            $output setSigType CLOCK
            [$copy getFirstOutput] connect $output
            foreach member $group {
                set iterm [lindex $member 3]
                $iterm disconnect
                $iterm connect $output
            }
            $copy setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] \
                [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
            $copy setPlacementStatus PLACED
        }
        incr index
    }
    return [expr {$index - 1}]
}
foreach mux {u_lane0_clock_mux u_lane1_clock_mux} {
    set copies 0
    foreach net [clock_nets [mux_output $mux]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
        incr copies [split_tree_net [$driver getInst] 8]
    }
    puts "cts: $mux tree, $copies buffer copies share its widest nets"
}
detailed_placement
estimate_parasitics -placement
estimate_parasitics -placement

# sink groups and latency span of a zone, over all its taps
proc zone_groups {zone} {
    global zone_taps block
    set groups {}
    foreach name $zone_taps($zone) {
        set groups [dict merge $groups [sink_groups [[[$block findInst $name] getFirstOutput] getNet] core_clk]]
    }
    return $groups
}

proc zone_span {zone} {
    set groups [dict values [zone_groups $zone]]
    return [list [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 1}]] \
        [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]]
}

# Delay each sink group that runs early, mostly the leaves of a lightly loaded branch and the
# SRAMs' own leaf buffers. A group more than 0.15 ns ahead of its zone's median group gets a
# clkbuf_8 at its centre, which then drives the group.
set levelled 0
foreach zone $zones {
    set groups [zone_groups $zone]
    set latencies [lsort -real [lmap group [dict values $groups] {lindex $group 0}]]
    set median [lindex $latencies [expr {[llength $latencies] / 2}]]
    dict for {name group} $groups {
        lassign $group late early members
        if {$median - $late < 0.15} continue
        lassign [group_centre $members] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [lmap member $members {lindex $member 2}] \
            -location [list $x $y] -buffer_name core_clock_level_$levelled -net_name core_clock_level_net_$levelled
        incr levelled
    }
    puts [format "cts: zone %-5s %d groups, median %.3f ns (slow)" $zone [llength $latencies] $median]
}
puts "cts: $levelled early groups delayed"
detailed_placement
estimate_parasitics -placement

# Even out the zones. A zone whose earliest sink lies more than 0.55 ns before the latest
# sink of any zone gets a clkbuf_8 beside each of its taps (0.30 to 0.33 ns at the slow
# corner with one tap as its load), as long as its own latest sink then stays within 50 ps
# of the overall latest. One buffer for two taps took 0.42 ns, as it drives both branches.
for {set round 1} {$round <= 2} {incr round} {
    set latest -1e9
    foreach zone $zones {
        set zone_span($zone) [zone_span $zone]
        set latest [expr {max($latest, [lindex $zone_span($zone) 1])}]
    }
    set count 0
    foreach zone $zones {
        lassign $zone_span($zone) early late
        puts [format "cts: round %d zone %-5s sinks %.3f to %.3f ns (slow)" $round $zone $early $late]
        if {$latest - $early < 0.55 || $late + 0.31 > $latest + 0.05} continue
        foreach name $zone_taps($zone) {
            lassign [centre [$block findInst $name]] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $name/A] \
                -location [list [expr {$x - 12.0}] $y] -buffer_name ${name}_delay$round \
                -net_name ${name}_delay${round}_net
        }
        incr count
    }
    if {!$count} break
    detailed_placement
    estimate_parasitics -placement
}
foreach zone $zones {
    lassign [zone_span $zone] early late
    puts [format "cts: zone %-5s sinks %.3f to %.3f ns (slow)" $zone $early $late]
}
report_clock_skew -setup
report_clock_latency -clock core_clk
puts "cts: core clock balanced after [elapsed $start]"

# Repair slew and capacitance on the new buffers with a margin of 10% under each limit,
# then setup and hold. The margin is kept through the global route's repair, so that the
# routed database starts under the limits and the post-route stages have nothing to
# resize: release 1.2's route ended with four pins at 1.025 ns at ss in the gain table,
# which the global route had passed with its margin. scan_en is freed from its case value
# for the repair, which passes over a constant net.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -max_passes 4
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
puts "cts: repair done after [elapsed $start]"

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area
save_stage $::env(BUILD)/db/4_cts.odb
