// Scan shift bench

`timescale 1ns / 1ps

module papr_scan_tb;

  // Chain lengths, 16 bits a chain with chain 0 lowest, and the chains that invert
  parameter [127:0] LENGTHS = 128'd0;
  parameter [7:0]   INVERTED = 8'd0;
  // Chains with falling-edge flops behind their first flop, which pass its bit on half a cycle
  // after it takes it and so shorten the chain by one shift cycle
  parameter [7:0]   FALLING_HEAD = 8'd0;
  parameter integer SEED = 1;

  localparam integer CHAINS = 8;
  localparam integer EXTRA = 16;
  localparam integer DEPTH = 4096;

  reg        clock;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

  papr dut (
    .clk_core    (clock),
    .clk_cfg     (clock),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .in_valid    (1'b0),
    .in_sos      (1'b0),
    .in_data     (64'd0),
    .out_ready   (1'b0),
    .cfg_awvalid (1'b0),
    .cfg_awaddr  (8'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bready  (1'b0),
    .cfg_arvalid (1'b0),
    .cfg_araddr  (8'd0),
    .cfg_rready  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  reg [7:0] pattern [0:DEPTH-1];
  integer length [0:CHAINS-1];
  integer first_known [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer matched [0:CHAINS-1];
  integer inverse [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer seed;
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer passed;
  integer failed;
  reg     bit;
  reg     ok;

  initial begin
    seed = SEED;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = LENGTHS[16*chain +: 16] - FALLING_HEAD[chain];
      first_known[chain] = -1;
      compared[chain] = 0;
      matched[chain] = 0;
      inverse[chain] = 0;
      unknown[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA;
    $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);

    // Shift a random pattern in and sample every chain end after each rising edge
    // scan_in changes 1 ns after a rising edge, as the shift constraints allow.
    clock = 1'b1;
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
      scan_in = pattern[cycle];
      #4 clock = 1'b0;
      #5 clock = 1'b1;
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit = scan_out[chain];
        if (bit !== 1'b0 && bit !== 1'b1) begin
          if (cycle >= length[chain] - 1)
            unknown[chain] = unknown[chain] + 1;
        end else begin
          if (first_known[chain] < 0)
            first_known[chain] = cycle;
          if (cycle >= length[chain] - 1) begin
            compared[chain] = compared[chain] + 1;
            if (bit == (pattern[cycle - length[chain] + 1][chain] ^ INVERTED[chain]))
              matched[chain] = matched[chain] + 1;
            if (bit == ~pattern[cycle - length[chain] + 1][chain])
              inverse[chain] = inverse[chain] + 1;
          end
        end
      end
    end

    // Judge each chain on its measured length, its polarity and every bit after the flush
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      ok = length[chain] > 0 && first_known[chain] + 1 == length[chain] && unknown[chain] == 0
           && compared[chain] >= EXTRA && matched[chain] == compared[chain];
      $display("chain %0d: length %0d (report %0d), polarity %0s (report %0s), %0d bits compared, %0d wrong, %0d unknown, %s",
               chain, first_known[chain] + 1, length[chain],
               compared[chain] == 0 ? "none" : inverse[chain] == compared[chain] ? "inverted" :
               inverse[chain] == 0 ? "true" : "none",
               INVERTED[chain] ? "inverted" : "true",
               compared[chain], compared[chain] - matched[chain], unknown[chain], ok ? "PASS" : "FAIL");
      if (ok)
        passed = passed + 1;
      else
        failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
