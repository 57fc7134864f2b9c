// Configuration slave unit test

module papr_cfg_tb;

  // clk_cfg at 500 MHz
  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg         reset_n = 1'b0;
  reg         awvalid = 1'b0;
  reg  [7:0]  awaddr = 8'd0;
  reg         wvalid = 1'b0;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'd0;
  reg         bready = 1'b0;
  reg         arvalid = 1'b0;
  reg  [7:0]  araddr = 8'd0;
  reg         rready = 1'b0;
  reg         status_busy = 1'b0;
  reg  [15:0] status_dropped = 16'd0;
  wire        awready;
  wire        wready;
  wire        bvalid;
  wire [1:0]  bresp;
  wire        arready;
  wire        rvalid;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire [306:0] applied;
  wire        port_reset;
  wire        reset;

  papr_reset_sync u_reset (
    .clock      (clk),
    .reset_n    (reset_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  papr_cfg dut (
    .clk            (clk),
    .port_reset     (port_reset),
    .reset          (reset),
    .test_enable    (1'b0),
    .cfg_awvalid    (awvalid),
    .cfg_awready    (awready),
    .cfg_awaddr     (awaddr),
    .cfg_wvalid     (wvalid),
    .cfg_wready     (wready),
    .cfg_wdata      (wdata),
    .cfg_wstrb      (wstrb),
    .cfg_bvalid     (bvalid),
    .cfg_bready     (bready),
    .cfg_bresp      (bresp),
    .cfg_arvalid    (arvalid),
    .cfg_arready    (arready),
    .cfg_araddr     (araddr),
    .cfg_rvalid     (rvalid),
    .cfg_rready     (rready),
    .cfg_rdata      (rdata),
    .cfg_rresp      (rresp),
    .applied        (applied),
    .status_busy    (status_busy),
    .status_dropped (status_dropped)
  );

  // random numbers
  reg [63:0] random_state = 64'h9E3779B97F4A7C15;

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

  // register model
  reg [15:0]  model_threshold;
  reg [15:0]  model_step;
  reg [15:0]  model_spill_cap;
  reg [2:0]   model_iterations;
  reg [255:0] model_mask;
  reg [306:0] model_applied;

  task model_defaults;
    begin
      model_threshold = 16'hFFFF;
      model_step = 16'h4000;
      model_spill_cap = 16'h0000;
      model_iterations = 3'd0;
      model_mask = 256'b0;
      model_applied = {256'b0, 3'd0, 16'h0000, 16'h4000, 16'hFFFF};
    end
  endtask

  function [31:0] merge;
    input [31:0] old_value;
    input [31:0] new_value;
    input [3:0]  strobe;
    integer b;
    begin
      merge = old_value;
      for (b = 0; b < 4; b = b + 1)
        if (strobe[b])
          merge[8*b +: 8] = new_value[8*b +: 8];
    end
  endfunction

  integer applies = 0;
  integer clamps = 0;
  integer partial_strobes = 0;
  integer unmapped_accesses = 0;

  task model_write;
    input [7:0]  address;
    input [31:0] data;
    input [3:0]  strobe;
    reg   [31:0] merged;
    begin
      if (strobe != 4'hF)
        partial_strobes = partial_strobes + 1;
      case (address[7:2])
        6'h00:
          if (strobe[0] && data[0]) begin
            model_applied = {model_mask, model_iterations, model_spill_cap, model_step, model_threshold};
            applies = applies + 1;
          end
        6'h02: begin
          merged = merge({16'b0, model_threshold}, data, strobe);
          model_threshold = merged[15:0];
        end
        6'h03: begin
          merged = merge({16'b0, model_step}, data, strobe);
          model_step = merged[15:0];
        end
        6'h04: begin
          merged = merge({16'b0, model_spill_cap}, data, strobe);
          model_spill_cap = merged[15:0];
        end
        6'h05:
          if (strobe[0]) begin
            if (data[7:0] > 8'd4) begin
              model_iterations = 3'd4;
              clamps = clamps + 1;
            end else begin
              model_iterations = data[2:0];
            end
          end
        6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F:
          model_mask[32*address[4:2] +: 32] = merge(model_mask[32*address[4:2] +: 32], data, strobe);
        6'h01: ;
        default:
          unmapped_accesses = unmapped_accesses + 1;
      endcase
    end
  endtask

  function [31:0] model_read;
    input [7:0] address;
    begin
      case (address[7:2])
        6'h01: model_read = {status_dropped, 15'b0, status_busy};
        6'h02: model_read = {16'b0, model_threshold};
        6'h03: model_read = {16'b0, model_step};
        6'h04: model_read = {16'b0, model_spill_cap};
        6'h05: model_read = {29'b0, model_iterations};
        6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F:
          model_read = model_mask[32*address[4:2] +: 32];
        default: model_read = 32'b0;
      endcase
    end
  endfunction

  // monitor state
  reg         previous_reset = 1'b1;
  reg         previous_port_reset = 1'b1;
  reg         reset_done = 1'b0;
  integer     edges_since_reset = 0;
  reg         address_accepted = 1'b0;
  reg         data_accepted = 1'b0;
  integer     address_edge = 0;
  integer     data_edge = 0;
  reg  [7:0]  accepted_address;
  reg  [31:0] accepted_data;
  reg  [3:0]  accepted_strobe;
  integer     effect_edge = -1;
  reg         expect_bvalid = 1'b0;
  reg         read_accepted = 1'b0;
  integer     read_edge = 0;
  reg  [7:0]  read_address;
  integer     capture_edge = -1;
  reg         expect_rvalid = 1'b0;
  reg  [31:0] expect_rdata;
  reg  [7:0]  last_write_address = 8'hFF;
  integer     last_write_edge = -100;

  reg         handshake;

  // handshakes for the master
  reg         seen_address = 1'b0;
  reg         seen_data = 1'b0;
  reg         seen_response = 1'b0;
  reg         seen_read_address = 1'b0;
  reg         seen_read_data = 1'b0;
  reg  [31:0] seen_rdata;

  // coverage of the timing cases
  integer address_first = 0;
  integer data_first = 0;
  integer same_edge = 0;
  integer bready_drops = 0;
  integer rready_drops = 0;
  integer reads_old = 0;
  integer reads_new = 0;
  integer resets_in_transaction = 0;
  integer writes_done = 0;
  integer reads_done = 0;
  integer entry_handshakes = 0;
  integer first_edge_handshakes = 0;

  task fail;
    input [8*64-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    seen_address <= 1'b0;
    seen_data <= 1'b0;
    seen_response <= 1'b0;
    seen_read_address <= 1'b0;
    seen_read_data <= 1'b0;

    // handshakes against the logic reset
    handshake = (awvalid && awready === 1'b1) || (wvalid && wready === 1'b1) || (arvalid && arready === 1'b1)
              || (bvalid === 1'b1 && bready) || (rvalid === 1'b1 && rready);
    if (handshake && reset !== 1'b0)
      fail("handshake at an edge where the logic is in reset");
    if (handshake && port_reset === 1'b1 && reset === 1'b0)
      entry_handshakes = entry_handshakes + 1;
    if (handshake && reset === 1'b0 && edges_since_reset == 0)
      first_edge_handshakes = first_edge_handshakes + 1;

    // outputs after the previous edge
    if (reset_done && applied !== model_applied)
      fail("applied set differs from the model");
    if (previous_port_reset) begin
      if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1 || bvalid === 1'b1 || rvalid === 1'b1)
        fail("ready or valid high in reset");
    end else if (previous_reset) begin
      if (bvalid !== 1'b0 || rvalid !== 1'b0)
        fail("response valid after reset");
    end else begin
      if (bvalid !== expect_bvalid)
        fail("bvalid timing");
      if (rvalid !== expect_rvalid)
        fail("rvalid timing");
      if (rvalid && rdata !== expect_rdata)
        fail("read data");
      if (bvalid && bresp !== 2'b00)
        fail("bresp not OKAY");
      if (rvalid && rresp !== 2'b00)
        fail("rresp not OKAY");
      if (address_accepted && awready)
        fail("awready before the response was accepted");
      if (data_accepted && wready)
        fail("wready before the response was accepted");
      if (read_accepted && arready)
        fail("arready before the read data was accepted");
      if (bvalid && !bready)
        bready_drops = bready_drops + 1;
      if (rvalid && !rready)
        rready_drops = rready_drops + 1;
    end
    previous_port_reset <= port_reset !== 1'b0;

    if (reset !== 1'b0) begin
      if (address_accepted || data_accepted || read_accepted)
        resets_in_transaction = resets_in_transaction + 1;
      model_defaults;
      address_accepted = 1'b0;
      data_accepted = 1'b0;
      read_accepted = 1'b0;
      effect_edge = -1;
      capture_edge = -1;
      expect_bvalid = 1'b0;
      expect_rvalid = 1'b0;
      previous_reset <= 1'b1;
      if (reset === 1'b1)
        reset_done = 1'b1;
      edges_since_reset = 0;
    end else begin
      previous_reset <= 1'b0;
      edges_since_reset = edges_since_reset + 1;

      // write channels
      if (awvalid && awready) begin
        if (address_accepted)
          fail("second write address accepted");
        address_accepted = 1'b1;
        address_edge = cycle;
        accepted_address = awaddr;
        seen_address <= 1'b1;
      end
      if (wvalid && wready) begin
        if (data_accepted)
          fail("second write data accepted");
        data_accepted = 1'b1;
        data_edge = cycle;
        accepted_data = wdata;
        accepted_strobe = wstrb;
        seen_data <= 1'b1;
      end
      if (address_accepted && data_accepted && effect_edge < 0 && !expect_bvalid) begin
        effect_edge = cycle + 2;
        last_write_address = accepted_address;
        last_write_edge = cycle;
        if (address_edge < data_edge)
          address_first = address_first + 1;
        else if (data_edge < address_edge)
          data_first = data_first + 1;
        else
          same_edge = same_edge + 1;
      end
      if (effect_edge == cycle) begin
        model_write(accepted_address, accepted_data, accepted_strobe);
        expect_bvalid = 1'b1;
        effect_edge = -1;
      end
      if (bvalid && bready) begin
        address_accepted = 1'b0;
        data_accepted = 1'b0;
        expect_bvalid = 1'b0;
        seen_response <= 1'b1;
        writes_done = writes_done + 1;
      end

      // read channels
      if (arvalid && arready) begin
        if (read_accepted)
          fail("second read address accepted");
        read_accepted = 1'b1;
        read_edge = cycle;
        read_address = araddr;
        capture_edge = cycle + 1;
        seen_read_address <= 1'b1;
        if (araddr[7:2] == last_write_address[7:2]) begin
          if (cycle == last_write_edge)
            reads_old = reads_old + 1;
          if (cycle == last_write_edge + 1)
            reads_new = reads_new + 1;
        end
      end
      if (capture_edge == cycle) begin
        expect_rdata = model_read(read_address);
        expect_rvalid = 1'b1;
        capture_edge = -1;
      end
      if (rvalid && rready) begin
        read_accepted = 1'b0;
        expect_rvalid = 1'b0;
        seen_read_data <= 1'b1;
        seen_rdata <= rdata;
        reads_done = reads_done + 1;
      end
    end
  end

  // A write whose second handshake is at edge H is modelled at edge H + 2,
  // and a read whose address handshake is at R samples the model after
  // edge R + 1. A read at R = H + 1 of the same register sees the new value.

  // requests from the program
  integer     write_posts = 0;
  integer     write_takes = 0;
  integer     read_posts = 0;
  integer     read_takes = 0;
  integer     write_finishes = 0;
  integer     read_finishes = 0;
  reg  [7:0]  post_write_address;
  reg  [31:0] post_write_data;
  reg  [3:0]  post_write_strobe;
  reg  [7:0]  post_read_address;
  reg  [31:0] finished_rdata;

  // traffic settings
  integer random_traffic = 0;
  integer delay_limit = 4;
  integer bready_mode = 0;
  integer rready_mode = 0;
  integer reset_rate = 0;
  integer reset_request = 0;
  integer first_cycle_accesses = 0;

  // master
  integer     write_state = 0;
  integer     read_state = 0;
  reg         address_sent;
  reg         data_sent;
  integer     address_delay;
  integer     data_delay;
  integer     read_delay;
  reg  [7:0]  write_address_value;
  reg  [31:0] write_data_value;
  reg  [3:0]  write_strobe_value;
  reg  [7:0]  read_address_value;
  integer     reset_left = 0;
  reg         master_run;
  integer     write_age = 0;
  integer     read_age = 0;
  reg         access_after_reset = 1'b0;
  reg         write_posted = 1'b0;
  reg         read_posted = 1'b0;

  function [7:0] random_address;
    input integer unused;
    integer pick;
    begin
      pick = below(16);
      case (pick)
        0, 1:    random_address = 8'h00;
        2:       random_address = 8'h04;
        3, 4:    random_address = 8'h08;
        5:       random_address = 8'h0C;
        6:       random_address = 8'h10;
        7, 8:    random_address = 8'h14;
        9:       random_address = 8'h18 + {below(2), 2'b00};
        10:      random_address = 8'h40 + {below(48), 2'b00};
        default: random_address = 8'h20 + {below(8), 2'b00};
      endcase
      random_address[1:0] = below(4);
    end
  endfunction

  function [31:0] random_data;
    input [7:0] address;
    begin
      random_data = random32(0);
      if (address[7:2] == 6'h05 && below(2) == 0)
        random_data[7:0] = below(8);
    end
  endfunction

  function random_ready;
    input integer mode;
    begin
      case (mode)
        0: random_ready = 1'b1;
        1: random_ready = below(2);
        2: random_ready = below(8) != 0;
        default: random_ready = below(4) == 0;
      endcase
    end
  endfunction

  always @(negedge clk) begin
    status_busy <= below(4) == 0 ? ~status_busy : status_busy;
    if (below(8) == 0)
      status_dropped <= random32(0);

    // resets in mid-traffic, with the master running on until the pin rises
    master_run = 1'b1;
    if (reset_left > 1) begin
      reset_left = reset_left - 1;
      reset_n <= 1'b0;
    end else if (reset_left == 1) begin
      reset_left = 0;
      reset_n <= 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      write_state = 0;
      read_state = 0;
      if (write_takes != write_finishes)
        write_finishes = write_takes;
      if (read_takes != read_finishes)
        read_finishes = read_takes;
      access_after_reset = 1'b1;
      master_run = 1'b0;
    end else if (reset_request > 0 || (reset_rate > 0 && below(reset_rate) == 0)) begin
      reset_left = 4 + below(5);
      reset_request = 0;
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end

    if (master_run) begin

      // write address and data
      write_age = write_state == 0 ? 0 : write_age + 1;
      if (write_age > 200)
        fail("write did not complete");
      case (write_state)
        0:
          if (write_posts != write_takes || random_traffic != 0) begin
            if (write_posts != write_takes) begin
              write_address_value = post_write_address;
              write_data_value = post_write_data;
              write_strobe_value = post_write_strobe;
            end else begin
              write_address_value = random_address(0);
              write_data_value = random_data(write_address_value);
              write_strobe_value = below(3) == 0 ? random32(0) : 4'hF;
            end
            write_posted = write_posts != write_takes;
            write_takes = write_takes + (write_posted ? 1 : 0);
            address_delay = access_after_reset ? 0 : below(delay_limit + 1);
            data_delay = access_after_reset ? 0 : below(delay_limit + 1);
            address_sent = 1'b0;
            data_sent = 1'b0;
            write_state = 1;
          end
        1: begin
          if (seen_address)
            address_sent = 1'b1;
          if (seen_data)
            data_sent = 1'b1;
          if (address_sent && data_sent)
            write_state = 2;
        end
        2:
          if (seen_response) begin
            write_finishes = write_finishes + (write_posted ? 1 : 0);
            write_state = 0;
          end
        default: ;
      endcase
      if (write_state == 1) begin
        if (!address_sent && address_delay == 0) begin
          awvalid <= 1'b1;
          awaddr <= write_address_value;
        end else begin
          awvalid <= 1'b0;
          awaddr <= random32(0);
          if (address_delay > 0)
            address_delay = address_delay - 1;
        end
        if (!data_sent && data_delay == 0) begin
          wvalid <= 1'b1;
          wdata <= write_data_value;
          wstrb <= write_strobe_value;
        end else begin
          wvalid <= 1'b0;
          wdata <= random32(0);
          wstrb <= random32(0);
          if (data_delay > 0)
            data_delay = data_delay - 1;
        end
      end else begin
        awvalid <= 1'b0;
        wvalid <= 1'b0;
      end
      bready <= random_ready(bready_mode);

      // read address and data
      read_age = read_state == 0 ? 0 : read_age + 1;
      if (read_age > 200)
        fail("read did not complete");
      case (read_state)
        0:
          if (read_posts != read_takes || random_traffic != 0 || access_after_reset) begin
            if (read_posts != read_takes)
              read_address_value = post_read_address;
            else if (below(2) == 0)
              read_address_value = write_address_value;
            else
              read_address_value = random_address(0);
            read_posted = read_posts != read_takes;
            read_takes = read_takes + (read_posted ? 1 : 0);
            read_delay = access_after_reset ? 0 : below(delay_limit + 1);
            read_state = 1;
          end
        1:
          if (seen_read_address)
            read_state = 2;
        2:
          if (seen_read_data) begin
            finished_rdata = seen_rdata;
            read_finishes = read_finishes + (read_posted ? 1 : 0);
            read_state = 0;
          end
        default: ;
      endcase
      if (read_state == 1 && read_delay == 0) begin
        arvalid <= 1'b1;
        araddr <= read_address_value;
      end else begin
        arvalid <= 1'b0;
        araddr <= random32(0);
        if (read_state == 1 && read_delay > 0)
          read_delay = read_delay - 1;
      end
      rready <= random_ready(rready_mode);
      if (access_after_reset)
        first_cycle_accesses = first_cycle_accesses + 1;
      access_after_reset = 1'b0;
    end
  end

  // program steps, run between edges
  task write_register;
    input [7:0]  address;
    input [31:0] data;
    input [3:0]  strobe;
    begin
      @(posedge clk);
      post_write_address = address;
      post_write_data = data;
      post_write_strobe = strobe;
      write_posts = write_posts + 1;
      while (write_finishes != write_posts)
        @(posedge clk);
    end
  endtask

  task read_register;
    input [7:0]  address;
    input [31:0] expected;
    begin
      @(posedge clk);
      post_read_address = address;
      read_posts = read_posts + 1;
      while (read_finishes != read_posts)
        @(posedge clk);
      if (finished_rdata !== expected) begin
        errors = errors + 1;
        $display("ERROR read of 0x%02h returned 0x%08h, expected 0x%08h", address, finished_rdata, expected);
      end
    end
  endtask

  task read_status;
    begin
      @(posedge clk);
      post_read_address = 8'h04;
      read_posts = read_posts + 1;
      while (read_finishes != read_posts)
        @(posedge clk);
    end
  endtask

  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task check_applied;
    input [306:0] expected;
    begin
      if (applied !== expected) begin
        errors = errors + 1;
        $display("ERROR applied set 0x%0h, expected 0x%0h", applied, expected);
      end
    end
  endtask

  integer seed = 1;
  integer step_index;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'b0, seed};
    model_defaults;
    reset_left = 5;

    // defaults after reset
    $display("cfg: reset values");
    wait_cycles(12);
    read_register(8'h00, 32'h0000_0000);
    read_register(8'h08, 32'h0000_FFFF);
    read_register(8'h0C, 32'h0000_4000);
    read_register(8'h10, 32'h0000_0000);
    read_register(8'h14, 32'h0000_0000);
    read_register(8'h20, 32'h0000_0000);
    read_register(8'h3C, 32'h0000_0000);
    read_register(8'h18, 32'h0000_0000);
    read_register(8'hFC, 32'h0000_0000);
    check_applied({256'b0, 3'd0, 16'h0000, 16'h4000, 16'hFFFF});

    // register access, byte strobes, address bits 1:0
    $display("cfg: register writes and strobes");
    write_register(8'h08, 32'hDEAD_1234, 4'hF);
    read_register(8'h08, 32'h0000_1234);
    write_register(8'h0B, 32'h0000_AB00, 4'b0010);
    read_register(8'h08, 32'h0000_AB34);
    write_register(8'h0C, 32'h0000_00CD, 4'b0001);
    read_register(8'h0D, 32'h0000_40CD);
    write_register(8'h10, 32'h1234_5678, 4'b1100);
    read_register(8'h10, 32'h0000_0000);
    write_register(8'h10, 32'h1234_5678, 4'b0011);
    read_register(8'h10, 32'h0000_5678);
    write_register(8'h24, 32'hA5A5_5A5A, 4'b1001);
    read_register(8'h24, 32'hA500_005A);
    write_register(8'h3C, 32'h8000_0001, 4'hF);
    read_register(8'h3C, 32'h8000_0001);
    write_register(8'h04, 32'hFFFF_FFFF, 4'hF);
    write_register(8'h18, 32'hFFFF_FFFF, 4'hF);
    write_register(8'h80, 32'hFFFF_FFFF, 4'hF);
    read_register(8'h18, 32'h0000_0000);
    read_register(8'h80, 32'h0000_0000);
    read_register(8'h00, 32'h0000_0000);

    // iteration count clamp
    $display("cfg: iteration count");
    write_register(8'h14, 32'h0000_0007, 4'hF);
    read_register(8'h14, 32'h0000_0004);
    write_register(8'h14, 32'h0000_0003, 4'hF);
    read_register(8'h14, 32'h0000_0003);
    write_register(8'h14, 32'h0000_0105, 4'hF);
    read_register(8'h14, 32'h0000_0004);
    write_register(8'h14, 32'h0000_0100, 4'hF);
    read_register(8'h14, 32'h0000_0000);
    write_register(8'h14, 32'h0000_0002, 4'b1110);
    read_register(8'h14, 32'h0000_0000);
    write_register(8'h14, 32'h0000_0082, 4'hF);
    read_register(8'h14, 32'h0000_0004);

    // staging against applied
    $display("cfg: apply");
    check_applied({256'b0, 3'd0, 16'h0000, 16'h4000, 16'hFFFF});
    write_register(8'h00, 32'h0000_0001, 4'b1110);
    check_applied({256'b0, 3'd0, 16'h0000, 16'h4000, 16'hFFFF});
    write_register(8'h00, 32'h0000_0000, 4'hF);
    check_applied({256'b0, 3'd0, 16'h0000, 16'h4000, 16'hFFFF});
    write_register(8'h00, 32'h0000_0001, 4'hF);
    check_applied({32'h8000_0001, 160'b0, 32'hA500_005A, 32'h0, 3'd4, 16'h5678, 16'h40CD, 16'hAB34});
    write_register(8'h08, 32'h0000_0100, 4'hF);
    write_register(8'h20, 32'h0000_00F0, 4'hF);
    check_applied({32'h8000_0001, 160'b0, 32'hA500_005A, 32'h0, 3'd4, 16'h5678, 16'h40CD, 16'hAB34});
    read_register(8'h08, 32'h0000_0100);
    read_register(8'h00, 32'h0000_0000);
    write_register(8'h00, 32'hFFFF_FFFF, 4'hF);
    check_applied({32'h8000_0001, 160'b0, 32'hA500_005A, 32'h0000_00F0, 3'd4, 16'h5678, 16'h40CD, 16'h0100});

    // status inputs
    $display("cfg: status");
    for (step_index = 0; step_index < 8; step_index = step_index + 1)
      read_status;

    // random traffic with all ready patterns
    $display("cfg: random traffic");
    random_traffic = 1;
    for (step_index = 0; step_index < 16; step_index = step_index + 1) begin
      delay_limit = step_index % 4 == 0 ? 0 : step_index % 4 + 1;
      bready_mode = step_index % 4;
      rready_mode = (step_index / 4) % 4;
      wait_cycles(1500);
      $display("cfg:   pass %0d, %0d writes and %0d reads checked", step_index, writes_done, reads_done);
    end

    // resets in mid-transaction
    $display("cfg: resets in traffic");
    reset_rate = 150;
    for (step_index = 0; step_index < 8; step_index = step_index + 1) begin
      delay_limit = step_index % 3;
      bready_mode = step_index % 4;
      rready_mode = (step_index + 1) % 4;
      wait_cycles(2000);
    end
    reset_rate = 0;
    random_traffic = 0;
    wait_cycles(100);

    // reset values once more
    reset_request = 1;
    wait_cycles(20);
    read_register(8'h08, 32'h0000_FFFF);
    read_register(8'h14, 32'h0000_0000);
    check_applied({256'b0, 3'd0, 16'h0000, 16'h4000, 16'hFFFF});

    $display("cfg: %0d writes, %0d reads, %0d applies, %0d clamps, %0d partial strobes, %0d unmapped",
             writes_done, reads_done, applies, clamps, partial_strobes, unmapped_accesses);
    $display("cfg: order address first %0d, data first %0d, same edge %0d", address_first, data_first, same_edge);
    $display("cfg: bready low %0d, rready low %0d, reads at H %0d, at H+1 %0d",
             bready_drops, rready_drops, reads_old, reads_new);
    $display("cfg: resets in a transaction %0d, accesses in the first cycle after reset %0d",
             resets_in_transaction, first_cycle_accesses);
    $display("cfg: handshakes as the ports entered reset %0d, at the first edge out of reset %0d",
             entry_handshakes, first_edge_handshakes);
    if (address_first == 0 || data_first == 0 || same_edge == 0 || bready_drops == 0 || rready_drops == 0
        || reads_old == 0 || reads_new == 0 || resets_in_transaction == 0 || first_cycle_accesses == 0
        || entry_handshakes == 0 || first_edge_handshakes == 0
        || clamps == 0 || applies == 0 || partial_strobes == 0 || unmapped_accesses == 0) begin
      errors = errors + 1;
      $display("ERROR a timing case was not reached");
    end
    if (errors == 0)
      $display("PASS papr_cfg");
    else
      $display("FAIL papr_cfg with %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL papr_cfg watchdog");
    $finish;
  end

endmodule
