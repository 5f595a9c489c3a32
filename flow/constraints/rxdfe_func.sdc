# rxdfe functional mode

# core clock
create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.334 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# lane clocks, both edges used
create_clock -name lane0_clk -period 11.111 [get_ports lane0_clk]
create_clock -name lane1_clk -period 11.111 [get_ports lane1_clk]
set_clock_uncertainty -setup 0.334 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {lane0_clk lane1_clk}]

# transmit clock
create_clock -name tx_clk -period 10.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.300 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.050 [get_clocks tx_clk]

# Hold the test clock muxes on the functional clocks and keep scan enables low, because
# functional mode never shifts and scan_clk reaches the registers only through the muxes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan data inputs
# Functional mode never selects a scan flop's scan data input, because scan_en is held at 0,
# and the testbench asserts scan_en low at every core clock edge. Bound every path into
# those pins, the chains' crossings between domains included, to the shortest period
# (tx_clk) without clock latency, and take off their hold checks. Shift mode times the
# chains. Before scan flops are placed in the flow this matches no pin.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
    set_max_delay -ignore_clock_latency 10.0 -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}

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

# The SRAMs' second port is unused. The wrappers tie clk1 low and csb1 high, so the timer
# sees a constant on each clk1 pin and times nothing on that port. No clock is created there.

# lane data, timed at the pins against each lane clock edge
set_input_delay -clock lane0_clk -min 1.8 [get_ports {lane0_data[*]}]
set_input_delay -clock lane0_clk -max 3.756 [get_ports {lane0_data[*]}]
set_input_delay -clock lane0_clk -clock_fall -min 1.8 -add_delay [get_ports {lane0_data[*]}]
set_input_delay -clock lane0_clk -clock_fall -max 3.756 -add_delay [get_ports {lane0_data[*]}]
set_input_delay -clock lane1_clk -min 1.8 [get_ports {lane1_data[*]}]
set_input_delay -clock lane1_clk -max 3.756 [get_ports {lane1_data[*]}]
set_input_delay -clock lane1_clk -clock_fall -min 1.8 -add_delay [get_ports {lane1_data[*]}]
set_input_delay -clock lane1_clk -clock_fall -max 3.756 -add_delay [get_ports {lane1_data[*]}]

# configuration link and output, against the core clock's mean arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {cfg_data[*] cfg_valid out_ready}]
set core_outputs [get_ports {cfg_ready out_data[*] out_tag[*] out_valid}]
set_input_delay {*}$core_outside -min 5.0 $core_inputs
set_input_delay {*}$core_outside -max 5.0 $core_inputs
set_output_delay {*}$core_outside -min 5.0 $core_outputs
set_output_delay {*}$core_outside -max 5.0 $core_outputs

# attenuator codes
set atten_outputs [get_ports {atten0_code[*] atten1_code[*]}]
set_output_delay {*}$core_outside -min 4.4 $atten_outputs
set_output_delay {*}$core_outside -max 4.4 $atten_outputs

# transmit pass-through
set tx_outside [at_mean_arrival tx_clk]
set tx_inputs [get_ports {tx_in_data[*] tx_in_valid}]
set tx_outputs [get_ports {tx_out_data[*] tx_out_valid}]
set_input_delay {*}$tx_outside -min 5.0 $tx_inputs
set_input_delay {*}$tx_outside -max 5.0 $tx_inputs
set_output_delay {*}$tx_outside -min 5.0 $tx_outputs
set_output_delay {*}$tx_outside -max 5.0 $tx_outputs

# scan ports
# Functional mode never shifts, but scan_in still reaches the chains' first scan data inputs
# and scan_out shows each chain's last register, which can belong to any domain. Nothing
# outside samples them in this mode, so they get no external delay, and every path through
# them is bounded like the scan data inputs, to the shortest period without clock latency
# and without a hold check.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside 0.0 $scan_inputs
set_output_delay {*}$core_outside 0.0 $scan_outputs
# Before the chains are stitched the scan outputs are tied low, so the bound is left out.
set scan_outputs_stitched 1
if {[llength [info commands sta::pin_sim_logic_value]]} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet {scan_out[*]}] -filter "direction == output"] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set scan_outputs_stitched 0
        }
    }
}
if {$scan_outputs_stitched} {
    set_max_delay -ignore_clock_latency 10.0 -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}

