// Warkworth-RXDFE top-level testbench
module rxdfe_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] DROP_COUNT = 12'h002;
  localparam logic [11:0] CAPABILITY = 12'h003;
  localparam logic [11:0] LANE0_CTRL = 12'h010;
  localparam logic [11:0] LANE0_STATUS = 12'h011;
  localparam logic [11:0] LANE1_CTRL = 12'h018;
  localparam logic [11:0] LANE1_STATUS = 12'h019;
  localparam logic [11:0] GC_CTRL = 12'h020;
  localparam logic [11:0] GC_BLOCK_THRESHOLD = 12'h021;
  localparam logic [11:0] GC_ATTACK_STEP = 12'h022;
  localparam logic [11:0] GC_HIGH_THRESHOLD = 12'h023;
  localparam logic [11:0] GC_LOW_THRESHOLD = 12'h024;
  localparam logic [11:0] GC_HOLD = 12'h025;
  localparam logic [11:0] GC_CODE_LIMITS = 12'h026;
  localparam logic [11:0] GC_STEP_LATENCY0 = 12'h027;
  localparam logic [11:0] GC_MANUAL_CODE0 = 12'h028;
  localparam logic [11:0] GC_MANUAL_CODE1 = 12'h029;
  localparam logic [11:0] ATTEN_CODE0 = 12'h02a;
  localparam logic [11:0] ATTEN_CODE1 = 12'h02b;
  localparam logic [11:0] GC_STEP_LATENCY1 = 12'h02c;
  localparam logic [11:0] DC_CTRL = 12'h030;
  localparam logic [11:0] DC_I0 = 12'h031;
  localparam logic [11:0] DC_Q0 = 12'h032;
  localparam logic [11:0] COMP_GAIN = 12'h040;
  localparam logic [11:0] LMS_CTRL = 12'h060;
  localparam logic [11:0] BANK_SWAP = 12'h061;
  localparam logic [11:0] BANK_STATUS = 12'h062;
  localparam logic [11:0] DISCARD_COUNT0 = 12'h063;
  localparam logic [11:0] DISCARD_COUNT1 = 12'h064;

  // packet opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_TAP_WRITE = 4'h3;
  localparam logic [3:0] OP_TAP_READ = 4'h4;
  localparam logic [3:0] OP_ACC_READ = 4'h5;

  // design constants
  localparam int MAX_TAPS = 8;
  localparam int TAP_ONE = 16384;
  localparam int OUT_DEPTH = 32768;
  localparam int VECTOR_CYCLES = 3072;
  localparam int VECTOR_SAMPLES = 2 * VECTOR_CYCLES;
  localparam int VECTOR_OUTPUTS = VECTOR_SAMPLES / 8;
  localparam int GAIN_CYCLES = 1024;
  localparam int GAIN_OUTPUTS = 2 * GAIN_CYCLES / 8;
  localparam int PHASES = 8;
  localparam int ONE_SIDED_SAMPLES [3] = '{1000, 600, 400};
  localparam real PI = 3.14159265358979;

  // half-band tap sums
  localparam longint HB1_SUM = 131042;
  localparam longint HB2_SUM = 131120;
  localparam longint HB3_SUM = 131162;

  // lane sources
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_SCENE = 1;
  localparam int SOURCE_VECTOR = 2;
  localparam int TONES = 12;

  // pins
  logic         core_clk;
  logic         core_rst_n;
  logic         lane_clk [2];
  logic         lane_rst_n [2];
  logic [23:0]  lane_data [2];
  logic         tx_clk;
  logic         tx_rst_n;
  logic [127:0] tx_in_data;
  logic         tx_in_valid;
  logic [127:0] tx_out_data;
  logic         tx_out_valid;
  logic [15:0]  cfg_data;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [31:0]  out_data;
  logic [1:0]   out_tag;
  logic         out_valid;
  logic         out_ready;
  logic [4:0]   atten0_code;
  logic [4:0]   atten1_code;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rxdfe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .atten0_code (atten0_code),
    .atten1_code (atten1_code),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .tx_in_data  (tx_in_data),
    .tx_in_valid (tx_in_valid),
    .tx_out_data (tx_out_data),
    .tx_out_valid(tx_out_valid),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string  test_name = "workload";
  longint period_ps = 11111;
  longint tx_period_ps = 10000;
  longint watchdog_cycles = 200000;
  bit     clocks_ready = 0;
  bit     bench_ready = 0;
  bit     monitor_ready = 0;
  longint core_cycle = 0;
  int     errors = 0;
  int     checks = 0;
  longint functional_edges = 0;

  // Reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) $display("ERROR at cycle %0d: %s", core_cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic finish_run();
    $display("%s: scan_en and test_mode checked at %0d core_clk rising edges", test_name, functional_edges);
    check(functional_edges > 0, "no core_clk rising edge after reset checked for the test pins");
    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
    $finish;
  endtask

  // Time and clocks

  // Copy the time to a variable first: Verilator 5.046 scales $realtime wrongly inside a longint cast.
  function automatic longint now_ps();
    real value;
    value = $realtime;
    return longint'(value * 1000.0 + 0.5);
  endfunction

  task automatic wait_until(input longint time_ps);
    longint current;
    current = now_ps();
    if (time_ps > current) #(real'(time_ps - current) / 1000.0);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin : core_clock
    real value;
    longint edge_index;
    core_clk = 0;
    if ($value$plusargs("period_ns=%f", value)) period_ps = longint'(value * 1000.0 + 0.5);
    clocks_ready = 1;
    for (edge_index = 1; ; edge_index++) begin
      wait_until(edge_index * period_ps);
      core_cycle = edge_index;
      core_clk = 1;
      wait_until(edge_index * period_ps + period_ps / 2);
      core_clk = 0;
    end
  end

  initial begin : tx_clock
    longint edge_index;
    tx_clk = 0;
    wait (clocks_ready);
    for (edge_index = 1; ; edge_index++) begin
      wait_until(edge_index * tx_period_ps + 777);
      tx_clk = 1;
      wait_until(edge_index * tx_period_ps + 777 + tx_period_ps / 2);
      tx_clk = 0;
    end
  end

  initial begin : idle_test_pins
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  initial begin : watchdog
    wait (clocks_ready);
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // Converter model and lanes

  // tone scenes per antenna, amplitude in raw LSB
  real    tone_amplitude [2][TONES];
  real    tone_frequency [2][TONES];
  real    tone_phase [2][TONES];
  longint tone_start [2][TONES];
  longint tone_stop [2][TONES];
  real    q_gain [2];
  real    q_phase [2];
  real    q_delay [2];
  real    offset_i [2];
  real    offset_q [2];
  real    noise [2];
  int     lane_source [2];
  longint impulse_sample [2];
  real    impulse_i [2];
  real    impulse_q [2];
  bit     lane_running [2];
  longint lane_phase_ps [2];
  longint lane_sample_now [2];
  int unsigned noise_state [2];
  int     hit_threshold [2];
  longint hit_sample [2];

  // attenuator steps seen by the converter, in lane sample numbers
  longint step_sample [2][64];
  int     step_code [2][64];
  int     step_head [2];
  int     step_tail [2];
  int     converter_code [2];

  // lane word k reaches stage A in core cycle k + lane_delay
  longint lane_delay [2];
  int     lane_edge [2];
  int     step_latency [2] = '{16, 16};

  // test vectors
  logic [23:0] vector_lane0 [VECTOR_SAMPLES];
  logic [23:0] vector_lane1 [VECTOR_SAMPLES];
  logic [23:0] vector_tail [2];
  longint      vector_start [2];
  bit          converter_strict = 0;

  function automatic real noise_sample(input int antenna);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      noise_state[antenna] ^= noise_state[antenna] << 13;
      noise_state[antenna] ^= noise_state[antenna] >> 17;
      noise_state[antenna] ^= noise_state[antenna] << 5;
      sum += real'(noise_state[antenna] & 32'hffff) / 65536.0 - 0.5;
    end
    return sum * 1.732;
  endfunction

  function automatic longint quantise(input real value);
    longint result;
    result = longint'($floor(value + 0.5));
    if (result > 2047) result = 2047;
    if (result < -2048) result = -2048;
    return result;
  endfunction

  function automatic real attenuation(input int code);
    return $pow(10.0, -real'(code) / 20.0);
  endfunction

  function automatic logic [23:0] lane_sample(input int antenna, input longint sample);
    real    real_part;
    real    imag_part;
    real    angle;
    real    scale;
    real    value_i;
    real    value_q;
    real    real_late;
    real    imag_late;
    longint index;
    lane_sample_now[antenna] = sample;

    // apply attenuator steps that have reached this sample
    while (step_head[antenna] != step_tail[antenna] && step_sample[antenna][step_head[antenna] % 64] <= sample) begin
      converter_code[antenna] = step_code[antenna][step_head[antenna] % 64];
      step_head[antenna]++;
    end

    if (lane_source[antenna] == SOURCE_VECTOR) begin
      index = sample - 2 * vector_start[antenna];
      if (index >= VECTOR_SAMPLES) return vector_tail[antenna];
      if (index >= 0) return antenna ? vector_lane1[index] : vector_lane0[index];
      return '0;
    end
    if (lane_source[antenna] == SOURCE_ZERO) return '0;

    real_part = 0.0;
    imag_part = 0.0;
    real_late = 0.0;
    imag_late = 0.0;
    for (int t = 0; t < TONES; t++) begin
      if (tone_amplitude[antenna][t] != 0.0 && sample >= tone_start[antenna][t] && sample < tone_stop[antenna][t]) begin
        angle = 2.0 * PI * tone_frequency[antenna][t] * real'(sample) + tone_phase[antenna][t];
        real_part += tone_amplitude[antenna][t] * $cos(angle);
        imag_part += tone_amplitude[antenna][t] * $sin(angle);

        // Q converter sampling late
        if (q_delay[antenna] != 0.0) begin
          angle -= 2.0 * PI * tone_frequency[antenna][t] * q_delay[antenna];
          real_late += tone_amplitude[antenna][t] * $cos(angle);
          imag_late += tone_amplitude[antenna][t] * $sin(angle);
        end
      end
    end
    if (q_delay[antenna] == 0.0) begin
      real_late = real_part;
      imag_late = imag_part;
    end
    if (sample == impulse_sample[antenna]) begin
      real_part += impulse_i[antenna];
      imag_part += impulse_q[antenna];
      real_late += impulse_i[antenna];
      imag_late += impulse_q[antenna];
    end

    scale = attenuation(converter_code[antenna]);
    value_i = real_part * scale + offset_i[antenna];
    value_q = q_gain[antenna] * (imag_late * $cos(q_phase[antenna]) + real_late * $sin(q_phase[antenna])) * scale;
    value_q += offset_q[antenna];
    if (noise[antenna] != 0.0) begin
      value_i += noise[antenna] * noise_sample(antenna);
      value_q += noise[antenna] * noise_sample(antenna);
    end
    if (hit_threshold[antenna] > 0 && hit_sample[antenna] < 0 &&
        (quantise(value_i) >= hit_threshold[antenna] || quantise(value_i) <= -hit_threshold[antenna] ||
         quantise(value_q) >= hit_threshold[antenna] || quantise(value_q) <= -hit_threshold[antenna]))
      hit_sample[antenna] = sample;
    return {12'(quantise(value_i)), 12'(quantise(value_q))};
  endfunction

  for (genvar l = 0; l < 2; l++) begin : lane_driver
    initial begin
      longint k;
      longint edge_ps;
      lane_clk[l] = 0;
      lane_data[l] = '0;
      wait (bench_ready);
      k = 1;
      forever begin
        edge_ps = k * period_ps + lane_phase_ps[l];
        while (edge_ps - period_ps / 4 <= now_ps()) begin
          k++;
          edge_ps = k * period_ps + lane_phase_ps[l];
        end
        wait_until(edge_ps - period_ps / 4);
        lane_data[l] = lane_sample(l, 2 * k);
        wait_until(edge_ps);
        if (lane_running[l]) lane_clk[l] = 1;
        wait_until(edge_ps + period_ps / 4);
        lane_data[l] = lane_sample(l, 2 * k + 1);
        wait_until(edge_ps + period_ps / 2);
        lane_clk[l] = 0;
        k++;
      end
    end
  end

  // clear a scene
  task automatic clear_scene(input int antenna);
    for (int t = 0; t < TONES; t++) begin
      tone_amplitude[antenna][t] = 0.0;
      tone_frequency[antenna][t] = 0.0;
      tone_phase[antenna][t] = 0.0;
      tone_start[antenna][t] = 0;
      tone_stop[antenna][t] = 64'h7fff_ffff_ffff_ffff;
    end
    q_gain[antenna] = 1.0;
    q_phase[antenna] = 0.0;
    q_delay[antenna] = 0.0;
    offset_i[antenna] = 0.0;
    offset_q[antenna] = 0.0;
    noise[antenna] = 0.0;
    impulse_sample[antenna] = -1;
    impulse_i[antenna] = 0.0;
    impulse_q[antenna] = 0.0;
  endtask

  // set a tone in MHz
  task automatic set_tone(input int antenna, input int index, input real megahertz, input real amplitude,
                          input real phase = 0.0);
    tone_frequency[antenna][index] = megahertz / 180.0;
    tone_amplitude[antenna][index] = amplitude;
    tone_phase[antenna][index] = phase;
    tone_start[antenna][index] = 0;
    tone_stop[antenna][index] = 64'h7fff_ffff_ffff_ffff;
  endtask

  // Attenuator pins

  int     pin_code [2];
  longint pin_change_cycle [2][256];
  int     pin_change_code [2][256];
  int     pin_changes [2];

  task automatic record_pin(input int antenna, input logic [4:0] code);
    longint first_sample;
    if ($isunknown(code) || int'(code) == pin_code[antenna]) return;
    pin_code[antenna] = int'(code);
    pin_change_cycle[antenna][pin_changes[antenna] % 256] = core_cycle;
    pin_change_code[antenna][pin_changes[antenna] % 256] = int'(code);
    pin_changes[antenna]++;

    // The change applies to stage A sample 2P plus the antenna's step latency, so map it back to the lane
    first_sample = 2 * core_cycle + step_latency[antenna] - 2 * lane_delay[antenna];
    if (converter_strict && first_sample <= lane_sample_now[antenna])
      fail($sformatf("antenna %0d: step at cycle %0d is due at lane sample %0d, already sent (%0d)",
                     antenna, core_cycle, first_sample, lane_sample_now[antenna]));
    step_sample[antenna][step_tail[antenna] % 64] = first_sample;
    step_code[antenna][step_tail[antenna] % 64] = int'(code);
    step_tail[antenna]++;
  endtask

  // Output monitor

  logic signed [15:0] out_i [2][OUT_DEPTH];
  logic signed [15:0] out_q [2][OUT_DEPTH];
  longint             out_cycle [2][OUT_DEPTH];
  int                 out_count [2];
  logic [31:0]        responses [$];
  int                 tag_log [4096];
  int                 tag_log_count = 0;
  bit                 in_core_reset = 0;
  longint             core_release_cycle = -10;

  // Check the test pins at every core edge after the first reset release. Functional timing holds
  // scan_en and test_mode at 0 by case analysis, so no run may raise them.
  always @(posedge core_clk) begin
    if (core_release_cycle >= 0) begin
      functional_edges++;
      if (scan_en !== 1'b0 || test_mode !== 1'b0)
        fail($sformatf("scan_en %b, test_mode %b at a core_clk rising edge after reset", scan_en, test_mode));
    end
  end

  initial begin : cycle_monitor
    wait (monitor_ready);
    forever begin
      @(negedge core_clk);
      #0.005;

      record_pin(0, atten0_code);
      record_pin(1, atten1_code);
      // The RTL ties scan_out low and the stitched netlist drives it from the chains, so only require a known value.
      check(!$isunknown(scan_out), "scan_out unknown");

      // hold outputs quiet in reset
      if (in_core_reset) begin
        check(cfg_ready === 1'b0, "cfg_ready high while the core is in reset");
        check(out_valid === 1'b0, "out_valid high while the core is in reset");
        check(atten0_code === 5'd0 && atten1_code === 5'd0, "attenuator pins not at the reset code in core reset");
      end

      if (core_cycle == core_release_cycle + 1 || core_cycle == core_release_cycle + 2) begin
        check(cfg_ready === 1'b0, "cfg_ready high in the first cycle after core reset");
        check(out_valid === 1'b0, "out_valid high in the first cycle after core reset");
      end

      // take transfers
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (tag_log_count < 4096) tag_log[tag_log_count++] = int'(out_tag);
        if (out_tag == 2'd2) begin
          responses.push_back(out_data);
        end else if (out_tag == 2'd3 || $isunknown(out_tag)) begin
          fail($sformatf("output with tag %b", out_tag));
        end else if (out_count[out_tag] < OUT_DEPTH) begin
          out_i[out_tag][out_count[out_tag]] = out_data[31:16];
          out_q[out_tag][out_count[out_tag]] = out_data[15:0];
          out_cycle[out_tag][out_count[out_tag]] = core_cycle;
          out_count[out_tag]++;
        end
      end
    end
  end

  // Configuration link

  int     cfg_timeout = 4000;
  longint cfg_accept_cycle;

  task automatic align_negedge();
    longint position;
    position = now_ps() % period_ps;
    if (!(core_clk == 0 && position >= period_ps / 2 && position < period_ps / 2 + 10)) @(negedge core_clk);
  endtask

  task automatic cfg_send(input logic [15:0] word);
    int waited;
    align_negedge();
    cfg_data = word;
    cfg_valid = 1;
    #0.001;
    waited = 0;
    while (cfg_ready !== 1'b1) begin
      @(negedge core_clk);
      #0.001;
      waited++;
      if (waited == cfg_timeout) begin
        fail($sformatf("cfg_ready low for %0d cycles with word %h offered", waited, word));
        finish_run();
      end
    end
    cfg_accept_cycle = core_cycle + 1;
    @(negedge core_clk);
    cfg_valid = 0;
  endtask

  // Change out_ready only on a falling edge, ahead of the monitor
  task automatic set_out_ready(input bit value);
    @(negedge core_clk);
    out_ready = value;
  endtask

  task automatic take_response(output logic [31:0] word);
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(negedge core_clk);
      #0.008;
      waited++;
      if (waited == cfg_timeout) begin
        fail("no response within the time-out");
        finish_run();
      end
    end
    word = responses.pop_front();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [15:0] value);
    cfg_send({OP_WRITE, address});
    cfg_send(value);
    if (address == GC_STEP_LATENCY0) step_latency[0] = int'(value[8:0]);
    if (address == GC_STEP_LATENCY1) step_latency[1] = int'(value[8:0]);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [15:0] value);
    logic [31:0] word;
    cfg_send({OP_READ, address});
    take_response(word);
    check(word[31:16] == {OP_READ, address}, $sformatf("read of %h answered with header %h", address, word[31:16]));
    value = word[15:0];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [15:0] expected, input string what = "");
    logic [15:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
  endtask

  function automatic logic [11:0] tap_address(input int antenna, input int state, input int word);
    return 12'((antenna << 8) | (state << 3) | word);
  endfunction

  task automatic tap_write(input int antenna, input int state, input int word, input logic [31:0] value);
    cfg_send({OP_TAP_WRITE, tap_address(antenna, state, word)});
    cfg_send(value[31:16]);
    cfg_send(value[15:0]);
  endtask

  task automatic tap_read(input int antenna, input int state, input int word, output logic [31:0] value);
    cfg_send({OP_TAP_READ, tap_address(antenna, state, word)});
    take_response(value);
  endtask

  task automatic acc_read(input int antenna, input int state, input int entry, output logic [31:0] value);
    cfg_send({OP_ACC_READ, 12'((antenna << 9) | (state << 4) | entry)});
    take_response(value);
  endtask

  // Transmit pass-through

  int           tx_released_edges = 0;
  bit           tx_stage1_valid = 0;
  bit           tx_stage2_valid = 0;
  logic [127:0] tx_stage1_data;
  logic [127:0] tx_stage2_data;
  int unsigned  tx_seed = 32'h1234_5678;
  int           tx_checked = 0;
  logic [127:0] tx_last_out;
  bit           tx_last_valid = 1;
  bit           tx_was_running = 0;

  function automatic int unsigned tx_random();
    tx_seed ^= tx_seed << 13;
    tx_seed ^= tx_seed >> 17;
    tx_seed ^= tx_seed << 5;
    return tx_seed;
  endfunction

  // The stages sit behind a two-flop reset synchroniser, so they take data from the third edge after release.
  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_released_edges <= 0;
      tx_stage1_valid <= 0;
      tx_stage2_valid <= 0;
    end else begin
      if (tx_released_edges < 2) begin
        tx_released_edges <= tx_released_edges + 1;
        tx_stage1_valid <= 0;
        tx_stage2_valid <= 0;
      end else begin
        tx_stage1_valid <= tx_in_valid;
        tx_stage1_data <= tx_in_data;
        tx_stage2_valid <= tx_stage1_valid;
        tx_stage2_data <= tx_stage1_data;
      end
    end
  end

  initial begin : tx_driver
    tx_in_valid = 0;
    tx_in_data = '0;
    wait (monitor_ready);
    forever begin
      @(negedge tx_clk);
      #0.001;
      if (tx_out_valid !== 1'b1 && !tx_last_valid && tx_checked > 0)
        check(tx_out_data === tx_last_out, "tx_out_data changed while tx_out_valid was low");
      tx_last_out = tx_out_data;
      tx_last_valid = tx_out_valid === 1'b1 || tx_rst_n !== 1'b1;
      if (tx_rst_n === 1'b0) begin
        check(tx_out_valid === 1'b0, "tx_out_valid high in transmit reset");
      end else if (tx_released_edges >= 2 || tx_out_valid === 1'b1) begin
        check(tx_out_valid === tx_stage2_valid, $sformatf("tx_out_valid %b, expected %b", tx_out_valid, tx_stage2_valid));
        if (tx_stage2_valid) begin
          check(tx_out_data === tx_stage2_data, "tx_out_data differs from the data two edges earlier");
          tx_checked++;
        end
      end
      // offer a valid word in the first cycle after a transmit reset
      tx_in_data = {tx_random(), tx_random(), tx_random(), tx_random()};
      tx_in_valid = (tx_random() % 8) != 0 || (tx_rst_n === 1'b1 && !tx_was_running);
      tx_was_running = tx_rst_n === 1'b1;
    end
  end

  // Resets and bring-up

  task automatic core_reset(input int cycles = 8);
    align_negedge();
    core_rst_n = 0;
    in_core_reset = 1;
    cfg_valid = 0;
    wait_cycles(cycles);

    // release on a cycle divisible by eight so the decimation phase repeats
    while ((core_cycle + 1) % 8 != 0) @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    in_core_reset = 0;
    for (int a = 0; a < 2; a++) begin
      step_latency[a] = 16;
      lane_edge[a] = 0;
      lane_delay[a] = stage_a_delay(lane_phase_ps[a], 0);
    end
  endtask

  // Lane models at their defaults, with the lane clocks running
  task automatic reset_lane_models();
    for (int a = 0; a < 2; a++) begin
      lane_running[a] = 1;
      lane_phase_ps[a] = period_ps * 55 / 100;
      lane_source[a] = SOURCE_ZERO;
      lane_delay[a] = 7;
      lane_edge[a] = 0;
      clear_scene(a);
      noise_state[a] = 32'h9e37_79b9 + a;
      vector_start[a] = 0;
      vector_tail[a] = '0;
      lane_sample_now[a] = 0;
      hit_threshold[a] = 0;
      hit_sample[a] = -1;
      converter_code[a] = 0;
      step_head[a] = 0;
      step_tail[a] = 0;
    end
    converter_strict = 0;
  endtask

  task automatic clear_monitor();
    for (int a = 0; a < 2; a++) begin
      pin_code[a] = 0;
      pin_changes[a] = 0;
      out_count[a] = 0;
    end
  endtask

  // A power-up start holds both lanes in reset from time 0, so that nothing on the lane side
  // moves before the lane writes, and asserts the core reset after two cycles.
  task automatic start_bench(input string first_test);
    logic [15:0] value;
    bit          powerup;
    wait (clocks_ready);
    powerup = first_test == "powerup";
    core_rst_n = 1;
    tx_rst_n = 1;
    cfg_valid = 0;
    cfg_data = '0;
    out_ready = (first_test != "backpressure");
    lane_rst_n[0] = !powerup;
    lane_rst_n[1] = !powerup;
    reset_lane_models();
    bench_ready = 1;

    // Release every reset for a few cycles first: the synchronised resets start at 0 in simulation,
    // and asynchronous resets act only on a falling edge.
    wait_cycles(powerup ? 2 : 4);
    core_rst_n = 0;
    tx_rst_n = 0;
    lane_rst_n[0] = 0;
    lane_rst_n[1] = 0;
    in_core_reset = 1;
    clear_monitor();
    monitor_ready = 1;
    wait_cycles(powerup ? 2 : 6);
    tx_rst_n = 1;
    core_reset(4);

    // take the tap layout from the build, except with out_ready held low
    if (out_ready) begin
      reg_read(CAPABILITY, value);
      TAPS = int'(value[3:0]);
      check(TAPS >= 4 && TAPS <= 8, $sformatf("CAPABILITY reports %0d taps, 4 to 8 allowed", TAPS));
      if (TAPS < 4 || TAPS > 8) TAPS = 6;
      iq_centre = TAPS / 2;
      $display("rxdfe_tb: %0d taps per branch", TAPS);
    end
  endtask

  // Return to the state after start_bench for the next test of a run
  task automatic restart_bench();
    set_out_ready(1);
    reg_write(GC_CTRL, 16'h0000);
    lane_rst_n[0] = 0;
    lane_rst_n[1] = 0;
    rxdfe_sim_pkg::delay_ps = 1800;
    core_reset(4);
    reset_lane_models();
    clear_monitor();
    responses.delete();
  endtask

  // Lane start

  // Delay line and synchroniser window of the simulation models, or none in a netlist
  function automatic longint model_delay_ps();
    return rxdfe_sim_pkg::delay_model ? longint'(rxdfe_sim_pkg::delay_ps) : 0;
  endfunction

  function automatic longint model_window_ps();
    return rxdfe_sim_pkg::sync_model ? longint'(rxdfe_sim_pkg::window_ps) : 0;
  endfunction

  // Distance between two points of the cycle
  function automatic longint cycle_distance(input longint first_ps, input longint second_ps);
    longint difference;
    difference = ((first_ps - second_ps) % period_ps + period_ps) % period_ps;
    return difference < period_ps - difference ? difference : period_ps - difference;
  endfunction

  // near_rise reads 1 for a lane phase below T/2 - D or above T - D, and -1 means either value
  function automatic int expected_near_rise(input longint phase_ps);
    longint first;
    longint second;
    first = period_ps / 2 - model_delay_ps();
    second = period_ps - model_delay_ps();
    if (cycle_distance(phase_ps, first) <= model_window_ps() || cycle_distance(phase_ps, second) <= model_window_ps())
      return -1;
    return (phase_ps < first || phase_ps > second) ? 1 : 0;
  endfunction

  // phase_rise XOR phase_fall reads 1 for a lane phase below T/2
  function automatic int expected_half(input longint phase_ps);
    if (cycle_distance(phase_ps, 0) <= model_window_ps() || cycle_distance(phase_ps, period_ps / 2) <= model_window_ps())
      return -1;
    return phase_ps < period_ps / 2 ? 1 : 0;
  endfunction

  // Lane word k reaches stage A in cycle k + N.
  function automatic longint stage_a_delay(input longint phase_ps, input int start_edge);
    if (start_edge == 1 && phase_ps < period_ps / 2) return 6;
    return 7;
  endfunction

  // Read LANE_STATUS eight times and choose as firmware does: the majority of near_rise over the reads
  // with toggling set, and N from phase_rise XOR phase_fall at start edge 1
  task automatic read_lane_phase(input int lane, output int edge_select, output int firmware_n, output int toggles,
                                 output int near_votes, output int half_votes);
    logic [31:0] word;
    logic [11:0] lane_status;
    lane_status = lane ? LANE1_STATUS : LANE0_STATUS;
    for (int r = 0; r < 8; r++) cfg_send({OP_READ, lane_status});
    toggles = 0;
    near_votes = 0;
    half_votes = 0;
    for (int r = 0; r < 8; r++) begin
      take_response(word);
      check(word[31:16] == {OP_READ, lane_status}, $sformatf("lane status read answered with header %h", word[31:16]));
      if (word[4]) begin
        toggles++;
        if (word[3]) near_votes++;
        if (word[0] != word[1]) half_votes++;
      end
    end
    edge_select = 2 * near_votes >= toggles && toggles > 0 ? 1 : 0;
    firmware_n = (edge_select == 1 && 2 * half_votes >= toggles) ? 6 : 7;
  endtask

  // Check the detector's reading against the lane phase
  task automatic check_lane_phase(input int lane, input int toggles, input int near_votes, input int half_votes,
                                  input string what);
    int expected;
    check(toggles >= 2, $sformatf("%s: lane %0d toggling set in %0d of 8 reads", what, lane, toggles));
    expected = expected_near_rise(lane_phase_ps[lane]);
    if (expected >= 0 && toggles > 0)
      check(near_votes == expected * toggles, $sformatf("%s: lane %0d near_rise 1 in %0d of %0d reads, expected %0d", what,
                                                       lane, near_votes, toggles, expected));
    expected = expected_half(lane_phase_ps[lane]);
    if (expected >= 0 && toggles > 0)
      check(half_votes == expected * toggles, $sformatf("%s: lane %0d phase_rise XOR phase_fall 1 in %0d of %0d reads, expected %0d",
                                                       what, lane, half_votes, toggles, expected));
  endtask

  task automatic lane_start(input int lane, input bit use_detector = 1);
    logic [15:0] status;
    logic [11:0] control;
    logic [11:0] latency;
    int          edge_select;
    int          firmware_n;
    int          toggles;
    int          near_votes;
    int          half_votes;
    control = lane ? LANE1_CTRL : LANE0_CTRL;
    latency = lane ? GC_STEP_LATENCY1 : GC_STEP_LATENCY0;

    // restart the lane and read the phase detector
    lane_rst_n[lane] = 0;
    wait_cycles(4);
    lane_delay[lane] = stage_a_delay(lane_phase_ps[lane], lane_edge[lane]);
    lane_rst_n[lane] = 1;
    wait_cycles(16);
    if (use_detector) begin
      read_lane_phase(lane, edge_select, firmware_n, toggles, near_votes, half_votes);
      check_lane_phase(lane, toggles, near_votes, half_votes, "lane start");
      if (edge_select == 1 && expected_half(lane_phase_ps[lane]) >= 0)
        check(firmware_n == stage_a_delay(lane_phase_ps[lane], 1),
              $sformatf("lane start: lane %0d status gives N = %0d, expected %0d", lane, firmware_n,
                        stage_a_delay(lane_phase_ps[lane], 1)));
    end else begin
      edge_select = expected_near_rise(lane_phase_ps[lane]) == 1 ? 1 : 0;
      firmware_n = stage_a_delay(lane_phase_ps[lane], edge_select);
    end

    // Write the start edge and this antenna's step latency together. A change of the start edge
    // restarts the buffer.
    if (edge_select != lane_edge[lane] || step_latency[lane] != 2 + 2 * firmware_n) begin
      reg_write(control, 16'(edge_select));
      reg_write(latency, 16'(2 + 2 * firmware_n));
      if (edge_select != lane_edge[lane]) begin
        lane_edge[lane] = edge_select;
        lane_delay[lane] = stage_a_delay(lane_phase_ps[lane], edge_select);
        wait_cycles(16);
      end
    end
    if (use_detector) begin
      reg_read(lane ? LANE1_STATUS : LANE0_STATUS, status);
      check(status[2] === 1'b1, $sformatf("lane %0d not up after start (status %h)", lane, status));
    end
  endtask

  // Taps

  int TAPS = 6;
  int iq_centre = 3;

  function automatic logic [31:0] identity_word(input int word);
    logic [15:0] low;
    logic [15:0] high;
    low = (2 * word == iq_centre) ? 16'(TAP_ONE) : 16'h0000;
    high = (2 * word + 1 == iq_centre) ? 16'(TAP_ONE) : 16'h0000;
    return {high, low};
  endfunction

  task automatic write_identity_taps(input int antenna, input int first_state = 0, input int last_state = 31);
    for (int state = first_state; state <= last_state; state++)
      for (int word = 0; word < TAPS; word++)
        tap_write(antenna, state, word, identity_word(word));
  endtask

  // Output analysis

  function automatic int first_output_after(input int antenna, input longint cycle);
    for (int m = 0; m < out_count[antenna]; m++)
      if (out_cycle[antenna][m] >= cycle) return m;
    return out_count[antenna];
  endfunction

  // Antenna 1 sample taken in the same slot as a given antenna 0 sample
  function automatic int partner_of(input int first0);
    int first1;
    if (first0 >= out_count[0]) return out_count[1];
    first1 = first_output_after(1, out_cycle[0][first0] - 2);
    return first1;
  endfunction

  // Compare both antennas' outputs sample by sample over a window of cycles
  task automatic compare_antennas(input longint from_cycle, input longint to_cycle, input int tolerance,
                                  input string what, output int worst);
    int first0;
    int first1;
    int count;
    int difference;
    int first_bad;
    first0 = first_output_after(0, from_cycle + 2);
    first1 = partner_of(first0);
    worst = 0;
    count = 0;
    first_bad = -1;
    for (int m = 0; first0 + m < out_count[0] && first1 + m < out_count[1]; m++) begin
      if (out_cycle[0][first0 + m] > to_cycle) break;
      difference = int'(out_i[0][first0 + m]) - int'(out_i[1][first1 + m]);
      if (difference < 0) difference = -difference;
      if (difference > worst) worst = difference;
      if (difference > tolerance && first_bad < 0) first_bad = m;
      difference = int'(out_q[0][first0 + m]) - int'(out_q[1][first1 + m]);
      if (difference < 0) difference = -difference;
      if (difference > worst) worst = difference;
      if (difference > tolerance && first_bad < 0) first_bad = m;
      count++;
    end
    if (first_bad >= 0) begin
      $display("%s: first difference in cycle %0d, antenna 0 (%0d, %0d), antenna 1 (%0d, %0d)", what,
               out_cycle[0][first0 + first_bad], out_i[0][first0 + first_bad], out_q[0][first0 + first_bad],
               out_i[1][first1 + first_bad], out_q[1][first1 + first_bad]);
      for (int c = (pin_changes[0] > 8 ? pin_changes[0] - 8 : 0); c < pin_changes[0]; c++)
        $display("%s: antenna 0 code %0d from cycle %0d", what, pin_change_code[0][c % 256], pin_change_cycle[0][c % 256]);
    end
    check(count > 8, $sformatf("%s: only %0d sample pairs to compare", what, count));
    check(peak_output(1, from_cycle, to_cycle) >= 20, $sformatf("%s: no signal at the output", what));
    check(worst <= tolerance, $sformatf("%s: antennas differ by up to %0d (limit %0d)", what, worst, tolerance));
  endtask

  // Complex tone amplitude at a frequency (MHz) in a window of one antenna's output
  function automatic real tone_level(input int antenna, input int first, input int count, input real megahertz);
    real sum_re;
    real sum_im;
    real angle;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int m = 0; m < count; m++) begin
      angle = -2.0 * PI * megahertz / 22.5 * real'(m);
      sum_re += real'(out_i[antenna][first + m]) * $cos(angle) - real'(out_q[antenna][first + m]) * $sin(angle);
      sum_im += real'(out_i[antenna][first + m]) * $sin(angle) + real'(out_q[antenna][first + m]) * $cos(angle);
    end
    return $sqrt(sum_re * sum_re + sum_im * sum_im) / real'(count);
  endfunction

  // Tests

  // Mean phase of a tone against the bench's cycle count, in radians
  function automatic real tone_phase_at(input int antenna, input longint from_cycle, input longint to_cycle,
                                        input real megahertz);
    real sum_re;
    real sum_im;
    real angle;
    real value_re;
    real value_im;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int m = first_output_after(antenna, from_cycle); m < out_count[antenna]; m++) begin
      if (out_cycle[antenna][m] > to_cycle) break;
      angle = -2.0 * PI * megahertz / 90.0 * real'(out_cycle[antenna][m]);
      value_re = real'(out_i[antenna][m]);
      value_im = real'(out_q[antenna][m]);
      sum_re += value_re * $cos(angle) - value_im * $sin(angle);
      sum_im += value_re * $sin(angle) + value_im * $cos(angle);
    end
    return $atan2(sum_im, sum_re);
  endfunction

  function automatic real phase_difference(input real first, input real second);
    return $atan2($sin(first - second), $cos(first - second));
  endfunction

  function automatic bit phase_close(input real first, input real second, input real limit = 0.1);
    real difference;
    difference = phase_difference(first, second);
    return difference < limit && difference > -limit;
  endfunction

  // Check that an antenna delivers one sample every four cycles over a window
  task automatic check_cadence(input int antenna, input longint from_cycle, input longint to_cycle, input string what);
    int first;
    int count;
    int gaps;
    first = first_output_after(antenna, from_cycle);
    count = 0;
    gaps = 0;
    for (int m = first; m + 1 < out_count[antenna] && out_cycle[antenna][m + 1] <= to_cycle; m++) begin
      if (out_cycle[antenna][m + 1] - out_cycle[antenna][m] > 5) gaps++;
      count++;
    end
    check(gaps == 0, $sformatf("%s: antenna %0d output has %0d gaps", what, antenna, gaps));
    check(count >= (to_cycle - from_cycle) / 4 - 2,
          $sformatf("%s: antenna %0d gave %0d samples in %0d cycles", what, antenna, count, to_cycle - from_cycle));
  endtask

  // Largest output magnitude of one antenna in a window
  function automatic int peak_output(input int antenna, input longint from_cycle, input longint to_cycle);
    int peak;
    int value;
    peak = 0;
    for (int m = first_output_after(antenna, from_cycle); m < out_count[antenna]; m++) begin
      if (out_cycle[antenna][m] > to_cycle) break;
      value = int'(out_i[antenna][m]);
      if (value < 0) value = -value;
      if (value > peak) peak = value;
      value = int'(out_q[antenna][m]);
      if (value < 0) value = -value;
      if (value > peak) peak = value;
    end
    return peak;
  endfunction

  // Drive both antennas with the same clean tone
  task automatic same_tone_on_both(input real megahertz, input real amplitude);
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, megahertz, amplitude);
      lane_source[a] = SOURCE_SCENE;
    end
  endtask

  task automatic bring_up_lanes();
    lane_start(0);
    lane_start(1);
  endtask

  // Registers

  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] code;
    logic [15:0] discards [2];
    logic [11:0] writable [48];
    logic [15:0] mask [48];
    int          count;

    $display("registers: reset values with both lanes held in reset");
    reg_expect(ID, 16'h5244, "ID");
    reg_expect(STATUS, 16'h0000, "STATUS");
    reg_expect(DROP_COUNT, 16'h0000, "DROP_COUNT");
    reg_expect(CAPABILITY, 16'(TAPS), "CAPABILITY");
    reg_expect(LANE0_CTRL, 16'h0000, "LANE0_CTRL");
    reg_expect(LANE1_CTRL, 16'h0000, "LANE1_CTRL");
    reg_read(LANE0_STATUS, value);
    check(value[15:2] == 0, $sformatf("LANE0_STATUS %h with the lane in reset", value));
    reg_read(LANE1_STATUS, value);
    check(value[15:2] == 0, $sformatf("LANE1_STATUS %h with the lane in reset", value));
    reg_expect(GC_CTRL, 16'h0000, "GC_CTRL");
    reg_expect(GC_BLOCK_THRESHOLD, 16'h07ff, "GC_BLOCK_THRESHOLD");
    reg_expect(GC_ATTACK_STEP, 16'h0006, "GC_ATTACK_STEP");
    reg_expect(GC_HIGH_THRESHOLD, 16'hffff, "GC_HIGH_THRESHOLD");
    reg_expect(GC_LOW_THRESHOLD, 16'h0000, "GC_LOW_THRESHOLD");
    reg_expect(GC_HOLD, 16'd64, "GC_HOLD");
    reg_expect(GC_CODE_LIMITS, 16'h1f00, "GC_CODE_LIMITS");
    reg_expect(GC_STEP_LATENCY0, 16'd16, "GC_STEP_LATENCY0");
    reg_expect(GC_MANUAL_CODE0, 16'h0000, "GC_MANUAL_CODE0");
    reg_expect(GC_MANUAL_CODE1, 16'h0000, "GC_MANUAL_CODE1");
    reg_expect(ATTEN_CODE0, 16'h0000, "ATTEN_CODE0");
    reg_expect(ATTEN_CODE1, 16'h0000, "ATTEN_CODE1");
    reg_expect(GC_STEP_LATENCY1, 16'd16, "GC_STEP_LATENCY1");
    reg_expect(DC_CTRL, 16'h001c, "DC_CTRL");
    for (int r = 0; r < 4; r++) reg_expect(DC_I0 + 12'(r), 16'h0000, "DC estimate");
    for (int s = 0; s < 32; s++)
      reg_expect(COMP_GAIN + 12'(s), 16'(longint'($floor(1024.0 * $pow(10.0, real'(s) / 20.0) + 0.5))), "COMP_GAIN");
    reg_expect(LMS_CTRL, 16'h00a0, "LMS_CTRL");
    reg_expect(BANK_SWAP, 16'h0000, "BANK_SWAP");
    reg_expect(BANK_STATUS, 16'h0000, "BANK_STATUS");
    reg_expect(DISCARD_COUNT0, 16'h0000, "DISCARD_COUNT0");
    reg_expect(DISCARD_COUNT1, 16'h0000, "DISCARD_COUNT1");

    // list the read-write registers with their fields
    count = 0;
    writable[count] = LANE0_CTRL; mask[count++] = 16'h0001;
    writable[count] = LANE1_CTRL; mask[count++] = 16'h0001;
    writable[count] = GC_CTRL; mask[count++] = 16'h000f;
    writable[count] = GC_BLOCK_THRESHOLD; mask[count++] = 16'h07ff;
    writable[count] = GC_ATTACK_STEP; mask[count++] = 16'h001f;
    writable[count] = GC_HIGH_THRESHOLD; mask[count++] = 16'hffff;
    writable[count] = GC_LOW_THRESHOLD; mask[count++] = 16'hffff;
    writable[count] = GC_HOLD; mask[count++] = 16'hffff;
    writable[count] = GC_CODE_LIMITS; mask[count++] = 16'h1f1f;
    writable[count] = GC_STEP_LATENCY0; mask[count++] = 16'h01ff;
    writable[count] = GC_MANUAL_CODE0; mask[count++] = 16'h001f;
    writable[count] = GC_MANUAL_CODE1; mask[count++] = 16'h001f;
    writable[count] = GC_STEP_LATENCY1; mask[count++] = 16'h01ff;
    writable[count] = DC_CTRL; mask[count++] = 16'h001f;
    writable[count] = LMS_CTRL; mask[count++] = 16'h00f3;
    for (int s = 0; s < 32; s++) begin
      writable[count] = COMP_GAIN + 12'(s);
      mask[count++] = 16'hffff;
    end

    $display("registers: write and read back %0d registers", count);
    foreach (writable[r]) if (r < count) begin
      reg_write(writable[r], 16'hffff);
      reg_expect(writable[r], mask[r], "after writing ffff");
      reg_write(writable[r], 16'h0000);
      reg_expect(writable[r], 16'h0000, "after writing 0000");
    end
    foreach (writable[r]) if (r < count) reg_write(writable[r], 16'(16'h5a3c ^ (r * 16'h1111)));
    foreach (writable[r]) if (r < count)
      reg_expect(writable[r], 16'(16'h5a3c ^ (r * 16'h1111)) & mask[r], "after writing a pattern");

    $display("registers: read-only and unmapped addresses");
    reg_write(ID, 16'h1234);
    reg_expect(ID, 16'h5244, "ID after a write");
    reg_read(DISCARD_COUNT0, discards[0]);
    reg_read(DISCARD_COUNT1, discards[1]);
    reg_read(ATTEN_CODE0, code);
    reg_write(BANK_STATUS, 16'hffff);
    reg_write(DISCARD_COUNT0, 16'hffff);
    reg_write(DISCARD_COUNT1, 16'hffff);
    reg_write(ATTEN_CODE0, 16'h001f ^ code);
    reg_write(DC_I0, 16'h0123);
    reg_expect(BANK_STATUS, 16'h0000, "BANK_STATUS after a write");
    reg_expect(DISCARD_COUNT0, discards[0], "DISCARD_COUNT0 after a write");
    reg_expect(DISCARD_COUNT1, discards[1], "DISCARD_COUNT1 after a write");
    reg_expect(ATTEN_CODE0, code, "ATTEN_CODE0 after a write");
    reg_expect(DC_I0, 16'h0000, "DC_I0 after a write");
    foreach (writable[r]) if (r < 16) begin
      reg_write(12'h003 + 12'(r * 12'h0ab), 16'hffff);
    end
    reg_expect(CAPABILITY, 16'(TAPS), "CAPABILITY after a write");
    reg_expect(12'h00f, 16'h0000, "unmapped");
    reg_expect(12'h012, 16'h0000, "unmapped");
    reg_expect(12'h01a, 16'h0000, "unmapped");
    reg_expect(12'h02d, 16'h0000, "unmapped");
    reg_expect(12'h035, 16'h0000, "unmapped");
    reg_expect(12'h065, 16'h0000, "unmapped");
    reg_expect(12'h100, 16'h0000, "unmapped");
    reg_expect(12'h7ff, 16'h0000, "unmapped");
    reg_expect(12'hfff, 16'h0000, "unmapped");
    foreach (writable[r]) if (r < count)
      reg_expect(writable[r], 16'(16'h5a3c ^ (r * 16'h1111)) & mask[r], "after writes elsewhere");

    $display("registers: manual code, limits and attenuator pins");
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_CODE_LIMITS, 16'h1f00);
    reg_write(GC_MANUAL_CODE0, 16'd9);
    reg_write(GC_MANUAL_CODE1, 16'd22);
    wait_cycles(8);
    reg_expect(ATTEN_CODE0, 16'd9, "ATTEN_CODE0 after a manual code");
    reg_expect(ATTEN_CODE1, 16'd22, "ATTEN_CODE1 after a manual code");
    check(atten0_code == 5'd9 && atten1_code == 5'd22,
          $sformatf("attenuator pins %0d %0d, expected 9 22", atten0_code, atten1_code));
    reg_write(GC_CODE_LIMITS, 16'h1403);
    reg_write(GC_MANUAL_CODE0, 16'd25);
    reg_write(GC_MANUAL_CODE1, 16'd1);
    wait_cycles(8);
    reg_expect(ATTEN_CODE0, 16'd25, "ATTEN_CODE0 above the limit in manual mode");
    reg_expect(ATTEN_CODE1, 16'd1, "ATTEN_CODE1 below the limit in manual mode");
    check(atten0_code == 5'd25 && atten1_code == 5'd1,
          $sformatf("attenuator pins %0d %0d, expected 25 1", atten0_code, atten1_code));
    reg_write(GC_CODE_LIMITS, 16'h1f00);
    reg_write(GC_MANUAL_CODE0, 16'd0);
    reg_write(GC_MANUAL_CODE1, 16'd0);
    wait_cycles(8);
    check(atten0_code == 5'd0 && atten1_code == 5'd0, "attenuator pins not back at 0");

    $display("registers: bank swap and status");
    reg_write(BANK_SWAP, 16'h0001);
    reg_expect(BANK_STATUS, 16'h0003, "BANK_STATUS after one swap");
    reg_write(BANK_SWAP, 16'h0001);
    reg_expect(BANK_STATUS, 16'h0000, "BANK_STATUS after two swaps");

    $display("registers: sticky status bits");
    reg_write(DC_CTRL, 16'h001c);
    reg_write(LANE0_CTRL, 16'h0000);
    reg_write(LANE1_CTRL, 16'h0000);
    bring_up_lanes();
    reg_read(STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("STATUS %h with both lanes up", value));
    reg_write(STATUS, 16'h001f);
    reg_expect(STATUS, 16'h0003, "STATUS after clearing sticky bits");
    lane_rst_n[1] = 0;
    wait_cycles(12);
    reg_expect(STATUS, 16'h0009, "STATUS with lane 1 in reset");
    reg_read(LANE1_STATUS, value);
    check(value[2] == 1'b0, $sformatf("LANE1_STATUS %h with the lane in reset", value));
    lane_rst_n[1] = 1;
    wait_cycles(30);
    reg_expect(STATUS, 16'h000b, "STATUS after lane 1 returns");
    reg_write(STATUS, 16'h0008);
    reg_expect(STATUS, 16'h0003, "STATUS after clearing lane 1 down");

    $display("registers: drop count");
    set_out_ready(0);
    wait_cycles(200);
    set_out_ready(1);
    wait_cycles(20);
    reg_read(DROP_COUNT, value);
    check(value >= 16'd80 && value <= 16'd95, $sformatf("DROP_COUNT %0d after 200 cycles without out_ready", value));
    reg_read(STATUS, value);
    check(value[4] == 1'b1, "STATUS[4] not set after drops");
    reg_write(DROP_COUNT, 16'h1234);
    reg_expect(DROP_COUNT, 16'h0000, "DROP_COUNT after a write");
    reg_write(STATUS, 16'h0010);
    reg_expect(STATUS, 16'h0003, "STATUS after clearing the drop bit");
  endtask

  // Back-pressure

  task automatic test_backpressure();
    logic [15:0] value;
    logic [31:0] word;
    longint      clear_cycle;
    longint      read_cycle;
    int          samples_first;
    int          first_response;
    int          blocked;
    logic [11:0] addresses [5];
    logic [15:0] expected [5];

    $display("backpressure: out_ready low from reset, lanes running");
    same_tone_on_both(3.0, 900.0);
    lane_start(0, 0);
    lane_start(1, 0);
    wait_cycles(300);
    check(out_count[0] == 0 && out_count[1] == 0 && responses.size() == 0, "output taken while out_ready is low");

    $display("backpressure: write every register");
    reg_write(DROP_COUNT, 16'h0000);
    clear_cycle = cfg_accept_cycle;
    reg_write(STATUS, 16'h001f);
    reg_write(LANE0_CTRL, 16'(lane_edge[0]));
    reg_write(LANE1_CTRL, 16'(lane_edge[1]));
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_BLOCK_THRESHOLD, 16'h07ff);
    reg_write(GC_ATTACK_STEP, 16'd6);
    reg_write(GC_HIGH_THRESHOLD, 16'hffff);
    reg_write(GC_LOW_THRESHOLD, 16'h0000);
    reg_write(GC_HOLD, 16'd100);
    reg_write(GC_CODE_LIMITS, 16'h1f00);
    reg_write(GC_STEP_LATENCY0, 16'(2 + 2 * lane_delay[0]));
    reg_write(GC_MANUAL_CODE0, 16'd0);
    reg_write(GC_MANUAL_CODE1, 16'd0);
    reg_write(GC_STEP_LATENCY1, 16'(2 + 2 * lane_delay[1]));
    reg_write(DC_CTRL, 16'h001c);
    for (int s = 0; s < 32; s++)
      reg_write(COMP_GAIN + 12'(s), 16'(longint'($floor(1024.0 * $pow(10.0, real'(s) / 20.0) + 0.5))));
    reg_write(LMS_CTRL, 16'h00a0);
    reg_write(BANK_SWAP, 16'h0001);
    reg_write(BANK_SWAP, 16'h0001);
    tap_write(0, 30, 0, 32'h1234_5678);
    tap_write(1, 30, 0, 32'h8765_4321);
    reg_write(ID, 16'h0000);

    $display("backpressure: four reads fill the response entries, the fifth waits");
    addresses[0] = DROP_COUNT;
    addresses[1] = STATUS;
    addresses[2] = ID;
    addresses[3] = GC_HOLD;
    addresses[4] = GC_CODE_LIMITS;
    for (int r = 0; r < 5; r++) begin
      cfg_send({OP_READ, addresses[r]});
      if (r == 0) read_cycle = cfg_accept_cycle;
    end

    // the fifth read holds the link until a response entry frees
    align_negedge();
    cfg_data = {OP_WRITE, GC_HOLD};
    cfg_valid = 1;
    blocked = 0;
    for (int c = 0; c < 100; c++) begin
      #0.001;
      if (cfg_ready === 1'b0) blocked++;
      @(negedge core_clk);
    end
    cfg_valid = 0;
    check(blocked == 100, $sformatf("a packet was taken while a read waited for a response entry (%0d of 100 cycles blocked)",
                                    blocked));
    tag_log_count = 0;
    out_ready = 1;
    reg_write(GC_HOLD, 16'd100);
    wait_cycles(60);

    $display("backpressure: the queue held 12 samples ahead of the responses");
    first_response = -1;
    for (int t = 0; t < tag_log_count; t++) if (tag_log[t] == 2 && first_response < 0) first_response = t;
    check(first_response == 12, $sformatf("first response after %0d outputs, expected 12 samples", first_response));
    check(responses.size() == 5, $sformatf("%0d responses, expected 5", responses.size()));
    expected[0] = 16'(2 * (read_cycle - clear_cycle) / 4);
    for (int r = 0; r < 5 && responses.size() > 0; r++) begin
      word = responses.pop_front();
      check(word[31:16] == {OP_READ, addresses[r]}, $sformatf("response %0d has header %h", r, word[31:16]));
      value = word[15:0];
      case (r)
        0: check(int'(value) >= int'(expected[0]) - 4 && int'(value) <= int'(expected[0]) + 2,
                 $sformatf("DROP_COUNT %0d, expected about %0d", value, expected[0]));
        1: check(value[4] == 1'b1, $sformatf("STATUS %h without the drop bit", value));
        2: check(value == 16'h5244, $sformatf("ID %h", value));
        3: check(value == 16'd100, $sformatf("GC_HOLD %0d", value));
        4: check(value == 16'h1f00, $sformatf("GC_CODE_LIMITS %h", value));
      endcase
    end

    $display("backpressure: no drops with out_ready high");
    reg_read(DROP_COUNT, value);
    wait_cycles(200);
    reg_expect(DROP_COUNT, value, "DROP_COUNT with out_ready high");
    reg_write(DROP_COUNT, 16'h0001);
    reg_expect(DROP_COUNT, 16'h0000, "DROP_COUNT after a write");
    reg_write(STATUS, 16'h0010);
    reg_read(STATUS, value);
    check(value[4] == 1'b0, "drop bit not cleared");
    check_cadence(0, core_cycle - 150, core_cycle - 10, "after back-pressure");
    check_cadence(1, core_cycle - 150, core_cycle - 10, "after back-pressure");
    tap_read(0, 30, 0, word);
    check(word == 32'h1234_5678, $sformatf("tap word written under back-pressure reads %h", word));
    tap_read(1, 30, 0, word);
    check(word == 32'h8765_4321, $sformatf("tap word written under back-pressure reads %h", word));
  endtask

  // Configuration packets cut by a core reset

  task automatic test_config();
    logic [31:0] word;
    logic [31:0] old_value;
    logic [31:0] cut_value;
    logic [31:0] fresh_value;
    logic [15:0] packet [3];
    logic [15:0] value;
    int          held;
    int          idle_held;
    longint      header_cycle;
    longint      answered;
    string       what;

    $display("config: core reset after each word of a tap write");
    for (int cut = 1; cut <= 3; cut++) begin
      old_value = 32'h0101_0000 * cut + 32'h0000_2222;
      cut_value = 32'hc0de_0000 + cut;
      fresh_value = 32'h5eed_0000 + 32'h0000_1111 * cut;
      tap_write(0, 20 + cut, cut, old_value);
      tap_write(1, 20 + cut, cut, old_value ^ 32'hffff_ffff);
      tap_read(0, 20 + cut, cut, word);
      check(word == old_value, $sformatf("tap word before the cut reads %h", word));

      // cut the packet
      packet[0] = {OP_TAP_WRITE, tap_address(0, 20 + cut, cut)};
      packet[1] = cut_value[31:16];
      packet[2] = cut_value[15:0];
      for (int w = 0; w < cut; w++) cfg_send(packet[w]);
      core_reset(6);

      // offer a fresh packet in the first cycle after the reset
      tap_write(1, 20 + cut, cut, fresh_value);
      tap_read(1, 20 + cut, cut, word);
      check(word == fresh_value, $sformatf("cut after word %0d: fresh tap write reads back %h, expected %h", cut, word,
                                           fresh_value));
      tap_read(0, 20 + cut, cut, word);
      if (cut < 3)
        check(word == old_value || word == identity_word(cut),
              $sformatf("cut after word %0d: the cut packet changed the tap word to %h", cut, word));
      else
        check(word == old_value || word == cut_value || word == identity_word(cut),
              $sformatf("complete packet before reset left %h", word));
      reg_expect(GC_HOLD, 16'd64, "after the reset");
    end

    $display("config: ignored opcodes are taken alone");
    for (int op = 0; op < 16; op++)
      if (op == 0 || op > 5) cfg_send({4'(op), 12'h025});
    reg_expect(GC_HOLD, 16'd64, "after ignored opcodes");
    reg_write(GC_HOLD, 16'd65);
    reg_expect(GC_HOLD, 16'd65, "written after ignored opcodes");
    check(responses.size() == 0, "a response to an ignored opcode");

    $display("config: core reset after the header of a register write and of a read");
    cfg_send({OP_WRITE, GC_HOLD});
    core_reset(6);
    reg_write(GC_BLOCK_THRESHOLD, 16'h0123);
    reg_expect(GC_BLOCK_THRESHOLD, 16'h0123, "fresh write after a cut register write");
    reg_expect(GC_HOLD, 16'd64, "GC_HOLD after a cut write");
    cfg_send({OP_READ, ID});
    core_reset(6);
    check(responses.size() <= 1, "more than one response after a read cut by reset");
    responses.delete();
    reg_expect(ID, 16'h5244, "ID after a read cut by reset");
    cfg_send({OP_TAP_READ, tap_address(0, 21, 1)});
    core_reset(6);
    responses.delete();
    reg_write(GC_HOLD, 16'd77);
    reg_expect(GC_HOLD, 16'd77, "fresh write after a cut tap read");

    // The tap macros are rewritten in the first 256 cycles after the release and tap accesses
    // wait until then, also when the reset cut the previous initialisation short.
    $display("config: tap reads offered at once after a core reset, whole and cutting the initialisation short");
    wait_cycles(300);
    align_negedge();
    timed_tap_read(0, 9, iq_centre / 2, word, idle_held, header_cycle);
    for (int cut = 0; cut < 4; cut++) begin
      core_reset(6);
      if (cut > 0) begin
        wait_cycles(cut == 3 ? 250 : 60 * cut + 40);
        core_reset(6);
      end
      while (cfg_ready !== 1'b1) begin
        @(negedge core_clk);
        #0.001;
      end
      timed_tap_read(cut % 2, 9, iq_centre / 2, word, held, header_cycle, 400);
      answered = header_cycle + longint'(held - idle_held) - core_release_cycle;
      if (cut == 0) what = "a whole core reset";
      else what = $sformatf("a core reset %0d cycles into the initialisation", cut == 3 ? 250 : 60 * cut + 40);
      $display("config: antenna %0d, after %s the tap read is answered as if offered %0d cycles after the release",
               cut % 2, what, answered);
      check(word == identity_word(iq_centre / 2),
            $sformatf("antenna %0d: default centre word reads %h after %s", cut % 2, word, what));
      check(answered >= 256 && answered <= 260,
            $sformatf("antenna %0d: after %s a tap read is answered as if offered %0d cycles after the release, the initialisation takes 256",
                      cut % 2, what, answered));
    end
  endtask

  // Each reset alone in mid-traffic

  function automatic longint saturate(input longint value, input int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  // HB3 output for a constant raw value, from the gain and the half-band tap sums
  function automatic longint hb3_constant(input longint raw, input longint gain);
    longint value;
    value = saturate((raw * gain + 512) >>> 10, 18);
    value = saturate((value * HB1_SUM + 65536) >>> 17, 18);
    value = saturate((value * HB2_SUM + 65536) >>> 17, 18);
    return saturate((value * HB3_SUM + 65536) >>> 17, 18);
  endfunction

  // Output of the sample path for a constant raw value with the default taps
  function automatic int constant_output(input longint raw, input longint gain);
    return int'(saturate((hb3_constant(raw, gain) + 2) >>> 2, 16));
  endfunction

  task automatic test_resets();
    logic [15:0] value;
    longint      mark;
    longint      release_cycle;
    real         phase_before [2];
    real         phase_after;
    int          worst;
    int          tx_before;
    int          dc_i;
    int          dc_q;
    int          expected_i;
    int          expected_q;
    int          mismatches;
    int          count;

    $display("resets: identical tone on both lanes");
    same_tone_on_both(5.0, 1200.0);
    write_identity_taps(0, 0, 0);
    write_identity_taps(1, 0, 0);
    bring_up_lanes();
    reg_write(STATUS, 16'h001f);
    wait_cycles(400);
    mark = core_cycle;
    wait_cycles(300);
    compare_antennas(mark, core_cycle, 1, "before resets", worst);
    phase_before[0] = tone_phase_at(0, mark, core_cycle, 5.0);
    phase_before[1] = tone_phase_at(1, mark, core_cycle, 5.0);
    check(peak_output(0, mark, core_cycle) > 250, "no tone at the output before resets");

    $display("resets: core reset alone");
    reg_write(GC_BLOCK_THRESHOLD, 16'h0321);
    tx_before = tx_checked;
    core_reset(10);
    release_cycle = core_cycle;
    reg_expect(GC_BLOCK_THRESHOLD, 16'h07ff, "in the first packet after core reset");
    reg_write(GC_HOLD, 16'd99);
    reg_expect(GC_HOLD, 16'd99, "written after core reset");
    write_identity_taps(0, 0, 0);
    write_identity_taps(1, 0, 0);
    wait_cycles(400);
    reg_read(STATUS, value);
    check(value == 16'h0003, $sformatf("STATUS %h after core reset, expected both lanes up and no sticky bits", value));
    mark = core_cycle;
    wait_cycles(300);
    compare_antennas(mark, core_cycle, 1, "after core reset", worst);
    for (int a = 0; a < 2; a++) begin
      phase_after = tone_phase_at(a, mark, core_cycle, 5.0);
      check(phase_close(phase_after, phase_before[a]),
            $sformatf("antenna %0d latency moved by a core reset (phase %f against %f)", a, phase_after, phase_before[a]));
    end
    check(tx_checked > tx_before + 100, "transmit traffic stopped during core reset");

    for (int lane = 0; lane < 2; lane++) begin
      $display("resets: lane %0d reset alone", lane);
      reg_write(STATUS, 16'h001f);
      mark = core_cycle;
      lane_rst_n[lane] = 0;
      wait_cycles(20);
      reg_read(STATUS, value);
      check(value[lane] == 1'b0 && value[1 - lane] == 1'b1,
            $sformatf("STATUS %h with lane %0d in reset", value, lane));
      check(value[2 + lane] == 1'b1 && value[3 - lane] == 1'b0,
            $sformatf("STATUS %h: sticky down bits with lane %0d in reset", value, lane));
      wait_cycles(160);
      check(peak_output(lane, core_cycle - 60, core_cycle) <= 1,
            $sformatf("antenna %0d output not zero with its lane in reset (peak %0d)", lane,
                      peak_output(lane, core_cycle - 60, core_cycle)));
      lane_rst_n[lane] = 1;
      release_cycle = core_cycle;
      wait_cycles(40);
      reg_read(STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("STATUS %h 40 cycles after lane %0d reset", value, lane));
      check_cadence(1 - lane, mark, core_cycle, "other antenna during lane reset");
      wait_cycles(300);
      mark = core_cycle;
      wait_cycles(300);
      compare_antennas(mark, core_cycle, 1, $sformatf("after lane %0d reset", lane), worst);
      phase_after = tone_phase_at(lane, mark, core_cycle, 5.0);
      check(phase_close(phase_after, phase_before[lane]),
            $sformatf("lane %0d latency moved by its reset (phase %f against %f)", lane, phase_after, phase_before[lane]));
    end

    $display("resets: both lanes restart after a quiet reset");
    lane_rst_n[0] = 0;
    lane_rst_n[1] = 0;
    lane_source[0] = SOURCE_ZERO;
    lane_source[1] = SOURCE_ZERO;
    wait_cycles(160);
    lane_rst_n[0] = 1;
    lane_rst_n[1] = 1;
    release_cycle = core_cycle;
    wait_cycles(200);
    for (int a = 0; a < 2; a++)
      check(peak_output(a, release_cycle, core_cycle) <= 1,
            $sformatf("antenna %0d output after a quiet lane restart reaches %0d, so a word from before the reset was read",
                      a, peak_output(a, release_cycle, core_cycle)));
    reg_read(STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("STATUS %h after the quiet lane restart", value));
    lane_source[0] = SOURCE_SCENE;
    lane_source[1] = SOURCE_SCENE;
    wait_cycles(400);

    $display("resets: transmit reset alone");
    mark = core_cycle;
    tx_before = tx_checked;
    @(negedge tx_clk);
    tx_rst_n = 0;
    repeat (5) @(negedge tx_clk);
    tx_rst_n = 1;
    wait_cycles(200);
    check(tx_checked > tx_before + 100, "transmit traffic did not resume after its reset");
    check_cadence(0, mark, core_cycle, "during transmit reset");
    check_cadence(1, mark, core_cycle, "during transmit reset");
    compare_antennas(mark, core_cycle, 1, "during transmit reset", worst);

    // These levels sit close to a rounding step of HB3 (I) and of HB2 (Q) at this gain.
    $display("resets: constant inputs at state 5 with gain 29449");
    reg_write(DC_CTRL, 16'h000c);
    reg_write(COMP_GAIN + 12'd5, 16'd29449);
    reg_write(GC_MANUAL_CODE0, 16'd5);
    reg_write(GC_MANUAL_CODE1, 16'd5);
    write_identity_taps(0, 5, 5);
    write_identity_taps(1, 5, 5);
    for (int a = 0; a < 2; a++) begin
      reg_read(DC_I0 + 12'(2 * a), value);
      dc_i = int'($signed(value));
      reg_read(DC_Q0 + 12'(2 * a), value);
      dc_q = int'($signed(value));
      clear_scene(a);
      offset_i[a] = real'(2000 + dc_i);
      offset_q[a] = real'(1377 + dc_q);
    end
    wait_cycles(300);
    expected_i = constant_output(2000, 29449);
    expected_q = constant_output(1377, 29449);
    for (int a = 0; a < 2; a++) begin
      mismatches = 0;
      count = 0;
      for (int m = first_output_after(a, core_cycle - 100); m < out_count[a]; m++) begin
        count++;
        if (out_i[a][m] != 16'(expected_i) || out_q[a][m] != 16'(expected_q)) mismatches++;
      end
      $display("resets: antenna %0d gives (%0d, %0d), expected (%0d, %0d)", a, out_i[a][out_count[a] - 1],
               out_q[a][out_count[a] - 1], expected_i, expected_q);
      check(count >= 20 && mismatches == 0,
            $sformatf("antenna %0d: %0d of %0d outputs differ from (%0d, %0d) for a constant input", a, mismatches,
                      count, expected_i, expected_q));
    end
  endtask

  // Workload with the model's vectors

  logic [31:0] expected_words [PHASES * VECTOR_OUTPUTS];
  logic [15:0] expected_dc [4];

  task automatic read_case(input string name, output bit found);
    int handle;
    handle = $fopen(name, "r");
    found = handle != 0;
    if (found) $fclose(handle);
    else fail($sformatf("missing test case %s", name));
  endtask

  // Find the decimation phase and the output index at which one antenna matches the model
  task automatic match_model(input int antenna, input int outputs, input longint from_cycle, input string what,
                             output int matched_phase, output int matched_first);
    int best;
    int best_phase;
    int best_first;
    int good;
    int first;
    logic [31:0] word;
    first = first_output_after(antenna, from_cycle);
    best = -1;
    best_phase = -1;
    best_first = -1;
    for (int p = 0; p < PHASES; p++) begin
      for (int m = first; m + outputs <= out_count[antenna] && m < first + 400; m++) begin
        good = 0;
        for (int k = 0; k < outputs; k++) begin
          word = expected_words[outputs * p + k];
          if (out_i[antenna][m + k] !== word[31:16] || out_q[antenna][m + k] !== word[15:0]) break;
          good++;
        end
        if (good > best) begin
          best = good;
          best_phase = p;
          best_first = m;
        end
        if (good == outputs) break;
      end
      if (best == outputs) break;
    end
    matched_phase = best_phase;
    matched_first = best_first;
    check(best == outputs, $sformatf("%s antenna %0d: model matched for only %0d of %0d outputs (phase %0d)", what,
                                     antenna, best, outputs, best_phase));
    if (best == outputs)
      $display("%s antenna %0d: %0d outputs match the model at decimation phase %0d", what, antenna, outputs,
               best_phase);
    else if (best_first >= 0 && best >= 0 && best_first + best < out_count[antenna]) begin
      word = expected_words[outputs * best_phase + best];
      $display("%s antenna %0d: output %0d is %h%h, model %h", what, antenna, best,
               out_i[antenna][best_first + best], out_q[antenna][best_first + best], word);
    end
  endtask

  // Play both lanes' vectors from a lane word a little ahead of the pins
  task automatic play_vectors(output longint start_word);
    start_word = lane_sample_now[0] / 2 + 24;
    vector_start[0] = start_word;
    vector_start[1] = start_word;
    lane_source[0] = SOURCE_VECTOR;
    lane_source[1] = SOURCE_VECTOR;
  endtask

  task automatic test_workload();
    bit          found;
    longint      start_word;
    longint      start_cycle;
    longint      end_cycle;
    int          phase [2];
    int          first [2];
    int          first_sample;
    real         cycles_per_sample [2];
    real         figure;
    logic [15:0] value;
    logic [31:0] word;
    int          swaps;

    $display("workload: bring-up and identity taps in every state");
    read_case("tests/cases/datapath_lane0.hex", found);
    if (found) $readmemh("tests/cases/datapath_lane0.hex", vector_lane0);
    read_case("tests/cases/datapath_lane1.hex", found);
    if (found) $readmemh("tests/cases/datapath_lane1.hex", vector_lane1);
    read_case("tests/cases/datapath_dc.hex", found);
    if (found) $readmemh("tests/cases/datapath_dc.hex", expected_dc);
    bring_up_lanes();
    write_identity_taps(0);
    write_identity_taps(1);
    wait_cycles(100);

    $display("workload: datapath case on both lanes");
    for (int a = 0; a < 2; a++) vector_tail[a] = {expected_dc[2 * a][11:0], expected_dc[2 * a + 1][11:0]};
    play_vectors(start_word);
    start_cycle = start_word + lane_delay[0];
    wait_until((start_word + VECTOR_CYCLES + 60) * period_ps);
    for (int a = 0; a < 2; a++) begin
      reg_read(DC_I0 + 12'(2 * a), value);
      check(value == expected_dc[2 * a], $sformatf("antenna %0d DC_I %0d, model %0d", a, $signed(value), $signed(expected_dc[2 * a])));
      reg_read(DC_I0 + 12'(2 * a + 1), value);
      check(value == expected_dc[2 * a + 1], $sformatf("antenna %0d DC_Q %0d, model %0d", a, $signed(value), $signed(expected_dc[2 * a + 1])));
    end
    wait_cycles(200);
    end_cycle = core_cycle;
    for (int a = 0; a < 2; a++) begin
      read_case($sformatf("tests/cases/datapath_expected%0d.hex", a), found);
      if (found) $readmemh($sformatf("tests/cases/datapath_expected%0d.hex", a), expected_words);
      match_model(a, VECTOR_OUTPUTS, start_cycle - 120, "datapath", phase[a], first[a]);
      if (phase[a] >= 0)
        $display("datapath antenna %0d: output centred on vector sample %0d leaves at cycle %0d (stage A cycle %0d)",
                 a, 8 * 20 + phase[a] - 88, out_cycle[a][first[a] + 20], start_word + lane_delay[a] + (8 * 20 + phase[a] - 88) / 2);
    end
    check(phase[0] == phase[1], "antennas lock to different decimation phases");

    // measure throughput in steady state
    for (int a = 0; a < 2; a++) begin
      first_sample = first_output_after(a, start_cycle + 200);
      cycles_per_sample[a] = 0.0;
      for (int m = first_sample; m < out_count[a]; m++) begin
        if (out_cycle[a][m] > start_cycle + VECTOR_CYCLES - 100) begin
          cycles_per_sample[a] = real'(out_cycle[a][m - 1] - out_cycle[a][first_sample]) / real'(m - 1 - first_sample);
          break;
        end
      end
    end
    figure = cycles_per_sample[0] > cycles_per_sample[1] ? cycles_per_sample[0] : cycles_per_sample[1];
    $display("FIGURE cycles_per_sample %0.3f", figure);
    check(figure > 0.0 && figure <= 4.0, $sformatf("throughput %0.3f cycles per sample", figure));

    vector_tail[0] = '0;
    vector_tail[1] = '0;

    $display("workload: live traffic with gain control, training, swaps and unloads");
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, a ? -2.1 : 1.7, 700.0);
      set_tone(a, 1, a ? 6.3 : -4.4, 350.0);
      set_tone(a, 2, 15.5, 250.0);
      set_tone(a, 3, a ? 3.3 : -7.9, 900.0);
      tone_start[a][3] = lane_sample_now[a] + 3000;
      tone_stop[a][3] = lane_sample_now[a] + 3400;
      offset_i[a] = a ? -20.0 : 30.0;
      offset_q[a] = a ? 12.0 : -25.0;
      noise[a] = 6.0;
      q_gain[a] = a ? 1.03 : 0.98;
      q_phase[a] = a ? 0.03 : -0.02;
      lane_source[a] = SOURCE_SCENE;
    end
    converter_strict = 1;
    reg_write(GC_BLOCK_THRESHOLD, 16'd1300);
    reg_write(GC_HIGH_THRESHOLD, 16'd3000);
    reg_write(GC_LOW_THRESHOLD, 16'd400);
    reg_write(GC_HOLD, 16'd40);
    reg_write(GC_CODE_LIMITS, 16'h0c00);
    reg_write(GC_CTRL, 16'h000f);
    reg_write(LMS_CTRL, 16'h0083);
    swaps = 0;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(400);
      if (round == 5) reg_write(LMS_CTRL, 16'h00a0);
      reg_write(BANK_SWAP, 16'h0001);
      swaps++;
      for (int e = 0; e < 2 * TAPS; e += 3) begin
        acc_read(round % 2, pin_code[round % 2], e, word);
      end
      tap_read(round % 2, pin_code[round % 2], round % TAPS, word);
      reg_read(ATTEN_CODE0, value);
    end
    reg_read(BANK_STATUS, value);
    check(value == 16'h0000, $sformatf("BANK_STATUS %h after %0d swaps", value, swaps));
    check_cadence(0, core_cycle - 3000, core_cycle - 20, "live traffic");
    check_cadence(1, core_cycle - 3000, core_cycle - 20, "live traffic");
    reg_read(STATUS, value);
    check(value[4:2] == 3'b000 && value[1:0] == 2'b11, $sformatf("STATUS %h after live traffic", value));
    converter_strict = 0;

    $display("workload: datapath case at states 13 and 31");
    lane_source[0] = SOURCE_ZERO;
    lane_source[1] = SOURCE_ZERO;
    wait_cycles(40);
    core_reset(8);
    reg_write(GC_MANUAL_CODE0, 16'd13);
    reg_write(GC_MANUAL_CODE1, 16'd31);
    wait_cycles(300);
    play_vectors(start_word);
    start_cycle = start_word + lane_delay[0];
    wait_until((start_word + GAIN_CYCLES + 300) * period_ps);
    for (int a = 0; a < 2; a++) begin
      read_case($sformatf("tests/cases/datapath_gain_expected%0d.hex", a), found);
      if (found) $readmemh($sformatf("tests/cases/datapath_gain_expected%0d.hex", a), expected_words, 0,
                           PHASES * GAIN_OUTPUTS - 1);
      match_model(a, GAIN_OUTPUTS, start_cycle - 120, "gain case", phase[a], first[a]);
    end
    lane_source[0] = SOURCE_ZERO;
    lane_source[1] = SOURCE_ZERO;
  endtask

  // Lane phases, start edges and restarts

  // Clock insertions of the routed layout. The flops see ideal clocks in RTL, so a phase at the flops
  // stands for the pin phase delayed by the lane insertion less the core insertion.
  longint lane_insertion_ps = 2600;
  longint core_insertion_ps = 5200;

  function automatic longint pin_phase(input longint flop_phase_ps);
    return ((flop_phase_ps - lane_insertion_ps + core_insertion_ps) % period_ps + period_ps) % period_ps;
  endfunction

  // Send a sample over the blocker threshold in one lane word of both lanes and return the cycles from
  // that word to stage A, taken four cycles ahead of the attack at the pins
  task automatic blocker_latency(output longint latency [2]);
    longint word;
    int     changes [2];
    word = (lane_sample_now[0] > lane_sample_now[1] ? lane_sample_now[0] : lane_sample_now[1]) / 2 + 3;
    for (int a = 0; a < 2; a++) begin
      changes[a] = pin_changes[a];
      impulse_sample[a] = 2 * word;
      impulse_i[a] = 2000.0;
    end
    wait ((pin_changes[0] > changes[0] && pin_changes[1] > changes[1]) || core_cycle > word + 24);
    for (int a = 0; a < 2; a++) begin
      latency[a] = pin_changes[a] > changes[a] ? pin_change_cycle[a][changes[a] % 256] - 4 - word : -1;
      impulse_sample[a] = -1;
    end
  endtask

  // Settings that a core reset clears: attacks of one code, and the stored start edges with their step latency
  task automatic write_lane_settings();
    reg_write(GC_BLOCK_THRESHOLD, 16'd800);
    reg_write(GC_ATTACK_STEP, 16'd1);
    reg_write(LANE0_CTRL, 16'(lane_edge[0]));
    reg_write(LANE1_CTRL, 16'(lane_edge[1]));
    reg_write(GC_STEP_LATENCY0, 16'(2 + 2 * lane_delay[0]));
    reg_write(GC_STEP_LATENCY1, 16'(2 + 2 * lane_delay[1]));
    reg_write(GC_CTRL, 16'h0007);
  endtask

  // Compare the latency of both lanes with the stated N
  task automatic check_latency(input string what, input longint expected [2], inout longint first [2]);
    longint latency [2];
    blocker_latency(latency);
    for (int a = 0; a < 2; a++) begin
      check(latency[a] == expected[a], $sformatf("%s: lane %0d word at stage A %0d cycles later, N = %0d", what, a,
                                                 latency[a], expected[a]));
      if (first[a] < 0) first[a] = latency[a];
      check(latency[a] == first[a], $sformatf("%s: lane %0d latency %0d, %0d after the first start", what, a,
                                              latency[a], first[a]));
    end
  endtask

  // Start both lanes at one phase, choose the start edge from LANE_STATUS, then restart by lane
  // and core resets and require the same latency every time
  task automatic lane_point(input longint phase_ps, input int delay_ps, input bit stop_clock);
    int          edge_select [2];
    int          firmware_n [2];
    int          toggles;
    int          near_votes;
    int          half_votes;
    longint      expected [2];
    longint      first [2];
    longint      margin;
    longint      distance;
    logic [15:0] value;
    string       what;

    what = $sformatf("phase %0d ps (pin %0d ps), D %0d ps", phase_ps, pin_phase(phase_ps), delay_ps);
    rxdfe_sim_pkg::delay_ps = delay_ps;
    reg_write(GC_CTRL, 16'h0000);
    lane_rst_n[0] = 0;
    lane_rst_n[1] = 0;
    lane_phase_ps[0] = phase_ps;
    lane_phase_ps[1] = phase_ps;
    wait_cycles(4);
    lane_rst_n[0] = 1;
    lane_rst_n[1] = 1;
    wait_cycles(12);

    // choose the edge as firmware does
    for (int a = 0; a < 2; a++) begin
      read_lane_phase(a, edge_select[a], firmware_n[a], toggles, near_votes, half_votes);
      check_lane_phase(a, toggles, near_votes, half_votes, what);
      lane_edge[a] = edge_select[a];
      lane_delay[a] = stage_a_delay(phase_ps, edge_select[a]);
      expected[a] = lane_delay[a];
      first[a] = -1;
      if (edge_select[a] == 1 && expected_half(phase_ps) >= 0)
        check(firmware_n[a] == lane_delay[a], $sformatf("%s: lane %0d status gives N = %0d, expected %0d", what, a,
                                                        firmware_n[a], lane_delay[a]));
    end

    // Within the window of a near_rise boundary each lane may read either value on its own.
    if (expected_near_rise(phase_ps) >= 0)
      check(edge_select[0] == edge_select[1], $sformatf("%s: lanes chose start edges %0d and %0d", what, edge_select[0],
                                                        edge_select[1]));

    // the chosen sampling edge of each lane must keep its distance from the lane edge
    margin = model_delay_ps() < period_ps / 2 - model_delay_ps() ? model_delay_ps() : period_ps / 2 - model_delay_ps();
    for (int a = 0; a < 2; a++) begin
      distance = edge_select[a] ? cycle_distance(phase_ps, period_ps / 2) : cycle_distance(phase_ps, 0);
      if (rxdfe_sim_pkg::delay_model)
        check(distance >= margin - 300, $sformatf("%s: lane %0d start edge %0d lies %0d ps from the lane edge, margin %0d ps",
                                                  what, a, edge_select[a], distance, margin));
    end
    distance = edge_select[0] ? cycle_distance(phase_ps, period_ps / 2) : cycle_distance(phase_ps, 0);
    $display("lanes: %s, start edge %0d, N = %0d, sampling edge %0d ps from the lane edge", what, edge_select[0],
             lane_delay[0], distance);
    reg_write(LANE0_CTRL, 16'(lane_edge[0]));
    reg_write(LANE1_CTRL, 16'(lane_edge[1]));
    reg_write(GC_STEP_LATENCY0, 16'(2 + 2 * lane_delay[0]));
    reg_write(GC_STEP_LATENCY1, 16'(2 + 2 * lane_delay[1]));
    reg_write(GC_BLOCK_THRESHOLD, 16'd800);
    reg_write(GC_ATTACK_STEP, 16'd1);
    reg_write(GC_CTRL, 16'h0007);
    wait_cycles(12);
    check_latency({what, ", first start"}, expected, first);

    // restart by lane resets
    for (int n = 0; n < 3; n++) begin
      lane_rst_n[0] = 0;
      lane_rst_n[1] = 0;
      wait_cycles(3);
      lane_rst_n[0] = 1;
      lane_rst_n[1] = 1;
      check_latency($sformatf("%s, lane restart %0d", what, n + 1), expected, first);
    end

    // restart by core resets, writing back the stored setting
    for (int n = 0; n < 2; n++) begin
      core_reset(4);
      for (int a = 0; a < 2; a++) begin
        lane_edge[a] = edge_select[a];
        lane_delay[a] = expected[a];
      end
      write_lane_settings();
      wait_cycles(4);
      check_latency($sformatf("%s, core reset %0d", what, n + 1), expected, first);
    end

    // stop the lane 0 clock for 20 cycles
    if (stop_clock) begin
      reg_write(STATUS, 16'h001f);
      lane_running[0] = 0;
      wait_cycles(10);
      reg_read(STATUS, value);
      check(value[0] == 1'b0 && value[2] == 1'b1 && value[1] == 1'b1,
            $sformatf("%s: STATUS %h with the lane 0 clock stopped", what, value));
      wait_cycles(10);
      lane_running[0] = 1;
      wait_cycles(12);
      reg_read(STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("%s: STATUS %h after the lane 0 clock returned", what, value));
      check_latency({what, ", after a clock stop"}, expected, first);
    end
  endtask

  task automatic test_lanes();
    longint      phases [$];
    int          delays [2];
    longint      delay;
    longint      mark;
    int          worst;
    longint      half;

    void'($value$plusargs("lane_insertion_ps=%d", lane_insertion_ps));
    void'($value$plusargs("core_insertion_ps=%d", core_insertion_ps));
    half = period_ps / 2;
    $display("lanes: lane insertion %0d ps, core insertion %0d ps, window %0d ps", lane_insertion_ps, core_insertion_ps,
             model_window_ps());
    for (int a = 0; a < 2; a++) clear_scene(a);
    lane_source[0] = SOURCE_SCENE;
    lane_source[1] = SOURCE_SCENE;

    // 0.3 ns after the rising edge and 0.36 ns before the falling edge, with a clock stop
    lane_point(300, 1800, 1);
    lane_point(half - 360, 1800, 1);

    // sweep the cycle at both bounds of the delay line
    delays = '{920, 4500};
    foreach (delays[d]) begin
      delay = delays[d];
      phases.delete();
      for (int k = 0; k < 16; k++) phases.push_back(period_ps / 32 + k * period_ps / 16);
      for (int step = 100; step <= 300; step += 100) begin
        phases.push_back(step);
        phases.push_back(period_ps - step);
        phases.push_back(half - step);
        phases.push_back(half + step);
      end
      phases.push_back(half - delay - 400);
      phases.push_back(half - delay + 400);
      phases.push_back(period_ps - delay - 400);
      phases.push_back(period_ps - delay + 400);
      foreach (phases[p]) lane_point(phases[p], delays[d], 0);
    end
    rxdfe_sim_pkg::delay_ps = 1800;

    // At start edge 1 below T/2 the pointer copy arrives a cycle ahead of the running flag.
    $display("lanes: both lanes restart together at phase 0.15 T");
    reg_write(GC_CTRL, 16'h0000);
    write_identity_taps(0, 0, 0);
    write_identity_taps(1, 0, 0);
    same_tone_on_both(5.0, 600.0);
    lane_point(period_ps * 15 / 100, 1800, 0);
    reg_write(GC_CTRL, 16'h0000);
    wait_cycles(200);
    lane_rst_n[0] = 0;
    lane_rst_n[1] = 0;
    wait_cycles(100);
    lane_rst_n[0] = 1;
    lane_rst_n[1] = 1;
    mark = core_cycle;
    wait_cycles(200);
    compare_antennas(mark, core_cycle, 2, "both lanes restarted together at phase 0.15 T", worst);
  endtask


  // Blocker attacks

  // Wait for the armed blocker to reach stage A and check the pin change that follows
  task automatic attack_latency(input int expected_code, input string what, output longint pin_cycle);
    longint hit_cycle;
    int     found;
    wait (hit_sample[0] >= 0);
    hit_cycle = (hit_sample[0] + 2 * lane_delay[0]) / 2;
    wait (core_cycle >= hit_cycle + 12);
    found = -1;
    for (int c = (pin_changes[0] > 40 ? pin_changes[0] - 40 : 0); c < pin_changes[0]; c++)
      if (found < 0 && pin_change_cycle[0][c % 256] > hit_cycle) found = c;
    pin_cycle = -1;
    if (found < 0) begin
      fail($sformatf("%s: no attenuator change after the blocker reached stage A in cycle %0d", what, hit_cycle));
      return;
    end
    pin_cycle = pin_change_cycle[0][found % 256];
    $display("%s: blocker at stage A in cycle %0d, code %0d at the pins in cycle %0d (%0d cycles)", what, hit_cycle,
             pin_change_code[0][found % 256], pin_cycle, pin_cycle - hit_cycle);
    check(pin_cycle - hit_cycle <= 5, $sformatf("%s: attenuator code %0d cycles after the blocker, limit 5", what,
                                               pin_cycle - hit_cycle));
    check(pin_cycle - hit_cycle == 4, $sformatf("%s: attack path took %0d cycles, the plan has four stages", what,
                                               pin_cycle - hit_cycle));
    check(pin_change_code[0][found % 256] == expected_code,
          $sformatf("%s: attack gave code %0d, expected %0d", what, pin_change_code[0][found % 256], expected_code));
  endtask

  // Start a blocker tone on both lanes a few cycles ahead of the pins and arm the hit detector
  task automatic start_blocker(input int index, input real megahertz, input real amplitude, input int threshold,
                               input longint lead_samples = 40);
    longint first_sample;
    first_sample = lane_sample_now[0] + lead_samples;
    first_sample -= first_sample % 2;
    for (int a = 0; a < 2; a++) begin
      set_tone(a, index, megahertz, amplitude);
      tone_start[a][index] = first_sample;
    end
    hit_sample[0] = -1;
    hit_threshold[0] = threshold;
  endtask

  task automatic stop_tone(input int index);
    for (int a = 0; a < 2; a++) tone_stop[a][index] = lane_sample_now[a] + 20;
  endtask

  task automatic test_attack();
    int     worst;
    longint start;
    longint pin_cycle;
    longint step_cycle;
    longint blocker_sample;
    int     changes;

    $display("attack: identity taps, the same scene on both lanes, antenna 1 as the reference");
    write_identity_taps(0);
    write_identity_taps(1);
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      offset_i[a] = 60.0;
      offset_q[a] = -45.0;
      lane_source[a] = SOURCE_SCENE;
    end
    bring_up_lanes();

    // Settle the offset estimate with a short loop, then return to the reset shift. An unsettled
    // estimate leaves a residual that compensation scales on antenna 0 only.
    reg_write(DC_CTRL, 16'h0013);
    wait_cycles(300);
    reg_write(DC_CTRL, 16'h001c);
    reg_expect(DC_I0, 16'd60, "after settling");
    reg_expect(DC_Q0, 16'hffd3, "after settling");
    for (int a = 0; a < 2; a++) set_tone(a, 0, 2.0, 200.0);
    reg_write(GC_BLOCK_THRESHOLD, 16'd600);
    reg_write(GC_CODE_LIMITS, 16'h1f00);
    reg_write(GC_CTRL, 16'h0005);
    converter_strict = 1;
    wait_cycles(300);
    start = core_cycle;

    $display("attack: two attacks in a row");
    start_blocker(1, 4.0, 700.0, 600);
    attack_latency(6, "first attack", pin_cycle);
    wait_cycles(40);
    start_blocker(2, -3.0, 1000.0, 600);
    attack_latency(12, "second attack", pin_cycle);
    wait_cycles(300);
    compare_antennas(start, core_cycle, 4, "compensation through two attacks", worst);
    $display("attack: largest difference between the antennas %0d", worst);
    check(pin_changes[0] == 2, $sformatf("%0d code changes for two attacks", pin_changes[0]));

    $display("attack: a blocker that stays above the threshold attacks again after 12 cycles");
    stop_tone(1);
    stop_tone(2);
    hit_threshold[0] = 0;
    reg_write(GC_MANUAL_CODE1, 16'd12);
    wait_cycles(300);
    start = core_cycle;
    changes = pin_changes[0];
    start_blocker(3, 6.1, 6000.0, 600);
    attack_latency(18, "third attack", pin_cycle);
    wait_cycles(40);
    check(pin_changes[0] == changes + 2, $sformatf("%0d code changes for a blocker 12 dB over the threshold",
                                                  pin_changes[0] - changes));
    check(pin_change_code[0][(changes + 1) % 256] == 24 && pin_change_cycle[0][(changes + 1) % 256] == pin_cycle + 12,
          $sformatf("repeated attack gave code %0d in cycle %0d, expected 24 in cycle %0d",
                    pin_change_code[0][(changes + 1) % 256], pin_change_cycle[0][(changes + 1) % 256], pin_cycle + 12));
    wait_cycles(300);
    compare_antennas(start, core_cycle, 10, "compensation through back-to-back attacks", worst);
    $display("attack: largest difference between the antennas %0d", worst);

    $display("attack: a decimated step followed within 10 cycles by a blocker");
    stop_tone(3);
    hit_threshold[0] = 0;
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd0);
    reg_write(GC_MANUAL_CODE1, 16'd0);
    wait_cycles(200);
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(200.0 / 1.41));
    reg_write(GC_LOW_THRESHOLD, 16'd0);
    reg_write(GC_HOLD, 16'd16);
    reg_write(GC_CODE_LIMITS, 16'h0e00);
    start = core_cycle;
    changes = pin_changes[0];
    reg_write(GC_CTRL, 16'h000d);
    wait (pin_changes[0] > changes || core_cycle > start + 3000);
    check(pin_changes[0] > changes, "no decimated step within 3000 cycles");
    step_cycle = core_cycle;
    check(pin_code[0] == 1, $sformatf("decimated step gave code %0d", pin_code[0]));

    // place the blocker so that it leaves the buffer nine cycles after the step
    blocker_sample = 2 * (step_cycle + 9 - lane_delay[0]);
    for (int a = 0; a < 2; a++) begin
      set_tone(a, 1, 5.5, 1500.0);
      tone_start[a][1] = blocker_sample;
    end
    hit_sample[0] = -1;
    hit_threshold[0] = 600;
    attack_latency(7, "attack after a decimated step", pin_cycle);
    check(pin_cycle - step_cycle <= 14, $sformatf("attack %0d cycles after the decimated step", pin_cycle - step_cycle));
    wait_cycles(400);
    compare_antennas(start, core_cycle, 4, "compensation through the decimated step and the attack", worst);
    $display("attack: largest difference between the antennas %0d", worst);

    $display("attack: manual step at a step latency of 1");
    stop_tone(1);
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE1, 16'd20);
    reg_write(GC_MANUAL_CODE0, 16'd20);

    // Hold both offset estimates before the tone rises. At shift 12 a tone of 1,700 LSB moves each
    // estimate by 2 or 3 LSB, which compensation scales by 12.6 on antenna 0 and by 10 on antenna 1.
    reg_write(DC_CTRL, 16'h000c);
    wait_cycles(40);
    for (int a = 0; a < 2; a++) set_tone(a, 0, 2.0, 1500.0 * $pow(10.0, 21.0 / 20.0));

    // fill every queue entry with code 20 or 21
    for (int n = 0; n < 8; n++) begin
      reg_write(GC_MANUAL_CODE0, 16'(20 + n % 2));
      wait_cycles(20);
    end

    // The bench cannot send a step ahead of the pin at this latency, so the converter follows late.
    converter_strict = 0;
    reg_write(GC_STEP_LATENCY0, 16'd1);
    reg_write(GC_MANUAL_CODE0, 16'd22);
    wait_cycles(300);
    start = core_cycle;
    wait_cycles(200);
    compare_antennas(start, core_cycle, 10, "code 22 set at a step latency of 1", worst);
    $display("attack: largest difference between the antennas %0d", worst);
    reg_write(GC_STEP_LATENCY0, 16'(2 + 2 * lane_delay[0]));
    converter_strict = 1;
    reg_write(GC_MANUAL_CODE0, 16'd21);
    wait_cycles(300);
    start = core_cycle;
    wait_cycles(200);
    compare_antennas(start, core_cycle, 10, "code 21 set at a step latency of 16", worst);
  endtask

  // Tap writes and reads meeting a prefetch and a swap

  // Tap word with the QQ centre tap set to a value and the other taps at identity
  function automatic logic [31:0] centre_word(input int value);
    logic [31:0] word;
    word = identity_word(iq_centre / 2);
    if (iq_centre % 2) word[31:16] = 16'(value);
    else word[15:0] = 16'(value);
    return word;
  endfunction

  // Compare one antenna with the other scaled on Q by a tap value (14 fraction bits)
  task automatic check_q_scale(input int target, input longint from_cycle, input longint to_cycle, input int tap,
                               input string what);
    int reference;
    int first0;
    int first1;
    int worst;
    int count;
    int expected;
    int difference;
    reference = 1 - target;
    first0 = first_output_after(target, from_cycle + 2);
    first1 = first0 < out_count[target] ? first_output_after(reference, out_cycle[target][first0] - 2) : 0;
    worst = 0;
    count = 0;
    for (int m = 0; first0 + m < out_count[target] && first1 + m < out_count[reference]; m++) begin
      if (out_cycle[target][first0 + m] > to_cycle) break;
      expected = int'($floor(real'(out_q[reference][first1 + m]) * real'(tap) / 16384.0 + 0.5));
      difference = int'(out_q[target][first0 + m]) - expected;
      if (difference < 0) difference = -difference;
      if (difference > worst) worst = difference;
      difference = int'(out_i[target][first0 + m]) - int'(out_i[reference][first1 + m]);
      if (difference < 0) difference = -difference;
      if (difference > worst) worst = difference;
      count++;
    end
    check(count > 8, $sformatf("%s: only %0d samples to compare", what, count));
    check(peak_output(reference, from_cycle, to_cycle) >= 100, $sformatf("%s: no signal at the output", what));
    check(worst <= 2, $sformatf("%s: antenna %0d output off by up to %0d from Q times %0d/16384", what, target, worst,
                                tap));
  endtask

  task automatic set_codes(input int code);
    reg_write(GC_MANUAL_CODE0, 16'(code));
    reg_write(GC_MANUAL_CODE1, 16'(code));
  endtask

  // Cycles with cfg_ready low after the header of a tap read, offered at this falling edge
  task automatic timed_tap_read(input int antenna, input int state, input int word, output logic [31:0] value,
                                output int held, output longint header_cycle, input int limit = 200);
    cfg_word_now({OP_TAP_READ, tap_address(antenna, state, word)});
    cfg_valid = 0;
    header_cycle = core_cycle;
    #0.001;
    held = 0;
    while (cfg_ready !== 1'b1 && held < limit) begin
      held++;
      @(negedge core_clk);
      #0.001;
    end
    take_response(value);
  endtask

  // Waits of reads placed at consecutive cycles, each above the shortest of them
  task automatic read_waits(input int held_at [32], output int first, output int reads, output int waited,
                            output int longest, output string pattern);
    int base;
    base = 1000;
    first = -1;
    for (int r = 0; r < 32; r++) if (held_at[r] >= 0 && held_at[r] < base) base = held_at[r];
    reads = 0;
    waited = 0;
    longest = 0;
    pattern = "";
    for (int r = 0; r < 32; r++) if (held_at[r] >= 0) begin
      if (reads == 0) first = r;
      reads++;
      pattern = {pattern, $sformatf(" %0d", held_at[r] - base)};
      if (held_at[r] > base) waited++;
      if (held_at[r] - base > longest) longest = held_at[r] - base;
    end
  endtask

  // Read the incoming set's centre word at each cycle around a swap. Only the write-back of the
  // outgoing set may hold the read, so at most TAPS reads wait, none longer than TAPS cycles.
  // A second read of each state change, 45 cycles earlier, meets the prefetch of that set and
  // waits until all TAPS prefetch reads have returned, two cycles after the last of them.
  task automatic swap_read_sweep(input int target);
    int          states [2];
    int          level [2];
    int          held_at [32];
    int          prefetch_at [32];
    int          current;
    int          held;
    int          prefetch_held;
    int          first;
    int          reads;
    int          waited;
    int          longest;
    longint      n0;
    longint      latency;
    longint      header_cycle;
    longint      prefetch_header;
    longint      first_new;
    longint      relative;
    logic [31:0] word;
    logic [11:0] manual;
    string       pattern;

    states = '{26, 27};
    manual = target ? GC_MANUAL_CODE1 : GC_MANUAL_CODE0;
    for (int r = 0; r < 32; r++) begin
      held_at[r] = -1;
      prefetch_at[r] = -1;
    end
    for (int k = 0; k < 2; k++) begin
      reg_write(manual, 16'(states[k]));
      wait_cycles(120);
      level[k] = int'(out_q[target][out_count[target] - 1]);
    end
    check(level[0] != level[1], $sformatf("antenna %0d: states %0d and %0d give the same output", target, states[0],
                                          states[1]));
    current = 1;
    latency = 0;

    for (int step = -1; step < 14; step++) begin
      // take the code's value word in a cycle divisible by eight, so that every swap falls alike
      while ((core_cycle + 2) % 8 != 0) @(negedge core_clk);
      cfg_word_now({OP_WRITE, manual});
      cfg_word_now(16'(states[1 - current]));
      cfg_valid = 0;
      n0 = core_cycle;
      current = 1 - current;
      header_cycle = 0;
      if (step >= 0) begin
        while (core_cycle < n0 + latency - 62 + step) @(negedge core_clk);
        timed_tap_read(target, states[current], iq_centre / 2, word, prefetch_held, prefetch_header);
        check(word === (current ? centre_word(8192) : identity_word(iq_centre / 2)),
              $sformatf("antenna %0d: state %0d word read at a prefetch is %h", target, states[current], word));
        while (core_cycle < n0 + latency - 17 + step) @(negedge core_clk);
        timed_tap_read(target, states[current], iq_centre / 2, word, held, header_cycle);
        check(word === (current ? centre_word(8192) : identity_word(iq_centre / 2)),
              $sformatf("antenna %0d: state %0d word read at a swap is %h", target, states[current], word));
      end
      while (core_cycle < n0 + (step < 0 ? 160 : latency + 30)) @(negedge core_clk);

      // the first output of the new set marks the swap
      first_new = -1;
      for (int m = first_output_after(target, n0); m < out_count[target] && first_new < 0; m++)
        if (int'(out_q[target][m]) == level[current]) first_new = out_cycle[target][m];
      check(first_new > n0, $sformatf("antenna %0d: no output of state %0d after its code", target, states[current]));
      if (step < 0) begin
        latency = first_new - n0;
      end else begin
        relative = header_cycle - first_new;
        if (relative >= -31 && relative <= 0) held_at[relative + 31] = held;
        relative = prefetch_header - first_new;
        if (relative >= -63 && relative <= -32) prefetch_at[relative + 63] = prefetch_held;
      end
    end

    read_waits(prefetch_at, first, reads, waited, longest, pattern);
    $display("taps: antenna %0d, waits of reads from %0d cycles before the first new output:%s", target, 63 - first,
             pattern);
    check(reads == 14, $sformatf("antenna %0d: %0d of 14 reads placed around the prefetch", target, reads));
    check(longest == TAPS + 2,
          $sformatf("antenna %0d: a read at a prefetch waited %0d cycles at most, the prefetch of %0d words and its returns take %0d",
                    target, longest, TAPS, TAPS + 2));
    check(waited == TAPS + 2,
          $sformatf("antenna %0d: %0d reads waited at a prefetch, the prefetch of %0d words and its returns take %0d cycles",
                    target, waited, TAPS, TAPS + 2));

    read_waits(held_at, first, reads, waited, longest, pattern);
    $display("taps: antenna %0d, waits of reads from %0d cycles before the first new output:%s", target, 31 - first,
             pattern);
    check(reads == 14, $sformatf("antenna %0d: %0d of 14 reads placed around the swap", target, reads));
    check(longest <= TAPS, $sformatf("antenna %0d: a read at a swap waited %0d cycles, longer than a write-back of %0d words",
                                     target, longest, TAPS));
    check(waited == TAPS, $sformatf("antenna %0d: %0d reads waited at a swap, the write-back takes %0d cycles", target,
                                    waited, TAPS));
  endtask

  task automatic test_taps();
    int          working;
    int          standby;
    int          delay;
    int          target;
    logic [31:0] word;
    logic [31:0] trained [2][2];
    longint      mark;

    $display("taps: identity taps, the same scene on both lanes, manual codes");
    write_identity_taps(0);
    write_identity_taps(1);
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, 3.1, 900.0);
      set_tone(a, 1, -6.2, 500.0);
      lane_source[a] = SOURCE_SCENE;
    end
    bring_up_lanes();
    converter_strict = 1;

    for (int round = 0; round < 12; round++) begin
      working = 2 * round + 2;
      standby = 2 * round + 3;
      delay = 10 * round;
      target = round % 2;
      set_codes(working);
      wait_cycles(300);

      // change state, then write both sets inside the window
      $display("taps: antenna %0d, state %0d to %0d, tap writes %0d cycles after the change", target, working, standby,
               delay);
      reg_write(GC_MANUAL_CODE0, 16'(standby));
      reg_write(GC_MANUAL_CODE1, 16'(standby));
      wait_cycles(delay);
      tap_write(target, standby, iq_centre / 2, centre_word(8192));
      tap_read(target, standby, iq_centre / 2, word);
      check(word == centre_word(8192), $sformatf("standby state %0d reads %h right after the write", standby, word));
      tap_write(target, working, iq_centre / 2, centre_word(12288));
      tap_read(target, working, iq_centre / 2, word);
      check(word == centre_word(12288), $sformatf("working state %0d reads %h right after the write", working, word));
      tap_read(target, standby, TAPS / 2 + 1, word);
      check(word == identity_word(TAPS / 2 + 1), $sformatf("unwritten word of state %0d reads %h", standby, word));

      // corrector uses the written taps after the swap
      wait_cycles(300);
      mark = core_cycle;
      wait_cycles(120);
      check_q_scale(target, mark, core_cycle, 8192, $sformatf("state %0d after a write %0d cycles into the change", standby,
                                                     delay));

      // the outgoing state kept its write through the write-back
      set_codes(working);
      wait_cycles(300);
      mark = core_cycle;
      wait_cycles(120);
      check_q_scale(target, mark, core_cycle, 12288, $sformatf("state %0d written while it was the working set", working));
      tap_read(target, working, iq_centre / 2, word);
      check(word == centre_word(12288), $sformatf("state %0d reads %h after its swap out and back", working, word));
      tap_read(target, standby, iq_centre / 2, word);
      check(word == centre_word(8192), $sformatf("state %0d reads %h after its swap out", standby, word));
    end

    $display("taps: a quick return to the working state keeps its trained taps");
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, 2.7, 1200.0 * $pow(10.0, 30.0 / 20.0));
      q_gain[a] = 1.06;
      q_phase[a] = 4.0 * PI / 180.0;
    end
    set_codes(30);
    wait_cycles(300);
    reg_write(LMS_CTRL, 16'h00a3);
    wait_cycles(4 * 2000);
    reg_write(LMS_CTRL, 16'h00a0);
    wait_cycles(20);
    for (int a = 0; a < 2; a++) begin
      tap_read(a, 30, iq_centre / 2, trained[a][0]);
      tap_read(a, 30, (TAPS + iq_centre) / 2, trained[a][1]);
      check(trained[a][0] != identity_word(iq_centre / 2),
            $sformatf("training did not move the QQ centre tap of antenna %0d", a));
    end
    set_codes(29);
    set_codes(30);
    wait_cycles(300);
    for (int a = 0; a < 2; a++) begin
      tap_read(a, 30, iq_centre / 2, word);
      check(word == trained[a][0], $sformatf("antenna %0d state 30 reads %h after a quick return, trained %h", a, word,
                                             trained[a][0]));
      tap_read(a, 30, (TAPS + iq_centre) / 2, word);
      check(word == trained[a][1], $sformatf("antenna %0d state 30 reads %h after a quick return, trained %h", a, word,
                                             trained[a][1]));
    end
    set_codes(31);
    wait_cycles(300);
    for (int a = 0; a < 2; a++) begin
      tap_read(a, 30, iq_centre / 2, word);
      check(word == trained[a][0], $sformatf("antenna %0d state 30 reads %h after its write-back, trained %h", a, word,
                                             trained[a][0]));
    end

    $display("taps: reads of the incoming set at every cycle around a swap");
    reg_write(DC_CTRL, 16'h000c);
    set_constant(0, 700, 900);
    set_constant(1, 700, 900);
    reg_write(COMP_GAIN + 12'd26, 16'd4096);
    reg_write(COMP_GAIN + 12'd27, 16'd4096);
    set_codes(26);
    for (int a = 0; a < 2; a++) tap_write(a, 27, iq_centre / 2, centre_word(8192));
    wait_cycles(300);
    swap_read_sweep(0);
    swap_read_sweep(1);
  endtask


  // Accumulator banks, unloads, swaps and flushes

  // Largest of the lag 0 entries (real and imaginary) of one state in the inactive bank
  task automatic lag0_level(input int antenna, input int state, output longint level);
    logic [31:0] real_part;
    logic [31:0] imag_part;
    longint      magnitude;
    acc_read(antenna, state, 0, real_part);
    acc_read(antenna, state, TAPS, imag_part);
    level = longint'($signed(real_part));
    if (level < 0) level = -level;
    magnitude = longint'($signed(imag_part));
    if (magnitude < 0) magnitude = -magnitude;
    if (magnitude > level) level = magnitude;
  endtask

  task automatic check_ratio(input longint value, input longint reference, input real expected, input string what);
    real ratio;
    ratio = reference == 0 ? 0.0 : real'(value) / real'(reference);
    $display("banks: %s, ratio %0.3f against %0.3f", what, ratio, expected);
    check(ratio > 0.9 * expected && ratio < 1.1 * expected,
          $sformatf("%s: accumulator ratio %0.3f, expected %0.3f", what, ratio, expected));
  endtask

  // Read one entry of both antennas' inactive banks and check that they agree
  task automatic read_both(input int state, input int entry, output logic [31:0] value, input string what);
    logic [31:0] other;
    acc_read(0, state, entry, value);
    acc_read(1, state, entry, other);
    check(value == other, $sformatf("%s: state %0d entry %0d reads %h on antenna 0 and %h on antenna 1", what, state,
                                    entry, value, other));
  endtask

  task automatic test_banks();
    int          default_states [4] = '{0, 9, 28, 31};
    logic [31:0] word;
    logic [31:0] first [2 * MAX_TAPS];
    logic [15:0] value;
    longint      level_first;
    longint      level;
    longint      swap_cycle;
    longint      span_first;
    longint      span;
    int          discards;

    // At 2.8125 MHz every block of 8 samples holds one period of the tone, so the terms at twice
    // the tone frequency cancel and every block adds the same sums.
    $display("banks: the same tone with I/Q mismatch on both lanes at state 28, training off");
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, 2.8125, 1200.0 * $pow(10.0, 28.0 / 20.0));
      q_gain[a] = 1.06;
      q_phase[a] = 4.0 * PI / 180.0;
      lane_source[a] = SOURCE_SCENE;
    end
    // Stop the offset loop before the lanes start, so that both estimates stay at zero.
    reg_write(DC_CTRL, 16'h000c);
    bring_up_lanes();
    converter_strict = 1;

    $display("banks: default taps after reset");
    for (int a = 0; a < 2; a++)
      foreach (default_states[i])
        for (int w = 0; w < TAPS; w++) begin
          tap_read(a, default_states[i], w, word);
          check(word == identity_word(w), $sformatf("antenna %0d state %0d tap word %0d reads %h after reset, default %h", a,
                                                    default_states[i], w, word, identity_word(w)));
        end
    write_identity_taps(0);
    write_identity_taps(1);
    set_codes(28);
    wait_cycles(300);

    $display("banks: the inactive bank is empty after reset");
    reg_expect(BANK_STATUS, 16'h0000, "after reset");
    for (int e = 0; e < 16; e++) begin
      read_both(28, e, word, "before any swap");
      check(word == 0, $sformatf("bank 1 entry %0d of state 28 reads %h before any swap", e, word));
    end

    // Swap twice so that the banks under test hold only blocks taken after both antennas reached state 28.
    // The manual codes change a few cycles apart, so the blocks around the change differ between the antennas.
    reg_write(BANK_SWAP, 16'h0001);
    wait_cycles(200);
    reg_write(BANK_SWAP, 16'h0001);
    swap_cycle = core_cycle;
    wait_cycles(300);
    compare_antennas(swap_cycle, core_cycle, 0, "both antennas at state 28", discards);

    $display("banks: a swap, then the old bank read at once and again later");
    reg_write(BANK_SWAP, 16'h0001);
    reg_expect(BANK_STATUS, 16'h0003, "after three swaps");
    for (int e = 0; e < 2 * TAPS; e++) read_both(28, e, first[e], "old bank");
    check(first[0] != 0 && first[TAPS] != 0, "old bank holds no sums for state 28");
    for (int e = 2 * TAPS; e < 16; e++) begin
      read_both(28, e, word, "unused entry");
      check(word == 0, $sformatf("entry %0d beyond 2*TAPS reads %h", e, word));
    end
    read_both(9, 0, word, "unused state");
    check(word == 0, $sformatf("state 9 was never used but reads %h", word));
    wait_cycles(200);
    for (int e = 0; e < 2 * TAPS; e++) begin
      read_both(28, e, word, "old bank later");
      check(word == first[e], $sformatf("old bank entry %0d changed after the swap (%h, then %h)", e, first[e], word));
    end

    // measure a bank over a known time from a fresh start
    reg_write(BANK_SWAP, 16'h0001);
    swap_cycle = cfg_accept_cycle;
    wait_cycles(960);
    reg_write(BANK_SWAP, 16'h0001);
    span_first = cfg_accept_cycle - swap_cycle;
    swap_cycle = cfg_accept_cycle;
    lag0_level(0, 28, level_first);
    read_both(28, 0, word, "first measured bank");
    $display("banks: %0d cycles of blocks give %0d at lag 0", span_first, level_first);
    check(level_first > 1000, "lag 0 sum too small to measure");
    wait_cycles(640);
    reg_write(BANK_SWAP, 16'h0001);
    span = cfg_accept_cycle - swap_cycle;
    swap_cycle = cfg_accept_cycle;
    lag0_level(0, 28, level);
    read_both(28, TAPS, word, "second measured bank");
    check_ratio(level, level_first, real'(span) / real'(span_first), "second bank against the first");

    $display("banks: a reactivated bank restarts its sums");
    wait_cycles(480);
    reg_write(BANK_SWAP, 16'h0001);
    span = cfg_accept_cycle - swap_cycle;
    lag0_level(0, 28, level);
    read_both(28, 0, word, "reactivated bank");
    check_ratio(level, level_first, real'(span) / real'(span_first), "reactivated bank against its first sums");

    $display("banks: swap between unload reads");
    read_both(28, 0, first[0], "before the swap");
    reg_write(BANK_SWAP, 16'h0001);
    read_both(28, 0, first[1], "after the swap");
    read_both(28, TAPS, first[2], "after the swap");
    wait_cycles(100);
    read_both(28, 0, word, "after the swap, later");
    check(word == first[1], $sformatf("entry read after the swap packet changed from %h to %h", first[1], word));
    read_both(28, TAPS, word, "after the swap, later");
    check(word == first[2], $sformatf("entry read after the swap packet changed from %h to %h", first[2], word));

    $display("banks: every state, even states in one bank and odd states in the other");
    for (int pass = 0; pass < 1; pass++) begin
      for (int state = 0; state < 32; state++) begin
        set_codes(state);
        wait_cycles(120);
        if (state % 2 == pass) reg_write(BANK_SWAP, 16'h0001);
        reg_write(BANK_SWAP, 16'h0001);
        wait_cycles(160);
        reg_write(BANK_SWAP, 16'h0001);
        read_both(state, 0, word, "state sweep");
        check(word != 0, $sformatf("state %0d has no sums after 5 blocks", state));
        read_both(state, TAPS + 1, word, "state sweep");
      end
    end

    $display("banks: blocks that span a state change are discarded");
    set_codes(28);
    wait_cycles(300);
    reg_read(DISCARD_COUNT0, value);
    discards = int'(value);
    for (int change = 0; change < 4; change++) begin
      set_codes(change % 2 ? 28 : 27);
      wait_cycles(300);
    end
    reg_read(DISCARD_COUNT0, value);
    check(int'(value) - discards >= 2 && int'(value) - discards <= 4,
          $sformatf("%0d blocks discarded over four state changes", int'(value) - discards));
    reg_write(BANK_SWAP, 16'h0001);
    acc_read(0, 27, 0, word);
    check(word != 0, "no sums for state 27 after it was in use");
  endtask

  // LMS training

  // Image rejection in dB at one tone of a window of one antenna's output
  function automatic real image_rejection(input int antenna, input int first, input int count, input real megahertz);
    real wanted;
    real image;
    wanted = tone_level(antenna, first, count, megahertz);
    image = tone_level(antenna, first, count, -megahertz);
    if (image < 1.0e-6) image = 1.0e-6;
    return 20.0 * $log10(wanted / image);
  endfunction

  task automatic worst_rejection(input int antenna, input real tones [4], output real worst);
    int first;
    real rejection;
    first = first_output_after(antenna, core_cycle - 4 * 450 - 40);
    worst = 1000.0;
    for (int t = 0; t < 4; t++) begin
      rejection = image_rejection(antenna, first, 450, tones[t]);
      if (rejection < worst) worst = rejection;
    end
  endtask

  // Scene for the one-sided runs at state 29, with Q sampled 1 ns late: above DC on antenna 0 and below
  // DC on antenna 1. Training takes twelve tones from 0.7 to 10.3 MHz at -18 dBFS per branch at the
  // corrector. The test tones lie at 0.5 to 8.5 MHz on the signal's side and at 1 to 9 MHz on the other.
  task automatic one_sided_scene(input bit training);
    real training_tones [12];
    real test_tones [10];
    real side;
    training_tones = '{0.7, 1.5, 2.6, 3.3, 4.4, 5.2, 6.1, 7.0, 7.7, 8.8, 9.6, 10.3};
    test_tones = '{0.5, 2.0, 4.0, 6.0, 8.5, -1.0, -3.0, -5.0, -7.0, -9.0};
    for (int a = 0; a < 2; a++) begin
      side = a ? -1.0 : 1.0;
      clear_scene(a);
      q_delay[a] = 2000.0 / real'(period_ps);
      if (training)
        for (int t = 0; t < 12; t++)
          set_tone(a, t, side * training_tones[t], 239.0 * $pow(10.0, 29.0 / 20.0), PI * real'(t * t) / 12.0);
      else
        for (int t = 0; t < 10; t++)
          set_tone(a, t, side * test_tones[t], 200.0 * $pow(10.0, 29.0 / 20.0), PI * real'(t * t) / 10.0);
      lane_source[a] = SOURCE_SCENE;
    end
  endtask

  // Worst image rejection of the test tones on each side of DC, over 180 samples, which hold a whole
  // number of periods of every test tone
  task automatic one_sided_rejection(input int antenna, output real signal_side, output real other_side);
    real test_tones [10];
    real rejection;
    int  first;
    test_tones = '{0.5, 2.0, 4.0, 6.0, 8.5, -1.0, -3.0, -5.0, -7.0, -9.0};
    first = first_output_after(antenna, core_cycle - 4 * 180 - 40);
    signal_side = 1000.0;
    other_side = 1000.0;
    for (int t = 0; t < 10; t++) begin
      rejection = image_rejection(antenna, first, 180, (antenna ? -1.0 : 1.0) * test_tones[t]);
      if (t < 5 && rejection < signal_side) signal_side = rejection;
      if (t >= 5 && rejection < other_side) other_side = rejection;
    end
  endtask

  task automatic one_sided_delay();
    real signal_side [2];
    real other_side [2];
    real untrained [2];

    $display("lms: 1 ns Q delay, one-sided signals above DC on antenna 0 and below DC on antenna 1, state 29");
    reg_write(GC_MANUAL_CODE0, 16'd29);
    reg_write(GC_MANUAL_CODE1, 16'd29);
    one_sided_scene(0);
    wait_cycles(1000);
    for (int a = 0; a < 2; a++) begin
      one_sided_rejection(a, untrained[a], other_side[a]);
      $display("lms: antenna %0d before training, image rejection %0.1f dB on the signal's side, %0.1f dB on the other",
               a, untrained[a], other_side[a]);
      check(untrained[a] < 35.0, $sformatf("antenna %0d: image rejection %0.1f dB before training, the delay should give below 35",
                                        a, untrained[a]));
    end

    $display("lms: train both antennas, step shift 8, 10, then 12");
    one_sided_scene(1);
    wait_cycles(100);
    reg_write(LMS_CTRL, 16'h0083);
    wait_cycles(4 * ONE_SIDED_SAMPLES[0]);
    reg_write(LMS_CTRL, 16'h00a3);
    wait_cycles(4 * ONE_SIDED_SAMPLES[1]);
    reg_write(LMS_CTRL, 16'h00c3);
    wait_cycles(4 * ONE_SIDED_SAMPLES[2]);
    reg_write(LMS_CTRL, 16'h00c0);
    one_sided_scene(0);
    wait_cycles(1000);

    // The other side of DC is a stated limit of the criterion, so it is only reported.
    for (int a = 0; a < 2; a++) begin
      one_sided_rejection(a, signal_side[a], other_side[a]);
      $display("lms: antenna %0d after training, image rejection %0.1f dB on the signal's side, %0.1f dB on the other",
               a, signal_side[a], other_side[a]);
      check(signal_side[a] >= 38.0, $sformatf("antenna %0d: image rejection %0.1f dB on the signal's side after training, at least 38 dB required",
                                              a, signal_side[a]));
    end
  endtask

  task automatic test_lms();
    real         tones [4];
    real         amplitudes [4];
    real         rejection_before;
    real         rejection_after;
    real         rejection_goal;
    real         model_rejection [MAX_TAPS + 1];
    logic [31:0] start_taps [MAX_TAPS];
    logic [31:0] word;
    int          movement;
    int          delta;

    // model figures for this schedule by TAPS, lowest over 32 start alignments
    model_rejection = '{0.0, 0.0, 0.0, 0.0, 41.1, 39.5, 39.2, 42.3, 42.5};

    // tones on a 0.05 MHz grid so that a 450-sample window separates them and their images
    tones = '{0.9, 2.7, -4.3, 6.6};
    amplitudes = '{500.0, 400.0, 400.0, 300.0};
    $display("lms: antenna 0 with gain 1.06 and phase 4 degrees at state 30");
    clear_scene(0);
    for (int t = 0; t < 4; t++) set_tone(0, t, tones[t], amplitudes[t] * $pow(10.0, 30.0 / 20.0), 0.7 * t);
    q_gain[0] = 1.06;
    q_phase[0] = 4.0 * PI / 180.0;
    lane_source[0] = SOURCE_SCENE;
    clear_scene(1);
    set_tone(1, 0, 2.0, 1846.0 * $pow(10.0, 31.0 / 20.0));
    lane_source[1] = SOURCE_SCENE;
    bring_up_lanes();
    converter_strict = 1;
    reg_write(GC_MANUAL_CODE0, 16'd30);
    reg_write(GC_MANUAL_CODE1, 16'd31);
    wait_cycles(2200);
    worst_rejection(0, tones, rejection_before);
    $display("lms: image rejection before training %0.1f dB", rejection_before);
    check(rejection_before < 30.0, $sformatf("image rejection %0.1f dB before training, the mismatch should give below 30", rejection_before));

    $display("lms: train antenna 0, step shift 8, 10, then 12");
    reg_write(LMS_CTRL, 16'h0081);
    wait_cycles(4 * 2500);
    reg_write(LMS_CTRL, 16'h00a1);
    wait_cycles(4 * 2500);
    reg_write(LMS_CTRL, 16'h00c1);
    wait_cycles(4 * 1500);
    reg_write(LMS_CTRL, 16'h00c0);
    wait_cycles(2000);
    worst_rejection(0, tones, rejection_after);
    rejection_goal = model_rejection[TAPS] - 1.0;
    $display("lms: image rejection after training %0.1f dB, model %0.1f dB at %0d taps", rejection_after,
             model_rejection[TAPS], TAPS);
    check(rejection_after >= rejection_goal,
          $sformatf("image rejection %0.1f dB after training, at least %0.1f dB required", rejection_after,
                    rejection_goal));
    for (int w = 0; w < TAPS; w++) tap_read(0, 30, w, word);

    $display("lms: balanced tone at +2 MHz on antenna 1, step shift 14");
    for (int w = 0; w < TAPS; w++) tap_read(1, 31, w, start_taps[w]);
    reg_write(LMS_CTRL, 16'h00e2);
    wait_cycles(4 * 3000);
    reg_write(LMS_CTRL, 16'h00e0);
    movement = 0;
    for (int w = 0; w < TAPS; w++) begin
      tap_read(1, 31, w, word);
      delta = int'($signed(word[15:0])) - int'($signed(start_taps[w][15:0]));
      if (delta < 0) delta = -delta;
      if (delta > movement) movement = delta;
      delta = int'($signed(word[31:16])) - int'($signed(start_taps[w][31:16]));
      if (delta < 0) delta = -delta;
      if (delta > movement) movement = delta;
    end
    $display("lms: largest tap movement %0d LSB", movement);
    check(movement <= 48, $sformatf("balanced tone moved a tap by %0d LSB, at most 48 allowed", movement));

    one_sided_delay();
  endtask

  // Threshold in units of 256 LSB squared for a complex tone of a raw amplitude
  function automatic logic [15:0] dec_threshold_for(input real amplitude);
    return 16'(longint'($floor(amplitude * amplitude / 256.0 + 0.5)));
  endfunction

  // Gain control

  // Wait a number of cycles and return the pin changes of one antenna in that time
  task automatic count_changes(input int antenna, input int cycles, output int changes);
    int previous;
    previous = pin_changes[antenna];
    wait_cycles(cycles);
    changes = pin_changes[antenna] - previous;
  endtask

  // Write the high threshold a set number of cycles after a core reset and return the cycle in which
  // the value word was taken and each antenna's first code change
  task automatic threshold_step_after_reset(input int offset, input logic [15:0] threshold, output longint write_cycle,
                                            output longint step_cycle [2]);
    int changes [2];
    core_reset(8);
    reg_write(GC_HOLD, 16'd16);
    reg_write(GC_CTRL, 16'h000b);
    for (int a = 0; a < 2; a++) changes[a] = pin_changes[a];
    while (core_cycle < core_release_cycle + offset) @(negedge core_clk);
    cfg_word_now({OP_WRITE, GC_HIGH_THRESHOLD});
    cfg_word_now(threshold);
    cfg_valid = 0;
    write_cycle = core_cycle;

    // wait for both antennas, at most two blocks past the bound
    wait ((pin_changes[0] > changes[0] && pin_changes[1] > changes[1]) || core_cycle > write_cycle + 260);
    wait_cycles(1);
    for (int a = 0; a < 2; a++) begin
      step_cycle[a] = pin_changes[a] > changes[a] ? pin_change_cycle[a][changes[a] % 256] : -1;
      check(pin_changes[a] == changes[a] + 1 && pin_code[a] == 1,
            $sformatf("threshold written %0d cycles after reset: antenna %0d made %0d code changes to code %0d, expected one to 1",
                      offset, a, pin_changes[a] - changes[a], pin_code[a]));
    end
  endtask

  // Both antennas carry the same tone and leave the same core reset, so their detectors take the same
  // blocks. A threshold written at any sample of a block must then step both antennas in the same cycle,
  // and within the 10 samples that the write may take plus one block of 16 samples and the hold time.
  task automatic threshold_write_sweep();
    longint write_cycle;
    longint step_cycle [2];
    longint previous;
    longint delay;
    int     first;
    int     count;
    int     shortest;
    int     longest;
    int     late;
    string  pattern;

    $display("gain: high threshold written at each sample of a block, both antennas");
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, 1.9, 1000.0);
      lane_source[a] = SOURCE_SCENE;
    end
    first = 246;
    count = 16;
    previous = 0;
    shortest = 100000;
    longest = 0;
    late = 0;
    pattern = "";
    for (int n = 0; n < count; n++) begin
      threshold_step_after_reset(first + 4 * n, dec_threshold_for(1000.0 * $pow(10.0, -3.0 / 20.0)), write_cycle,
                                 step_cycle);
      delay = step_cycle[1] - write_cycle;
      pattern = {pattern, $sformatf(" %0d", delay)};
      check(step_cycle[0] == step_cycle[1],
            $sformatf("threshold written %0d cycles after reset: antenna 0 stepped in cycle %0d, antenna 1 in cycle %0d",
                      first + 4 * n, step_cycle[0], step_cycle[1]));
      if (step_cycle[0] != step_cycle[1]) late++;
      check(delay > 16 && delay <= 40 + 64 + 7 + 16,
            $sformatf("threshold written %0d cycles after reset: step %0d cycles after the write", first + 4 * n, delay));
      if (delay < shortest) shortest = delay;
      if (delay > longest) longest = delay;
      check(n == 0 || step_cycle[1] - core_release_cycle >= previous,
            $sformatf("threshold written %0d cycles after reset stepped before one written earlier", first + 4 * n));
      previous = step_cycle[1] - core_release_cycle;
    end
    $display("gain: cycles from threshold write to step:%s", pattern);
    $display("gain: %0d of %0d writes stepped the antennas in different cycles", late, count);
  endtask

  // Hold one state in manual mode, with the tone at 1000 LSB at the converter and thresholds 1.5 dB
  // either side of its power, then let the decimated detector run. Neither antenna may step.
  task automatic detector_state_between(input int state);
    int  changes [2];
    for (int a = 0; a < 2; a++) set_tone(a, 0, 1.9, 1000.0 / attenuation(state));
    reg_write(GC_MANUAL_CODE0, 16'(state));
    reg_write(GC_MANUAL_CODE1, 16'(state));
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(1000.0 * $pow(10.0, 1.5 / 20.0)));
    reg_write(GC_LOW_THRESHOLD, dec_threshold_for(1000.0 * $pow(10.0, -1.5 / 20.0)));
    wait_cycles(300);
    reg_write(GC_CTRL, 16'h000b);
    changes[0] = pin_changes[0];
    changes[1] = pin_changes[1];
    wait_cycles(600);
    for (int a = 0; a < 2; a++)
      check(pin_changes[a] == changes[a] && pin_code[a] == state,
            $sformatf("state %0d between its scaled thresholds: antenna %0d made %0d code changes to code %0d",
                      state, a, pin_changes[a] - changes[a], pin_code[a]));
    reg_write(GC_CTRL, 16'h0000);
  endtask

  // States 0, 5, 16 and 21 get a gain of 1024 and every other state 768. Thresholds scaled by any other
  // entry's gain then lie 1 dB below the converter power, and by an entry that mixes bits of both gains
  // (1792) well above it, so a detector that reads the wrong entry steps. The four states cover both
  // values of tag bits 2 and 4 of the selection tree.
  task automatic detector_gain_lookup();
    int state;
    $display("gain: detector thresholds scaled by the gain of their own state, both antennas");
    state = 0;
    while (state < 32) begin
      reg_write(COMP_GAIN + 12'(state), (state == 0 || state == 5 || state == 16 || state == 21) ? 16'd1024 : 16'd768);
      state++;
    end
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_HOLD, 16'd16);
    detector_state_between(0);
    detector_state_between(5);
    detector_state_between(16);
    detector_state_between(21);
  endtask

  task automatic test_gain();
    int     changes;
    int     first;
    longint start;
    longint mark;
    longint interval;
    longint attack_cycle;
    int     lowest;
    real    reference;
    real    alias_level;
    real    rejection;

    write_identity_taps(0);
    write_identity_taps(1);
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      lane_source[a] = SOURCE_SCENE;
    end
    bring_up_lanes();
    converter_strict = 1;

    $display("gain: steady tone 0.5 dB above the high threshold settles in one step");
    reg_write(GC_MANUAL_CODE0, 16'd8);
    set_tone(0, 0, 1.9, 1000.0 * $pow(10.0, 8.0 / 20.0));
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(1000.0 * $pow(10.0, -0.5 / 20.0)));
    reg_write(GC_LOW_THRESHOLD, dec_threshold_for(1000.0 * $pow(10.0, -3.0 / 20.0)));
    reg_write(GC_HOLD, 16'd64);
    wait_cycles(300);
    reg_write(GC_CTRL, 16'h0009);
    count_changes(0, 1500, changes);
    check(changes == 1 && pin_code[0] == 9, $sformatf("steady tone: %0d code changes, code %0d, expected one step to 9",
                                                      changes, pin_code[0]));
    count_changes(0, 2000, changes);
    check(changes == 0, $sformatf("steady tone: %0d further code changes after the first step", changes));

    $display("gain: steady tone 0.5 dB below the low threshold settles in one step");
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd12);
    set_tone(0, 0, 1.9, 1000.0 * $pow(10.0, 12.0 / 20.0));
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(1000.0 * $pow(10.0, 3.0 / 20.0)));
    reg_write(GC_LOW_THRESHOLD, dec_threshold_for(1000.0 * $pow(10.0, 0.5 / 20.0)));
    wait_cycles(300);
    reg_write(GC_CTRL, 16'h0009);
    count_changes(0, 1500, changes);
    check(changes == 1 && pin_code[0] == 11, $sformatf("steady tone: %0d code changes, code %0d, expected one step to 11",
                                                       changes, pin_code[0]));
    count_changes(0, 2000, changes);
    check(changes == 0, $sformatf("steady tone: %0d further code changes after the step down", changes));

    $display("gain: decimated steps stop at the upper limit");
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd8);
    reg_write(GC_CODE_LIMITS, 16'h0900);
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(300.0));
    wait_cycles(300);
    reg_write(GC_CTRL, 16'h0009);
    count_changes(0, 1500, changes);
    check(changes == 1 && pin_code[0] == 9, $sformatf("strong tone: %0d code changes, code %0d, expected one step to 9",
                                                      changes, pin_code[0]));
    reg_write(GC_CODE_LIMITS, 16'h1f00);
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd0);
    set_tone(0, 0, 1.9, 1000.0);
    wait_cycles(300);

    $display("gain: no step down on samples from before an attack");
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd0);
    set_tone(0, 0, 1.9, 200.0);
    reg_write(GC_BLOCK_THRESHOLD, 16'd1000);
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(1800.0));
    reg_write(GC_LOW_THRESHOLD, dec_threshold_for(400.0));
    reg_write(GC_HOLD, 16'd16);
    wait_cycles(300);
    reg_write(GC_CTRL, 16'h000d);
    wait_cycles(300);
    check(pin_code[0] == 0, $sformatf("code %0d with a weak tone at the minimum", pin_code[0]));
    set_tone(0, 1, -3.3, 1500.0);
    tone_start[0][1] = lane_sample_now[0] + 40;
    tone_stop[0][1] = lane_sample_now[0] + 160;
    wait_cycles(60);
    check(pin_code[0] == 6, $sformatf("first blocker gave code %0d, expected 6", pin_code[0]));

    // two steps down on the weak tone give the detector's interval
    start = core_cycle;
    wait (pin_code[0] == 4 || core_cycle > start + 4000);
    check(pin_code[0] == 4, $sformatf("weak tone did not step the code down from 6 to 4 (code %0d)", pin_code[0]));
    interval = pin_change_cycle[0][(pin_changes[0] - 1) % 256] - pin_change_cycle[0][(pin_changes[0] - 2) % 256];
    $display("gain: decimated steps down every %0d cycles", interval);

    // let the second blocker reach stage A 20 cycles before the next step down would fall
    mark = pin_change_cycle[0][(pin_changes[0] - 1) % 256] + interval - 20;
    set_tone(0, 1, 4.6, 1800.0);
    tone_start[0][1] = 2 * (mark - lane_delay[0]);
    tone_stop[0][1] = 64'h7fff_ffff_ffff_ffff;
    check(tone_start[0][1] > lane_sample_now[0], "second blocker scheduled too late");
    wait (pin_code[0] != 4 || core_cycle > mark + 200);
    attack_cycle = core_cycle;
    check(pin_code[0] == 10, $sformatf("second blocker gave code %0d, expected 10", pin_code[0]));
    lowest = pin_code[0];
    start = core_cycle;
    while (core_cycle < start + 800) begin
      @(negedge core_clk);
      if (pin_code[0] < lowest) lowest = pin_code[0];
    end
    check(lowest >= 10, $sformatf("code stepped down to %0d after the attack while the blocker stayed", lowest));
    stop_tone(0);
    stop_tone(1);

    $display("gain: alias-band tone");
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd20);
    set_tone(0, 0, 2.0, 1800.0 * 10.0);
    wait_cycles(2200);
    first = first_output_after(0, core_cycle - 4 * 450 - 40);
    reference = tone_level(0, first, 450, 2.0);
    set_tone(0, 0, 16.0, 1800.0 * 10.0);
    tone_start[0][0] = lane_sample_now[0] + 20;
    wait_cycles(2200);
    first = first_output_after(0, core_cycle - 4 * 450 - 40);
    alias_level = tone_level(0, first, 450, 16.0 - 22.5);
    rejection = 20.0 * $log10(reference / (alias_level > 1.0e-6 ? alias_level : 1.0e-6));
    $display("gain: 2 MHz tone at %0.1f LSB, 16 MHz tone folds to %0.3f LSB, rejection %0.1f dB", reference,
             alias_level, rejection);
    check(rejection >= 60.0, $sformatf("alias-band tone rejected by %0.1f dB, at least 60 dB required", rejection));

    // the decimated detector must not see the alias-band tone
    set_tone(1, 0, 16.0, 1800.0);
    reg_write(GC_HIGH_THRESHOLD, dec_threshold_for(300.0));
    reg_write(GC_LOW_THRESHOLD, 16'd0);
    wait_cycles(200);
    reg_write(GC_CTRL, 16'h000a);
    count_changes(1, 1500, changes);
    check(changes == 0, $sformatf("alias-band tone stepped antenna 1 %0d times", changes));
    set_tone(1, 0, 2.0, 1800.0);
    changes = pin_changes[1];
    start = core_cycle;
    wait (pin_changes[1] > changes || core_cycle > start + 1500);
    check(pin_changes[1] > changes && pin_code[1] == 1,
          $sformatf("in-band tone above the high threshold stepped antenna 1 to code %0d", pin_code[1]));

    threshold_write_sweep();
    detector_gain_lookup();
  endtask

  // Limits, saturation and rounding

  // One tap set, QQ taps first, used for both antennas
  int plan [2 * MAX_TAPS];

  int unsigned plan_seed = 32'h2545_f491;

  function automatic int unsigned plan_random();
    plan_seed ^= plan_seed << 13;
    plan_seed ^= plan_seed >> 17;
    plan_seed ^= plan_seed << 5;
    return plan_seed;
  endfunction

  task automatic plan_identity();
    for (int t = 0; t < 2 * MAX_TAPS; t++) plan[t] = 0;
    plan[iq_centre] = TAP_ONE;
  endtask

  function automatic logic [31:0] plan_word(input int word);
    return {16'(plan[2 * word + 1]), 16'(plan[2 * word])};
  endfunction

  task automatic write_plan(input int antenna, input int state);
    for (int word = 0; word < TAPS; word++) tap_write(antenna, state, word, plan_word(word));
  endtask

  task automatic expect_plan(input int antenna, input int state, input string what);
    logic [31:0] word;
    for (int w = 0; w < TAPS; w++) begin
      tap_read(antenna, state, w, word);
      check(word === plan_word(w), $sformatf("%s: antenna %0d tap word %0d reads %h, expected %h", what, antenna, w, word,
                                             plan_word(w)));
    end
  endtask

  // Corrector sum for constant inputs
  function automatic longint plan_acc(input longint i, input longint q);
    longint acc;
    acc = 0;
    for (int t = 0; t < TAPS; t++) acc += longint'(plan[t]) * q + longint'(plan[TAPS + t]) * i;
    return acc;
  endfunction

  function automatic int corrected_q(input longint acc);
    longint y;
    y = saturate((acc + 8192) >>> 14, 18);
    return int'(saturate((y + 2) >>> 2, 16));
  endfunction

  function automatic int corrected_i(input longint i);
    return int'(saturate((i + 2) >>> 2, 16));
  endfunction

  // Every output of one antenna in a window must equal a value
  task automatic expect_constant(input int antenna, input longint from_cycle, input longint to_cycle,
                                 input int expected_i, input int expected_q, input string what);
    int count;
    int wrong;
    int first_wrong;
    count = 0;
    wrong = 0;
    first_wrong = -1;
    for (int m = first_output_after(antenna, from_cycle); m < out_count[antenna]; m++) begin
      if (out_cycle[antenna][m] > to_cycle) break;
      count++;
      if (int'(out_i[antenna][m]) != expected_i || int'(out_q[antenna][m]) != expected_q) begin
        wrong++;
        if (first_wrong < 0) first_wrong = m;
      end
    end
    if (first_wrong >= 0)
      $display("%s: antenna %0d gives (%0d, %0d) in cycle %0d, expected (%0d, %0d)", what, antenna,
               out_i[antenna][first_wrong], out_q[antenna][first_wrong], out_cycle[antenna][first_wrong], expected_i,
               expected_q);
    check(count >= 6, $sformatf("%s: only %0d outputs of antenna %0d", what, count, antenna));
    check(wrong == 0, $sformatf("%s: %0d of %0d outputs of antenna %0d differ from (%0d, %0d)", what, wrong, count,
                                antenna, expected_i, expected_q));
  endtask

  // Offer a word at this falling edge, which must be taken at the next rising edge
  task automatic cfg_word_now(input logic [15:0] word);
    cfg_data = word;
    cfg_valid = 1;
    #0.001;
    check(cfg_ready === 1'b1, $sformatf("cfg_ready low with word %h offered", word));
    @(negedge core_clk);
  endtask

  task automatic set_constant(input int antenna, input int raw_i, input int raw_q);
    clear_scene(antenna);
    offset_i[antenna] = real'(raw_i);
    offset_q[antenna] = real'(raw_q);
    lane_source[antenna] = SOURCE_SCENE;
  endtask

  // Lowest raw value that gives an LMS operand
  function automatic int raw_for_operand_i(input int target, input longint gain);
    for (int raw = -2048; raw < 2048; raw++)
      if (saturate((hb3_constant(raw, gain) + 128) >>> 8, 10) == target) return raw;
    return 9999;
  endfunction

  function automatic int raw_for_operand_q(input int target, input longint gain);
    longint acc;
    for (int raw = -2048; raw < 2048; raw++) begin
      acc = longint'(plan[iq_centre]) * hb3_constant(raw, gain);
      if (saturate((acc + (longint'(1) <<< 21)) >>> 22, 10) == target) return raw;
    end
    return 9999;
  endfunction

  task automatic test_limits();
    longint mark;
    longint gain;
    longint hb_i [2];
    longint hb_q [2];
    longint acc;
    longint term_re;
    longint term_im;
    longint delta_re;
    longint delta_im;
    longint on_cycle;
    int     raw_i;
    int     raw_q;
    int     changes;
    int     operand_a;
    int     operand_b;
    int     lags;
    int     lag;
    int     target;
    int     cases_a [3];
    int     cases_b [3];
    int     offsets [8];
    int     found;

    $display("limits: DC loop held at zero, constant inputs on both lanes");
    reg_write(DC_CTRL, 16'h000c);
    set_constant(0, 1000, -700);
    set_constant(1, 1000, -700);
    bring_up_lanes();

    // A ninth pending step replaces the eighth, whose state must never reach the samples.
    $display("limits: nine manual codes within the step latency, gain of state 8 at half");
    for (int s = 0; s < 10; s++) reg_write(COMP_GAIN + 12'(s), s == 8 ? 16'd1024 : 16'd2048);
    reg_write(GC_STEP_LATENCY0, 16'd400);
    wait_cycles(300);
    mark = core_cycle;
    changes = pin_changes[0];
    for (int code = 1; code <= 9; code++) reg_write(GC_MANUAL_CODE0, 16'(code));
    wait_cycles(400);
    check(pin_changes[0] == changes + 9, $sformatf("%0d pin changes for nine manual codes", pin_changes[0] - changes));
    expect_constant(0, mark, core_cycle, constant_output(1000, 2048), constant_output(-700, 2048),
                    "queue full, state 8 replaced by 9");
    reg_expect(ATTEN_CODE0, 16'd9, "after nine manual codes");
    reg_write(COMP_GAIN + 12'd9, 16'd4096);
    wait_cycles(300);
    expect_constant(0, core_cycle - 60, core_cycle, constant_output(1000, 4096), constant_output(-700, 4096),
                    "state 9 at the samples");
    reg_write(GC_STEP_LATENCY0, 16'(2 + 2 * lane_delay[0]));
    reg_write(GC_MANUAL_CODE0, 16'd0);

    $display("limits: full-scale constants at a gain of 65535");
    set_codes(20);
    reg_write(COMP_GAIN + 12'd20, 16'hffff);
    set_constant(0, 2047, -2048);
    set_constant(1, -2048, 2047);
    gain = 65535;
    hb_i[0] = hb3_constant(2047, gain);
    hb_q[0] = hb3_constant(-2048, gain);
    hb_i[1] = hb_q[0];
    hb_q[1] = hb_i[0];
    for (int pass = 0; pass < 3; pass++) begin
      plan_identity();
      if (pass == 1) plan[iq_centre] = 32767;
      if (pass == 2) plan[iq_centre] = -32768;
      write_plan(0, 20);
      write_plan(1, 20);
      wait_cycles(200);
      for (int a = 0; a < 2; a++)
        expect_constant(a, core_cycle - 60, core_cycle, corrected_i(hb_i[a]), corrected_q(plan_acc(hb_i[a], hb_q[a])),
                        $sformatf("full scale, QQ centre tap %0d", plan[iq_centre]));
    end

    // Each sum lies a few LSB below a rounding step of Q, or on it, with every tap in use.
    $display("limits: corrector sums at a rounding step of Q");
    reg_write(COMP_GAIN + 12'd20, 16'd2048);
    gain = 2048;
    raw_i = 1001;
    while (hb3_constant(raw_i, gain) % 2 == 0) raw_i++;
    raw_q = -613;
    set_constant(0, raw_i, raw_q);
    set_constant(1, raw_i, raw_q);
    hb_i[0] = hb3_constant(raw_i, gain);
    hb_q[0] = hb3_constant(raw_q, gain);
    offsets = '{0, 1, 3, 8, 13, 21, 29, 32};
    wait_cycles(300);
    for (int n = 0; n < 8; n++) begin
      plan_identity();
      target = TAPS + n % TAPS;
      for (int t = 0; t < 2 * TAPS; t++) plan[t] += int'(plan_random() % 12001) - 6000;
      found = 0;
      for (int tap = -32768; tap < 32768 && !found; tap++) begin
        plan[target] = tap;
        acc = plan_acc(hb_i[0], hb_q[0]) + 40960;
        if (((acc % 65536) + 65536) % 65536 == (65536 - offsets[n]) % 65536) found = 1;
      end
      check(found == 1, $sformatf("no QI tap puts the sum %0d below a rounding step", offsets[n]));
      write_plan(0, 20);
      write_plan(1, 20);
      wait_cycles(60);
      for (int a = 0; a < 2; a++)
        expect_constant(a, core_cycle - 30, core_cycle, corrected_i(hb_i[0]), corrected_q(plan_acc(hb_i[0], hb_q[0])),
                        $sformatf("sum %0d below a rounding step, QI tap %0d at %0d", offsets[n], target - TAPS,
                                  plan[target]));
    end

    // One update at step shift 0 with each delta near or past its limit
    $display("limits: single LMS updates at step shift 0");
    reg_write(COMP_GAIN + 12'd20, 16'd44913);
    gain = 44913;
    reg_write(LMS_CTRL, 16'h0000);
    cases_a = '{257, 300, 100};
    cases_b = '{-24, 100, -300};
    lags = (TAPS - 1) / 2 + 1;
    for (int n = 0; n < 3; n++) begin
      plan_identity();
      plan[iq_centre] = -32768;
      raw_i = raw_for_operand_i(cases_a[n], gain);
      raw_q = raw_for_operand_q(cases_b[n], gain);
      check(raw_i < 2048 && raw_q < 2048, $sformatf("no raw input gives operands %0d and %0d", cases_a[n], cases_b[n]));
      hb_i[0] = hb3_constant(raw_i, gain);
      hb_q[0] = hb3_constant(raw_q, gain);
      set_constant(0, raw_i, raw_q);
      set_constant(1, raw_i, raw_q);
      write_plan(0, 20);
      write_plan(1, 20);
      wait_cycles(200);

      // operands and deltas as the LMS rule gives them for constant inputs
      operand_a = int'(saturate((hb_i[0] + 128) >>> 8, 10));
      operand_b = int'(saturate((plan_acc(hb_i[0], hb_q[0]) + (longint'(1) <<< 21)) >>> 22, 10));
      term_re = longint'(operand_a) * operand_a - longint'(operand_b) * operand_b;
      term_im = 2 * longint'(operand_a) * operand_b;
      delta_re = saturate(term_re, 17);
      delta_im = saturate(term_im, 17);
      $display("limits: raw (%0d, %0d), operands a %0d b %0d, deltas %0d and %0d", raw_i, raw_q, operand_a, operand_b,
               delta_re, delta_im);

      // train for exactly four cycles, which hold one update
      cfg_word_now({OP_WRITE, LMS_CTRL});
      cfg_word_now(16'h0003);
      on_cycle = core_cycle;
      cfg_valid = 0;
      wait_cycles(2);
      cfg_word_now({OP_WRITE, LMS_CTRL});
      cfg_word_now(16'h0000);
      cfg_valid = 0;
      check(core_cycle - on_cycle == 4, $sformatf("training window of %0d cycles", core_cycle - on_cycle));

      for (int j = 0; j < TAPS; j++) begin
        lag = j > iq_centre ? j - iq_centre : iq_centre - j;
        if (lag < lags) begin
          plan[j] = int'(saturate(longint'(plan[j]) + delta_re, 16));
          plan[TAPS + j] = int'(saturate(longint'(plan[TAPS + j]) - delta_im, 16));
        end
      end
      for (int a = 0; a < 2; a++)
        expect_plan(a, 20, $sformatf("one update with deltas %0d and %0d", delta_re, delta_im));
    end

    $display("limits: attacks that cannot raise the code");
    set_codes(0);
    for (int a = 0; a < 2; a++) begin
      clear_scene(a);
      set_tone(a, 0, 2.0, 200.0);
      lane_source[a] = SOURCE_SCENE;
    end
    reg_write(GC_BLOCK_THRESHOLD, 16'd600);
    for (int n = 0; n < 4; n++) begin
      reg_write(GC_CTRL, 16'h0000);
      case (n)
        0: begin reg_write(GC_CODE_LIMITS, 16'h0a00); reg_write(GC_MANUAL_CODE0, 16'd10); end
        1: reg_write(GC_MANUAL_CODE0, 16'd14);
        2: begin reg_write(GC_CODE_LIMITS, 16'h1f00); reg_write(GC_ATTACK_STEP, 16'd0); end
        3: begin reg_write(GC_CODE_LIMITS, 16'h1100); reg_write(GC_ATTACK_STEP, 16'd6); end
      endcase
      wait_cycles(20);
      reg_write(GC_CTRL, 16'h0005);
      changes = pin_changes[0];
      start_blocker(1, 4.0, 6000.0, 600);
      if (n < 3) begin
        wait (hit_sample[0] >= 0);
        wait_cycles(60);
        check(pin_changes[0] == changes && pin_code[0] == (n == 0 ? 10 : 14),
              $sformatf("attack case %0d: %0d code changes, code %0d", n, pin_changes[0] - changes, pin_code[0]));
      end else begin
        attack_latency(17, "attack to the upper limit", mark);
      end
      reg_expect(ATTEN_CODE0, n == 0 ? 16'd10 : n == 3 ? 16'd17 : 16'd14, $sformatf("after attack case %0d", n));
      stop_tone(1);
      hit_threshold[0] = 0;
      wait_cycles(60);
    end
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_CODE_LIMITS, 16'h1f00);
  endtask

  // Step latency of each antenna

  // Largest distance of the output magnitude from a level over a window
  function automatic real level_error(input int antenna, input longint from_cycle, input longint to_cycle,
                                      input real level, output int count);
    real worst;
    real difference;
    worst = 0.0;
    count = 0;
    for (int m = first_output_after(antenna, from_cycle); m < out_count[antenna]; m++) begin
      if (out_cycle[antenna][m] > to_cycle) break;
      difference = $sqrt(real'(out_i[antenna][m]) ** 2 + real'(out_q[antenna][m]) ** 2) - level;
      if (difference < 0.0) difference = -difference;
      if (difference > worst) worst = difference;
      count++;
    end
    return worst;
  endfunction

  function automatic real mean_magnitude(input int antenna, input longint from_cycle, input longint to_cycle);
    real sum;
    int  count;
    sum = 0.0;
    count = 0;
    for (int m = first_output_after(antenna, from_cycle); m < out_count[antenna]; m++) begin
      if (out_cycle[antenna][m] > to_cycle) break;
      sum += $sqrt(real'(out_i[antenna][m]) ** 2 + real'(out_q[antenna][m]) ** 2);
      count++;
    end
    return count > 0 ? sum / real'(count) : 0.0;
  endfunction

  // Bring both lanes up at their own phases, step both antennas and hold each output to its level
  task automatic latency_pair(input longint phase0, input longint phase1, input bit attacks);
    string  what;
    longint from_cycle;
    real    level [2];
    real    worst;
    int     count;
    int     changes [2];
    int     expected_changes;

    what = $sformatf("lane 0 at %0d ps, lane 1 at %0d ps", phase0, phase1);
    reg_write(GC_CTRL, 16'h0000);
    reg_write(GC_MANUAL_CODE0, 16'd0);
    reg_write(GC_MANUAL_CODE1, 16'd0);
    lane_phase_ps[0] = phase0;
    lane_phase_ps[1] = phase1;
    same_tone_on_both(2.3, 1400.0);
    bring_up_lanes();

    // the two lanes must need different step latencies
    for (int a = 0; a < 2; a++)
      $display("latency: %s, lane %0d start edge %0d, N = %0d, step latency %0d", what, a, lane_edge[a], lane_delay[a],
               step_latency[a]);
    check(lane_delay[0] != lane_delay[1], $sformatf("%s: both lanes have N = %0d", what, lane_delay[0]));
    for (int a = 0; a < 2; a++)
      check(step_latency[a] == 2 + 2 * lane_delay[a], $sformatf("%s: step latency %0d written for lane %0d, N = %0d", what,
                                                                step_latency[a], a, lane_delay[a]));

    // measure each antenna's level before any step
    converter_strict = 1;
    wait_cycles(400);
    from_cycle = core_cycle;
    wait_cycles(200);
    for (int a = 0; a < 2; a++) begin
      level[a] = mean_magnitude(a, from_cycle, core_cycle);
      changes[a] = pin_changes[a];
      check(level[a] > 200.0, $sformatf("%s: antenna %0d level %.1f before the steps", what, a, level[a]));
    end

    // manual steps on both antennas
    for (int n = 0; n < 6; n++) begin
      reg_write(GC_MANUAL_CODE0, n % 2 ? 16'd0 : 16'd6);
      reg_write(GC_MANUAL_CODE1, n % 2 ? 16'd0 : 16'd6);
      wait_cycles(200);
    end
    expected_changes = 6;

    // Let the tone's own peaks attack both antennas. At code 6 the peaks fall below the threshold.
    if (attacks) begin
      reg_write(GC_BLOCK_THRESHOLD, 16'd1300);
      reg_write(GC_ATTACK_STEP, 16'd6);
      for (int n = 0; n < 2; n++) begin
        reg_write(GC_CTRL, 16'h0007);
        wait_cycles(200);
        check(pin_code[0] == 6 && pin_code[1] == 6, $sformatf("%s: codes %0d and %0d after an attack", what, pin_code[0],
                                                              pin_code[1]));
        reg_write(GC_CTRL, 16'h0000);
        wait_cycles(200);
      end
      reg_write(GC_BLOCK_THRESHOLD, 16'h07ff);
      expected_changes += 4;
    end

    // hold each antenna to its level
    for (int a = 0; a < 2; a++) begin
      check(pin_changes[a] - changes[a] == expected_changes, $sformatf("%s: antenna %0d changed its code %0d times, expected %0d",
                                                                     what, a, pin_changes[a] - changes[a], expected_changes));
      worst = level_error(a, from_cycle, core_cycle, level[a], count);
      $display("latency: %s, antenna %0d level %.1f, largest difference %.2f over %0d samples", what, a, level[a], worst,
               count);
      check(count > 300, $sformatf("%s: antenna %0d gave %0d samples", what, a, count));
      check(worst <= 2.0, $sformatf("%s: antenna %0d output magnitude %.2f from its level %.1f (limit 2)", what, a, worst,
                                    level[a]));
    end
    converter_strict = 0;
  endtask

  task automatic test_latency();
    longint late;

    $display("latency: two lane phases that give N = 6 and N = 7, D %0d ps", rxdfe_sim_pkg::delay_ps);

    // Hold the offset estimates at zero. The loop follows the tone by a few LSB, and compensation
    // doubles what is left at code 6.
    reg_write(DC_CTRL, 16'h000c);
    write_identity_taps(0, 0, 0);
    write_identity_taps(1, 0, 0);
    write_identity_taps(0, 6, 6);
    write_identity_taps(1, 6, 6);

    // Without the delay line model near_rise follows the half cycle, so the second lane goes past T/2.
    late = rxdfe_sim_pkg::delay_model ? 4700 : 7500;
    latency_pair(2500, late, 1);
    latency_pair(late, 2500, 0);
  endtask

  // Power-up

  // Release a lane reset and stop the lane clock after its first rising edge, which sets the
  // running flag, so that the lane runs with its write pointer still at its reset value.
  task automatic release_with_pause(input int lane, input int wait_before, input int pause);
    wait_cycles(wait_before);
    lane_rst_n[lane] = 1;
    if (lane == 0) @(posedge lane_clk[0]);
    else @(posedge lane_clk[1]);
    lane_running[lane] = 0;
    wait_cycles(pause);
    lane_running[lane] = 1;
  endtask

  task automatic test_powerup();
    logic [15:0] value;
    longint      latency [2];
    longint      expected [2];
    longint      first [2];

    $display("powerup: lanes in reset from power-up, zeros from both converters, attacks of one code at a threshold of 1");
    reg_write(GC_BLOCK_THRESHOLD, 16'd1);
    reg_write(GC_ATTACK_STEP, 16'd1);
    reg_write(GC_CTRL, 16'h0007);
    lane_source[0] = SOURCE_SCENE;
    lane_source[1] = SOURCE_SCENE;

    // release the lanes 3 and 37 cycles later
    fork
      release_with_pause(0, 3, 30);
      release_with_pause(1, 37, 30);
    join
    wait_cycles(40);

    // no word that the lanes did not write may reach stage A
    for (int a = 0; a < 2; a++)
      check(pin_changes[a] == 0, $sformatf("powerup: antenna %0d attacked %0d times, first to code %0d in cycle %0d", a,
                                           pin_changes[a], pin_change_code[a][0], pin_change_cycle[a][0]));
    reg_expect(ATTEN_CODE0, 16'h0000, "ATTEN_CODE0 after power-up");
    reg_expect(ATTEN_CODE1, 16'h0000, "ATTEN_CODE1 after power-up");
    for (int r = 0; r < 4; r++) reg_expect(DC_I0 + 12'(r), 16'h0000, "DC estimate after power-up");
    reg_expect(STATUS, 16'h0003, "STATUS after power-up, both lanes up and no lane down seen");

    // the first start must give the stated latency
    for (int a = 0; a < 2; a++) begin
      expected[a] = lane_delay[a];
      first[a] = -1;
    end
    check_latency("powerup", expected, first);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "attack": test_attack();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "taps": test_taps();
      "banks": test_banks();
      "lms": test_lms();
      "lanes": test_lanes();
      "gain": test_gain();
      "config": test_config();
      "limits": test_limits();
      "latency": test_latency();
      "powerup": test_powerup();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas, which follow each other after a core reset.
  // Only the first can be powerup.
  initial begin : main
    string tests [$];
    int    mark;
    void'($value$plusargs("test=%s", test_name));
    $display("rxdfe_tb: test %s", test_name);
    mark = 0;
    for (int c = 0; c <= test_name.len(); c++)
      if (c == test_name.len() || test_name[c] == ",") begin
        tests.push_back(test_name.substr(mark, c - 1));
        mark = c + 1;
      end
    start_bench(tests[0]);
    foreach (tests[t]) begin
      if (t > 0) begin
        check(tests[t] != "powerup", "powerup must be the first test of a run");
        $display("rxdfe_tb: core reset before test %s", tests[t]);
        restart_bench();
      end
      run_test(tests[t]);
    end
    finish_run();
  end

endmodule
