// Clipper unit testbench

`timescale 1ns/1ps

module papr_clipper_tb;

  localparam COUNT = 6000;
  localparam LATENCY = 8;
  localparam GAP = 12;
  localparam CYCLES = COUNT + 64 * GAP + LATENCY + 2;

  reg [147:0] vectors [0:COUNT-1];
  integer applied [0:CYCLES-1];
  reg [1023:0] path;

  reg clk = 1'b0;
  reg [15:0] threshold = 16'hffff;
  reg [63:0] samples = 64'd0;
  wire [63:0] noise;
  wire [3:0] noise_shift;

  papr_clipper dut (
    .clk         (clk),
    .threshold   (threshold),
    .samples     (samples),
    .noise       (noise),
    .noise_shift (noise_shift)
  );

  always #0.5 clk = ~clk;

  integer cycle;
  integer index;
  integer lane;
  integer checked;
  integer errors;
  reg [147:0] vector;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/datapath/vectors/clipper.hex";
    end
    $readmemh(path, vectors);

    // Schedule one vector a cycle. A new threshold waits for the old
    // samples to drain and for its square to settle.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      applied[cycle] = -1;
    end
    cycle = GAP;
    for (index = 0; index < COUNT; index = index + 1) begin
      if (index > 0 && vectors[index][147:132] != vectors[index-1][147:132]) begin
        cycle = cycle + GAP;
      end
      applied[cycle] = index;
      cycle = cycle + 1;
    end

    checked = 0;
    errors = 0;
    index = 0;
    $display("clipper: %0d vectors of two samples from %0s", COUNT, path);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;

      // Move to the next threshold once the last samples are out
      if (index < COUNT && cycle >= LATENCY && applied[cycle-LATENCY] == index - 1 && vectors[index][147:132] != threshold) begin
        threshold = vectors[index][147:132];
      end
      if (cycle == 0) begin
        threshold = vectors[0][147:132];
      end

      // Drive two samples
      if (applied[cycle] >= 0) begin
        vector = vectors[applied[cycle]];
        samples = vector[131:68];
        index = applied[cycle] + 1;
      end else begin
        samples = {2{cycle[15:0], ~cycle[15:0]}};
      end

      // Check the noise eight cycles later
      if (cycle >= LATENCY && applied[cycle-LATENCY] >= 0) begin
        vector = vectors[applied[cycle-LATENCY]];
        if (noise !== vector[67:4] || noise_shift !== vector[3:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("clipper: vector %0d threshold %0d: shift %0d, expected %0d", applied[cycle-LATENCY],
                     vector[147:132], noise_shift, vector[3:0]);
            for (lane = 0; lane < 2; lane = lane + 1) begin
              $display("clipper:   sample %h noise %h, expected %h", vector[68+32*lane +: 32],
                       noise[32*lane +: 32], vector[4+32*lane +: 32]);
            end
          end
        end
        checked = checked + 1;
        if (checked % 500 == 0) begin
          $display("clipper: %0d vectors checked, %0d errors", checked, errors);
        end
      end
    end

    if (errors == 0 && checked == COUNT) begin
      $display("clipper: PASS, %0d vectors", checked);
    end else begin
      $display("clipper: FAIL, %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
