# Parasitics of the detailed route, for the ECO stage
#
# Extraction rewrites the router's wires (it drops the patches), and the detailed router then
# stops on diagonal segments (DRT-1010) when it routes that database again. So the routed
# database is extracted in a session of its own, which saves nothing but the SPEF.

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/5_2_route.odb 1

set spef $::env(BUILD)/eco/routed.spef
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "extract: [file tail $spef] written"
