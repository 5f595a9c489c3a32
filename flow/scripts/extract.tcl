# Parasitics of the detailed route at one corner (EXTRACT_CORNER), for the ECO and clock
# balance stages
#
# Extraction rewrites the router's wires (it drops the patches), and the detailed router then
# stops on diagonal segments (DRT-1010) when it routes that database again. So the routed
# database is extracted in a session of its own, which saves nothing but the SPEF.

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/rc.tcl
open_stage $::env(BUILD)/db/5_2_route.odb 1
extract_corner $::env(EXTRACT_CORNER) $::env(BUILD)/eco/routed_$::env(EXTRACT_CORNER).spef
