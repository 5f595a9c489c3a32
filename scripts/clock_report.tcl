# Core and transmit clock report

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
set core_insertion_limit [limit CORE_INSERTION_LIMIT 3.5]
set core_skew_limit [limit CORE_SKEW_LIMIT 0.6]
# The transmit tree has no figure of its own, so it is held to the core clock's skew.
set tx_skew_limit [limit TX_SKEW_LIMIT 0.6]

proc stop {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL, stopped"
    exit 1
}

# Print one figure. An ideal clock gives no insertion or skew, so those lines count as
# misses unless IDEAL_CLOCKS=1 accepts a database without clock trees.
proc figure {clock item value limit status} {
    global corner misses unmeasured accept_ideal
    if {$status eq "IDEAL"} {
        incr unmeasured
        set status [expr {$accept_ideal ? "not judged" : "FAIL"}]
    }
    if {$status eq "FAIL"} {
        incr misses
    }
    puts [format "%-9s %-5s %-40s %10s  limit %-8s %s" $clock $corner $item $value $limit $status]
}

proc judge {value limit} {
    return [expr {$value <= $limit ? "PASS" : "FAIL"}]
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

# register and macro clock pins that the clock reaches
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
foreach clock {core_clk tx_clk} {
    dict set trees $clock [tree_buffers $clock]
}
set ::clock_tree_built [expr {[tcl::mathfunc::min {*}[dict values $trees]] > 0}]
read_sdc $sdc
source $platform_dir/setRC.tcl

# Take propagated clocks on every clock whose tree is built, ahead of the wire estimate,
# which gives the clock wire model only to the nets of a propagated clock.
set ideal {}
dict for {clock buffers} $trees {
    if {$buffers > 0} {
        set_propagated_clock [get_clocks $clock]
        puts "clock_report: $clock has a clock tree of $buffers buffers, propagated"
    } else {
        dict set ideal $clock 1
        puts "clock_report: $clock has no clock tree, ideal clock"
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

puts "clock_report: corner $corner, [file tail $database], parasitics $parasitics, late arrivals with the SDC's derates"
puts ""

# core clock: every register and the six macros' port 0 clocks
set clock [get_clocks core_clk]
set sinks [clock_sinks $clock]
set macros [lmap pin $sinks {expr {[get_property $pin lib_pin_name] eq "clk0" ? $pin : [continue]}}]
puts [format "core_clk  %-5s %d sinks, %d of them SRAM clk0 pins" $corner [llength $sinks] [llength $macros]]
if {[llength $macros] != 6 || [llength $sinks] <= 6} {
    figure core_clk "sinks" "[llength $sinks] found" "6 SRAMs" FAIL
} elseif {[dict exists $ideal core_clk]} {
    figure core_clk "insertion, ideal clock" "0.000 ns" "$core_insertion_limit ns" IDEAL
    figure core_clk "skew, ideal clock" "0.000 ns" "$core_skew_limit ns" IDEAL
} else {
    set latencies [lsort -real -index 0 [lmap pin $sinks {list [sink_latency $pin $clock] [get_full_name $pin]}]]
    set insertion [lindex $latencies end 0]
    set earliest [lindex $latencies 0 0]
    set macro_latencies [lmap pin $macros {sink_latency $pin $clock}]
    puts [format "core_clk  %-5s earliest %.3f ns at %s, latest %.3f ns at %s" $corner {*}[lindex $latencies 0] {*}[lindex $latencies end]]
    puts [format "core_clk  %-5s SRAM clk0 latency %.3f to %.3f ns" $corner \
        [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    figure core_clk "insertion, [llength $sinks] sinks" [format "%.3f ns" $insertion] "$core_insertion_limit ns" [judge $insertion $core_insertion_limit]
    set skew [expr {$insertion - $earliest}]
    figure core_clk "skew, [llength $sinks] sinks" [format "%.3f ns" $skew] "$core_skew_limit ns" [judge $skew $core_skew_limit]
}

# Transmit clock, with the north and south stages apart.
set clock [get_clocks tx_clk]
set sinks [clock_sinks $clock]
set groups {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[string match u_tx_stage1/* $name]} {
        dict lappend groups "stage 1" $pin
    } elseif {[string match u_tx_stage2/* $name]} {
        dict lappend groups "stage 2" $pin
    } else {
        dict lappend groups "other" $pin
    }
}
puts [format "tx_clk    %-5s %d sinks: %s" $corner [llength $sinks] [join [lmap {group pins} $groups {format "%s %d" $group [llength $pins]}] ", "]]
if {![dict exists $groups "stage 1"] || ![dict exists $groups "stage 2"]} {
    figure tx_clk "stage sinks" "missing" "both stages" FAIL
} elseif {[dict exists $ideal tx_clk]} {
    puts [format "tx_clk    %-5s %-40s %10s  no limit" $corner "insertion, ideal clock" "0.000 ns"]
    figure tx_clk "skew, ideal clock" "0.000 ns" "$tx_skew_limit ns" IDEAL
    figure tx_clk "stage 1 to stage 2 skew, ideal clock" "0.000 ns" "$tx_skew_limit ns" IDEAL
} else {
    set latencies {}
    foreach group {"stage 1" "stage 2"} {
        set values [lmap pin [dict get $groups $group] {sink_latency $pin $clock}]
        dict set latencies $group $values
        set high [tcl::mathfunc::max {*}$values]
        set low [tcl::mathfunc::min {*}$values]
        puts [format "tx_clk    %-5s %-40s %10s  no limit" $corner "$group insertion, [llength $values] sinks" [format "%.3f ns" $high]]
        puts [format "tx_clk    %-5s %-40s %10s  no limit" $corner "$group skew" [format "%.3f ns" [expr {$high - $low}]]]
    }
    set all [lmap pin $sinks {sink_latency $pin $clock}]
    set insertion [tcl::mathfunc::max {*}$all]
    puts [format "tx_clk    %-5s %-40s %10s  no limit" $corner "insertion, [llength $sinks] sinks" [format "%.3f ns" $insertion]]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    figure tx_clk "skew, [llength $sinks] sinks" [format "%.3f ns" $skew] "$tx_skew_limit ns" [judge $skew $tx_skew_limit]
    set first [dict get $latencies "stage 1"]
    set second [dict get $latencies "stage 2"]
    set between [expr {max([tcl::mathfunc::max {*}$first] - [tcl::mathfunc::min {*}$second], [tcl::mathfunc::max {*}$second] - [tcl::mathfunc::min {*}$first])}]
    figure tx_clk "stage 1 to stage 2 skew" [format "%.3f ns" $between] "$tx_skew_limit ns" [judge $between $tx_skew_limit]
}

# Clock gates: none drives more than 32 flops, so that each stays a leaf driver of its zone.
# The clock-tree stage clones the core clock's gates by position into groups of at most 31
# flops, so this is judged on the tree's database rather than on the placed one.
set gates 0
set largest 0
set oversized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    incr gates
    set flops 0
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[regexp {__s?e?df[a-z]+_\d+$} [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
    }
    set largest [expr {max($largest, $flops)}]
    if {$flops > 32} {
        incr oversized
    }
}
figure gates "clock gate fan-out, $gates gates" "$largest flops" "32 flops" \
    [expr {$gates > 0 && $oversized == 0 ? "PASS" : "FAIL"}]

puts ""
if {$misses} {
    puts "clock_report: FAIL, $misses misses at the $corner corner"
    exit 1
}
if {$unmeasured} {
    puts "clock_report: PASS at the $corner corner, with $unmeasured clock figures not measured because IDEAL_CLOCKS=1 accepts ideal clocks"
} else {
    puts "clock_report: PASS, every figure met at the $corner corner"
}
