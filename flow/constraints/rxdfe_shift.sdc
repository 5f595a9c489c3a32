# rxdfe scan shift mode

# scan clock, through the test clock mux at every functional root
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Select scan_clk at the clock muxes and the scan inputs at every flop, because shift
# mode only moves the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# Scan ports take 40% of the scan period each side. The tester may change scan_in and
# sample scan_out right at the clock edge, so the minimum delays are 0.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]

# The tester holds the functional pins while it shifts. They keep the same budget, because
# their flops and the reset bypass still run on scan_clk.
set functional_inputs [get_ports {lane0_data[*] lane1_data[*] tx_in_data[*] tx_in_valid cfg_data[*] cfg_valid out_ready core_rst_n lane0_rst_n lane1_rst_n tx_rst_n}]
set functional_outputs [get_ports {atten0_code[*] atten1_code[*] tx_out_data[*] tx_out_valid cfg_ready out_data[*] out_tag[*] out_valid}]
set_input_delay {*}$scan_outside -min 16.0 $functional_inputs
set_input_delay {*}$scan_outside -max 16.0 $functional_inputs
set_output_delay {*}$scan_outside -min 16.0 $functional_outputs
set_output_delay {*}$scan_outside -max 16.0 $functional_outputs
