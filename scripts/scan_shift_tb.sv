// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam real PERIOD = 40.0;

  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire  [4:0]   atten0_code;
  wire  [4:0]   atten1_code;
  wire  [127:0] tx_out_data;
  wire          tx_out_valid;
  wire          cfg_ready;
  wire  [31:0]  out_data;
  wire  [1:0]   out_tag;
  wire          out_valid;

  int length [CHAINS];
  int latency [CHAINS];
  int longest = 0;
  int shift_edges = 0;
  int scan_en_low = 0;
  int errors [CHAINS];
  int checked [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];

  // Hold the functional clocks low and the resets released, because the test clock mux and
  // the reset bypass hand both to the scan pins.
  rxdfe dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .lane0_clk   (1'b0),
    .lane0_rst_n (1'b1),
    .lane0_data  (24'h0),
    .lane1_clk   (1'b0),
    .lane1_rst_n (1'b1),
    .lane1_data  (24'h0),
    .atten0_code (atten0_code),
    .atten1_code (atten1_code),
    .tx_clk      (1'b0),
    .tx_rst_n    (1'b1),
    .tx_in_data  (128'h0),
    .tx_in_valid (1'b0),
    .tx_out_data (tx_out_data),
    .tx_out_valid(tx_out_valid),
    .cfg_data    (16'h0),
    .cfg_valid   (1'b0),
    .cfg_ready   (cfg_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) scan_clk = !scan_clk;

  initial begin
    // chain lengths from the chain report
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("shift: FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), value)) begin
        $display("shift: FAIL no latency for chain %0d", chain);
        $fatal(1);
      end
      latency[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $urandom;
      end
    end
    $display("shift: %0d chains, longest %0d flops, %0d-bit pattern", CHAINS, longest, PATTERN);

    // Apply bit n a quarter period after rising edge n, as the tester does, and sample a quarter
    // period before the next rising edge. Bit n must appear at scan_out in cycle n + latency.
    for (int cycle = 0; cycle < longest + PATTERN + 2; cycle++) begin
      @(posedge scan_clk);

      // Require scan_en high at every shift edge. The shift constraints set case analysis on scan_en
      // and a false path to the functional data pins, so a flop that took its D input here is untimed.
      shift_edges++;
      assert (scan_en === 1'b1)
      else begin
        if (scan_en_low < 4) $display("shift: FAIL scan_en %b at scan_clk rising edge %0d", scan_en, cycle);
        scan_en_low++;
      end

      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - latency[chain];
        if (bit_index >= 0 && bit_index < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            if (errors[chain] < 4) begin
              $display("shift: chain %0d cycle %0d: scan_out %b, expected bit %0d = %b", chain, cycle,
                       scan_out[chain], bit_index, pattern[chain][bit_index]);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("shift: cycle %0d", cycle);
      end
    end

    // summary
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("shift: chain %0d length %0d, latency %0d, %0d bits checked, %0d wrong %s", chain, length[chain],
                 latency[chain], checked[chain], errors[chain], (errors[chain] == 0 && checked[chain] == PATTERN) ? "PASS" : "FAIL");
        if (errors[chain] != 0 || checked[chain] != PATTERN) failed++;
      end
      $display("shift: scan_en high at %0d of %0d scan_clk rising edges", shift_edges - scan_en_low,
               longest + PATTERN + 2);
      if (scan_en_low != 0 || shift_edges != longest + PATTERN + 2) begin
        $display("shift: FAIL scan_en not high at every scan_clk rising edge of the shift");
        $fatal(1);
      end
      if (failed != 0) begin
        $display("shift: FAIL %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("shift: PASS all %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
