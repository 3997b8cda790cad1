module spgemm_bf16_multiply (
  input  logic        clk,
  input  logic        valid,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // operand classes
  logic a_zero;
  logic a_infinity;
  logic a_nan;
  logic b_zero;
  logic b_infinity;
  logic b_nan;

  assign a_zero = a[14:7] == 8'd0;
  assign a_infinity = a[14:7] == 8'hff && a[6:0] == 7'd0;
  assign a_nan = a[14:7] == 8'hff && a[6:0] != 7'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign b_infinity = b[14:7] == 8'hff && b[6:0] == 7'd0;
  assign b_nan = b[14:7] == 8'hff && b[6:0] != 7'd0;

  // partial products of the two 8-bit significands
  logic [7:0]       a_significand;
  logic [7:0]       b_significand;
  logic [7:0][15:0] partial;

  assign a_significand = {1'b1, a[6:0]};
  assign b_significand = {1'b1, b[6:0]};

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = {8'd0, a_significand & {8{b_significand[i]}}} << i;
  end

  // carry-save reduction from eight rows to two; the product is below 2^16,
  // so the carries out of bit 15 can be dropped
  function automatic logic [31:0] compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [14:0] carry;
    carry = 15'((x & y) | (x & z) | (y & z));
    return {carry, 1'b0, x ^ y ^ z};
  endfunction

  logic [15:0] level1_sum [2];
  logic [15:0] level1_carry [2];
  logic [15:0] level2_sum [2];
  logic [15:0] level2_carry [2];
  logic [15:0] level3_sum;
  logic [15:0] level3_carry;
  logic [15:0] level4_sum;
  logic [15:0] level4_carry;

  assign {level1_carry[0], level1_sum[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1_carry[1], level1_sum[1]} = compress(partial[3], partial[4], partial[5]);
  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], partial[6], partial[7]);
  assign {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, level2_carry[1]);

  // stage 1 registers; a lane without a match gives +0.0
  logic        multiply_sign;
  logic        multiply_nan;
  logic        multiply_infinity;
  logic        multiply_zero;
  logic [8:0]  multiply_exponent;
  logic [15:0] multiply_sum;
  logic [15:0] multiply_carry;

  always_ff @(posedge clk) begin
    multiply_sign <= valid && a[15] != b[15];
    multiply_nan <= valid && (a_nan || b_nan || (a_infinity && b_zero) || (b_infinity && a_zero));
    multiply_infinity <= valid && (a_infinity || b_infinity);
    multiply_zero <= !valid || a_zero || b_zero;
    multiply_exponent <= {1'b0, a[14:7]} + {1'b0, b[14:7]};
    multiply_sum <= level4_sum;
    multiply_carry <= level4_carry;
  end

  // Both exponents are checked beside the carry-propagate add, and the top
  // bit of the significand picks one.
  logic [15:0] significand;
  logic [9:0]  exponent;
  logic [9:0]  exponent_high;
  logic        overflow;
  logic        overflow_high;
  logic        underflow;
  logic        underflow_high;

  assign significand = multiply_sum + multiply_carry;
  assign exponent = {1'b0, multiply_exponent} - 10'd127;
  assign exponent_high = {1'b0, multiply_exponent} - 10'd126;
  assign overflow = $signed(exponent) >= $signed(10'd255);
  assign overflow_high = $signed(exponent_high) >= $signed(10'd255);
  assign underflow = $signed(exponent) <= $signed(10'd0);
  assign underflow_high = $signed(exponent_high) <= $signed(10'd0);

  // result and special cases, in the order of precedence
  always_ff @(posedge clk) begin
    if (multiply_nan) begin
      product <= 32'h7fc00000;
    end else if (multiply_infinity) begin
      product <= {multiply_sign, 8'hff, 23'd0};
    end else if (multiply_zero) begin
      product <= {multiply_sign, 31'd0};
    end else if (significand[15]) begin
      if (overflow_high) begin
        product <= {multiply_sign, 8'hff, 23'd0};
      end else if (underflow_high) begin
        product <= {multiply_sign, 31'd0};
      end else begin
        product <= {multiply_sign, exponent_high[7:0], significand[14:0], 8'd0};
      end
    end else begin
      if (overflow) begin
        product <= {multiply_sign, 8'hff, 23'd0};
      end else if (underflow) begin
        product <= {multiply_sign, 31'd0};
      end else begin
        product <= {multiply_sign, exponent[7:0], significand[13:0], 9'd0};
      end
    end
  end

endmodule
