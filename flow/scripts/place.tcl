# Global placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_8_fences.odb

# Signals stay on met1 to met4, since met5 carries only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Keep tie cells one site clear of their neighbours, which npc.2 needs on sky130.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# timing-driven placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# repair slew, capacitance and fanout, then legalise
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $::env(BUILD)/db/3_place.odb
