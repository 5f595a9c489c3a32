# Tap cells

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage $::env(BUILD)/db/2_3_pins.odb

# Cut the rows round each macro's halo, then insert a tap at least every 14 um of each row.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

set taps [llength [get_cells -filter "ref_name == sky130_fd_sc_hd__tapvpwrvgnd_1" *]]
puts "taps: $taps tap cells in [llength [[ord::get_db_block] getRows]] rows"

save_stage $::env(BUILD)/db/2_4_taps.odb
