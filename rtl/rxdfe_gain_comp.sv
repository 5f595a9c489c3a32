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
  logic [1:0][15:0]   gain_held;
  logic [3:0][12:0]   sample_held;
  logic [3:0][15:0]   sample_gain;
  logic [3:0][19:0]   scaled_sum;
  logic [3:0][19:0]   scaled_carry;
  logic [3:0]         scaled_carry_in;
  logic [3:0][17:0]   result;
  logic [4:0]         held_tag0;
  logic [4:0]         held_tag1;
  logic [4:0]         product_tag0;
  logic [4:0]         product_tag1;

  assign sample = {in_q1, in_i1, in_q0, in_i0};

  // Register the samples and their gains beside the multiplier. The configuration block
  // registers each gain in the cycle in which its samples leave DC removal, so both
  // arrive here together and a step still lands on exactly its sample.
  always_ff @(posedge clk) begin
    gain_held <= {gain1, gain0};
    sample_held <= sample;
  end

  assign sample_gain = {gain_held[1], gain_held[1], gain_held[0], gain_held[0]};

  // one level of full adders: three rows in, a sum row and a carry row out
  function automatic logic [1:0][28:0] full_add(input logic [28:0] a, input logic [28:0] b,
                                                input logic [28:0] c);
    logic [28:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[27:0], 1'b0}, a ^ b ^ c};
  endfunction

  // Multiply with radix-4 Booth digits of the sample. A negative row is added as its
  // complement, and the missing ones go in at the row's lowest bit. The nine rows
  // (seven digits, the sign constant and the missing ones) are reduced to a sum and a
  // carry row by four levels of full adders; no carry propagates in this stage.
  function automatic logic [1:0][28:0] product(input logic signed [12:0] value, input logic [15:0] gain);
    logic [28:0] rows [9];
    logic [28:0] negative_bits;
    logic [13:0] extended;
    logic [1:0][28:0] level1 [3];
    logic [1:0][28:0] level2 [2];
    logic [1:0][28:0] level3;
    extended = {value, 1'b0};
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

      // place the row
      row = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};
      rows[k] = 29'({!row[17], row[16:0]}) << (2 * k);
      negative_bits[2 * k] = negative;
    end
    rows[7] = SIGN_OFFSET;
    rows[8] = negative_bits;

    // nine rows to six, four, three and two
    for (int g = 0; g < 3; g++) level1[g] = full_add(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    level2[0] = full_add(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = full_add(level1[1][1], level1[2][0], level1[2][1]);
    level3 = full_add(level2[0][0], level2[0][1], level2[1][0]);
    return full_add(level3[0], level3[1], level2[1][1]);
  endfunction

  // First stage: the product in carry-save form. Only the bits from 2^9 up are kept,
  // which is all that rounding at 2^10 needs, with the carry out of the lower nine bits.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [1:0][28:0] rows;
      logic [9:0]       low;
      rows = product(sample_held[n], sample_gain[n]);
      low = {1'b0, rows[0][8:0]} + {1'b0, rows[1][8:0]};
      scaled_sum[n] <= rows[0][28:9];
      scaled_carry[n] <= rows[1][28:9];
      scaled_carry_in[n] <= low[9];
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

  // Second stage: the carry-propagate add, rounding and saturation. The 20-bit sum is
  // the whole product shifted down by nine, since that value fits in 20 bits.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      result[n] <= round_saturate($signed(scaled_sum[n] + scaled_carry[n] + 20'(scaled_carry_in[n])));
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
      product_tag0 <= '0;
      product_tag1 <= '0;
      out_tag0 <= '0;
      out_tag1 <= '0;
    end else begin
      held_tag0 <= in_tag0;
      held_tag1 <= in_tag1;
      product_tag0 <= held_tag0;
      product_tag1 <= held_tag1;
      out_tag0 <= product_tag0;
      out_tag1 <= product_tag1;
    end
  end

endmodule
