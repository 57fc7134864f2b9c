// Twiddle table, two ports

module papr_twiddle (
  input  wire        clk,
  input  wire        conjugate,
  input  wire [8:0]  exponent0,
  input  wire [8:0]  exponent1,
  output reg  [31:0] twiddle0,
  output reg  [31:0] twiddle1
);

  wire [17:0] exponents = {exponent1, exponent0};
  wire [63:0] values;

  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : lookup
      wire [8:0] exponent = exponents[9*port +: 9];

      // Fold the half wave onto the eighth-wave table
      wire second = (exponent > 9'd128) & (exponent <= 9'd256);
      wire third = (exponent > 9'd256) & (exponent <= 9'd384);
      wire fourth = exponent > 9'd384;
      wire [9:0] wide = {1'b0, exponent};
      wire [9:0] folded = second ? 10'd256 - wide : third ? wide - 10'd256 : fourth ? 10'd512 - wide : wide;

      // Stage 1: table index and fold controls
      reg [7:0] index;
      reg swap;
      reg negate_cosine;

      always @(posedge clk) begin
        index <= folded[7:0];
        swap <= second | third;
        negate_cosine <= third | fourth;
      end

      // Read the {sin, cos} pair
      reg [31:0] pair;

      always @(*) begin
        case (index)
`include "papr_twiddle_rom.vh"
        endcase
      end

      // Swap and negate
      wire [15:0] cosine_magnitude = swap ? pair[31:16] : pair[15:0];
      wire [15:0] sine_magnitude = swap ? pair[15:0] : pair[31:16];
      wire [15:0] cosine = negate_cosine ? 16'd0 - cosine_magnitude : cosine_magnitude;
      wire [15:0] sine = conjugate ? 16'd0 - sine_magnitude : sine_magnitude;
      assign values[32*port +: 32] = {sine, cosine};
    end
  endgenerate

  // Stage 2: twiddles
  always @(posedge clk) begin
    twiddle0 <= values[31:0];
    twiddle1 <= values[63:32];
  end

endmodule
