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
  localparam int PAIRS = 2;

  function automatic longint coefficient(input int k);
    case (k)
      0: return HB1_H1;
      default: return HB1_H3;
    endcase
  endfunction

  // canonical signed digit of a coefficient at one bit position
  function automatic int digit(input longint value, input int position);
    longint rest;
    int result;
    rest = value;
    result = 0;
    for (int p = 0; p <= position; p++) begin
      result = (rest & 1) ? 2 - int'(rest & 3) : 0;
      rest = (rest - result) >>> 1;
    end
    return result;
  endfunction

  // Every pre-added pair enters the sum as offset binary (pair + 2**18), or its
  // complement for a negative digit, so that no row needs sign extension. The
  // offsets, the centre offset and the rounding half are folded into this constant.
  function automatic logic [ACC_WIDTH-1:0] offset();
    longint total;
    total = 64'sd1 <<< (COEFF_FRACTION - 1);
    total -= 64'sd1 <<< (17 + 16);
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++) begin
        if (digit(coefficient(k), p) > 0) total -= 64'sd1 <<< (18 + p);
        if (digit(coefficient(k), p) < 0) total -= ((64'sd1 <<< 18) - 1) <<< p;
      end
    return ACC_WIDTH'(total);
  endfunction

  localparam logic [ACC_WIDTH-1:0] OFFSET = offset();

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

  // symmetric pre-add, per branch
  logic [1:0][1:0][18:0] pre;
  logic [1:0][17:0] middle;
  logic [4:0] tag_p;

  always_ff @(posedge clk) begin
    pre[0][0] <= 19'($signed(odd_i[0])) + 19'($signed(odd_i[1]));
    pre[0][1] <= 19'(in_i1) + 19'($signed(odd_i[2]));
    pre[1][0] <= 19'($signed(odd_q[0])) + 19'($signed(odd_q[1]));
    pre[1][1] <= 19'(in_q1) + 19'($signed(odd_q[2]));
    middle <= {centre_q, centre_i};
    tag_p <= centre_tag;
  end

  // sum the shifted pairs, the centre and the offset, keeping the bits above the fraction
  logic [1:0][ACC_WIDTH-1:0] sum;
  logic [18:0] row, flipped;
  logic [1:0][ACC_WIDTH-COEFF_FRACTION-1:0] scaled;
  logic [4:0] tag_s;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sum[b] = OFFSET + (ACC_WIDTH'({!middle[b][17], middle[b][16:0]}) << 16);
      for (int k = 0; k < PAIRS; k++)
        for (int p = 0; p < COEFF_WIDTH; p++) begin
          row = {!pre[b][k][18], pre[b][k][17:0]};
          flipped = ~row;
          if (digit(coefficient(k), p) > 0) sum[b] = sum[b] + (ACC_WIDTH'(row) << p);
          if (digit(coefficient(k), p) < 0) sum[b] = sum[b] + (ACC_WIDTH'(flipped) << p);
        end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) scaled[b] <= sum[b][ACC_WIDTH-1:COEFF_FRACTION];
    tag_s <= tag_p;
  end

  // saturate
  logic [1:0][17:0] clamped;
  logic [4:0] tag_c;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if ($signed(scaled[b]) > 131071) clamped[b] <= 18'sd131071;
      else if ($signed(scaled[b]) < -131072) clamped[b] <= -18'sd131072;
      else clamped[b] <= scaled[b][17:0];
    end
    tag_c <= tag_s;
  end

  // output registers
  always_ff @(posedge clk) begin
    out_i <= clamped[0];
    out_q <= clamped[1];
    out_tag <= tag_c;
  end

endmodule
