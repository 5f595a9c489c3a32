// Phase detector delay line

module rxdfe_delay_line (
  input  logic in,
  output logic out
);

`ifdef RXDFE_DELAY_MODEL
  // Take the delay from the testbench's settings, so that one run can cover both bounds.
  initial rxdfe_sim_pkg::delay_model = 1'b1;

  always @(in) out <= #(rxdfe_sim_pkg::delay_ps * 1ps) in;
`else
  localparam int STAGES = 3;

  logic [STAGES:0] tap;

  assign tap[0] = in;

  // Build the chain from kit cells so that synthesis keeps it. The SDC bounds the
  // whole path from the lane clock to the sampling flops.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sky130_fd_sc_hd__dlygate4sd3_1 u_cell (
      .A(tap[stage]),
      .X(tap[stage+1])
    );
  end

  assign out = tap[STAGES];
`endif

endmodule
