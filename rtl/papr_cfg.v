// Configuration registers

module papr_cfg (
  input  wire         clk,
  input  wire         port_reset,
  input  wire         reset,
  input  wire         test_enable,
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
  wire [15:0]  threshold;
  wire [15:0]  step;
  wire [15:0]  spill_cap;
  wire [2:0]   iterations;
  wire [255:0] mask;
  reg  [306:0] applied_set;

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
  wire [2:0] clamped_iterations = (write_data_hold[7:0] > 8'd4) ? 3'd4 : write_data_hold[2:0];

  // Every staging byte lane has its own clock gate, so its flops load the
  // held write data directly. Reset opens every gate and selects the
  // default value of the lane.
  wire [15:0] threshold_data = reset ? DEFAULT_THRESHOLD : write_data_hold[15:0];
  wire [15:0] step_data = reset ? DEFAULT_STEP : write_data_hold[15:0];
  wire [15:0] spill_cap_data = reset ? DEFAULT_SPILL_CAP : write_data_hold[15:0];
  wire [2:0]  iterations_data = reset ? DEFAULT_ITERATIONS : clamped_iterations;
  wire [31:0] mask_data = reset ? 32'b0 : write_data_hold;

  // two-byte registers
  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : half_lanes
      wire       threshold_clock;
      wire       step_clock;
      wire       spill_cap_clock;
      reg  [7:0] threshold_byte;
      reg  [7:0] step_byte;
      reg  [7:0] spill_cap_byte;

      papr_clock_gate u_threshold_gate (
        .clock       (clk),
        .enable      ((write_threshold & write_strobe_hold[lane]) | reset),
        .test_enable (test_enable),
        .gated_clock (threshold_clock)
      );

      papr_clock_gate u_step_gate (
        .clock       (clk),
        .enable      ((write_step & write_strobe_hold[lane]) | reset),
        .test_enable (test_enable),
        .gated_clock (step_clock)
      );

      papr_clock_gate u_spill_cap_gate (
        .clock       (clk),
        .enable      ((write_spill_cap & write_strobe_hold[lane]) | reset),
        .test_enable (test_enable),
        .gated_clock (spill_cap_clock)
      );

      always @(posedge threshold_clock) begin
        threshold_byte <= threshold_data[8*lane +: 8];
      end

      always @(posedge step_clock) begin
        step_byte <= step_data[8*lane +: 8];
      end

      always @(posedge spill_cap_clock) begin
        spill_cap_byte <= spill_cap_data[8*lane +: 8];
      end

      assign threshold[8*lane +: 8] = threshold_byte;
      assign step[8*lane +: 8] = step_byte;
      assign spill_cap[8*lane +: 8] = spill_cap_byte;
    end
  endgenerate

  // iteration count
  wire       iterations_clock;
  reg  [2:0] iterations_value;

  papr_clock_gate u_iterations_gate (
    .clock       (clk),
    .enable      (write_iterations | reset),
    .test_enable (test_enable),
    .gated_clock (iterations_clock)
  );

  always @(posedge iterations_clock) begin
    iterations_value <= iterations_data;
  end

  assign iterations = iterations_value;

  // mask words, lane 4n + b is byte b of MASKn
  wire [7:0] write_mask_word = write_mask ? 8'b1 << write_address_hold[2:0] : 8'b0;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : mask_lanes
      wire       mask_clock;
      reg  [7:0] mask_byte;

      papr_clock_gate u_gate (
        .clock       (clk),
        .enable      ((write_mask_word[lane / 4] & write_strobe_hold[lane % 4]) | reset),
        .test_enable (test_enable),
        .gated_clock (mask_clock)
      );

      always @(posedge mask_clock) begin
        mask_byte <= mask_data[8*(lane % 4) +: 8];
      end

      assign mask[8*lane +: 8] = mask_byte;
    end
  endgenerate

  // applied set
  // Its reset value is selected explicitly. Copying the staging set while
  // it resets would hand the core, for one cycle, a set that was never
  // applied.
  wire applied_clock;

  papr_clock_gate u_applied_gate (
    .clock       (clk),
    .enable      (apply | reset),
    .test_enable (test_enable),
    .gated_clock (applied_clock)
  );

  always @(posedge applied_clock) begin
    if (reset)
      applied_set <= {256'b0, DEFAULT_ITERATIONS, DEFAULT_SPILL_CAP, DEFAULT_STEP, DEFAULT_THRESHOLD};
    else
      applied_set <= {mask, iterations, spill_cap, step, threshold};
  end

  // select the read word
  reg [31:0] stored_word;

  always @(*) begin
    stored_word = 32'b0;
    case (read_address_sample)
      ADDRESS_STATUS:
        stored_word = {status_dropped, 15'b0, status_busy};
      ADDRESS_THRESHOLD:
        stored_word = {16'b0, threshold};
      ADDRESS_STEP:
        stored_word = {16'b0, step};
      ADDRESS_SPILL_CAP:
        stored_word = {16'b0, spill_cap};
      ADDRESS_ITERATIONS:
        stored_word = {29'b0, iterations};
      default:
        if (read_address_sample[5:3] == 3'b001)
          stored_word = mask[32*read_address_sample[2:0] +: 32];
    endcase
  end

  // A read captured at the edge that writes its register returns the
  // written value, so the held write is merged into the stored word.
  wire        read_match = write_now & (write_address_hold == read_address_sample);
  wire        bypass_half = read_match & (write_threshold | write_step | write_spill_cap);
  wire        bypass_mask = read_match & write_mask;
  wire        bypass_iterations = read_match & write_iterations;
  wire [31:0] merged_word = (stored_word & ~strobe_mask) | (write_data_hold & strobe_mask);
  reg  [31:0] read_word;

  always @(*) begin
    read_word = stored_word;
    if (bypass_half)
      read_word = {16'b0, merged_word[15:0]};
    if (bypass_mask)
      read_word = merged_word;
    if (bypass_iterations)
      read_word = {29'b0, clamped_iterations};
  end

  // write channel ports
  always @(posedge clk) begin
    if (port_reset) begin
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_address_ready <= ~write_address_ready & ~write_address_taken & ~write_address_held & ~response_valid;
      write_data_ready <= ~write_data_ready & ~write_data_taken & ~write_data_held & ~response_valid;
      if (response_valid)
        response_valid <= ~cfg_bready;
      else
        response_valid <= write_now;
    end
  end

  // write channel state
  always @(posedge clk) begin
    if (reset) begin
      write_address_offered <= 1'b0;
      write_address_held <= 1'b0;
      write_data_offered <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_offered <= write_address_ready;
      write_data_offered <= write_data_ready;
      if (write_address_taken)
        write_address_held <= 1'b1;
      else if (write_now)
        write_address_held <= 1'b0;
      if (write_data_taken)
        write_data_held <= 1'b1;
      else if (write_now)
        write_data_held <= 1'b0;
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

  // read channel ports
  always @(posedge clk) begin
    if (port_reset) begin
      read_address_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_address_ready <= ~read_address_ready & ~read_address_taken & ~read_valid;
      if (read_valid)
        read_valid <= ~cfg_rready;
      else
        read_valid <= read_address_taken;
    end
  end

  // read channel state
  always @(posedge clk) begin
    if (reset)
      read_address_offered <= 1'b0;
    else
      read_address_offered <= read_address_ready;
  end

  always @(posedge clk) begin
    if (read_address_taken)
      read_data <= read_word;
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
