// IQ tap sets and tap memory
module rxdfe_tap_store #(parameter int TAPS = 6) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic early_valid,
  input  logic [4:0] early_tag,
  input  logic in_valid,
  input  logic [4:0] next_tag,
  input  logic update,
  input  logic [32*TAPS-1:0] updated_taps,
  output logic [32*TAPS-1:0] taps,
  output logic [4:0] working_state,
  output logic own,
  output logic swap,
  input  logic request,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic grant,
  output logic read_valid,
  output logic [31:0] read_data
);

  import rxdfe_pkg::*;

  localparam int CENTRE = TAPS / 2;
  localparam int WORD_BITS = (TAPS > 1) ? $clog2(TAPS) : 1;

  logic [31:0] working_word [TAPS];
  logic [TAPS-1:0][31:0] standby_word;
  logic [4:0] standby_state;
  logic standby_valid;

  logic init_active;
  logic [7:0] init_address;
  logic [31:0] init_word;

  logic [4:0] early_last;
  logic change_pending;
  logic [4:0] change_tag;
  logic change_process;

  logic writeback_active;
  logic [2:0] writeback_word;
  logic [4:0] writeback_state;

  logic prefetch_pending;
  logic [2:0] prefetch_word;
  logic prefetch_issue;
  logic prefetch_last;

  logic [1:0] return_valid;
  logic [1:0] return_prefetch;
  logic [1:0] return_last;
  logic [1:0] return_flop;
  logic [1:0][2:0] return_word;
  logic [1:0][31:0] flop_data;

  logic [1:0] phase;
  logic boundary;

  logic [4:0] config_state;
  logic [2:0] config_word;
  logic config_in_set;
  logic config_working;
  logic config_standby;
  logic config_port_free;
  logic config_write_working;
  logic config_write_standby;
  logic config_macro;

  logic macro_request;
  logic macro_write;
  logic [7:0] macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;

  for (genvar w = 0; w < TAPS; w++) begin : g_taps
    assign taps[32*w +: 32] = working_word[w];
  end

  // sample period boundary, the cycle that captures a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= in_valid ? 2'd1 : phase + 2'd1;
    end
  end

  assign boundary = (phase == 2'd0);

  // swap when the centre sample carries the prefetched state
  assign swap = in_valid && standby_valid && (next_tag != working_state) && (next_tag == standby_state);
  assign own = (next_tag == working_state) || swap;

  // early tag changes, handled one cycle later and never in a swap cycle
  assign change_process = change_pending && !swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_last <= 5'd0;
      change_pending <= 1'b0;
      change_tag <= 5'd0;
    end else begin
      if (early_valid && (early_tag != early_last)) begin
        early_last <= early_tag;
        change_pending <= 1'b1;
        change_tag <= early_tag;
      end else if (change_process) begin
        change_pending <= 1'b0;
      end
    end
  end

  // initialise every word to the default set after reset
  always_comb begin
    init_word = '0;
    for (int half = 0; half < 2; half++) begin
      if (2 * int'(init_address[2:0]) + half == CENTRE) begin
        init_word[16*half +: 16] = 16'sd16384;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // write-back of the outgoing set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_word <= 3'd0;
      writeback_state <= 5'd0;
    end else if (swap) begin
      writeback_active <= 1'b1;
      writeback_word <= 3'd0;
      writeback_state <= working_state;
    end else if (writeback_active && !init_active) begin
      writeback_word <= writeback_word + 3'd1;
      if (writeback_word == 3'(TAPS - 1)) begin
        writeback_active <= 1'b0;
      end
    end
  end

  // prefetch of the standby set
  assign prefetch_issue = prefetch_pending && !init_active && !writeback_active;
  assign prefetch_last = (prefetch_word == 3'(TAPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      prefetch_word <= 3'd0;
      standby_state <= 5'd0;
      standby_valid <= 1'b0;
    end else begin
      if (change_process) begin
        standby_valid <= 1'b0;
        prefetch_word <= 3'd0;
        if (change_tag == working_state) begin
          prefetch_pending <= 1'b0;
        end else begin
          prefetch_pending <= 1'b1;
          standby_state <= change_tag;
        end
      end else begin
        if (swap) begin
          standby_valid <= 1'b0;
        end else if (return_valid[1] && return_prefetch[1] && return_last[1]) begin
          standby_valid <= 1'b1;
        end
        if (prefetch_issue) begin
          prefetch_word <= prefetch_word + 3'd1;
          if (prefetch_last) begin
            prefetch_pending <= 1'b0;
          end
        end
      end
    end
  end

  // configuration access
  assign config_state = address[7:3];
  assign config_word = address[2:0];
  assign config_in_set = ({1'b0, config_word} < 4'(TAPS));
  assign config_working = config_in_set && (config_state == working_state);
  assign config_standby = config_in_set && standby_valid && (config_state == standby_state);
  assign config_port_free = !init_active && !writeback_active && !prefetch_pending && !(|(return_valid & return_prefetch));

  always_comb begin
    grant = request && config_port_free;
    if (write && config_working && (!boundary || swap)) begin
      grant = 1'b0;
    end
    if (write && config_standby && swap) begin
      grant = 1'b0;
    end
  end

  assign config_write_working = grant && write && config_working;
  assign config_write_standby = grant && write && config_standby;
  assign config_macro = grant && (write || !(config_working || config_standby));

  // port 0 order: initialisation, write-back, prefetch, configuration
  always_comb begin
    macro_request = 1'b0;
    macro_write = 1'b0;
    macro_address = address;
    macro_write_data = write_data;
    if (init_active) begin
      macro_request = 1'b1;
      macro_write = 1'b1;
      macro_address = init_address;
      macro_write_data = init_word;
    end else if (writeback_active) begin
      macro_request = 1'b1;
      macro_write = 1'b1;
      macro_address = {writeback_state, writeback_word};
      macro_write_data = standby_word[writeback_word[WORD_BITS-1:0]];
    end else if (prefetch_pending) begin
      macro_request = 1'b1;
      macro_address = {standby_state, prefetch_word};
    end else if (config_macro) begin
      macro_request = 1'b1;
      macro_write = write;
    end
  end

  rxdfe_sram_taps u_memory (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (macro_request),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_write_data),
    .read_data (macro_read_data)
  );

  // read returns, two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_prefetch <= 2'b00;
      return_last <= 2'b00;
      return_flop <= 2'b00;
    end else begin
      return_valid[0] <= prefetch_issue || (grant && !write);
      return_prefetch[0] <= prefetch_issue;
      return_last[0] <= prefetch_issue && prefetch_last && !change_process;
      return_flop[0] <= grant && !write && (config_working || config_standby);
      return_valid[1] <= return_valid[0];
      return_prefetch[1] <= return_prefetch[0];
      return_last[1] <= return_last[0] && !change_process;
      return_flop[1] <= return_flop[0];
    end
  end

  always_ff @(posedge clk) begin
    return_word[0] <= prefetch_word;
    return_word[1] <= return_word[0];
    flop_data[0] <= config_working ? working_word[config_word[WORD_BITS-1:0]] : standby_word[config_word[WORD_BITS-1:0]];
    flop_data[1] <= flop_data[0];
  end

  assign read_valid = return_valid[1] && !return_prefetch[1];
  assign read_data = return_flop[1] ? flop_data[1] : macro_read_data;

  // tap words, one gate per set and word
  for (genvar w = 0; w < TAPS; w++) begin : g_word
    logic working_load;
    logic standby_load;
    logic prefetch_load;
    logic working_clk;
    logic standby_clk;
    logic [31:0] default_word;

    assign default_word = {(2 * w + 1 == CENTRE) ? 16'sd16384 : 16'sd0, (2 * w == CENTRE) ? 16'sd16384 : 16'sd0};

    assign working_load = swap || update || (config_write_working && (config_word == 3'(w)));
    assign prefetch_load = return_valid[1] && return_prefetch[1] && (return_word[1] == 3'(w));
    assign standby_load = swap || prefetch_load || (config_write_standby && (config_word == 3'(w)));

    rxdfe_clock_gate u_working_gate (.clk(clk), .enable(working_load), .test_enable(scan_en), .gated_clk(working_clk));
    rxdfe_clock_gate u_standby_gate (.clk(clk), .enable(standby_load), .test_enable(scan_en), .gated_clk(standby_clk));

    always_ff @(posedge working_clk or negedge rst_n) begin
      if (!rst_n) begin
        working_word[w] <= default_word;
      end else if (swap) begin
        working_word[w] <= standby_word[w];
      end else if (config_write_working && (config_word == 3'(w))) begin
        working_word[w] <= write_data;
      end else begin
        working_word[w] <= updated_taps[32*w +: 32];
      end
    end

    always_ff @(posedge standby_clk) begin
      if (swap) begin
        standby_word[w] <= working_word[w];
      end else if (prefetch_load) begin
        standby_word[w] <= macro_read_data;
      end else begin
        standby_word[w] <= write_data;
      end
    end
  end

  // working state follows the swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working_state <= 5'd0;
    end else if (swap) begin
      working_state <= standby_state;
    end
  end

endmodule
