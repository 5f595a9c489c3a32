// LMS gradient and pre-accumulation
module rxdfe_lms #(parameter int TAPS = 6) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [13:7] stage,
  input  logic own,                   // stage 10: the sample used its own state's taps
  input  logic same_set,              // stage 10: no swap at this sample's capture
  input  logic update_allowed,        // stage 12: no swap since the sample's capture
  input  logic train_enable,
  input  logic [3:0] step_shift,
  input  logic signed [9:0] operand_i,
  input  logic signed [9:0] operand_q,
  input  logic signed [10:0] operand_q_negated,
  input  logic [32*TAPS-1:0] taps,
  output logic update,
  output logic [32*TAPS-1:0] updated_taps,
  output logic block_first,
  output logic flush_start,
  output logic discard,
  output logic [48*TAPS-1:0] flush_data
);

  localparam int CENTRE = TAPS / 2;
  localparam int LAGS = (TAPS - 1) / 2 + 1;
  localparam int UNITS = (TAPS + 1) / 2;
  localparam int GRADIENT_WIDTH = 21;
  localparam int DELTA_WIDTH = 17;
  localparam int PREACC_WIDTH = 24;

  typedef logic signed [GRADIENT_WIDTH-1:0] gradient_t;
  // Packed, as every unit writes its term from its own gated clock, which a tool that infers
  // a memory from an unpacked array cannot map.
  typedef logic signed [GRADIENT_WIDTH:0] term_t;
  typedef logic [GRADIENT_WIDTH+1:0] word_t;
  typedef logic signed [PREACC_WIDTH-1:0] preacc_t;
  typedef logic signed [DELTA_WIDTH-1:0] delta_t;

  logic signed [9:0] i_history [TAPS];
  logic signed [9:0] q_history [TAPS];
  word_t [UNITS-1:0] term_i_sum;
  word_t [UNITS-1:0] term_i_carry;
  word_t [UNITS-1:0] term_q_sum;
  word_t [UNITS-1:0] term_q_carry;
  term_t [UNITS-1:0] term;
  logic signed [PREACC_WIDTH-1:0] preacc_sum [UNITS];
  preacc_t [2*TAPS-1:0] preacc;
  delta_t [LAGS-1:0] delta_re;
  delta_t [LAGS-1:0] delta_im;
  logic [14:0] mask;
  logic [2:0] position;
  logic block_clean;
  logic block_last;
  logic [3:0] shift;

  // The step shift is static configuration, so it is registered here, with its remainder mask,
  // to start the delta shifter from local flops. The extra cycle changes a delta only in the
  // cycle of a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      mask <= '0;
    end else begin
      shift <= step_shift;
      mask <= 15'((16'd1 << step_shift) - 16'd1);
    end
  end

  // operand histories, newest first, both loaded in stage 7
  for (genvar k = 0; k < TAPS; k++) begin : g_history
    logic history_clk;

    rxdfe_clock_gate u_gate (.clk(clk), .enable(stage[7]), .test_enable(scan_en), .gated_clk(history_clk));

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        i_history[k] <= '0;
        q_history[k] <= '0;
      end else begin
        i_history[k] <= (k == 0) ? operand_i : i_history[(k == 0) ? 0 : k - 1];
        q_history[k] <= (k == 0) ? operand_q : q_history[(k == 0) ? 0 : k - 1];
      end
    end
  end

  // Reduce three words to a sum and a carry word.
  function automatic logic [2*(GRADIENT_WIDTH+2)-1:0] compress(input logic [GRADIENT_WIDTH+1:0] a,
                                                               input logic [GRADIENT_WIDTH+1:0] b,
                                                               input logic [GRADIENT_WIDTH+1:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Multiply two operands of up to 11 bits with radix-4 Booth digits of the second. The six
  // rows, sign-extended, and the row of the negative rows' missing ones are reduced to a sum
  // and a carry word by four levels of full adders. The words sum to the product modulo
  // 2^(GRADIENT_WIDTH+2), and the product itself fits GRADIENT_WIDTH bits.
  function automatic logic [2*(GRADIENT_WIDTH+2)-1:0] product(input logic signed [10:0] first,
                                                              input logic signed [10:0] second);
    word_t rows [7];
    word_t negative_bits;
    logic [11:0] extended;
    logic [1:0][GRADIENT_WIDTH+1:0] level1 [2];
    logic [1:0][GRADIENT_WIDTH+1:0] level2;
    logic [1:0][GRADIENT_WIDTH+1:0] level3;
    extended = {second, 1'b0};
    negative_bits = '0;
    for (int k = 0; k < 6; k++) begin
      logic [2:0]         digit;
      logic signed [11:0] magnitude;
      logic signed [11:0] row;
      logic               negative;

      // recode one digit
      digit = (k == 5) ? {extended[11], extended[11:10]} : extended[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 12'(first);
        3'b011, 3'b100: magnitude = {first, 1'b0};
        default: magnitude = '0;
      endcase
      negative = digit[2] && digit != 3'b111;

      // place the row, sign-extended; a negative row is its complement plus one
      row = negative ? ~magnitude : magnitude;
      rows[k] = word_t'(row) << (2 * k);
      negative_bits[2 * k] = negative;
    end
    rows[6] = negative_bits;

    // seven rows to five, four, three and two
    level1[0] = compress(rows[0], rows[1], rows[2]);
    level1[1] = compress(rows[3], rows[4], rows[5]);
    level2 = compress(level1[0][0], level1[0][1], level1[1][0]);
    level3 = compress(level2[0], level2[1], level1[1][1]);
    return compress(level3[0], level3[1], rows[6]);
  endfunction

  // Each unit forms one gradient term per cycle in stages 8 to 11: real and imaginary parts of
  // the trained lags first, so that their deltas are ready for the update in stage 12, then both
  // parts of the upper lags. The operands are selected and registered one cycle ahead, in stages
  // 7 to 10, so only the products remain in the term path. In stage 7 they are taken from the
  // values the histories load in the same cycle. The newest Q' operand arrives late in that
  // cycle, so it bypasses the lag selection and enters at the last multiplexer.
  logic signed [9:0] i_next [TAPS];
  logic signed [9:0] q_next [TAPS];
  logic [3:0] next_group;
  logic next_imaginary;
  logic next_upper;
  logic signed [10:0] q_signed;
  logic signed [10:0] q_negated;
  logic operand_clk;

  for (genvar k = 0; k < TAPS; k++) begin : g_next
    assign i_next[k] = stage[7] ? ((k == 0) ? operand_i : i_history[(k == 0) ? 0 : k - 1]) : i_history[k];
    assign q_next[k] = (stage[7] && k > 0) ? q_history[(k == 0) ? 0 : k - 1] : q_history[k];
  end

  assign next_group = stage[10:7];
  assign next_imaginary = next_group[1] || next_group[3];
  assign next_upper = next_group[2] || next_group[3];

  rxdfe_clock_gate u_operand_gate (.clk(clk), .enable(|next_group), .test_enable(scan_en), .gated_clk(operand_clk));

  assign q_negated = next_imaginary ? 11'(q_history[0]) : -11'(q_history[0]);

  always_ff @(posedge operand_clk) begin
    q_signed <= stage[7] ? operand_q_negated : q_negated;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int LOW = u;
    localparam int HIGH = (u + UNITS < TAPS) ? u + UNITS : u;
    localparam bit HIGH_USED = (u + UNITS < TAPS);
    logic signed [9:0] i_lag;
    logic signed [9:0] q_lag;
    logic signed [9:0] left;
    logic signed [9:0] right;
    logic signed [PREACC_WIDTH-1:0] preacc_next;
    logic signed [PREACC_WIDTH-1:0] preacc_base;
    logic block_start;
    logic unit_operand_clk;
    logic term_clk;
    logic sum_clk;

    assign i_lag = next_upper ? (HIGH_USED ? i_next[HIGH] : 10'sd0) : i_next[LOW];
    assign q_lag = next_upper ? (HIGH_USED ? q_next[HIGH] : 10'sd0) : q_next[LOW];

    rxdfe_clock_gate u_operand_gate (.clk(clk), .enable(|next_group), .test_enable(scan_en), .gated_clk(unit_operand_clk));

    always_ff @(posedge unit_operand_clk) begin
      left <= next_imaginary ? q_lag : i_lag;
      right <= (u == 0 && stage[7]) ? operand_q : next_imaginary ? i_lag : q_lag;
    end

    // Real part I(n)I(n-k) - Q'(n)Q'(n-k), imaginary part I(n)Q'(n-k) + Q'(n)I(n-k). The two
    // products are registered apart, each as a sum and a carry word, and summed in the next
    // cycle, and that sum is registered
    // again ahead of the delta and the pre-accumulator, because the multiplies, the sum and the
    // delta shifter do not fit one or two core cycles at the slow corner.
    rxdfe_clock_gate u_term_gate (.clk(clk), .enable(|stage[11:8]), .test_enable(scan_en), .gated_clk(term_clk));
    rxdfe_clock_gate u_sum_gate (.clk(clk), .enable(|stage[12:9]), .test_enable(scan_en), .gated_clk(sum_clk));

    always_ff @(posedge term_clk) begin
      {term_i_carry[u], term_i_sum[u]} <= product(11'(i_history[0]), 11'(left));
      {term_q_carry[u], term_q_sum[u]} <= product(q_signed, 11'(right));
    end

    // sum both products' words through two levels of full adders
    logic [1:0][GRADIENT_WIDTH+1:0] term_partial;
    logic [1:0][GRADIENT_WIDTH+1:0] term_words;

    assign term_partial = compress(term_i_sum[u], term_i_carry[u], term_q_sum[u]);
    assign term_words = compress(term_partial[0], term_partial[1], term_q_carry[u]);

    always_ff @(posedge sum_clk) begin
      term[u] <= term_t'(term_words[0] + term_words[1]);
    end

    // Pre-accumulation, one entry per unit and cycle in stages 10 to 13. Each entry to be added
    // is selected and registered a cycle ahead, so that the adder starts from flops. The position
    // steps at the end of stage 9, so in stage 9 it still counts the sample before.
    assign block_start = stage[9] ? (position == 3'd7) : (position == 3'd0);
    assign preacc_next = block_start ? '0 : (stage[9] ? preacc[LOW]
                                          : stage[10] ? preacc[TAPS + LOW]
                                          : stage[11] ? preacc[HIGH]
                                          : preacc[TAPS + HIGH]);

    always_ff @(posedge sum_clk) begin
      preacc_base <= preacc_next;
    end

    assign preacc_sum[u] = preacc_base + PREACC_WIDTH'(term[u]);

    // Deltas of the trained lags. Each delta takes the term and the low bits that the last
    // delta of the same lag and part shifted out, so no rounding error builds up in the taps.
    // Rounding each delta on its own left a bias that a narrowband signal repeats every period,
    // and the taps followed it in the directions that the signal cannot observe. The remainder
    // is added with the two products, a cycle ahead of the shifter.
    if (u < LAGS) begin : g_delta
      logic signed [GRADIENT_WIDTH+1:0] value;
      logic [GRADIENT_WIDTH+1:0] value_partial;
      logic [GRADIENT_WIDTH+1:0] value_carry;
      logic signed [GRADIENT_WIDTH+1:0] shifted;
      logic signed [DELTA_WIDTH-1:0] delta;
      logic [14:0] remainder;
      logic [14:0] remainder_next;
      logic remainder_clk;
      logic remainder_next_clk;
      logic delta_re_clk;
      logic delta_im_clk;

      assign {value_carry, value_partial} = compress(term_words[0], term_words[1], (GRADIENT_WIDTH+2)'(remainder));

      always_ff @(posedge sum_clk) begin
        value <= value_partial + value_carry;
      end

      assign shifted = value >>> shift;
      assign delta = (shifted > 65535) ? 17'sd65535 : (shifted < -65536) ? -17'sd65536 : shifted[16:0];

      rxdfe_clock_gate u_re_gate (.clk(clk), .enable(stage[10]), .test_enable(scan_en), .gated_clk(delta_re_clk));
      rxdfe_clock_gate u_im_gate (.clk(clk), .enable(stage[11]), .test_enable(scan_en), .gated_clk(delta_im_clk));
      rxdfe_clock_gate u_remainder_gate (.clk(clk), .enable(stage[9] || stage[11]), .test_enable(scan_en),
                                         .gated_clk(remainder_clk));
      rxdfe_clock_gate u_remainder_next_gate (.clk(clk), .enable(stage[10] || stage[11]), .test_enable(scan_en),
                                              .gated_clk(remainder_next_clk));

      // The real and imaginary remainders take turns in one pair of registers, so that the sum
      // always starts from the same flops. The real one is used in stage 9 and the imaginary one
      // in stage 10, and the new ones are kept in stages 10 and 11.
      always_ff @(posedge remainder_clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder <= '0;
        end else begin
          remainder <= remainder_next;
        end
      end

      always_ff @(posedge remainder_next_clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder_next <= '0;
        end else begin
          remainder_next <= value[14:0] & mask;
        end
      end

      always_ff @(posedge delta_re_clk) begin
        delta_re[u] <= delta;
      end

      always_ff @(posedge delta_im_clk) begin
        delta_im[u] <= delta;
      end
    end
  end

  // pre-accumulators and the flush buffer, real entries first
  for (genvar e = 0; e < 2 * TAPS; e++) begin : g_entry
    localparam int LAG = e % TAPS;
    localparam int UNIT = (LAG < UNITS) ? LAG : LAG - UNITS;
    localparam int STAGE = (LAG < UNITS) ? ((e < TAPS) ? 10 : 11) : ((e < TAPS) ? 12 : 13);
    logic preacc_clk;
    logic flush_clk;

    rxdfe_clock_gate u_preacc_gate (.clk(clk), .enable(stage[STAGE]), .test_enable(scan_en), .gated_clk(preacc_clk));
    logic flush_load;

    assign flush_load = stage[STAGE] && (position == 3'd7);

    rxdfe_clock_gate u_flush_gate (.clk(clk), .enable(flush_load), .test_enable(scan_en), .gated_clk(flush_clk));

    always_ff @(posedge preacc_clk) begin
      preacc[e] <= preacc_sum[UNIT];
    end

    // Load each entry of the buffer with its last term, in stages 10 to 13 of the last sample. The
    // flush starts in stage 11 and reaches the entries of the later stages after they are loaded,
    // and it has read every entry before the next block loads it.
    always_ff @(posedge flush_clk) begin
      flush_data[24*e +: 24] <= preacc_sum[UNIT];
    end
  end

  // updated taps, QQ from the real part and QI from the imaginary part
  for (genvar t = 0; t < 2 * TAPS; t++) begin : g_update
    localparam int INDEX = (t < TAPS) ? t : t - TAPS;
    localparam int LAG = (INDEX > CENTRE) ? INDEX - CENTRE : CENTRE - INDEX;
    logic signed [17:0] sum;

    if (LAG >= LAGS) begin : g_fixed
      assign sum = 18'($signed(taps[16*t +: 16]));
    end else if (t < TAPS) begin : g_qq
      assign sum = 18'($signed(taps[16*t +: 16])) + 18'(delta_re[LAG]);
    end else begin : g_qi
      assign sum = 18'($signed(taps[16*t +: 16])) - 18'(delta_im[LAG]);
    end

    assign updated_taps[16*t +: 16] = (sum > 32767) ? 16'sh7fff : (sum < -32768) ? 16'sh8000 : sum[15:0];
  end

  assign update = stage[12] && update_allowed && train_enable;

  // Block position and cleanliness. The position steps in stage 9 of each sample and starts at
  // 7, so the first sample after reset is the first of a block.
  assign block_first = stage[10] && (position == 3'd0);
  assign block_last = stage[10] && (position == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd7;
      block_clean <= 1'b0;
    end else begin
      if (stage[10]) begin
        block_clean <= block_first ? own : (block_clean && own && same_set);
      end
      if (stage[9]) begin
        position <= position + 3'd1;
      end
    end
  end

  // flush or discard with the last sample of the block
  assign flush_start = block_last && block_clean && own && same_set;
  assign discard = block_last && !(block_clean && own && same_set);

endmodule
