// Wrapper unit test

module papr_wrappers_tb;

  // clk_core at 1 GHz
  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  // random numbers
  reg [63:0] random_state = 64'hA0761D6478BD642F;

  function [31:0] random32;
    input integer unused;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      random32 = random_state[47:16];
    end
  endfunction

  integer errors = 0;

  task fail;
    input [8*64-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at %0t: %0s", $time, message);
    end
  endtask

  // memories
  reg          memory_test_enable = 1'b0;
  reg          grid_enable = 1'b0;
  reg          grid_write = 1'b0;
  reg  [7:0]   grid_address = 8'd0;
  reg  [127:0] grid_write_data = 128'd0;
  wire [127:0] grid_read_data;
  reg          spectrum_enable = 1'b0;
  reg          spectrum_write = 1'b0;
  reg  [6:0]   spectrum_address = 7'd0;
  reg  [63:0]  spectrum_write_data = 64'd0;
  wire [63:0]  spectrum_read_data;

  papr_sram_grid u_grid (
    .clk         (clk),
    .test_enable (memory_test_enable),
    .enable      (grid_enable),
    .write       (grid_write),
    .address     (grid_address),
    .write_data  (grid_write_data),
    .read_data   (grid_read_data)
  );

  papr_sram_spectrum u_spectrum (
    .clk         (clk),
    .test_enable (memory_test_enable),
    .enable      (spectrum_enable),
    .write       (spectrum_write),
    .address     (spectrum_address),
    .write_data  (spectrum_write_data),
    .read_data   (spectrum_read_data)
  );

  // ungated macros on the same inputs
  wire [127:0] grid_reference_data;
  wire [63:0]  spectrum_reference_data;

  fakeram_256x128 u_grid_reference (
    .clk     (clk),
    .ce_in   (grid_enable),
    .we_in   (grid_write),
    .addr_in (grid_address),
    .wd_in   (grid_write_data),
    .rd_out  (grid_reference_data)
  );

  fakeram7_128x64 u_spectrum_reference (
    .clk     (clk),
    .ce_in   (spectrum_enable),
    .we_in   (spectrum_write),
    .addr_in (spectrum_address),
    .wd_in   (spectrum_write_data),
    .rd_out  (spectrum_reference_data)
  );

  // clock gate
  reg  gate_enable = 1'b0;
  reg  test_enable = 1'b0;
  wire gated_clock;

  papr_clock_gate u_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // reset synchronizer
  reg  reset_n = 1'b0;
  wire port_reset;
  wire reset;

  papr_reset_sync u_reset (
    .clock      (clk),
    .reset_n    (reset_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  // reference memories
  reg [127:0] grid_model [0:255];
  reg [63:0]  spectrum_model [0:127];
  reg [127:0] grid_expected;
  reg [63:0]  spectrum_expected;
  reg         grid_known = 1'b0;
  reg         spectrum_known = 1'b0;
  integer     index;
  integer     cycle;
  integer     grid_reads = 0;
  integer     grid_holds = 0;

  // reference gate and synchronizer
  reg     gate_open;
  integer gated_edges = 0;
  integer expected_edges = 0;
  reg     stage_one = 1'b0;
  reg     stage_two = 1'b0;
  reg     stage_three = 1'b0;
  reg     reset_known = 1'b0;
  integer reset_edges = 0;
  integer entries_checked = 0;
  integer releases_checked = 0;

  always @(posedge gated_clock)
    gated_edges = gated_edges + 1;

  // macro clock edges
  // Count only edges that reach 1, because the gate latch is unknown until the first low phase.
  reg     memory_checks = 1'b0;
  reg     grid_edge_seen = 1'b0;
  reg     spectrum_edge_seen = 1'b0;
  integer grid_edges = 0;
  integer spectrum_edges = 0;
  integer grid_open_cycles = 0;
  integer spectrum_open_cycles = 0;
  integer test_cycles = 0;
  integer compared_cycles = 0;
  integer grid_differences;
  integer spectrum_differences;

  always @(posedge u_grid.u_macro.clk)
    if (u_grid.u_macro.clk === 1'b1) begin
      grid_edge_seen = 1'b1;
      grid_edges = grid_edges + 1;
    end

  always @(posedge u_spectrum.u_macro.clk)
    if (u_spectrum.u_macro.clk === 1'b1) begin
      spectrum_edge_seen = 1'b1;
      spectrum_edges = spectrum_edges + 1;
    end

  // compare with the ungated macros every cycle
  // The memory inputs change only at falling edges, so they still hold the values of this edge.
  always @(posedge clk) begin
    #0.2;
    if (memory_checks) begin
      if (grid_edge_seen !== (grid_enable | memory_test_enable))
        fail("grid macro clock edge against enable and test_enable");
      if (spectrum_edge_seen !== (spectrum_enable | memory_test_enable))
        fail("spectrum macro clock edge against enable and test_enable");
      if (grid_enable | memory_test_enable)
        grid_open_cycles = grid_open_cycles + 1;
      if (spectrum_enable | memory_test_enable)
        spectrum_open_cycles = spectrum_open_cycles + 1;
      if (memory_test_enable)
        test_cycles = test_cycles + 1;
      if (grid_read_data !== grid_reference_data)
        fail("grid read data against the ungated macro");
      if (spectrum_read_data !== spectrum_reference_data)
        fail("spectrum read data against the ungated macro");
      compared_cycles = compared_cycles + 1;
    end
    grid_edge_seen = 1'b0;
    spectrum_edge_seen = 1'b0;
  end

  integer seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'b0, seed};

    // fill both memories through the ports
    $display("wrappers: memory fill");
    @(negedge clk);
    memory_checks = 1'b1;
    for (index = 0; index < 256; index = index + 1) begin
      grid_enable = 1'b1;
      grid_write = 1'b1;
      grid_address = index;
      grid_write_data = {random32(0), random32(0), random32(0), random32(0)};
      grid_model[index] = grid_write_data;
      spectrum_enable = 1'b1;
      spectrum_write = 1'b1;
      spectrum_address = index;
      spectrum_write_data = {random32(0), random32(0)};
      spectrum_model[index % 128] = spectrum_write_data;
      @(negedge clk);
    end

    // random accesses, with the enable low in some cycles
    $display("wrappers: random memory accesses, test_enable high in cycles 8000 to 9999");
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      memory_test_enable = (cycle >= 8000 && cycle < 10000) || random32(0) % 16 == 0;
      grid_enable = random32(0) % 4 != 0;
      grid_write = random32(0) % 3 == 0;
      grid_address = random32(0);
      grid_write_data = {random32(0), random32(0), random32(0), random32(0)};
      spectrum_enable = random32(0) % 4 != 0;
      spectrum_write = random32(0) % 3 == 0;
      spectrum_address = random32(0);
      spectrum_write_data = {random32(0), random32(0)};
      @(posedge clk);
      if (grid_enable) begin
        grid_expected = grid_model[grid_address];
        if (grid_write)
          grid_model[grid_address] = grid_write_data;
        grid_known = 1'b1;
        grid_reads = grid_reads + 1;
      end else begin
        grid_holds = grid_holds + 1;
      end
      if (spectrum_enable) begin
        spectrum_expected = spectrum_model[spectrum_address];
        if (spectrum_write)
          spectrum_model[spectrum_address] = spectrum_write_data;
        spectrum_known = 1'b1;
      end
      @(negedge clk);
      if (grid_known && grid_read_data !== grid_expected)
        fail("grid read data");
      if (spectrum_known && spectrum_read_data !== spectrum_expected)
        fail("spectrum read data");
    end
    grid_enable = 1'b0;
    spectrum_enable = 1'b0;
    memory_test_enable = 1'b0;
    $display("wrappers:   %0d grid accesses, %0d idle cycles", grid_reads, grid_holds);

    // compare the final contents with the ungated macros
    @(negedge clk);
    grid_differences = 0;
    for (index = 0; index < 256; index = index + 1)
      if (u_grid.u_macro.memory[index] !== u_grid_reference.memory[index])
        grid_differences = grid_differences + 1;
    spectrum_differences = 0;
    for (index = 0; index < 128; index = index + 1)
      if (u_spectrum.u_macro.memory[index] !== u_spectrum_reference.memory[index])
        spectrum_differences = spectrum_differences + 1;
    $display("wrappers:   final contents, %0d of 256 grid and %0d of 128 spectrum words differ from the ungated macros",
             grid_differences, spectrum_differences);
    if (grid_differences != 0)
      fail("grid contents against the ungated macro");
    if (spectrum_differences != 0)
      fail("spectrum contents against the ungated macro");

    // enables that change in both clock phases
    $display("wrappers: clock gate");
    gated_edges = 0;
    expected_edges = 0;
    for (cycle = 0; cycle < 5000; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      gate_open = gate_enable | test_enable;
      if (gated_clock !== gate_open)
        fail("gated clock after the rising edge");
      if (gate_open)
        expected_edges = expected_edges + 1;
      gate_enable = random32(0) % 2;
      test_enable = random32(0) % 5 == 0;
      #0.2;
      if (gated_clock !== gate_open)
        fail("gated clock changed while the clock was high");
      @(negedge clk);
      #0.1;
      if (gated_clock !== 1'b0)
        fail("gated clock high while the clock was low");
      gate_enable = random32(0) % 2;
      test_enable = random32(0) % 5 == 0;
    end
    @(posedge clk);
    #0.1;
    if (gate_enable | test_enable)
      expected_edges = expected_edges + 1;
    if (gated_edges != expected_edges)
      fail("gated clock edge count");
    $display("wrappers:   %0d gated edges of %0d cycles", gated_edges, cycle);

    // reset pin changes at any point of the cycle
    $display("wrappers: reset synchronizer");
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge clk);
      #((random32(0) % 90) * 0.01);
      if (random32(0) % 6 == 0)
        reset_n = ~reset_n;
    end
    $display("wrappers:   %0d reset edges checked, %0d entries and %0d releases timed", reset_edges,
             entries_checked, releases_checked);
    if (entries_checked == 0 || releases_checked == 0)
      fail("no full reset entry or release");

    // macro clock edges over the whole run
    $display("wrappers: macro clock edges");
    $display("wrappers:   grid %0d edges in %0d cycles with enable or test_enable", grid_edges, grid_open_cycles);
    $display("wrappers:   spectrum %0d edges in %0d cycles with enable or test_enable", spectrum_edges,
             spectrum_open_cycles);
    $display("wrappers:   %0d cycles compared with the ungated macros, %0d with test_enable high", compared_cycles,
             test_cycles);
    if (grid_edges != grid_open_cycles)
      fail("grid macro clock edge count");
    if (spectrum_edges != spectrum_open_cycles)
      fail("spectrum macro clock edge count");

    if (errors == 0)
      $display("PASS papr_wrappers");
    else
      $display("FAIL papr_wrappers with %0d errors", errors);
    $finish;
  end

  // synchronizer reference
  always @(posedge clk) begin
    #0.05;
    if (reset_known && port_reset !== stage_two)
      fail("port reset");
    if (reset_known && reset !== stage_three)
      fail("logic reset");
  end

  always @(posedge clk) begin
    stage_three <= stage_two;
    stage_two <= stage_one;
    stage_one <= ~reset_n;
    if (stage_three !== stage_two)
      reset_edges = reset_edges + 1;
    if (stage_two === 1'b1)
      reset_known <= 1'b1;
  end

  // count the edges since the last pin change
  integer low_run = 0;
  integer high_run = 0;
  integer run_before = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      if (low_run == 0)
        run_before = high_run;
      low_run = low_run + 1;
      high_run = 0;
    end else begin
      if (high_run == 0)
        run_before = low_run;
      high_run = high_run + 1;
      low_run = 0;
    end
  end

  // check both outputs against the counts
  always @(posedge clk) begin
    #0.05;
    if (reset_known && run_before >= 3) begin
      if (low_run == 1 || low_run == 2) begin
        if (port_reset !== (low_run == 2) || reset !== 1'b0)
          fail("reset entry earlier than three edges");
      end
      if (low_run == 3) begin
        if (port_reset !== 1'b1 || reset !== 1'b1)
          fail("reset entry later than three edges");
        entries_checked = entries_checked + 1;
      end
      if (high_run == 1 || high_run == 2) begin
        if (port_reset !== (high_run == 1) || reset !== 1'b1)
          fail("reset release earlier than three edges");
      end
      if (high_run == 3) begin
        if (port_reset !== 1'b0 || reset !== 1'b0)
          fail("reset release later than three edges");
        releases_checked = releases_checked + 1;
      end
    end
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL papr_wrappers watchdog");
    $finish;
  end

endmodule
