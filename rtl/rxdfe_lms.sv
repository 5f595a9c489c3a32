// LMS gradient and pre-accumulation
module rxdfe_lms #(parameter int TAPS = 6) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [12:5] stage,
  input  logic own,                   // stage 10: the sample used its own state's taps
  input  logic same_set,              // stage 10: no swap at this sample's capture
  input  logic update_allowed,        // stage 12: no swap since the sample's capture
  input  logic train_enable,
  input  logic [3:0] step_shift,
  input  logic signed [9:0] operand_i,
  input  logic signed [9:0] operand_q,
  input  logic [32*TAPS-1:0] taps,
  output logic update,
  output logic [32*TAPS-1:0] updated_taps,
  output logic block_first,
  output logic flush_start,
  output logic discard,
  output logic [48*TAPS-1:0] flush_data
);

  localparam int CENTRE = TAPS / 2;
  localparam int LAGS = (TAPS - 1) / 2 + 1;
  localparam int PRODUCT_WIDTH = 20;
  localparam int GRADIENT_WIDTH = 21;
  localparam int DELTA_WIDTH = 17;
  localparam int PREACC_WIDTH = 24;

  logic signed [9:0] i_history [TAPS];
  logic signed [9:0] q_history [TAPS];
  logic signed [GRADIENT_WIDTH-1:0] gradient_re [TAPS];
  logic signed [GRADIENT_WIDTH-1:0] gradient_im [TAPS];
  logic signed [DELTA_WIDTH-1:0] delta_re [LAGS];
  logic signed [DELTA_WIDTH-1:0] delta_im [LAGS];
  logic [2:0] position;
  logic block_clean;
  logic block_last;

  // operand histories, newest first
  for (genvar k = 0; k < TAPS; k++) begin : g_history
    logic history_clk_i;
    logic history_clk_q;

    rxdfe_clock_gate u_gate_i (.clk(clk), .enable(stage[5]), .test_enable(scan_en), .gated_clk(history_clk_i));
    rxdfe_clock_gate u_gate_q (.clk(clk), .enable(stage[6]), .test_enable(scan_en), .gated_clk(history_clk_q));

    always_ff @(posedge history_clk_i or negedge rst_n) begin
      if (!rst_n) begin
        i_history[k] <= '0;
      end else begin
        i_history[k] <= (k == 0) ? operand_i : i_history[(k == 0) ? 0 : k - 1];
      end
    end

    always_ff @(posedge history_clk_q or negedge rst_n) begin
      if (!rst_n) begin
        q_history[k] <= '0;
      end else begin
        q_history[k] <= (k == 0) ? operand_q : q_history[(k == 0) ? 0 : k - 1];
      end
    end
  end

  // gradient products, one multiplier per lag over four cycles
  for (genvar k = 0; k < TAPS; k++) begin : g_lag
    logic signed [9:0] left;
    logic signed [9:0] right;
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic re_clk;
    logic im_clk;

    always_comb begin
      left = i_history[0];
      right = i_history[k];
      if (stage[7]) begin
        left = q_history[0];
        right = q_history[k];
      end else if (stage[8]) begin
        left = i_history[0];
        right = q_history[k];
      end else if (stage[9]) begin
        left = q_history[0];
        right = i_history[k];
      end
    end

    assign product = left * right;

    rxdfe_clock_gate u_re_gate (.clk(clk), .enable(stage[6] || stage[7]), .test_enable(scan_en), .gated_clk(re_clk));
    rxdfe_clock_gate u_im_gate (.clk(clk), .enable(stage[8] || stage[9]), .test_enable(scan_en), .gated_clk(im_clk));

    // real part: I(n)I(n-k) - Q'(n)Q'(n-k)
    always_ff @(posedge re_clk) begin
      if (stage[6]) begin
        gradient_re[k] <= GRADIENT_WIDTH'(product);
      end else begin
        gradient_re[k] <= gradient_re[k] - GRADIENT_WIDTH'(product);
      end
    end

    // imaginary part: I(n)Q'(n-k) + Q'(n)I(n-k)
    always_ff @(posedge im_clk) begin
      if (stage[8]) begin
        gradient_im[k] <= GRADIENT_WIDTH'(product);
      end else begin
        gradient_im[k] <= gradient_im[k] + GRADIENT_WIDTH'(product);
      end
    end
  end

  // tap deltas for the lags with a tap on both sides of the centre
  for (genvar k = 0; k < LAGS; k++) begin : g_delta
    logic signed [GRADIENT_WIDTH:0] half;
    logic signed [GRADIENT_WIDTH:0] shifted_re;
    logic signed [GRADIENT_WIDTH:0] shifted_im;
    logic delta_clk;

    assign half = (step_shift == 0) ? '0 : ((GRADIENT_WIDTH+1)'(1) <<< (step_shift - 1));
    assign shifted_re = ((GRADIENT_WIDTH+1)'(gradient_re[k]) + half) >>> step_shift;
    assign shifted_im = ((GRADIENT_WIDTH+1)'(gradient_im[k]) + half) >>> step_shift;

    rxdfe_clock_gate u_gate (.clk(clk), .enable(stage[10]), .test_enable(scan_en), .gated_clk(delta_clk));

    always_ff @(posedge delta_clk) begin
      delta_re[k] <= (shifted_re > 65535) ? 17'sd65535 : (shifted_re < -65536) ? -17'sd65536 : shifted_re[16:0];
      delta_im[k] <= (shifted_im > 65535) ? 17'sd65535 : (shifted_im < -65536) ? -17'sd65536 : shifted_im[16:0];
    end
  end

  // updated taps, QQ from the real part and QI from the imaginary part
  for (genvar t = 0; t < 2 * TAPS; t++) begin : g_update
    localparam int INDEX = (t < TAPS) ? t : t - TAPS;
    localparam int LAG = (INDEX > CENTRE) ? INDEX - CENTRE : CENTRE - INDEX;
    logic signed [17:0] sum;

    if (LAG >= LAGS) begin : g_fixed
      assign sum = 18'($signed(taps[16*t +: 16]));
    end else if (t < TAPS) begin : g_qq
      assign sum = 18'($signed(taps[16*t +: 16])) + 18'(delta_re[LAG]);
    end else begin : g_qi
      assign sum = 18'($signed(taps[16*t +: 16])) - 18'(delta_im[LAG]);
    end

    assign updated_taps[16*t +: 16] = (sum > 32767) ? 16'sh7fff : (sum < -32768) ? 16'sh8000 : sum[15:0];
  end

  assign update = stage[12] && update_allowed && train_enable;

  // block position and cleanliness
  assign block_first = stage[10] && (position == 3'd0);
  assign block_last = stage[10] && (position == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      block_clean <= 1'b0;
    end else begin
      if (stage[10]) begin
        position <= position + 3'd1;
        block_clean <= block_first ? own : (block_clean && own && same_set);
      end
    end
  end

  // the flush starts as the buffer loads, so a flush of 4*TAPS = 32 cycles ends before the next load
  assign flush_start = block_last && block_clean && own && same_set;
  assign discard = block_last && !(block_clean && own && same_set);

  // pre-accumulators and the flush buffer, real entries first
  for (genvar e = 0; e < 2 * TAPS; e++) begin : g_entry
    logic signed [GRADIENT_WIDTH-1:0] term;
    logic signed [PREACC_WIDTH-1:0] preacc;
    logic signed [PREACC_WIDTH-1:0] sum;
    logic preacc_clk;
    logic flush_clk;

    assign term = (e < TAPS) ? gradient_re[e % TAPS] : gradient_im[e % TAPS];
    assign sum = (block_first ? '0 : preacc) + PREACC_WIDTH'(term);

    rxdfe_clock_gate u_preacc_gate (.clk(clk), .enable(stage[10]), .test_enable(scan_en), .gated_clk(preacc_clk));
    rxdfe_clock_gate u_flush_gate (.clk(clk), .enable(block_last), .test_enable(scan_en), .gated_clk(flush_clk));

    always_ff @(posedge preacc_clk) begin
      preacc <= sum;
    end

    always_ff @(posedge flush_clk) begin
      flush_data[24*e +: 24] <= sum;
    end
  end

endmodule
