// Output stream buffer

module papr_out_stream (
  input  wire        clk,
  input  wire        port_reset,
  input  wire        reset,
  output wire        out_valid,
  input  wire        out_ready,
  output wire        out_sos,
  output wire [63:0] out_data,
  input  wire [1:0]  correction_full,
  output wire [1:0]  correction_release,
  output wire        read_enable,
  output wire        read_macro,
  output wire [6:0]  read_address,
  input  wire [63:0] read_data
);

  // read requests
  reg       request;
  reg       request_macro;
  reg [6:0] request_address;

  // The address register always points at the next word to read, so it
  // advances after every request and moves to the other macro after word 127.
  wire       request_wrap = request & (request_address == 7'd127);
  wire       macro_next = request_macro ^ request_wrap;
  wire [6:0] address_next = request_address + {6'b0, request};

  // words arriving at rd_out
  reg arriving;
  reg arriving_first;
  reg arriving_last;

  // skid buffer, three words with one-hot pointers
  reg [65:0] entry0;
  reg [65:0] entry1;
  reg [65:0] entry2;
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [1:0]  held;

  // output register
  reg        beat_valid;
  reg        beat_first;
  reg        beat_last;
  reg [63:0] beat_data;
  reg        beat_macro;

  // Every word in the block, whether held, arriving or requested, has a
  // place reserved before it is requested, so out_ready stays off this path.
  wire [2:0] pending = {2'b0, beat_valid} + {1'b0, held} + {2'b0, arriving} + {2'b0, request};
  wire       request_next = (pending <= 3'd3) & (macro_next ? correction_full[1] : correction_full[0]);

  always @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      request_macro <= 1'b0;
      request_address <= 7'd0;
      arriving <= 1'b0;
    end else begin
      request <= request_next;
      request_macro <= macro_next;
      request_address <= address_next;
      arriving <= request;
    end
  end

  always @(posedge clk) begin
    arriving_first <= request_address == 7'd0;
    arriving_last <= request_address == 7'd127;
  end

  // store every arriving word
  wire [65:0] arriving_word = {arriving_last, arriving_first, read_data};

  always @(posedge clk) begin
    if (arriving & write_pointer[0])
      entry0 <= arriving_word;
    if (arriving & write_pointer[1])
      entry1 <= arriving_word;
    if (arriving & write_pointer[2])
      entry2 <= arriving_word;
  end

  wire [65:0] head = ({66{read_pointer[0]}} & entry0)
                   | ({66{read_pointer[1]}} & entry1)
                   | ({66{read_pointer[2]}} & entry2);

  // An arriving word that finds the buffer empty goes straight to the
  // output register and is also written to the buffer and popped at once.
  wire        available = arriving | (held != 2'd0);
  wire [65:0] source = (held != 2'd0) ? head : arriving_word;

  // out_ready reaches only these enables
  wire load = ~beat_valid | out_ready;
  wire pop = load & available;
  wire last_taken = beat_valid & out_ready & beat_last;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      held <= 2'd0;
      beat_first <= 1'b0;
      beat_macro <= 1'b0;
    end else begin
      if (arriving)
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      if (pop)
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      held <= held + {1'b0, arriving} - {1'b0, pop};
      if (pop)
        beat_first <= source[64];
      if (last_taken)
        beat_macro <= ~beat_macro;
    end
  end

  always @(posedge clk) begin
    if (port_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= available | (beat_valid & ~out_ready);
  end

  always @(posedge clk) begin
    if (pop) begin
      beat_last <= source[65];
      beat_data <= source[63:0];
    end
  end

  // release pulses
  reg [1:0] release_pulse;

  always @(posedge clk) begin
    if (reset)
      release_pulse <= 2'b00;
    else
      release_pulse <= {2{last_taken}} & {beat_macro, ~beat_macro};
  end

  // ownership and overflow checks
  always @(posedge clk) begin
    if (!reset && request)
      assert (request_macro ? correction_full[1] : correction_full[0]);
    if (!reset && arriving && !pop)
      assert (held != 2'd3);
  end

  assign out_valid = beat_valid;
  assign out_sos = beat_first;
  assign out_data = beat_data;
  assign correction_release = release_pulse;
  assign read_enable = request;
  assign read_macro = request_macro;
  assign read_address = request_address;

endmodule
