// Input stream unit test

module papr_in_stream_tb;

  // clk_core at 1 GHz
  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          reset_n = 1'b0;
  reg          in_valid = 1'b0;
  reg          in_sos = 1'b0;
  reg  [63:0]  in_data = 64'd0;
  reg  [306:0] applied = 307'd0;
  reg  [1:0]   grid_release = 2'b00;
  wire         in_ready;
  wire [1:0]   grid_full;
  wire [306:0] grid_config0;
  wire [306:0] grid_config1;
  wire         write_enable;
  wire         write_grid;
  wire [6:0]   write_address;
  wire [63:0]  write_data;
  wire [15:0]  dropped;
  wire         port_reset;
  wire         reset;

  papr_reset_sync u_reset (
    .clock      (clk),
    .reset_n    (reset_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  papr_in_stream dut (
    .clk           (clk),
    .port_reset    (port_reset),
    .reset         (reset),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sos        (in_sos),
    .in_data       (in_data),
    .applied       (applied),
    .grid_release  (grid_release),
    .grid_full     (grid_full),
    .grid_config0  (grid_config0),
    .grid_config1  (grid_config1),
    .write_enable  (write_enable),
    .write_grid    (write_grid),
    .write_address (write_address),
    .write_data    (write_data),
    .dropped       (dropped)
  );

  // random numbers
  reg [63:0] random_state = 64'h2545F4914F6CDD1D;

  function [31:0] random32;
    input integer unused;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      random32 = random_state[47:16];
    end
  endfunction

  function integer below;
    input integer limit;
    begin
      below = random32(0) % limit;
    end
  endfunction

  integer errors = 0;
  integer cycle = 0;

  task fail;
    input [8*64-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // input macros as the top connects them
  reg [63:0] macro_word [0:255];

  // model of the input beat rules
  reg [63:0]  model_word [0:255];
  reg [306:0] model_config [0:1];
  reg         model_open = 1'b0;
  integer     model_count = 0;
  reg         model_fill = 1'b0;
  reg  [1:0]  model_full = 2'b00;
  integer     full_edge [0:1];
  integer     model_dropped = 0;
  reg         previous_reset = 1'b1;
  reg         previous_port_reset = 1'b1;
  integer     edges_since_reset = 0;
  reg         closing_low = 1'b0;
  reg  [1:0]  release_grid = 2'b00;
  reg  [15:0] symbol_tag;
  reg         expect_write = 1'b0;
  reg  [71:0] expect_word;

  // beat accepted at the previous edge
  reg         pending = 1'b0;
  reg         pending_sos;
  reg  [63:0] pending_data;

  // sequencer model
  reg         next_grid = 1'b0;
  integer     release_wait = -1;
  integer     release_minimum = 0;
  integer     release_spread = 20;
  integer     releases = 0;
  integer     last_tag = -1;
  reg         seen_accept = 1'b0;

  // coverage of the rules
  integer starts = 0;
  integer restarts = 0;
  integer stray_beats = 0;
  integer completions = 0;
  integer both_full_cycles = 0;
  integer closing_wait_cycles = 0;
  integer resets_in_symbol = 0;
  integer resets_both_full = 0;
  integer accepts_after_reset = 0;
  integer entry_accepts = 0;
  integer copy_checks = 0;
  integer copy_changes = 0;

  integer index;
  reg [63:0] word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    seen_accept <= 1'b0;
    grid_release <= 2'b00;

    // beats against the logic reset
    if (in_valid && in_ready === 1'b1 && reset !== 1'b0)
      fail("beat accepted at an edge where the logic is in reset");
    if (in_valid && in_ready === 1'b1 && port_reset === 1'b1 && reset === 1'b0)
      entry_accepts = entry_accepts + 1;

    // outputs after the previous edge
    if (previous_port_reset) begin
      if (in_ready === 1'b1)
        fail("in_ready high in reset");
    end else if (previous_reset) begin
      if (in_ready !== 1'b1)
        fail("in_ready low after reset");
    end else begin
      if (dropped !== (model_dropped > 65535 ? 16'hFFFF : model_dropped))
        fail("dropped count");
      for (index = 0; index < 2; index = index + 1)
        if (grid_full[index] !== (model_full[index] && cycle >= full_edge[index] + 2))
          fail("grid_full timing");
      if (!model_open && model_full[model_fill] && in_ready)
        fail("in_ready high with both grids full");
      if (((!model_open && !model_full[model_fill]) || (model_open && model_count < 127)) && !in_ready)
        fail("in_ready low with room");
      if (model_open && model_count == 127 && model_full[!model_fill]) begin
        closing_wait_cycles = closing_wait_cycles + 1;
        if (!in_ready && closing_low)
          fail("closing beat held for two cycles");
        closing_low = !in_ready;
      end else begin
        closing_low = 1'b0;
      end
      if (!model_open && model_full[model_fill])
        both_full_cycles = both_full_cycles + 1;
    end
    previous_port_reset <= port_reset !== 1'b0;

    if (reset !== 1'b0) begin
      if (model_open)
        resets_in_symbol = resets_in_symbol + 1;
      if (model_full == 2'b11)
        resets_both_full = resets_both_full + 1;
      model_open = 1'b0;
      model_fill = 1'b0;
      model_full = 2'b00;
      model_dropped = 0;
      pending = 1'b0;
      expect_write = 1'b0;
      release_grid = 2'b00;
      edges_since_reset = 0;
      next_grid = 1'b0;
      release_wait = -1;
      previous_reset <= 1'b1;
      model_config[0] = applied;
      model_config[1] = applied;
    end else begin
      edges_since_reset = edges_since_reset + 1;
      previous_reset <= 1'b0;

      // macro writes, one for each stored beat
      if (write_enable) begin
        if (grid_full[write_grid])
          fail("write to a full grid");
        macro_word[{write_grid, write_address}] = write_data;
      end
      if (write_enable !== expect_write)
        fail("write request without a stored beat");
      else if (write_enable && {write_grid, write_address, write_data} !== expect_word)
        fail("write request fields");
      expect_write = 1'b0;

      // apply the rules to the beat of the previous edge
      if (pending) begin
        if (pending_sos) begin
          if (model_open) begin
            restarts = restarts + 1;
            model_dropped = model_dropped + 1;
          end else if (model_full[model_fill]) begin
            fail("start accepted with no free grid");
          end
          starts = starts + 1;
          model_open = 1'b1;
          model_count = 1;
          model_word[{model_fill, 7'd0}] = pending_data;
          expect_write = 1'b1;
          expect_word = {model_fill, 7'd0, pending_data};
          if (model_config[model_fill] !== applied)
            copy_changes = copy_changes + 1;
          model_config[model_fill] = applied;
        end else if (model_open) begin
          model_word[{model_fill, model_count[6:0]}] = pending_data;
          expect_write = 1'b1;
          expect_word = {model_fill, model_count[6:0], pending_data};
          model_count = model_count + 1;
          if (model_count == 128) begin
            model_open = 1'b0;
            model_full[model_fill] = 1'b1;
            full_edge[model_fill] = cycle;
            model_fill = !model_fill;
            completions = completions + 1;
          end
        end else begin
          stray_beats = stray_beats + 1;
        end
      end

      // compare both copies with the rising-edge copy of this edge
      // The unit copies on the falling edge before, so a register that samples the copies here must
      // already get the set that a rising-edge copy takes at this edge.
      if (grid_config0 !== model_config[0])
        fail("grid_config0 against the rising-edge copy");
      if (grid_config1 !== model_config[1])
        fail("grid_config1 against the rising-edge copy");
      copy_checks = copy_checks + 1;

      // the unit frees a grid at the edge that ends its release pulse
      model_full = model_full & ~release_grid;
      release_grid = 2'b00;

      // release a grid after a random wait
      if (release_wait < 0 && grid_full[next_grid]) begin
        release_wait = release_minimum + below(release_spread + 1);
      end else if (release_wait == 0) begin
        word = macro_word[{next_grid, 7'd0}];
        symbol_tag = word[47:32];
        for (index = 0; index < 128; index = index + 1) begin
          word = macro_word[{next_grid, index[6:0]}];
          if (word !== model_word[{next_grid, index[6:0]}])
            fail("grid word differs from the accepted beat");
          if (word[55:48] != index[7:0] || word[63:56] != 8'hA5)
            fail("grid word out of order");
          if (word[47:32] != symbol_tag)
            fail("grid words from two symbols");
        end
        if ({16'b0, symbol_tag} <= last_tag && last_tag >= 0)
          fail("symbols out of order");
        last_tag = {16'b0, symbol_tag};
        if ((next_grid ? grid_config1 : grid_config0) !== model_config[next_grid])
          fail("configuration copy");
        grid_release[next_grid] <= 1'b1;
        release_grid[next_grid] = 1'b1;
        next_grid = !next_grid;
        releases = releases + 1;
        release_wait = -1;
      end else if (release_wait > 0) begin
        release_wait = release_wait - 1;
      end

      // record this edge's beat
      pending = in_valid && in_ready;
      pending_sos = in_sos;
      pending_data = in_data;
      seen_accept <= in_valid && in_ready;
      if (in_valid && in_ready && edges_since_reset == 1)
        accepts_after_reset = accepts_after_reset + 1;
    end
  end

  // The model marks a grid free at the edge that ends the release pulse,
  // which is when the unit sees it as well.

  // source settings
  integer valid_percent = 80;
  integer truncate_percent = 0;
  integer extra_percent = 0;
  integer every_beat_starts = 0;
  integer reset_rate = 0;
  integer reset_request = 0;
  integer junk_after_reset = 0;

  // source state
  integer tag = 0;
  integer beat_number = 128;
  integer symbol_length = 128;
  integer extra_left = 0;
  integer junk_left = 0;
  integer reset_left = 0;
  integer full_symbols_sent = 0;
  integer resets_sent = 0;
  reg     current_valid = 1'b0;
  reg     current_last = 1'b0;
  reg     have_beat = 1'b0;
  reg     current_sos = 1'b0;
  reg [63:0] current_data = 64'd0;

  task next_beat;
    begin
      current_last = 1'b0;
      if (junk_left > 0) begin
        current_sos = 1'b0;
        current_data = {8'h5A, 8'hFF, random32(0), 16'h0};
        junk_left = junk_left - 1;
      end else if (beat_number < symbol_length) begin
        current_sos = 1'b0;
        current_data = {8'hA5, beat_number[7:0], tag[15:0], random32(0)};
        beat_number = beat_number + 1;
        current_last = beat_number == 128;
      end else if (extra_left > 0) begin
        current_sos = 1'b0;
        current_data = {8'h5A, 8'hEE, random32(0), 16'h0};
        extra_left = extra_left - 1;
      end else begin
        tag = tag + 1;
        symbol_length = 128;
        if (every_beat_starts != 0)
          symbol_length = 1;
        else if (below(100) < truncate_percent)
          symbol_length = 1 + below(127);
        else if (below(100) < extra_percent)
          extra_left = 1 + below(4);
        current_sos = 1'b1;
        current_data = {8'hA5, 8'd0, tag[15:0], random32(0)};
        beat_number = 1;
      end
    end
  endtask

  // applied set on clk_cfg
  // clk_cfg runs at 500 MHz in phase with clk_core, so the set changes only at every second
  // rising clk_core edge. The falling-edge copy in the unit would race a change made anywhere else.
  reg         cfg_edge = 1'b0;
  reg         applied_load = 1'b0;
  reg [306:0] applied_next = 307'd0;

  always @(posedge clk) begin
    if (applied_load)
      applied <= applied_next;
  end

  always @(negedge clk) begin
    cfg_edge = !cfg_edge;
    applied_load <= 1'b0;
    if (cfg_edge && below(4) == 0) begin
      applied_load <= 1'b1;
      applied_next <= {random32(0), random32(0), random32(0), random32(0), random32(0),
                       random32(0), random32(0), random32(0), random32(0), random32(0)};
    end

    // the source runs on while the pin is low
    if (seen_accept) begin
      if (current_last)
        full_symbols_sent = full_symbols_sent + 1;
      have_beat = 1'b0;
      current_valid = 1'b0;
    end

    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      reset_n <= 1'b0;
      if (reset_left == 0) begin
        // present a beat in the first cycle after reset
        beat_number = symbol_length;
        extra_left = 0;
        junk_left = (resets_sent == 0 || below(2) == 0) ? junk_after_reset : 0;
        resets_sent = resets_sent + 1;
        next_beat;
        have_beat = 1'b1;
        current_valid = 1'b1;
      end
    end else if (reset_request > 0 || (reset_rate > 0 && below(reset_rate) == 0)) begin
      reset_left = 4 + below(5);
      reset_request = 0;
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
    if (!have_beat) begin
      next_beat;
      have_beat = 1'b1;
    end
    if (!current_valid)
      current_valid = below(100) < valid_percent;
    in_valid <= current_valid;
    in_sos <= current_sos;
    in_data <= current_data;
  end

  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  // wait until every full symbol has been released
  task drain;
    integer limit;
    begin
      limit = 0;
      while ((model_full != 2'b00 || grid_full != 2'b00 || release_wait >= 0) && limit < 20000) begin
        @(posedge clk);
        limit = limit + 1;
      end
      if (limit >= 20000)
        fail("grids not drained");
    end
  endtask

  integer seed = 1;
  integer phase;
  integer releases_before;
  integer sent_before;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'b0, seed};
    junk_after_reset = 10;
    reset_left = 6;

    // stray beats, then whole symbols
    $display("in_stream: beats before the first start, then whole symbols");
    valid_percent = 80;
    release_minimum = 0;
    release_spread = 20;
    wait_cycles(8);
    sent_before = full_symbols_sent;
    releases_before = releases;
    wait_cycles(6000);
    valid_percent = 0;
    wait_cycles(20);
    drain;
    $display("in_stream:   %0d symbols sent, %0d released, %0d stray beats", full_symbols_sent - sent_before,
             releases - releases_before, stray_beats);
    if (full_symbols_sent - sent_before != releases - releases_before || stray_beats < 10)
      fail("symbols lost");

    // partial symbols and beats after the last
    $display("in_stream: restarts and extra beats");
    valid_percent = 60;
    truncate_percent = 25;
    extra_percent = 40;
    sent_before = full_symbols_sent;
    releases_before = releases;
    wait_cycles(20000);
    valid_percent = 0;
    wait_cycles(20);
    drain;
    $display("in_stream:   %0d symbols sent, %0d released, %0d restarts, dropped %0d", full_symbols_sent - sent_before,
             releases - releases_before, restarts, dropped);
    if (full_symbols_sent - sent_before != releases - releases_before)
      fail("symbols lost");

    // both grids full with in_valid held high
    $display("in_stream: both grids full, valid always high");
    for (phase = 0; phase < 3; phase = phase + 1) begin
      valid_percent = 100;
      truncate_percent = phase == 2 ? 20 : 0;
      extra_percent = phase == 1 ? 50 : 0;
      release_minimum = 150 + 300 * phase;
      release_spread = 400;
      sent_before = full_symbols_sent;
      releases_before = releases;
      wait_cycles(12000);
      valid_percent = 0;
      wait_cycles(20);
      drain;
      $display("in_stream:   wait %0d, %0d symbols sent, %0d released, %0d cycles both full, %0d closing waits",
               release_minimum, full_symbols_sent - sent_before, releases - releases_before, both_full_cycles,
               closing_wait_cycles);
      if (full_symbols_sent - sent_before != releases - releases_before)
        fail("symbols lost");
    end

    // resets in mid-symbol and with both grids full
    $display("in_stream: resets in traffic");
    valid_percent = 90;
    truncate_percent = 10;
    extra_percent = 10;
    release_minimum = 50;
    release_spread = 300;
    reset_rate = 400;
    wait_cycles(40000);
    reset_rate = 0;
    valid_percent = 0;
    wait_cycles(20);
    drain;
    $display("in_stream:   %0d resets in a symbol, %0d with both grids full, %0d accepted in the first cycle",
             resets_in_symbol, resets_both_full, accepts_after_reset);
    $display("in_stream:   %0d accepted at the edge where in_ready falls", entry_accepts);

    // dropped count saturation
    $display("in_stream: dropped count saturation");
    reset_request = 1;
    wait_cycles(12);
    valid_percent = 100;
    every_beat_starts = 1;
    release_minimum = 0;
    release_spread = 0;
    wait_cycles(66000);
    $display("in_stream:   dropped %0d after %0d restarts", dropped, restarts);
    if (dropped !== 16'hFFFF)
      fail("dropped count does not saturate");

    $display("in_stream: %0d starts, %0d completions, %0d releases, %0d restarts, %0d stray beats",
             starts, completions, releases, restarts, stray_beats);
    $display("in_stream: copies compared at %0d edges, %0d starts changed a copy", copy_checks, copy_changes);
    if (both_full_cycles == 0 || closing_wait_cycles == 0 || resets_in_symbol == 0 || resets_both_full == 0
        || accepts_after_reset == 0 || entry_accepts == 0 || restarts == 0 || copy_changes == 0) begin
      errors = errors + 1;
      $display("ERROR a case was not reached");
    end
    if (errors == 0)
      $display("PASS papr_in_stream");
    else
      $display("FAIL papr_in_stream with %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #1000000;
    $display("FAIL papr_in_stream watchdog");
    $finish;
  end

endmodule
