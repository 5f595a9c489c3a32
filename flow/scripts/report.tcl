# Placed timing report

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/3_place.odb
estimate_parasitics -placement
set corner $::env(REPORT_CORNER)

# totals at the corner
puts "report: mode [file rootname [file tail $::env(SDC_FILE)]], corner $corner, placement parasitics"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# worst slack and total negative slack of each capture clock
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -to $clock -corner $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst inf
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts [format "report: %-10s setup wns %8.3f ns  tns %10.3f ns  endpoints %d" $name $worst $total [llength $ends]]
}

# worst path of each group, then the unconstrained and loose ends
report_checks -path_delay max -group_path_count 1 -corner $corner -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
