# ECO on the routed database

# The edits are judged on the antenna stage's route extracted at each corner. Only the nets
# whose cells or pins change are routed again, and every other net keeps its drawn wires.

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_4_antenna.odb 1
source $::env(FLOW_DIR)/scripts/reroute.tcl
source $::env(FLOW_DIR)/scripts/clock_split.tcl
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]

read_spef -corner slow $::env(BUILD)/eco/antenna_slow.spef
read_spef -corner fast $::env(BUILD)/eco/antenna_fast.spef
puts "eco: parasitics read after [elapsed $start]"
report_tns
report_wns
report_worst_slack -min
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Each cell's master and place, and each net's pins, before an edit.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc snapshot {} {
    set ::before_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::before_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set ::before_nets [$net getName] [net_pins $net]
    }
}
proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::before_cells $name]} {
        return 0
    }
    lassign [dict get $::before_cells $name] master location
    return [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
}

# Legalise the new and resized cells with every other cell locked, then remove the wires of
# each net whose cells or pins changed and route those nets. Returns the number of nets.
proc place_and_route_changed {tag} {
    set block [ord::get_db_block]
    # A resized cell that the flow placed as FIRM (the clock muxes) is freed to move while it
    # is legalised, and made FIRM again after.
    set locked {}
    set firm {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {$status eq "FIRM" && ![unchanged $inst]} {
            $inst setPlacementStatus PLACED
            lappend firm $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    check_placement
    global_connect

    set touched {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        destroy_wire $net
    }
    puts "$tag: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] { }]"
    global_route -end_incremental
    route_changed $tag
    return [dict size $touched]
}

snapshot
global_route -start_incremental

# 1. Clock muxes. A lane clock mux (mux2_2) drives the tree's root buffer copies, which the
# tree builder spread over 230 um of the lane array's row; any clock mux whose output
# switches slower than 0.8 ns at ss is sized to mux2_8 (0.39 ns on lane 0's wire). A lane's
# mux is sized whenever the other lane's is, so that both lanes stay built alike.
proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $inst/X]]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}
set sized {}
foreach mux [lsort [lmap cell [get_cells u_*_clock_mux/u_cell] {get_full_name $cell}]] {
    set slew [output_slew $mux]
    puts [format "eco: %s (%s) output slew %.3f ns at ss" $mux \
        [get_full_name [get_lib_cells -of_objects [get_cells $mux]]] $slew]
    if {$slew > 0.8} {
        lappend sized $mux
    }
}
if {[lsearch -glob $sized u_lane*] >= 0} {
    lappend sized u_lane0_clock_mux/u_cell u_lane1_clock_mux/u_cell
}
foreach mux [lsort -unique $sized] {
    unset_dont_touch [get_cells $mux]
    replace_cell $mux sky130_fd_sc_hd__mux2_8
    puts [format "eco: %s sized to mux2_8, output slew %.3f ns" $mux [output_slew $mux]]
}

# 2. Long wires ahead of the clock muxes. The nets from each clock port through buffers to
# its mux are followed, and each such net with one load whose slew at ss is over 0.8 ns
# gets a clock buffer halfway between its driver and its load.
proc pin_point {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# A net's loads other than antenna diodes, which have no timing arc.
proc cell_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend loads $pin
    }
    return $loads
}
set repeaters 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set net [get_nets [[$bterm getNet] getName]]
        while {[llength $net] == 1} {
            set loads [cell_loads $net]
            set next {}
            if {[llength $loads] == 1} {
                set load [lindex $loads 0]
                set slew [get_property $load slew_max]
                set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
                if {[string is double -strict $slew] && $slew > 0.8} {
                    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
                    if {[llength $driver] != 1} {
                        error "eco: [get_full_name $net] ([format %.3f $slew] ns) has no driving cell"
                    }
                    lassign [pin_point $driver] x0 y0
                    lassign [pin_point $load] x1 y1
                    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_full_name $net] \
                        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                        -buffer_name clock_input_repeater_$repeaters -net_name clock_input_repeater_net_$repeaters
                    puts [format "eco: %s to %s at %.3f ns, repeater at (%.0f, %.0f)" [get_full_name $net] \
                        [get_full_name $load] $slew [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                    incr repeaters
                }
                if {[get_property $cell is_buffer]} {
                    set next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]]
                }
            }
            set net $next
        }
    }
}
puts "eco: $repeaters repeaters on clock input wires"

