# Global routing

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/4_1_shift.odb 1
set block [ord::get_db_block]

proc elapsed {start} {
    return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
set start [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derate the lower layers, which carry the cells' pins and the rails, more than the stock 0.2,
# so that the detailed router finds room at the pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Take the tree builder's rule off the nets it built, so that only the trunk keeps double
# width and spacing. The router drops a rule net by net where it overflows and starts its
# passes again each time, and the root net of every buffered gated tree carries one.
set trunk_names {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[regexp {^core_clock_.*_out$} [$net getName]]} {
        lappend trunk_names [$net getName]
    } else {
        $net setNonDefaultRule NULL
    }
}
puts "grt: [llength $trunk_names] trunk nets keep their rule"

# Leave the last few overflowing edges to the detailed router. On this floorplan they lie at
# the transmit pins on the south edge. Clearing them took 29 extra passes of about 25 s, and
# the incremental route after the antenna repair ran for over half an hour.
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::env(BUILD)/reports/congestion.rpt -verbose
puts "grt: routed after [elapsed $start]"

# Antennas and timing are repaired on the routed database. Repaired here, every round
# rerouted a few thousand nets incrementally, and one round of antenna repair had not
# finished after 30 minutes.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_design_area
save_stage $::env(BUILD)/db/5_1_grt.odb
