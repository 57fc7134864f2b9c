// Clipper, two samples a cycle

module papr_clipper (
  input  wire         clk,
  input  wire [15:0]  threshold,
  input  wire [63:0]  samples,
  output wire [63:0]  noise,
  output reg  [3:0]   noise_shift
);

  localparam [15:0] NOISE_LIMIT = 16'd23100;

  // Booth rows are kept unsigned with an inverted sign bit, so each row
  // carries an offset that these constants remove.
  localparam [31:0] POWER_CORRECTION = 32'h55560000;
  localparam [31:0] SCALE_CORRECTION = 32'h55560000;
  localparam [32:0] NOISE_CORRECTION = 33'h0d5577fff;

  genvar digit;
  genvar adder;
  genvar lane;
  genvar position;

  // The threshold settings below take up to three edges to settle, and each
  // is ready before the stage that first reads it, so the clock needs to run
  // only from the cycle of the first sample after a threshold change.

  // Noise shift and limit
  reg [3:0] shift_value;
  integer bit_index;

  always @(*) begin
    shift_value = 4'd0;
    for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
      if (threshold[bit_index]) begin
        shift_value = 4'd12 - bit_index[3:0];
      end
    end
    if (threshold[15:12] != 4'd0) begin
      shift_value = 4'd0;
    end
  end

  reg [14:0] noise_limit;
  reg [16:0] noise_floor;
  reg [16:0] noise_below;

  always @(posedge clk) begin
    noise_shift <= shift_value;
    noise_limit <= NOISE_LIMIT[14:0] >> noise_shift;
    noise_floor <= 17'd0 - {2'b00, noise_limit};
    noise_below <= ~{2'b00, noise_limit};
  end

  // Booth digits of the threshold
  wire [18:0] threshold_padded = {2'b00, threshold, 1'b0};
  wire [8:0] threshold_one;
  wire [8:0] threshold_two;
  wire [8:0] threshold_negative;

  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : threshold_booth
      wire [2:0] triplet = threshold_padded[2*digit +: 3];
      assign threshold_one[digit] = triplet[1] ^ triplet[0];
      assign threshold_two[digit] = (triplet == 3'b100) | (triplet == 3'b011);
      assign threshold_negative[digit] = triplet[2];
    end
  endgenerate

  reg [8:0] scale_one;
  reg [8:0] scale_two;
  reg [8:0] scale_negative;

  always @(posedge clk) begin
    scale_one <= threshold_one;
    scale_two <= threshold_two;
    scale_negative <= threshold_negative;
  end

  // Square of the threshold over two cycles
  wire [32*29-1:0] square_tree;

  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : square_rows
      wire [17:0] magnitude = ({18{threshold_one[digit]}} & {2'b00, threshold}) | ({18{threshold_two[digit]}} & {1'b0, threshold, 1'b0});
      wire [17:0] term = magnitude ^ {18{threshold_negative[digit]}};
      wire [31:0] row = {14'd0, ~term[17], term[16:0]};
      assign square_tree[32*digit +: 32] = row << (2 * digit);
    end
    for (digit = 0; digit < 9; digit = digit + 1) begin : square_negative
      assign square_tree[32*9 + 2*digit +: 2] = {1'b0, threshold_negative[digit]};
    end
    assign square_tree[32*9+18 +: 14] = 14'd0;
    assign square_tree[32*10 +: 32] = SCALE_CORRECTION;
    for (adder = 0; adder < 9; adder = adder + 1) begin : square_compress
      wire [31:0] x = square_tree[32*(3*adder) +: 32];
      wire [31:0] y = square_tree[32*(3*adder+1) +: 32];
      wire [31:0] z = square_tree[32*(3*adder+2) +: 32];
      assign square_tree[32*(11+2*adder) +: 32] = x ^ y ^ z;
      assign square_tree[32*(11+2*adder+1) +: 32] = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endgenerate

  reg [31:0] square_sum;
  reg [31:0] square_carry;
  reg [31:0] threshold_square;

  always @(posedge clk) begin
    square_sum <= square_tree[32*27 +: 32];
    square_carry <= square_tree[32*28 +: 32];
    threshold_square <= square_sum + square_carry;
  end

  // Sample lanes
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : sample_lane
      wire [15:0] in_real = samples[32*lane +: 16];
      wire [15:0] in_imag = samples[32*lane+16 +: 16];

      // Booth digits of the sample
      wire [16:0] real_padded = {in_real, 1'b0};
      wire [16:0] imag_padded = {in_imag, 1'b0};
      wire [7:0] real_one;
      wire [7:0] real_two;
      wire [7:0] real_negative;
      wire [7:0] imag_one;
      wire [7:0] imag_two;
      wire [7:0] imag_negative;

      for (digit = 0; digit < 8; digit = digit + 1) begin : sample_booth
        wire [2:0] real_triplet = real_padded[2*digit +: 3];
        wire [2:0] imag_triplet = imag_padded[2*digit +: 3];
        assign real_one[digit] = real_triplet[1] ^ real_triplet[0];
        assign real_two[digit] = (real_triplet == 3'b100) | (real_triplet == 3'b011);
        assign real_negative[digit] = real_triplet[2];
        assign imag_one[digit] = imag_triplet[1] ^ imag_triplet[0];
        assign imag_two[digit] = (imag_triplet == 3'b100) | (imag_triplet == 3'b011);
        assign imag_negative[digit] = imag_triplet[2];
      end

      // Partial products of I^2 + Q^2
      wire [32*53-1:0] power_tree;

      for (digit = 0; digit < 8; digit = digit + 1) begin : power_rows
        wire [16:0] real_magnitude = ({17{real_one[digit]}} & {in_real[15], in_real}) | ({17{real_two[digit]}} & {in_real, 1'b0});
        wire [16:0] imag_magnitude = ({17{imag_one[digit]}} & {in_imag[15], in_imag}) | ({17{imag_two[digit]}} & {in_imag, 1'b0});
        wire [16:0] real_term = real_magnitude ^ {17{real_negative[digit]}};
        wire [16:0] imag_term = imag_magnitude ^ {17{imag_negative[digit]}};
        wire [31:0] real_row = {15'd0, ~real_term[16], real_term[15:0]};
        wire [31:0] imag_row = {15'd0, ~imag_term[16], imag_term[15:0]};
        assign power_tree[32*digit +: 32] = real_row << (2 * digit);
        assign power_tree[32*(digit+8) +: 32] = imag_row << (2 * digit);
        assign power_tree[32*16 + 2*digit +: 2] = {1'b0, real_negative[digit]};
        assign power_tree[32*17 + 2*digit +: 2] = {1'b0, imag_negative[digit]};
      end

      assign power_tree[32*16+16 +: 16] = 16'd0;
      assign power_tree[32*17+16 +: 16] = 16'd0;
      assign power_tree[32*18 +: 32] = POWER_CORRECTION;

      for (adder = 0; adder < 17; adder = adder + 1) begin : power_compress
        wire [31:0] x = power_tree[32*(3*adder) +: 32];
        wire [31:0] y = power_tree[32*(3*adder+1) +: 32];
        wire [31:0] z = power_tree[32*(3*adder+2) +: 32];
        assign power_tree[32*(19+2*adder) +: 32] = x ^ y ^ z;
        assign power_tree[32*(19+2*adder+1) +: 32] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      // Stage 1: power in carry-save form
      reg [31:0] power_sum;
      reg [31:0] power_carry;
      reg [31:0] sample1;

      always @(posedge clk) begin
        power_sum <= power_tree[32*51 +: 32];
        power_carry <= power_tree[32*52 +: 32];
        sample1 <= samples[32*lane +: 32];
      end

      // Stage 2: power
      reg [31:0] power;
      reg [31:0] sample2;

      always @(posedge clk) begin
        power <= power_sum + power_carry;
        sample2 <= sample1;
      end

      // Find the leading one and the seven bits below it
      wire [38:0] power_padded = {power, 7'd0};
      wire [31:0] leading;
      wire [32*7-1:0] windows;
      wire [32*5-1:0] positions;

      for (position = 0; position < 32; position = position + 1) begin : normalize
        if (position == 31) begin : top
          assign leading[position] = power[position];
        end else begin : below
          assign leading[position] = power[position] & ~(|power[31:position+1]);
        end
        assign windows[7*position +: 7] = {7{leading[position]}} & power_padded[position +: 7];
        assign positions[5*position +: 5] = {5{leading[position]}} & position;
      end

      reg [6:0] fraction;
      reg [4:0] exponent;
      integer slot;

      always @(*) begin
        fraction = 7'd0;
        exponent = 5'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
          fraction = fraction | windows[7*slot +: 7];
          exponent = exponent | positions[5*slot +: 5];
        end
      end

      // Stage 3: table index and compare with A^2
      reg [7:0] index;
      reg [3:0] half_exponent3;
      reg clipped3;
      reg [31:0] sample3;

      always @(posedge clk) begin
        index <= {exponent[0], fraction};
        half_exponent3 <= exponent[4:1];
        clipped3 <= power > threshold_square;
        sample3 <= sample2;
      end

      // Stage 4: table lookup
      wire [15:0] table_scale;

      papr_clip_table u_table (
        .index (index),
        .scale (table_scale)
      );

      reg [15:0] scale;
      reg [3:0] half_exponent4;
      reg clipped4;
      reg [31:0] sample4;

      always @(posedge clk) begin
        scale <= table_scale;
        half_exponent4 <= half_exponent3;
        clipped4 <= clipped3;
        sample4 <= sample3;
      end

      // Partial products of A g
      wire [32*29-1:0] scale_tree;

      for (digit = 0; digit < 9; digit = digit + 1) begin : scale_rows
        wire [17:0] magnitude = ({18{scale_one[digit]}} & {2'b00, scale}) | ({18{scale_two[digit]}} & {1'b0, scale, 1'b0});
        wire [17:0] term = magnitude ^ {18{scale_negative[digit]}};
        wire [31:0] row = {14'd0, ~term[17], term[16:0]};
        assign scale_tree[32*digit +: 32] = row << (2 * digit);
      end

      for (digit = 0; digit < 9; digit = digit + 1) begin : scale_negative_bits
        assign scale_tree[32*9 + 2*digit +: 2] = {1'b0, scale_negative[digit]};
      end

      assign scale_tree[32*9+18 +: 14] = 14'd0;
      assign scale_tree[32*10 +: 32] = SCALE_CORRECTION;

      for (adder = 0; adder < 9; adder = adder + 1) begin : scale_compress
        wire [31:0] x = scale_tree[32*(3*adder) +: 32];
        wire [31:0] y = scale_tree[32*(3*adder+1) +: 32];
        wire [31:0] z = scale_tree[32*(3*adder+2) +: 32];
        assign scale_tree[32*(11+2*adder) +: 32] = x ^ y ^ z;
        assign scale_tree[32*(11+2*adder+1) +: 32] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      // Stage 5: A g in carry-save form
      reg [31:0] product_sum;
      reg [31:0] product_carry;
      reg [3:0] half_exponent5;
      reg clipped5;
      reg [31:0] sample5;

      always @(posedge clk) begin
        product_sum <= scale_tree[32*27 +: 32];
        product_carry <= scale_tree[32*28 +: 32];
        half_exponent5 <= half_exponent4;
        clipped5 <= clipped4;
        sample5 <= sample4;
      end

      // Scale k = min(65535, A g / 2^h). The overflow test masks the
      // product instead of waiting for the shifter.
      wire [31:0] product = product_sum + product_carry;
      wire [31:0] shifted = product >> half_exponent5;
      wire [15:0] reach = 16'hffff << half_exponent5;
      wire overflow = |(product[31:16] & reach);
      wire [15:0] gain_value = shifted[15:0] | {16{overflow}};

      // Stage 6: scale
      reg [15:0] gain;
      reg clipped6;
      reg [31:0] sample6;

      always @(posedge clk) begin
        gain <= gain_value;
        clipped6 <= clipped5;
        sample6 <= sample5;
      end

      // Booth digits of the delayed sample
      wire [15:0] real6 = sample6[15:0];
      wire [15:0] imag6 = sample6[31:16];
      wire [16:0] real6_padded = {real6, 1'b0};
      wire [16:0] imag6_padded = {imag6, 1'b0};
      wire [7:0] real6_one;
      wire [7:0] real6_two;
      wire [7:0] real6_negative;
      wire [7:0] imag6_one;
      wire [7:0] imag6_two;
      wire [7:0] imag6_negative;

      for (digit = 0; digit < 8; digit = digit + 1) begin : noise_booth
        wire [2:0] real_triplet = real6_padded[2*digit +: 3];
        wire [2:0] imag_triplet = imag6_padded[2*digit +: 3];
        assign real6_one[digit] = real_triplet[1] ^ real_triplet[0];
        assign real6_two[digit] = (real_triplet == 3'b100) | (real_triplet == 3'b011);
        assign real6_negative[digit] = real_triplet[2];
        assign imag6_one[digit] = imag_triplet[1] ^ imag_triplet[0];
        assign imag6_two[digit] = (imag_triplet == 3'b100) | (imag_triplet == 3'b011);
        assign imag6_negative[digit] = imag_triplet[2];
      end

      // Partial products of x k - x 2^16 + 0x7fff, per component
      wire [33*29-1:0] real_tree;
      wire [33*29-1:0] imag_tree;
      wire [17:0] gain_single = {2'b00, gain};
      wire [17:0] gain_double = {1'b0, gain, 1'b0};

      for (digit = 0; digit < 8; digit = digit + 1) begin : noise_rows
        wire [17:0] real_magnitude = ({18{real6_one[digit]}} & gain_single) | ({18{real6_two[digit]}} & gain_double);
        wire [17:0] imag_magnitude = ({18{imag6_one[digit]}} & gain_single) | ({18{imag6_two[digit]}} & gain_double);
        wire [17:0] real_term = real_magnitude ^ {18{real6_negative[digit]}};
        wire [17:0] imag_term = imag_magnitude ^ {18{imag6_negative[digit]}};
        wire [32:0] real_row = {15'd0, ~real_term[17], real_term[16:0]};
        wire [32:0] imag_row = {15'd0, ~imag_term[17], imag_term[16:0]};
        assign real_tree[33*digit +: 33] = real_row << (2 * digit);
        assign imag_tree[33*digit +: 33] = imag_row << (2 * digit);
        assign real_tree[33*8 + 2*digit +: 2] = {1'b0, real6_negative[digit]};
        assign imag_tree[33*8 + 2*digit +: 2] = {1'b0, imag6_negative[digit]};
      end

      assign real_tree[33*8+16 +: 17] = 17'd0;
      assign imag_tree[33*8+16 +: 17] = 17'd0;
      assign real_tree[33*9 +: 33] = {1'b0, real6[15], ~real6[14:0], 16'd0};
      assign imag_tree[33*9 +: 33] = {1'b0, imag6[15], ~imag6[14:0], 16'd0};
      assign real_tree[33*10 +: 33] = NOISE_CORRECTION;
      assign imag_tree[33*10 +: 33] = NOISE_CORRECTION;

      for (adder = 0; adder < 9; adder = adder + 1) begin : noise_compress
        wire [32:0] real_x = real_tree[33*(3*adder) +: 33];
        wire [32:0] real_y = real_tree[33*(3*adder+1) +: 33];
        wire [32:0] real_z = real_tree[33*(3*adder+2) +: 33];
        wire [32:0] imag_x = imag_tree[33*(3*adder) +: 33];
        wire [32:0] imag_y = imag_tree[33*(3*adder+1) +: 33];
        wire [32:0] imag_z = imag_tree[33*(3*adder+2) +: 33];
        assign real_tree[33*(11+2*adder) +: 33] = real_x ^ real_y ^ real_z;
        assign real_tree[33*(11+2*adder+1) +: 33] = ((real_x & real_y) | (real_x & real_z) | (real_y & real_z)) << 1;
        assign imag_tree[33*(11+2*adder) +: 33] = imag_x ^ imag_y ^ imag_z;
        assign imag_tree[33*(11+2*adder+1) +: 33] = ((imag_x & imag_y) | (imag_x & imag_z) | (imag_y & imag_z)) << 1;
      end

      // Stage 7: noise in carry-save form
      reg [32:0] real_sum;
      reg [32:0] real_carry;
      reg [32:0] imag_sum;
      reg [32:0] imag_carry;
      reg real_odd;
      reg imag_odd;
      reg clipped7;

      always @(posedge clk) begin
        real_sum <= real_tree[33*27 +: 33];
        real_carry <= real_tree[33*28 +: 33];
        imag_sum <= imag_tree[33*27 +: 33];
        imag_carry <= imag_tree[33*28 +: 33];
        real_odd <= real6[0];
        imag_odd <= imag6[0];
        clipped7 <= clipped6;
      end

      // Round the clipped sample half to even. The sum was rounded down on
      // ties, and a tie whose clipped value came out odd is carried up.
      wire [16:0] real_low = {1'b0, real_sum[15:0]} + {1'b0, real_carry[15:0]};
      wire [16:0] imag_low = {1'b0, imag_sum[15:0]} + {1'b0, imag_carry[15:0]};
      wire real_tie = &(real_sum[15:0] ^ real_carry[15:0]);
      wire imag_tie = &(imag_sum[15:0] ^ imag_carry[15:0]);
      wire real_up = real_low[16] | (real_tie & (real_sum[16] ^ real_carry[16] ^ real_odd));
      wire imag_up = imag_low[16] | (imag_tie & (imag_sum[16] ^ imag_carry[16] ^ imag_odd));

      // Add the upper halves without the carry from below, so that the
      // limit tests need not wait for it
      wire signed [16:0] real_base = real_sum[32:16] + real_carry[32:16];
      wire signed [16:0] imag_base = imag_sum[32:16] + imag_carry[32:16];
      wire [16:0] real_noise = real_base + real_up;
      wire [16:0] imag_noise = imag_base + imag_up;

      // Saturate at the limit, else shift
      wire signed [16:0] upper_limit = {2'b00, noise_limit};
      wire signed [16:0] lower_limit = noise_floor;
      wire signed [16:0] below_limit = noise_below;
      wire real_high = (real_base > upper_limit) | (real_up & (real_base == upper_limit));
      wire imag_high = (imag_base > upper_limit) | (imag_up & (imag_base == upper_limit));
      wire real_low_limit = (real_base < lower_limit) & ~(real_up & (real_base == below_limit));
      wire imag_low_limit = (imag_base < lower_limit) & ~(imag_up & (imag_base == below_limit));
      wire [16:0] real_shifted = real_noise << noise_shift;
      wire [16:0] imag_shifted = imag_noise << noise_shift;
      wire [15:0] real_limited = real_high ? NOISE_LIMIT : real_low_limit ? 16'd0 - NOISE_LIMIT : real_shifted[15:0];
      wire [15:0] imag_limited = imag_high ? NOISE_LIMIT : imag_low_limit ? 16'd0 - NOISE_LIMIT : imag_shifted[15:0];

      // Stage 8: noise
      reg [31:0] noise_word;

      always @(posedge clk) begin
        noise_word <= clipped7 ? {imag_limited, real_limited} : 32'd0;
      end

      assign noise[32*lane +: 32] = noise_word;
    end
  endgenerate

endmodule
