# Detailed routing

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_1_grt.odb 1

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# route along the global router's guides, which the database keeps
# Stop after ROUTE_ITERATIONS passes, so that a route that stalls still saves its database.
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1
puts "route: routed after [elapsed $start]"

# Repair antennas on the wires as drawn, with diodes beside the gates, and route the diodes.
# The SRAMs' run-time LEFs give their input pins a gate area, so their nets are judged too.
check_antennas
repair_antennas -iterations 3 -ratio_margin 10
check_placement
global_connect
detailed_route -output_drc $::env(BUILD)/reports/route_antenna_drc.rpt \
    -verbose 1
check_antennas
puts "route: antennas repaired after [elapsed $start]"

save_stage $::env(BUILD)/db/5_2_route.odb
