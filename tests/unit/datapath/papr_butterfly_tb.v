// Butterfly unit testbench

`timescale 1ns/1ps

module papr_butterfly_tb;

  localparam COUNT = 12000;
  localparam LATENCY = 4;
  localparam GAP = 6;
  localparam CYCLES = COUNT + GAP + LATENCY + 2;

  reg [163:0] vectors [0:COUNT-1];
  integer applied [0:CYCLES-1];
  reg [1023:0] path;

  reg clk = 1'b0;
  reg forward = 1'b0;
  reg [31:0] a = 32'd0;
  reg [31:0] b = 32'd0;
  reg [31:0] twiddle = 32'd0;
  wire [31:0] a_out;
  wire [31:0] b_out;

  papr_butterfly dut (
    .clk     (clk),
    .forward (forward),
    .a       (a),
    .b       (b),
    .twiddle (twiddle),
    .a_out   (a_out),
    .b_out   (b_out)
  );

  always #0.5 clk = ~clk;

  integer cycle;
  integer index;
  integer checked;
  integer errors;
  reg [163:0] vector;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/datapath/vectors/butterfly.hex";
    end
    $readmemh(path, vectors);

    // Schedule one vector a cycle, with a drain gap where the mode changes
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      applied[cycle] = -1;
    end
    cycle = 0;
    for (index = 0; index < COUNT; index = index + 1) begin
      if (index > 0 && vectors[index][160 +: 4] != vectors[index-1][160 +: 4]) begin
        cycle = cycle + GAP;
      end
      applied[cycle] = index;
      cycle = cycle + 1;
    end

    checked = 0;
    errors = 0;
    $display("butterfly: %0d vectors from %0s", COUNT, path);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;

      // Drive operands in t and the twiddle in t + 1
      if (applied[cycle] >= 0) begin
        vector = vectors[applied[cycle]];
        forward = vector[160];
        a = vector[159:128];
        b = vector[127:96];
      end else begin
        a = 32'd0;
        b = 32'd0;
      end
      if (cycle > 0 && applied[cycle-1] >= 0) begin
        vector = vectors[applied[cycle-1]];
        twiddle = vector[95:64];
      end else begin
        twiddle = 32'd0;
      end

      // Check the results of the vector applied four cycles ago
      if (cycle >= LATENCY && applied[cycle-LATENCY] >= 0) begin
        index = applied[cycle-LATENCY];
        vector = vectors[index];
        if (a_out !== vector[63:32] || b_out !== vector[31:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("butterfly: vector %0d forward %0d a %h b %h w %h: got %h %h, expected %h %h",
                     index, vector[160], vector[159:128], vector[127:96], vector[95:64],
                     a_out, b_out, vector[63:32], vector[31:0]);
          end
        end
        checked = checked + 1;
        if (checked % 2000 == 0) begin
          $display("butterfly: %0d vectors checked, %0d errors", checked, errors);
        end
      end
    end

    if (errors == 0 && checked == COUNT) begin
      $display("butterfly: PASS, %0d vectors", checked);
    end else begin
      $display("butterfly: FAIL, %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
