// Projector, one tone a cycle

module papr_projector (
  input  wire         clk,
  input  wire [3:0]   noise_shift,
  input  wire [15:0]  step,
  input  wire [15:0]  spill_cap,
  input  wire         load,
  input  wire         final_pass,
  input  wire         correction_zero,
  input  wire         capture0,
  input  wire         capture1,
  input  wire [63:0]  correction_data,
  input  wire [63:0]  input_data,
  input  wire [3:0]   reserved,
  input  wire [127:0] spectrum,
  output wire [127:0] result,
  output wire [63:0]  sum
);

  // Booth rows are kept unsigned with an inverted sign bit. The constant
  // removes their offsets and that of the correction row, and adds the
  // rounding offset 2^14 - 1.
  localparam [32:0] PRODUCT_CORRECTION = 33'h06aab3fff;

  genvar digit;
  genvar adder;
  genvar component;

  // Static settings
  reg [3:0] left_shift;
  reg right_one;
  reg right_two;
  reg [8:0] step_one;
  reg [8:0] step_two;
  reg [8:0] step_negative;
  reg [15:0] high_bound;
  reg [16:0] low_bound;

  wire [16:0] cap_magnitude = (spill_cap > 16'h8000) ? 17'h08000 : {1'b0, spill_cap};
  wire [18:0] step_padded = {2'b00, step, 1'b0};
  wire [8:0] booth_one;
  wire [8:0] booth_two;
  wire [8:0] booth_negative;

  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : step_booth
      wire [2:0] triplet = step_padded[2*digit +: 3];
      assign booth_one[digit] = triplet[1] ^ triplet[0];
      assign booth_two[digit] = (triplet == 3'b100) | (triplet == 3'b011);
      assign booth_negative[digit] = triplet[2];
    end
  endgenerate

  always @(posedge clk) begin
    left_shift <= (noise_shift <= 4'd10) ? 4'd10 - noise_shift : 4'd0;
    right_one <= noise_shift == 4'd11;
    right_two <= noise_shift > 4'd11;
    step_one <= booth_one;
    step_two <= booth_two;
    step_negative <= booth_negative;
    high_bound <= spill_cap[15] ? 16'h7fff : spill_cap;
    low_bound <= 17'd0 - cap_magnitude;
  end

  // Capture the correction and input words
  reg [63:0] correction_word0;
  reg [63:0] correction_word1;
  reg [63:0] input_word0;
  reg [63:0] input_word1;

  wire [63:0] correction_value = correction_zero ? 64'd0 : correction_data;

  always @(posedge clk) begin
    if (capture0) begin
      correction_word0 <= correction_value;
      input_word0 <= input_data;
    end
    if (capture1) begin
      correction_word1 <= correction_value;
      input_word1 <= input_data;
    end
  end

  // Load sums X + C
  generate
    for (component = 0; component < 4; component = component + 1) begin : load_sum
      wire signed [15:0] input_value = input_word0[16*component +: 16];
      wire signed [15:0] correction_part = correction_word0[16*component +: 16];
      wire signed [16:0] total = input_value + correction_part;
      wire fits = total[16] == total[15];
      assign sum[16*component +: 16] = fits ? total[15:0] : {total[16], {15{~total[16]}}};
    end
  endgenerate

  // Tone j of a group enters j + 1 cycles after its word-1 capture. The
  // next group captures its words two cycles after tone 0 enters, which is
  // after the last tone that reads each word.
  reg [3:0] tone_phase;

  always @(posedge clk) begin
    tone_phase <= {tone_phase[2:0], capture1};
  end

  // Hold tones 1 to 3 of the spectrum and their mask bits
  reg [95:0] spectrum_held;
  reg [2:0] reserved_held;

  always @(posedge clk) begin
    spectrum_held[95:64] <= spectrum[127:96];
    spectrum_held[63:32] <= tone_phase[0] ? spectrum[95:64] : spectrum_held[95:64];
    spectrum_held[31:0] <= tone_phase[0] ? spectrum[63:32] : spectrum_held[63:32];
    reserved_held[2] <= reserved[3];
    reserved_held[1] <= tone_phase[0] ? reserved[2] : reserved_held[2];
    reserved_held[0] <= tone_phase[0] ? reserved[1] : reserved_held[1];
  end

  // Select the entering tone
  wire [31:0] tone_spectrum = tone_phase[0] ? spectrum[31:0] : spectrum_held[31:0];
  wire tone_reserved = tone_phase[0] ? reserved[0] : reserved_held[0];
  wire [31:0] tone_correction = ({32{tone_phase[0]}} & correction_word0[31:0])
                              | ({32{tone_phase[1]}} & correction_word0[63:32])
                              | ({32{tone_phase[2]}} & correction_word1[31:0])
                              | ({32{tone_phase[3]}} & correction_word1[63:32]);
  wire [31:0] tone_input = ({32{tone_phase[0]}} & input_word0[31:0])
                         | ({32{tone_phase[1]}} & input_word0[63:32])
                         | ({32{tone_phase[2]}} & input_word1[31:0])
                         | ({32{tone_phase[3]}} & input_word1[63:32]);

  // Mask bit along the pipeline
  reg entry_reserved;
  reg product_reserved;

  always @(posedge clk) begin
    entry_reserved <= tone_reserved;
    product_reserved <= entry_reserved;
  end

  // Projection, per component
  wire [31:0] tone_result;

  generate
    for (component = 0; component < 2; component = component + 1) begin : project
      wire signed [15:0] forward_value = tone_spectrum[16*component +: 16];

      // Scale back by 2^(10 - s)
      wire signed [25:0] widened = forward_value;
      wire signed [25:0] raised = widened <<< left_shift;
      wire raised_fits = (raised[25:15] == 11'd0) | (raised[25:15] == 11'h7ff);
      wire [15:0] raised_value = raised_fits ? raised[15:0] : {forward_value[15], {15{~forward_value[15]}}};
      wire [15:0] lowered_value = right_two ? {{2{forward_value[15]}}, forward_value[15:2]} : {forward_value[15], forward_value[15:1]};
      wire lowered_up = right_two ? forward_value[1] & (forward_value[0] | forward_value[2]) : forward_value[0] & forward_value[1];
      wire [15:0] lowered_rounded = lowered_value + {15'd0, lowered_up};
      wire right_any = right_one | right_two;

      // Stage 1: scaled output
      reg [15:0] scaled;
      reg [15:0] entry_correction;
      reg [15:0] entry_input;

      always @(posedge clk) begin
        scaled <= right_any ? lowered_rounded : raised_value;
        entry_correction <= tone_correction[16*component +: 16];
        entry_input <= tone_input[16*component +: 16];
      end

      // Partial products of G mu + C 2^15 + 2^14 - 1
      wire [33*32-1:0] tree;
      wire [16:0] scaled_single = {scaled[15], scaled};
      wire [16:0] scaled_double = {scaled, 1'b0};

      for (digit = 0; digit < 9; digit = digit + 1) begin : rows
        wire [16:0] magnitude = ({17{step_one[digit]}} & scaled_single) | ({17{step_two[digit]}} & scaled_double);
        wire [16:0] term = magnitude ^ {17{step_negative[digit]}};
        wire [32:0] row = {16'd0, ~term[16], term[15:0]};
        assign tree[33*digit +: 33] = row << (2 * digit);
        assign tree[33*9 + 2*digit +: 2] = {1'b0, step_negative[digit]};
      end

      assign tree[33*9+18 +: 15] = 15'd0;
      assign tree[33*10 +: 33] = {2'b00, ~entry_correction[15], entry_correction[14:0], 15'd0};
      assign tree[33*11 +: 33] = PRODUCT_CORRECTION;

      for (adder = 0; adder < 10; adder = adder + 1) begin : compress
        wire [32:0] x = tree[33*(3*adder) +: 33];
        wire [32:0] y = tree[33*(3*adder+1) +: 33];
        wire [32:0] z = tree[33*(3*adder+2) +: 33];
        assign tree[33*(12+2*adder) +: 33] = x ^ y ^ z;
        assign tree[33*(12+2*adder+1) +: 33] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      wire [32:0] row_sum = tree[33*30 +: 33];
      wire [32:0] row_carry = tree[33*31 +: 33];

      // Resolve the fraction bits, which only carry into bit 15 or mark a tie
      wire [15:0] fraction_total = {1'b0, row_sum[14:0]} + {1'b0, row_carry[14:0]};
      wire fraction_tie = &(row_sum[14:0] ^ row_carry[14:0]);

      // Stage 2: accumulation in carry-save form
      reg [17:0] accumulated_sum;
      reg [17:0] accumulated_carry;
      reg fraction_carry;
      reg tie;
      reg correction_odd;
      reg [15:0] product_input;

      always @(posedge clk) begin
        accumulated_sum <= row_sum[32:15];
        accumulated_carry <= row_carry[32:15];
        fraction_carry <= fraction_total[15];
        tie <= fraction_tie;
        correction_odd <= entry_correction[0];
        product_input <= entry_input;
      end

      // Round the step product half to even. A tie whose product came out
      // odd takes the carry that the all-propagate fraction bits would pass.
      wire up = tie & (accumulated_sum[0] ^ accumulated_carry[0] ^ correction_odd);
      wire [17:0] total = accumulated_sum + accumulated_carry + {17'd0, fraction_carry | up};
      wire signed [17:0] value = total;

      // Saturate reserved tones, clamp data tones to the spill cap
      wire signed [17:0] upper = product_reserved ? 18'sh07fff : {2'b00, high_bound};
      wire signed [17:0] lower = product_reserved ? -18'sh08000 : {low_bound[16], low_bound};
      wire [15:0] limited = (value > upper) ? upper[15:0] : (value < lower) ? lower[15:0] : value[15:0];

      // Stage 3: new correction
      reg [15:0] corrected;
      reg [15:0] corrected_input;

      always @(posedge clk) begin
        corrected <= limited;
        corrected_input <= product_input;
      end

      // Add the input in the last projection
      wire signed [15:0] input_value = corrected_input;
      wire signed [15:0] corrected_value = corrected;
      wire signed [16:0] output_total = input_value + corrected_value;
      wire output_fits = output_total[16] == output_total[15];
      wire [15:0] output_value = output_fits ? output_total[15:0] : {output_total[16], {15{~output_total[16]}}};

      assign tone_result[16*component +: 16] = final_pass ? output_value : corrected;
    end
  endgenerate

  // Stage 4: gather the four tones of a group. Tones leave in order on
  // consecutive cycles, so a plain shift puts tone j in slot j once tone 3
  // has arrived, which is the only cycle in which the result is taken.
  reg [127:0] result_shift;

  always @(posedge clk) begin
    result_shift <= {tone_result, result_shift[127:32]};
  end

  assign result = result_shift;

endmodule
