// Lane capture and write side
module rxdfe_lane_capture (
  input  logic             lane_clk,
  input  logic             lane_rst_n,
  input  logic [23:0]      lane_data,
  input  logic             scan_en,
  output logic [7:0][47:0] entries,
  output logic [2:0]       write_gray,
  output logic             toggle,
  output logic             running
);

  logic [23:0] rise_sample;
  logic [23:0] fall_sample;
  logic [2:0]  write_pointer;
  logic [2:0]  next_pointer;

  // Drive the capture flops straight from the pins and give them the lane reset,
  // so that no cell sits ahead of them and the falling-edge ones map to a flop with reset.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      rise_sample <= '0;
    end else begin
      rise_sample <= lane_data;
    end
  end

  always_ff @(negedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      fall_sample <= '0;
    end else begin
      fall_sample <= lane_data;
    end
  end

  // The first pair is complete one edge after reset release.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // write pointer and its Gray copy
  assign next_pointer = write_pointer + 3'd1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (running) begin
      write_pointer <= next_pointer;
      write_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // phase detector toggle
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // buffer entries, one gate per half entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic write_enable;

    assign write_enable = running && (write_pointer == 3'(entry));

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        gated_clk;
      logic [23:0] word;

      rxdfe_clock_gate u_gate (
        .clk        (lane_clk),
        .enable     (write_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      // rising-edge sample in the upper half
      always_ff @(posedge gated_clk) begin
        word <= half ? rise_sample : fall_sample;
      end

      assign entries[entry][24*half +: 24] = word;
    end
  end

endmodule
