// Half-band decimator 2
module rxdfe_hb2
  import rxdfe_coeffs_pkg::*;
(
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic signed [17:0] in_i, in_q, input logic [4:0] in_tag,   // every cycle
  output logic out_valid,                                             // every second cycle
  output logic signed [17:0] out_i, out_q, output logic [4:0] out_tag
);

  localparam int ACC_WIDTH = 37;
  localparam int PAIRS = 3;

  function automatic longint coefficient(input int k);
    case (k)
      0: return HB2_H1;
      1: return HB2_H3;
      default: return HB2_H5;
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

  // phase and start-up count
  logic phase;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (count != 4'd10) count <= count + 4'd1;
      out_valid <= !phase && count == 4'd10;
    end
  end

  // hold the centre-phase sample
  localparam int HELD_BITS = 41;
  logic [HELD_BITS-1:0] held_d, held_q;
  logic [17:0] held_i, held_q_sample;
  logic [4:0] held_tag;

  assign held_d = {in_i, in_q, in_tag};
  assign {held_i, held_q_sample, held_tag} = held_q;

  for (genvar s = 0; s < (HELD_BITS + 31) / 32; s++) begin : g_held
    localparam int LOW = 32 * s;
    localparam int BITS = (HELD_BITS - LOW < 32) ? HELD_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (!phase),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= held_d[LOW +: BITS];
    assign held_q[LOW +: BITS] = stored;
  end

  // delay lines, both phases loaded together at the half rate
  logic [2:0][17:0] even_i, even_q;
  logic [2:0][4:0]  even_tag;
  logic [5:0][17:0] odd_i, odd_q;

  localparam int LINE_BITS = 2 * 3 * 18 + 3 * 5 + 2 * 6 * 18;
  logic [LINE_BITS-1:0] line_d, line_q;

  assign line_d = {even_i[1:0], held_i, even_q[1:0], held_q_sample, even_tag[1:0], held_tag,
                   odd_i[4:0], in_i, odd_q[4:0], in_q};
  assign {even_i, even_q, even_tag, odd_i, odd_q} = line_q;

  for (genvar s = 0; s < (LINE_BITS + 31) / 32; s++) begin : g_line
    localparam int LOW = 32 * s;
    localparam int BITS = (LINE_BITS - LOW < 32) ? LINE_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= line_d[LOW +: BITS];
    assign line_q[LOW +: BITS] = stored;
  end

  // select a branch and pre-add, I on phase 0 and Q on phase 1
  logic [5:0][17:0] odd;
  logic signed [17:0] centre;

  assign odd = phase ? odd_q : odd_i;
  assign centre = phase ? $signed(even_q[2]) : $signed(even_i[2]);

  logic [PAIRS-1:0][18:0] pre;
  logic signed [17:0] centre_p;
  logic [4:0] tag_p;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) pre[k] <= 19'($signed(odd[2 - k])) + 19'($signed(odd[3 + k]));
    centre_p <= centre;
    tag_p <= even_tag[2];
  end

  // sum the shifted pairs, the centre and the offset
  logic [ACC_WIDTH-1:0] sum;
  logic [18:0] row, flipped;

  always_comb begin
    sum = OFFSET + (ACC_WIDTH'({!centre_p[17], centre_p[16:0]}) << 16);
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++) begin
        row = {!pre[k][18], pre[k][17:0]};
        flipped = ~row;
        if (digit(coefficient(k), p) > 0) sum = sum + (ACC_WIDTH'(row) << p);
        if (digit(coefficient(k), p) < 0) sum = sum + (ACC_WIDTH'(flipped) << p);
      end
  end

  // keep the bits above the fraction, then saturate
  logic signed [ACC_WIDTH-COEFF_FRACTION-1:0] scaled;
  logic signed [17:0] clamped;
  logic [4:0] tag_s, tag_c;

  always_ff @(posedge clk) begin
    scaled <= sum[ACC_WIDTH-1:COEFF_FRACTION];
    tag_s <= tag_p;
  end

  always_ff @(posedge clk) begin
    if (scaled > 131071) clamped <= 18'sd131071;
    else if (scaled < -131072) clamped <= -18'sd131072;
    else clamped <= scaled[17:0];
    tag_c <= tag_s;
  end

  // load the outputs, I on phase 1 and Q with the tag on phase 0
  logic gated_clk_i, gated_clk_q;

  rxdfe_clock_gate u_gate_i (
    .clk        (clk),
    .enable     (phase),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_i)
  );

  rxdfe_clock_gate u_gate_q (
    .clk        (clk),
    .enable     (!phase),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_q)
  );

  always_ff @(posedge gated_clk_i) out_i <= clamped;

  always_ff @(posedge gated_clk_q) begin
    out_q <= clamped;
    out_tag <= tag_c;
  end

endmodule
