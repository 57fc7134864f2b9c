// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module reset_known_tb;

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
  wire        in_ready;
  wire        out_valid;
  wire        out_sos;
  wire [63:0] out_data;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire [1:0]  cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire [7:0]  scan_out;

  papr dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_sos      (1'b0),
    .in_data     (64'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_sos     (out_sos),
    .out_data    (out_data),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (8'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (8'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Sequencer controls of macros, register file and units
  wire controls = ^{
    dut.u_sequencer.grid0_enable, dut.u_sequencer.grid0_write, dut.u_sequencer.grid0_address,
    dut.u_sequencer.grid1_enable, dut.u_sequencer.grid1_write, dut.u_sequencer.grid1_address,
    dut.u_sequencer.input_enable, dut.u_sequencer.correction_enable, dut.u_sequencer.correction_write,
    dut.u_sequencer.write_select, dut.u_sequencer.read_select,
    dut.u_sequencer.word_source, dut.u_sequencer.result_source,
    dut.u_sequencer.capture0, dut.u_sequencer.capture1, dut.u_sequencer.load,
    dut.u_sequencer.butterfly_enable, dut.u_sequencer.clipper_enable, dut.u_sequencer.projector_enable,
    dut.u_sequencer.grid_release, dut.u_sequencer.correction_full, dut.u_sequencer.busy,
    dut.u_sequencer.process_grid
  };
  wire ports = ^{in_ready, out_valid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, scan_out};

  integer cycle;
  integer errors = 0;

  initial begin
    repeat (12) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (controls === 1'bx || ports === 1'bx || ^dut.read_data === 1'bx) begin
        errors = errors + 1;
        if (errors < 5)
          $display("ERROR cycle %0d after reset: unknown controls %b ports %b", cycle, controls, ports);
      end
    end
    if (errors == 0)
      $display("reset_known_tb: PASS, no unknown control in 200 cycles after reset");
    else
      $display("reset_known_tb: FAIL, %0d cycles with unknown controls", errors);
    $finish;
  end

endmodule
