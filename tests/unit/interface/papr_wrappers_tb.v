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
    .clk        (clk),
    .enable     (grid_enable),
    .write      (grid_write),
    .address    (grid_address),
    .write_data (grid_write_data),
    .read_data  (grid_read_data)
  );

  papr_sram_spectrum u_spectrum (
    .clk        (clk),
    .enable     (spectrum_enable),
    .write      (spectrum_write),
    .address    (spectrum_address),
    .write_data (spectrum_write_data),
    .read_data  (spectrum_read_data)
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

  initial begin
    // fill both memories through the ports
    $display("wrappers: memory fill");
    @(negedge clk);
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
    $display("wrappers: random memory accesses");
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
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
    $display("wrappers:   %0d grid accesses, %0d idle cycles", grid_reads, grid_holds);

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
