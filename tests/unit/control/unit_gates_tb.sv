// Unit clock gates after reset

package unit_gate_edges;
  bit counting;
  int edges[string];
endpackage

// Count the gated clock edges of each clock gate cell
module unit_gate_monitor (
  input wire GCLK
);

  always @(posedge GCLK) begin
    if (unit_gate_edges::counting) unit_gate_edges::edges[$sformatf("%m")] += 1;
  end

endmodule

// The gates are cells on RTL and on netlists alike, so the monitor binds to the cell.
bind ICGx1_ASAP7_75t_L unit_gate_monitor monitor (.GCLK(GCLK));

module unit_gates_tb;

  localparam IDLE_CYCLES = 64;

  real period_ns;
  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;
  integer failures;
  integer checked;

  wire in_ready;
  wire out_valid;
  wire out_sos;
  wire [63:0] out_data;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire [7:0] scan_out;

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
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (8'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Clock generation, rising edges aligned
  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Count the edges of each unit gate, by the gate's name
  function automatic integer unit_edges(input string unit);
    string name;
    integer position;
    unit_edges = 0;
    foreach (unit_gate_edges::edges[name]) begin
      for (position = 0; position + unit.len() <= name.len(); position = position + 1) begin
        if (name.substr(position, position + unit.len() - 1) == unit) unit_edges = unit_edges + unit_gate_edges::edges[name];
      end
    end
  endfunction

  // Check the edges of every unit gate in one window
  task automatic check_window(input string window, input integer expect_edges);
    integer index;
    integer count;
    for (index = 0; index < 5; index = index + 1) begin
      count = unit_edges(unit_name(index));
      if (expect_edges != 0 && count == 0) begin
        failures = failures + 1;
        $display("BENCH FAIL: %s passed no edge %s, so the gate was not found", unit_name(index), window);
      end else if (expect_edges == 0 && count != 0) begin
        failures = failures + 1;
        $display("BENCH FAIL: %s passed %0d edges %s with no pass running", unit_name(index), count, window);
      end else begin
        $display("unit gates: %s passed %0d edges %s", unit_name(index), count, window);
      end
    end
    unit_gate_edges::edges.delete();
  endtask

  function automatic string unit_name(input integer index);
    case (index)
      0: unit_name = "u_lane0_gate";
      1: unit_name = "u_lane1_gate";
      2: unit_name = "u_twiddle_gate";
      3: unit_name = "u_clipper_gate";
      default: unit_name = "u_projector_gate";
    endcase
  endfunction

  // Hold the core reset for some cycles, then idle
  // The synchronizer's two flops take the release at the first and second edges after it, so the
  // gates pass edges up to the second edge and none from the third while no symbol is in the block.
  task automatic core_reset_pulse(input integer cycles);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    unit_gate_edges::counting = 1'b1;
    repeat (cycles + 2) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    check_window($sformatf("in a reset of %0d cycles", cycles), 1);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    check_window("from the third edge after the reset", 0);
    checked = checked + 1;
  endtask

  // Watchdog
  initial begin
    #(period_ns * 10000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Power-on reset, then two core resets alone
  initial begin
    failures = 0;
    checked = 0;
    unit_gate_edges::counting = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    core_reset_pulse(8);
    core_reset_pulse(1);
    core_reset_pulse(3);
    if (checked != 3) $display("BENCH FAIL: %0d of 3 resets checked", checked);
    else if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d unit gate checks failed", failures);
    $finish;
  end

endmodule
