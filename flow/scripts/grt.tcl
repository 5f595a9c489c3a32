# Global routing

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/4_1_shift.odb 1
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

# pins over their slew and capacitance limits at the slow corner
proc electrical {stage} {
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators -scenes slow -max_count 1000000
        set count($check) [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    puts "grt: $count(max_slew) slew and $count(max_capacitance) capacitance violations at ss $stage"
}

# Route, and return the total overflow of the router's final congestion report. The report
# file lists the congested edges of the router's two-dimensional pass, which the layer
# assignment can still clear, so the count is read from the report that it prints.
proc route {args} {
    utl::teeStringBegin
    global_route {*}$args -allow_congestion -verbose
    set text [utl::teeStringEnd]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "global route printed no congestion report"
    }
    return $overflow
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Hold the transmit stages' registers and clock gate copies where the clock stage put them.
# The clock stage groups each gate copy's eight registers within 40 fF; on the release run's
# route the legalisation of this stage's diodes and repair buffers spread one group from 23 x
# 27 um to 139 x 106 um, and 34 transmit clock pins reached 207 ps of slew at tt against 150.
# With these cells held, the same stage kept the groups and its worst transmit clock pin read
# 115 ps at tt. They are released before the database is saved.
set ::tx_locked {}
foreach inst [$block getInsts] {
    if {[string match "u_tx_stage*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::tx_locked $inst
    }
}
puts "grt: [llength $::tx_locked] transmit stage cells held in place"
proc release_tx {} {
    foreach inst $::tx_locked {
        $inst setPlacementStatus PLACED
    }
}

# A buffer at every port that switches, so that no port meets logic directly: on the release
# run's route 194 ports did (the transmit and output buses, whose registers also feed the
# next scan flop, lane 1's data, the resets and two scan inputs). Clock ports and the
# ports held by case analysis are left out by the command. The repairs below size them.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
detailed_placement
check_placement

# Derate the lower layers, which carry the cells' pins and the rails, more than the stock 0.2,
# so that the detailed router finds room at the pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Take the tree builder's rule of double width and spacing off every clock net. The router
# drops a rule net by net where it overflows and starts its passes again each time, and an
# ECO's router left rule nets of the trunk open at their drivers. It takes every clock net
# that drives no register ahead of the signals, so the trunk and the upper levels of each
# tree are routed first.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route with the router's full congestion passes. Overflow that remains stops the stage at
# the end, after the repairs, so that its database can be looked at.
set report $::env(BUILD)/reports/congestion.rpt
file mkdir [file dirname $report]
set overflow [route -congestion_iterations 50 -congestion_report_file $report]
puts "grt: routed after [elapsed $start], overflow $overflow"

# clock skew and timing on the global route
estimate_parasitics -global_routing
report_clock_skew -setup -scenes slow
report_clock_latency -clock core_clk -scenes slow
electrical "after routing"
report_tns
report_wns
report_worst_slack -min

# Repair slew and capacitance on the routed wires. The margins cover the detailed route's
# detours over the global route's: at 10%, release 1.2's route still ended with four pins
# at 1.025 ns at ss, so the margin is 20%. The resizer passes over every net held at a constant, so
# scan_en is freed from the SDC's case value for the repair: its leaf buffers drive up to 41
# scan enables each and left 266 pins over the limit. Wires over 1,000 um are buffered
# whatever their slew, since the resizer's wire model passed the 3.4 mm wire from
# scan_out_buffer_6 to its port at 1.34 ns, and a gain table write data net that it passed
# with 0.63 pF of routed wire reached 2.16 ns at ss after the detailed route.
proc repair_electrical {{margin 20}} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $margin -cap_margin $margin -max_wire_length 1000
    set_case_analysis 0 [get_ports scan_en]
}
repair_electrical
electrical "after slew repair"
# Setup on the routed wires, held to three passes. On the first netlist a full repair of
# 1,220 endpoints had not finished its first pass after 33 minutes. On the global route of
# the closure batch's netlist, before the core reset had its own tree, three passes took 685
# failing endpoints to 192 in 77 s at four threads (TNS -318 to -73 ns). What remains goes to
# the ECO on the extracted route.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -max_passes 3
puts "grt: setup repaired after [elapsed $start]"
report_tns
report_wns
global_route -start_incremental -congestion_iterations 5
detailed_placement
set overflow [route -end_incremental -congestion_iterations 5 -congestion_report_file $report]
estimate_parasitics -global_routing
electrical "after design repair"
puts "grt: design and setup repaired after [elapsed $start], overflow $overflow"

# Repair hold on the routed wires.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
global_route -start_incremental -congestion_iterations 5
detailed_placement
set overflow [route -end_incremental -congestion_iterations 5 -congestion_report_file $report]
estimate_parasitics -global_routing
electrical "after timing repair"
puts "grt: timing repaired after [elapsed $start], overflow $overflow"

# Put diodes on the nets over the antenna ratio ahead of the detailed route, where they cost
# only an incremental global route. The SRAMs' run-time LEFs give each input pin a gate
# area, so their nets are judged too. The margin of 30% leaves room for the detailed
# router's detours, since one diode for each SRAM pin was not enough. The diodes' load puts
# nets just under the slew limit over it again (286 to 532 pins at ss on the closure route),
# so the slew repair runs once more after them.
# The repair's own reroute, and every incremental route below, takes five passes. With the
# 50 of the first route, the reroute after the first round of diodes met overflow at the
# configuration gain registers, dropped a clock rule, started its passes again and took
# 11 minutes. The full route at the end clears what the incremental routes leave.
grt::set_congestion_iterations 5
free_delay_lines
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion -diode_only
global_connect
keep_delay_lines
global_route -start_incremental -congestion_iterations 5
detailed_placement
check_placement
set overflow [route -end_incremental -congestion_iterations 5 -congestion_report_file $report]
estimate_parasitics -global_routing
electrical "after antenna repair"
puts "grt: antennas repaired after [elapsed $start], overflow $overflow"

# Repair slew again for the diodes' load. Estimate on the placement first: the global-route
# estimate keeps the resizer's list of nets edited outside it, here by the diodes, and
# repair_design then stops on it (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental -congestion_iterations 5
detailed_placement
check_placement
set overflow [route -end_incremental -congestion_iterations 5 -congestion_report_file $report]
estimate_parasitics -global_routing
electrical "after the second slew repair"
puts "grt: slew repaired again after [elapsed $start], overflow $overflow"

# Route every net again with the full passes where the incremental routes left overflow (74
# at a density of 0.42), and check the antennas on the final route. On that trial the full
# route cleared the overflow but left 539 nets over the antenna ratio, because the diodes
# were placed for the routes before it.
if {$overflow} {
    set overflow [route -congestion_iterations 50 -congestion_report_file $report]
    puts "grt: routed again after [elapsed $start], overflow $overflow"
}

# Settle the final route. A full route lays the wires anew, so the diodes and buffers of the
# rounds above were judged on other wires: the release route's last full route left 408
# nets over the antenna ratio and 101 pins over the slew limit. Each round puts diodes on
# the nets over the ratio and repairs slew and capacitance with 20% in hand for the detailed
# route's coupling, then routes only the nets that changed, with the full passes, so that
# the route stays the one that the repairs were judged on.
proc electrical_count {} {
    set total 0
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators -scenes slow -max_count 1000000
        incr total [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    return $total
}
grt::set_congestion_iterations 50
for {set round 1} {$round <= 4} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    estimate_parasitics -global_routing
    set pins [electrical_count]
    puts "grt: settling round $round, $violations nets over the antenna ratio, $pins pins over an electrical limit, overflow $overflow, after [elapsed $start]"
    if {!$violations && !$pins && !$overflow} break
    if {$violations} {
        free_delay_lines
        repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion -diode_only
        global_connect
        keep_delay_lines
    }
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    repair_electrical 20
    global_route -start_incremental -congestion_iterations 50
    detailed_placement
    check_placement
    set overflow [route -end_incremental -congestion_iterations 50 -congestion_report_file $report]
    if {$overflow} {
        set overflow [route -congestion_iterations 50 -congestion_report_file $report]
        puts "grt: routed again after [elapsed $start], overflow $overflow"
    }
}
check_antennas

estimate_parasitics -global_routing
electrical "at the end"
report_clock_skew -setup -scenes slow
report_tns
report_wns
report_worst_slack -min
report_design_area
release_tx
if {$overflow} {
    save_stage $::env(BUILD)/db/5_1_grt_failed.odb
    error "global route leaves an overflow of $overflow"
}
save_stage $::env(BUILD)/db/5_1_grt.odb
