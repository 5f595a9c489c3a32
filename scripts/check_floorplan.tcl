# Floorplan and scan targets of the placed block
#
# BUILD=build/rxdfe openroad -no_init -exit scripts/check_floorplan.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rxdfe"}]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set misses 0

proc result {ok item detail} {
    global misses
    if {!$ok} {
        incr misses
    }
    puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Fail at once on a missing input, before anything is judged.
foreach path [list $build/db/2_1_floorplan.odb $build/place/rxdfe.odb $flow_dir/config.mk $flow_dir/flow.mk] {
    if {![file readable $path]} {
        puts "MISS input                              $path is missing"
        exit 1
    }
}

# Read a make variable's first value from the flow's settings.
proc setting {name} {
    global flow_dir
    foreach file {config.mk flow.mk} {
        set channel [open $flow_dir/$file r]
        set text [read $channel]
        close $channel
        if {[regexp -line "^(?:export +)?$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
            return $value
        }
    }
    puts "MISS setting                            $name is not set in the flow"
    exit 1
}

# flow settings: the outline fixed at RTL freeze
set die_width_target 2569.56
set die_height_target 1982.88
result [expr {[setting DIE_WIDTH] == $die_width_target}] "setting DIE_WIDTH" [setting DIE_WIDTH]
result [expr {[setting DIE_HEIGHT] == $die_height_target}] "setting DIE_HEIGHT" [setting DIE_HEIGHT]
result [expr {[setting MAX_ROUTING_LAYER] eq "met4"}] "setting MAX_ROUTING_LAYER" [setting MAX_ROUTING_LAYER]

# Starting utilisation of the current netlist in that outline: the synthesised cells and the
# macros over the core. The outline was sized for 46%, and a netlist that grows the area by
# more than 1% no longer fits the plan.
set utilisation_ceiling 0.4646
set aspect_target 1.3
set floorplan [[[odb::read_db [odb::dbDatabase_create] $build/db/2_1_floorplan.odb] getChip] getBlock]
set dbu [expr {double([[[$floorplan getDb] getTech] getDbUnitsPerMicron])}]
set die [$floorplan getDieArea]
result [expr {abs([$die dx] / $dbu - $die_width_target) < 0.005 && abs([$die dy] / $dbu - $die_height_target) < 0.005}] \
    "die at floorplan" [format "%.2f x %.2f um (outline %.2f x %.2f)" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_width_target $die_height_target]
set core [$floorplan getCoreArea]
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilisation [expr {$area / ([$core dx] / $dbu) / ([$core dy] / $dbu)}]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {$utilisation <= $utilisation_ceiling}] "starting utilisation" \
    [format "%.4f (%.0f um2, at most %.4f)" $utilisation $area $utilisation_ceiling]
result [expr {abs($aspect - $aspect_target) <= 0.005}] "core aspect" \
    [format "%.4f (%.2f x %.2f um, target %.1f, tolerance 0.005)" $aspect [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect_target]

# the placed design
read_db $build/place/rxdfe.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set same_outline [expr {[$core dx] == [[$floorplan getCoreArea] dx] && [$core dy] == [[$floorplan getCoreArea] dy]}]
result $same_outline "outline kept since floorplan" [format "core %.2f x %.2f um" $core_width [expr {$core_y1 - $core_y0}]]

# macros and their boxes
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 6}] "macros" "[llength $macros] placed"

# Port 0 faces the core: its pins lie on the macro's side towards the middle row, and the
# tap memories face up for antenna 0 and down for antenna 1.
foreach inst $macros {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm {addr0[0]}] getBBox]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set facing [expr {$pin_y < $centre_y ? "down" : "up"}]
    regexp {antenna\W*(\d)} [$inst getName] -> antenna
    if {[um [$box yMax]] >= $core_y1 - 0.01} {
        set wanted down
    } elseif {[um [$box yMin]] <= $core_y0 + 0.01} {
        set wanted up
    } else {
        set wanted [expr {$antenna == 0 ? "up" : "down"}]
    }
    result [expr {$facing eq $wanted}] "port 0 facing" "[$inst getName] [$inst getOrient] faces $facing, wanted $wanted"
}

