// Pass latency and register file depth bench

module papr_latency_tb #(
  parameter REGFILE_DEPTH = 32
);

  localparam BEATS = 128;
  localparam SYMBOLS = 4;
  localparam SET_WORDS = 12;

  // Pass kinds
  localparam LOAD = 0;
  localparam WIDE = 1;
  localparam NARROW = 2;
  localparam CLIP = 3;
  localparam PROJECTION = 4;

  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;
  reg in_valid;
  wire in_ready;
  reg in_sos;
  reg [63:0] in_data;
  wire out_valid;
  wire out_sos;
  wire [63:0] out_data;
  reg cfg_awvalid;
  wire cfg_awready;
  reg [7:0] cfg_awaddr;
  reg cfg_wvalid;
  wire cfg_wready;
  reg [31:0] cfg_wdata;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire [7:0] scan_out;

  papr #(.REGFILE_DEPTH(REGFILE_DEPTH)) dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sos(in_sos),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_sos(out_sos),
    .out_data(out_data),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(4'hf),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b1),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_araddr(8'h0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b1),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // Macro pins
  wire grid_enable [0:1];
  wire grid_write [0:1];
  wire [7:0] grid_address [0:1];
  wire correction_enable [0:1];
  wire correction_write [0:1];
  wire [6:0] correction_address [0:1];
  wire input_enable [0:1];
  wire input_write [0:1];
  assign grid_enable[0] = dut.u_grid0.u_macro.ce_in;
  assign grid_write[0] = dut.u_grid0.u_macro.we_in;
  assign grid_address[0] = dut.u_grid0.u_macro.addr_in;
  assign grid_enable[1] = dut.u_grid1.u_macro.ce_in;
  assign grid_write[1] = dut.u_grid1.u_macro.we_in;
  assign grid_address[1] = dut.u_grid1.u_macro.addr_in;
  assign correction_enable[0] = dut.u_corr0.u_macro.ce_in;
  assign correction_write[0] = dut.u_corr0.u_macro.we_in;
  assign correction_address[0] = dut.u_corr0.u_macro.addr_in;
  assign correction_enable[1] = dut.u_corr1.u_macro.ce_in;
  assign correction_write[1] = dut.u_corr1.u_macro.we_in;
  assign correction_address[1] = dut.u_corr1.u_macro.addr_in;
  assign input_enable[0] = dut.u_input0.u_macro.ce_in;
  assign input_write[0] = dut.u_input0.u_macro.we_in;
  assign input_enable[1] = dut.u_input1.u_macro.ce_in;
  assign input_write[1] = dut.u_input1.u_macro.we_in;

  reg [63:0] input_beats [0:SYMBOLS*BEATS-1];
  reg [63:0] expected_beats [0:SYMBOLS*BEATS-1];
  reg [31:0] set_words [0:2*SET_WORDS-1];

  integer cycle;
  integer failures;
  integer symbols_out;
  integer out_beat;
  integer first_beat [0:SYMBOLS-1];

  // Latency records
  integer read_cycle [0:1][0:255];
  integer write_cycle [0:255];
  integer grid_writes;
  integer pass_number;
  integer pass_start;
  integer last_write;
  integer source_grid;
  integer worst_latency [0:4];
  integer worst_pair [0:4];
  integer longest_pass [0:4];
  integer passes_seen [0:4];
  integer projection_writes;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
      clk_core = 1'b1;
      clk_cfg = 1'b0;
      #0.5;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic integer pass_kind(input integer number);
    if (number == 0) pass_kind = LOAD;
    else if (number == 11) pass_kind = CLIP;
    else if (number == 9 || number == 10 || number == 12 || number == 13) pass_kind = NARROW;
    else pass_kind = WIDE;
  endfunction

  // Word distance of the butterfly partner in grid pass number 1 to 21
  function automatic integer partner_distance(input integer number);
    integer span;
    span = number <= 10 ? 512 >> (number - 1) : 1 << (number - 12);
    partner_distance = span / 4;
  endfunction

  task automatic close_pass(input integer kind, input integer number);
    integer word;
    integer partner;
    integer latency;
    integer pair;
    integer distance;
    if (kind != LOAD && kind != PROJECTION) begin
      distance = kind == WIDE ? partner_distance(number) : 0;
      for (word = 0; word < 256; word = word + 1) begin
        latency = write_cycle[word] - read_cycle[source_grid][word];
        if (latency > worst_latency[kind]) worst_latency[kind] = latency;
        if (distance != 0) begin
          partner = word ^ distance;
          pair = write_cycle[word] - read_cycle[source_grid][partner];
          if (pair > latency) latency = pair;
        end
        if (latency > worst_pair[kind]) worst_pair[kind] = latency;
      end
    end
    if (last_write - pass_start + 1 > longest_pass[kind]) longest_pass[kind] = last_write - pass_start + 1;
    passes_seen[kind] = passes_seen[kind] + 1;
  endtask

  // Pin monitor, sampled in the cycle in which the pins hold the request
  always @(negedge clk_core) begin : monitor
    integer grid;
    integer macro;
    integer word;
    integer latency;
    for (grid = 0; grid < 2; grid = grid + 1) begin
      if (grid_enable[grid] === 1'b1 && grid_write[grid] === 1'b0) begin
        if (pass_start < 0) pass_start = cycle;
        read_cycle[grid][grid_address[grid]] = cycle;
      end
    end
    for (macro = 0; macro < 2; macro = macro + 1) begin
      if (input_enable[macro] === 1'b1 && input_write[macro] === 1'b0 && pass_start < 0) pass_start = cycle;
    end
    for (grid = 0; grid < 2; grid = grid + 1) begin
      if (grid_enable[grid] === 1'b1 && grid_write[grid] === 1'b1) begin
        source_grid = 1 - grid;
        write_cycle[grid_address[grid]] = cycle;
        last_write = cycle;
        grid_writes = grid_writes + 1;
        if (grid_writes == 256) begin
          close_pass(pass_kind(pass_number), pass_number);
          pass_number = pass_number + 1;
          grid_writes = 0;
          pass_start = -1;
        end
      end
    end

    // Projection: correction word 2q + 1 against grid word q or q + 192
    for (macro = 0; macro < 2; macro = macro + 1) begin
      if (correction_enable[macro] === 1'b1 && correction_write[macro] === 1'b1) begin
        word = correction_address[macro] / 2;
        word = word < 32 ? word : word + 192;
        latency = cycle - read_cycle[1][word];
        if (correction_address[macro] % 2 == 1 && latency > worst_latency[PROJECTION]) worst_latency[PROJECTION] = latency;
        if (latency > worst_pair[PROJECTION]) worst_pair[PROJECTION] = latency;
        last_write = cycle;
        projection_writes = projection_writes + 1;
        if (projection_writes == BEATS) begin
          close_pass(PROJECTION, 22);
          projection_writes = 0;
          pass_number = 0;
          pass_start = -1;
        end
      end
    end
  end

  // Output check
  always @(negedge clk_core) begin
    if (out_valid === 1'b1 && symbols_out < SYMBOLS) begin
      if (out_beat == 0) first_beat[symbols_out] = cycle + 1;
      if (out_data !== expected_beats[symbols_out * BEATS + out_beat] || out_sos !== (out_beat == 0)) begin
        failures = failures + 1;
      end
      out_beat = out_beat + 1;
      if (out_beat == BEATS) begin
        $display("latency: symbol %0d out at cycle %0d", symbols_out, cycle);
        out_beat = 0;
        symbols_out = symbols_out + 1;
      end
    end
  end

  task automatic cfg_step;
    @(negedge clk_core);
    while (clk_cfg !== 1'b1) @(negedge clk_core);
  endtask

  task automatic write_register(input [7:0] address, input [31:0] data);
    integer aw_done;
    integer w_done;
    cfg_step;
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    aw_done = 0;
    w_done = 0;
    while (aw_done == 0 || w_done == 0) begin
      if (cfg_awvalid && cfg_awready === 1'b1) aw_done = 1;
      if (cfg_wvalid && cfg_wready === 1'b1) w_done = 1;
      cfg_step;
      if (aw_done != 0) cfg_awvalid = 1'b0;
      if (w_done != 0) cfg_wvalid = 1'b0;
    end
    while (cfg_bvalid !== 1'b1) cfg_step;
    cfg_step;
  endtask

  initial begin : run
    integer index;
    integer beat;
    integer interval;
    integer largest;
    integer kind;
    string names [0:4];
    integer limits [0:4];

    cycle = 0;
    failures = 0;
    symbols_out = 0;
    out_beat = 0;
    grid_writes = 0;
    pass_number = 0;
    pass_start = -1;
    last_write = 0;
    source_grid = 0;
    projection_writes = 0;
    for (kind = 0; kind < 5; kind = kind + 1) begin
      worst_latency[kind] = 0;
      worst_pair[kind] = 0;
      longest_pass[kind] = 0;
      passes_seen[kind] = 0;
    end
    for (index = 0; index < 256; index = index + 1) begin
      read_cycle[0][index] = 0;
      read_cycle[1][index] = 0;
      write_cycle[index] = 0;
    end
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    in_valid = 1'b0;
    in_sos = 1'b0;
    in_data = 64'h0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 8'h0;
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'h0;
    $readmemh("tests/cases/workload/input.hex", input_beats);
    $readmemh("tests/cases/workload/expected.hex", expected_beats);
    $readmemh("tests/cases/workload/sets.hex", set_words);
    $display("latency: REGFILE_DEPTH %0d, workload of %0d symbols", REGFILE_DEPTH, SYMBOLS);

    // Reset, then configure set 1 of the workload case
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_core);
    for (index = 0; index < 4; index = index + 1) write_register(8'h08 + 4 * index, set_words[SET_WORDS + index]);
    for (index = 0; index < 8; index = index + 1) write_register(8'h20 + 4 * index, set_words[SET_WORDS + 4 + index]);
    write_register(8'h00, 32'h1);

    // Stream the symbols back to back
    @(negedge clk_core);
    for (index = 0; index < SYMBOLS * BEATS; index = index + 1) begin
      in_valid = 1'b1;
      in_sos = index % BEATS == 0;
      in_data = input_beats[index];
      beat = 0;
      while (beat == 0) begin
        if (in_ready === 1'b1) beat = 1;
        @(negedge clk_core);
      end
    end
    in_valid = 1'b0;

    while (symbols_out < SYMBOLS && cycle < 130000) @(negedge clk_core);
    if (symbols_out < SYMBOLS) begin
      $display("latency: FAIL, %0d of %0d symbols out by cycle %0d", symbols_out, SYMBOLS, cycle);
      $finish;
    end

    // Report
    names[LOAD] = "load";
    names[WIDE] = "butterfly, span 4 to 512";
    names[NARROW] = "butterfly, span 2 and 1";
    names[CLIP] = "clip";
    names[PROJECTION] = "projection";
    limits[LOAD] = 0;
    limits[WIDE] = 12;
    limits[NARROW] = 12;
    limits[CLIP] = 18;
    limits[PROJECTION] = 18;
    $display("latency: row|pass|passes|latency|pair|limit|cycles");
    for (kind = 0; kind < 5; kind = kind + 1) begin
      if (limits[kind] == 0) begin
        $display("latency: row|%s|%0d|-|-|-|%0d", names[kind], passes_seen[kind], longest_pass[kind]);
      end else begin
        $display("latency: row|%s|%0d|%0d|%0d|%0d|%0d", names[kind], passes_seen[kind],
                 worst_latency[kind], worst_pair[kind], limits[kind], longest_pass[kind]);
      end
      if (limits[kind] != 0 && worst_latency[kind] > limits[kind]) failures = failures + 1;
      if (passes_seen[kind] == 0) failures = failures + 1;
    end
    largest = 0;
    for (index = 1; index < SYMBOLS; index = index + 1) begin
      interval = first_beat[index] - first_beat[index - 1];
      if (interval > largest) largest = interval;
    end
    $display("latency: symbol_cycles %0d", largest);
    if (failures != 0) $display("latency: FAIL, %0d failures", failures);
    else $display("latency: PASS");
    $finish;
  end

endmodule
