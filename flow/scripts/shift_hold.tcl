# Shift-mode hold repair

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/4_cts.odb 1
set db [ord::get_db]
set block [ord::get_db_block]

set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair slew and capacitance on the scan enable and test mode trees. Case analysis holds
# both pins constant in either mode and the resizer skips a constant net, which left 6.2 ns
# of slew on the scan enable branches, so the cases are lifted for this repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# register clock pins below a clock net, through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
            }
        } elseif {[regexp {__(clk)?(inv|buf)_|__clkdlybuf|__dly} $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

proc mux_pin {mux name} {
    return [sta::sta_to_db_pin [get_pins $mux/u_cell/$name]]
}

# mean scan_clk arrival at the slow corner over a list of register clock pins
proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach name $pins {
        set pin [get_pins $name]
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set arrival [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrival scan_clk slow]} continue
        set sum [expr {$sum + [dict get $arrival scan_clk slow]}]
        incr count
    }
    return [expr {$count ? $sum / $count * 1e9 : 0.0}]
}

# Delay scan_clk at the test input of the transmit and lane clock muxes, so that their
# registers see the scan clock when the core's do. Their trees are a third to a half as
# deep as the core's and the chains begin and end at them, so in shift mode the port
# registers sat up to 3.5 ns ahead of the mean arrival. The delay is sized here, on the
# built tree, so that it follows the core's insertion, and it is behind A1 only, so that
# functional mode never sees it.
proc add_delay {mux master} {
    global block
    set test_pin [mux_pin $mux A1]
    set input [$test_pin getNet]
    set name ${mux}_scan_delay_[incr ::delay_count($mux)]
    set delay [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $test_pin disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $output
    $test_pin connect $output
    $delay setLocation {*}[[$test_pin getInst] getLocation]
    $delay setPlacementStatus PLACED
}

proc remove_delay {mux} {
    set test_pin [mux_pin $mux A1]
    set output [$test_pin getNet]
    set delay [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set input [[$delay findITerm A] getNet]
    $test_pin disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    $test_pin connect $input
    incr ::delay_count($mux) -1
}

set core_pins [clock_sinks [[mux_pin u_core_clock_mux X] getNet]]
set core_mean [mean_arrival $core_pins]
puts [format "shift: core scan_clk arrival %.3f ns over %d registers" $core_mean [llength $core_pins]]
set masters [dict create coarse [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] \
    fine [$db findMaster sky130_fd_sc_hd__clkbuf_2]]
set muxes {u_tx_clock_mux u_lane0_clock_mux u_lane1_clock_mux}
foreach mux $muxes {
    set pins($mux) [clock_sinks [[mux_pin $mux X] getNet]]
    set delay_count($mux) 0
    set added($mux) {}
    set step($mux,coarse) 0.8
    set step($mux,fine) 0.3
    set mean($mux) [mean_arrival $pins($mux)]
    puts [format "shift: %s scan_clk arrival %.3f ns over %d registers" $mux $mean($mux) [llength $pins($mux)]]
}

# In each round, make for every group the move that brings it nearest the core's arrival by
# the steps measured so far: a coarse cell, a fine cell, or taking off the last cell. A move
# must gain 50 ps, so that the rounds settle. Each round is legalised and measured again,
# since the legal places add wire to the weak delay cells.
for {set round 1} {$round <= 10} {incr round} {
    set moves {}
    foreach mux $muxes {
        set gap [expr {$core_mean - $mean($mux)}]
        set move($mux) ""
        set best [expr {abs($gap) - 0.05}]
        foreach kind {coarse fine} {
            if {abs($gap - $step($mux,$kind)) < $best} {
                set best [expr {abs($gap - $step($mux,$kind))}]
                set move($mux) $kind
            }
        }
        set last [lindex $added($mux) end]
        if {$last ne "" && abs($gap + $step($mux,$last)) < $best} {
            set move($mux) remove
        }
        switch $move($mux) {
            coarse - fine {
                add_delay $mux [dict get $masters $move($mux)]
                lappend added($mux) $move($mux)
            }
            remove {
                remove_delay $mux
                set added($mux) [lrange $added($mux) 0 end-1]
                set move($mux) remove_$last
            }
            default continue
        }
        lappend moves "$mux $move($mux)"
    }
    if {![llength $moves]} break
    detailed_placement
    estimate_parasitics -placement
    foreach mux $muxes {
        set before $mean($mux)
        set mean($mux) [mean_arrival $pins($mux)]
        switch -glob $move($mux) {
            coarse - fine {
                set step($mux,$move($mux)) [expr {max(0.05, $mean($mux) - $before)}]
            }
            remove_* {
                set step($mux,[string range $move($mux) 7 end]) [expr {max(0.05, $before - $mean($mux))}]
            }
        }
    }
    puts [format "shift: round %d, %s, groups at %s ns" $round [join $moves ", "] \
        [join [lmap mux $muxes {format %.3f $mean($mux)}] " "]]
}
foreach mux $muxes {
    puts [format "shift: %s scan_clk arrival %.3f ns after %d delay cells" $mux $mean($mux) [llength $added($mux)]]
}
global_connect

# Re-read the constraints, so that the scan port budgets count from the new mean arrival.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup

# Repair hold on the scan chains, which functional mode leaves untimed. The trees are the
# same in both modes behind the test clock muxes.
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
save_stage $::env(BUILD)/db/4_1_shift.odb
