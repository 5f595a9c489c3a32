// Tap memory, 256 x 32
module rxdfe_sram_taps (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        select_n;
  logic        read_pending;
  logic        capture_clk;
  logic [31:0] macro_data;

  // keep the macro idle during shift
  assign select_n = !(request && !scan_en);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (select_n),
    .web0  (!write),
    .wmask0(4'hf),
    .addr0 (address),
    .din0  (write_data),
    .dout0 (macro_data),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 ()
  );

  // capture read data at the next rising edge
  always_ff @(posedge clk) begin
    read_pending <= request && !write && !scan_en;
  end

  rxdfe_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
