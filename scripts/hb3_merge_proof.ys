# HB3 quarter sign bit proof

# stand-in for the kit's clock gate cell
read_verilog -lib <<EOT
module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOT

# elaborate the decimator alone
read_slang --top rxdfe_hb3 rtl/rxdfe_pkg.sv rtl/rxdfe_coeffs_pkg.sv rtl/rxdfe_clock_gate.sv rtl/rxdfe_hb3.sv
prep -top rxdfe_hb3
async2sync

# Remove the clock gates, which sat cannot model. Their clocks become free, so every
# gated store may load on any step, which only widens the states the induction starts from.
delete t:sky130_fd_sc_hd__sdlclkp_2
select -assert-count 1 w:quarter_q

# Bit 36 of the first quarter copies bit 35 from the first clock on. The quarters have no
# reset, so the first step is left out of the proof.
sat -tempinduct -seq 1 -maxsteps 4 -timeout 300 -verify -prove quarter_q[36] quarter_q[35] -show quarter_q[36:34] rxdfe_hb3
