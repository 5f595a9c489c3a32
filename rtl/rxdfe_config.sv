// Configuration block
module rxdfe_config #(
  parameter int TAPS = 4
) (
  input  logic clk, input logic rst_n,
  input  logic scan_en,
  input  logic [15:0] cfg_data, input logic cfg_valid, output logic cfg_ready,
  // status
  input  logic [1:0] lane_up, input logic [1:0] lane_down_event,
  input  logic [1:0] phase_rise, input logic [1:0] phase_fall,
  input  logic [1:0] near_rise, input logic [1:0] toggling,
  input  logic [4:0] code0, input logic [4:0] code1,
  input  logic [47:0] dc_estimates,
  input  logic [1:0] drop_count_increment,
  input  logic [1:0] active_bank, input logic [1:0] swap_busy,
  input  logic [15:0] discard_count0, input logic [15:0] discard_count1,
  // settings
  output logic [1:0] start_edge,
  output logic [1:0] gc_auto, output logic gc_raw_enable, output logic gc_dec_enable,
  output logic [10:0] block_threshold, output logic [4:0] attack_step,
  output logic [15:0] high_threshold, output logic [15:0] low_threshold, output logic [15:0] hold_cycles,
  output logic [4:0] code_min, output logic [4:0] code_max,
  output logic [8:0] step_latency0, output logic [8:0] step_latency1,
  output logic [4:0] manual_code0, output logic [4:0] manual_code1,
  output logic dc_enable, output logic [3:0] dc_shift,
  // gain lookup, per antenna
  input  logic [1:0][4:0] comp_tag0, input logic [1:0][4:0] comp_tag1, input logic [1:0][4:0] detector_tag,
  output logic [1:0][15:0] comp_gain0, output logic [1:0][15:0] comp_gain1, output logic [1:0][15:0] detector_gain,
  output logic [1:0] lms_train, output logic [3:0] lms_step_shift,
  output logic swap_request,
  // macro access, per antenna
  output logic [1:0] mem_request, output logic mem_write, output logic mem_target,
  output logic [8:0] mem_address, output logic [31:0] mem_write_data,
  input  logic [1:0] mem_grant, input logic [1:0] mem_read_valid,
  input  logic [31:0] mem_read_data0, input logic [31:0] mem_read_data1,
  // responses
  input  logic resp_free,
  output logic resp_valid, output logic [31:0] resp_data
);

  logic        register_write;
  logic [11:0] register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;
  logic [511:0] gain_table;

  rxdfe_cfg_link u_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_data           (cfg_data),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .swap_busy          (swap_busy),
    .mem_request        (mem_request),
    .mem_write          (mem_write),
    .mem_target         (mem_target),
    .mem_address        (mem_address),
    .mem_write_data     (mem_write_data),
    .mem_grant          (mem_grant),
    .mem_read_valid     (mem_read_valid),
    .mem_read_data0     (mem_read_data0),
    .mem_read_data1     (mem_read_data1),
    .resp_free          (resp_free),
    .resp_valid         (resp_valid),
    .resp_data          (resp_data)
  );

  rxdfe_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write               (register_write),
    .address             (register_address),
    .write_data          (register_write_data),
    .read_value          (register_read_data),
    .lane_up             (lane_up),
    .lane_down_event     (lane_down_event),
    .phase_rise          (phase_rise),
    .phase_fall          (phase_fall),
    .near_rise           (near_rise),
    .toggling            (toggling),
    .code0               (code0),
    .code1               (code1),
    .dc_estimates        (dc_estimates),
    .drop_count_increment(drop_count_increment),
    .active_bank         (active_bank),
    .discard_count0      (discard_count0),
    .discard_count1      (discard_count1),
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
    .gain_table          (gain_table),
    .lms_train           (lms_train),
    .lms_step_shift      (lms_step_shift),
    .swap_request        (swap_request)
  );

  // Select every gain beside the table, so that only the selected 16 bits travel to
  // each antenna. The compensation tags are those of the samples entering DC removal,
  // so each gain is registered in the cycle its samples leave it. The selection is a
  // tree of 4:1 steps on tag[1:0], then tag[3:2], then tag[4], which maps into about
  // a tenth less logic than an indexed part-select.
  function automatic logic [15:0] table_entry(input logic [511:0] table_bits, input logic [4:0] tag);
    logic [15:0] quarter [8];
    logic [15:0] half [2];

    // pick one of four neighbouring entries
    for (int group = 0; group < 8; group++) begin
      case (tag[1:0])
        2'd0: quarter[group] = table_bits[64 * group +: 16];
        2'd1: quarter[group] = table_bits[64 * group + 16 +: 16];
        2'd2: quarter[group] = table_bits[64 * group + 32 +: 16];
        default: quarter[group] = table_bits[64 * group + 48 +: 16];
      endcase
    end

    // pick one of four groups in each half
    for (int side = 0; side < 2; side++) begin
      case (tag[3:2])
        2'd0: half[side] = quarter[4 * side];
        2'd1: half[side] = quarter[4 * side + 1];
        2'd2: half[side] = quarter[4 * side + 2];
        default: half[side] = quarter[4 * side + 3];
      endcase
    end

    return tag[4] ? half[1] : half[0];
  endfunction

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      comp_gain0[antenna] <= table_entry(gain_table, comp_tag0[antenna]);
      comp_gain1[antenna] <= table_entry(gain_table, comp_tag1[antenna]);
      detector_gain[antenna] <= table_entry(gain_table, detector_tag[antenna]);
    end
  end

endmodule
