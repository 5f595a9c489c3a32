# Detailed routing

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_1_grt.odb 1

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route along the global router's guides, which the database keeps, and stop after
# ROUTE_ITERATIONS passes, so that a route that stalls still saves its database.
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1
puts "route: routed after [elapsed $start]"

# Save the route before antennas are repaired, which runs as a stage of its own.
check_antennas
save_stage $::env(BUILD)/db/5_2_route.odb