# reset inputs
# The reset pins are asynchronous. Bound each from the pin to its synchroniser's two flops
# within one period of the domain, since release is taken two edges later.
set_max_delay -ignore_clock_latency 11.111 -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync/*/RESET_B]
# No hold check on an asynchronous pin, because its synchroniser absorbs any arrival.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the lane 0 reset pin like the core reset.
set_max_delay -ignore_clock_latency 11.111 -from [get_ports lane0_rst_n] -to [get_pins u_lane0_reset_sync/*/RESET_B]
# No hold check on the asynchronous lane 0 reset pin.
set_false_path -hold -from [get_ports lane0_rst_n]
# Bound the lane 1 reset pin like the core reset.
set_max_delay -ignore_clock_latency 11.111 -from [get_ports lane1_rst_n] -to [get_pins u_lane1_reset_sync/*/RESET_B]
# No hold check on the asynchronous lane 1 reset pin.
set_false_path -hold -from [get_ports lane1_rst_n]
# Bound the transmit reset pin within one transmit period.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports tx_rst_n] -to [get_pins u_tx_reset_sync/*/RESET_B]
# No hold check on the asynchronous transmit reset pin.
set_false_path -hold -from [get_ports tx_rst_n]

# lane to core crossings
# The lane clocks share the core clock's source at an unknown phase, so they are timed as
# asynchronous. Each crossing is bounded to one core period of wire and logic, without
# clock latency, and has no hold check, because a synchroniser or the pointers cover it.
set gray_sync [get_pins u_lane*/u_pointer_*/meta*/D]
set toggle_sync [get_pins u_lane*/u_phase/u_*_sync/meta*/D]
set running_sync [get_pins u_lane*/u_running_sync/meta*/D]
set buffer_words [get_cells u_lane*/u_capture/g_entry*word*]

# The Gray write pointer changes one bit a lane cycle, and its synchroniser samples it on
# either core edge. Bound the pointer bits alike, so that they arrive within one period.
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks {lane0_clk lane1_clk}] -to $gray_sync
# The synchroniser takes the pointer at any phase, so no hold check applies.
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk}] -to $gray_sync

# The lane toggle feeds the phase detector's rising- and falling-edge synchronisers. Bound
# it so that both see the same lane edge within one period.
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks {lane0_clk lane1_clk}] -to $toggle_sync
# The phase detector samples the toggle at any phase, so no hold check applies.
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk}] -to $toggle_sync

# The running flag leaves lane reset once and is synchronised in the core domain.
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks {lane0_clk lane1_clk}] -to $running_sync
# The running flag is synchronised, so no hold check applies.
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk}] -to $running_sync

# The core side reads a buffer word only once the synchronised write pointer has passed it,
# two or more core cycles after the write. Bound the word path to one core period so that
# the word settles before the pointer that releases it.
set_max_delay -ignore_clock_latency 11.111 -from $buffer_words -to [get_clocks core_clk]
# A word is held for several cycles before it is read, so no hold check applies.
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# lane phase delay lines
# Firmware's choice of start edge flips where the delayed toggle crosses a core edge, so
# the path from the lane clock through the delay cells to the delayed first stages is held
# in a window at every corner, without clock latency. The timer takes the flop's hold and
# setup time into the bounds, which leaves an arrival of at least 1.30 ns at ff and at most
# 5.21 ns at ss (lane buffer chapter, Delay line). The stages are named apart from
# u_*_sync, so the toggle's one-period bound and false hold path above do not reach them.
set delayed_sync [get_pins u_lane*/u_phase/u_delayed_*/meta*/D]

# Hold the delay line's shortest path above 1.35 ns, which sets the margin at ff.
set_min_delay -ignore_clock_latency 1.35 -from [get_clocks {lane0_clk lane1_clk}] -to $delayed_sync
# Hold its longest path below 5.9 ns, which sets the margin at ss.
set_max_delay -ignore_clock_latency 5.9 -from [get_clocks {lane0_clk lane1_clk}] -to $delayed_sync
