// Twiddle table unit testbench

`timescale 1ns/1ps

module papr_twiddle_tb;

  localparam COUNT = 3000;
  localparam LATENCY = 2;
  localparam GAP = 4;
  localparam CYCLES = COUNT + GAP + LATENCY + 2;

  reg [91:0] vectors [0:COUNT-1];
  integer applied [0:CYCLES-1];
  reg [1023:0] path;

  reg clk = 1'b0;
  reg conjugate = 1'b0;
  reg [8:0] exponent0 = 9'd0;
  reg [8:0] exponent1 = 9'd0;
  wire [31:0] twiddle0;
  wire [31:0] twiddle1;

  papr_twiddle dut (
    .clk       (clk),
    .conjugate (conjugate),
    .exponent0 (exponent0),
    .exponent1 (exponent1),
    .twiddle0  (twiddle0),
    .twiddle1  (twiddle1)
  );

  always #0.5 clk = ~clk;

  integer cycle;
  integer index;
  integer checked;
  integer errors;
  reg [91:0] vector;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/datapath/vectors/twiddle.hex";
    end
    $readmemh(path, vectors);

    // Schedule one vector a cycle, with a drain gap where conjugate changes
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      applied[cycle] = -1;
    end
    cycle = 0;
    for (index = 0; index < COUNT; index = index + 1) begin
      if (index > 0 && vectors[index][88 +: 4] != vectors[index-1][88 +: 4]) begin
        cycle = cycle + GAP;
      end
      applied[cycle] = index;
      cycle = cycle + 1;
    end

    checked = 0;
    errors = 0;
    $display("twiddle: %0d vectors from %0s", COUNT, path);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;

      // Drive both exponents
      if (applied[cycle] >= 0) begin
        vector = vectors[applied[cycle]];
        conjugate = vector[88];
        exponent0 = vector[84:76];
        exponent1 = vector[72:64];
      end else begin
        exponent0 = 9'd0;
        exponent1 = 9'd0;
      end

      // Check both ports two cycles later
      if (cycle >= LATENCY && applied[cycle-LATENCY] >= 0) begin
        index = applied[cycle-LATENCY];
        vector = vectors[index];
        if (twiddle0 !== vector[63:32] || twiddle1 !== vector[31:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("twiddle: vector %0d conjugate %0d exponents %0d %0d: got %h %h, expected %h %h",
                     index, vector[88], vector[84:76], vector[72:64], twiddle0, twiddle1,
                     vector[63:32], vector[31:0]);
          end
        end
        checked = checked + 1;
        if (checked % 1000 == 0) begin
          $display("twiddle: %0d vectors checked, %0d errors", checked, errors);
        end
      end
    end

    if (errors == 0 && checked == COUNT) begin
      $display("twiddle: PASS, %0d vectors", checked);
    end else begin
      $display("twiddle: FAIL, %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
