// Configuration register file
module rxdfe_regs #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // access from the link
  input  logic         write,
  input  logic [11:0]  address,
  input  logic [15:0]  write_data,
  output logic [15:0]  read_value,

  // status
  input  logic [1:0]   lane_up,
  input  logic [1:0]   lane_down_event,
  input  logic [1:0]   phase_rise,
  input  logic [1:0]   phase_fall,
  input  logic [1:0]   near_rise,
  input  logic [1:0]   toggling,
  input  logic [4:0]   code0,
  input  logic [4:0]   code1,
  input  logic [47:0]  dc_estimates,
  input  logic [1:0]   drop_count_increment,
  input  logic [1:0]   active_bank,
  input  logic [15:0]  discard_count0,
  input  logic [15:0]  discard_count1,

  // settings
  output logic [1:0]   start_edge,
  output logic [1:0]   gc_auto,
  output logic         gc_raw_enable,
  output logic         gc_dec_enable,
  output logic [10:0]  block_threshold,
  output logic [4:0]   attack_step,
  output logic [15:0]  high_threshold,
  output logic [15:0]  low_threshold,
  output logic [15:0]  hold_cycles,
  output logic [4:0]   code_min,
  output logic [4:0]   code_max,
  output logic [8:0]   step_latency0,
  output logic [8:0]   step_latency1,
  output logic [4:0]   manual_code0,
  output logic [4:0]   manual_code1,
  output logic         dc_enable,
  output logic [3:0]   dc_shift,
  output logic [511:0] gain_table,
  output logic [1:0]   lms_train,
  output logic [3:0]   lms_step_shift,
  output logic         swap_request
);

  // register addresses
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_STATUS          = 12'h001;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h002;
  localparam logic [11:0] ADDR_CAPABILITY      = 12'h003;
  localparam logic [11:0] ADDR_LANE0_CTRL      = 12'h010;
  localparam logic [11:0] ADDR_LANE0_STATUS    = 12'h011;
  localparam logic [11:0] ADDR_LANE1_CTRL      = 12'h018;
  localparam logic [11:0] ADDR_LANE1_STATUS    = 12'h019;
  localparam logic [11:0] ADDR_GC_CTRL         = 12'h020;
  localparam logic [11:0] ADDR_GC_BLOCK        = 12'h021;
  localparam logic [11:0] ADDR_GC_ATTACK_STEP  = 12'h022;
  localparam logic [11:0] ADDR_GC_HIGH         = 12'h023;
  localparam logic [11:0] ADDR_GC_LOW          = 12'h024;
  localparam logic [11:0] ADDR_GC_HOLD         = 12'h025;
  localparam logic [11:0] ADDR_GC_CODE_LIMITS  = 12'h026;
  localparam logic [11:0] ADDR_GC_STEP_LATENCY0 = 12'h027;
  localparam logic [11:0] ADDR_GC_MANUAL_CODE0 = 12'h028;
  localparam logic [11:0] ADDR_GC_MANUAL_CODE1 = 12'h029;
  localparam logic [11:0] ADDR_ATTEN_CODE0     = 12'h02a;
  localparam logic [11:0] ADDR_ATTEN_CODE1     = 12'h02b;
  localparam logic [11:0] ADDR_GC_STEP_LATENCY1 = 12'h02c;
  localparam logic [11:0] ADDR_DC_CTRL         = 12'h030;
  localparam logic [11:0] ADDR_DC_I0           = 12'h031;
  localparam logic [11:0] ADDR_DC_Q0           = 12'h032;
  localparam logic [11:0] ADDR_DC_I1           = 12'h033;
  localparam logic [11:0] ADDR_DC_Q1           = 12'h034;
  localparam logic [11:0] ADDR_COMP_GAIN       = 12'h040;
  localparam logic [11:0] ADDR_LMS_CTRL        = 12'h060;
  localparam logic [11:0] ADDR_BANK_SWAP       = 12'h061;
  localparam logic [11:0] ADDR_BANK_STATUS     = 12'h062;
  localparam logic [11:0] ADDR_DISCARD_COUNT0  = 12'h063;
  localparam logic [11:0] ADDR_DISCARD_COUNT1  = 12'h064;

  localparam logic [15:0] ID_VALUE = 16'h5244;

  // Reset gains are round(1024 * 10^(s/20)) for state s, 1 dB per state, with state 0 at [15:0].
  localparam logic [511:0] GAIN_RESET = {
    16'd36333, 16'd32382, 16'd28860, 16'd25722, 16'd22925, 16'd20431, 16'd18210, 16'd16229,
    16'd14464, 16'd12891, 16'd11489, 16'd10240, 16'd9126, 16'd8134, 16'd7249, 16'd6461,
    16'd5758, 16'd5132, 16'd4574, 16'd4077, 16'd3633, 16'd3238, 16'd2886, 16'd2572,
    16'd2292, 16'd2043, 16'd1821, 16'd1623, 16'd1446, 16'd1289, 16'd1149, 16'd1024
  };

  logic [127:0] write_select;
  logic [2:0]  sticky;
  logic [15:0] drop_count;
  logic [9:0]  code_limits;
  logic [4:0]  dc_ctrl;
  logic [5:0]  lms_ctrl;
  logic [3:0]  gc_ctrl;
  logic [15:0] read_data;
  logic        read_table;
  logic [15:0] table_value;
  logic [15:0] field_value;

  // decode writes
  always_comb begin
    write_select = '0;
    if (write && address[11:7] == 5'd0) begin
      write_select[address[6:0]] = 1'b1;
    end
  end

  // lane control
  rxdfe_cfg_register #(.WIDTH(1), .RESET_VALUE(1'b0)) u_lane0_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_LANE0_CTRL[6:0]]), .data(write_data[0]), .value(start_edge[0])
  );

  rxdfe_cfg_register #(.WIDTH(1), .RESET_VALUE(1'b0)) u_lane1_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_LANE1_CTRL[6:0]]), .data(write_data[0]), .value(start_edge[1])
  );

  // gain control settings
  rxdfe_cfg_register #(.WIDTH(4), .RESET_VALUE(4'h0)) u_gc_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_CTRL[6:0]]), .data(write_data[3:0]), .value(gc_ctrl)
  );

  assign gc_auto = gc_ctrl[1:0];
  assign gc_raw_enable = gc_ctrl[2];
  assign gc_dec_enable = gc_ctrl[3];

  rxdfe_cfg_register #(.WIDTH(11), .RESET_VALUE(11'h7ff)) u_gc_block (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_BLOCK[6:0]]), .data(write_data[10:0]), .value(block_threshold)
  );

  rxdfe_cfg_register #(.WIDTH(5), .RESET_VALUE(5'd6)) u_gc_attack_step (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_ATTACK_STEP[6:0]]), .data(write_data[4:0]), .value(attack_step)
  );

  rxdfe_cfg_register #(.WIDTH(16), .RESET_VALUE(16'hffff)) u_gc_high (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_HIGH[6:0]]), .data(write_data), .value(high_threshold)
  );

  rxdfe_cfg_register #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_gc_low (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_LOW[6:0]]), .data(write_data), .value(low_threshold)
  );

  rxdfe_cfg_register #(.WIDTH(16), .RESET_VALUE(16'd64)) u_gc_hold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_HOLD[6:0]]), .data(write_data), .value(hold_cycles)
  );

  rxdfe_cfg_register #(.WIDTH(10), .RESET_VALUE({5'h1f, 5'h00})) u_gc_code_limits (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_CODE_LIMITS[6:0]]), .data({write_data[12:8], write_data[4:0]}), .value(code_limits)
  );

  assign code_max = code_limits[9:5];
  assign code_min = code_limits[4:0];

  // one step latency for each antenna, since each lane has a phase and a buffer latency of its own
  rxdfe_cfg_register #(.WIDTH(9), .RESET_VALUE(9'd16)) u_gc_step_latency0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_STEP_LATENCY0[6:0]]), .data(write_data[8:0]), .value(step_latency0)
  );

  rxdfe_cfg_register #(.WIDTH(9), .RESET_VALUE(9'd16)) u_gc_step_latency1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_STEP_LATENCY1[6:0]]), .data(write_data[8:0]), .value(step_latency1)
  );

  rxdfe_cfg_register #(.WIDTH(5), .RESET_VALUE(5'd0)) u_gc_manual_code0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_MANUAL_CODE0[6:0]]), .data(write_data[4:0]), .value(manual_code0)
  );

  rxdfe_cfg_register #(.WIDTH(5), .RESET_VALUE(5'd0)) u_gc_manual_code1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_GC_MANUAL_CODE1[6:0]]), .data(write_data[4:0]), .value(manual_code1)
  );

  // DC loop settings
  rxdfe_cfg_register #(.WIDTH(5), .RESET_VALUE(5'h1c)) u_dc_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_DC_CTRL[6:0]]), .data(write_data[4:0]), .value(dc_ctrl)
  );

  assign dc_enable = dc_ctrl[4];
  assign dc_shift = dc_ctrl[3:0];

  // compensation table
  for (genvar s = 0; s < 32; s++) begin : comp_gain
    rxdfe_cfg_register #(.WIDTH(16), .RESET_VALUE(GAIN_RESET[16*s +: 16])) u_gain (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .load(write_select[ADDR_COMP_GAIN[6:0] + s]), .data(write_data), .value(gain_table[16*s +: 16])
    );
  end

  // training settings
  rxdfe_cfg_register #(.WIDTH(6), .RESET_VALUE(6'h28)) u_lms_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(write_select[ADDR_LMS_CTRL[6:0]]), .data({write_data[7:4], write_data[1:0]}), .value(lms_ctrl)
  );

  assign lms_step_shift = lms_ctrl[5:2];
  assign lms_train = lms_ctrl[1:0];

  assign swap_request = write_select[ADDR_BANK_SWAP[6:0]];

  // Keep a sticky bit set when its event meets a clearing write, so that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~({3{write_select[ADDR_STATUS[6:0]]}} & write_data[4:2]))
              | {drop_count_increment != 2'd0, lane_down_event};
    end
  end

  // count drops, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write_select[ADDR_DROP_COUNT[6:0]]) begin
      drop_count <= {14'd0, drop_count_increment};
    end else if (drop_count_increment != 2'd0) begin
      if (drop_count > 16'hffff - 16'(drop_count_increment)) begin
        drop_count <= 16'hffff;
      end else begin
        drop_count <= drop_count + 16'(drop_count_increment);
      end
    end
  end

  // select read data
  always_comb begin
    read_data = '0;
    if (address[11:5] == ADDR_COMP_GAIN[11:5]) begin
      read_data = '0;
    end else begin
      case (address)
        ADDR_ID:              read_data = ID_VALUE;
        ADDR_STATUS:          read_data = {11'd0, sticky, lane_up};
        ADDR_DROP_COUNT:      read_data = drop_count;
        ADDR_CAPABILITY:      read_data = 16'(TAPS);
        ADDR_LANE0_CTRL:      read_data = {15'd0, start_edge[0]};
        ADDR_LANE0_STATUS:    read_data = {11'd0, toggling[0], near_rise[0], lane_up[0], phase_fall[0], phase_rise[0]};
        ADDR_LANE1_CTRL:      read_data = {15'd0, start_edge[1]};
        ADDR_LANE1_STATUS:    read_data = {11'd0, toggling[1], near_rise[1], lane_up[1], phase_fall[1], phase_rise[1]};
        ADDR_GC_CTRL:         read_data = {12'd0, gc_ctrl};
        ADDR_GC_BLOCK:        read_data = {5'd0, block_threshold};
        ADDR_GC_ATTACK_STEP:  read_data = {11'd0, attack_step};
        ADDR_GC_HIGH:         read_data = high_threshold;
        ADDR_GC_LOW:          read_data = low_threshold;
        ADDR_GC_HOLD:         read_data = hold_cycles;
        ADDR_GC_CODE_LIMITS:  read_data = {3'd0, code_max, 3'd0, code_min};
        ADDR_GC_STEP_LATENCY0: read_data = {7'd0, step_latency0};
        ADDR_GC_MANUAL_CODE0: read_data = {11'd0, manual_code0};
        ADDR_GC_MANUAL_CODE1: read_data = {11'd0, manual_code1};
        ADDR_ATTEN_CODE0:     read_data = {11'd0, code0};
        ADDR_ATTEN_CODE1:     read_data = {11'd0, code1};
        ADDR_GC_STEP_LATENCY1: read_data = {7'd0, step_latency1};
        ADDR_DC_CTRL:         read_data = {11'd0, dc_ctrl};
        ADDR_DC_I0:           read_data = {{4{dc_estimates[11]}}, dc_estimates[11:0]};
        ADDR_DC_Q0:           read_data = {{4{dc_estimates[23]}}, dc_estimates[23:12]};
        ADDR_DC_I1:           read_data = {{4{dc_estimates[35]}}, dc_estimates[35:24]};
        ADDR_DC_Q1:           read_data = {{4{dc_estimates[47]}}, dc_estimates[47:36]};
        ADDR_LMS_CTRL:        read_data = {8'd0, lms_step_shift, 2'd0, lms_train};
        ADDR_BANK_STATUS:     read_data = {14'd0, active_bank};
        ADDR_DISCARD_COUNT0:  read_data = discard_count0;
        ADDR_DISCARD_COUNT1:  read_data = discard_count1;
        default:              read_data = '0;
      endcase
    end
  end

  // Register the table entry and the other fields apart, and merge them in the next
  // cycle. The address decode and the table select then have a cycle of their own.
  always_ff @(posedge clk) begin
    read_table <= address[11:5] == ADDR_COMP_GAIN[11:5];
    table_value <= gain_table[16*address[4:0] +: 16];
    field_value <= read_data;
  end

  assign read_value = read_table ? table_value : field_value;

endmodule
