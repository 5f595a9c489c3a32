# Parasitics of the antenna stage's route at one corner (EXTRACT_CORNER), for the ECO stage,
# in a session of its own, since extraction rewrites the wires that the ECO routes again
# (flow/scripts/extract.tcl)

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/rc.tcl
open_stage $::env(BUILD)/db/5_4_antenna.odb 1
extract_corner $::env(EXTRACT_CORNER) $::env(BUILD)/eco/antenna_$::env(EXTRACT_CORNER).spef
