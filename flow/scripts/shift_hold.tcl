# Shift-mode hold repair

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/4_cts.odb 1

set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair slew and capacitance on the scan enable and test mode trees. Case analysis holds
# both pins constant in either mode and the resizer skips a constant net, which left 6.2 ns
# of slew on the scan enable branches, so the cases are lifted for this repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Repair hold on the scan chains, which functional mode leaves untimed. The trees are the
# same in both modes behind the test clock muxes.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
save_stage $::env(BUILD)/db/4_1_shift.odb
