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

# Scan ports take 40% of the scan period each side, except scan_in, which keeps 20%. A
# chain whose head is a falling-edge register samples scan_in half a period after the
# rising edge, behind a shorter clock tree than the core's. The tester may change scan_in
# and sample scan_out right at the clock edge, so the minimum delays are 0.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max 8.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]

# The tester holds the functional pins while it shifts. They keep the same budget, because
# their flops and the reset bypass still run on scan_clk.
set functional_inputs [get_ports {lane0_data[*] lane1_data[*] tx_in_data[*] tx_in_valid cfg_data[*] cfg_valid out_ready}]
set functional_outputs [get_ports {atten0_code[*] atten1_code[*] tx_out_data[*] tx_out_valid cfg_ready out_data[*] out_tag[*] out_valid}]
set_input_delay {*}$scan_outside -min 16.0 $functional_inputs
set_input_delay {*}$scan_outside -max 16.0 $functional_inputs
set_output_delay {*}$scan_outside -min 16.0 $functional_outputs
set_output_delay {*}$scan_outside -max 16.0 $functional_outputs

# The reset pins reach the registers through the test-mode bypass. The tester moves them
# within 8.0 ns of a rising scan_clk edge, so that the falling-edge lane registers recover
# half a period later.
set reset_inputs [get_ports {core_rst_n lane0_rst_n lane1_rst_n tx_rst_n}]
set_input_delay {*}$scan_outside -min 8.0 $reset_inputs
set_input_delay {*}$scan_outside -max 8.0 $reset_inputs

# Every scan flop takes its scan data input while scan_en is held at 1, so no shift path
# ends at its functional data input. Before the flow places scan flops this matches no pin.
set functional_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *__sdf*" *] -filter "name == D"]
if {[llength $functional_data_pins]} {
    set_false_path -to $functional_data_pins
}

# lane phase delay lines
# The delay lines in the phase detectors end only at the functional data inputs of their
# first stages, which the false path above takes out of shift mode, and no chain passes
# through them. They get no bound here, and their window is timed in functional mode.
