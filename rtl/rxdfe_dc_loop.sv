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
    logic signed [29:0] target_shifted;
    logic signed [29:0] acc_shifted;
    logic               acc_exact;
    logic [29:0]        partial_sum;
    logic [29:0]        partial_majority;
    logic [29:0]        partial_carry;
    logic [29:0]        next_acc;
    logic signed [28:0] rounded;

    // The acc holds twice the mean with 16 fraction bits. The update stays
    // between acc and the target, so it never leaves 29 bits.
    //
    // acc + (target - acc) >>> s is formed with a single carry-propagate adder. The
    // target has 16 zero fraction bits and s is at most 15, so target >>> s is exact,
    // and (target - acc) >>> s = (target >>> s) - ceil(acc / 2^s)
    //                           = (target >>> s) + (~acc >>> s) + (acc[s-1:0] == 0).
    // The three terms are summed in carry-save form, and the carry-in supplies the last.
    assign pair_sum = first[branch] + second[branch];
    assign target_shifted = $signed({pair_sum[12], pair_sum, 16'd0}) >>> step;
    assign acc_shifted = $signed({~acc[28], ~acc}) >>> step;
    assign acc_exact = (acc[14:0] & ~(15'h7fff << step)) == 15'd0;
    assign partial_sum = 30'({acc[28], acc}) ^ target_shifted ^ acc_shifted;
    assign partial_majority = 30'({acc[28], acc}) & target_shifted
                              | 30'({acc[28], acc}) & acc_shifted
                              | target_shifted & acc_shifted;
    assign partial_carry = {partial_majority[28:0], 1'b0};
    assign next_acc = partial_sum + partial_carry + 30'(acc_exact);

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
