// Input stream buffer

module papr_in_stream (
  input  wire         clk,
  input  wire         port_reset,
  input  wire         reset,
  input  wire         test_enable,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire         in_sos,
  input  wire [63:0]  in_data,
  input  wire [306:0] applied,
  input  wire [1:0]   grid_release,
  output wire [1:0]   grid_full,
  output wire [306:0] grid_config0,
  output wire [306:0] grid_config1,
  output wire         write_enable,
  output wire         write_grid,
  output wire [6:0]   write_address,
  output wire [63:0]  write_data,
  output wire [15:0]  dropped
);

  // pin registers
  reg        beat_valid;
  reg        beat_start;
  reg [63:0] beat_data;

  always @(posedge clk) begin
    beat_valid <= in_valid;
    beat_start <= in_sos;
    beat_data <= in_data;
  end

  // acceptance seen one cycle late
  reg  ready;
  reg  ready_offered;
  wire beat_taken = beat_valid & ready_offered;

  // symbol state
  reg       symbol_open;
  reg [6:0] beat_count;
  reg       fill_grid;
  reg [1:0] full;

  wire start = beat_taken & beat_start;
  wire store = beat_taken & (beat_start | symbol_open);
  wire restart = start & symbol_open;
  wire close = beat_taken & ~beat_start & symbol_open & (beat_count == 7'd127);

  wire       open_next = start | (symbol_open & ~close);
  wire [6:0] count_next = start ? 7'd1 : (store ? beat_count + 7'd1 : beat_count);
  wire       fill_next = fill_grid ^ close;

  // write request registers
  reg        request;
  reg        request_grid;
  reg [6:0]  request_address;
  reg [63:0] request_data;
  reg        request_last;

  // A grid becomes full with its last write at the macro pins, so the
  // ownership mux in the top never takes a macro with a write in flight.
  wire [1:0] full_set = {2{request & request_last}} & {request_grid, ~request_grid};
  wire [1:0] full_next = (full | full_set) & ~grid_release;

  // Room is judged with the beat that may be accepted at the coming edge.
  // With no symbol open the next start needs the fill grid empty. With one
  // beat left and the other grid full, the ready is offered every other
  // cycle, so the closing beat can pass but no start can follow it.
  wire no_room = (~open_next & (fill_next ? full_next[1] : full_next[0]))
               | (open_next & (count_next == 7'd127) & (fill_next ? full_next[0] : full_next[1]) & ready);

  always @(posedge clk) begin
    if (port_reset)
      ready <= 1'b0;
    else
      ready <= ~no_room;
  end

  always @(posedge clk) begin
    if (reset) begin
      ready_offered <= 1'b0;
      symbol_open <= 1'b0;
      fill_grid <= 1'b0;
      full <= 2'b00;
      request <= 1'b0;
    end else begin
      ready_offered <= ready;
      symbol_open <= open_next;
      fill_grid <= fill_next;
      full <= full_next;
      request <= store;
    end
  end

  always @(posedge clk) begin
    beat_count <= count_next;
    request_grid <= fill_grid;
    request_address <= beat_start ? 7'd0 : beat_count;
    request_data <= beat_data;
    request_last <= close;
  end

  // configuration copies
  wire config0_clock;
  wire config1_clock;
  reg  [306:0] config0;
  reg  [306:0] config1;

  papr_clock_gate #(.FALLING(1)) u_config0_gate (
    .clock       (clk),
    .enable      ((start & ~fill_grid) | reset),
    .test_enable (test_enable),
    .gated_clock (config0_clock)
  );

  papr_clock_gate #(.FALLING(1)) u_config1_gate (
    .clock       (clk),
    .enable      ((start & fill_grid) | reset),
    .test_enable (test_enable),
    .gated_clock (config1_clock)
  );

  // Capture the applied set on the falling edge
  // The set is launched on clk_cfg, and a rising-edge capture has only the hold uncertainty
  // between the two clocks to work with, which took several delay buffers on every bit. The
  // falling edge after the start beat gives these paths half a cycle of hold. The set changes
  // only on rising clk_core edges, so it is the same set that the next rising edge would take.
  always @(posedge config0_clock) begin
    config0 <= applied;
  end

  always @(posedge config1_clock) begin
    config1 <= applied;
  end

  // dropped symbols, saturating
  reg [15:0] dropped_count;

  always @(posedge clk) begin
    if (reset)
      dropped_count <= 16'd0;
    else if (restart & ~&dropped_count)
      dropped_count <= dropped_count + 16'd1;
  end

  // ownership checks
  always @(posedge clk) begin
    if (!reset && start && !symbol_open)
      assert (!full[fill_grid]);
    if (!reset && request)
      assert (!full[request_grid]);
  end

  assign in_ready = ready;
  assign grid_full = full;
  assign grid_config0 = config0;
  assign grid_config1 = config1;
  assign write_enable = request;
  assign write_grid = request_grid;
  assign write_address = request_address;
  assign write_data = request_data;
  assign dropped = dropped_count;

endmodule
