// Half-band decimator 3
module rxdfe_hb3
  import rxdfe_coeffs_pkg::*;
(
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic in_valid,                                              // every second cycle
  input  logic signed [17:0] in_i, in_q, input logic [4:0] in_tag,
  output logic out_valid,                                             // every fourth cycle
  output logic signed [17:0] out_i, out_q, output logic [4:0] out_tag
);

  localparam int ACC_WIDTH = 37;
  localparam int PAIRS = 9;

  function automatic logic signed [17:0] saturate(input logic signed [ACC_WIDTH-1:0] acc);
    logic signed [ACC_WIDTH-COEFF_FRACTION-1:0] scaled;
    scaled = acc[ACC_WIDTH-1:COEFF_FRACTION];
    if (scaled > 131071) return 18'sd131071;
    if (scaled < -131072) return -18'sd131072;
    return scaled[17:0];
  endfunction

  function automatic longint coefficient(input int k);
    case (k)
      0: return HB3_H1;
      1: return HB3_H3;
      2: return HB3_H5;
      3: return HB3_H7;
      4: return HB3_H9;
      5: return HB3_H11;
      6: return HB3_H13;
      7: return HB3_H15;
      default: return HB3_H17;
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

  // quarter of the sum that takes each row, dealing the rows out in turn
  function automatic logic [PAIRS*COEFF_WIDTH-1:0][1:0] quarters();
    int rows;
    rows = 0;
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++) begin
        quarters[k * COEFF_WIDTH + p] = 2'(rows % 4);
        if (digit(coefficient(k), p) != 0) rows++;
      end
  endfunction

  localparam logic [PAIRS*COEFF_WIDTH-1:0][1:0] QUARTER = quarters();

  // input parity and line load
  logic parity;
  logic hold_load, line_load;

  assign hold_load = in_valid && !parity;
  assign line_load = in_valid && parity;

  // Cycle k after a line load raises since_load[k-1]. The lines hold still for four
  // cycles, and the results must not change before out_valid, so I is pre-added in
  // the second cycle and Q in the third.
  logic [5:0] since_load;
  logic [3:0] loads;
  logic [6:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      since_load <= '0;
      loads <= '0;
      pending <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) parity <= !parity;
      since_load <= {since_load[4:0], line_load};
      if (line_load && loads != 4'd8) loads <= loads + 4'd1;
      pending <= {pending[5:0], line_load && loads == 4'd8};
      out_valid <= pending[6];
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
      .enable     (hold_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= held_d[LOW +: BITS];
    assign held_q[LOW +: BITS] = stored;
  end

  // delay lines, both phases loaded together
  logic [8:0][17:0]  even_i, even_q;
  logic [8:0][4:0]   even_tag;
  logic [17:0][17:0] odd_i, odd_q;

  localparam int LINE_BITS = 2 * 9 * 18 + 9 * 5 + 2 * 18 * 18;
  logic [LINE_BITS-1:0] line_d, line_q;

  assign line_d = {even_i[7:0], held_i, even_q[7:0], held_q_sample, even_tag[7:0], held_tag,
                   odd_i[16:0], in_i, odd_q[16:0], in_q};
  assign {even_i, even_q, even_tag, odd_i, odd_q} = line_q;

  for (genvar s = 0; s < (LINE_BITS + 31) / 32; s++) begin : g_line
    localparam int LOW = 32 * s;
    localparam int BITS = (LINE_BITS - LOW < 32) ? LINE_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (line_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= line_d[LOW +: BITS];
    assign line_q[LOW +: BITS] = stored;
  end

  // Select a branch and pre-add, I in the second cycle and Q in the third. The newest
  // odd sample sits at offset +17, so the pair of offset 2k+1 is odd[8-k] and odd[9+k].
  // The select is copied once per pair and for the centre because a single flop would
  // drive about 340 muxes. Each copy is set and cleared from its own state rather than
  // loaded, so that synthesis cannot merge the copies back into one flop.
  logic [PAIRS:0] select_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i <= '0;
    end else begin
      for (int k = 0; k <= PAIRS; k++) select_i[k] <= since_load[0] || (select_i[k] && !since_load[1]);
    end
  end

  logic [PAIRS-1:0][18:0] pre;
  logic signed [17:0] centre_p;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++)
      pre[k] <= 19'($signed(select_i[k] ? odd_i[8 - k] : odd_q[8 - k]))
              + 19'($signed(select_i[k] ? odd_i[9 + k] : odd_q[9 + k]));
    centre_p <= select_i[PAIRS] ? $signed(even_i[8]) : $signed(even_q[8]);
  end

  // Sum the shifted pairs in four quarters, taking the rows in turn, with the centre
  // and the offset in the first quarter.
  logic [3:0][ACC_WIDTH-1:0] quarter_sum;
  logic [18:0] row, flipped;

  always_comb begin
    quarter_sum = '0;
    quarter_sum[0] = OFFSET + (ACC_WIDTH'({!centre_p[17], centre_p[16:0]}) << 16);
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++) begin
        row = {!pre[k][18], pre[k][17:0]};
        flipped = ~row;
        if (digit(coefficient(k), p) > 0)
          quarter_sum[QUARTER[k * COEFF_WIDTH + p]] += (ACC_WIDTH'(row) << p);
        if (digit(coefficient(k), p) < 0)
          quarter_sum[QUARTER[k * COEFF_WIDTH + p]] += (ACC_WIDTH'(flipped) << p);
      end
  end

  // register the quarters, then their sum
  logic [3:0][ACC_WIDTH-1:0] quarter_q;
  logic [ACC_WIDTH-1:0] sum;
  logic [4:0] tag_p;

  always_ff @(posedge clk) begin
    quarter_q <= quarter_sum;
    sum <= (quarter_q[0] + quarter_q[1]) + (quarter_q[2] + quarter_q[3]);
    tag_p <= even_tag[8];
  end

  // saturate into the result registers, I with the tag first
  logic [22:0] result_i;
  logic [17:0] result_q;
  logic gated_clk_i, gated_clk_q;

  rxdfe_clock_gate u_gate_i (
    .clk        (clk),
    .enable     (since_load[4]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_i)
  );

  rxdfe_clock_gate u_gate_q (
    .clk        (clk),
    .enable     (since_load[5]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_q)
  );

  always_ff @(posedge gated_clk_i) result_i <= {saturate($signed(sum)), tag_p};
  always_ff @(posedge gated_clk_q) result_q <= saturate($signed(sum));

  // present both with out_valid
  localparam int OUT_BITS = 41;
  logic [OUT_BITS-1:0] out_d, out_stored;

  assign out_d = {result_i[22:5], result_q, result_i[4:0]};
  assign {out_i, out_q, out_tag} = out_stored;

  for (genvar s = 0; s < (OUT_BITS + 31) / 32; s++) begin : g_out
    localparam int LOW = 32 * s;
    localparam int BITS = (OUT_BITS - LOW < 32) ? OUT_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (pending[6]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= out_d[LOW +: BITS];
    assign out_stored[LOW +: BITS] = stored;
  end

endmodule
