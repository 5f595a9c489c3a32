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

  // Rows of the sum: the offset, the centre and one row for each nonzero digit. A row's
  // code is its pair times 64 plus its bit position.
  function automatic int row_code(input int index);
    int found;
    found = 0;
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++)
        if (digit(coefficient(k), p) != 0) begin
          if (found == index) return 64 * k + p;
          found++;
        end
    return found;
  endfunction

  function automatic int levels_for(input int count);
    int left;
    int levels;
    left = count;
    levels = 0;
    while (left > 2) begin
      left = left - left / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int words_after(input int count, input int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = (left > 2) ? left - left / 3 : left;
    end
    return left;
  endfunction

  // Reduce three words to a sum and a carry word.
  function automatic logic [2*ACC_WIDTH-1:0] compress(input logic [ACC_WIDTH-1:0] a,
                                                     input logic [ACC_WIDTH-1:0] b,
                                                     input logic [ACC_WIDTH-1:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  localparam int ROWS = 2 + row_code(1 << 20);
  localparam int LEVELS = levels_for(ROWS);

  logic [ACC_WIDTH-1:0] tree [LEVELS+1][ROWS];

  assign tree[0][0] = OFFSET;
  assign tree[0][1] = ACC_WIDTH'({!centre_p[17], centre_p[16:0]}) << 16;

  for (genvar r = 2; r < ROWS; r++) begin : g_row
    localparam int PAIR = row_code(r - 2) / 64;
    localparam int POSITION = row_code(r - 2) % 64;
    logic [18:0] row;
    logic [18:0] flipped;

    assign row = {!pre[PAIR][18], pre[PAIR][17:0]};
    assign flipped = ~row;
    if (digit(coefficient(PAIR), POSITION) > 0) begin : g_plus
      assign tree[0][r] = ACC_WIDTH'(row) << POSITION;
    end else begin : g_minus
      assign tree[0][r] = ACC_WIDTH'(flipped) << POSITION;
    end
  end

  // Sum the rows by levels of full adders, without a carry-propagate adder.
  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int COUNT = words_after(ROWS, level);
    localparam int NEXT = words_after(ROWS, level + 1);

    for (genvar j = 0; j < ROWS; j++) begin : g_word
      if (COUNT > 2 && j < COUNT / 3) begin : g_compress
        assign {tree[level+1][2*j+1], tree[level+1][2*j]} = compress(tree[level][3*j], tree[level][3*j+1],
                                                                     tree[level][3*j+2]);
      end
      if (COUNT > 2 && j >= 3 * (COUNT / 3) && j < COUNT) begin : g_pass
        assign tree[level+1][j - COUNT / 3] = tree[level][j];
      end
      if (j >= NEXT) begin : g_zero
        assign tree[level+1][j] = '0;
      end
    end
  end

  // Hold the sum as a sum and a carry word. The carry-propagate add moves into the
  // saturation stage, which otherwise holds only a compare.
  logic [ACC_WIDTH-1:0] sum_word, carry_word;
  logic [ACC_WIDTH-1:0] total;
  logic signed [ACC_WIDTH-COEFF_FRACTION-1:0] scaled;
  logic signed [17:0] clamped;
  logic [4:0] tag_s, tag_c;

  always_ff @(posedge clk) begin
    sum_word <= tree[LEVELS][0];
    carry_word <= tree[LEVELS][1];
    tag_s <= tag_p;
  end

  // keep the bits above the fraction, then saturate
  assign total = sum_word + carry_word;
  assign scaled = total[ACC_WIDTH-1:COEFF_FRACTION];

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
