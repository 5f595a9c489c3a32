# Clock trees

source $::env(FLOW_DIR)/scripts/open.tcl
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

# Take every sink off the core clock root and sort it into its zone by position: the front
# end north and south of the middle, and the east band's upper and lower channels.
set root_net [mux_output u_core_clock_mux]
set zones {north south upper lower}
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
lset tap(upper) 1 $upper_y
lset tap(lower) 1 $lower_y

# Put the root on the centre line just west of the bus column.
set root_x [expr {$bus_x0 - 20.0}]
set root_y $middle
foreach zone $zones {
    lassign $tap($zone) x y
    set length($zone) [expr {abs($y - $root_y) + abs($x - $root_x)}]
}

# Move the test clock mux to the core_clk pin, so that the port drives a short wire and the
# mux sees a sharp edge. At the root, 830 um from the pin, the port and mux took 1.07 ns at
# the slow corner.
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

# Build the trunk from inverters, which take half the delay of a clock buffer of the same
# drive: one at the pin, the root, a branch driver beside the root for each zone, and the
# zone's tap. Four inversions keep the clock's sense.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set drive_net [add_buffer $trunk_master core_clock_drive $root_net [expr {$core_x0 + 14.0}] $pin_y]
set trunk_net [add_buffer $trunk_master core_clock_root $drive_net $root_x $root_y]
set trunk_nets [list $drive_net $trunk_net]
set tap_nets {}
set offset 0
foreach zone $zones {
    lassign $tap($zone) tap_x tap_y
    set step [expr {$tap_y > $root_y ? 6.0 : -6.0}]
    set branch_y [expr {$root_y + $step * (1 + $offset % 2)}]
    set branch_net [add_buffer $trunk_master core_clock_${zone}_branch $trunk_net $root_x $branch_y]
    lappend trunk_nets $branch_net
    set net [add_buffer $trunk_master core_clock_${zone}_tap $branch_net $tap_x $tap_y]
    foreach sink $sinks($zone) {
        [lindex $sink 2] connect $net
    }
    lappend tap_nets $net
    incr offset
    puts [format "cts: zone %-5s %5d sinks, tap at (%.0f, %.0f), branch %.0f um" \
        $zone [llength $sinks($zone)] $tap_x $tap_y $length($zone)]
}

# Route the trunk at double width and spacing.
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalise the trunk before the zone trees are built, so that they start from the final taps.
detailed_placement
global_connect

# Make each clock gate the leaf driver of its registers. Every gate with more than eight
# loads is sized up, because a small gate with 16 registers gave 1.28 ns of slew at the slow
# corner. The tree builder buffers a gated net only where its registers spread wider than
# a leaf cluster, which it would otherwise do below every gate.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set local_nets {}
set resized 0
set wide 0
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 8 && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} {
        $inst swapMaster $gate_master
        incr resized
    }
    set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 150.0} {
        incr wide
    } else {
        lappend local_nets [$net getName]
    }
}
puts "cts: [expr {[llength $local_nets] + $wide}] clock gates as leaf drivers, $resized sized up, $wide with wide loads"

# Build the zone trees from the taps, and local trees for the lanes and the transmit stages
# from their clock muxes, with every inverted net below them.
set tree_nets {}
foreach net $tap_nets {
    lappend tree_nets {*}[clock_nets $net]
}
foreach mux {u_lane0_clock_mux u_lane1_clock_mux u_tx_clock_mux} {
    lappend tree_nets {*}[clock_nets [mux_output $mux]]
}
set tree_nets [lsort -unique [lmap net $tree_nets {$net getName}]]
set tree_nets [lmap name $tree_nets {expr {$name in $local_nets ? [continue] : $name}}]
puts "cts: [llength $tree_nets] clock nets for the tree builder"
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable \
    -sink_clustering_size 30 -sink_clustering_max_diameter 100

puts "cts: trees built after [elapsed $start]"

# Legalise, then re-read the constraints with the tree in place, so that the port budgets
# count from the mean clock arrival.
detailed_placement
global_connect
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -clock core_clk

# Balance the core clock's leaf groups to a common insertion. The tree builder balances
# neither the gated groups against the free ones nor one zone against another.
source $::env(FLOW_DIR)/scripts/balance.tcl
balance_clock core_clk 0.95 0.15 6
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clock core_clk
puts "cts: core clock balanced after [elapsed $start]"

# Repair slew and capacitance on the new buffers, then setup and hold.
repair_design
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
