// Attenuator gain control
module rxdfe_gain_control (
  input  logic clk, input logic rst_n,
  input  logic raw_valid,
  input  logic signed [11:0] raw_i0, raw_q0, raw_i1, raw_q1,
  output logic [4:0] tag0, tag1,
  input  logic dec_valid,
  input  logic signed [17:0] dec_i, dec_q, input logic [4:0] dec_tag,
  input  logic auto_enable, input logic raw_enable, input logic dec_enable,
  input  logic [10:0] block_threshold, input logic [4:0] attack_step,
  input  logic [15:0] high_threshold, input logic [15:0] low_threshold,
  input  logic [15:0] hold_cycles,
  input  logic [4:0] code_min, input logic [4:0] code_max,
  input  logic [8:0] step_latency,
  input  logic [4:0] manual_code,
  output logic [4:0] gain_tag, input logic [15:0] gain,
  output logic [4:0] atten_code,
  output logic [4:0] code
);

  localparam logic [4:0] GUARD_CYCLES = 5'd31;

  logic       attack_applied0;
  logic       attack_applied1;

  logic       hit0;
  logic       hit1;
  logic       compare_hit;
  logic       attack_next;
  logic       attack;
  logic       blank;

  logic [5:0] raised;
  logic [4:0] attack_code;
  logic       step_up;
  logic       step_down;
  logic [4:0] code_next;
  logic       attack_taken;
  logic       changing;
  logic       code_changed;
  logic       code_attack;
  logic [4:0] guard;

  logic       result_valid;
  logic       above;
  logic       below;
  logic       level_high;
  logic       level_low;
  logic [15:0] hold_count;
  logic       hold_done;

  function automatic logic over_threshold(input logic signed [11:0] sample, input logic [10:0] threshold);
    logic [11:0] magnitude;
    magnitude = sample[11] ? 12'(-sample) : 12'(sample);
    return magnitude >= {1'b0, threshold};
  endfunction

  // Compare the raw samples with the blocker threshold
  // A pending attack blanks each sample until its own step has reached that sample, so s1 can count while s0 is blanked.
  assign hit0 = raw_valid && (over_threshold(raw_i0, block_threshold) || over_threshold(raw_q0, block_threshold));
  assign hit1 = raw_valid && (over_threshold(raw_i1, block_threshold) || over_threshold(raw_q1, block_threshold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_hit <= 1'b0;
    end else begin
      compare_hit <= (hit0 && (!blank || attack_applied0)) || (hit1 && (!blank || attack_applied1));
    end
  end

  // Decide on an attack
  assign attack_next = compare_hit && auto_enable && raw_enable && !blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attack <= 1'b0;
      blank <= 1'b0;
    end else begin
      attack <= attack_next;
      if (attack_next) begin
        blank <= 1'b1;
      end else if ((attack && !attack_taken) || attack_applied0 || attack_applied1) begin
        blank <= 1'b0;
      end
    end
  end

  // Saturate the attack step at the upper limit
  assign raised = {1'b0, code} + {1'b0, attack_step};
  assign attack_code = (raised > {1'b0, code_max}) ? code_max : raised[4:0];

  // Allow a decimated step after the hold, away from any change
  assign hold_done = hold_count >= hold_cycles;
  assign step_up = dec_enable && level_high && hold_done && guard == 5'd0 && code < code_max;
  assign step_down = dec_enable && level_low && !level_high && hold_done && guard == 5'd0 && code > code_min;

  // Choose the next code
  always_comb begin
    attack_taken = 1'b0;
    if (!auto_enable) begin
      code_next = manual_code;
    end else if (attack && attack_code > code) begin
      code_next = attack_code;
      attack_taken = 1'b1;
    end else if (attack) begin
      code_next = code;
    end else if (step_up) begin
      code_next = code + 5'd1;
    end else if (step_down) begin
      code_next = code - 5'd1;
    end else begin
      code_next = code;
    end
  end

  assign changing = code_next != code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      code_attack <= 1'b0;
      guard <= '0;
    end else begin
      code <= code_next;
      code_attack <= attack_taken;
      if (changing) begin
        guard <= GUARD_CYCLES;
      end else if (guard != 5'd0) begin
        guard <= guard - 5'd1;
      end
    end
  end

  // Drive the pins and queue the change
  assign code_changed = code != atten_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atten_code <= '0;
    end else begin
      atten_code <= code;
    end
  end

  rxdfe_step_queue u_step_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (code_changed),
    .push_code      (code),
    .push_attack    (code_attack),
    .latency        (step_latency),
    .tag0           (tag0),
    .tag1           (tag1),
    .attack_applied0(attack_applied0),
    .attack_applied1(attack_applied1)
  );

  rxdfe_power_detector u_power_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_tag       (dec_tag),
    .gain_tag      (gain_tag),
    .gain          (gain),
    .high_threshold(high_threshold),
    .low_threshold (low_threshold),
    .code          (code),
    .code_changed  (code_changed),
    .result_valid  (result_valid),
    .above         (above),
    .below         (below)
  );

  // Hold the decimated level
  // Results are dropped while a change is on its way to the pins, because they were taken before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_high <= 1'b0;
      level_low <= 1'b0;
      hold_count <= '0;
    end else if (changing || code_changed) begin
      level_high <= 1'b0;
      level_low <= 1'b0;
      hold_count <= '0;
    end else if (result_valid && (above != level_high || below != level_low)) begin
      level_high <= above;
      level_low <= below;
      hold_count <= '0;
    end else if ((level_high || level_low) && hold_count != 16'hffff) begin
      hold_count <= hold_count + 16'd1;
    end
  end

endmodule
