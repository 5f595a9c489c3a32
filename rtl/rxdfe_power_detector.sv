// Decimated power detector
module rxdfe_power_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dec_valid,
  input  logic signed [17:0] dec_i,
  input  logic signed [17:0] dec_q,
  input  logic [4:0]         dec_tag,
  output logic [4:0]         gain_tag,
  input  logic [15:0]        gain,
  input  logic [15:0]        high_threshold,
  input  logic [15:0]        low_threshold,
  input  logic [4:0]         code,
  input  logic               code_changed,
  output logic               result_valid,
  output logic               above,
  output logic               below
);

  localparam logic [2:0] JOB_GAIN_SQUARE = 3'd0;
  localparam logic [2:0] JOB_HIGH_LOW_HALF = 3'd1;
  localparam logic [2:0] JOB_HIGH_HIGH_HALF = 3'd2;
  localparam logic [2:0] JOB_LOW_LOW_HALF = 3'd3;
  localparam logic [2:0] JOB_LOW_HIGH_HALF = 3'd4;

  logic [4:0]  window_tag;
  logic        waiting;
  logic        restart;
  logic        sample_restart;
  logic signed [17:0] held_q;

  logic        square_i_stage;
  logic        square_q_stage;
  logic        job_stage;
  logic        writeback_stage;

  logic signed [17:0] operand_a;
  logic [15:0]        operand_b;
  logic [39:0]        product_sum;
  logic [39:0]        product_carry;
  logic [31:0]        product_low;
  logic [31:0]        product_scaled;
  logic [1:0][39:0]   scaled_rows;
  logic [39:0]        power_base;
  logic [1:0][39:0]   power_rows;
  logic [39:0]        power_next;

  logic [39:0] power_sum;
  logic [3:0]  sample_count;
  logic        window_done;

  logic [2:0]  job;
  logic [2:0]  writeback_job;
  logic [31:0] gain_square;
  logic [15:0] partial;
  logic [31:0] high_scaled;
  logic [31:0] low_scaled;
  logic        scaled_ready;

  logic [31:0] power;

  // Restart the average on a new tag or on the first sample of the last change
  assign restart = dec_tag != window_tag || (waiting && dec_tag == code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_tag <= '0;
      waiting <= 1'b0;
      sample_restart <= 1'b0;
    end else begin
      if (dec_valid) begin
        window_tag <= dec_tag;
        sample_restart <= restart;
      end

      if (code_changed) begin
        waiting <= 1'b1;
      end else if (dec_valid && dec_tag == code) begin
        waiting <= 1'b0;
      end
    end
  end

  // Step the sample through the shared multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_stage <= 1'b0;
      square_q_stage <= 1'b0;
      job_stage <= 1'b0;
      writeback_stage <= 1'b0;
    end else begin
      square_i_stage <= dec_valid;
      square_q_stage <= square_i_stage;
      job_stage <= square_q_stage;
      writeback_stage <= job_stage;
    end
  end

  // Select the operands. They load in every cycle, because a flop with an enable is
  // about 0.4 ns slower from clock to output at ss than a plain one. Only the three
  // products of each sample are read, so the extra loads do no harm.
  always_ff @(posedge clk) begin
    if (dec_valid) held_q <= dec_q;
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      operand_a <= dec_i;
      operand_b <= dec_i[15:0];
    end else if (square_i_stage) begin
      operand_a <= held_q;
      operand_b <= held_q[15:0];
    end else begin
      case (job)
        JOB_GAIN_SQUARE: begin
          operand_a <= {2'b00, gain};
          operand_b <= gain;
        end
        JOB_HIGH_LOW_HALF: begin
          operand_a <= {2'b00, high_threshold};
          operand_b <= gain_square[15:0];
        end
        JOB_HIGH_HIGH_HALF: begin
          operand_a <= {2'b00, high_threshold};
          operand_b <= gain_square[31:16];
        end
        JOB_LOW_LOW_HALF: begin
          operand_a <= {2'b00, low_threshold};
          operand_b <= gain_square[15:0];
        end
        default: begin
          operand_a <= {2'b00, low_threshold};
          operand_b <= gain_square[31:16];
        end
      endcase
    end
  end

  // one level of full adders: three rows in, a sum row and a carry row out
  function automatic logic [1:0][39:0] full_add(input logic [39:0] a, input logic [39:0] b,
                                                input logic [39:0] c);
    logic [39:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[38:0], 1'b0}, a ^ b ^ c};
  endfunction

  // Multiply with radix-4 Booth digits of the second operand, whose upper two bits are
  // those of operand_a. The nine rows and the row of the negative rows' missing ones
  // are reduced to a sum and a carry row by five levels of full adders, and the
  // product is registered in that carry-save form: the stages that read it add the
  // two rows with their own sum. The rows are sign-extended to 40 bits and sum to the
  // product modulo 2^40, the width of the window's sum.
  function automatic logic [1:0][39:0] product(input logic signed [17:0] a, input logic [17:0] b);
    logic [39:0] rows [10];
    logic [18:0] extended;
    logic [39:0] negative_bits;
    logic [1:0][39:0] level1 [3];
    logic [1:0][39:0] level2 [2];
    logic [1:0][39:0] level3;
    logic [1:0][39:0] level4;
    logic [1:0][39:0] level5;
    extended = {b, 1'b0};
    negative_bits = '0;
    for (int k = 0; k < 9; k++) begin
      logic [2:0]         digit;
      logic signed [18:0] magnitude;
      logic               negative;
      logic signed [18:0] row;

      // recode one digit
      digit = extended[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 19'(a);
        3'b011, 3'b100: magnitude = {a, 1'b0};
        default: magnitude = '0;
      endcase
      negative = digit[2] && digit != 3'b111;

      // place the row, sign-extended; a negative row is its complement plus one
      row = negative ? ~magnitude : magnitude;
      rows[k] = 40'(row) << (2 * k);
      negative_bits[2 * k] = negative;
    end
    rows[9] = negative_bits;

    // ten rows to seven, five, four, three and two
    for (int g = 0; g < 3; g++) level1[g] = full_add(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    level2[0] = full_add(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = full_add(level1[1][1], level1[2][0], level1[2][1]);
    level3 = full_add(level2[0][0], level2[0][1], level2[1][0]);
    level4 = full_add(level3[0], level3[1], level2[1][1]);
    level5 = full_add(level4[0], level4[1], rows[9]);
    return level5;
  endfunction

  // The upper two bits of both operands are always equal, so they are held once, in
  // operand_a. Synthesis would merge a second copy, and the sign-off's register match
  // could then not pair it.
  always_ff @(posedge clk) begin
    {product_carry, product_sum} <= product(operand_a, {operand_a[17:16], operand_b});
  end

  // The product's lower 32 bits, and those bits with the held partial product added
  // through one level of full adders, for the threshold jobs. Each is exact modulo
  // 2^32, which is all that the jobs keep.
  assign product_low = product_sum[31:0] + product_carry[31:0];

  assign scaled_rows = full_add(product_sum, product_carry, {24'd0, partial});
  assign product_scaled = scaled_rows[0][31:0] + scaled_rows[1][31:0];

  // The window's sum, or zero at its start (unless the job stage adds to it in the same
  // cycle), with the product added through one level of full adders. The product is a
  // square of at most 2^34, so the 40-bit sum of the two rows is the square itself.
  assign power_base = (square_q_stage && !job_stage && (sample_restart || sample_count == 4'd0)) ? '0 : power_sum;

  assign power_rows = full_add(power_base, product_sum, product_carry);
  assign power_next = power_rows[0] + power_rows[1];

  // Accumulate I^2 and Q^2 over the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
      sample_count <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= 1'b0;

      if (square_q_stage || job_stage) begin
        power_sum <= power_next;
      end

      if (job_stage) begin
        if (sample_restart) begin
          sample_count <= 4'd1;
        end else begin
          sample_count <= sample_count + 4'd1;
          window_done <= sample_count == 4'd15;
        end
      end
    end
  end

  // The configuration block registers the gain of the window's tag.
  assign gain_tag = window_tag;

  // Scale both thresholds by the gain squared, one product per sample
  // The sequence restarts with the average, so both thresholds belong to the window's tag before its first compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= JOB_GAIN_SQUARE;
      writeback_job <= JOB_GAIN_SQUARE;
      scaled_ready <= 1'b0;
    end else begin
      if (job_stage) begin
        writeback_job <= job;
      end

      if (dec_valid && restart) begin
        job <= JOB_GAIN_SQUARE;
        scaled_ready <= 1'b0;
      end else if (job_stage) begin
        job <= (job == JOB_LOW_HIGH_HALF) ? JOB_GAIN_SQUARE : job + 3'd1;
      end else if (writeback_stage && writeback_job == JOB_LOW_HIGH_HALF) begin
        scaled_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_stage) begin
      case (writeback_job)
        JOB_GAIN_SQUARE: gain_square <= product_low;
        JOB_HIGH_LOW_HALF: partial <= product_low[31:16];
        JOB_HIGH_HIGH_HALF: high_scaled <= product_scaled;
        JOB_LOW_LOW_HALF: partial <= product_low[31:16];
        default: low_scaled <= product_scaled;
      endcase
    end
  end

  // Compare the finished average
  assign power = power_sum[39:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      above <= 1'b0;
      below <= 1'b0;
    end else begin
      result_valid <= window_done && scaled_ready && !waiting && !code_changed;
      above <= power > high_scaled;
      below <= power < low_scaled;
    end
  end

endmodule
