// Vasteras-PAPR top-level testbench

module papr_tb;

  localparam BEATS = 128;
  localparam MAX_SYMBOLS = 16;
  localparam MAX_SETS = 16;
  localparam SET_WORDS = 12;
  localparam QUEUE = 16;

  localparam READY_HIGH = 0;
  localparam READY_LOW = 1;
  localparam READY_RANDOM = 2;
  localparam READY_DROPS = 3;
  localparam READY_SLOW = 4;

  localparam GAPS_NONE = 0;
  localparam GAPS_RANDOM = 1;
  localparam GAPS_FIXED = 2;

  localparam APPLY_AFTER_SOS = 0;
  localparam APPLY_AFTER_LAST = 1;

  // Clocks, resets and ports
  real period_ns;
  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;

  reg in_valid;
  wire in_ready;
  reg in_sos;
  reg [63:0] in_data;
  wire out_valid;
  reg out_ready;
  wire out_sos;
  wire [63:0] out_data;

  reg cfg_awvalid;
  wire cfg_awready;
  reg [7:0] cfg_awaddr;
  reg cfg_wvalid;
  wire cfg_wready;
  reg [31:0] cfg_wdata;
  reg [3:0] cfg_wstrb;
  wire cfg_bvalid;
  reg cfg_bready;
  wire [1:0] cfg_bresp;
  reg cfg_arvalid;
  wire cfg_arready;
  reg [7:0] cfg_araddr;
  wire cfg_rvalid;
  reg cfg_rready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  papr dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sos(in_sos),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sos(out_sos),
    .out_data(out_data),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  reg [63:0] input_beats [0:MAX_SYMBOLS*BEATS-1];
  reg [63:0] expected_beats [0:MAX_SYMBOLS*BEATS-1];
  reg [31:0] set_words [0:MAX_SETS*SET_WORDS-1];
  reg [7:0] symbol_set [0:MAX_SYMBOLS-1];
  integer symbol_count;
  string test;
  string case_path;
  integer seed;
  integer verbose;
  reg [31:0] random_state;

  // Bench state
  integer core_edges;
  integer idle_cycles;
  integer cycle_limit;
  integer monitor_on;
  integer ready_mode;
  integer ready_percent;
  integer drop_index;
  integer drop_count;
  integer input_epoch;
  integer check_plan;
  integer in_core_reset;
  integer core_window_first;
  integer core_window_last;
  integer cfg_window_first;
  integer cfg_window_last;

  integer expect_queue [0:QUEUE-1];
  integer expect_head;
  integer expect_tail;
  integer out_symbol;
  integer out_beat;
  integer out_mismatches;
  integer symbols_out;
  integer symbols_in;
  integer sos_accepted;
  integer last_sos_edge;
  integer beats_accepted;
  integer first_beat_edge [0:MAX_SYMBOLS-1];
  integer held_valid;
  reg held_sos;
  reg [63:0] held_data;

  reg [31:0] staging [0:SET_WORDS-1];
  reg [31:0] applied [0:SET_WORDS-1];
  integer applies_done;
  integer write_edge;
  integer read_edge;
  integer write_count;
  integer read_count;
  integer b_drop;
  integer r_drop;
  integer aw_delay;
  integer w_delay;
  integer ar_delay;
  integer expected_dropped;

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

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  // Failure and progress
  task automatic fail(input string message);
    $display("[%0d] %s: %s", core_edges, test, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s: %s", core_edges, test, message);
  endtask

  function automatic integer random_below(input integer limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    random_below = (random_state >> 8) % limit;
  endfunction

  // Watchdogs
  always @(negedge clk_core) begin
    idle_cycles = idle_cycles + 1;
    if (core_edges > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
    if (idle_cycles > 40000) begin
      fail("watchdog: no stream or register traffic for 40000 cycles");
    end
  end

  // Steps on the core and configuration clocks
  task automatic core_step;
    @(negedge clk_core);
  endtask

  task automatic core_steps(input integer count);
    repeat (count) @(negedge clk_core);
  endtask

  // The configuration sample point is the core falling edge in the high half of clk_cfg.
  task automatic cfg_step;
    @(negedge clk_core);
    while (clk_cfg !== 1'b1) @(negedge clk_core);
  endtask

  task automatic cfg_steps(input integer count);
    repeat (count) cfg_step;
  endtask

  // Reset windows
  always @(negedge clk_core) begin
    if (core_edges >= core_window_first && core_edges <= core_window_last) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b, out_valid %b during core reset", in_ready, out_valid));
      end
    end
    if (clk_cfg === 1'b1 && core_edges >= cfg_window_first && core_edges <= cfg_window_last) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0
          || cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0) begin
        fail($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b during configuration reset",
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
      end
    end
  end

  // Output monitor and scoreboard
  always @(negedge clk_core) begin
    if (monitor_on != 0) begin
      case (ready_mode)
        READY_HIGH: out_ready = 1'b1;
        READY_LOW: out_ready = 1'b0;
        READY_RANDOM: out_ready = random_below(100) < ready_percent;
        READY_DROPS: begin
          drop_count = drop_count + 1;
          if (drop_count > drop_index) begin
            out_ready = 1'b0;
            drop_count = 0;
            drop_index = (drop_index % 7) + 1;
          end else begin
            out_ready = 1'b1;
          end
        end
        default: out_ready = (core_edges % 8) == 0;
      endcase

      if (held_valid != 0 && in_core_reset == 0) begin
        if (out_valid !== 1'b1 || out_data !== held_data || out_sos !== held_sos) begin
          fail($sformatf("output beat changed while out_ready was low (valid %b sos %b data %016x, held %016x)",
                         out_valid, out_sos, out_data, held_data));
        end
      end
      held_valid = 0;
      if (out_valid === 1'b1 && out_ready) begin
        take_beat();
      end else if (out_valid === 1'b1) begin
        held_valid = 1;
        held_sos = out_sos;
        held_data = out_data;
      end
    end
  end

  task automatic take_beat;
    integer index;
    reg [63:0] expected;
    idle_cycles = 0;
    if (out_beat == 0) begin
      if (out_sos !== 1'b1) begin
        fail($sformatf("output beat %016x starts a symbol without out_sos", out_data));
      end
      if (expect_head == expect_tail) begin
        fail("output symbol with no symbol expected (duplicated or unexpected output)");
      end
      out_symbol = expect_queue[expect_head % QUEUE];
      expect_head = expect_head + 1;
      out_mismatches = 0;
      if (symbols_out < MAX_SYMBOLS) begin
        first_beat_edge[symbols_out] = core_edges + 1;
      end
    end else if (out_sos !== 1'b0) begin
      fail($sformatf("out_sos on beat %0d of symbol %0d", out_beat, out_symbol));
    end
    index = out_symbol * BEATS + out_beat;
    expected = expected_beats[index];
    if (out_data !== expected) begin
      if (out_mismatches < 4 || verbose != 0) begin
        note($sformatf("symbol %0d beat %0d: got %016x, expected %016x", out_symbol, out_beat, out_data, expected));
      end
      out_mismatches = out_mismatches + 1;
    end
    out_beat = out_beat + 1;
    if (out_beat == BEATS) begin
      out_beat = 0;
      symbols_out = symbols_out + 1;
      if (out_mismatches != 0) begin
        fail($sformatf("symbol %0d: %0d of 128 output beats mismatch the model", out_symbol, out_mismatches));
      end else begin
        note($sformatf("symbol %0d out, 128 beats match the model", out_symbol));
      end
    end
  endtask

  task automatic expect_symbol(input integer symbol);
    expect_queue[expect_tail % QUEUE] = symbol;
    expect_tail = expect_tail + 1;
  endtask

  // Drop every expected symbol, including a partly received one.
  task automatic flush_expected;
    if (out_beat != 0 && out_mismatches != 0) begin
      fail($sformatf("symbol %0d: %0d of its first %0d output beats mismatch the model", out_symbol, out_mismatches, out_beat));
    end
    if (out_beat != 0) note($sformatf("symbol %0d dropped after %0d matching output beats", out_symbol, out_beat));
    expect_head = expect_tail;
    out_beat = 0;
    held_valid = 0;
  endtask

  task automatic wait_outputs(input integer count);
    while (symbols_out < count) core_step;
  endtask

  // Input stream
  task automatic input_idle;
    in_valid = 1'b0;
    in_sos = 1'b0;
  endtask

  // Drive one beat and return in the cycle after it was accepted, or when aborted.
  task automatic send_beat(input [63:0] data, input sos, output integer accepted_edge);
    integer accepted;
    integer epoch;
    epoch = input_epoch;
    in_valid = 1'b1;
    in_sos = sos;
    in_data = data;
    accepted = 0;
    accepted_edge = -1;
    while (accepted == 0 && epoch == input_epoch) begin
      if (in_ready === 1'b1) begin
        accepted = 1;
        accepted_edge = core_edges + 1;
      end
      core_step;
    end
    if (accepted != 0) begin
      idle_cycles = 0;
      beats_accepted = beats_accepted + 1;
    end
  endtask

  task automatic check_applied(input integer symbol);
    integer index;
    integer set;
    set = symbol_set[symbol];
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      if (applied[index] !== stored_value(index, 32'h0, set_words[set * SET_WORDS + index], 4'hf)) begin
        fail($sformatf("bench sequence error: symbol %0d starts with an applied set other than set %0d", symbol, set));
      end
    end
  endtask

  // Send beats first to first+count-1 of a symbol. A full symbol is then expected at the output.
  task automatic send_symbol(input integer symbol, input integer first, input integer count, input integer gaps);
    integer beat;
    integer accepted_at;
    integer epoch;
    epoch = input_epoch;
    for (beat = first; beat < first + count && epoch == input_epoch; beat = beat + 1) begin
      send_beat(input_beats[symbol * BEATS + beat], beat == 0, accepted_at);
      if (accepted_at >= 0 && beat == 0) begin
        if (check_plan != 0) check_applied(symbol);
        sos_accepted = sos_accepted + 1;
        last_sos_edge = accepted_at;
      end
      if (accepted_at >= 0 && beat == BEATS - 1) begin
        expect_symbol(symbol);
        symbols_in = symbols_in + 1;
        note($sformatf("symbol %0d in, first beat at edge %0d", symbol, last_sos_edge));
      end
      if (epoch != input_epoch) begin
        input_idle();
      end else if (gaps == GAPS_RANDOM && random_below(4) == 0) begin
        input_idle();
        core_steps(1 + random_below(6));
      end else if (gaps == GAPS_FIXED) begin
        input_idle();
        core_steps(9);
      end
    end
  endtask

  // Beats that belong to no symbol, with in_sos clear
  task automatic send_stray(input integer count);
    integer beat;
    integer accepted_at;
    for (beat = 0; beat < count; beat = beat + 1) begin
      send_beat(64'hdead0000beef0000 | beat, 1'b0, accepted_at);
    end
  endtask

  // Register model
  function automatic [7:0] register_address(input integer index);
    register_address = index < 4 ? 8'h08 + 4 * index : 8'h20 + 4 * (index - 4);
  endfunction

  function automatic [31:0] stored_value(input integer index, input [31:0] old, input [31:0] data, input [3:0] strobe);
    reg [31:0] merged;
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      merged[8 * lane +: 8] = strobe[lane] ? data[8 * lane +: 8] : old[8 * lane +: 8];
    end
    if (index < 3) begin
      stored_value = {16'h0, merged[15:0]};
    end else if (index == 3) begin
      stored_value = merged[7:0] > 8'd4 ? 32'd4 : {29'h0, merged[2:0]};
    end else begin
      stored_value = merged;
    end
  endfunction

  function automatic [31:0] reset_value(input integer index);
    reset_value = index == 0 ? 32'hffff : index == 1 ? 32'h4000 : 32'h0;
  endfunction

  task automatic track_write(input [7:0] address, input [31:0] data, input [3:0] strobe);
    integer index;
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      if (address[7:2] == register_address(index) >> 2) begin
        staging[index] = stored_value(index, staging[index], data, strobe);
      end
    end
    if (address[7:2] == 6'h0 && strobe[0] && data[0]) begin
      for (index = 0; index < SET_WORDS; index = index + 1) applied[index] = staging[index];
      applies_done = applies_done + 1;
    end
  endtask

  function automatic [31:0] register_view(input [7:0] address);
    integer index;
    register_view = 32'h0;
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      if (address[7:2] == register_address(index) >> 2) register_view = staging[index];
    end
  endfunction

  function automatic [31:0] written_view(input [7:0] address, input [31:0] data, input [3:0] strobe);
    integer index;
    written_view = 32'h0;
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      if (address[7:2] == register_address(index) >> 2) written_view = stored_value(index, staging[index], data, strobe);
    end
  endfunction

  // AXI4-Lite master
  task automatic axi_write(input [7:0] address, input [31:0] data, input [3:0] strobe);
    integer cycle;
    integer aw_done;
    integer w_done;
    integer seen;
    write_edge = 0;
    if (cfg_bvalid !== 1'b0) fail("cfg_bvalid high with no write outstanding");
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    aw_done = 0;
    w_done = 0;
    cycle = 0;
    while (aw_done == 0 || w_done == 0) begin
      cfg_awvalid = aw_done == 0 && cycle >= aw_delay;
      cfg_wvalid = w_done == 0 && cycle >= w_delay;
      cfg_bready = b_drop != -2;
      if (aw_done != 0 && cfg_awready !== 1'b0) fail("cfg_awready high again before the write response");
      if (w_done != 0 && cfg_wready !== 1'b0) fail("cfg_wready high again before the write response");
      if (cfg_bvalid !== 1'b0) fail("cfg_bvalid high before the write handshakes");
      if (cfg_awvalid && cfg_awready === 1'b1) aw_done = 1;
      if (cfg_wvalid && cfg_wready === 1'b1) w_done = 1;
      if (aw_done != 0 && w_done != 0) write_edge = core_edges + 2;
      cfg_step;
      cycle = cycle + 1;
      if (cycle > 200) fail($sformatf("AXI write to 0x%02x not accepted in 200 cycles", address));
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    idle_cycles = 0;

    // Response, with cfg_bready low in cycle b_drop after the handshakes
    cycle = 0;
    seen = 0;
    while (1) begin
      cfg_bready = cycle != b_drop && b_drop != -2;
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0) fail("cfg_awready or cfg_wready high before the write response was accepted");
      if (cfg_bvalid === 1'b1 && seen == 0) begin
        seen = 1;
        if (cycle != 2) fail($sformatf("cfg_bvalid rose %0d cycles after the write handshakes, not at the second clk_cfg edge", cycle));
      end
      if (cfg_bvalid !== 1'b1 && seen != 0) fail("cfg_bvalid fell before its handshake");
      if (cfg_bvalid === 1'b1 && cfg_bready) begin
        if (cfg_bresp !== 2'b00) fail($sformatf("write response %b, not OKAY", cfg_bresp));
        break;
      end
      if (b_drop == -2 && cycle > 4) begin
        // Leave the response pending on purpose.
        track_write(address, data, strobe);
        write_count = write_count + 1;
        return;
      end
      cfg_step;
      cycle = cycle + 1;
      if (cycle > 200) fail($sformatf("no write response for 0x%02x in 200 cycles", address));
    end
    cfg_step;
    cfg_bready = 1'b0;
    if (cfg_bvalid !== 1'b0) fail("write response repeated");
    track_write(address, data, strobe);
    write_count = write_count + 1;
    idle_cycles = 0;
  endtask

  task automatic axi_read(input [7:0] address, output [31:0] data);
    integer cycle;
    integer seen;
    read_edge = 0;
    if (cfg_rvalid !== 1'b0) fail("cfg_rvalid high with no read outstanding");
    cfg_araddr = address;
    cycle = 0;
    while (1) begin
      cfg_arvalid = cycle >= ar_delay;
      cfg_rready = r_drop != -2;
      if (cfg_rvalid !== 1'b0) fail("cfg_rvalid high before the read address handshake");
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        read_edge = core_edges + 2;
        break;
      end
      cfg_step;
      cycle = cycle + 1;
      if (cycle > 200) fail($sformatf("AXI read of 0x%02x not accepted in 200 cycles", address));
    end
    cfg_step;
    cfg_arvalid = 1'b0;
    idle_cycles = 0;

    // Read data, with cfg_rready low in cycle r_drop after the handshake
    cycle = 0;
    seen = 0;
    while (1) begin
      cfg_rready = cycle != r_drop && r_drop != -2;
      if (cfg_arready !== 1'b0) fail("cfg_arready high before the read data was accepted");
      if (cfg_rvalid === 1'b1 && seen == 0) begin
        seen = 1;
        if (cycle != 1) fail($sformatf("cfg_rvalid rose %0d cycles after the address handshake, not at the first clk_cfg edge", cycle));
        data = cfg_rdata;
      end
      if (cfg_rvalid !== 1'b1 && seen != 0) fail("cfg_rvalid fell before its handshake");
      if (seen != 0 && cfg_rdata !== data) fail("cfg_rdata changed while cfg_rready was low");
      if (cfg_rvalid === 1'b1 && cfg_rready) begin
        if (cfg_rresp !== 2'b00) fail($sformatf("read response %b, not OKAY", cfg_rresp));
        break;
      end
      if (r_drop == -2 && cycle > 4) begin
        // Leave the read data pending on purpose.
        read_count = read_count + 1;
        return;
      end
      cfg_step;
      cycle = cycle + 1;
      if (cycle > 200) fail($sformatf("no read data for 0x%02x in 200 cycles", address));
    end
    cfg_step;
    cfg_rready = 1'b0;
    if (cfg_rvalid !== 1'b0) fail("read data repeated");
    read_count = read_count + 1;
    idle_cycles = 0;
  endtask

  task automatic axi_check(input [7:0] address, input [31:0] expected, input string what);
    reg [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%02x reads %08x, expected %08x", what, address, data, expected));
  endtask

  // Read back the whole staging set as the register model holds it.
  task automatic check_registers(input string what);
    integer index;
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      axi_check(register_address(index), register_view(register_address(index)), what);
    end
  endtask

  task automatic check_status(input integer busy, input integer dropped);
    reg [31:0] data;
    axi_read(8'h04, data);
    if (data[0] !== busy[0] || data[31:16] !== dropped[15:0] || data[15:1] !== 15'h0) begin
      fail($sformatf("STATUS reads %08x, expected busy %0d and %0d dropped", data, busy, dropped));
    end
  endtask

  // Configuration sets
  task automatic write_set(input integer set);
    integer index;
    reg [31:0] value;
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      value = set_words[set * SET_WORDS + index];
      if (stored_value(index, staging[index], value, 4'hf) !== staging[index]) begin
        axi_write(register_address(index), value, 4'hf);
      end
    end
  endtask

  task automatic apply;
    axi_write(8'h00, 32'h1, 4'hf);
  endtask

  task automatic configure(input integer set);
    write_set(set);
    apply();
    note($sformatf("set %0d applied", set));
  endtask

  // Resets
  task automatic reset_both;
    integer index;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_steps(8);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_steps(4);
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      staging[index] = reset_value(index);
      applied[index] = reset_value(index);
    end
    monitor_on = 1;
  endtask

  // Pull rst_core_n low for a few cycles and return in the first cycle after the reset ends.
  task automatic pulse_core_reset(input integer cycles);
    integer released;
    in_core_reset = 1;
    rst_core_n = 1'b0;
    core_window_first = core_edges + 3;
    core_window_last = 1 << 30;
    core_steps(cycles);
    rst_core_n = 1'b1;
    released = core_edges;
    core_window_last = released + 2;
    while (core_edges < released + 2) core_step;
    in_core_reset = 0;
  endtask

  task automatic pulse_cfg_reset(input integer cycles);
    integer released;
    rst_cfg_n = 1'b0;
    cfg_window_first = core_edges + 6;
    cfg_window_last = 1 << 30;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    cfg_steps(cycles);
    rst_cfg_n = 1'b1;
    released = core_edges;
    cfg_window_last = released + 4;
    while (core_edges < released + 4) cfg_step;
  endtask

  // Generic sequence: each symbol is sent once its set is applied.
  task automatic run_sequence(input integer gaps, input integer apply_after);
    integer symbol;
    fork
      begin
        for (symbol = 0; symbol < symbol_count; symbol = symbol + 1) begin
          while (applies_needed(symbol) > applies_done) core_step;
          send_symbol(symbol, 0, BEATS, gaps);
        end
        input_idle();
      end
      begin
        integer next;
        for (next = 1; next < symbol_count; next = next + 1) begin
          if (symbol_set[next] != symbol_set[next - 1]) begin
            if (apply_after == APPLY_AFTER_SOS) begin
              while (sos_accepted < next) cfg_step;
            end else begin
              while (symbols_in < next) cfg_step;
            end
            configure(symbol_set[next]);
          end
        end
      end
    join
  endtask

  // Number of applies after the first one that symbol needs
  function automatic integer applies_needed(input integer symbol);
    integer index;
    applies_needed = 1;
    for (index = 1; index <= symbol; index = index + 1) begin
      if (symbol_set[index] != symbol_set[index - 1]) applies_needed = applies_needed + 1;
    end
  endfunction

  task automatic finish_checks(input integer symbols);
    integer index;
    wait_outputs(symbols);
    core_steps(64);
    if (out_valid !== 1'b0) fail("out_valid high after the last expected symbol");
    if (in_ready !== 1'b1) fail("in_ready low with the block idle");
    check_status(0, expected_dropped);
    note($sformatf("%0d symbols in, %0d out, %0d register writes, %0d reads", symbols_in, symbols_out, write_count, read_count));
  endtask

  // Sustained workload
  task automatic test_workload;
    integer index;
    integer interval;
    integer largest;
    configure(symbol_set[0]);
    fork
      run_sequence(GAPS_NONE, APPLY_AFTER_SOS);
      begin
        while (symbols_in < 1) cfg_step;
        cfg_steps(200);
        check_status(1, 0);
      end
    join
    finish_checks(symbol_count);
    largest = 0;
    for (index = 1; index < symbol_count; index = index + 1) begin
      interval = first_beat_edge[index] - first_beat_edge[index - 1];
      note($sformatf("symbol %0d to %0d: %0d cycles between first output beats", index - 1, index, interval));
      if (interval > largest) largest = interval;
    end
    $display("FIGURE symbol_cycles %0d", largest);
  endtask

  // ITERATIONS 0 symbols, then a write of 7 that runs as 4
  task automatic test_iterations;
    configure(symbol_set[0]);
    write_set(symbol_set[symbol_count - 1]);
    axi_check(8'h14, 32'h4, "ITERATIONS after a write of 7");
    fork
      begin
        send_symbol(0, 0, BEATS, GAPS_NONE);
        send_symbol(1, 0, BEATS, GAPS_NONE);
        send_symbol(2, 0, BEATS, GAPS_NONE);
        while (applies_done < 2) core_step;
        send_symbol(3, 0, BEATS, GAPS_NONE);
        input_idle();
      end
      begin
        while (sos_accepted < 3) cfg_step;
        apply();
        note("ITERATIONS 4 applied during symbol 2");
      end
    join
    finish_checks(4);
  endtask

  // Both input grids fill while the output is held
  task automatic test_grids_full;
    configure(symbol_set[0]);
    ready_mode = READY_LOW;
    fork
      begin
        send_symbol(0, 0, BEATS, GAPS_NONE);
        send_symbol(1, 0, BEATS, GAPS_NONE);
        send_symbol(2, 0, BEATS, GAPS_NONE);
        send_symbol(3, 0, BEATS, GAPS_NONE);
        send_symbol(4, 0, BEATS, GAPS_NONE);
        input_idle();
      end
      begin
        while (symbols_in < 4) core_step;
        core_steps(300);
        if (beats_accepted != 4 * BEATS) fail("a beat was accepted with both input grids full");
        note("both input grids full, in_ready held low for 300 cycles, output released");
        ready_mode = READY_HIGH;
      end
    join
    finish_checks(5);
  endtask

  // Staging writes after an apply stay out of the next symbol
  task automatic test_apply_set;
    configure(symbol_set[0]);
    write_set(symbol_set[1]);
    check_registers("staging set 2 before the symbol");
    send_symbol(0, 0, BEATS, GAPS_NONE);
    input_idle();
    apply();
    note("set 2 applied after symbol 0");
    send_symbol(1, 0, BEATS, GAPS_NONE);
    input_idle();
    finish_checks(2);
  endtask

  // Core reset with symbols arriving, in process and streaming out
  task automatic test_core_reset;
    configure(symbol_set[0]);
    send_symbol(1, 0, 3, GAPS_NONE);
    send_symbol(0, 0, BEATS, GAPS_NONE);
    send_symbol(1, 0, BEATS, GAPS_NONE);
    input_idle();
    check_status(1, 1);
    ready_mode = READY_SLOW;
    fork
      begin
        send_symbol(2, 0, BEATS, GAPS_FIXED);
        input_idle();
      end
      begin
        while (symbols_out < 1 && !(out_symbol == 0 && out_beat >= 40)) core_step;
        if (sos_accepted != 4 || symbols_in != 2) fail("bench sequence error: symbol 2 is not arriving at the reset");
        note("core reset with symbol 0 streaming, 1 in process, 2 arriving");
        input_epoch = input_epoch + 1;
        input_idle();
        pulse_core_reset(6);
        flush_expected();
      end
    join
    note("core reset over, symbol 3 driven in the first cycle");
    fork
      begin
        send_symbol(3, 0, BEATS, GAPS_NONE);
        input_idle();
      end
      begin
        check_status(0, 0);
        check_registers("staging set after the core reset");
      end
    join
    finish_checks(symbols_out + 1);
  endtask

  // Configuration reset while a symbol is in process
  task automatic test_cfg_reset;
    reg [31:0] data;
    integer index;
    configure(symbol_set[0]);
    send_symbol(0, 0, BEATS, GAPS_NONE);
    input_idle();
    core_steps(400);

    // Leave a write response and read data pending.
    b_drop = -2;
    axi_write(8'h0c, 32'h1234, 4'hf);
    b_drop = -1;
    r_drop = -2;
    axi_read(8'h08, data);
    r_drop = -1;
    if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1) fail("pending write response or read data missing before the reset");
    note("configuration reset with symbol 0 in process and a response of each kind pending");
    pulse_cfg_reset(6);
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      staging[index] = reset_value(index);
      applied[index] = reset_value(index);
    end

    // Access in the first cycle after the reset
    fork
      axi_check(8'h08, 32'hffff, "THRESHOLD in the first cycle after the configuration reset");
      axi_write(8'h10, 32'h0000_0155, 4'hf);
    join
    check_registers("reset values");

    // Byte strobes, unmapped and aliased addresses, ITERATIONS limit
    axi_write(8'h2c, 32'ha5a5_a5a5, 4'b0101);
    axi_write(8'h19, 32'hffff_ffff, 4'hf);
    axi_write(8'h0b, 32'h0000_2a2a, 4'b0010);
    axi_write(8'h14, 32'h0000_0003, 4'hf);
    axi_check(8'h14, 32'h3, "ITERATIONS after a write of 3");
    axi_write(8'h14, 32'h0000_ff09, 4'b0010);
    axi_check(8'h14, 32'h3, "ITERATIONS after a write with byte 0 masked");
    axi_write(8'h14, 32'h0000_0008, 4'hf);
    axi_check(8'h14, 32'h4, "ITERATIONS after a write of 8");
    axi_write(8'h14, 32'h0000_0000, 4'hf);
    axi_check(8'h18, 32'h0, "unmapped address 0x18");
    axi_check(8'h00, 32'h0, "CTRL");
    axi_check(8'h3f, register_view(8'h3c), "MASK7 at 0x3f");
    axi_write(8'h04, 32'hffff_ffff, 4'hf);
    check_registers("registers after strobed writes");

    // Writes of CTRL that do not apply: bit 0 clear, and bit 0 set with its byte strobe low
    write_set(2);
    axi_write(8'h00, 32'h0000_0002, 4'hf);
    axi_write(8'h00, 32'h0000_0001, 4'he);
    check_registers("staging set 2");

    // The next symbol takes the reset values, with ITERATIONS 0.
    send_symbol(1, 0, BEATS, GAPS_NONE);
    input_idle();
    finish_checks(2);
  endtask

  // One-cycle drops of the ready inputs
  task automatic test_ready_drops;
    integer round;
    reg [31:0] value;
    reg [31:0] data;
    configure(symbol_set[0]);
    ready_mode = READY_DROPS;
    fork
      run_sequence(GAPS_NONE, APPLY_AFTER_SOS);
      begin
        for (round = 0; round < 12; round = round + 1) begin
          value = 32'h0001_0203 * (round + 5);
          b_drop = round % 4;
          r_drop = (round + 1) % 3;
          aw_delay = round % 3 == 1 ? 2 : 0;
          w_delay = round % 3 == 2 ? 2 : 0;
          axi_write(register_address(4 + round % 8), value, 4'hf);
          axi_read(register_address(4 + round % 8), data);
          if (data !== value) fail($sformatf("MASK%0d reads %08x after a write of %08x", round % 8, data, value));
        end
        b_drop = -1;
        r_drop = -1;
        aw_delay = 0;
        w_delay = 0;
        note("12 writes and reads with one-cycle drops of cfg_bready and cfg_rready");
      end
    join
    finish_checks(symbol_count);
  endtask

  // Mask change with a symbol in process and one waiting
  task automatic test_mask;
    configure(symbol_set[0]);
    send_symbol(0, 0, BEATS, GAPS_NONE);
    send_symbol(1, 0, BEATS, GAPS_NONE);
    input_idle();
    if (symbols_out != 0) fail("bench sequence error: symbol 0 finished before the mask change");
    check_status(1, 0);
    configure(symbol_set[2]);
    note("new mask applied with symbol 0 in process and symbol 1 waiting");
    send_symbol(2, 0, BEATS, GAPS_NONE);
    input_idle();
    finish_checks(3);
  endtask

  // Stream rules, register ordering and the apply boundary
  task automatic test_stream;
    reg [31:0] data;
    reg [31:0] old_value;
    integer attempt;

    // Beats before the first start-of-symbol
    send_stray(5);
    input_idle();
    configure(symbol_set[1]);

    // A start-of-symbol inside a symbol, and beats after the 128th
    send_symbol(0, 0, 40, GAPS_NONE);
    send_symbol(1, 0, BEATS, GAPS_NONE);
    send_stray(3);
    input_idle();
    expected_dropped = 1;
    wait_outputs(1);
    core_steps(32);
    check_status(0, 1);

    // Write and read of one register at the same edge, earlier, and one edge later.
    // The read start moves until both handshakes fall on one edge, since ready timing is the slave's.
    old_value = register_view(8'h08);
    for (attempt = 0; attempt < 4 && !(attempt > 0 && read_edge == write_edge); attempt = attempt + 1) begin
      fork
        axi_write(8'h08, 32'h0000_1110 + attempt, 4'hf);
        axi_read(8'h08, data);
      join
      check_order(old_value, 32'h1110 + attempt, data);
      old_value = 32'h1110 + attempt;
      if (read_edge < write_edge) begin
        ar_delay = ar_delay + (write_edge - read_edge) / 2;
      end else if (read_edge > write_edge) begin
        aw_delay = aw_delay + (read_edge - write_edge) / 2;
        w_delay = aw_delay;
      end
    end
    ar_delay = 0;
    aw_delay = 0;
    w_delay = 0;
    if (read_edge != write_edge) fail("bench sequence error: no read handshake on the edge of a write handshake");
    write_edge = 0;
    fork
      axi_write(8'h08, 32'h0000_2222, 4'hf);
      begin
        while (write_edge == 0 || core_edges < write_edge) cfg_step;
        axi_read(8'h08, data);
      end
    join
    check_order(old_value, 32'h2222, data);
    old_value = 32'h2222;
    w_delay = 3;
    fork
      axi_write(8'h08, 32'h0000_3333, 4'hf);
      axi_read(8'h08, data);
    join
    w_delay = 0;
    check_order(old_value, 32'h3333, data);

    // Writes that store nothing, each read back at the edge where it takes effect
    check_forwarded(8'h00, 32'h0000_fffe, 4'hf, 32'h0, "CTRL");
    check_forwarded(8'h04, 32'hffff_ffff, 4'hf, {expected_dropped[15:0], 16'h0}, "STATUS");
    check_forwarded(8'h18, 32'hffff_ffff, 4'hf, 32'h0, "unmapped 0x18");
    check_forwarded(8'h14, 32'h0000_ff00, 4'b0010, register_view(8'h14), "ITERATIONS with byte 0 masked");

    // Writes that store, each read back at the edge where it takes effect
    check_forwarded_store(8'h2c, 32'h5aa5_c33c, 4'b1010, "MASK3 with bytes 0 and 2 masked");
    check_forwarded_store(8'h14, 32'h3c3c_3c01, 4'hf, "ITERATIONS");

    // A start-of-symbol three cycles after the apply handshake keeps the old set.
    write_set(2);
    check_plan = 0;
    apply_against_sos(2, 3);
    wait_outputs(2);

    // A start-of-symbol four cycles after it takes the new set.
    write_set(3);
    apply_against_sos(3, 4);
    check_plan = 1;
    finish_checks(3);
  endtask

  task automatic check_order(input [31:0] old_value, input [31:0] new_value, input [31:0] data);
    integer expected_new;
    expected_new = read_edge > write_edge;
    if (data !== (expected_new ? new_value : old_value)) begin
      fail($sformatf("read with address handshake at edge %0d, write at %0d: got %08x, expected the %s value",
                     read_edge, write_edge, data, expected_new ? "new" : "old"));
    end
    note($sformatf("read at edge %0d against write at edge %0d returns the %s value", read_edge, write_edge,
                   expected_new ? "new" : "old"));
  endtask

  // Start the read one clk_cfg edge after the write handshakes, so that it is captured at the write's edge.
  // The slave's ready outputs toggle while idle, so a read with cfg_rready low for one cycle shifts the
  // read channel by one edge before the next attempt.
  task automatic check_forwarded(input [7:0] address, input [31:0] value, input [3:0] strobe,
                                 input [31:0] expected, input string what);
    reg [31:0] data;
    integer attempt;
    for (attempt = 0; attempt < 4 && !(attempt > 0 && read_edge == write_edge + 2); attempt = attempt + 1) begin
      forwarded_attempt(address, value, strobe, attempt, data);
      if (data !== expected) begin
        fail($sformatf("%s read at edge %0d against a write of %08x (strobes %b) at edge %0d: got %08x, expected %08x",
                       what, read_edge, value, strobe, write_edge, data, expected));
      end
    end
    if (read_edge != write_edge + 2) fail("bench sequence error: no read captured at the edge of the write");
    note($sformatf("%s read at the edge of a write of %08x returns %08x", what, value, data));
  endtask

  // Each attempt writes another value, because a repeated write would leave the register holding
  // the value that only the forwarding path should return.
  task automatic check_forwarded_store(input [7:0] address, input [31:0] value, input [3:0] strobe,
                                       input string what);
    reg [31:0] data;
    reg [31:0] written;
    reg [31:0] expected;
    integer attempt;
    for (attempt = 0; attempt < 4 && !(attempt > 0 && read_edge == write_edge + 2); attempt = attempt + 1) begin
      written = value + attempt * 32'h0101_0101;
      expected = written_view(address, written, strobe);
      if (expected === register_view(address)) fail("bench sequence error: the write leaves the register unchanged");
      forwarded_attempt(address, written, strobe, attempt, data);
      if (data !== expected) begin
        fail($sformatf("%s read at edge %0d against a write of %08x (strobes %b) at edge %0d: got %08x, expected %08x",
                       what, read_edge, written, strobe, write_edge, data, expected));
      end
    end
    if (read_edge != write_edge + 2) fail("bench sequence error: no read captured at the edge of the write");
    note($sformatf("%s read at the edge of a write of %08x returns %08x", what, written, data));
  endtask

  // Write once, and read from one clk_cfg edge after the write handshakes.
  task automatic forwarded_attempt(input [7:0] address, input [31:0] value, input [3:0] strobe,
                                   input integer attempt, output [31:0] data);
    if (attempt > 0) begin
      r_drop = 0;
      axi_read(address, data);
      r_drop = -1;
    end
    write_edge = 0;
    fork
      axi_write(address, value, strobe);
      begin
        while (write_edge == 0 || core_edges < write_edge) cfg_step;
        axi_read(address, data);
      end
    join
  endtask

  // Apply with its later handshake at edge E and a start-of-symbol accepted at edge E + offset
  task automatic apply_against_sos(input integer symbol, input integer offset);
    integer accepted_at;
    integer target;
    write_edge = 0;
    fork
      apply();
      begin
        while (write_edge == 0) core_step;
        target = write_edge + offset;
        while (core_edges < target - 1) core_step;
        if (in_ready !== 1'b1) fail("bench sequence error: in_ready low at the apply boundary");
        send_beat(input_beats[symbol * BEATS], 1'b1, accepted_at);
        if (accepted_at != target) fail("bench sequence error: start-of-symbol missed its edge");
        sos_accepted = sos_accepted + 1;
        last_sos_edge = accepted_at;
        note($sformatf("apply at edge %0d, start-of-symbol at edge %0d", write_edge, accepted_at));
        send_symbol(symbol, 1, BEATS - 1, GAPS_NONE);
        input_idle();
      end
    join
  endtask

  // Run selection
  initial begin
    clear_state();
    test = "workload";
    if ($value$plusargs("test=%s", test)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    random_state = 32'h9e37_79b9 ^ seed;
    case_path = {"tests/cases/", test, "/"};
    $readmemh({case_path, "input.hex"}, input_beats);
    $readmemh({case_path, "expected.hex"}, expected_beats);
    $readmemh({case_path, "sets.hex"}, set_words);
    $readmemh({case_path, "plan.hex"}, symbol_set);
    symbol_count = 0;
    while (symbol_count < MAX_SYMBOLS && symbol_set[symbol_count] != 8'hff) symbol_count = symbol_count + 1;
    note($sformatf("%0d symbols from %s, clk_core period %0.3f ns", symbol_count, case_path, period_ns));

    reset_both();
    note("reset released");
    case (test)
      "workload": begin
        cycle_limit = 120000;
        test_workload();
      end
      "iterations": begin
        cycle_limit = 40000;
        test_iterations();
      end
      "grids_full": begin
        cycle_limit = 60000;
        test_grids_full();
      end
      "apply_set": begin
        cycle_limit = 30000;
        test_apply_set();
      end
      "core_reset": begin
        cycle_limit = 30000;
        test_core_reset();
      end
      "cfg_reset": begin
        cycle_limit = 20000;
        test_cfg_reset();
      end
      "ready_drops": begin
        cycle_limit = 20000;
        test_ready_drops();
      end
      "threshold", "saturation": begin
        cycle_limit = 100000;
        configure(symbol_set[0]);
        run_sequence(GAPS_NONE, APPLY_AFTER_LAST);
        finish_checks(symbol_count);
      end
      "random": begin
        cycle_limit = 100000;
        ready_mode = READY_RANDOM;
        ready_percent = 40 + random_below(50);
        configure(symbol_set[0]);
        run_sequence(GAPS_RANDOM, APPLY_AFTER_SOS);
        finish_checks(symbol_count);
      end
      "mask": begin
        cycle_limit = 30000;
        test_mask();
      end
      "stream": begin
        cycle_limit = 30000;
        test_stream();
      end
      default: fail({"unknown test ", test});
    endcase
    $display("BENCH PASS");
    $finish;
  end

  task automatic clear_state;
    integer index;
    core_edges = 0;
    idle_cycles = 0;
    cycle_limit = 1000;
    monitor_on = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    drop_index = 1;
    drop_count = 0;
    input_epoch = 0;
    check_plan = 1;
    in_core_reset = 0;
    core_window_first = 1 << 30;
    core_window_last = 0;
    cfg_window_first = 1 << 30;
    cfg_window_last = 0;
    expect_head = 0;
    expect_tail = 0;
    out_symbol = 0;
    out_beat = 0;
    out_mismatches = 0;
    symbols_out = 0;
    symbols_in = 0;
    sos_accepted = 0;
    last_sos_edge = 0;
    beats_accepted = 0;
    held_valid = 0;
    held_sos = 1'b0;
    held_data = 64'h0;
    applies_done = 0;
    write_edge = 0;
    read_edge = 0;
    write_count = 0;
    read_count = 0;
    b_drop = -1;
    r_drop = -1;
    aw_delay = 0;
    w_delay = 0;
    ar_delay = 0;
    expected_dropped = 0;
    for (index = 0; index < MAX_SYMBOLS; index = index + 1) begin
      first_beat_edge[index] = 0;
      symbol_set[index] = 8'hff;
    end
    for (index = 0; index < SET_WORDS; index = index + 1) begin
      staging[index] = 32'h0;
      applied[index] = 32'h0;
    end
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    in_valid = 1'b0;
    in_sos = 1'b0;
    in_data = 64'h0;
    out_ready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 8'h0;
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'h0;
    cfg_wstrb = 4'h0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = 8'h0;
    cfg_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
  endtask

endmodule
