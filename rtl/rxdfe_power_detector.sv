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
  logic signed [35:0] product;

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

  // Multiply. The upper two bits of both operands are always equal, so they are held
  // once, in operand_a. Synthesis would merge a second copy, and the sign-off's
  // register match could then not pair it.
  always_ff @(posedge clk) begin
    product <= operand_a * $signed({operand_a[17:16], operand_b});
  end

  // Accumulate I^2 and Q^2 over the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
      sample_count <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= 1'b0;

      if (square_q_stage) begin
        if (sample_restart || sample_count == 4'd0) begin
          power_sum <= {5'd0, product[34:0]};
        end else begin
          power_sum <= power_sum + {5'd0, product[34:0]};
        end
      end

      if (job_stage) begin
        power_sum <= power_sum + {5'd0, product[34:0]};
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
        JOB_GAIN_SQUARE: gain_square <= product[31:0];
        JOB_HIGH_LOW_HALF: partial <= product[31:16];
        JOB_HIGH_HIGH_HALF: high_scaled <= product[31:0] + {16'd0, partial};
        JOB_LOW_LOW_HALF: partial <= product[31:16];
        default: low_scaled <= product[31:0] + {16'd0, partial};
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
