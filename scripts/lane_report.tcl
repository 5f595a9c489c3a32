# Lane and SRAM pin report

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rxdfe"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final/rxdfe.odb"}]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$flow_dir/constraints/rxdfe_func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/sky130hd"}]
set accept_ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set misses 0
set unmeasured 0

# limits
proc limit {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set spread_limit [limit LANE_SPREAD_LIMIT 0.4]
set insertion_limit [limit LANE_INSERTION_LIMIT 3.0]
set skew_limit [limit LANE_SKEW_LIMIT 0.5]
set drift_limit [limit LANE_DRIFT_LIMIT 0.0]
set sram_slew_limit [limit SRAM_SLEW_LIMIT 0.3]

proc stop {message} {
    puts "lane_report: $message"
    puts "lane_report: FAIL, stopped"
    exit 1
}

# Print one judged figure. An ideal clock gives no insertion or skew, so those lines
# count as misses unless IDEAL_CLOCKS=1 accepts a database without clock trees.
proc figure {lane item value limit status} {
    global corner misses unmeasured accept_ideal
    if {$status eq "IDEAL"} {
        incr unmeasured
        set status [expr {$accept_ideal ? "not judged" : "FAIL"}]
    }
    if {$status eq "FAIL"} {
        incr misses
    }
    puts [format "%-6s %-5s %-36s %12s  limit %-12s %s" $lane $corner $item $value $limit $status]
}

# Check the inputs before the session starts.
set corner_libraries {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $corner_libraries $corner]} {
    stop "unknown corner $corner, use slow or fast"
}
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner].lib]
set views [lsort [glob -nocomplain $build/views/sky130_sram_*_TT_1p8V_25C.lib]]
if {[llength $views] != 2} {
    stop "found [llength $views] SRAM views in $build/views, expected 2"
}
lappend libraries {*}$views
foreach path [concat $libraries [list $database $sdc $platform_dir/setRC.tcl] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}

# Read one corner only, since OpenSTA mixes the latencies of several.
define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $database
set block [ord::get_db_block]

# Refuse an unplaced database, whose wire estimate would be meaningless.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    stop "$unplaced instances of [file tail $database] are not placed"
}

