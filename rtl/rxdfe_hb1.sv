// Half-band decimator 1
module rxdfe_hb1
  import rxdfe_coeffs_pkg::*;
(
  input  logic clk, input logic rst_n,
  input  logic signed [17:0] in_i0, in_q0, in_i1, in_q1,   // s0 earlier
  input  logic [4:0] in_tag0, in_tag1,
  output logic signed [17:0] out_i, out_q,                 // one sample every cycle
  output logic [4:0] out_tag
);

  localparam int ACC_WIDTH = 37;
  localparam logic signed [ACC_WIDTH-1:0] HALF = ACC_WIDTH'(1) <<< (COEFF_FRACTION - 1);

  function automatic logic signed [17:0] saturate(input logic signed [ACC_WIDTH-1:0] acc);
    logic signed [ACC_WIDTH-COEFF_FRACTION-1:0] scaled;
    scaled = acc[ACC_WIDTH-1:COEFF_FRACTION];
    if (scaled > 131071) return 18'sd131071;
    if (scaled < -131072) return -18'sd131072;
    return scaled[17:0];
  endfunction

  // history of the odd samples and the centre
  logic [2:0][17:0] odd_i, odd_q;
  logic signed [17:0] centre_i, centre_q;
  logic [4:0] centre_tag;

  always_ff @(posedge clk) begin
    odd_i <= {odd_i[1:0], in_i1};
    odd_q <= {odd_q[1:0], in_q1};
    centre_i <= in_i0;
    centre_q <= in_q0;
    centre_tag <= in_tag0;
  end

  // symmetric pre-add
  logic signed [18:0] inner_i, inner_q, outer_i, outer_q;
  logic signed [17:0] middle_i, middle_q;
  logic [4:0] tag_p;

  always_ff @(posedge clk) begin
    inner_i <= 19'($signed(odd_i[0])) + 19'($signed(odd_i[1]));
    inner_q <= 19'($signed(odd_q[0])) + 19'($signed(odd_q[1]));
    outer_i <= 19'(in_i1) + 19'($signed(odd_i[2]));
    outer_q <= 19'(in_q1) + 19'($signed(odd_q[2]));
    middle_i <= centre_i;
    middle_q <= centre_q;
    tag_p <= centre_tag;
  end

  // constant multiplies
  logic signed [ACC_WIDTH-1:0] product1_i, product1_q, product3_i, product3_q;
  logic signed [ACC_WIDTH-1:0] product0_i, product0_q;
  logic [4:0] tag_m;

  always_ff @(posedge clk) begin
    product1_i <= ACC_WIDTH'(inner_i) * HB1_H1;
    product1_q <= ACC_WIDTH'(inner_q) * HB1_H1;
    product3_i <= ACC_WIDTH'(outer_i) * HB1_H3;
    product3_q <= ACC_WIDTH'(outer_q) * HB1_H3;
    product0_i <= ACC_WIDTH'(middle_i) * HB1_H0;
    product0_q <= ACC_WIDTH'(middle_q) * HB1_H0;
    tag_m <= tag_p;
  end

  // sum with the rounding half
  logic signed [ACC_WIDTH-1:0] sum_i, sum_q;
  logic [4:0] tag_s;

  always_ff @(posedge clk) begin
    sum_i <= product0_i + product1_i + product3_i + HALF;
    sum_q <= product0_q + product1_q + product3_q + HALF;
    tag_s <= tag_m;
  end

  // shift and saturate
  always_ff @(posedge clk) begin
    out_i <= saturate(sum_i);
    out_q <= saturate(sum_q);
    out_tag <= tag_s;
  end

endmodule
