// Lane phase detector
module rxdfe_phase_detector (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic phase_rise,
  output logic phase_fall,
  output logic near_rise,
  output logic toggling
);

  logic rise_synced;
  logic fall_synced;
  logic delayed_toggle;
  logic delayed_rise_synced;
  logic delayed_fall_synced;
  logic delayed_rise_last;
  logic delayed_fall_last;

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

  // delay the toggle by about a quarter cycle
  rxdfe_delay_line u_delay (
    .in (toggle),
    .out(delayed_toggle)
  );

  // Sample the delayed toggle on both edges. These synchronisers are named apart from
  // u_*_sync, so that the SDC's bounds on the delay line are the only ones on their inputs.
  rxdfe_sync #(.WIDTH(1)) u_delayed_rise (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (delayed_toggle),
    .out  (delayed_rise_synced)
  );

  rxdfe_sync #(.WIDTH(1)) u_delayed_fall (
    .clk  (!clk),
    .rst_n(rst_n),
    .in   (delayed_toggle),
    .out  (delayed_fall_synced)
  );

  // Register all on the rising edge, so that each falling-edge sample is taken half a
  // cycle after the rising-edge one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_rise <= 1'b0;
      phase_fall <= 1'b0;
      near_rise <= 1'b0;
      toggling <= 1'b0;
      delayed_rise_last <= 1'b0;
      delayed_fall_last <= 1'b0;
    end else begin
      phase_rise <= rise_synced;
      phase_fall <= fall_synced;
      near_rise <= delayed_rise_synced ^ delayed_fall_synced;

      // Both delayed samples change in every cycle while the lane runs and the delay
      // line passes the toggle.
      delayed_rise_last <= delayed_rise_synced;
      delayed_fall_last <= delayed_fall_synced;
      toggling <= (delayed_rise_synced != delayed_rise_last) && (delayed_fall_synced != delayed_fall_last);
    end
  end

endmodule