# Count the buffers between a clock pin and its sinks. The netlist before clock tree
# synthesis has none there, though it can have inverters for falling-edge registers.
proc tree_buffers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "clock pin $port not found"
    }
    set buffers 0
    set visited {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            set cell [get_lib_cells -quiet */[$master getName]]
            if {$cell eq ""} continue
            set through 0
            if {[get_property $cell is_buffer]} {
                incr buffers
                set through 1
            } elseif {[get_property $cell is_inverter]} {
                set through 1
            } elseif {[string match *dlclkp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set through 1
            } elseif {[string match *__mux2_* [$master getName]] && [[$iterm getMTerm] getName] in {A0 A1}} {
                set through 1
            }
            if {!$through} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $buffers
}

# Give the latency of a sink's active clock edge. The edge that reaches the pin first
# is the one launched by the clock's rising edge, whatever the inversions on the way.
proc sink_latency {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    set scale [expr {[get_property $clock period] / [$clock period]}]
    lassign [lmap time [$clock waveform] {expr {$time * $scale}}] rise_edge fall_edge
    if {[get_property $pin lib_pin_name] in {CLK_N GATE_N}} {
        return [expr {$fall < $rise ? $fall - $rise_edge : $fall - $fall_edge}]
    }
    return [expr {$rise <= $fall ? $rise - $rise_edge : $rise - $fall_edge}]
}

# register clock pins that the clock reaches
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock in [get_property $pin clocks]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Find the clock trees before the constraints are read, since the SDC propagates the
# clocks and counts the port budgets from their mean arrival once every tree is built.
set trees {}
foreach clock {lane0_clk lane1_clk} {
    dict set trees $clock [tree_buffers $clock]
}
set ::clock_tree_built [expr {[tcl::mathfunc::min {*}[dict values $trees]] > 0}]
dict set trees core_clk [tree_buffers core_clk]
read_sdc $sdc
source $platform_dir/setRC.tcl

# Take propagated clocks on every clock whose tree is built, ahead of the wire estimate,
# which gives the clock wire model only to the nets of a propagated clock.
set ideal {}
dict for {clock buffers} $trees {
    if {$buffers > 0} {
        set_propagated_clock [get_clocks $clock]
        puts "lane_report: $clock has a clock tree of $buffers buffers, propagated"
    } else {
        dict set ideal $clock 1
        puts "lane_report: $clock has no clock tree, ideal clock"
    }
}

# parasitics
if {$spef ne ""} {
    read_spef -corner $corner $spef
    set parasitics "extracted from [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_parasitic_annotation

puts "lane_report: corner $corner, [file tail $database], parasitics $parasitics, late arrivals with the SDC's derates"
puts ""

# Silence the warning on the scan chain's hop from lane1_clk to tx_clk, which functional
# mode times. It is repeated at every path search, and no lane figure uses that path.
suppress_message STA 1010

foreach lane {0 1} {
    set name lane$lane
    set clock [get_clocks lane${lane}_clk]
    set ports [get_ports lane${lane}_data*]
    if {[llength $ports] != 24} {
        figure $name "data pins" [llength $ports] "24" FAIL
        continue
    }

    # Find the capture flops from the pins: every endpoint timed from a data pin, one on
    # each clock edge, with the edge told by the flop's clock pin.
    set captures {}
    set delays {}
    set setup {rise {} fall {}}
    set hold {rise {} fall {}}
    foreach bit [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
        set port [get_ports $bit]
        regexp {\[(\d+)\]} $bit -> index
        foreach check {max min} {
            set ends [find_timing_paths -from $port -path_delay $check -corner $corner \
                -group_path_count 16 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set found {}
            foreach end $ends {
                set endpoint [get_property $end endpoint]
                set edge ""
                foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
                    switch -- [get_property $pin lib_pin_name] {
                        CLK { set edge rise; set clock_pin $pin }
                        CLK_N { set edge fall; set clock_pin $pin }
                    }
                }
                if {$edge eq "" || [dict exists $found $edge]} {
                    figure $name "capture flops of $bit" [get_full_name $endpoint] "one per edge" FAIL
                    continue
                }
                dict set found $edge 1
                if {$check eq "max"} {
                    set points [get_property $end points]
                    dict set delays $index $edge [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    dict set captures [get_full_name $clock_pin] $clock_pin
                    dict lappend setup $edge [get_property $end slack]
                } else {
                    dict lappend hold $edge [get_property $end slack]
                }
            }
            if {[dict size $found] != 2} {
                figure $name "capture flops of $bit ($check)" "[dict size $found] found" "2" FAIL
            }
        }
    }

    # pin-to-capture delay of each bit
    foreach index [lsort -integer [dict keys $delays]] {
        set values {}
        foreach edge {rise fall} {
            if {[dict exists $delays $index $edge]} {
                lappend values [format "%.3f ns" [dict get $delays $index $edge]]
            } else {
                lappend values "none"
            }
        }
        puts [format "%-6s %-5s %-36s %12s  rising edge, %s falling edge" $name $corner "data\[$index\] pin to capture" {*}$values]
    }

    # window margin and spread at each edge
    foreach edge {rise fall} {
        set label [expr {$edge eq "rise" ? "rising" : "falling"}]
        set slacks [dict get $setup $edge]
        if {[llength $slacks] == 24} {
            set worst [tcl::mathfunc::min {*}$slacks]
            figure $name "setup slack, $label-edge capture" [format "%+.3f ns" $worst] ">= 0" [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        } else {
            figure $name "setup slack, $label-edge capture" "[llength $slacks] of 24" ">= 0" FAIL
        }
        set slacks [dict get $hold $edge]
        if {[llength $slacks] == 24} {
            set worst [tcl::mathfunc::min {*}$slacks]
            figure $name "hold slack, $label-edge capture" [format "%+.3f ns" $worst] ">= 0" [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        } else {
            figure $name "hold slack, $label-edge capture" "[llength $slacks] of 24" ">= 0" FAIL
        }
        set values [lmap index [dict keys $delays] {expr {[dict exists $delays $index $edge] ? [dict get $delays $index $edge] : [continue]}}]
        if {[llength $values] == 24} {
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            figure $name "data delay spread, $label edge" [format "%.3f ns" $spread] "$spread_limit ns" [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
        } else {
            figure $name "data delay spread, $label edge" "[llength $values] of 24" "$spread_limit ns" FAIL
        }
    }

    # Measure insertion at the capture flops and skew over the capture and write side.
    set write_side {}
    foreach pin [clock_sinks $clock] {
        if {[string match u_lane${lane}/u_capture/* [get_full_name $pin]]} {
            lappend write_side $pin
        }
    }
    set names [lmap pin $write_side {get_full_name $pin}]
    set missing 0
    foreach pin [dict keys $captures] {
        if {$pin ni $names} {
            incr missing
        }
    }
    if {[dict size $captures] != 48 || $missing} {
        figure $name "clock insertion" "[dict size $captures] flops" "$insertion_limit ns" FAIL
        figure $name "clock skew" "$missing unclocked" "$skew_limit ns" FAIL
        continue
    }
    if {[dict exists $ideal [get_name $clock]]} {
        figure $name "clock insertion, ideal clock" "0.000 ns" "$insertion_limit ns" IDEAL
        figure $name "clock skew, ideal clock" "0.000 ns" "$skew_limit ns" IDEAL
        continue
    }
    set insertions [lmap pin [dict values $captures] {sink_latency $pin $clock}]
    set arrivals [lsort -real -index 0 [lmap pin $write_side {list [sink_latency $pin $clock] [get_full_name $pin]}]]
    set insertion [tcl::mathfunc::max {*}$insertions]
    set skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "%-6s %-5s earliest clock %.3f ns at %s, latest %.3f ns at %s" $name $corner {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
    figure $name "clock insertion, 48 capture flops" [format "%.3f ns" $insertion] "$insertion_limit ns" [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
    figure $name "clock skew, [llength $write_side] write-side flops" [format "%.3f ns" $skew] "$skew_limit ns" [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
}

# Give the source edge time and the latency of a register's active clock edge, early or
# late. The earlier of the two edges at the pin is the one from the clock's rising edge.
proc clock_edge {pin clock check} {
    set active [expr {[get_property $pin lib_pin_name] in {CLK_N GATE_N} ? "fall" : "rise"}]
    set other [expr {$active eq "rise" ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_${check}_$active]
    set opposite [get_property $pin arrival_${check}_$other]
    if {![string is double -strict $arrival] || ![string is double -strict $opposite] || abs($arrival) > 1e6 || abs($opposite) > 1e6} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    set scale [expr {[get_property $clock period] / [$clock period]}]
    lassign [lmap time [$clock waveform] {expr {$time * $scale}}] rise_edge fall_edge
    set edge [expr {$arrival <= $opposite ? $rise_edge : $fall_edge}]
    return [list $edge [expr {$arrival - $edge}]]
}

proc clock_pin {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] in {CLK CLK_N}} {
            return $other
        }
    }
    stop "no clock pin on the cell of [get_full_name $pin]"
}

# Time every path from a lane clock into a group of first stages. Take each delay from the
# launching flop's active clock edge at its clock pin, which leaves out the clock latency
# as the SDC's bounds do. The path's first point is the flop's output, past that edge.
proc stage_paths {clock pins check} {
    set ends [find_timing_paths -from $clock -to $pins -path_delay $check -corner $::corner \
        -group_path_count [expr {8 * [llength $pins]}] -endpoint_path_count 8]
    set found {}
    foreach end $ends {
        set points [get_property $end points]
        lappend found [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] arrival] \
            [sta::time_sta_ui [$end margin]] [get_full_name [get_property $end endpoint]]]
    }

    # Read the clock pins only once every path is read, since a new arrival query can
    # free the paths that the timer returned. An ideal clock launches at its edge.
    set paths {}
    foreach path $found {
        lassign $path output arrival margin endpoint
        set launch [clock_pin $output]
        lassign [clock_edge $launch $clock $check] edge latency
        set start [expr {[dict exists $::ideal [get_name $clock]] ? $edge : $edge + $latency}]
        lappend paths [dict create delay [expr {$arrival - $start}] margin $margin endpoint $endpoint launch $launch]
    }
    return $paths
}

proc span {values} {
    return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc note {lane item value} {
    puts [format "%-6s %-5s %-44s %s" $lane $::corner $item $value]
}

# Lift the false hold paths into the pointer and direct toggle synchronisers, so that the
# timer keeps their early arrivals. None of the hold checks that this opens is judged.
set lane_clocks [get_clocks {lane0_clk lane1_clk}]
unset_path_exceptions -hold -from $lane_clocks -to [get_pins u_lane*/u_pointer_*/meta*/D]
unset_path_exceptions -hold -from $lane_clocks -to [get_pins u_lane*/u_phase/u_*_sync/meta*/D]

set core_clock [get_clocks core_clk]
set half_period [expr {[get_property $core_clock period] / 2.0}]
puts ""
puts "lane_report: start margin, D = delayed toggle arrival - Gray pointer arrival at the first stages,"
puts "lane_report: left for drift = min(D min, T/2 - D max) - core clock skew - (setup + hold of a delayed stage)/2 - (setup + hold of a pointer stage)/2"
puts ""

foreach lane {0 1} {
    set name lane$lane
    set clock [get_clocks lane${lane}_clk]
    set groups [dict create \
        pointer [list "Gray pointer" 6 [get_pins -quiet u_lane${lane}/u_pointer_*/meta*/D]] \
        direct [list "direct toggle" 2 [get_pins -quiet u_lane${lane}/u_phase/u_*_sync/meta*/D]] \
        delayed [list "delayed toggle" 2 [get_pins -quiet u_lane${lane}/u_phase/u_delayed_*/meta*/D]]]

    # Measure each group's earliest and latest path and its stages' setup and hold times.
    set complete 1
    set low {}
    set high {}
    set setup {}
    set hold {}
    set launches {}
    dict for {group entry} $groups {
        lassign $entry label count pins
        if {[llength $pins] != $count} {
            figure $name "$label first stages" "[llength $pins] found" "$count" FAIL
            set complete 0
            continue
        }
        set names [lmap pin $pins {get_full_name $pin}]
        foreach check {max min} {
            set paths [stage_paths $clock $pins $check]
            set reached [lsort -unique [lmap path $paths {dict get $path endpoint}]]
            set missing [llength [lmap pin $names {expr {$pin in $reached ? [continue] : $pin}}]]
            if {$missing} {
                figure $name "$label paths ($check)" "[expr {$count - $missing}] timed" "$count" FAIL
                set complete 0
                continue
            }
            set delays [lmap path $paths {dict get $path delay}]
            set margins [lmap path $paths {dict get $path margin}]
            if {$check eq "max"} {
                dict set high $group [tcl::mathfunc::max {*}$delays]
                dict set setup $group [tcl::mathfunc::max {*}$margins]
            } else {
                dict set low $group [tcl::mathfunc::min {*}$delays]
                dict set hold $group [tcl::mathfunc::max {*}$margins]
            }
            foreach path $paths {
                dict set launches $group [get_full_name [dict get $path launch]] [dict get $path launch]
            }
        }
        if {[dict exists $low $group] && [dict exists $high $group]} {
            note $name "$label to first stages, [llength $pins] pins" [span [list [dict get $low $group] [dict get $high $group]]]
        }
    }
    if {!$complete} {
        continue
    }

    # D and the margin of the chosen edge
    set d_low [expr {[dict get $low delayed] - [dict get $high pointer]}]
    set d_high [expr {[dict get $high delayed] - [dict get $low pointer]}]
    note $name "D, earliest delayed - latest pointer" [format "%.3f ns = %.3f - %.3f" $d_low [dict get $low delayed] [dict get $high pointer]]
    note $name "D, latest delayed - earliest pointer" [format "%.3f ns = %.3f - %.3f" $d_high [dict get $high delayed] [dict get $low pointer]]
    set edge_margin [expr {min($d_low, $half_period - $d_high)}]
    note $name "edge margin, min(D min, T/2 - D max)" [format "%.3f ns = min(%.3f, %.3f - %.3f)" $edge_margin $d_low $half_period $d_high]

    # Show the lane clock's skew between the toggle flop and the pointer flops. D leaves it
    # out, as the SDC's bounds do, although it moves the lane edge between the two paths.
    if {![dict exists $ideal lane${lane}_clk]} {
        set toggle_clock [lmap pin [dict values [dict get $launches delayed]] {sink_latency $pin $clock}]
        set pointer_clock [lmap pin [dict values [dict get $launches pointer]] {sink_latency $pin $clock}]
        note $name "lane clock at toggle flop, not in D" [span $toggle_clock]
        note $name "lane clock at Gray pointer flops, not in D" [span $pointer_clock]
    }

    # core clock skew between the detector's first stages and the pointer's
    set detector_pins [concat [lindex [dict get $groups direct] 2] [lindex [dict get $groups delayed] 2]]
    set pointer_pins [lindex [dict get $groups pointer] 2]
    if {[dict exists $ideal core_clk]} {
        set skew 0.0
        note $name "core clock skew" "not measured, ideal clock"
    } else {
        set detector [lmap pin $detector_pins {sink_latency [clock_pin $pin] $core_clock}]
        set pointer [lmap pin $pointer_pins {sink_latency [clock_pin $pin] $core_clock}]
        set skew [expr {max([tcl::mathfunc::max {*}$detector] - [tcl::mathfunc::min {*}$pointer], \
            [tcl::mathfunc::max {*}$pointer] - [tcl::mathfunc::min {*}$detector])}]
        note $name "core clock at detector first stages" [span $detector]
        note $name "core clock at pointer first stages" [span $pointer]
        note $name "core clock skew, detector to pointer" [format "%.3f ns" $skew]
    }

    # setup and hold window, half for each side
    foreach group {delayed pointer} label {"delayed stage" "pointer stage"} {
        note $name "setup + hold, $label" [format "%.3f ns, setup %.3f, hold %+.3f" \
            [expr {[dict get $setup $group] + [dict get $hold $group]}] [dict get $setup $group] [dict get $hold $group]]
    }
    set window [expr {([dict get $setup delayed] + [dict get $hold delayed] + [dict get $setup pointer] + [dict get $hold pointer]) / 2.0}]
    note $name "window, half of each" [format "%.3f ns" $window]

    set left [expr {$edge_margin - $skew - $window}]
    set status [expr {$left >= $drift_limit ? "PASS" : "FAIL"}]
    if {$status eq "PASS" && [dict exists $ideal core_clk]} {
        set status IDEAL
    }
    figure $name "left for drift of the lane phase" [format "%+.3f ns" $left] [format ">= %.3f ns" $drift_limit] $status
}

# Slew at the SRAM pins. The views' 0.04 ns limit on the address and write mask pins is
# raised to 0.3 ns for the flow and waived in sign-off, so it is judged here. The other
# port 0 pins are shown for information.
puts ""
set judged {addr0 wmask0 addr1}
set shown {din0 csb0 web0 clk0}
set constants 0
set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
if {[llength $srams] != 6} {
    figure sram "SRAM instances" "[llength $srams] found" "6" FAIL
}
foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
    set label [get_full_name $sram]
    puts [format "%-6s %-5s %s, %s" sram $corner $label [get_property $sram ref_name]]
    set worst {}
    set counts {}
    set held {}
    foreach pin [get_pins -of_objects $sram] {
        set port [get_property $pin lib_pin_name]
        if {![regexp {^([a-z]+[01])(\[\d+\])?$} $port -> bus] || $bus ni [concat $judged $shown]} continue
        dict incr counts $bus

        # A pin held constant, by a tie cell or by case analysis, never switches, and the
        # timer gives it no slew.
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict incr held $bus
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
            figure sram "$port slew" "none" "measured" FAIL
            continue
        }
        if {![dict exists $worst $bus] || $slew > [lindex [dict get $worst $bus] 0]} {
            dict set worst $bus [list $slew $port]
        }
    }
    foreach bus [concat $judged $shown] {
        set count [expr {[dict exists $counts $bus] ? [dict get $counts $bus] : 0}]
        set item "$bus, $count [expr {$count == 1 ? "pin" : "pins"}]"
        if {[dict exists $held $bus]} {
            set constants [expr {$constants + [dict get $held $bus]}]
            append item ", [dict get $held $bus] constant"
        }
        if {![dict exists $counts $bus]} {
            figure sram $item "missing" "present" FAIL
            continue
        }
        if {![dict exists $worst $bus]} {
            puts [format "%-6s %-5s %-36s %12s  not judged" sram $corner $item "constant"]
            continue
        }
        lassign [dict get $worst $bus] slew port
        set item "$item, worst $port"
        set value [format "%.3f ns" $slew]
        if {$bus in $judged} {
            figure sram $item $value "$sram_slew_limit ns" [expr {$slew <= $sram_slew_limit ? "PASS" : "FAIL"}]
        } else {
            puts [format "%-6s %-5s %-36s %12s  no limit" sram $corner $item $value]
        }
    }
}

puts ""
if {$misses} {
    puts "lane_report: FAIL, $misses misses at the $corner corner"
    exit 1
}
set constant_note [expr {$constants ? "$constants constant SRAM pins not judged" : ""}]
if {$unmeasured} {
    puts "lane_report: PASS at the $corner corner, with $unmeasured clock figures not measured because IDEAL_CLOCKS=1 accepts ideal clocks[expr {$constants ? ", and $constant_note" : ""}]"
} else {
    puts "lane_report: PASS, every figure met at the $corner corner[expr {$constants ? ", with $constant_note" : ""}]"
}
