// Half-band decimator 3
module rxdfe_hb3
  import rxdfe_coeffs_pkg::*;
(
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic in_valid,                                              // every second cycle
  input  logic signed [17:0] in_i, in_q, input logic [4:0] in_tag,
  output logic out_valid,                                             // every fourth cycle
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

  function automatic logic signed [17:0] coefficient(input int k);
    case (k)
      0: return HB3_H1;
      1: return HB3_H3;
      2: return HB3_H5;
      3: return HB3_H7;
      4: return HB3_H9;
      5: return HB3_H11;
      6: return HB3_H13;
      7: return HB3_H15;
      default: return HB3_H17;
    endcase
  endfunction

  // input parity and line load
  logic parity;
  logic hold_load, line_load;

  assign hold_load = in_valid && !parity;
  assign line_load = in_valid && parity;

  // Step 0 to 2 feed the multipliers after a line load, and step 3 idles until the next one.
  logic [1:0] step, step_m, step_a, step_b;
  logic [3:0] loads;
  logic [6:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      step <= 2'd3;
      step_m <= 2'd3;
      step_a <= 2'd3;
      step_b <= 2'd3;
      loads <= '0;
      pending <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) parity <= !parity;
      if (line_load) step <= 2'd0;
      else if (step != 2'd3) step <= step + 2'd1;
      step_m <= step;
      step_a <= step_m;
      step_b <= step_a;
      if (line_load && loads != 4'd8) loads <= loads + 4'd1;
      pending <= {pending[5:0], line_load && loads == 4'd8};
      out_valid <= pending[6];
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
      .enable     (hold_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= held_d[LOW +: BITS];
    assign held_q[LOW +: BITS] = stored;
  end

  // delay lines, both phases loaded together
  logic [8:0][17:0]  even_i, even_q;
  logic [8:0][4:0]   even_tag;
  logic [17:0][17:0] odd_i, odd_q;

  localparam int LINE_BITS = 2 * 9 * 18 + 9 * 5 + 2 * 18 * 18;
  logic [LINE_BITS-1:0] line_d, line_q;

  assign line_d = {even_i[7:0], held_i, even_q[7:0], held_q_sample, even_tag[7:0], held_tag,
                   odd_i[16:0], in_i, odd_q[16:0], in_q};
  assign {even_i, even_q, even_tag, odd_i, odd_q} = line_q;

  for (genvar s = 0; s < (LINE_BITS + 31) / 32; s++) begin : g_line
    localparam int LOW = 32 * s;
    localparam int BITS = (LINE_BITS - LOW < 32) ? LINE_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (line_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= line_d[LOW +: BITS];
    assign line_q[LOW +: BITS] = stored;
  end

  // Multiplier j takes offset 2k+1 with k = 3*step + j. The newest odd sample
  // sits at offset +17, so the pair of offset 2k+1 is odd[8-k] and odd[9+k].
  logic signed [18:0] pre_i [3];
  logic signed [18:0] pre_q [3];
  logic signed [17:0] coeff [3];
  logic [4:0] tag_p;

  for (genvar j = 0; j < 3; j++) begin : g_pre
    logic [17:0] newer_i, older_i, newer_q, older_q;
    logic signed [17:0] coeff_next;

    always_comb begin
      case (step)
        2'd0: begin
          {newer_i, older_i, newer_q, older_q} = {odd_i[8 - j], odd_i[9 + j], odd_q[8 - j], odd_q[9 + j]};
          coeff_next = coefficient(j);
        end
        2'd1: begin
          {newer_i, older_i, newer_q, older_q} = {odd_i[5 - j], odd_i[12 + j], odd_q[5 - j], odd_q[12 + j]};
          coeff_next = coefficient(3 + j);
        end
        default: begin
          {newer_i, older_i, newer_q, older_q} = {odd_i[2 - j], odd_i[15 + j], odd_q[2 - j], odd_q[15 + j]};
          coeff_next = coefficient(6 + j);
        end
      endcase
    end

    always_ff @(posedge clk) begin
      pre_i[j] <= 19'($signed(newer_i)) + 19'($signed(older_i));
      pre_q[j] <= 19'($signed(newer_q)) + 19'($signed(older_q));
      coeff[j] <= coeff_next;
    end
  end

  always_ff @(posedge clk) tag_p <= even_tag[8];

  // multiply
  logic signed [ACC_WIDTH-1:0] product_i [3];
  logic signed [ACC_WIDTH-1:0] product_q [3];
  logic [4:0] tag_m;

  for (genvar j = 0; j < 3; j++) begin : g_multiply
    always_ff @(posedge clk) begin
      product_i[j] <= ACC_WIDTH'(pre_i[j]) * ACC_WIDTH'(coeff[j]);
      product_q[j] <= ACC_WIDTH'(pre_q[j]) * ACC_WIDTH'(coeff[j]);
    end
  end

  always_ff @(posedge clk) tag_m <= tag_p;

  // centre tap and rounding half, added once with step 0
  logic signed [ACC_WIDTH-1:0] centre_i, centre_q;

  always_ff @(posedge clk) begin
    centre_i <= (step_m == 2'd0) ? ACC_WIDTH'($signed(even_i[8])) * HB3_H0 + HALF : '0;
    centre_q <= (step_m == 2'd0) ? ACC_WIDTH'($signed(even_q[8])) * HB3_H0 + HALF : '0;
  end

  // sum the products of a step
  logic signed [ACC_WIDTH-1:0] partial_i, partial_q;
  logic [4:0] tag_a;

  always_ff @(posedge clk) begin
    partial_i <= centre_i + product_i[0] + product_i[1] + product_i[2];
    partial_q <= centre_q + product_q[0] + product_q[1] + product_q[2];
    tag_a <= tag_m;
  end

  // accumulate over three steps
  logic signed [ACC_WIDTH-1:0] acc_i, acc_q;
  logic [4:0] tag_b;

  always_ff @(posedge clk) begin
    acc_i <= (step_b == 2'd0) ? partial_i : acc_i + partial_i;
    acc_q <= (step_b == 2'd0) ? partial_q : acc_q + partial_q;
    tag_b <= tag_a;
  end

  // saturate into the output registers
  localparam int OUT_BITS = 41;
  logic [OUT_BITS-1:0] out_d, out_stored;

  assign out_d = {saturate(acc_i), saturate(acc_q), tag_b};
  assign {out_i, out_q, out_tag} = out_stored;

  for (genvar s = 0; s < (OUT_BITS + 31) / 32; s++) begin : g_out
    localparam int LOW = 32 * s;
    localparam int BITS = (OUT_BITS - LOW < 32) ? OUT_BITS - LOW : 32;
    logic gated_clk;
    logic [BITS-1:0] stored;

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (pending[6]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) stored <= out_d[LOW +: BITS];
    assign out_stored[LOW +: BITS] = stored;
  end

endmodule
