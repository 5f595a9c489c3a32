// IQ correction and training
module rxdfe_iq_corr #(parameter int TAPS = 6) (
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic early_valid, input logic [4:0] early_tag,
  input  logic in_valid,
  input  logic signed [17:0] in_i, in_q, input logic [4:0] in_tag,
  output logic out_valid,
  output logic signed [15:0] out_i, out_q,
  input  logic train_enable, input logic [3:0] step_shift,
  input  logic swap_request,
  output logic swap_busy,
  output logic active_bank,
  output logic [15:0] discard_count,
  input  logic mem_request,
  input  logic mem_write,
  input  logic mem_target,
  input  logic [8:0] mem_address,
  input  logic [31:0] mem_write_data,
  output logic mem_grant,
  output logic mem_read_valid,
  output logic [31:0] mem_read_data
);

  logic [13:1] stage;
  logic [12:1] own_stage;
  logic [12:1] new_set_stage;
  logic [12:1] live_stage;

  logic [32*TAPS-1:0] taps;
  logic [32*TAPS-1:0] updated_taps;
  logic [4:0] next_tag;
  logic [4:0] working_state;
  logic own;
  logic swap;
  logic update;
  logic signed [9:0] operand_i;
  logic signed [9:0] operand_q;
  logic signed [10:0] operand_q_negated;
  logic block_first;
  logic flush_start;
  logic discard;
  logic [48*TAPS-1:0] flush_data;

  logic tap_grant;
  logic tap_read_valid;
  logic [31:0] tap_read_data;
  logic accumulator_grant;
  logic accumulator_read_valid;
  logic [31:0] accumulator_read_data;

  // stage strobes and per-sample flags; a swap ends the training of samples in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      own_stage <= '0;
      new_set_stage <= '0;
      live_stage <= '0;
    end else begin
      stage <= {stage[12:1], in_valid};
      own_stage <= {own_stage[11:1], in_valid && own};
      new_set_stage <= {new_set_stage[11:1], in_valid && swap};
      live_stage <= {live_stage[11:1] & {11{!swap}}, in_valid && own};
    end
  end

  rxdfe_iq_filter #(.TAPS(TAPS)) u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .stage    (stage[8:1]),
    .in_valid (in_valid),
    .in_i     (in_i),
    .in_q     (in_q),
    .in_tag   (in_tag),
    .taps     (taps),
    .next_tag (next_tag),
    .out_valid(out_valid),
    .out_i    (out_i),
    .out_q    (out_q),
    .operand_i(operand_i),
    .operand_q(operand_q),
    .operand_q_negated(operand_q_negated)
  );

  rxdfe_lms #(.TAPS(TAPS)) u_lms (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage         (stage[13:7]),
    .own           (own_stage[10]),
    .same_set      (!new_set_stage[10]),
    .update_allowed(live_stage[12] && !swap),
    .train_enable  (train_enable),
    .step_shift    (step_shift),
    .operand_i     (operand_i),
    .operand_q     (operand_q),
    .operand_q_negated(operand_q_negated),
    .taps          (taps),
    .update        (update),
    .updated_taps  (updated_taps),
    .block_first   (block_first),
    .flush_start   (flush_start),
    .discard       (discard),
    .flush_data    (flush_data)
  );

  rxdfe_tap_store #(.TAPS(TAPS)) u_tap_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .early_valid  (early_valid),
    .early_tag    (early_tag),
    .in_valid     (in_valid),
    .next_tag     (next_tag),
    .update       (update),
    .updated_taps (updated_taps),
    .taps         (taps),
    .working_state(working_state),
    .own          (own),
    .swap         (swap),
    .request      (mem_request && !mem_target),
    .write        (mem_write),
    .address      (mem_address[7:0]),
    .write_data   (mem_write_data),
    .grant        (tap_grant),
    .read_valid   (tap_read_valid),
    .read_data    (tap_read_data)
  );

  rxdfe_accumulator_bank #(.TAPS(TAPS)) u_accumulators (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_first  (block_first),
    .working_state(working_state),
    .flush_start  (flush_start),
    .discard      (discard),
    .flush_data   (flush_data),
    .swap_request (swap_request),
    .swap_busy    (swap_busy),
    .active_bank  (active_bank),
    .request      (mem_request && mem_target),
    .write        (mem_write),
    .address      (mem_address),
    .grant        (accumulator_grant),
    .read_valid   (accumulator_read_valid),
    .read_data    (accumulator_read_data)
  );

  assign mem_grant = tap_grant || accumulator_grant;
  assign mem_read_valid = tap_read_valid || accumulator_read_valid;
  assign mem_read_data = tap_read_valid ? tap_read_data : accumulator_read_data;

  // discarded blocks, saturating
  logic discard_clk;

  rxdfe_clock_gate u_discard_gate (.clk(clk), .enable(discard && (discard_count != 16'hffff)), .test_enable(scan_en), .gated_clk(discard_clk));

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 16'd0;
    end else begin
      discard_count <= discard_count + 16'd1;
    end
  end

endmodule
