module spgemm_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operand classes
  logic a_zero;
  logic a_infinity;
  logic a_nan;
  logic b_zero;
  logic b_infinity;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign a_infinity = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign b_infinity = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  // order by magnitude
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_larger = a_magnitude >= b_magnitude;
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // The coarse part of the alignment shift runs beside the magnitude
  // compare. It takes the operand with the smaller exponent, which is the
  // smaller operand whenever the exponents differ.
  logic        a_exponent_larger;
  logic [7:0]  exponent_difference;
  logic [4:0]  shift;
  logic [26:0] coarse_input;
  logic [26:0] coarse_shifted;
  logic        coarse_sticky;

  assign a_exponent_larger = a[30:23] >= b[30:23];
  assign exponent_difference = a_exponent_larger ? a[30:23] - b[30:23] : b[30:23] - a[30:23];
  assign shift = exponent_difference[7:5] != 3'd0 ? 5'd31 : exponent_difference[4:0];
  assign coarse_input = a_exponent_larger ? {b_significand, 3'b000} : {a_significand, 3'b000};

  assign coarse_shifted = coarse_input >> {shift[4:3], 3'b000};
  assign coarse_sticky = (shift[4:3] == 2'd1 && coarse_input[7:0] != 8'd0)
                      || (shift[4:3] == 2'd2 && coarse_input[15:0] != 16'd0)
                      || (shift[4:3] == 2'd3 && coarse_input[23:0] != 24'd0);

  // stage 1 registers
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [23:0] align_large;
  logic [26:0] align_small;
  logic        align_small_sticky;
  logic [2:0]  align_shift;
  logic        align_nan;
  logic        align_infinity;
  logic        align_infinity_sign;
  logic        align_zero_sign;

  always_ff @(posedge clk) begin
    align_sign <= a_larger ? a[31] : b[31];
    align_subtract <= a[31] ^ b[31];
    align_exponent <= a_larger ? a[30:23] : b[30:23];
    align_large <= a_larger ? a_significand : b_significand;
    if (a[30:23] == b[30:23] && !a_larger) begin
      align_small <= {a_significand, 3'b000};
    end else begin
      align_small <= coarse_shifted;
    end
    align_small_sticky <= coarse_sticky;
    align_shift <= shift[2:0];
    align_nan <= a_nan || b_nan || (a_infinity && b_infinity && a[31] != b[31]);
    align_infinity <= a_infinity || b_infinity;
    align_infinity_sign <= a_infinity ? a[31] : b[31];
    align_zero_sign <= a_zero && b_zero && a[31] && b[31];
  end

  // fine alignment, keeping guard, round and sticky bits
  logic [3:0][26:0] align_step;
  logic [3:0]       align_sticky;
  logic [26:0]      small_aligned;

  assign align_step[0] = align_small;
  assign align_sticky[0] = align_small_sticky;

  for (genvar k = 0; k < 3; k++) begin : g_align
    assign align_step[k + 1] = align_shift[k] ? align_step[k] >> (1 << k) : align_step[k];
    assign align_sticky[k + 1] = align_sticky[k] | (align_shift[k] && align_step[k][(1 << k) - 1:0] != '0);
  end

  assign small_aligned = {align_step[3][26:1], align_step[3][0] | align_sticky[3]};

  // add or subtract; the larger magnitude comes first, so the result is never negative
  logic [27:0] total;

  assign total = {1'b0, align_large, 3'b000} + ({1'b0, small_aligned} ^ {28{align_subtract}}) + {27'd0, align_subtract};

  // stage 2 registers
  logic        normalize_sign;
  logic [7:0]  normalize_exponent;
  logic [27:0] normalize_total;
  logic        normalize_nan;
  logic        normalize_infinity;
  logic        normalize_infinity_sign;
  logic        normalize_zero_sign;

  always_ff @(posedge clk) begin
    normalize_sign <= align_sign;
    normalize_exponent <= align_exponent;
    normalize_total <= total;
    normalize_nan <= align_nan;
    normalize_infinity <= align_infinity;
    normalize_infinity_sign <= align_infinity_sign;
    normalize_zero_sign <= align_zero_sign;
  end

  // Bit 26 of the total is the hidden bit of the larger operand. A leading
  // one at bit 27, 26 or 25 can leave bits to round off. A leading one lower
  // down needs an exponent difference of at most one, so the total is exact
  // and is only shifted.
  logic [1:0]  round_shift;
  logic [22:0] round_fraction;
  logic        round_guard;
  logic        round_sticky;
  logic        round_up;
  logic [23:0] round_increment;
  logic        round_carry;
  logic [22:0] rounded_fraction;

  assign round_shift = normalize_total[27] ? 2'd0 : normalize_total[26] ? 2'd1 : 2'd2;

  assign round_fraction = round_shift == 2'd0 ? normalize_total[26:4] : round_shift == 2'd1 ? normalize_total[25:3] : normalize_total[24:2];
  assign round_guard = round_shift == 2'd0 ? normalize_total[3] : round_shift == 2'd1 ? normalize_total[2] : normalize_total[1];
  assign round_sticky = round_shift == 2'd0 ? normalize_total[2:0] != 3'd0 : round_shift == 2'd1 ? normalize_total[1:0] != 2'd0 : normalize_total[0];

  assign round_up = round_guard && (round_sticky || round_fraction[0]);
  assign round_increment = {1'b0, round_fraction} + 24'd1;
  assign round_carry = round_up && round_increment[23];
  assign rounded_fraction = round_up ? round_increment[22:0] : round_fraction;

  // leading zero count below bit 25, as a tree over 32 bits
  logic [31:0]      count_zero [6];
  logic [31:0][4:0] count_value [6];
  logic [31:0]      count_input;
  logic             total_zero;
  logic [4:0]       exact_shift;
  logic [22:0]      exact_fraction;

  assign count_input = {normalize_total[24:0], 7'd0};

  always_comb begin
    for (int level = 0; level < 6; level++) begin
      count_zero[level] = '0;
      count_value[level] = '0;
    end
    for (int i = 0; i < 32; i++) begin
      count_zero[0][i] = ~count_input[31 - i];
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i < (16 >> level)) begin
          count_zero[level + 1][i] = count_zero[level][2 * i] & count_zero[level][2 * i + 1];
          if (count_zero[level][2 * i]) begin
            count_value[level + 1][i] = count_value[level][2 * i + 1] | 5'(1 << level);
          end else begin
            count_value[level + 1][i] = count_value[level][2 * i];
          end
        end
      end
    end
  end

  assign total_zero = normalize_total[27:25] == 3'd0 && count_zero[5][0];
  assign exact_shift = count_value[5][0];
  assign exact_fraction = 23'(({normalize_total[23:0], 3'b000} << exact_shift) >> 4);

  // Exponents of both paths. The rounding path has the exponent e + 1 - s,
  // plus one on a carry out of the fraction, and only it can overflow. The
  // exact path has e - 2 - c for c leading zeros below bit 25.
  logic [9:0] round_exponent;
  logic [9:0] round_exponent_carry;
  logic [9:0] exact_exponent;
  logic       round_overflow;
  logic       round_overflow_carry;
  logic       round_underflow;
  logic       exact_underflow;

  assign round_exponent = {2'b00, normalize_exponent} + 10'd1 - {8'd0, round_shift};
  assign round_exponent_carry = {2'b00, normalize_exponent} + 10'd2 - {8'd0, round_shift};
  assign round_overflow = $signed(round_exponent) >= $signed(10'd255);
  assign round_overflow_carry = $signed(round_exponent_carry) >= $signed(10'd255);
  assign round_underflow = $signed(round_exponent) <= $signed(10'd0);
  assign exact_exponent = {2'b00, normalize_exponent} - 10'd2 - {5'd0, exact_shift};
  assign exact_underflow = $signed(exact_exponent) <= $signed(10'd0);

  // result and special cases
  logic exact_path;

  assign exact_path = normalize_total[27:25] == 3'd0;

  always_ff @(posedge clk) begin
    if (normalize_nan) begin
      sum <= 32'h7fc00000;
    end else if (normalize_infinity) begin
      sum <= {normalize_infinity_sign, 8'hff, 23'd0};
    end else if (total_zero) begin
      sum <= {normalize_zero_sign, 31'd0};
    end else if (exact_path) begin
      if (exact_underflow) begin
        sum <= 32'd0;
      end else begin
        sum <= {normalize_sign, exact_exponent[7:0], exact_fraction};
      end
    end else if (round_carry) begin
      if (round_overflow_carry) begin
        sum <= {normalize_sign, 8'hff, 23'd0};
      end else begin
        sum <= {normalize_sign, round_exponent_carry[7:0], rounded_fraction};
      end
    end else begin
      if (round_overflow) begin
        sum <= {normalize_sign, 8'hff, 23'd0};
      end else if (round_underflow) begin
        sum <= 32'd0;
      end else begin
        sum <= {normalize_sign, round_exponent[7:0], rounded_fraction};
      end
    end
  end

endmodule
