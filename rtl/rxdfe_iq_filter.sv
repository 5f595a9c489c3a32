// IQ corrector datapath
module rxdfe_iq_filter #(parameter int TAPS = 6) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [8:1] stage,
  input  logic in_valid,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic [4:0] in_tag,
  input  logic [32*TAPS-1:0] taps,
  output logic [4:0] next_tag,
  output logic out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic signed [9:0] operand_i,
  output logic signed [9:0] operand_q,
  output logic signed [10:0] operand_q_negated
);

  import rxdfe_pkg::*;

  localparam int CENTRE = TAPS / 2;
  localparam int MULTIPLIERS = (2 * TAPS + 3) / 4;
  localparam int SLOTS = 4 * MULTIPLIERS;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + TAP_WIDTH;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + 4;
  localparam int LOW_BITS = 9;
  localparam int TERMS = 2 + 4 * MULTIPLIERS;
  localparam int LEVELS = 6;

  typedef logic [ACC_WIDTH-1:0] word_t;

  // Multiply a tap by a 10-bit signed operand with radix-4 Booth digits of the operand. The
  // five rows, sign-extended, and the row of the negative rows' missing ones are reduced to a
  // sum and a carry word by three levels of full adders, which sum to the product modulo
  // 2^ACC_WIDTH. No carry propagates in the multiplier's cycle.
  function automatic logic [2*ACC_WIDTH-1:0] product(input logic signed [15:0] tap, input logic [9:0] operand);
    word_t rows [6];
    word_t negative_bits;
    logic [10:0] extended;
    word_t level1 [4];
    word_t level2 [3];
    word_t majority;
    extended = {operand, 1'b0};
    negative_bits = '0;
    for (int k = 0; k < 5; k++) begin
      logic [2:0]         digit;
      logic signed [16:0] magnitude;
      logic signed [16:0] row;
      logic               negative;

      // recode one digit
      digit = extended[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 17'(tap);
        3'b011, 3'b100: magnitude = {tap, 1'b0};
        default: magnitude = '0;
      endcase
      negative = digit[2] && digit != 3'b111;

      // place the row, sign-extended; a negative row is its complement plus one
      row = negative ? ~magnitude : magnitude;
      rows[k] = word_t'(row) << (2 * k);
      negative_bits[2 * k] = negative;
    end
    rows[5] = negative_bits;

    // six rows to four, three and two
    for (int g = 0; g < 2; g++) begin
      majority = (rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2]);
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = majority << 1;
    end
    majority = (level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2]);
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = majority << 1;
    level2[2] = level1[3];
    majority = (level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2]);
    return {word_t'(majority << 1), word_t'(level2[0] ^ level2[1] ^ level2[2])};
  endfunction

  logic signed [17:0] q_line [TAPS];
  logic signed [17:0] i_line [TAPS];
  logic [4:0] tag_line [CENTRE];
  logic signed [17:0] i_centre;
  logic signed [15:0] tap_slot [SLOTS];
  logic signed [17:0] sample_slot [SLOTS];
  word_t high_sum [MULTIPLIERS];
  word_t high_carry [MULTIPLIERS];
  word_t low_sum [MULTIPLIERS];
  word_t low_carry [MULTIPLIERS];
  logic [LEVELS:0][TERMS-1:0][ACC_WIDTH-1:0] tree;
  word_t acc_sum;
  word_t acc_carry;
  word_t rounded_sum;
  word_t rounded_carry;
  word_t operand_sum;
  word_t operand_carry;
  word_t negated_sum;
  word_t negated_carry;
  logic signed [ACC_WIDTH-1:0] acc_rounded;
  logic signed [ACC_WIDTH-1:0] acc_operand;
  logic signed [ACC_WIDTH-1:0] acc_operand_negated;
  logic signed [18:0] i_rounded;
  logic signed [10:0] i_operand;

  // sample delay lines, one gate per word
  for (genvar k = 0; k < TAPS; k++) begin : g_line
    logic line_clk_q;
    logic line_clk_i;

    rxdfe_clock_gate u_gate_q (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(line_clk_q));
    rxdfe_clock_gate u_gate_i (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(line_clk_i));

    always_ff @(posedge line_clk_q or negedge rst_n) begin
      if (!rst_n) begin
        q_line[k] <= '0;
      end else begin
        q_line[k] <= (k == 0) ? in_q : q_line[(k == 0) ? 0 : k - 1];
      end
    end

    always_ff @(posedge line_clk_i or negedge rst_n) begin
      if (!rst_n) begin
        i_line[k] <= '0;
      end else begin
        i_line[k] <= (k == 0) ? in_i : i_line[(k == 0) ? 0 : k - 1];
      end
    end
  end

  // tags up to the one before the centre
  logic tag_clk;

  rxdfe_clock_gate u_tag_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(tag_clk));

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CENTRE; k++) begin
        tag_line[k] <= '0;
      end
    end else begin
      tag_line[0] <= in_tag;
      for (int k = 1; k < CENTRE; k++) begin
        tag_line[k] <= tag_line[k-1];
      end
    end
  end

  assign next_tag = tag_line[CENTRE-1];

  // product slots, QQ taps first, then QI
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (s < TAPS) begin : g_qq
      assign tap_slot[s] = taps[16*s +: 16];
      assign sample_slot[s] = q_line[s];
    end else if (s < 2 * TAPS) begin : g_qi
      assign tap_slot[s] = taps[16*s +: 16];
      assign sample_slot[s] = i_line[s-TAPS];
    end else begin : g_none
      assign tap_slot[s] = '0;
      assign sample_slot[s] = '0;
    end
  end

  // Each multiplier takes one slot group per cycle. The operands are selected and registered in
  // stages 1 to 4. The product is registered as two partial products, the tap times the upper
  // nine sample bits and the tap times the lower nine, each as a sum and a carry word, because
  // the whole 18 x 16 multiply does not fit one core cycle at the slow corner. Group g is added in stage g + 3.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic signed [15:0] tap_next;
    logic signed [17:0] sample_next;
    logic signed [15:0] tap_operand;
    logic signed [17:0] sample_operand;

    always_comb begin
      tap_next = '0;
      sample_next = '0;
      for (int group = 0; group < 4; group++) begin
        if (stage[group+1]) begin
          tap_next = tap_slot[group*MULTIPLIERS + m];
          sample_next = sample_slot[group*MULTIPLIERS + m];
        end
      end
    end

    always_ff @(posedge clk) begin
      tap_operand <= tap_next;
      sample_operand <= sample_next;
    end

    always_ff @(posedge clk) begin
      {high_carry[m], high_sum[m]} <= product(tap_operand, {sample_operand[17], sample_operand[17:LOW_BITS]});
      {low_carry[m], low_sum[m]} <= product(tap_operand, {1'b0, sample_operand[LOW_BITS-1:0]});
    end

    assign tree[0][2+4*m] = high_sum[m] << LOW_BITS;
    assign tree[0][3+4*m] = high_carry[m] << LOW_BITS;
    assign tree[0][4+4*m] = low_sum[m];
    assign tree[0][5+4*m] = low_carry[m];
  end

  // Reduce three words to a sum and a carry word.
  function automatic logic [2*ACC_WIDTH-1:0] compress(input word_t a, input word_t b, input word_t c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  function automatic int words_after(input int count, input int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = (left > 2) ? left - left / 3 : left;
    end
    return left;
  endfunction

  // The running sum is kept as a sum and a carry word, so the loop holds no carry chain. It is
  // cleared in stage 3 and holds the whole sum in stage 7.
  assign tree[0][0] = stage[3] ? '0 : acc_sum;
  assign tree[0][1] = stage[3] ? '0 : acc_carry;

  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int COUNT = words_after(TERMS, level);
    localparam int NEXT = words_after(TERMS, level + 1);

    for (genvar j = 0; j < TERMS; j++) begin : g_word
      if (COUNT > 2 && j < COUNT / 3) begin : g_compress
        assign {tree[level+1][2*j+1], tree[level+1][2*j]} = compress(tree[level][3*j], tree[level][3*j+1],
                                                                     tree[level][3*j+2]);
      end
      if (COUNT > 2 && j >= 3 * (COUNT / 3) && j < COUNT) begin : g_pass
        assign tree[level+1][j - COUNT / 3] = tree[level][j];
      end
      if (COUNT <= 2 && j < COUNT) begin : g_keep
        assign tree[level+1][j] = tree[level][j];
      end
      if (j >= NEXT) begin : g_zero
        assign tree[level+1][j] = '0;
      end
    end
  end

  logic acc_clk;

  rxdfe_clock_gate u_acc_gate (.clk(clk), .enable(|stage[6:3]), .test_enable(scan_en), .gated_clk(acc_clk));

  always_ff @(posedge acc_clk) begin
    acc_sum <= tree[LEVELS][0];
    acc_carry <= tree[LEVELS][1];
  end

  // Fold each rounding constant into the sum and carry words, so that each result takes a single
  // carry chain in stage 7. Rounding at 2^14 to 18 bits and then at 2^2 gives exactly one
  // rounding at 2^16 with both halves added, and the 18-bit saturation cannot change the result
  // after the 16-bit one, so Q' goes straight to 16 bits.
  assign {rounded_carry, rounded_sum} = compress(acc_sum, acc_carry, word_t'((1 << 13) + (1 << 15)));
  assign {operand_carry, operand_sum} = compress(acc_sum, acc_carry, word_t'(1 << 21));

  // The negated operand comes from the inverted sum, so that no carry chain follows the
  // rounding. With x + 2^21 = 2^22 v + r, ~x + 2^21 = -2^22 v + (2^22 - 1 - r), so its floor
  // is exactly -v, and ~x = ~sum + ~carry + 1.
  assign {negated_carry, negated_sum} = compress(~acc_sum, ~acc_carry, word_t'((1 << 21) + 1));

  // corrected Q, 16 bits
  assign acc_rounded = $signed(rounded_sum + rounded_carry) >>> 16;

  // I of the centre sample, held for the output and the trainer
  logic centre_clk;

  rxdfe_clock_gate u_centre_gate (.clk(clk), .enable(stage[4]), .test_enable(scan_en), .gated_clk(centre_clk));

  always_ff @(posedge centre_clk) begin
    i_centre <= i_line[CENTRE];
  end

  // output rounding
  assign i_rounded = (19'(i_centre) + 19'sd2) >>> 2;

  always_ff @(posedge clk) begin
    out_i <= (i_rounded > 32767) ? 16'sd32767 : (i_rounded < -32768) ? -16'sd32768 : i_rounded[15:0];
    out_q <= (acc_rounded > 32767) ? 16'sd32767 : (acc_rounded < -32768) ? -16'sd32768 : acc_rounded[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage[7];
    end
  end

  // gradient operands, 10 bits, valid in stage 7
  assign i_operand = 11'((19'(i_centre) + 19'sd128) >>> 8);
  assign operand_i = (i_operand > 511) ? 10'sd511 : (i_operand < -512) ? -10'sd512 : i_operand[9:0];

  assign acc_operand = $signed(operand_sum + operand_carry) >>> 22;
  assign operand_q = (acc_operand > 511) ? 10'sd511 : (acc_operand < -512) ? -10'sd512 : acc_operand[9:0];

  // negated operand for the trainer's real terms
  assign acc_operand_negated = $signed(negated_sum + negated_carry) >>> 22;
  assign operand_q_negated = (acc_operand_negated > 512) ? 11'sd512 : (acc_operand_negated < -511) ? -11'sd511 : acc_operand_negated[10:0];

endmodule
