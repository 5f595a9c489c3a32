// Two-flop synchroniser

module rxdfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] meta;

`ifdef RXDFE_SYNC_MODEL
  // Simulation samples exactly at the edge, where a real first stage may resolve either
  // way. The model therefore takes the old or the new value at random for every bit that
  // changes within the window before or after the sampling edge. A bit counts as changed
  // only once it has had an event of its own, so a bit that holds its power-up value is
  // taken as it is.
  logic [WIDTH-1:0] in_before;
  logic [WIDTH-1:0] moved;
  int unsigned      state;

  function automatic int unsigned next_state(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial rxdfe_sim_pkg::sync_model = 1'b1;

  // Each bit as it was one window ago, once the bit has changed. A bit's first event only
  // records its value, since the sensitivity may be to the whole input.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic bit_seen = 1'b0;
    logic bit_moved = 1'b0;
    logic bit_last;
    logic bit_before;

    always @(in[b]) begin
      if (bit_seen && in[b] !== bit_last) begin
        if (!bit_moved) bit_before = bit_last;
        bit_moved = 1'b1;
      end
      bit_seen = 1'b1;
      bit_last = in[b];
      bit_before <= #(rxdfe_sim_pkg::window_ps * 1ps) in[b];
    end

    assign moved[b] = bit_moved;
    assign in_before[b] = bit_before;
  end

  // resolve a change just before the edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      out <= '0;
    end else begin
      // take the seed at the first edge
      if (state == 0) state = rxdfe_sim_pkg::seed | 1;
      state = next_state(state);
      meta <= in ^ ((in ^ in_before) & moved & WIDTH'(state));
      out <= meta;
    end
  end

  // Resolve a change just after the edge in a process of its own, so that a reset
  // during the window still acts at once.
  always @(posedge clk) begin
    #(rxdfe_sim_pkg::window_ps * 1ps);
    state = next_state(state);
    if (rst_n) meta <= meta ^ ((in ^ meta) & WIDTH'(state >> 8));
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      out <= '0;
    end else begin
      meta <= in;
      out <= meta;
    end
  end
`endif

endmodule