# Keep-outs: a hard halo round each macro, soft blockages in the gaps between side-by-side
# macros, and the trunk strips in the bus column at the mid-height of each east channel.
# The trunk strips are hard through global placement and soft from legalisation on.
proc covers {blockage x0 y0 x1 y1} {
    set box [$blockage getBBox]
    return [expr {[um [$box xMin]] <= $x0 + 0.01 && [um [$box yMin]] <= $y0 + 0.01 &&
                  [um [$box xMax]] >= $x1 - 0.01 && [um [$box yMax]] >= $y1 - 0.01}]
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft $blockage
    } else {
        lappend hard $blockage
    }
}
set halo 10.0
foreach inst $macros {
    set box [$inst getBBox]
    set found 0
    foreach blockage $hard {
        if {[covers $blockage [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]} {
            set found 1
        }
    }
    result $found "halo" "[$inst getName], $halo um"
}
set gaps 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMax] || [$other_box yMin] != [$box yMin]} continue
        set found 0
        foreach blockage $soft {
            if {[covers $blockage [um [$box xMax]] [um [$box yMin]] [um [$other_box xMin]] [um [$box yMax]]]} {
                set found 1
            }
        }
        set gap [expr {[um [$other_box xMin]] - [um [$box xMax]]}]
        result [expr {$found && $gap >= 60.0 - 0.01}] "channel blockage" [format "%.1f um gap east of %s" $gap [$inst getName]]
        incr gaps
    }
}
result [expr {$gaps == 3}] "channels between macros" "$gaps found, 3 expected"

