// Attenuator gain compensation
module rxdfe_gain_comp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [511:0]       gain_table,
  input  logic signed [12:0] in_i0,
  input  logic signed [12:0] in_q0,
  input  logic signed [12:0] in_i1,
  input  logic signed [12:0] in_q1,
  input  logic [4:0]         in_tag0,
  input  logic [4:0]         in_tag1,
  output logic signed [17:0] out_i0,
  output logic signed [17:0] out_q0,
  output logic signed [17:0] out_i1,
  output logic signed [17:0] out_q1,
  output logic [4:0]         out_tag0,
  output logic [4:0]         out_tag1
);

  logic [15:0]        gain0;
  logic [15:0]        gain1;
  logic signed [12:0] held_i0;
  logic signed [12:0] held_q0;
  logic signed [12:0] held_i1;
  logic signed [12:0] held_q1;
  logic [4:0]         held_tag0;
  logic [4:0]         held_tag1;

  // multiply, round half up, saturate to 18 bits
  function automatic logic signed [17:0] scale(input logic signed [12:0] sample, input logic [15:0] gain);
    logic signed [29:0] product;
    logic signed [19:0] rounded;
    product = sample * $signed({1'b0, gain});
    rounded = 20'((product + 30'sd512) >>> 10);
    if (rounded > 20'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -20'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  // look up the gain of each sample
  always_ff @(posedge clk) begin
    gain0 <= gain_table[16*in_tag0 +: 16];
    gain1 <= gain_table[16*in_tag1 +: 16];
    held_i0 <= in_i0;
    held_q0 <= in_q0;
    held_i1 <= in_i1;
    held_q1 <= in_q1;
  end

  // apply it
  always_ff @(posedge clk) begin
    out_i0 <= scale(held_i0, gain0);
    out_q0 <= scale(held_q0, gain0);
    out_i1 <= scale(held_i1, gain1);
    out_q1 <= scale(held_q1, gain1);
  end

  // tags follow their samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag0 <= '0;
      held_tag1 <= '0;
      out_tag0 <= '0;
      out_tag1 <= '0;
    end else begin
      held_tag0 <= in_tag0;
      held_tag1 <= in_tag1;
      out_tag0 <= held_tag0;
      out_tag1 <= held_tag1;
    end
  end

endmodule
