// Transmit pipeline stage
module rxdfe_tx_stage (
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic [127:0] in_data, input logic in_valid,
  output logic [127:0] out_data, output logic out_valid
);

  localparam int SLICE = 32;

  // load data in gated slices
  for (genvar s = 0; s < 128 / SLICE; s++) begin : slice
    logic             gated_clk;
    logic [SLICE-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= in_data[SLICE*s +: SLICE];
    end

    assign out_data[SLICE*s +: SLICE] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
