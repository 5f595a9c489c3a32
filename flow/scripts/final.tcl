# Fill and final views

source $::env(FLOW_DIR)/scripts/open.tcl
# the ECO stage's database (flow/flow.mk)
open_stage $::env(BUILD)/db/$::env(FINAL_INPUT).odb 1

# fill the empty sites and connect the fill to the rails
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Write the database and the DEF before any extraction, which drops the router's patches.
file mkdir $::env(BUILD)/final
save_stage $::env(BUILD)/db/6_final.odb
write_db $::env(BUILD)/final/rxdfe.odb
write_def $::env(BUILD)/final/rxdfe.def
write_verilog $::env(BUILD)/final/rxdfe.v
