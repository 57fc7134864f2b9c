// Configuration registers

module papr_cfg (
  input  wire         clk,
  input  wire         reset,
  input  wire         cfg_awvalid,
  output wire         cfg_awready,
  input  wire [7:0]   cfg_awaddr,
  input  wire         cfg_wvalid,
  output wire         cfg_wready,
  input  wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_wstrb,
  output wire         cfg_bvalid,
  input  wire         cfg_bready,
  output wire [1:0]   cfg_bresp,
  input  wire         cfg_arvalid,
  output wire         cfg_arready,
  input  wire [7:0]   cfg_araddr,
  output wire         cfg_rvalid,
  input  wire         cfg_rready,
  output wire [31:0]  cfg_rdata,
  output wire [1:0]   cfg_rresp,
  output wire [306:0] applied,
  input  wire         status_busy,
  input  wire [15:0]  status_dropped
);

  // word addresses
  localparam [5:0] ADDRESS_CTRL       = 6'h00;
  localparam [5:0] ADDRESS_STATUS     = 6'h01;
  localparam [5:0] ADDRESS_THRESHOLD  = 6'h02;
  localparam [5:0] ADDRESS_STEP       = 6'h03;
  localparam [5:0] ADDRESS_SPILL_CAP  = 6'h04;
  localparam [5:0] ADDRESS_ITERATIONS = 6'h05;

  // reset values
  localparam [15:0] DEFAULT_THRESHOLD = 16'hFFFF;
  localparam [15:0] DEFAULT_STEP      = 16'h4000;
  localparam [15:0] DEFAULT_SPILL_CAP = 16'h0000;
  localparam [2:0]  DEFAULT_ITERATIONS = 3'd0;

  // pin registers
  reg         write_address_valid;
  reg [5:0]   write_address_sample;
  reg         write_data_valid;
  reg [31:0]  write_data_sample;
  reg [3:0]   write_strobe_sample;
  reg         read_address_valid;
  reg [5:0]   read_address_sample;

  always @(posedge clk) begin
    write_address_valid <= cfg_awvalid;
    write_address_sample <= cfg_awaddr[7:2];
    write_data_valid <= cfg_wvalid;
    write_data_sample <= cfg_wdata;
    write_strobe_sample <= cfg_wstrb;
    read_address_valid <= cfg_arvalid;
    read_address_sample <= cfg_araddr[7:2];
  end

  // channel state
  reg         write_address_ready;
  reg         write_address_offered;
  reg         write_address_held;
  reg [5:0]   write_address_hold;
  reg         write_data_ready;
  reg         write_data_offered;
  reg         write_data_held;
  reg [31:0]  write_data_hold;
  reg [3:0]   write_strobe_hold;
  reg         response_valid;
  reg         read_address_ready;
  reg         read_address_offered;
  reg         read_valid;
  reg [31:0]  read_data;

  // A ready output is registered, so a handshake at the pins is seen one
  // cycle later. Each ready is therefore high for single cycles only, and
  // the cycle after it checks whether the valid was high with it.
  wire write_address_taken = write_address_offered & write_address_valid;
  wire write_data_taken = write_data_offered & write_data_valid;
  wire read_address_taken = read_address_offered & read_address_valid;
  wire write_now = write_address_held & write_data_held;

  // staging and applied sets
  reg [15:0]  threshold;
  reg [15:0]  step;
  reg [15:0]  spill_cap;
  reg [2:0]   iterations;
  reg [255:0] mask;
  reg [306:0] applied_set;

  // byte enables of the held write
  wire [31:0] strobe_mask = {{8{write_strobe_hold[3]}},
                             {8{write_strobe_hold[2]}},
                             {8{write_strobe_hold[1]}},
                             {8{write_strobe_hold[0]}}};

  // decode the held address
  wire write_ctrl       = write_now & (write_address_hold == ADDRESS_CTRL);
  wire write_threshold  = write_now & (write_address_hold == ADDRESS_THRESHOLD);
  wire write_step       = write_now & (write_address_hold == ADDRESS_STEP);
  wire write_spill_cap  = write_now & (write_address_hold == ADDRESS_SPILL_CAP);
  wire write_iterations = write_now & (write_address_hold == ADDRESS_ITERATIONS) & write_strobe_hold[0];
  wire write_mask       = write_now & (write_address_hold[5:3] == 3'b001);
  wire apply            = write_ctrl & write_strobe_hold[0] & write_data_hold[0];

  // merge the written bytes
  wire [15:0] merged_threshold = (threshold & ~strobe_mask[15:0]) | (write_data_hold[15:0] & strobe_mask[15:0]);
  wire [15:0] merged_step      = (step & ~strobe_mask[15:0]) | (write_data_hold[15:0] & strobe_mask[15:0]);
  wire [15:0] merged_spill_cap = (spill_cap & ~strobe_mask[15:0]) | (write_data_hold[15:0] & strobe_mask[15:0]);
  wire [2:0]  clamped_iterations = (write_data_hold[7:0] > 8'd4) ? 3'd4 : write_data_hold[2:0];

  // next staging values
  reg [15:0]  threshold_next;
  reg [15:0]  step_next;
  reg [15:0]  spill_cap_next;
  reg [2:0]   iterations_next;
  reg [255:0] mask_next;
  integer     word;

  always @(*) begin
    threshold_next = threshold;
    step_next = step;
    spill_cap_next = spill_cap;
    iterations_next = iterations;
    mask_next = mask;
    if (write_threshold)
      threshold_next = merged_threshold;
    if (write_step)
      step_next = merged_step;
    if (write_spill_cap)
      spill_cap_next = merged_spill_cap;
    if (write_iterations)
      iterations_next = clamped_iterations;
    for (word = 0; word < 8; word = word + 1)
      if (write_mask && write_address_hold[2:0] == word[2:0])
        mask_next[32*word +: 32] = (mask[32*word +: 32] & ~strobe_mask) | (write_data_hold & strobe_mask);
  end

  // select the read word
  // The read data register samples the next staging values, so a read whose
  // capture edge is also the edge of a write returns the written value.
  reg [31:0] read_word;

  always @(*) begin
    read_word = 32'b0;
    case (read_address_sample)
      ADDRESS_STATUS:
        read_word = {status_dropped, 15'b0, status_busy};
      ADDRESS_THRESHOLD:
        read_word = {16'b0, threshold_next};
      ADDRESS_STEP:
        read_word = {16'b0, step_next};
      ADDRESS_SPILL_CAP:
        read_word = {16'b0, spill_cap_next};
      ADDRESS_ITERATIONS:
        read_word = {29'b0, iterations_next};
      default:
        if (read_address_sample[5:3] == 3'b001)
          read_word = mask_next[32*read_address_sample[2:0] +: 32];
    endcase
  end

  // write channels
  always @(posedge clk) begin
    if (reset) begin
      write_address_ready <= 1'b0;
      write_address_offered <= 1'b0;
      write_address_held <= 1'b0;
      write_data_ready <= 1'b0;
      write_data_offered <= 1'b0;
      write_data_held <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_address_ready <= ~write_address_ready & ~write_address_taken & ~write_address_held & ~response_valid;
      write_address_offered <= write_address_ready;
      write_data_ready <= ~write_data_ready & ~write_data_taken & ~write_data_held & ~response_valid;
      write_data_offered <= write_data_ready;
      if (write_address_taken)
        write_address_held <= 1'b1;
      else if (write_now)
        write_address_held <= 1'b0;
      if (write_data_taken)
        write_data_held <= 1'b1;
      else if (write_now)
        write_data_held <= 1'b0;
      if (response_valid)
        response_valid <= ~cfg_bready;
      else
        response_valid <= write_now;
    end
  end

  // hold the accepted address and data
  always @(posedge clk) begin
    if (write_address_taken)
      write_address_hold <= write_address_sample;
    if (write_data_taken) begin
      write_data_hold <= write_data_sample;
      write_strobe_hold <= write_strobe_sample;
    end
  end

  // read channels
  always @(posedge clk) begin
    if (reset) begin
      read_address_ready <= 1'b0;
      read_address_offered <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_address_ready <= ~read_address_ready & ~read_address_taken & ~read_valid;
      read_address_offered <= read_address_ready;
      if (read_valid)
        read_valid <= ~cfg_rready;
      else
        read_valid <= read_address_taken;
    end
  end

  always @(posedge clk) begin
    if (read_address_taken)
      read_data <= read_word;
  end

  // staging and applied registers
  always @(posedge clk) begin
    if (reset) begin
      threshold <= DEFAULT_THRESHOLD;
      step <= DEFAULT_STEP;
      spill_cap <= DEFAULT_SPILL_CAP;
      iterations <= DEFAULT_ITERATIONS;
      mask <= 256'b0;
      applied_set <= {256'b0, DEFAULT_ITERATIONS, DEFAULT_SPILL_CAP, DEFAULT_STEP, DEFAULT_THRESHOLD};
    end else begin
      threshold <= threshold_next;
      step <= step_next;
      spill_cap <= spill_cap_next;
      iterations <= iterations_next;
      mask <= mask_next;
      if (apply)
        applied_set <= {mask, iterations, spill_cap, step, threshold};
    end
  end

  assign cfg_awready = write_address_ready;
  assign cfg_wready = write_data_ready;
  assign cfg_bvalid = response_valid;
  assign cfg_bresp = 2'b00;
  assign cfg_arready = read_address_ready;
  assign cfg_rvalid = read_valid;
  assign cfg_rdata = read_data;
  assign cfg_rresp = 2'b00;
  assign applied = applied_set;

endmodule
