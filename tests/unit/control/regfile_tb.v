// Register file random test

`timescale 1ns/1ps

module regfile_tb;

  parameter DEPTH = 32;
  parameter CYCLES = 20000;

  reg clk = 1'b0;
  reg reset = 1'b1;
  reg test_enable = 1'b0;

  always #0.5 clk = ~clk;

  reg  [8*DEPTH-1:0] write_select = {8*DEPTH{1'b0}};
  reg  [8*32-1:0]    write_data = {8*32{1'b0}};
  reg  [8*DEPTH-1:0] read_select = {8*DEPTH{1'b0}};
  wire [8*32-1:0]    read_data;

  papr_regfile #(.DEPTH(DEPTH)) dut (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_select (write_select),
    .write_data   (write_data),
    .read_select  (read_select),
    .read_data    (read_data)
  );

  // Reference contents and the samples still to be read
  reg [31:0] contents [0:DEPTH-1];
  reg        live [0:DEPTH-1];
  reg        chosen [0:DEPTH-1];
  reg [31:0] expected [0:7];
  reg        expecting [0:7];

  integer cycle;
  integer port;
  integer entry;
  integer tries;
  integer errors = 0;
  integer reads = 0;
  integer writes = 0;

  initial begin
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      live[entry] = 1'b0;
    end
    for (port = 0; port < 8; port = port + 1) begin
      expecting[port] = 1'b0;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);

      // Compare the reads of the previous cycle
      for (port = 0; port < 8; port = port + 1) begin
        if (expecting[port] && read_data[32*port +: 32] !== expected[port]) begin
          errors = errors + 1;
          if (errors < 10)
            $display("ERROR cycle %0d port %0d read %h expected %h", cycle, port, read_data[32*port +: 32], expected[port]);
        end
        if (!expecting[port] && read_data[32*port +: 32] !== 32'd0) begin
          errors = errors + 1;
          if (errors < 10)
            $display("ERROR cycle %0d port %0d read %h with no select", cycle, port, read_data[32*port +: 32]);
        end
      end

      // Pick reads among the live samples, one port each
      read_select = {8*DEPTH{1'b0}};
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        chosen[entry] = 1'b0;
      end
      for (port = 0; port < 8; port = port + 1) begin
        expecting[port] = 1'b0;
        if ($urandom % 3 != 0) begin
          entry = $urandom % DEPTH;
          if (live[entry] && !chosen[entry]) begin
            read_select[port*DEPTH + entry] = 1'b1;
            chosen[entry] = 1'b1;
            expecting[port] = 1'b1;
            expected[port] = contents[entry];
            reads = reads + 1;
          end
        end
      end
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        if (chosen[entry])
          live[entry] = 1'b0;
      end

      // Pick writes among free entries, including those read now
      write_select = {8*DEPTH{1'b0}};
      for (port = 0; port < 8; port = port + 1) begin
        write_data[32*port +: 32] = $urandom;
        if ($urandom % 2 == 0) begin
          for (tries = 0; tries < 4; tries = tries + 1) begin
            entry = $urandom % DEPTH;
            if (!live[entry] && write_select[port*DEPTH +: DEPTH] == {DEPTH{1'b0}}) begin
              write_select[port*DEPTH + entry] = 1'b1;
              live[entry] = 1'b1;
              contents[entry] = write_data[32*port +: 32];
              writes = writes + 1;
            end
          end
        end
      end

      if (cycle % 5000 == 0)
        $display("regfile_tb: cycle %0d, %0d writes, %0d reads, %0d errors", cycle, writes, reads, errors);
    end

    if (errors == 0)
      $display("regfile_tb: PASS, depth %0d, %0d writes, %0d reads", DEPTH, writes, reads);
    else
      $display("regfile_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
