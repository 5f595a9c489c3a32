# Antenna repair on the routed database

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_2_route.odb 1

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair antennas on the wires as drawn, with diodes beside the gates, in one pass as the
# repair asks for on a detailed route. The SRAMs' run-time LEFs give their input pins a
# gate area, so their nets are judged too. In one session with the route, three passes of
# repair followed by a second detailed route rerouted the whole block from its guides.
check_antennas
repair_antennas -iterations 1 -ratio_margin 10
check_placement
global_connect
detailed_route -output_drc $::env(BUILD)/reports/route_antenna_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas
puts "antenna: repaired after [elapsed $start]"

save_stage $::env(BUILD)/db/5_2_1_antenna.odb
