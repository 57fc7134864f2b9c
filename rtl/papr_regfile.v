// Working register file

module papr_regfile #(
  parameter DEPTH = 32
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 test_enable,
  input  wire [8*DEPTH-1:0]   write_select,
  input  wire [8*32-1:0]      write_data,
  input  wire [8*DEPTH-1:0]   read_select,
  output reg  [8*32-1:0]      read_data
);

  wire [32*DEPTH-1:0] entry;
  reg  [32*DEPTH-1:0] entry_next;
  reg  [DEPTH-1:0]    entry_written;
  reg  [DEPTH-1:0]    entry_read;
  reg  [8*32-1:0]     read_next;
  reg  [DEPTH-1:0]    holds_sample;
  wire [DEPTH-1:0]    entry_clock;

  integer write_port;
  integer write_entry;
  integer read_port;
  integer read_entry;
  integer check_port;

  // Merge the write ports per entry
  // An entry takes the data of its own bank's port unless another port selects it, so the banked
  // schedule leaves no merge logic in front of the entry, whose clock gate alone decides the write.
  always @(*) begin
    entry_written = {DEPTH{1'b0}};
    for (write_entry = 0; write_entry < DEPTH; write_entry = write_entry + 1) begin
      entry_next[32*write_entry +: 32] = write_data[32*(write_entry % 8) +: 32];
      for (write_port = 0; write_port < 8; write_port = write_port + 1) begin
        if (write_select[write_port*DEPTH + write_entry]) begin
          entry_next[32*write_entry +: 32] = write_data[32*write_port +: 32];
        end
        entry_written[write_entry] = entry_written[write_entry] | write_select[write_port*DEPTH + write_entry];
      end
    end
  end

  // Gate each entry clock by its writes
  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entries
      reg [31:0] value;

      papr_clock_gate u_gate (
        .clock       (clk),
        .enable      (entry_written[slot] | reset),
        .test_enable (test_enable),
        .gated_clock (entry_clock[slot])
      );

      always @(posedge entry_clock[slot]) begin
        value <= entry_next[32*slot +: 32];
      end

      assign entry[32*slot +: 32] = value;
    end
  endgenerate

  // Select one entry per read port
  always @(*) begin
    read_next = {8*32{1'b0}};
    entry_read = {DEPTH{1'b0}};
    for (read_port = 0; read_port < 8; read_port = read_port + 1) begin
      for (read_entry = 0; read_entry < DEPTH; read_entry = read_entry + 1) begin
        read_next[32*read_port +: 32] = read_next[32*read_port +: 32] | ({32{read_select[read_port*DEPTH + read_entry]}} & entry[32*read_entry +: 32]);
        entry_read[read_entry] = entry_read[read_entry] | read_select[read_port*DEPTH + read_entry];
      end
    end
  end

  always @(posedge clk) begin
    read_data <= read_next;
  end

  // Track occupancy for the checks below
  always @(posedge clk) begin
    if (reset) begin
      holds_sample <= {DEPTH{1'b0}};
    end else begin
      holds_sample <= (holds_sample & ~entry_read) | entry_written;
    end
  end

  // Flag double writes and selects with more than one bit set
  reg [DEPTH-1:0] written_once;
  reg [DEPTH-1:0] written_twice;
  reg [DEPTH-1:0] write_slice;
  reg [DEPTH-1:0] read_slice;
  reg             select_error;

  always @(*) begin
    written_once = {DEPTH{1'b0}};
    written_twice = {DEPTH{1'b0}};
    select_error = 1'b0;
    for (check_port = 0; check_port < 8; check_port = check_port + 1) begin
      write_slice = write_select[check_port*DEPTH +: DEPTH];
      read_slice = read_select[check_port*DEPTH +: DEPTH];
      written_twice = written_twice | (written_once & write_slice);
      written_once = written_once | write_slice;
      select_error = select_error | (|(write_slice & (write_slice - 1'b1))) | (|(read_slice & (read_slice - 1'b1)));
    end
  end

  // Check the selects, that every read finds a sample and no write hits one still unread
  always @(posedge clk) begin
    if (!reset) begin
      assert (written_twice == {DEPTH{1'b0}});
      assert (!select_error);
      assert ((entry_read & ~holds_sample) == {DEPTH{1'b0}});
      assert ((entry_written & holds_sample & ~entry_read) == {DEPTH{1'b0}});
    end
  end

endmodule
