// DC removal loop
module rxdfe_dc_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [3:0]         shift,
  input  logic               in_valid,
  input  logic signed [11:0] in_i0,
  input  logic signed [11:0] in_q0,
  input  logic signed [11:0] in_i1,
  input  logic signed [11:0] in_q1,
  input  logic [4:0]         in_tag0,
  input  logic [4:0]         in_tag1,
  output logic signed [12:0] out_i0,
  output logic signed [12:0] out_q0,
  output logic signed [12:0] out_i1,
  output logic signed [12:0] out_q1,
  output logic [4:0]         out_tag0,
  output logic [4:0]         out_tag1,
  output logic signed [11:0] dc_i,
  output logic signed [11:0] dc_q
);

  logic [3:0]         step;
  logic               update;
  logic signed [11:0] first [2];
  logic signed [11:0] second [2];
  logic signed [11:0] estimate [2];

  // treat a zero shift as one
  assign step = (shift == 4'd0) ? 4'd1 : shift;
  assign update = enable && in_valid;

  assign first[0] = in_i0;
  assign second[0] = in_i1;
  assign first[1] = in_q0;
  assign second[1] = in_q1;

  // one loop per branch
  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    logic signed [28:0] acc;
    logic signed [12:0] pair_sum;
    logic signed [28:0] target;
    logic signed [29:0] error;
    logic signed [29:0] correction;
    logic signed [29:0] next_acc;
    logic signed [28:0] rounded;

    // The acc holds twice the mean with 16 fraction bits. The update stays
    // between acc and the target, so it never leaves 29 bits.
    assign pair_sum = first[branch] + second[branch];
    assign target = $signed({pair_sum, 16'd0});
    assign error = target - acc;
    assign correction = error >>> step;
    assign next_acc = acc + correction;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc <= '0;
      end else if (update) begin
        acc <= next_acc[28:0];
      end
    end

    // round half up to an integer mean
    assign rounded = acc + 29'sd65536;
    assign estimate[branch] = rounded[28:17];
  end

  // subtract the estimate held at the start of the cycle
  always_ff @(posedge clk) begin
    out_i0 <= in_i0 - estimate[0];
    out_i1 <= in_i1 - estimate[0];
    out_q0 <= in_q0 - estimate[1];
    out_q1 <= in_q1 - estimate[1];
    dc_i <= estimate[0];
    dc_q <= estimate[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag0 <= '0;
      out_tag1 <= '0;
    end else begin
      out_tag0 <= in_tag0;
      out_tag1 <= in_tag1;
    end
  end

endmodule
