// Output stream unit test

module papr_out_stream_tb;

  // clk_core at 1 GHz
  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         reset_n = 1'b0;
  reg         out_ready = 1'b0;
  reg  [1:0]  correction_full = 2'b00;
  wire        out_valid;
  wire        out_sos;
  wire [63:0] out_data;
  wire [1:0]  correction_release;
  wire        read_enable;
  wire        read_macro;
  wire [6:0]  read_address;
  wire [63:0] read_data;
  wire        port_reset;
  wire        reset;

  papr_reset_sync u_reset (
    .clock      (clk),
    .reset_n    (reset_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  papr_out_stream dut (
    .clk                (clk),
    .port_reset         (port_reset),
    .reset              (reset),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_sos            (out_sos),
    .out_data           (out_data),
    .correction_full    (correction_full),
    .correction_release (correction_release),
    .read_enable        (read_enable),
    .read_macro         (read_macro),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  // random numbers
  reg [63:0] random_state = 64'hD1B54A32D192ED03;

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

  // correction macros and the read mux of the top
  reg [63:0] macro_word [0:255];
  reg [63:0] macro_out0;
  reg [63:0] macro_out1;
  reg        select = 1'b0;

  assign read_data = select ? macro_out1 : macro_out0;

  always @(posedge clk) begin
    select <= read_macro;
    if (read_enable && !read_macro)
      macro_out0 <= macro_word[{1'b0, read_address}];
    if (read_enable && read_macro)
      macro_out1 <= macro_word[{1'b1, read_address}];
  end

  // expected symbols, in order
  reg [63:0] expected_word [0:511];
  reg        expected_macro [0:3];
  integer    produced = 0;
  integer    consumed = 0;
  integer    beat_index = 0;

  // sequencer model
  reg        next_fill = 1'b0;
  integer    fill_wait = 0;
  integer    fill_minimum = 0;
  integer    fill_spread = 0;
  reg  [1:0] expect_release = 2'b00;
  reg        previous_reset = 1'b1;
  reg        previous_port_reset = 1'b1;

  // hold rule
  reg        stalled = 1'b0;
  reg        stalled_sos;
  reg [63:0] stalled_data;

  // throughput
  integer    sustained = 0;
  integer    bubbles = 0;
  integer    beats = 0;
  integer    drops = 0;
  integer    resets_streaming = 0;
  integer    entry_beats = 0;
  integer    index;
  integer    slot;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // beats against the logic reset
    if (out_valid === 1'b1 && out_ready && reset !== 1'b0)
      fail("beat taken at an edge where the logic is in reset");
    if (out_valid === 1'b1 && out_ready && port_reset === 1'b1 && reset === 1'b0)
      entry_beats = entry_beats + 1;

    // outputs after the previous edge
    if (previous_port_reset && out_valid === 1'b1)
      fail("out_valid high in port reset");
    if (previous_reset) begin
      if (out_valid || correction_release != 2'b00 || read_enable)
        fail("output active in reset");
    end else begin
      if (correction_release !== expect_release)
        fail("release pulse");
      if (read_enable && !correction_full[read_macro])
        fail("read of a macro that is not full");
      if (stalled && !previous_port_reset && (!out_valid || out_sos !== stalled_sos || out_data !== stalled_data))
        fail("beat changed while out_ready was low");
      if (sustained != 0 && !out_valid && beats > 0)
        bubbles = bubbles + 1;
      if (out_valid && !out_ready)
        drops = drops + 1;
    end
    expect_release = 2'b00;
    previous_port_reset <= port_reset !== 1'b0;

    if (reset !== 1'b0) begin
      if (produced != consumed)
        resets_streaming = resets_streaming + 1;
      produced = 0;
      consumed = 0;
      beat_index = 0;
      next_fill = 1'b0;
      fill_wait = 0;
      stalled = 1'b0;
      correction_full <= 2'b00;
      previous_reset <= 1'b1;
    end else begin
      previous_reset <= 1'b0;

      // check each accepted beat
      stalled = out_valid && !out_ready;
      stalled_sos = out_sos;
      stalled_data = out_data;
      if (out_valid && out_ready) begin
        beats = beats + 1;
        if (consumed == produced) begin
          fail("beat with no finished symbol");
        end else begin
          slot = consumed % 4;
          if (out_data !== expected_word[slot * 128 + beat_index])
            fail("beat data");
          if (out_sos !== (beat_index == 0))
            fail("out_sos");
          beat_index = beat_index + 1;
          if (beat_index == 128) begin
            expect_release[expected_macro[slot]] = 1'b1;
            beat_index = 0;
            consumed = consumed + 1;
          end
        end
      end

      // the sequencer takes a macro back after its release pulse
      if (correction_release[0])
        correction_full[0] <= 1'b0;
      if (correction_release[1])
        correction_full[1] <= 1'b0;

      // finish a symbol into the next macro
      if (fill_wait > 0) begin
        fill_wait = fill_wait - 1;
      end else if (!correction_full[next_fill] && !correction_release[next_fill] && produced - consumed < 2) begin
        slot = produced % 4;
        for (index = 0; index < 128; index = index + 1) begin
          expected_word[slot * 128 + index] = {random32(0), produced[15:0], index[15:0]};
          macro_word[{next_fill, index[6:0]}] = expected_word[slot * 128 + index];
        end
        expected_macro[slot] = next_fill;
        correction_full[next_fill] <= 1'b1;
        next_fill = !next_fill;
        produced = produced + 1;
        fill_wait = fill_minimum + below(fill_spread + 1);
      end
    end
  end

  // sink settings
  integer ready_mode = 0;
  integer stall_left = 0;
  integer reset_rate = 0;
  integer reset_left = 0;

  always @(negedge clk) begin
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      reset_n <= 1'b0;
    end else if (reset_rate > 0 && below(reset_rate) == 0) begin
      reset_left = 4 + below(5);
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= below(2);
      2: out_ready <= below(8) != 0;
      default:
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          out_ready <= 1'b0;
        end else begin
          if (below(64) == 0)
            stall_left = 10 + below(100);
          out_ready <= below(4) != 0;
        end
    endcase
  end

  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  integer seed = 1;
  integer phase;
  integer beats_before;
  integer cycles_before;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'b0, seed};
    reset_left = 6;
    wait_cycles(10);

    // back-to-back symbols with out_ready high
    $display("out_stream: sustained rate");
    ready_mode = 0;
    fill_minimum = 0;
    fill_spread = 0;
    sustained = 1;
    wait_cycles(300);
    beats_before = beats;
    cycles_before = cycle;
    wait_cycles(3000);
    sustained = 0;
    $display("out_stream:   %0d beats in %0d cycles, %0d bubbles", beats - beats_before, cycle - cycles_before,
             bubbles);
    if (bubbles != 0 || beats - beats_before < cycle - cycles_before - 1)
      fail("rate below one beat a cycle");

    // ready patterns and gaps between symbols
    for (phase = 0; phase < 8; phase = phase + 1) begin
      ready_mode = phase % 4;
      fill_minimum = phase < 4 ? 0 : 50;
      fill_spread = phase < 4 ? 10 : 300;
      beats_before = consumed;
      wait_cycles(8000);
      if (consumed - beats_before < 10)
        fail("stream stopped");
      $display("out_stream: ready pattern %0d, symbol gap %0d, %0d symbols, %0d stalled beats", ready_mode,
               fill_minimum, consumed, drops);
    end

    // resets in mid-stream
    $display("out_stream: resets in traffic");
    reset_rate = 500;
    for (phase = 0; phase < 8; phase = phase + 1) begin
      ready_mode = phase % 4;
      fill_minimum = phase % 2 == 0 ? 0 : 100;
      fill_spread = 50;
      wait_cycles(5000);
    end
    reset_rate = 0;
    $display("out_stream:   %0d resets while streaming, %0d beats taken as the ports entered reset", resets_streaming,
             entry_beats);

    // stream after the last reset
    ready_mode = 1;
    wait_cycles(3000);
    $display("out_stream: %0d beats, %0d stalled beats", beats, drops);
    if (resets_streaming == 0 || drops == 0 || entry_beats == 0) begin
      errors = errors + 1;
      $display("ERROR a case was not reached");
    end
    if (errors == 0)
      $display("PASS papr_out_stream");
    else
      $display("FAIL papr_out_stream with %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #1000000;
    $display("FAIL papr_out_stream watchdog");
    $finish;
  end

endmodule
