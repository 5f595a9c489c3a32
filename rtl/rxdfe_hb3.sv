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

  function automatic logic signed [17:0] saturate(input logic signed [ACC_WIDTH-COEFF_FRACTION-1:0] scaled);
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

  // Rows of the sum, every nonzero digit of every pair and then the centre sample. Row n
  // goes to group n % GROUPS, as term n / GROUPS of that group.
  localparam int GROUPS = 2;

  function automatic int row_count();
    row_count = 1;
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++)
        if (digit(coefficient(k), p) != 0) row_count++;
  endfunction

  localparam int ROWS = row_count();
  localparam int TERMS = (ROWS + GROUPS - 1) / GROUPS;

  // row number of each digit
  function automatic logic [PAIRS*COEFF_WIDTH-1:0][7:0] row_numbers();
    int rows;
    rows = 0;
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++) begin
        row_numbers[k * COEFF_WIDTH + p] = 8'(rows);
        if (digit(coefficient(k), p) != 0) rows++;
      end
  endfunction

  localparam logic [PAIRS*COEFF_WIDTH-1:0][7:0] ROW_NUMBER = row_numbers();

  function automatic int row_number(input int k, input int p);
    return int'(ROW_NUMBER[k * COEFF_WIDTH + p]);
  endfunction

  // Reduce a list of terms to two with layers of full adders, three terms at a time.
  // With possible set, OR stands in for XOR, so that the result marks every bit that
  // can be one.
  function automatic logic [1:0][ACC_WIDTH-1:0] compress(
    input logic [TERMS-1:0][ACC_WIDTH-1:0] terms,
    input int count,
    input logic possible
  );
    logic [TERMS-1:0][ACC_WIDTH-1:0] next;
    logic [ACC_WIDTH-1:0] a, b, c;
    int used;
    for (int layer = 0; layer < TERMS; layer++) begin
      if (count > 2) begin
        next = '0;
        used = 0;
        for (int i = 0; i < TERMS; i += 3) begin
          if (i + 2 < count) begin
            a = terms[i];
            b = terms[i + 1];
            c = terms[i + 2];
            next[used] = possible ? (a | b | c) : (a ^ b ^ c);
            next[used + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            used += 2;
          end else begin
            for (int j = i; j < i + 3; j++)
              if (j < count) begin
                next[used] = terms[j];
                used++;
              end
          end
        end
        terms = next;
        count = used;
      end
    end
    return terms[1:0];
  endfunction

  // row n of the sum, for the masks below
  function automatic logic [ACC_WIDTH-1:0] row_mask(input int n);
    for (int k = 0; k < PAIRS; k++)
      for (int p = 0; p < COEFF_WIDTH; p++)
        if (digit(coefficient(k), p) != 0 && row_number(k, p) == n) return ((ACC_WIDTH'(1) << 19) - 1) << p;
    return ((ACC_WIDTH'(1) << 18) - 1) << 16;
  endfunction

  // largest total of a group's rows, which are all unsigned
  function automatic longint group_largest(input int group);
    group_largest = 0;
    for (int n = group; n < ROWS; n += GROUPS) group_largest += longint'(row_mask(n));
  endfunction

  // Clear the bits of both words at and above the bit length of largest. The words add
  // up to no more than largest, and neither is negative.
  function automatic logic [1:0][ACC_WIDTH-1:0] below(input logic [1:0][ACC_WIDTH-1:0] bits, input longint largest);
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < ACC_WIDTH; i++)
        if ((largest >>> i) == 0) bits[w][i] = 1'b0;
    return bits;
  endfunction

  // bits of a group's two words that can be one
  function automatic logic [1:0][ACC_WIDTH-1:0] group_bits(input int group);
    logic [TERMS-1:0][ACC_WIDTH-1:0] terms;
    terms = '0;
    for (int n = group; n < ROWS; n += GROUPS) terms[n / GROUPS] = row_mask(n);
    return below(compress(terms, (ROWS - group + GROUPS - 1) / GROUPS, 1'b1), group_largest(group));
  endfunction

  function automatic logic [GROUPS-1:0][1:0][ACC_WIDTH-1:0] all_group_bits();
    for (int g = 0; g < GROUPS; g++) all_group_bits[g] = group_bits(g);
  endfunction

  localparam logic [GROUPS-1:0][1:0][ACC_WIDTH-1:0] GROUP_BITS = all_group_bits();

  // bits of the two words of all groups together
  function automatic logic [1:0][ACC_WIDTH-1:0] total_bits();
    logic [TERMS-1:0][ACC_WIDTH-1:0] terms;
    longint largest;
    terms = '0;
    largest = 0;
    for (int g = 0; g < GROUPS; g++) begin
      terms[2 * g +: 2] = GROUP_BITS[g];
      largest += group_largest(g);
    end
    return below(compress(terms, 2 * GROUPS, 1'b1), largest);
  endfunction

  function automatic int top_bit(input logic [ACC_WIDTH-1:0] bits);
    top_bit = 0;
    for (int i = 0; i < ACC_WIDTH; i++)
      if (bits[i]) top_bit = i;
  endfunction

  function automatic int bottom_bit(input logic [ACC_WIDTH-1:0] bits);
    bottom_bit = ACC_WIDTH - 1;
    for (int i = ACC_WIDTH - 1; i >= 0; i--)
      if (bits[i]) bottom_bit = i;
  endfunction

  // pair as a row of the sum, in offset binary or its complement
  function automatic logic [18:0] row_of(input logic [18:0] pair, input logic negative);
    return negative ? ~{!pair[18], pair[17:0]} : {!pair[18], pair[17:0]};
  endfunction

  // input parity and line load
  logic parity;
  logic hold_load, line_load;

  assign hold_load = in_valid && !parity;
  assign line_load = in_valid && parity;

  // Cycle k after a line load raises since_load[k-1]. The lines hold still for four
  // cycles. I is pre-added in the first cycle and Q in the second, and the results
  // must not change before out_valid.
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

  // Select a branch and pre-add, I in the first cycle and Q in the second. The newest
  // odd sample sits at offset +17, so the pair of offset 2k+1 is odd[8-k] and odd[9+k].
  // The select is copied once per pair and for the centre because a single flop would
  // drive about 340 muxes. Each copy is set and cleared from its own state rather than
  // loaded, so that synthesis cannot merge the copies back into one flop.
  logic [PAIRS:0] select_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i <= '0;
    end else begin
      for (int k = 0; k <= PAIRS; k++) select_i[k] <= line_load || (select_i[k] && !since_load[0]);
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

  // Reduce each group of rows to two words and register the bits that can change. A
  // constant or repeated flop would be removed or merged by synthesis, and the
  // sign-off's register match could then not pair it. The working words are local to
  // the blocks, so that no net named outside them carries a register's output.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int SUM_TOP = top_bit(GROUP_BITS[g][0]);
    localparam int SUM_BOTTOM = bottom_bit(GROUP_BITS[g][0]);
    localparam int CARRY_TOP = top_bit(GROUP_BITS[g][1]);
    localparam int CARRY_BOTTOM = bottom_bit(GROUP_BITS[g][1]);

    logic [SUM_TOP:SUM_BOTTOM] partial_sum;
    logic [CARRY_TOP:CARRY_BOTTOM] partial_carry;

    always_ff @(posedge clk) begin : reduce
      logic [TERMS-1:0][ACC_WIDTH-1:0] terms;
      logic [1:0][ACC_WIDTH-1:0] words;
      terms = '0;
      for (int k = 0; k < PAIRS; k++)
        for (int p = 0; p < COEFF_WIDTH; p++)
          if (digit(coefficient(k), p) != 0 && row_number(k, p) % GROUPS == g)
            terms[row_number(k, p) / GROUPS] = ACC_WIDTH'(row_of(pre[k], digit(coefficient(k), p) < 0)) << p;
      if ((ROWS - 1) % GROUPS == g)
        terms[(ROWS - 1) / GROUPS] = ACC_WIDTH'({!centre_p[17], centre_p[16:0]}) << 16;
      words = compress(terms, (ROWS - g + GROUPS - 1) / GROUPS, 1'b0);
      partial_sum <= words[0][SUM_TOP:SUM_BOTTOM];
      partial_carry <= words[1][CARRY_TOP:CARRY_BOTTOM];
    end
  end

  // Combine the two groups into two words, then add them and the offset. Only the bits
  // above the fraction are kept.
  localparam logic [1:0][ACC_WIDTH-1:0] TOTAL_BITS = total_bits();
  localparam int TOTAL_SUM_TOP = top_bit(TOTAL_BITS[0]);
  localparam int TOTAL_CARRY_TOP = top_bit(TOTAL_BITS[1]);
  localparam int TOTAL_CARRY_BOTTOM = bottom_bit(TOTAL_BITS[1]);

  // Sum bits below the carry word and below the offset's lowest one cannot carry, and
  // the fraction is dropped, so they are not registered.
  localparam int TOTAL_SUM_BOTTOM = (bottom_bit(TOTAL_BITS[0]) > bottom_bit(OFFSET)) ? bottom_bit(TOTAL_BITS[0])
                                  : (bottom_bit(OFFSET) < TOTAL_CARRY_BOTTOM) ? bottom_bit(OFFSET) : TOTAL_CARRY_BOTTOM;

  logic [TOTAL_SUM_TOP:TOTAL_SUM_BOTTOM] total_sum;
  logic [TOTAL_CARRY_TOP:TOTAL_CARRY_BOTTOM] total_carry;
  logic [ACC_WIDTH-1:COEFF_FRACTION] sum;
  logic [4:0] tag_p;

  always_ff @(posedge clk) begin : combine
    logic [TERMS-1:0][ACC_WIDTH-1:0] terms;
    logic [1:0][ACC_WIDTH-1:0] words;
    logic [ACC_WIDTH-1:0] total;
    terms = '0;
    terms[0] = ACC_WIDTH'(g_group[0].partial_sum) << bottom_bit(GROUP_BITS[0][0]);
    terms[1] = ACC_WIDTH'(g_group[0].partial_carry) << bottom_bit(GROUP_BITS[0][1]);
    terms[2] = ACC_WIDTH'(g_group[1].partial_sum) << bottom_bit(GROUP_BITS[1][0]);
    terms[3] = ACC_WIDTH'(g_group[1].partial_carry) << bottom_bit(GROUP_BITS[1][1]);
    words = compress(terms, 2 * GROUPS, 1'b0);
    total_sum <= words[0][TOTAL_SUM_TOP:TOTAL_SUM_BOTTOM];
    total_carry <= words[1][TOTAL_CARRY_TOP:TOTAL_CARRY_BOTTOM];

    total = (ACC_WIDTH'(total_sum) << TOTAL_SUM_BOTTOM) + (ACC_WIDTH'(total_carry) << TOTAL_CARRY_BOTTOM) + OFFSET;
    sum <= total[ACC_WIDTH-1:COEFF_FRACTION];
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
