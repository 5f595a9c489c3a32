// Receive chain of one antenna
module rxdfe_rx_chain #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // lane buffer output
  input  logic               raw_valid,
  input  logic signed [11:0] raw_i0,
  input  logic signed [11:0] raw_q0,
  input  logic signed [11:0] raw_i1,
  input  logic signed [11:0] raw_q1,

  // settings
  input  logic               gc_auto,
  input  logic               gc_raw_enable,
  input  logic               gc_dec_enable,
  input  logic [10:0]        block_threshold,
  input  logic [4:0]         attack_step,
  input  logic [15:0]        high_threshold,
  input  logic [15:0]        low_threshold,
  input  logic [15:0]        hold_cycles,
  input  logic [4:0]         code_min,
  input  logic [4:0]         code_max,
  input  logic [8:0]         step_latency,
  input  logic [4:0]         manual_code,
  input  logic               dc_enable,
  input  logic [3:0]         dc_shift,
  input  logic               train_enable,
  input  logic [3:0]         step_shift,
  input  logic               swap_request,

  // gain lookup in the configuration block
  output logic [4:0]         gain_tag0,
  output logic [4:0]         gain_tag1,
  output logic [4:0]         detector_tag,
  input  logic [15:0]        gain0,
  input  logic [15:0]        gain1,
  input  logic [15:0]        detector_gain,

  // status
  output logic [4:0]         atten_code,
  output logic [4:0]         code,
  output logic signed [11:0] dc_i,
  output logic signed [11:0] dc_q,
  output logic               swap_busy,
  output logic               active_bank,
  output logic [15:0]        discard_count,

  // macro access from the configuration link
  input  logic               mem_request,
  input  logic               mem_write,
  input  logic               mem_target,
  input  logic [8:0]         mem_address,
  input  logic [31:0]        mem_write_data,
  output logic               mem_grant,
  output logic               mem_read_valid,
  output logic [31:0]        mem_read_data,

  // corrected samples
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic [4:0]         raw_tag0;
  logic [4:0]         raw_tag1;
  logic signed [12:0] dc_i0;
  logic signed [12:0] dc_q0;
  logic signed [12:0] dc_i1;
  logic signed [12:0] dc_q1;
  logic [4:0]         dc_tag0;
  logic [4:0]         dc_tag1;
  logic signed [17:0] comp_i0;
  logic signed [17:0] comp_q0;
  logic signed [17:0] comp_i1;
  logic signed [17:0] comp_q1;
  logic [4:0]         comp_tag0;
  logic [4:0]         comp_tag1;
  logic signed [17:0] hb1_i;
  logic signed [17:0] hb1_q;
  logic [4:0]         hb1_tag;
  logic               hb2_valid;
  logic signed [17:0] hb2_i;
  logic signed [17:0] hb2_q;
  logic [4:0]         hb2_tag;
  logic               hb3_valid;
  logic signed [17:0] hb3_i;
  logic signed [17:0] hb3_q;
  logic [4:0]         hb3_tag;

  // attenuator code and sample states
  rxdfe_gain_control u_gain_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .raw_valid      (raw_valid),
    .raw_i0         (raw_i0),
    .raw_q0         (raw_q0),
    .raw_i1         (raw_i1),
    .raw_q1         (raw_q1),
    .tag0           (raw_tag0),
    .tag1           (raw_tag1),
    .dec_valid      (hb3_valid),
    .dec_i          (hb3_i),
    .dec_q          (hb3_q),
    .dec_tag        (hb3_tag),
    .auto_enable    (gc_auto),
    .raw_enable     (gc_raw_enable),
    .dec_enable     (gc_dec_enable),
    .block_threshold(block_threshold),
    .attack_step    (attack_step),
    .high_threshold (high_threshold),
    .low_threshold  (low_threshold),
    .hold_cycles    (hold_cycles),
    .code_min       (code_min),
    .code_max       (code_max),
    .step_latency   (step_latency),
    .manual_code    (manual_code),
    .gain_tag       (detector_tag),
    .gain           (detector_gain),
    .atten_code     (atten_code),
    .code           (code)
  );

  assign gain_tag0 = raw_tag0;
  assign gain_tag1 = raw_tag1;

  // converter offset
  rxdfe_dc_loop u_dc_loop (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (dc_enable),
    .shift   (dc_shift),
    .in_valid(raw_valid),
    .in_i0   (raw_i0),
    .in_q0   (raw_q0),
    .in_i1   (raw_i1),
    .in_q1   (raw_q1),
    .in_tag0 (raw_tag0),
    .in_tag1 (raw_tag1),
    .out_i0  (dc_i0),
    .out_q0  (dc_q0),
    .out_i1  (dc_i1),
    .out_q1  (dc_q1),
    .out_tag0(dc_tag0),
    .out_tag1(dc_tag1),
    .dc_i    (dc_i),
    .dc_q    (dc_q)
  );

  // attenuator compensation
  rxdfe_gain_comp u_gain_comp (
    .clk       (clk),
    .rst_n     (rst_n),
    .gain0     (gain0),
    .gain1     (gain1),
    .in_i0     (dc_i0),
    .in_q0     (dc_q0),
    .in_i1     (dc_i1),
    .in_q1     (dc_q1),
    .in_tag0   (dc_tag0),
    .in_tag1   (dc_tag1),
    .out_i0    (comp_i0),
    .out_q0    (comp_q0),
    .out_i1    (comp_i1),
    .out_q1    (comp_q1),
    .out_tag0  (comp_tag0),
    .out_tag1  (comp_tag1)
  );

  // decimation by eight
  rxdfe_hb1 u_hb1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .in_i0  (comp_i0),
    .in_q0  (comp_q0),
    .in_i1  (comp_i1),
    .in_q1  (comp_q1),
    .in_tag0(comp_tag0),
    .in_tag1(comp_tag1),
    .out_i  (hb1_i),
    .out_q  (hb1_q),
    .out_tag(hb1_tag)
  );

  rxdfe_hb2 u_hb2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_i     (hb1_i),
    .in_q     (hb1_q),
    .in_tag   (hb1_tag),
    .out_valid(hb2_valid),
    .out_i    (hb2_i),
    .out_q    (hb2_q),
    .out_tag  (hb2_tag)
  );

  rxdfe_hb3 u_hb3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (hb2_valid),
    .in_i     (hb2_i),
    .in_q     (hb2_q),
    .in_tag   (hb2_tag),
    .out_valid(hb3_valid),
    .out_i    (hb3_i),
    .out_q    (hb3_q),
    .out_tag  (hb3_tag)
  );

  // I/Q mismatch correction and training
  rxdfe_iq_corr #(
    .TAPS(TAPS)
  ) u_iq_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .early_valid   (hb2_valid),
    .early_tag     (hb2_tag),
    .in_valid      (hb3_valid),
    .in_i          (hb3_i),
    .in_q          (hb3_q),
    .in_tag        (hb3_tag),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .train_enable  (train_enable),
    .step_shift    (step_shift),
    .swap_request  (swap_request),
    .swap_busy     (swap_busy),
    .active_bank   (active_bank),
    .discard_count (discard_count),
    .mem_request   (mem_request),
    .mem_write     (mem_write),
    .mem_target    (mem_target),
    .mem_address   (mem_address),
    .mem_write_data(mem_write_data),
    .mem_grant     (mem_grant),
    .mem_read_valid(mem_read_valid),
    .mem_read_data (mem_read_data)
  );

endmodule