# 3. Tie cells far from their loads. A constant net whose slew at ss is over 0.8 ns (such as
# an SRAM's write mask tied high far from the macro's pins, with many diodes on its wire)
# gets a tie cell at each load pin instead; its
# diodes are removed, and the old tie cell too once it drives nothing.
proc worst_load_slew {loads} {
    set worst 0.0
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}
set new_ties 0
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
foreach tie [get_cells -quiet -hierarchical * -filter "ref_name==sky130_fd_sc_hd__conb_1"] {
    set inst [sta::sta_to_db_inst $tie]
    foreach output {HI LO} {
        set iterm [$inst findITerm $output]
        set dbnet [$iterm getNet]
        if {$dbnet eq "NULL"} continue
        set net [get_nets [$dbnet getName]]
        set loads [cell_loads $net]
        if {![llength $loads]} continue
        set slew [worst_load_slew $loads]
        if {$slew <= 0.8} continue
        set diodes 0
        foreach other [$dbnet getITerms] {
            set cell [$other getInst]
            if {[string match *__diode_* [[$cell getMaster] getName]]} {
                odb::dbInst_destroy $cell
                incr diodes
            }
        }
        $iterm disconnect
        foreach pin $loads {
            lassign [pin_point $pin] x y
            set load [sta::sta_to_db_pin $pin]
            set new [odb::dbInst_create $block $tie_master eco_tie_$new_ties]
            set tie_net [odb::dbNet_create $block eco_tie_net_$new_ties]
            $new setLocation [dbu $x] [dbu $y]
            $new setPlacementStatus PLACED
            $load disconnect
            $load connect $tie_net
            [$new findITerm $output] connect $tie_net
            incr new_ties
        }
        puts [format "eco: %s (%s) at %.3f ns: a tie cell at each of its %d loads, %d diodes removed" \
            [$dbnet getName] $output $slew [llength $loads] $diodes]
        odb::dbNet_destroy $dbnet
    }
    set used 0
    foreach output {HI LO} {
        if {[[$inst findITerm $output] getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
puts "eco: $new_ties tie cells placed by their loads"

# 4. The transmit clock's early register groups: a group more than 0.45 ns before the latest
# sink gets a clock buffer, which delays both stages' out_valid registers and the reset
# synchroniser together, so that the reset's removal check between them keeps its margin.
delay_early_clock_groups tx_clk 0.45 sky130_fd_sc_hd__clkbuf_1
set arrivals [lmap pin [all_registers -clock tx_clk -clock_pins] {get_property $pin arrival_max_rise}]
puts [format "eco: tx_clk sinks %.3f to %.3f ns at ss with the new nets unextracted" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# 5. The lane clocks' early register groups: the capture registers of a lane are spread over
# the lane array, and the write-side skew (limit 0.5 ns) is that of the leaves. A leaf group
# more than 0.25 ns before the lane's latest sink gets a clkbuf_4, whose slew stays within the
# clock slew limit where a clkbuf_1 broke it.
foreach lane {lane0_clk lane1_clk} {
    delay_early_clock_groups $lane 0.25 sky130_fd_sc_hd__clkbuf_4
    set arrivals [lmap pin [all_registers -clock $lane -clock_pins] {get_property $pin arrival_max_rise}]
    puts [format "eco: %s sinks %.3f to %.3f ns at ss with the new nets unextracted" $lane \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "eco: clock edits done after [elapsed $start]"

# 6. Lane data hold cells. Every capture flop of both lanes and both edges gets exactly one
# dlygate4sd3_1 of its own between its port buffer and its D pin, so that the 24 bits of an
# edge are delayed alike and meet hold with the same margin. The hold repairs before the ECO
# give such a cell to some flops only, and a hold cell between a pin and its port buffer
# delays both edges of that bit. Any other cell on a capture path is taken out and its loads
# joined to its input net. The lane data nets and hold cells are then kept from the repairs below.
set lane_hold_master sky130_fd_sc_hd__dlygate4sd3_1
proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) taken off [$output getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
proc net_driver {dbnet} {
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set removed_hold 0
set added_hold 0
set lane_hold_cells {}
set lane_data_nets {}
foreach pin [lsort -dictionary [lmap pin [get_pins -quiet {u_lane*/u_capture/*_sample*/D}] {get_full_name $pin}]] {
    set d_iterm [sta::sta_to_db_pin [get_pins $pin]]

    # cells between the port and the port buffer, and between the port buffer and the flop
    set ahead {}
    set after {}
    set port_buffer NULL
    set dbnet [$d_iterm getNet]
    while {[set driver [net_driver $dbnet]] ne "NULL"} {
        if {[string match input* [$driver getName]]} {
            set port_buffer $driver
        } elseif {![string match hold* [$driver getName]] && ![string match lane*_hold* [$driver getName]]} {
            error "eco: [$driver getName] ([[$driver getMaster] getName]) on the capture path of $pin"
        } elseif {$port_buffer eq "NULL"} {
            lappend after $driver
        } else {
            lappend ahead $driver
        }
        set dbnet [[$driver findITerm A] getNet]
    }
    if {$port_buffer eq "NULL" || [llength [$dbnet getBTerms]] != 1} {
        error "eco: no port and port buffer found ahead of $pin"
    }
    foreach inst $ahead {
        take_out $inst
        incr removed_hold
    }
    set port_net [[$port_buffer findITerm A] getNet]
    dict set lane_data_nets [$port_net getName] $port_net

    # keep a single hold cell of the right kind that drives this flop alone
    if {[llength $after] == 1} {
        set inst [lindex $after 0]
        if {[[$inst getMaster] getName] eq $lane_hold_master
            && [llength [[[$inst findITerm X] getNet] getITerms]] == 2} {
            lappend lane_hold_cells $inst
            continue
        }
    }
    foreach inst $after {
        take_out $inst
        incr removed_hold
    }

    # a new hold cell halfway between the port buffer and the flop
    set input [[$port_buffer findITerm X] getNet]
    lassign [pin_point [get_pins $pin]] x1 y1
    lassign [pin_point [get_pins [$port_buffer getName]/X]] x0 y0
    regexp {u_(lane[01])/u_capture/(rise|fall)_sample\[([0-9]+)\]} $pin -> lane edge bit
    set name ${lane}_${edge}_hold_$bit
    insert_buffer -buffer_cell $lane_hold_master -net [$input getName] -load_pins [get_pins $pin] \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -buffer_name $name -net_name ${name}_net
    set inst [net_driver [$d_iterm getNet]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_hold_master
        || [[[$inst findITerm A] getNet] getName] ne [$input getName]} {
        error "eco: hold cell $name not inserted ahead of $pin"
    }
    lappend lane_hold_cells $inst
    incr added_hold
}
if {[llength $lane_hold_cells] != 96} {
    error "eco: [llength $lane_hold_cells] lane capture flops with a hold cell, expected 96"
}

# keep the lane data paths as now built
foreach inst $lane_hold_cells {
    foreach mterm {A X} {
        set dbnet [[$inst findITerm $mterm] getNet]
        dict set lane_data_nets [$dbnet getName] $dbnet
    }
}
dict for {name dbnet} $lane_data_nets {
    $dbnet setDoNotTouch 1
}
foreach inst $lane_hold_cells {
    $inst setDoNotTouch 1
}
puts "eco: lane capture paths, $removed_hold hold cells taken out, $added_hold added, [dict size $lane_data_nets] lane data nets and [llength $lane_hold_cells] hold cells kept from the repairs"

# 7. Pins over a limit, judged on the same parasitics; scan_en is freed from its case value
# for the repair, which passes over a constant net.
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# 8. Setup, with 100 ps in hand for the new wires. Pin swaps are left out: a swapped net's
# extracted parasitics no longer fit its pins, so the repair judged it without its wire.
# Sizing alone has left lane 0's read pointer path at zero slack after the route, so the
# repair may also buffer. Only the endpoints within the margin are repaired.
set setup_before_repair [sta::worst_slack_cmd max]
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,buffer" -skip_gate_cloning \
    -skip_buffer_removal -max_passes 20
puts [format "eco: setup repaired, %.3f to %.3f ns, after %s" \
    [expr {$setup_before_repair * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}] [elapsed $start]]

# 9. Hold in functional mode, both corners.
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1
puts [format "eco: hold %.3f ns after its repair, after %s" [expr {[sta::worst_slack_cmd min] * 1e9}] [elapsed $start]]
dict for {name dbnet} $lane_data_nets {
    $dbnet setDoNotTouch 0
}
foreach inst $lane_hold_cells {
    $inst setDoNotTouch 0
}
if {[info exists ::env(ECO_DRY)]} {
    report_tns
    report_wns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
    exit
}

set changed [place_and_route_changed eco]
puts "eco: detailed route of $changed nets done after [elapsed $start]"

# Diodes for a routed net that now breaks the antenna rule, as in the antenna stage.
check_antennas -report_file $::env(BUILD)/reports/antenna_eco.rpt
set violations [ant::antenna_violation_count]
if {$violations} {
    snapshot
    global_route -start_incremental
    free_delay_lines
    repair_antennas -iterations 1 -ratio_margin 10 -diode_only
    keep_delay_lines
    place_and_route_changed eco_antenna
    check_antennas -report_file $::env(BUILD)/reports/antenna_eco.rpt
    set violations [ant::antenna_violation_count]
}
puts "eco: $violations nets over the antenna ratio after [elapsed $start]"
save_stage $::env(BUILD)/db/5_5_eco.odb

# Judge the result on a new extraction at ss, after the database is saved, since extraction
# rewrites the wires.
source $::env(FLOW_DIR)/scripts/rc.tcl
extract_corner slow $::env(BUILD)/eco/eco_slow.spef
read_spef -corner slow $::env(BUILD)/eco/eco_slow.spef
report_tns
report_wns
report_check_types -max_slew -max_capacitance -violators
foreach mux [lsort [lmap cell [get_cells u_*_clock_mux/u_cell] {get_full_name $cell}]] {
    puts [format "eco: %s output slew %.3f ns at ss, extracted" $mux [output_slew $mux]]
}
puts [format "eco: setup %.3f to %.3f ns at ss, extracted after the route, after %s" \
    [expr {$setup_before * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}] [elapsed $start]]
