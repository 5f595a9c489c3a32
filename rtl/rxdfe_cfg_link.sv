// Configuration packet link
module rxdfe_cfg_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packet words
  input  logic [15:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,

  // register access
  output logic        register_write,
  output logic [11:0] register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data,

  // bank swap handshake
  input  logic [1:0]  swap_busy,

  // macro access, one antenna at a time
  output logic [1:0]  mem_request,
  output logic        mem_write,
  output logic        mem_target,
  output logic [8:0]  mem_address,
  output logic [31:0] mem_write_data,
  input  logic [1:0]  mem_grant,
  input  logic [1:0]  mem_read_valid,
  input  logic [31:0] mem_read_data0,
  input  logic [31:0] mem_read_data1,

  // responses
  input  logic        resp_free,
  output logic        resp_valid,
  output logic [31:0] resp_data
);

  localparam logic [3:0] OP_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OP_REGISTER_READ  = 4'd2;
  localparam logic [3:0] OP_TAP_WRITE      = 4'd3;
  localparam logic [3:0] OP_TAP_READ       = 4'd4;
  localparam logic [3:0] OP_UNLOAD         = 4'd5;

  localparam logic [11:0] ADDR_BANK_SWAP = 12'h061;

  typedef enum logic [3:0] {
    HEADER,
    VALUE,
    TAP_HIGH,
    TAP_LOW,
    RESERVE,
    RESPOND,
    REQUEST,
    READ_WAIT,
    SWAP_START,
    SWAP_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        entry_free;
  logic        header_load;
  logic        high_load;
  logic        payload_load;
  logic        response_load;
  logic        write_pending;
  logic [15:0] header;
  logic [15:0] high_word;
  logic [15:0] payload;
  logic [31:0] response_next;
  logic [3:0]  opcode;
  logic        antenna;
  logic        header_clk;
  logic        high_clk;
  logic        payload_clk;
  logic        response_clk;

  assign accept = cfg_valid && cfg_ready;
  assign opcode = header[15:12];

  // select antenna and macro address
  assign antenna = (opcode == OP_UNLOAD) ? header[9] : header[8];
  assign mem_target = (opcode == OP_UNLOAD);
  assign mem_write = (opcode == OP_TAP_WRITE);
  assign mem_address = (opcode == OP_UNLOAD) ? header[8:0] : {1'b0, header[7:0]};
  assign mem_write_data = {high_word, payload};
  assign mem_request = (state == REQUEST) ? {antenna, !antenna} : 2'b00;

  function automatic state_t packet_start(input logic [3:0] header_opcode);
    case (header_opcode)
      OP_REGISTER_WRITE: return VALUE;
      OP_TAP_WRITE:      return TAP_HIGH;
      OP_REGISTER_READ,
      OP_TAP_READ,
      OP_UNLOAD:         return RESERVE;
      default:           return HEADER;
    endcase
  endfunction

  // The register file answers one cycle after the read takes its entry, so a
  // register read responds from RESPOND, which already takes the next header.
  // While that response is pushed, the queue's count does not show it yet, and a
  // read that follows waits a cycle before it takes an entry.
  assign entry_free = resp_free && !resp_valid;

  // advance the packet state
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (accept) begin
          state_next = packet_start(cfg_data[15:12]);
        end
      end
      RESPOND: begin
        state_next = accept ? packet_start(cfg_data[15:12]) : HEADER;
      end
      VALUE: begin
        if (accept && (header[11:0] == ADDR_BANK_SWAP)) begin
          state_next = SWAP_START;
        end else if (accept) begin
          state_next = HEADER;
        end
      end
      TAP_HIGH: begin
        if (accept) begin
          state_next = TAP_LOW;
        end
      end
      TAP_LOW: begin
        if (accept) begin
          state_next = REQUEST;
        end
      end
      RESERVE: begin
        if (entry_free && (opcode == OP_REGISTER_READ)) begin
          state_next = RESPOND;
        end else if (entry_free) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (mem_grant[antenna] && mem_write) begin
          state_next = HEADER;
        end else if (mem_grant[antenna]) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (mem_read_valid[antenna]) begin
          state_next = HEADER;
        end
      end
      SWAP_START: begin
        state_next = SWAP_WAIT;
      end
      SWAP_WAIT: begin
        if (swap_busy == 2'b00) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Drive cfg_ready from a flop because the output budget leaves no room for logic after the clock tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      cfg_ready <= 1'b0;
    end else begin
      state <= state_next;
      cfg_ready <= (state_next == HEADER) || (state_next == RESPOND) || (state_next == VALUE)
                || (state_next == TAP_HIGH) || (state_next == TAP_LOW);
    end
  end

  // capture packet words
  assign header_load = accept && ((state == HEADER) || (state == RESPOND));
  assign high_load = accept && (state == TAP_HIGH);
  assign payload_load = accept && ((state == VALUE) || (state == TAP_LOW));

  rxdfe_clock_gate u_header_gate (
    .clk(clk), .enable(header_load), .test_enable(scan_en), .gated_clk(header_clk)
  );

  rxdfe_clock_gate u_high_gate (
    .clk(clk), .enable(high_load), .test_enable(scan_en), .gated_clk(high_clk)
  );

  rxdfe_clock_gate u_payload_gate (
    .clk(clk), .enable(payload_load), .test_enable(scan_en), .gated_clk(payload_clk)
  );

  // The header resets to zero so that the antenna select is defined before the first packet.
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= cfg_data;
    end
  end

  always_ff @(posedge high_clk) begin
    high_word <= cfg_data;
  end

  always_ff @(posedge payload_clk) begin
    payload <= cfg_data;
  end

  // write a register one cycle after its value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept && (state == VALUE);
    end
  end

  assign register_write = write_pending;
  assign register_address = header[11:0];
  assign register_write_data = payload;

  // form responses
  always_comb begin
    if (state == RESPOND) begin
      response_next = {header, register_read_data};
    end else if (antenna) begin
      response_next = mem_read_data1;
    end else begin
      response_next = mem_read_data0;
    end
  end

  assign response_load = (state == RESPOND) || ((state == READ_WAIT) && mem_read_valid[antenna]);

  rxdfe_clock_gate u_response_gate (
    .clk(clk), .enable(response_load), .test_enable(scan_en), .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_data <= response_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= response_load;
    end
  end

endmodule