set band_x0 [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] xMin]}]]
set bus_x0 [expr {$core_x0 + $core_width / 3.0}]
set strips 0
foreach blockage [concat $hard $soft] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $bus_x0 + 0.01 && [um [$box xMax]] >= $band_x0 - 0.01 && [um [$box xMax]] <= $band_x0 + 0.01} {
        incr strips
        result 1 "trunk channel" [format "x %.2f to %.2f, y %.2f to %.2f" [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
}
result [expr {$strips == 2}] "trunk channels" "$strips found, 2 expected"

# pins: edge and centre of each port
set pins {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    dict set pins [$bterm getName] [list $edge [um [$box xCenter]] [um [$box yCenter]] $layer [$bterm getSigType]]
}
proc pins_matching {pattern} {
    global pins
    return [dict keys $pins $pattern]
}
proc pin {name field} {
    global pins
    return [lindex [dict get $pins $name] [lsearch {edge x y layer type} $field]]
}
proc all_on {pattern edge} {
    foreach name [pins_matching $pattern] {
        if {[pin $name edge] ne $edge} {
            return "$name on the [pin $name edge] edge"
        }
    }
    return ""
}

foreach {pattern edge} {lane0_* west lane1_* west atten* west core_clk west core_rst_n west tx_in_* north tx_clk north tx_rst_n north tx_out_* south scan_* south test_mode south cfg_* east out_* east} {
    set wrong [all_on $pattern $edge]
    result [expr {$wrong eq "" && [llength [pins_matching $pattern]] > 0}] "pin side $pattern" \
        [expr {$wrong eq "" ? "[llength [pins_matching $pattern]] on the $edge edge" : $wrong}]
}

# Lane 0 in the north half and lane 1 in the south half, clock amid the data and the
# attenuator code between the lane and the middle.
foreach lane {0 1} {
    set data_y [lmap name [pins_matching "lane${lane}_data*"] {pin $name y}]
    set low [tcl::mathfunc::min {*}$data_y]
    set high [tcl::mathfunc::max {*}$data_y]
    set clock_y [pin lane${lane}_clk y]
    set half_ok [expr {$lane == 0 ? $low > $middle : $high < $middle}]
    set split [llength [lmap y $data_y {expr {$y > $clock_y ? 1 : [continue]}}]]
    set atten_y [lmap name [pins_matching "atten${lane}_code*"] {pin $name y}]
    set atten_ok [expr {$lane == 0 ? [tcl::mathfunc::max {*}$atten_y] < $low : [tcl::mathfunc::min {*}$atten_y] > $high}]
    result $half_ok "lane $lane half" [format "data from %.2f to %.2f, middle %.2f" $low $high $middle]
    result [expr {$split == 12}] "lane $lane clock amid data" "$split of 24 data pins above the clock"
    result $atten_ok "attenuator $lane beside lane" [format "code from %.2f to %.2f" [tcl::mathfunc::min {*}$atten_y] [tcl::mathfunc::max {*}$atten_y]]
}
set core_clock_ok [expr {abs([pin core_clk y] - $middle) < 20.0 && abs([pin core_rst_n y] - $middle) < 20.0}]
result $core_clock_ok "core clock mid-west" [format "core_clk at y %.2f, middle %.2f" [pin core_clk y] $middle]

# Transmit bus: bit 0 westmost, each output bit at its input bit's x, in the middle third,
# alternating met2 and met4 at 0.9 um or more.
set order_ok 1
set same_x_ok 1
set layer_ok 1
set pitch_ok 1
set third_ok 1
set die_width [um [$die dx]]
for {set bit 0} {$bit < 128} {incr bit} {
    set x [pin "tx_in_data\[$bit\]" x]
    if {abs([pin "tx_out_data\[$bit\]" x] - $x) > 0.01} { set same_x_ok 0 }
    if {$x < $die_width / 3.0 || $x > 2.0 * $die_width / 3.0} { set third_ok 0 }
    if {[pin "tx_in_data\[$bit\]" layer] ni {met2 met4}} { set layer_ok 0 }
    if {$bit > 0} {
        set previous [pin "tx_in_data\[[expr {$bit - 1}]\]" x]
        if {$x <= $previous} { set order_ok 0 }
        if {$x - $previous < 0.9} { set pitch_ok 0 }
        if {[pin "tx_in_data\[$bit\]" layer] eq [pin "tx_in_data\[[expr {$bit - 1}]\]" layer]} { set layer_ok 0 }
    }
}
set same_x_ok [expr {$same_x_ok && abs([pin tx_in_valid x] - [pin tx_out_valid x]) < 0.01}]
result $order_ok "transmit order" "bit 0 westmost"
result $same_x_ok "transmit in and out aligned" "each tx_out pin below its tx_in pin"
result $third_ok "transmit in middle third" [format "x from %.2f to %.2f, die %.2f wide" [pin {tx_in_data[0]} x] [pin {tx_in_data[127]} x] $die_width]
result [expr {$layer_ok && $pitch_ok}] "transmit layers and pitch" "met2 and met4 alternating, 0.9 um or more"

set test_ok 1
foreach name [concat [pins_matching scan_*] test_mode] {
    if {[pin $name x] > $core_x0 + $core_width / 3.0} { set test_ok 0 }
}
result $test_ok "test pins in west third" "[llength [pins_matching scan_*]] scan pins and test_mode"

set east_ok 1
foreach name [concat [pins_matching cfg_*] [pins_matching out_*]] {
    if {abs([pin $name y] - $middle) > ($core_y1 - $core_y0) / 6.0} { set east_ok 0 }
}
result $east_ok "links at mid-height" "cfg and out within the middle third of the east edge"

# Lane capture: the flops that each lane data pin drives, the buffer entries that those
# drive and the entries' clock gates are fixed at the lane's pins. The capture flops lie
# within 100 um of their pins, with the pin distances within 50 um of each other, and the
# array within 300 um of the core's west edge. 50 um of wire is about 10 ps at the slow
# corner, far inside the 0.4 ns spread allowed for the pin-to-capture delay.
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
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach lane {0 1} {
    set captures {}
    set distances {}
    set entries {}
    set gates {}
    foreach name [pins_matching "lane${lane}_data*"] {
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            set flop [$iterm getInst]
            lappend captures $flop
            lassign [centre_of $flop] x y
            lappend distances [expr {abs($x - [pin $name x]) + abs($y - [pin $name y])}]
            # Placement's repair may buffer a capture flop's output, so follow buffers.
            set nets [list [[$flop findITerm Q] getNet]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[regexp {__(buf|clkbuf)_\d+$} [[$load_inst getMaster] getName]]} {
                        set output [[$load_inst getFirstOutput] getNet]
                        if {$output ne "NULL"} {
                            lappend nets $output
                        }
                        continue
                    }
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend entries $load_inst
                        set gate [driver_of [$load_inst findITerm CLK]]
                        if {$gate ne ""} {
                            dict set gates [$gate getName] $gate
                        }
                    }
                }
            }
        }
    }
    set fixed 0
    set far 0
    foreach inst [concat $captures $entries [dict values $gates]] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            incr fixed
        }
        if {[lindex [centre_of $inst] 0] > $core_x0 + 300.0} {
            incr far
        }
    }
    set count [expr {[llength $captures] + [llength $entries] + [dict size $gates]}]
    set nearest [expr {[llength $distances] ? [tcl::mathfunc::min {*}$distances] : 0}]
    set farthest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 1e9}]
    result [expr {[llength $captures] == 48 && [llength $entries] == 384 && [dict size $gates] == 16}] "lane $lane capture cells" \
        "[llength $captures] capture flops, [llength $entries] entries, [dict size $gates] gates"
    result [expr {$fixed == $count && $count > 0}] "lane $lane cells fixed" "$fixed of $count FIRM"
    result [expr {$farthest <= 100.0 && $farthest - $nearest <= 50.0}] "lane $lane capture at pins" \
        [format "pin to flop %.1f to %.1f um" $nearest $farthest]
    result [expr {$far == 0}] "lane $lane entries at the edge" "$far cells beyond 300 um from the west core edge"
}

