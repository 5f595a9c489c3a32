// Lane phase detector
module rxdfe_phase_detector (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic phase_rise,
  output logic phase_fall
);

  logic rise_synced;
  logic fall_synced;

  // sample on the rising edge
  rxdfe_sync #(.WIDTH(1)) u_rise_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (toggle),
    .out  (rise_synced)
  );

  // sample on the falling edge
  rxdfe_sync #(.WIDTH(1)) u_fall_sync (
    .clk  (!clk),
    .rst_n(rst_n),
    .in   (toggle),
    .out  (fall_synced)
  );

  // Register both on the rising edge, so that phase_fall is taken half a cycle after phase_rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_rise <= 1'b0;
      phase_fall <= 1'b0;
    end else begin
      phase_rise <= rise_synced;
      phase_fall <= fall_synced;
    end
  end

endmodule
