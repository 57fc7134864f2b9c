// Clip table unit testbench

`timescale 1ns/1ps

module papr_clip_table_tb;

  localparam COUNT = 2048;

  reg [23:0] vectors [0:COUNT-1];
  reg [1023:0] path;

  reg [7:0] index = 8'd0;
  wire [15:0] scale;

  papr_clip_table dut (
    .index (index),
    .scale (scale)
  );

  integer number;
  integer errors;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/datapath/vectors/clip_table.hex";
    end
    $readmemh(path, vectors);
    $display("clip table: %0d vectors from %0s", COUNT, path);

    // Look up every index, then random ones
    index = ~vectors[0][23:16];
    #1;
    errors = 0;
    for (number = 0; number < COUNT; number = number + 1) begin
      index = vectors[number][23:16];
      #1;
      if (scale !== vectors[number][15:0]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("clip table: index %0d: got %0d, expected %0d", index, scale, vectors[number][15:0]);
        end
      end
      if ((number + 1) % 512 == 0) begin
        $display("clip table: %0d vectors checked, %0d errors", number + 1, errors);
      end
    end

    if (errors == 0) begin
      $display("clip table: PASS, %0d vectors", COUNT);
    end else begin
      $display("clip table: FAIL, %0d errors in %0d vectors", errors, COUNT);
    end
    $finish;
  end

endmodule
