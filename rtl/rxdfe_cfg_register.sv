// Configuration register
module rxdfe_cfg_register #(
  parameter int          WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  // Registers of one or two bits take a load mux, because a gate cell costs more than the flops it would save.
  if (WIDTH > 2) begin : gated
    logic gated_clk;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= data;
      end
    end
  end else begin : plain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else if (load) begin
        value <= data;
      end
    end
  end

endmodule
