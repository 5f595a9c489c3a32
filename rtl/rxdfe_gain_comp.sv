// Attenuator gain compensation
module rxdfe_gain_comp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        gain0,
  input  logic [15:0]        gain1,
  input  logic signed [12:0] in_i0,
  input  logic signed [12:0] in_q0,
  input  logic signed [12:0] in_i1,
  input  logic signed [12:0] in_q1,
  input  logic [4:0]         in_tag0,
  input  logic [4:0]         in_tag1,
  output logic signed [17:0] out_i0,
  output logic signed [17:0] out_q0,
  output logic signed [17:0] out_i1,
  output logic signed [17:0] out_q1,
  output logic [4:0]         out_tag0,
  output logic [4:0]         out_tag1
);

  // Sign rows without extension. Each row's sign bit is inverted and this constant
  // adds back the missing upper ones, so the seven rows are 18 bits wide.
  localparam logic [28:0] SIGN_OFFSET = 29'h15560000;

  logic [3:0][12:0]   sample;
  logic [3:0][15:0]   sample_gain;
  logic [3:0][19:0]   scaled;
  logic [3:0][17:0]   result;
  logic [4:0]         held_tag0;
  logic [4:0]         held_tag1;

  assign sample = {in_q1, in_i1, in_q0, in_i0};
  assign sample_gain = {gain1, gain1, gain0, gain0};

  // Multiply with radix-4 Booth digits of the sample. A negative row is added as its
  // complement, and the missing ones go in at the row's lowest bit.
  function automatic logic signed [28:0] product(input logic signed [12:0] value, input logic [15:0] gain);
    logic [28:0] sum;
    logic [28:0] negative_bits;
    logic [13:0] extended;
    extended = {value, 1'b0};
    sum = SIGN_OFFSET;
    negative_bits = '0;
    for (int k = 0; k < 7; k++) begin
      logic [2:0]  digit;
      logic [16:0] magnitude;
      logic        negative;
      logic [17:0] row;

      // recode one digit
      digit = (k == 6) ? {extended[13], extended[13:12]} : extended[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {1'b0, gain};
        3'b011, 3'b100: magnitude = {gain, 1'b0};
        default: magnitude = '0;
      endcase
      negative = digit[2] && digit != 3'b111;

      // add the row
      row = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};
      sum += 29'({!row[17], row[16:0]}) << (2 * k);
      negative_bits[2 * k] = negative;
    end
    return $signed(sum + negative_bits);
  endfunction

  // Form the whole product in the first stage, from the gains that the configuration
  // block registers in the same cycle as the samples. Only the bits from 2^9 up are
  // kept, which is all that rounding at 2^10 needs.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      scaled[n] <= 20'(product(sample[n], sample_gain[n]) >>> 9);
    end
  end

  // round half up, saturate to 18 bits
  function automatic logic signed [17:0] round_saturate(input logic signed [19:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((21'(value) + 21'sd1) >>> 1);
    if (rounded[18] != rounded[17]) begin
      return {rounded[18], {17{!rounded[18]}}};
    end
    return rounded[17:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      result[n] <= round_saturate(scaled[n]);
    end
  end

  assign out_i0 = result[0];
  assign out_q0 = result[1];
  assign out_i1 = result[2];
  assign out_q1 = result[3];

  // tags follow their samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag0 <= '0;
      held_tag1 <= '0;
      out_tag0 <= '0;
      out_tag1 <= '0;
    end else begin
      held_tag0 <= in_tag0;
      held_tag1 <= in_tag1;
      out_tag0 <= held_tag0;
      out_tag1 <= held_tag1;
    end
  end

endmodule
