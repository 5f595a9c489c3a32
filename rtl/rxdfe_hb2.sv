// Half-band decimator 2
module rxdfe_hb2
  import rxdfe_coeffs_pkg::*;
(
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic signed [17:0] in_i, in_q, input logic [4:0] in_tag,   // every cycle
  output logic out_valid,                                             // every second cycle
  output logic signed [17:0] out_i, out_q, output logic [4:0] out_tag
);

  localparam int ACC_WIDTH = 37;
  localparam logic signed [ACC_WIDTH-1:0] HALF = ACC_WIDTH'(1) <<< (COEFF_FRACTION - 1);

  function automatic logic signed [17:0] saturate(input logic signed [ACC_WIDTH-1:0] acc);
    logic signed [ACC_WIDTH-COEFF_FRACTION-1:0] scaled;
    scaled = acc[ACC_WIDTH-1:COEFF_FRACTION];
    if (scaled > 131071) return 18'sd131071;
    if (scaled < -131072) return -18'sd131072;
    return scaled[17:0];
  endfunction

  // phase and start-up count
  logic phase;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (count != 4'd10) count <= count + 4'd1;
      out_valid <= !phase && count == 4'd10;
    end
  end

  // hold the centre-phase sample
  localparam int HELD_BITS = 41;
  logic [HELD_BITS-1:0] held_d, held_q;
  logic [17:0] held_i, held_q_sample;
  logic [4:0] held_tag;

  assign held_d = {in_i, in_q, in_tag};
  assign {held_i, held_q_sample, held_tag} = held_q;

  for (genvar s = 0; s < (HELD_BITS + 31) / 32; s++) begin : g_held
    localparam int LOW = 32 * s;
    localparam int BITS = (HELD_BITS - LOW < 32) ? HELD_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (!phase),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= held_d[LOW +: BITS];
    assign held_q[LOW +: BITS] = stored;
  end

  // delay lines, both phases loaded together at the half rate
  logic [2:0][17:0] even_i, even_q;
  logic [2:0][4:0]  even_tag;
  logic [5:0][17:0] odd_i, odd_q;

  localparam int LINE_BITS = 2 * 3 * 18 + 3 * 5 + 2 * 6 * 18;
  logic [LINE_BITS-1:0] line_d, line_q;

  assign line_d = {even_i[1:0], held_i, even_q[1:0], held_q_sample, even_tag[1:0], held_tag,
                   odd_i[4:0], in_i, odd_q[4:0], in_q};
  assign {even_i, even_q, even_tag, odd_i, odd_q} = line_q;

  for (genvar s = 0; s < (LINE_BITS + 31) / 32; s++) begin : g_line
    localparam int LOW = 32 * s;
    localparam int BITS = (LINE_BITS - LOW < 32) ? LINE_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= line_d[LOW +: BITS];
    assign line_q[LOW +: BITS] = stored;
  end

  // select a branch and pre-add, I on phase 0 and Q on phase 1
  logic [5:0][17:0] odd;
  logic signed [17:0] centre;

  assign odd = phase ? odd_q : odd_i;
  assign centre = phase ? $signed(even_q[2]) : $signed(even_i[2]);

  logic signed [18:0] pre1, pre3, pre5;
  logic signed [17:0] centre_p;
  logic [4:0] tag_p;

  always_ff @(posedge clk) begin
    pre1 <= 19'($signed(odd[2])) + 19'($signed(odd[3]));
    pre3 <= 19'($signed(odd[1])) + 19'($signed(odd[4]));
    pre5 <= 19'($signed(odd[0])) + 19'($signed(odd[5]));
    centre_p <= centre;
    tag_p <= even_tag[2];
  end

  // constant multiplies, shared by I and Q
  logic signed [ACC_WIDTH-1:0] product0, product1, product3, product5;
  logic [4:0] tag_m;

  always_ff @(posedge clk) begin
    product0 <= ACC_WIDTH'(centre_p) * HB2_H0;
    product1 <= ACC_WIDTH'(pre1) * HB2_H1;
    product3 <= ACC_WIDTH'(pre3) * HB2_H3;
    product5 <= ACC_WIDTH'(pre5) * HB2_H5;
    tag_m <= tag_p;
  end

  // sum with the rounding half
  logic signed [ACC_WIDTH-1:0] sum;
  logic [4:0] tag_s;

  always_ff @(posedge clk) begin
    sum <= product0 + product1 + product3 + product5 + HALF;
    tag_s <= tag_m;
  end

  // saturate into the output registers, I on phase 1 and Q with the tag on phase 0
  logic gated_clk_i, gated_clk_q;

  rxdfe_clock_gate u_gate_i (
    .clk        (clk),
    .enable     (phase),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_i)
  );

  rxdfe_clock_gate u_gate_q (
    .clk        (clk),
    .enable     (!phase),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_q)
  );

  always_ff @(posedge gated_clk_i) out_i <= saturate(sum);

  always_ff @(posedge gated_clk_q) begin
    out_q <= saturate(sum);
    out_tag <= tag_s;
  end

endmodule
