// Warkworth-RXDFE receive front end
module rxdfe #(
  parameter int TAPS = 4
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // converter lanes
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [23:0]  lane0_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [23:0]  lane1_data,

  // attenuator codes
  output logic [4:0]   atten0_code,
  output logic [4:0]   atten1_code,

  // transmit pass-through
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [127:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [127:0] tx_out_data,
  output logic         tx_out_valid,

  // configuration link
  input  logic [15:0]  cfg_data,
  input  logic         cfg_valid,
  output logic         cfg_ready,

  // samples and responses
  output logic [31:0]  out_data,
  output logic [1:0]   out_tag,
  output logic         out_valid,
  input  logic         out_ready,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               core_clock;
  logic               lane0_clock;
  logic               lane1_clock;
  logic               tx_clock;
  logic               core_reset_n;
  logic               lane0_reset_n;
  logic               lane1_reset_n;
  logic               tx_reset_n;

  logic [1:0]         raw_valid;
  logic signed [11:0] raw_i0 [2];
  logic signed [11:0] raw_q0 [2];
  logic signed [11:0] raw_i1 [2];
  logic signed [11:0] raw_q1 [2];
  logic [1:0]         phase_rise;
  logic [1:0]         phase_fall;
  logic [1:0]         near_rise;
  logic [1:0]         toggling;
  logic [1:0]         lane_up;
  logic [1:0]         lane_down_event;

  logic [1:0]         start_edge;
  logic [1:0]         gc_auto;
  logic               gc_raw_enable;
  logic               gc_dec_enable;
  logic [10:0]        block_threshold;
  logic [4:0]         attack_step;
  logic [15:0]        high_threshold;
  logic [15:0]        low_threshold;
  logic [15:0]        hold_cycles;
  logic [4:0]         code_min;
  logic [4:0]         code_max;
  logic [8:0]         step_latency0;
  logic [8:0]         step_latency1;
  logic [4:0]         manual_code0;
  logic [4:0]         manual_code1;
  logic               dc_enable;
  logic [3:0]         dc_shift;
  logic [1:0][4:0]    comp_tag0;
  logic [1:0][4:0]    comp_tag1;
  logic [1:0][4:0]    detector_tag;
  logic [1:0][15:0]   comp_gain0;
  logic [1:0][15:0]   comp_gain1;
  logic [1:0][15:0]   detector_gain;
  logic [1:0]         lms_train;
  logic [3:0]         lms_step_shift;
  logic               swap_request;

  logic [4:0]         atten_code [2];
  logic [4:0]         code [2];
  logic signed [11:0] dc_i [2];
  logic signed [11:0] dc_q [2];
  logic [1:0]         swap_busy;
  logic [1:0]         active_bank;
  logic [15:0]        discard_count [2];

  logic [1:0]         mem_request;
  logic               mem_write;
  logic               mem_target;
  logic [8:0]         mem_address;
  logic [31:0]        mem_write_data;
  logic [1:0]         mem_grant;
  logic [1:0]         mem_read_valid;
  logic [31:0]        mem_read_data [2];

  logic [1:0]         sample_valid;
  logic signed [15:0] sample_i [2];
  logic signed [15:0] sample_q [2];
  logic               resp_free;
  logic               resp_valid;
  logic [31:0]        resp_data;
  logic [1:0]         drop_count_increment;

  logic [127:0]       tx_mid_data;
  logic               tx_mid_valid;

  // test clock muxes at the functional roots
  rxdfe_clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (core_clock)
  );

  rxdfe_clock_mux u_lane0_clock_mux (
    .functional_clk(lane0_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (lane0_clock)
  );

  rxdfe_clock_mux u_lane1_clock_mux (
    .functional_clk(lane1_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (lane1_clock)
  );

  rxdfe_clock_mux u_tx_clock_mux (
    .functional_clk(tx_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (tx_clock)
  );

  // reset release in each domain
  rxdfe_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  rxdfe_reset_sync u_lane0_reset_sync (
    .clk      (lane0_clock),
    .rst_n_in (lane0_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane0_reset_n)
  );

  rxdfe_reset_sync u_lane1_reset_sync (
    .clk      (lane1_clock),
    .rst_n_in (lane1_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane1_reset_n)
  );

  rxdfe_reset_sync u_tx_reset_sync (
    .clk      (tx_clock),
    .rst_n_in (tx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(tx_reset_n)
  );

  // lane capture and elastic buffers
  rxdfe_lane_buffer u_lane0 (
    .lane_clk  (lane0_clock),
    .lane_rst_n(lane0_reset_n),
    .lane_data (lane0_data),
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .start_edge(start_edge[0]),
    .raw_valid (raw_valid[0]),
    .raw_i0    (raw_i0[0]),
    .raw_q0    (raw_q0[0]),
    .raw_i1    (raw_i1[0]),
    .raw_q1    (raw_q1[0]),
    .phase_rise(phase_rise[0]),
    .phase_fall(phase_fall[0]),
    .near_rise (near_rise[0]),
    .toggling  (toggling[0]),
    .lane_up   (lane_up[0]),
    .down_event(lane_down_event[0])
  );

  rxdfe_lane_buffer u_lane1 (
    .lane_clk  (lane1_clock),
    .lane_rst_n(lane1_reset_n),
    .lane_data (lane1_data),
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .start_edge(start_edge[1]),
    .raw_valid (raw_valid[1]),
    .raw_i0    (raw_i0[1]),
    .raw_q0    (raw_q0[1]),
    .raw_i1    (raw_i1[1]),
    .raw_q1    (raw_q1[1]),
    .phase_rise(phase_rise[1]),
    .phase_fall(phase_fall[1]),
    .near_rise (near_rise[1]),
    .toggling  (toggling[1]),
    .lane_up   (lane_up[1]),
    .down_event(lane_down_event[1])
  );

  // receive chains
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    rxdfe_rx_chain #(
      .TAPS(TAPS)
    ) u_chain (
      .clk            (core_clock),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .raw_valid      (raw_valid[antenna]),
      .raw_i0         (raw_i0[antenna]),
      .raw_q0         (raw_q0[antenna]),
      .raw_i1         (raw_i1[antenna]),
      .raw_q1         (raw_q1[antenna]),
      .gc_auto        (gc_auto[antenna]),
      .gc_raw_enable  (gc_raw_enable),
      .gc_dec_enable  (gc_dec_enable),
      .block_threshold(block_threshold),
      .attack_step    (attack_step),
      .high_threshold (high_threshold),
      .low_threshold  (low_threshold),
      .hold_cycles    (hold_cycles),
      .code_min       (code_min),
      .code_max       (code_max),
      .step_latency   (antenna == 0 ? step_latency0 : step_latency1),
      .manual_code    (antenna == 0 ? manual_code0 : manual_code1),
      .dc_enable      (dc_enable),
      .dc_shift       (dc_shift),
      .gain_tag0      (comp_tag0[antenna]),
      .gain_tag1      (comp_tag1[antenna]),
      .detector_tag   (detector_tag[antenna]),
      .gain0          (comp_gain0[antenna]),
      .gain1          (comp_gain1[antenna]),
      .detector_gain  (detector_gain[antenna]),
      .train_enable   (lms_train[antenna]),
      .step_shift     (lms_step_shift),
      .swap_request   (swap_request),
      .atten_code     (atten_code[antenna]),
      .code           (code[antenna]),
      .dc_i           (dc_i[antenna]),
      .dc_q           (dc_q[antenna]),
      .swap_busy      (swap_busy[antenna]),
      .active_bank    (active_bank[antenna]),
      .discard_count  (discard_count[antenna]),
      .mem_request    (mem_request[antenna]),
      .mem_write      (mem_write),
      .mem_target     (mem_target),
      .mem_address    (mem_address),
      .mem_write_data (mem_write_data),
      .mem_grant      (mem_grant[antenna]),
      .mem_read_valid (mem_read_valid[antenna]),
      .mem_read_data  (mem_read_data[antenna]),
      .out_valid      (sample_valid[antenna]),
      .out_i          (sample_i[antenna]),
      .out_q          (sample_q[antenna])
    );
  end

  assign atten0_code = atten_code[0];
  assign atten1_code = atten_code[1];

  // configuration link and registers
  rxdfe_config #(
    .TAPS(TAPS)
  ) u_config (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .cfg_data            (cfg_data),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .lane_up             (lane_up),
    .lane_down_event     (lane_down_event),
    .phase_rise          (phase_rise),
    .phase_fall          (phase_fall),
    .near_rise           (near_rise),
    .toggling            (toggling),
    .code0               (code[0]),
    .code1               (code[1]),
    .dc_estimates        ({dc_q[1], dc_i[1], dc_q[0], dc_i[0]}),
    .drop_count_increment(drop_count_increment),
    .active_bank         (active_bank),
    .swap_busy           (swap_busy),
    .discard_count0      (discard_count[0]),
    .discard_count1      (discard_count[1]),
    .start_edge          (start_edge),
    .gc_auto             (gc_auto),
    .gc_raw_enable       (gc_raw_enable),
    .gc_dec_enable       (gc_dec_enable),
    .block_threshold     (block_threshold),
    .attack_step         (attack_step),
    .high_threshold      (high_threshold),
    .low_threshold       (low_threshold),
    .hold_cycles         (hold_cycles),
    .code_min            (code_min),
    .code_max            (code_max),
    .step_latency0       (step_latency0),
    .step_latency1       (step_latency1),
    .manual_code0        (manual_code0),
    .manual_code1        (manual_code1),
    .dc_enable           (dc_enable),
    .dc_shift            (dc_shift),
    .comp_tag0           (comp_tag0),
    .comp_tag1           (comp_tag1),
    .detector_tag        (detector_tag),
    .comp_gain0          (comp_gain0),
    .comp_gain1          (comp_gain1),
    .detector_gain       (detector_gain),
    .lms_train           (lms_train),
    .lms_step_shift      (lms_step_shift),
    .swap_request        (swap_request),
    .mem_request         (mem_request),
    .mem_write           (mem_write),
    .mem_target          (mem_target),
    .mem_address         (mem_address),
    .mem_write_data      (mem_write_data),
    .mem_grant           (mem_grant),
    .mem_read_valid      (mem_read_valid),
    .mem_read_data0      (mem_read_data[0]),
    .mem_read_data1      (mem_read_data[1]),
    .resp_free           (resp_free),
    .resp_valid          (resp_valid),
    .resp_data           (resp_data)
  );

  // output queue
  rxdfe_out_queue u_out_queue (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .sample_valid0       (sample_valid[0]),
    .sample_i0           (sample_i[0]),
    .sample_q0           (sample_q[0]),
    .sample_valid1       (sample_valid[1]),
    .sample_i1           (sample_i[1]),
    .sample_q1           (sample_q[1]),
    .resp_valid          (resp_valid),
    .resp_data           (resp_data),
    .resp_free           (resp_free),
    .out_data            (out_data),
    .out_tag             (out_tag),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .drop_count_increment(drop_count_increment)
  );

  // transmit pass-through, north and south stages
  rxdfe_tx_stage u_tx_stage1 (
    .clk      (tx_clock),
    .rst_n    (tx_reset_n),
    .scan_en  (scan_en),
    .in_data  (tx_in_data),
    .in_valid (tx_in_valid),
    .out_data (tx_mid_data),
    .out_valid(tx_mid_valid)
  );

  rxdfe_tx_stage u_tx_stage2 (
    .clk      (tx_clock),
    .rst_n    (tx_reset_n),
    .scan_en  (scan_en),
    .in_data  (tx_mid_data),
    .in_valid (tx_mid_valid),
    .out_data (tx_out_data),
    .out_valid(tx_out_valid)
  );

  // Scan chains are stitched in the flow, which reconnects these outputs.
  assign scan_out = '0;

endmodule
