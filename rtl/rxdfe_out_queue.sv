// Output queue
module rxdfe_out_queue (
  input  logic clk, input logic rst_n,
  input  logic scan_en,
  input  logic sample_valid0, input logic signed [15:0] sample_i0, sample_q0,
  input  logic sample_valid1, input logic signed [15:0] sample_i1, sample_q1,
  input  logic resp_valid, input logic [31:0] resp_data,
  output logic resp_free,
  output logic [31:0] out_data, output logic [1:0] out_tag, output logic out_valid, input logic out_ready,
  output logic [1:0] drop_count_increment
);

  localparam int DEPTH = 16;
  localparam int SAMPLE_ENTRIES = 12;
  localparam int RESPONSE_ENTRIES = 4;

  localparam logic [1:0] TAG_ANTENNA0 = 2'd0;
  localparam logic [1:0] TAG_ANTENNA1 = 2'd1;
  localparam logic [1:0] TAG_RESPONSE = 2'd2;

  logic [31:0] entry_data [DEPTH];
  logic [DEPTH-1:0][1:0] entry_tag;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  next_pointer;
  logic [3:0]  sample_count;
  logic [2:0]  response_count;
  logic [4:0]  count;
  logic        accept0;
  logic        accept1;
  logic        accept_response;
  logic [1:0]  slot1;
  logic [1:0]  slot_response;
  logic [1:0]  push_count;
  logic        pop;
  logic        pop_sample;
  logic        pop_response;
  logic [31:0] first_data;
  logic [1:0]  first_tag;
  logic        head_load;
  logic [31:0] head_data;
  logic [1:0]  head_tag;
  logic        head_clk;

  // admit arrivals against their own share
  assign resp_free = (response_count < 3'(RESPONSE_ENTRIES));
  assign accept0 = sample_valid0 && (sample_count < 4'(SAMPLE_ENTRIES));
  assign accept1 = sample_valid1 && ((sample_count + 4'(accept0)) < 4'(SAMPLE_ENTRIES));
  assign accept_response = resp_valid && resp_free;
  assign drop_count_increment = 2'(sample_valid0 && !accept0) + 2'(sample_valid1 && !accept1);

  // place arrivals in order: antenna 0, antenna 1, response
  assign slot1 = 2'(accept0);
  assign slot_response = 2'(accept0) + 2'(accept1);
  assign push_count = slot_response + 2'(accept_response);

  // write entries
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic [3:0]  offset;
    logic        load0;
    logic        load1;
    logic        load_response;
    logic        load;
    logic [31:0] data;
    logic [31:0] stored;
    logic        gated_clk;

    assign offset = 4'(e) - write_pointer;
    assign load0 = accept0 && (offset == 4'd0);
    assign load1 = accept1 && (offset == 4'(slot1));
    assign load_response = accept_response && (offset == 4'(slot_response));
    assign load = load0 || load1 || load_response;

    always_comb begin
      if (load0) begin
        data = {sample_i0, sample_q0};
      end else if (load1) begin
        data = {sample_i1, sample_q1};
      end else begin
        data = resp_data;
      end
    end

    rxdfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= data;
    end

    assign entry_data[e] = stored;

    always_ff @(posedge clk) begin
      if (load0) begin
        entry_tag[e] <= TAG_ANTENNA0;
      end else if (load1) begin
        entry_tag[e] <= TAG_ANTENNA1;
      end else if (load_response) begin
        entry_tag[e] <= TAG_RESPONSE;
      end
    end
  end

  // count entries of each kind
  assign pop = out_valid && out_ready;
  assign pop_response = pop && (out_tag == TAG_RESPONSE);
  assign pop_sample = pop && (out_tag != TAG_RESPONSE);
  assign count = 5'(sample_count) + 5'(response_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      sample_count <= '0;
      response_count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push_count);
      read_pointer <= read_pointer + 4'(pop);
      sample_count <= sample_count + 4'(accept0) + 4'(accept1) - 4'(pop_sample);
      response_count <= response_count + 3'(accept_response) - 3'(pop_response);
    end
  end

  // select the first arrival of this cycle
  always_comb begin
    if (accept0) begin
      first_data = {sample_i0, sample_q0};
      first_tag = TAG_ANTENNA0;
    end else if (accept1) begin
      first_data = {sample_i1, sample_q1};
      first_tag = TAG_ANTENNA1;
    end else begin
      first_data = resp_data;
      first_tag = TAG_RESPONSE;
    end
  end

  // The head entry is copied into the output flops, so that the port is driven straight from a register.
  // The copy reloads on every pop, from the next stored entry or, when none is left, from this cycle's first arrival.
  assign next_pointer = read_pointer + 4'd1;
  assign head_load = pop || (!out_valid && (push_count != 2'd0));

  always_comb begin
    if (pop && (count > 5'd1)) begin
      head_data = entry_data[next_pointer];
      head_tag = entry_tag[next_pointer];
    end else begin
      head_data = first_data;
      head_tag = first_tag;
    end
  end

  rxdfe_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= TAG_ANTENNA0;
    end else if (head_load) begin
      out_valid <= (count > 5'(pop)) || (push_count != 2'd0);
      out_tag <= head_tag;
    end
  end

endmodule
