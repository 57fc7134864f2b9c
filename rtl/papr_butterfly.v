// Radix-2 butterfly lane

module papr_butterfly (
  input  wire        clk,
  input  wire        forward,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire [31:0] twiddle,
  output wire [31:0] a_out,
  output wire [31:0] b_out
);

  localparam WIDTH = 34;
  localparam ROWS = 19;
  localparam TREE = 3 * ROWS - 4;

  // Booth rows are kept unsigned with an inverted sign bit. This constant
  // subtracts the 2^17 that each of the 16 rows of a product sum carries.
  localparam [WIDTH-1:0] SIGN_CORRECTION = 34'h2AAAC0000;

  // Split operands
  wire signed [16:0] a_real = {a[15], a[15:0]};
  wire signed [16:0] a_imag = {a[31], a[31:16]};
  wire signed [16:0] b_real = {b[15], b[15:0]};
  wire signed [16:0] b_imag = {b[31], b[31:16]};

  // Stage 1: difference and sum
  reg [16:0] multiplicand_real;
  reg [16:0] multiplicand_imag;
  reg [16:0] upper_real;
  reg [16:0] upper_imag;

  always @(posedge clk) begin
    multiplicand_real <= forward ? b_real : a_real - b_real;
    multiplicand_imag <= forward ? b_imag : a_imag - b_imag;
    upper_real <= forward ? a_real : a_real + b_real;
    upper_imag <= forward ? a_imag : a_imag + b_imag;
  end

  // Booth digits of the twiddle
  wire [15:0] cosine = twiddle[15:0];
  wire [15:0] sine = twiddle[31:16];
  wire [16:0] cosine_padded = {cosine, 1'b0};
  wire [16:0] sine_padded = {sine, 1'b0};
  wire [7:0] cosine_one;
  wire [7:0] cosine_two;
  wire [7:0] cosine_negative;
  wire [7:0] sine_one;
  wire [7:0] sine_two;
  wire [7:0] sine_negative;

  genvar digit;
  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : booth
      wire [2:0] cosine_bits = cosine_padded[2*digit +: 3];
      wire [2:0] sine_bits = sine_padded[2*digit +: 3];
      assign cosine_one[digit] = cosine_bits[1] ^ cosine_bits[0];
      assign cosine_two[digit] = (cosine_bits == 3'b100) | (cosine_bits == 3'b011);
      assign cosine_negative[digit] = cosine_bits[2];
      assign sine_one[digit] = sine_bits[1] ^ sine_bits[0];
      assign sine_two[digit] = (sine_bits == 3'b100) | (sine_bits == 3'b011);
      assign sine_negative[digit] = sine_bits[2];
    end
  endgenerate

  // Partial products of Pr = mr wc - mi ws and Pi = mr ws + mi wc
  wire [17:0] real_single = {multiplicand_real[16], multiplicand_real};
  wire [17:0] real_double = {multiplicand_real, 1'b0};
  wire [17:0] imag_single = {multiplicand_imag[16], multiplicand_imag};
  wire [17:0] imag_double = {multiplicand_imag, 1'b0};
  wire [WIDTH*TREE-1:0] real_tree;
  wire [WIDTH*TREE-1:0] imag_tree;
  wire [WIDTH-1:0] real_negative_bits;
  wire [WIDTH-1:0] imag_negative_bits;
  wire [WIDTH-1:0] difference_negative_bits;

  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : rows
      wire [17:0] real_cosine = ({18{cosine_one[digit]}} & real_single) | ({18{cosine_two[digit]}} & real_double);
      wire [17:0] real_sine = ({18{sine_one[digit]}} & real_single) | ({18{sine_two[digit]}} & real_double);
      wire [17:0] imag_cosine = ({18{cosine_one[digit]}} & imag_single) | ({18{cosine_two[digit]}} & imag_double);
      wire [17:0] imag_sine = ({18{sine_one[digit]}} & imag_single) | ({18{sine_two[digit]}} & imag_double);
      wire [17:0] term_real_cosine = real_cosine ^ {18{cosine_negative[digit]}};
      wire [17:0] term_imag_sine = imag_sine ^ {18{~sine_negative[digit]}};
      wire [17:0] term_real_sine = real_sine ^ {18{sine_negative[digit]}};
      wire [17:0] term_imag_cosine = imag_cosine ^ {18{cosine_negative[digit]}};
      wire [WIDTH-1:0] row_real_cosine = {16'd0, ~term_real_cosine[17], term_real_cosine[16:0]};
      wire [WIDTH-1:0] row_imag_sine = {16'd0, ~term_imag_sine[17], term_imag_sine[16:0]};
      wire [WIDTH-1:0] row_real_sine = {16'd0, ~term_real_sine[17], term_real_sine[16:0]};
      wire [WIDTH-1:0] row_imag_cosine = {16'd0, ~term_imag_cosine[17], term_imag_cosine[16:0]};
      assign real_tree[WIDTH*digit +: WIDTH] = row_real_cosine << (2 * digit);
      assign real_tree[WIDTH*(digit+8) +: WIDTH] = row_imag_sine << (2 * digit);
      assign imag_tree[WIDTH*digit +: WIDTH] = row_real_sine << (2 * digit);
      assign imag_tree[WIDTH*(digit+8) +: WIDTH] = row_imag_cosine << (2 * digit);
      assign real_negative_bits[2*digit +: 2] = {1'b0, cosine_negative[digit]};
      assign difference_negative_bits[2*digit +: 2] = {1'b0, ~sine_negative[digit]};
      assign imag_negative_bits[2*digit +: 2] = {1'b0, sine_negative[digit]};
    end
  endgenerate

  assign real_negative_bits[WIDTH-1:16] = 0;
  assign difference_negative_bits[WIDTH-1:16] = 0;
  assign imag_negative_bits[WIDTH-1:16] = 0;
  assign real_tree[WIDTH*16 +: WIDTH] = real_negative_bits;
  assign real_tree[WIDTH*17 +: WIDTH] = difference_negative_bits;
  assign real_tree[WIDTH*18 +: WIDTH] = SIGN_CORRECTION;
  assign imag_tree[WIDTH*16 +: WIDTH] = real_negative_bits;
  assign imag_tree[WIDTH*17 +: WIDTH] = imag_negative_bits;
  assign imag_tree[WIDTH*18 +: WIDTH] = SIGN_CORRECTION;

  // Compress each product to two rows
  genvar adder;
  generate
    for (adder = 0; adder < ROWS - 2; adder = adder + 1) begin : compress
      wire [WIDTH-1:0] real_x = real_tree[WIDTH*(3*adder) +: WIDTH];
      wire [WIDTH-1:0] real_y = real_tree[WIDTH*(3*adder+1) +: WIDTH];
      wire [WIDTH-1:0] real_z = real_tree[WIDTH*(3*adder+2) +: WIDTH];
      wire [WIDTH-1:0] imag_x = imag_tree[WIDTH*(3*adder) +: WIDTH];
      wire [WIDTH-1:0] imag_y = imag_tree[WIDTH*(3*adder+1) +: WIDTH];
      wire [WIDTH-1:0] imag_z = imag_tree[WIDTH*(3*adder+2) +: WIDTH];
      assign real_tree[WIDTH*(ROWS+2*adder) +: WIDTH] = real_x ^ real_y ^ real_z;
      assign real_tree[WIDTH*(ROWS+2*adder+1) +: WIDTH] = ((real_x & real_y) | (real_x & real_z) | (real_y & real_z)) << 1;
      assign imag_tree[WIDTH*(ROWS+2*adder) +: WIDTH] = imag_x ^ imag_y ^ imag_z;
      assign imag_tree[WIDTH*(ROWS+2*adder+1) +: WIDTH] = ((imag_x & imag_y) | (imag_x & imag_z) | (imag_y & imag_z)) << 1;
    end
  endgenerate

  // Stage 2: products in carry-save form
  reg [WIDTH-1:0] product_real_sum;
  reg [WIDTH-1:0] product_real_carry;
  reg [WIDTH-1:0] product_imag_sum;
  reg [WIDTH-1:0] product_imag_carry;
  reg [16:0] upper_real_delayed;
  reg [16:0] upper_imag_delayed;

  always @(posedge clk) begin
    product_real_sum <= real_tree[WIDTH*(TREE-2) +: WIDTH];
    product_real_carry <= real_tree[WIDTH*(TREE-1) +: WIDTH];
    product_imag_sum <= imag_tree[WIDTH*(TREE-2) +: WIDTH];
    product_imag_carry <= imag_tree[WIDTH*(TREE-1) +: WIDTH];
    upper_real_delayed <= upper_real;
    upper_imag_delayed <= upper_imag;
  end

  // Align the upper term with the product and add half an LSB less one.
  // Rounding down on ties here and correcting below keeps the tie test off
  // the carry chain.
  wire [WIDTH-1:0] offset_real = {{2{upper_real_delayed[16]}}, upper_real_delayed, 15'h7fff};
  wire [WIDTH-1:0] offset_imag = {{2{upper_imag_delayed[16]}}, upper_imag_delayed, 15'h7fff};
  wire [WIDTH-1:0] rounding_only = 34'h7fff;
  wire [WIDTH-1:0] negation_carry = forward ? 34'h2 : 34'h0;

  // Upper result: a 2^15 + P forward, (a + b) 2^15 inverse
  wire [WIDTH-1:0] upper_real_x = offset_real;
  wire [WIDTH-1:0] upper_real_y = forward ? product_real_sum : 34'h0;
  wire [WIDTH-1:0] upper_real_z = forward ? product_real_carry : 34'h0;
  wire [WIDTH-1:0] upper_imag_x = offset_imag;
  wire [WIDTH-1:0] upper_imag_y = forward ? product_imag_sum : 34'h0;
  wire [WIDTH-1:0] upper_imag_z = forward ? product_imag_carry : 34'h0;

  // Lower result: a 2^15 - P forward, P inverse
  wire [WIDTH-1:0] lower_real_w = forward ? offset_real : rounding_only;
  wire [WIDTH-1:0] lower_real_x = forward ? ~product_real_sum : product_real_sum;
  wire [WIDTH-1:0] lower_real_y = forward ? ~product_real_carry : product_real_carry;
  wire [WIDTH-1:0] lower_imag_w = forward ? offset_imag : rounding_only;
  wire [WIDTH-1:0] lower_imag_x = forward ? ~product_imag_sum : product_imag_sum;
  wire [WIDTH-1:0] lower_imag_y = forward ? ~product_imag_carry : product_imag_carry;

  // Final carry-save rows
  wire [WIDTH-1:0] upper_real_sum = upper_real_x ^ upper_real_y ^ upper_real_z;
  wire [WIDTH-1:0] upper_real_carry = ((upper_real_x & upper_real_y) | (upper_real_x & upper_real_z) | (upper_real_y & upper_real_z)) << 1;
  wire [WIDTH-1:0] upper_imag_sum = upper_imag_x ^ upper_imag_y ^ upper_imag_z;
  wire [WIDTH-1:0] upper_imag_carry = ((upper_imag_x & upper_imag_y) | (upper_imag_x & upper_imag_z) | (upper_imag_y & upper_imag_z)) << 1;

  wire [WIDTH-1:0] lower_real_partial = lower_real_w ^ lower_real_x ^ lower_real_y;
  wire [WIDTH-1:0] lower_real_partial_carry = ((lower_real_w & lower_real_x) | (lower_real_w & lower_real_y) | (lower_real_x & lower_real_y)) << 1;
  wire [WIDTH-1:0] lower_real_sum = lower_real_partial ^ lower_real_partial_carry ^ negation_carry;
  wire [WIDTH-1:0] lower_real_carry = ((lower_real_partial & lower_real_partial_carry) | (lower_real_partial & negation_carry) | (lower_real_partial_carry & negation_carry)) << 1;
  wire [WIDTH-1:0] lower_imag_partial = lower_imag_w ^ lower_imag_x ^ lower_imag_y;
  wire [WIDTH-1:0] lower_imag_partial_carry = ((lower_imag_w & lower_imag_x) | (lower_imag_w & lower_imag_y) | (lower_imag_x & lower_imag_y)) << 1;
  wire [WIDTH-1:0] lower_imag_sum = lower_imag_partial ^ lower_imag_partial_carry ^ negation_carry;
  wire [WIDTH-1:0] lower_imag_carry = ((lower_imag_partial & lower_imag_partial_carry) | (lower_imag_partial & negation_carry) | (lower_imag_partial_carry & negation_carry)) << 1;

  // Detect ties: the low 16 bits of a carry-save pair sum to 0xffff only
  // when every bit propagates, so the test needs no carry chain.
  wire upper_real_tie = &(upper_real_sum[15:0] ^ upper_real_carry[15:0]);
  wire upper_imag_tie = &(upper_imag_sum[15:0] ^ upper_imag_carry[15:0]);
  wire lower_real_tie = &(lower_real_sum[15:0] ^ lower_real_carry[15:0]);
  wire lower_imag_tie = &(lower_imag_sum[15:0] ^ lower_imag_carry[15:0]);

  // Round odd ties up through the propagating low bits. The carry rows
  // have a free bit 0 that takes the increment.
  wire upper_real_up = upper_real_tie & (upper_real_sum[16] ^ upper_real_carry[16]);
  wire upper_imag_up = upper_imag_tie & (upper_imag_sum[16] ^ upper_imag_carry[16]);
  wire lower_real_up = lower_real_tie & (lower_real_sum[16] ^ lower_real_carry[16]);
  wire lower_imag_up = lower_imag_tie & (lower_imag_sum[16] ^ lower_imag_carry[16]);

  // Stage 3: rounded sums
  wire [WIDTH-1:0] upper_real_total = upper_real_sum + {upper_real_carry[WIDTH-1:1], upper_real_up};
  wire [WIDTH-1:0] upper_imag_total = upper_imag_sum + {upper_imag_carry[WIDTH-1:1], upper_imag_up};
  wire [WIDTH-1:0] lower_real_total = lower_real_sum + {lower_real_carry[WIDTH-1:1], lower_real_up};
  wire [WIDTH-1:0] lower_imag_total = lower_imag_sum + {lower_imag_carry[WIDTH-1:1], lower_imag_up};

  reg [17:0] rounded_upper_real;
  reg [17:0] rounded_upper_imag;
  reg [17:0] rounded_lower_real;
  reg [17:0] rounded_lower_imag;

  always @(posedge clk) begin
    rounded_upper_real <= upper_real_total[WIDTH-1:16];
    rounded_upper_imag <= upper_imag_total[WIDTH-1:16];
    rounded_lower_real <= lower_real_total[WIDTH-1:16];
    rounded_lower_imag <= lower_imag_total[WIDTH-1:16];
  end

  // Saturate to 16 bits
  wire upper_real_fits = (rounded_upper_real[17:15] == 3'b000) | (rounded_upper_real[17:15] == 3'b111);
  wire upper_imag_fits = (rounded_upper_imag[17:15] == 3'b000) | (rounded_upper_imag[17:15] == 3'b111);
  wire lower_real_fits = (rounded_lower_real[17:15] == 3'b000) | (rounded_lower_real[17:15] == 3'b111);
  wire lower_imag_fits = (rounded_lower_imag[17:15] == 3'b000) | (rounded_lower_imag[17:15] == 3'b111);
  wire [15:0] upper_real_limit = rounded_upper_real[17] ? 16'h8000 : 16'h7fff;
  wire [15:0] upper_imag_limit = rounded_upper_imag[17] ? 16'h8000 : 16'h7fff;
  wire [15:0] lower_real_limit = rounded_lower_real[17] ? 16'h8000 : 16'h7fff;
  wire [15:0] lower_imag_limit = rounded_lower_imag[17] ? 16'h8000 : 16'h7fff;

  // Stage 4: results
  reg [31:0] upper_result;
  reg [31:0] lower_result;

  always @(posedge clk) begin
    upper_result <= {upper_imag_fits ? rounded_upper_imag[15:0] : upper_imag_limit, upper_real_fits ? rounded_upper_real[15:0] : upper_real_limit};
    lower_result <= {lower_imag_fits ? rounded_lower_imag[15:0] : lower_imag_limit, lower_real_fits ? rounded_lower_real[15:0] : lower_real_limit};
  end

  assign a_out = upper_result;
  assign b_out = lower_result;

endmodule
