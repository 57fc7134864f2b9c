// Reset bench of the netlist

`timescale 1ns / 1ps

module papr_reset_tb;

  // Cycles of clk_cfg in reset and after it
  parameter integer HOLD = 10;
  parameter integer SETTLE = 10;

  reg         clk_core;
  reg         clk_cfg;
  reg         rst_core_n;
  reg         rst_cfg_n;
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

  // Every valid and ready input is held low, so that no handshake can clear a state that a reset
  // has missed.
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
    .out_ready   (1'b0),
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

  // Run clk_core at 1.0 ns and clk_cfg at 2.0 ns, rising together
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    #0.5;
    forever begin
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #0.5 clk_core = 1'b0;
      #0.5 clk_core = 1'b1;
      clk_cfg = 1'b0;
      #0.5 clk_core = 1'b0;
      #0.5;
    end
  end

  // Count the edges of each clock since its reset pin last changed
  integer core_edges;
  integer cfg_edges;

  always @(posedge clk_core)
    core_edges = core_edges + 1;

  always @(posedge clk_cfg)
    cfg_edges = cfg_edges + 1;

  // Ready and valid outputs cleared in reset (core ones first), and out_sos added after it
  localparam integer HELD = 7;
  localparam integer CORE_HELD = 2;
  localparam integer CONTROLS = 8;

  wire [HELD-1:0] held = {cfg_rvalid, cfg_bvalid, cfg_arready, cfg_wready, cfg_awready,
                          out_valid, in_ready};
  wire [CONTROLS-1:0] controls = {out_sos, held};

  function string control_name(input integer index);
    case (index)
      0: control_name = "in_ready";
      1: control_name = "out_valid";
      2: control_name = "cfg_awready";
      3: control_name = "cfg_wready";
      4: control_name = "cfg_arready";
      5: control_name = "cfg_bvalid";
      6: control_name = "cfg_rvalid";
      default: control_name = "out_sos";
    endcase
  endfunction

  integer samples [0:CONTROLS-1];
  integer good [0:CONTROLS-1];
  integer high [0:CONTROLS-1];
  integer passed;
  integer failed;
  integer index;
  integer cycle;

  // Judge one check and print its line
  task judge;
    input string phase;
    input string text;
    input        ok;
    begin
      $display("reset: %0s, %0s, %0s", phase, text, ok ? "PASS" : "FAIL");
      if (ok)
        passed = passed + 1;
      else
        failed = failed + 1;
    end
  endtask

  // Count unknown bits of a data output
  function integer unknown_bits;
    input [63:0] value;
    input integer width;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // Reset registers of the netlist with their RTL reset values
  `include "registers.vh"

  integer register_index;
  integer judged;
  integer matched;
  integer gated;
  integer gated_matched;
  integer shown;
  string  missed;
  reg     core_early;
  reg     cfg_early;

  // Judge the reset registers of one domain and name the first that miss
  task judge_registers;
    input string          phase;
    input string          moment;
    input string          domain;
    input [REGISTERS-1:0] selected;
    begin
      judged = 0;
      matched = 0;
      gated = 0;
      gated_matched = 0;
      shown = 0;
      missed = "";
      for (register_index = 0; register_index < REGISTERS; register_index = register_index + 1)
        if (selected[register_index]) begin
          judged = judged + 1;
          if (REGISTER_GATED[register_index])
            gated = gated + 1;
          if (register_state[register_index] === REGISTER_VALUE[register_index]) begin
            matched = matched + 1;
            if (REGISTER_GATED[register_index])
              gated_matched = gated_matched + 1;
          end else if (shown < 5) begin
            missed = $sformatf("%0s %0s=%b", missed, register_name(register_index),
                               register_state[register_index]);
            shown = shown + 1;
          end
        end
      if (matched != judged)
        $display("reset: %0s, %0s %0s registers off their reset value, first:%0s", phase, moment, domain, missed);
      judge(phase, $sformatf("%0s %0s reset registers %0d judged, %0d passed, %0d failed, behind clock gates %0d of %0d passed",
                             moment, domain, judged, matched, judged - matched, gated_matched, gated),
            judged > 0 && matched == judged);
    end
  endtask

  // Assert the chosen resets, sample the cleared outputs from edge 3 on, judge the reset registers
  // after edge 4 and at the end of the hold, release and judge the control outputs
  // A configuration copy in the core domain is judged only at the end of the hold, because it
  // loads the applied set, which the configuration reset may clear later than edge 4 of clk_core.
  // The control outputs are judged over the second half of the wait after the release, since
  // the AXI ready outputs toggle while the slave waits.
  task reset_phase;
    input string phase;
    input        core;
    input        cfg;
    begin
      @(negedge clk_core);
      $display("reset: %0s asserted at %0.1f ns", phase, $realtime);
      if (core) begin
        rst_core_n = 1'b0;
        core_edges = 0;
      end
      if (cfg) begin
        rst_cfg_n = 1'b0;
        cfg_edges = 0;
      end

      for (index = 0; index < CONTROLS; index = index + 1) begin
        samples[index] = 0;
        good[index] = 0;
      end
      core_early = 1'b0;
      cfg_early = 1'b0;
      repeat (2 * HOLD) begin
        @(negedge clk_core);
        for (index = 0; index < HELD; index = index + 1)
          if (index < CORE_HELD ? core && core_edges >= 3 : cfg && cfg_edges >= 3) begin
            samples[index] = samples[index] + 1;
            if (held[index] === 1'b0)
              good[index] = good[index] + 1;
          end
        if (core && !core_early && core_edges >= 4) begin
          judge_registers(phase, "after edge 4", "core", RESET_BY_RST_CORE_N & ~REGISTER_COPY);
          core_early = 1'b1;
        end
        if (cfg && !cfg_early && cfg_edges >= 4) begin
          judge_registers(phase, "after edge 4", "configuration", RESET_BY_RST_CFG_N & ~REGISTER_COPY);
          cfg_early = 1'b1;
        end
      end
      for (index = 0; index < HELD; index = index + 1)
        if (index < CORE_HELD ? core : cfg)
          judge(phase, $sformatf("in reset %0s low in %0d of %0d samples", control_name(index),
                                 good[index], samples[index]),
                samples[index] > 0 && good[index] == samples[index]);
      if (core && !core_early)
        judge(phase, "after edge 4 core reset registers not judged within the hold", 1'b0);
      if (cfg && !cfg_early)
        judge(phase, "after edge 4 configuration reset registers not judged within the hold", 1'b0);
      if (core)
        judge_registers(phase, "before release", "core", RESET_BY_RST_CORE_N);
      if (cfg)
        judge_registers(phase, "before release", "configuration", RESET_BY_RST_CFG_N);

      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      $display("reset: %0s released at %0.1f ns", phase, $realtime);
      for (index = 0; index < CONTROLS; index = index + 1) begin
        samples[index] = 0;
        good[index] = 0;
        high[index] = 0;
      end
      for (cycle = 0; cycle < 2 * SETTLE; cycle = cycle + 1) begin
        @(negedge clk_core);
        if (cycle >= SETTLE)
          for (index = 0; index < CONTROLS; index = index + 1) begin
            samples[index] = samples[index] + 1;
            if (controls[index] === 1'b0 || controls[index] === 1'b1)
              good[index] = good[index] + 1;
            if (controls[index] === 1'b1)
              high[index] = high[index] + 1;
          end
      end
      for (index = 0; index < CONTROLS; index = index + 1)
        judge(phase, $sformatf("after reset %0s known in %0d of %0d samples, high in %0d",
                               control_name(index), good[index], samples[index], high[index]),
              samples[index] > 0 && good[index] == samples[index]);

      $display("reset: %0s, data outputs reported, not judged: out_data %h (%0d unknown bits), cfg_rdata %h (%0d), cfg_bresp %b, cfg_rresp %b, scan_out %b",
               phase, out_data, unknown_bits(out_data, 64), cfg_rdata, unknown_bits(cfg_rdata, 32),
               cfg_bresp, cfg_rresp, scan_out);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    core_edges = 0;
    cfg_edges = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("reset: every flop and SRAM output starts unknown");

    reset_phase("both resets", 1'b1, 1'b1);
    reset_phase("core reset", 1'b1, 1'b0);
    reset_phase("configuration reset", 1'b0, 1'b1);

    $display("reset: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
