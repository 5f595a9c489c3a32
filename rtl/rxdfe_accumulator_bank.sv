// Accumulator banks
module rxdfe_accumulator_bank #(parameter int TAPS = 6) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic block_first,
  input  logic [4:0] working_state,
  input  logic flush_start,
  input  logic discard,
  input  logic [48*TAPS-1:0] flush_data,
  input  logic swap_request,
  output logic swap_busy,
  output logic active_bank,
  input  logic request,
  input  logic write,
  input  logic [8:0] address,
  output logic grant,
  output logic read_valid,
  output logic [31:0] read_data
);

  localparam int ENTRIES = 2 * TAPS;
  localparam int FLUSH_CYCLES = 4 * TAPS;
  localparam int COUNT_BITS = $clog2(FLUSH_CYCLES);

  logic [31:0] fresh [2];
  logic block_open;
  logic block_bank;
  logic [4:0] block_state;

  logic flush_active;
  logic flush_bank;
  logic [4:0] flush_state;
  logic flush_fresh;
  logic [COUNT_BITS-1:0] flush_count;
  logic [3:0] flush_entry;
  logic flush_write;
  logic signed [23:0] flush_term;
  logic signed [23:0] flush_read_term;
  logic signed [23:0] flush_write_term;
  logic [31:0] flush_sum;

  logic old_pending;
  logic unload_bank;
  logic unload_blocked;
  logic [1:0] return_valid;
  logic [1:0] return_keep;
  logic [1:0] return_bank;

  logic [1:0] macro_request;
  logic [1:0] macro_write;
  logic [8:0] macro_address [2];
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data [2];

  // bank and state of the block being summed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      block_bank <= 1'b0;
      block_state <= 5'd0;
    end else if (block_first) begin
      block_open <= 1'b1;
      block_bank <= active_bank;
      block_state <= working_state;
    end else if (flush_start || discard) begin
      block_open <= 1'b0;
    end
  end

  // flush: read, read, write, write per two entries
  assign flush_entry = 4'({flush_count[COUNT_BITS-1:2], flush_count[0]});
  assign flush_write = flush_count[1];

  always_comb begin
    flush_term = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (flush_entry == 4'(e)) begin
        flush_term = flush_data[24*e +: 24];
      end
    end
  end

  // Select each entry's sum in the cycle that reads the entry, and carry it along with the read,
  // so that only the adder lies between the read register and the macro input.
  always_ff @(posedge clk) begin
    flush_read_term <= flush_term;
    flush_write_term <= flush_read_term;
  end

  assign flush_sum = (flush_fresh ? macro_read_data[flush_bank] : 32'd0) + 32'(flush_write_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_count <= '0;
      flush_bank <= 1'b0;
      flush_state <= 5'd0;
      flush_fresh <= 1'b0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_count <= '0;
      flush_bank <= block_bank;
      flush_state <= block_state;
      flush_fresh <= fresh[block_bank][block_state];
    end else if (flush_active) begin
      flush_count <= flush_count + 1'b1;
      if (flush_count == COUNT_BITS'(FLUSH_CYCLES - 1)) begin
        flush_active <= 1'b0;
      end
    end
  end

  // fresh bits; a bank that becomes active starts empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh[0] <= '0;
      fresh[1] <= '0;
      active_bank <= 1'b0;
      swap_busy <= 1'b0;
    end else begin
      if (flush_start) begin
        fresh[block_bank][block_state] <= 1'b1;
      end
      if (swap_request && !swap_busy) begin
        active_bank <= !active_bank;
        fresh[!active_bank] <= '0;
        swap_busy <= 1'b1;
      end else if (swap_busy && !old_pending) begin
        swap_busy <= 1'b0;
      end
    end
  end

  // the old bank is still owed a flush
  assign old_pending = (block_open && (block_bank != active_bank))
                    || (flush_active && (flush_bank != active_bank));

  // unload reads of the inactive bank
  assign unload_bank = !active_bank;
  assign unload_blocked = flush_active && (flush_bank == unload_bank);
  assign grant = request && (write || !unload_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_keep <= 2'b00;
      return_bank <= 2'b00;
    end else begin
      return_valid[0] <= grant && !write;
      return_keep[0] <= fresh[unload_bank][address[8:4]] && ({1'b0, address[3:0]} < 5'(ENTRIES));
      return_bank[0] <= unload_bank;
      return_valid[1] <= return_valid[0];
      return_keep[1] <= return_keep[0];
      return_bank[1] <= return_bank[0];
    end
  end

  assign read_valid = return_valid[1];
  assign read_data = return_keep[1] ? macro_read_data[return_bank[1]] : 32'd0;

  // macro ports
  assign macro_write_data = flush_sum;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      macro_request[b] = 1'b0;
      macro_write[b] = 1'b0;
      macro_address[b] = address;
      if (flush_active && (flush_bank == 1'(b))) begin
        macro_request[b] = 1'b1;
        macro_write[b] = flush_write;
        macro_address[b] = {flush_state, flush_entry};
      end else if (grant && !write && (unload_bank == 1'(b))) begin
        macro_request[b] = 1'b1;
      end
    end

    rxdfe_sram_accumulators u_memory (
      .clk       (clk),
      .scan_en   (scan_en),
      .request   (macro_request[b]),
      .write     (macro_write[b]),
      .address   (macro_address[b]),
      .write_data(macro_write_data),
      .read_data (macro_read_data[b])
    );
  end

endmodule
