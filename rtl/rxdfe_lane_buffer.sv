// Lane elastic buffer
module rxdfe_lane_buffer (
  input  logic               lane_clk,
  input  logic               lane_rst_n,
  input  logic [23:0]        lane_data,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start_edge,
  output logic               raw_valid,
  output logic signed [11:0] raw_i0,
  output logic signed [11:0] raw_q0,
  output logic signed [11:0] raw_i1,
  output logic signed [11:0] raw_q1,
  output logic               phase_rise,
  output logic               phase_fall,
  output logic               near_rise,
  output logic               toggling,
  output logic               lane_up,
  output logic               down_event
);

  localparam logic [2:0] START_LEVEL = 3'd4;

  logic [7:0][47:0] entries;
  logic [2:0]       write_gray;
  logic             toggle;
  logic             running;

  logic [2:0]       gray_rise;
  logic [2:0]       gray_fall;
  logic [2:0]       gray_selected;
  logic [2:0]       write_pointer;
  logic             lane_running;
  logic             start_edge_last;
  logic             edge_changed;
  logic [2:0]       read_pointer;
  logic [2:0]       fill;
  logic             in_window;
  logic             read;
  logic             waiting;
  logic [47:0]      word;

  // lane clock domain
  rxdfe_lane_capture u_capture (
    .lane_clk  (lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_data (lane_data),
    .scan_en   (scan_en),
    .entries   (entries),
    .write_gray(write_gray),
    .toggle    (toggle),
    .running   (running)
  );

  rxdfe_phase_detector u_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .toggle    (toggle),
    .phase_rise(phase_rise),
    .phase_fall(phase_fall),
    .near_rise (near_rise),
    .toggling  (toggling)
  );

  // synchronise the write pointer on both core edges
  rxdfe_sync #(.WIDTH(3)) u_pointer_rise (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (write_gray),
    .out  (gray_rise)
  );

  rxdfe_sync #(.WIDTH(3)) u_pointer_fall (
    .clk  (!clk),
    .rst_n(rst_n),
    .in   (write_gray),
    .out  (gray_fall)
  );

  // The falling-edge copy reaches the read logic after half a cycle. Changing
  // start_edge restarts the read so that the new setting's latency applies.
  assign gray_selected = start_edge ? gray_fall : gray_rise;

  assign write_pointer[2] = gray_selected[2];
  assign write_pointer[1] = gray_selected[2] ^ gray_selected[1];
  assign write_pointer[0] = gray_selected[2] ^ gray_selected[1] ^ gray_selected[0];

  // synchronise the lane reset state
  rxdfe_sync #(.WIDTH(1)) u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (running),
    .out  (lane_running)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_edge_last <= 1'b0;
    end else begin
      start_edge_last <= start_edge;
    end
  end

  assign edge_changed = start_edge != start_edge_last;

  // check the fill every cycle
  assign fill = write_pointer - read_pointer;
  assign in_window = (fill >= START_LEVEL - 3'd1) && (fill <= START_LEVEL + 3'd1);

  // Start only at the exact start level and keep reading while the fill stays in the window.
  assign read = lane_running && !edge_changed && (raw_valid ? in_window : (fill == START_LEVEL));

  // hold the read pointer while filling up to the start level
  assign waiting = !raw_valid && lane_running && !edge_changed && (fill < START_LEVEL);

  // advance, or drop everything written so far
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 3'd1;
    end else if (!waiting) begin
      read_pointer <= write_pointer;
    end
  end

  // stage A, zero while the lane is down
  assign word = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      down_event <= 1'b0;
      raw_i0 <= '0;
      raw_q0 <= '0;
      raw_i1 <= '0;
      raw_q1 <= '0;
    end else begin
      raw_valid <= read;
      down_event <= raw_valid && !read;
      raw_i0 <= read ? word[47:36] : '0;
      raw_q0 <= read ? word[35:24] : '0;
      raw_i1 <= read ? word[23:12] : '0;
      raw_q1 <= read ? word[11:0] : '0;
    end
  end

  assign lane_up = raw_valid;

endmodule
