// Two-stage complex multiply and accumulate of the solver lane.
module mmse_cmac (
  input  logic        clk,
  input  logic        run = 1'b1,            // lane activity, high when the MAC stands alone
  input  logic        rst,
  input  logic        issue,                 // operands valid in this cycle
  input  logic [17:0] a_real,
  input  logic [17:0] a_imag,
  input  logic [17:0] b_real,
  input  logic [17:0] b_imag,
  input  logic        conjugate,             // use conj(a)
  input  logic        subtract,
  input  logic        init,                  // first product of a dot product
  input  logic [39:0] base_real,             // accumulator start, one cycle after issue
  input  logic [39:0] base_imag,
  input  logic        base_carry_real,       // added to the start value, so ~x with carry gives -x
  input  logic        base_carry_imag,
  output logic [39:0] accumulator_real,
  output logic [39:0] accumulator_imag
);

  // PRE-ADDERS
  // Three real products make the complex one:
  //   real = b_r (a_r + a_i) - a_i (b_r + b_i), imag = b_r (a_r + a_i) + a_r (b_i - b_r)
  // with conj(a) as a_r - a_i in the first sum and a negated third product.
  logic [18:0] sum_a;
  logic [18:0] difference_b;
  logic [18:0] sum_b;

  assign sum_a = conjugate ? {a_real[17], a_real} - {a_imag[17], a_imag} : {a_real[17], a_real} + {a_imag[17], a_imag};
  assign difference_b = {b_imag[17], b_imag} - {b_real[17], b_real};
  assign sum_b = {b_real[17], b_real} + {b_imag[17], b_imag};

  // OPERAND REGISTERS
  logic        operand_valid;
  logic        operand_init;
  logic [17:0] operand_a_real;
  logic [17:0] operand_a_imag;
  logic [17:0] operand_b_real;
  logic [18:0] operand_sum_a;
  logic [18:0] operand_difference_b;
  logic [18:0] operand_sum_b;
  logic        operand_conjugate;
  logic        operand_subtract;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && issue) begin
      operand_init <= init;
      operand_a_real <= a_real;
      operand_a_imag <= a_imag;
      operand_b_real <= b_real;
      operand_sum_a <= sum_a;
      operand_difference_b <= difference_b;
      operand_sum_b <= sum_b;
      operand_conjugate <= conjugate;
      operand_subtract <= subtract;
    end
  end

  // STAGE 1 PARTIAL PRODUCTS
  // Each 19-bit sum is split into a signed upper 10-bit and an unsigned lower
  // 9-bit half, so each stage-1 product is 18 x 10 and stage 2 shifts the
  // upper ones by 9.
  logic signed [17:0] a_real_signed;
  logic signed [17:0] a_imag_signed;
  logic signed [17:0] b_real_signed;
  logic signed [9:0]  sum_a_high;
  logic signed [9:0]  difference_b_high;
  logic signed [9:0]  sum_b_high;
  logic signed [9:0]  sum_a_low;
  logic signed [9:0]  difference_b_low;
  logic signed [9:0]  sum_b_low;
  logic               negate_first;          // b_r (a_r + a_i), in both parts
  logic               negate_second;         // a_r (b_i - b_r), imaginary part
  logic               negate_third;          // a_i (b_r + b_i), real part
  logic signed [27:0] first_high;
  logic signed [26:0] first_low;
  logic signed [27:0] second_high;
  logic signed [26:0] second_low;
  logic signed [27:0] third_high;
  logic signed [26:0] third_low;

  assign a_real_signed = operand_a_real;
  assign a_imag_signed = operand_a_imag;
  assign b_real_signed = operand_b_real;
  assign sum_a_high = operand_sum_a[18:9];
  assign difference_b_high = operand_difference_b[18:9];
  assign sum_b_high = operand_sum_b[18:9];
  assign sum_a_low = {1'b0, operand_sum_a[8:0]};
  assign difference_b_low = {1'b0, operand_difference_b[8:0]};
  assign sum_b_low = {1'b0, operand_sum_b[8:0]};

  assign negate_first = operand_subtract;
  assign negate_second = operand_subtract;
  assign negate_third = !(operand_subtract ^ operand_conjugate);

  assign first_high = 28'(b_real_signed * sum_a_high);
  assign first_low = 27'(b_real_signed * sum_a_low);
  assign second_high = 28'(a_real_signed * difference_b_high);
  assign second_low = 27'(a_real_signed * difference_b_low);
  assign third_high = 28'(a_imag_signed * sum_b_high);
  assign third_low = 27'(a_imag_signed * sum_b_low);

  // A negated product is kept as its ones' complement here, and stage 2 adds
  // the missing ones through the correction words.
  logic        product_valid;
  logic        product_init;
  logic [27:0] product_first_high;
  logic [26:0] product_first_low;
  logic [27:0] product_second_high;
  logic [26:0] product_second_low;
  logic [27:0] product_third_high;
  logic [26:0] product_third_low;
  logic [1:0]  product_negated_real;         // negated products of the real part
  logic [1:0]  product_negated_imag;
  logic [39:0] product_base_real;
  logic [39:0] product_base_imag;
  logic        product_carry_real;
  logic        product_carry_imag;

  always_ff @(posedge clk) begin
    if (run) begin
      if (rst) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= operand_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && operand_valid) begin
      product_init <= operand_init;
      product_first_high <= first_high ^ {28{negate_first}};
      product_first_low <= first_low ^ {27{negate_first}};
      product_second_high <= second_high ^ {28{negate_second}};
      product_second_low <= second_low ^ {27{negate_second}};
      product_third_high <= third_high ^ {28{negate_third}};
      product_third_low <= third_low ^ {27{negate_third}};
      product_negated_real <= {1'b0, negate_first} + {1'b0, negate_third};
      product_negated_imag <= {1'b0, negate_first} + {1'b0, negate_second};
    end
  end

  always_ff @(posedge clk) begin
    if (run && operand_valid && operand_init) begin
      product_base_real <= base_real;
      product_base_imag <= base_imag;
      product_carry_real <= base_carry_real;
      product_carry_imag <= base_carry_imag;
    end
  end

  // STAGE 2 MERGE AND ACCUMULATE
  // Each part is one multi-operand sum, so synthesis builds a single
  // carry-save tree ahead of one 40-bit adder.
  logic [39:0] start_real;
  logic [39:0] start_imag;
  logic [1:0]  carry_real;
  logic [1:0]  carry_imag;
  logic [39:0] correction_real;
  logic [39:0] correction_imag;
  logic [39:0] sum_real;
  logic [39:0] sum_imag;

  assign start_real = product_init ? product_base_real : accumulator_real;
  assign start_imag = product_init ? product_base_imag : accumulator_imag;
  assign carry_real = {1'b0, product_init && product_carry_real};
  assign carry_imag = {1'b0, product_init && product_carry_imag};

  // The negated count enters at bit 0 (low halves) and bit 9 (high halves).
  assign correction_real = {29'd0, product_negated_real, 7'd0, 2'(product_negated_real + carry_real)};
  assign correction_imag = {29'd0, product_negated_imag, 7'd0, 2'(product_negated_imag + carry_imag)};

  assign sum_real = start_real
                  + {{3{product_first_high[27]}}, product_first_high, 9'd0}
                  + {{13{product_first_low[26]}}, product_first_low}
                  + {{3{product_third_high[27]}}, product_third_high, 9'd0}
                  + {{13{product_third_low[26]}}, product_third_low}
                  + correction_real;

  assign sum_imag = start_imag
                  + {{3{product_first_high[27]}}, product_first_high, 9'd0}
                  + {{13{product_first_low[26]}}, product_first_low}
                  + {{3{product_second_high[27]}}, product_second_high, 9'd0}
                  + {{13{product_second_low[26]}}, product_second_low}
                  + correction_imag;

  always_ff @(posedge clk) begin
    if (run && product_valid) begin
      accumulator_real <= sum_real;
      accumulator_imag <= sum_imag;
    end
  end

endmodule