# Scan: no plain flop is left and the scan flops take scan_en.
set plain 0
set scan 0
set enabled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__e?df[a-z]+_\d+$} $master]} {
        incr plain
    } elseif {[regexp {__s[e]?df[a-z]+_\d+$} $master]} {
        incr scan
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
            incr enabled
        }
    }
}
result [expr {$plain == 0 && $scan > 0}] "flops replaced by scan flops" "$scan scan flops, $plain plain flops"
result [expr {$enabled == $scan}] "scan enables connected" "$enabled of $scan"


# Routing layers: signal pins on met2 to met4, and met5 only in supply nets.
set high_pins {}
dict for {name fields} $pins {
    if {[lindex $fields 4] eq "SIGNAL" && [lindex $fields 3] ni {met1 met2 met3 met4}} {
        lappend high_pins $name
    }
}
result [expr {[llength $high_pins] == 0}] "signal pins on met1 to met4" [expr {[llength $high_pins] ? [lrange $high_pins 0 4] : "all"}]
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[[ord::get_db_tech] findRoutingLayer $max_layer] getName] : "unset"}]
result [expr {$max_name eq "met4"}] "routing layers in the database" "signals up to $max_name"

# Any signal wire already routed must stay below met5.
set met5_signals {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {![catch {$decoder getLayer} layer] && $layer ne "NULL" && [$layer getName] eq "met5"} {
            lappend met5_signals [$net getName]
            break
        }
    }
}
set met5_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
                incr met5_supply
            }
        }
    }
}
result [expr {[llength $met5_signals] == 0 && $met5_supply > 0}] "met5 for supply only" "$met5_supply supply shapes, [llength $met5_signals] signal nets on met5"

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
