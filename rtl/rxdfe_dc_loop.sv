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

  logic [14:0]        step_mask;
  logic               update;
  logic signed [11:0] first [2];
  logic signed [11:0] second [2];
  logic signed [11:0] estimate [2];

  // Hold the shift beside the loop, a zero acting as one. The setting comes from the
  // configuration block across the floor, and a new value applies one cycle later. This
  // register holds the mask of the bits that the acc shift drops; each branch holds its own
  // copies of the shift for its samples and for its acc.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_mask <= 15'h0001;
    end else begin
      step_mask <= (shift == 4'd0) ? 15'h0001 : ~(15'h7fff << shift);
    end
  end

  assign update = enable && in_valid;

  assign first[0] = in_i0;
  assign second[0] = in_i1;
  assign first[1] = in_q0;
  assign second[1] = in_q1;

  // one level of full adders: three rows in, a sum row and a carry row out
  function automatic logic [1:0][29:0] full_add(input logic [29:0] a, input logic [29:0] b,
                                                input logic [29:0] c);
    logic [29:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[28:0], 1'b0}, a ^ b ^ c};
  endfunction

  // one loop per branch
  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    logic signed [28:0] acc;
    logic [3:0]         acc_step;
    logic [3:0]         sample_step;
    logic signed [29:0] first_shifted;
    logic signed [29:0] second_shifted;
    logic signed [29:0] acc_shifted;
    logic               acc_exact;
    logic [1:0][29:0]   partial;
    logic [1:0][29:0]   reduced;
    logic [29:0]        next_acc;
    logic signed [28:0] rounded;

    // The acc holds twice the mean with 16 fraction bits. The update stays
    // between acc and the target, so it never leaves 29 bits.
    //
    // acc + (target - acc) >>> s is formed with a single carry-propagate adder. The
    // target (x0 + x1) <<< 16 has 16 zero fraction bits and s is at most 15, so each
    // sample's share of target >>> s is exact, and
    //   (target - acc) >>> s = (x0 <<< 16) >>> s + (x1 <<< 16) >>> s - ceil(acc / 2^s)
    //                        = ... + (~acc >>> s) + (acc[s-1:0] == 0).
    // The four terms are summed by two levels of full adders, and the carry-in
    // supplies the last.
    assign first_shifted = $signed({{2{first[branch][11]}}, first[branch], 16'd0}) >>> sample_step;
    assign second_shifted = $signed({{2{second[branch][11]}}, second[branch], 16'd0}) >>> sample_step;
    // Each copy of the shift drives one branch's two sample shifters or its acc shifter. A
    // single register took 1.1 ns of buffering on release 1.3's route, and one copy for the
    // four sample shifters still took 1.26 ns on the global route that followed. The copies
    // reset to different values, so that synthesis keeps them apart; the loop is idle until
    // the lane is up, long after the first cycle out of reset, in which every copy loads the
    // setting.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_step <= 4'(branch + 2);
        sample_step <= 4'(branch + 4);
      end else begin
        acc_step <= (shift == 4'd0) ? 4'd1 : shift;
        sample_step <= (shift == 4'd0) ? 4'd1 : shift;
      end
    end

    assign acc_shifted = $signed({~acc[28], ~acc}) >>> acc_step;
    assign acc_exact = (acc[14:0] & step_mask) == 15'd0;
    assign partial = full_add(30'({acc[28], acc}), first_shifted, second_shifted);
    assign reduced = full_add(partial[0], partial[1], acc_shifted);
    assign next_acc = reduced[0] + reduced[1] + 30'(acc_exact);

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
