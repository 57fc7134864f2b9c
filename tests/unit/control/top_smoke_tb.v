// Top-level smoke test against the model

`timescale 1ns/1ps

module top_smoke_tb;

  parameter DEPTH = 32;
  parameter SYMBOLS = 3;

  localparam BEATS = 128 * SYMBOLS;

  // Phase-aligned clocks, clk_cfg at half rate
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;

  initial begin
    #0.5;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      clk_cfg = 1'b1;
      #1.0;
      clk_cfg = 1'b0;
      #1.0;
    end
  end

  reg         rst_core_n = 1'b0;
  reg         rst_cfg_n = 1'b0;
  reg         in_valid = 1'b0;
  wire        in_ready;
  reg         in_sos = 1'b0;
  reg  [63:0] in_data = 64'd0;
  wire        out_valid;
  reg         out_ready = 1'b0;
  wire        out_sos;
  wire [63:0] out_data;
  reg         cfg_awvalid = 1'b0;
  wire        cfg_awready;
  reg  [7:0]  cfg_awaddr = 8'd0;
  reg         cfg_wvalid = 1'b0;
  wire        cfg_wready;
  reg  [31:0] cfg_wdata = 32'd0;
  reg  [3:0]  cfg_wstrb = 4'hf;
  wire        cfg_bvalid;
  reg         cfg_bready = 1'b0;
  wire [1:0]  cfg_bresp;
  reg         cfg_arvalid = 1'b0;
  wire        cfg_arready;
  reg  [7:0]  cfg_araddr = 8'd0;
  wire        cfg_rvalid;
  reg         cfg_rready = 1'b0;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire [7:0]  scan_out;

  papr #(.REGFILE_DEPTH(DEPTH)) dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sos      (in_sos),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_sos     (out_sos),
    .out_data    (out_data),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Stimulus: configuration words and input beats, expected output beats
  reg [31:0] settings [0:11];
  reg [63:0] input_beats [0:BEATS-1];
  reg [63:0] expected_beats [0:BEATS-1];
  reg [1023:0] case_path;

  integer cycle = 0;
  integer sent = 0;
  integer received = 0;
  integer errors = 0;
  integer first_beat_cycle [0:SYMBOLS-1];
  integer index;
  reg     streaming = 1'b0;
  reg     sent_pending = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Write one register over AXI4-Lite
  task write_register;
    input [7:0]  address;
    input [31:0] data;
    reg address_taken;
    reg data_taken;
    reg response_taken;
    begin
      @(negedge clk_cfg);
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      cfg_bready = 1'b1;
      while (cfg_awvalid || cfg_wvalid) begin
        address_taken = cfg_awvalid & cfg_awready;
        data_taken = cfg_wvalid & cfg_wready;
        @(negedge clk_cfg);
        if (address_taken)
          cfg_awvalid = 1'b0;
        if (data_taken)
          cfg_wvalid = 1'b0;
      end
      response_taken = 1'b0;
      while (!response_taken) begin
        response_taken = cfg_bvalid & cfg_bready;
        @(negedge clk_cfg);
      end
      cfg_bready = 1'b0;
    end
  endtask

  // Send the input beats back to back
  always @(negedge clk_core) begin
    if (sent_pending)
      sent = sent + 1;
    in_valid = streaming && (sent < BEATS);
    in_data = (sent < BEATS) ? input_beats[sent] : 64'd0;
    in_sos = (sent % 128) == 0;
    sent_pending = in_valid & in_ready;
  end

  // Take every output beat and compare it
  always @(negedge clk_core) begin
    if (out_valid && out_ready) begin
      if (out_sos != ((received % 128) == 0)) begin
        errors = errors + 1;
        $display("ERROR beat %0d out_sos %0d", received, out_sos);
      end
      if ((received % 128) == 0)
        first_beat_cycle[received / 128] = cycle;
      if (out_data !== expected_beats[received]) begin
        errors = errors + 1;
        if (errors < 12)
          $display("ERROR symbol %0d beat %0d: %h, expected %h", received / 128, received % 128, out_data, expected_beats[received]);
      end
      received = received + 1;
      if (received % 128 == 0)
        $display("top_smoke_tb: symbol %0d out, first beat in cycle %0d", received / 128 - 1, first_beat_cycle[received / 128 - 1]);
    end
    out_ready = 1'b1;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "build/control/smoke/";
    end
    $readmemh({case_path, "settings.hex"}, settings);
    $readmemh({case_path, "input.hex"}, input_beats);
    $readmemh({case_path, "expected.hex"}, expected_beats);

    repeat (8) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    // Program threshold, step, spill cap, iterations and the mask, then apply
    write_register(8'h08, settings[0]);
    write_register(8'h0C, settings[1]);
    write_register(8'h10, settings[2]);
    write_register(8'h14, settings[3]);
    for (index = 0; index < 8; index = index + 1) begin
      write_register(8'h20 + 4 * index, settings[4 + index]);
    end
    write_register(8'h00, 32'd1);
    $display("top_smoke_tb: configuration applied in cycle %0d", cycle);

    streaming = 1'b1;
    while (received < BEATS && cycle < 200000) begin
      @(posedge clk_core);
    end

    for (index = 1; index < SYMBOLS; index = index + 1) begin
      $display("FIGURE symbol_cycles %0d", first_beat_cycle[index] - first_beat_cycle[index - 1]);
    end
    if (received == BEATS && errors == 0)
      $display("top_smoke_tb: PASS, depth %0d, %0d symbols", DEPTH, SYMBOLS);
    else
      $display("top_smoke_tb: FAIL, %0d beats received, %0d errors", received, errors);
    $finish;
  end

endmodule
