// Attenuator step queue
module rxdfe_step_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [4:0] push_code,
  input  logic       push_attack,
  input  logic [8:0] latency,
  output logic [4:0] tag0,
  output logic [4:0] tag1,
  output logic       attack_applied0,
  output logic       attack_applied1
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][7:0] entry_cycles;
  logic [DEPTH-1:0]      entry_odd;
  logic [DEPTH-1:0][4:0] entry_code;
  logic [DEPTH-1:0]      entry_attack;

  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] fill;

  logic [7:0] latency_cycles;
  logic       latency_odd;
  logic       empty;
  logic       full;
  logic [2:0] newest;

  logic       candidate_odd;
  logic [4:0] candidate_code;
  logic       candidate_attack;
  logic       apply;
  logic       bypass;
  logic       pop;
  logic       store;
  logic       overwrite;

  assign latency_cycles = latency[8:1];
  assign latency_odd = latency[0];
  assign empty = fill == 4'd0;
  assign full = fill == 4'd8;
  assign newest = tail - 3'd1;

  // Pick the oldest step
  // An incoming change counts from the cycle after it loads, so it is due next cycle only at a latency of 0 or 1.
  always_comb begin
    if (empty) begin
      apply = push && latency_cycles == 8'd0;
      candidate_odd = latency_odd;
      candidate_code = push_code;
      candidate_attack = push_attack;
    end else begin
      apply = entry_cycles[head] <= 8'd1;
      candidate_odd = entry_odd[head];
      candidate_code = entry_code[head];
      candidate_attack = entry_attack[head];
    end
  end

  assign bypass = apply && empty;
  assign pop = apply && !empty;
  assign store = push && !bypass;
  assign overwrite = store && full && !pop;

  // Count down the stored steps
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_cycles[k] != 8'd0) begin
        entry_cycles[k] <= entry_cycles[k] - 8'd1;
      end
    end

    if (overwrite) begin
      entry_cycles[newest] <= latency_cycles;
      entry_odd[newest] <= latency_odd;
      entry_code[newest] <= push_code;
      entry_attack[newest] <= push_attack || entry_attack[newest];
    end else if (store) begin
      entry_cycles[tail] <= latency_cycles;
      entry_odd[tail] <= latency_odd;
      entry_code[tail] <= push_code;
      entry_attack[tail] <= push_attack;
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end

      if (store && !overwrite) begin
        tail <= tail + 3'd1;
      end

      if (store && !overwrite && !pop) begin
        fill <= fill + 4'd1;
      end else if (pop && !store) begin
        fill <= fill - 4'd1;
      end
    end
  end

  // Register the states of next cycle's two samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0 <= '0;
      tag1 <= '0;
      attack_applied0 <= 1'b0;
      attack_applied1 <= 1'b0;
    end else begin
      tag1 <= apply ? candidate_code : tag1;
      tag0 <= (apply && !candidate_odd) ? candidate_code : tag1;
      attack_applied0 <= apply && !candidate_odd && candidate_attack;
      attack_applied1 <= apply && candidate_attack;
    end
  end

endmodule
