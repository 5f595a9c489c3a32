# Placed timing report

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set corner $::env(REPORT_CORNER)
set mode [file rootname [file tail $::env(SDC_FILE)]]

# the unit of a pin: its hierarchy without the leaf cell
proc unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port $name"
    }
    set parts [split [file dirname $name] /]
    set unit [join [lrange $parts 0 end-1] /]
    return [expr {$unit eq "" ? "top" : $unit}]
}

# Sum the slack of the worst path to each endpoint of a clock, and name the units at each
# end of its ten worst paths. The path ends are gone once the timer is asked again.
proc clock_slack {clock delay corner} {
    set ends [find_timing_paths -path_delay $delay -to $clock -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst inf
    set total 0.0
    set failing 0
    set ranked {}
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        lappend ranked [list $slack $end]
    }
    set paths {}
    foreach item [lrange [lsort -real -index 0 $ranked] 0 9] {
        lassign $item slack end
        lappend paths [format "%8.3f ns  from %s (%s)  to %s" $slack [unit [get_property $end startpoint]] \
            [get_name [get_property $end startpoint_clock]] [unit [get_property $end endpoint]]]
    }
    return [list $worst $total $failing [llength $ends] $paths]
}

# totals at the corner
puts "report: mode $mode, setup at $corner, hold at fast, placement parasitics, ideal clocks"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# worst slack and total negative slack of each capture clock, setup and hold
foreach clock [get_clocks *] {
    set name [get_name $clock]
    lassign [clock_slack $clock max $corner] worst total failing count paths
    puts [format "report: %-10s setup wns %8.3f ns  tns %10.3f ns  failing %6d of %6d" $name $worst $total $failing $count]
    foreach path $paths {
        puts [format "report: %-10s path %s" $name $path]
    }
    lassign [clock_slack $clock min fast] worst total failing count
    puts [format "report: %-10s hold  wns %8.3f ns  tns %10.3f ns  failing %6d of %6d" $name $worst $total $failing $count]
}

# Lane capture: data delay from each lane pin to its capture flops, against the 0.4 ns spread.
# Shift mode has no lane clocks, so the lanes are reported in functional mode only.
foreach lane [expr {[llength [get_clocks -quiet lane0_clk]] ? {0 1} : {}}] {
    set delays {}
    foreach port [get_ports lane${lane}_data*] {
        foreach end [find_timing_paths -path_delay max -from $port -corner $corner -group_path_count 4 -endpoint_path_count 2] {
            set points [get_property $end points]
            lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        }
    }
    if {[llength $delays] == 0} {
        error "no lane $lane capture paths found"
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    puts [format "report: lane %d capture data delay %.3f to %.3f ns, spread %.3f ns over %d paths" \
        $lane $low $high [expr {$high - $low}] [llength $delays]]
}

# worst path of each group, then the unconstrained and loose ends
report_checks -path_delay max -group_path_count 1 -corner $corner -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
