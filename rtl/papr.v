// Vasteras-PAPR top level

module papr #(
  parameter REGFILE_DEPTH = 16
) (
  input  wire        clk_core,
  input  wire        clk_cfg,
  input  wire        rst_core_n,
  input  wire        rst_cfg_n,

  input  wire        in_valid,
  output wire        in_ready,
  input  wire        in_sos,
  input  wire [63:0] in_data,

  output wire        out_valid,
  input  wire        out_ready,
  output wire        out_sos,
  output wire [63:0] out_data,

  input  wire        cfg_awvalid,
  output wire        cfg_awready,
  input  wire [7:0]  cfg_awaddr,
  input  wire        cfg_wvalid,
  output wire        cfg_wready,
  input  wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_wstrb,
  output wire        cfg_bvalid,
  input  wire        cfg_bready,
  output wire [1:0]  cfg_bresp,
  input  wire        cfg_arvalid,
  output wire        cfg_arready,
  input  wire [7:0]  cfg_araddr,
  output wire        cfg_rvalid,
  input  wire        cfg_rready,
  output wire [31:0] cfg_rdata,
  output wire [1:0]  cfg_rresp,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam DEPTH = REGFILE_DEPTH;

  // Chains are stitched after placement
  assign scan_out = 8'b0;

  // Resets
  wire core_port_reset;
  wire core_reset;
  wire cfg_port_reset;
  wire cfg_reset;

  papr_reset_sync u_core_reset (
    .clock      (clk_core),
    .reset_n    (rst_core_n),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  papr_reset_sync u_cfg_reset (
    .clock      (clk_cfg),
    .reset_n    (rst_cfg_n),
    .port_reset (cfg_port_reset),
    .reset      (cfg_reset)
  );

  // Configuration
  wire [306:0] applied;
  wire         busy;
  wire [15:0]  dropped;

  papr_cfg u_cfg (
    .clk            (clk_cfg),
    .port_reset     (cfg_port_reset),
    .reset          (cfg_reset),
    .test_enable    (scan_en),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .applied        (applied),
    .status_busy    (busy),
    .status_dropped (dropped)
  );

  // Input stream
  wire [1:0]   grid_release;
  wire [1:0]   grid_full;
  wire [306:0] grid_config0;
  wire [306:0] grid_config1;
  wire         stream_write_enable;
  wire         stream_write_grid;
  wire [6:0]   stream_write_address;
  wire [63:0]  stream_write_data;

  papr_in_stream u_in_stream (
    .clk           (clk_core),
    .port_reset    (core_port_reset),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sos        (in_sos),
    .in_data       (in_data),
    .applied       (applied),
    .grid_release  (grid_release),
    .grid_full     (grid_full),
    .grid_config0  (grid_config0),
    .grid_config1  (grid_config1),
    .write_enable  (stream_write_enable),
    .write_grid    (stream_write_grid),
    .write_address (stream_write_address),
    .write_data    (stream_write_data),
    .dropped       (dropped)
  );

  // Output stream
  wire [1:0]  correction_full;
  wire [1:0]  correction_release;
  wire        stream_read_enable;
  wire        stream_read_macro;
  wire [6:0]  stream_read_address;
  wire [63:0] stream_read_data;

  papr_out_stream u_out_stream (
    .clk                (clk_core),
    .port_reset         (core_port_reset),
    .reset              (core_reset),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_sos            (out_sos),
    .out_data           (out_data),
    .correction_full    (correction_full),
    .correction_release (correction_release),
    .read_enable        (stream_read_enable),
    .read_macro         (stream_read_macro),
    .read_address       (stream_read_address),
    .read_data          (stream_read_data)
  );

  // Configuration of the symbol in process
  wire         process_grid;
  wire         input_macro;
  wire [3:0]   config_grid;
  reg  [15:0]  threshold;
  reg  [31:0]  step_spill;
  reg  [127:0] mask_low;
  reg  [127:0] mask_high;

  // Register the selected configuration on the rising edge
  // The copies capture on the falling edge, and the clipper's square of the threshold, the
  // sequencer's mask lookup and the projector's spill bounds each take more than the half cycle
  // left after a copy. The selection changes only when a symbol starts processing, at least
  // three cycles ahead of the first pass that reads it.
  always @(posedge clk_core) begin
    threshold <= config_grid[0] ? grid_config1[15:0] : grid_config0[15:0];
    step_spill <= config_grid[1] ? grid_config1[47:16] : grid_config0[47:16];
    mask_low <= config_grid[2] ? grid_config1[178:51] : grid_config0[178:51];
    mask_high <= config_grid[3] ? grid_config1[306:179] : grid_config0[306:179];
  end

  // Sequencer
  wire                 correction_macro;
  wire                 grid0_enable;
  wire                 grid0_write;
  wire [7:0]           grid0_address;
  wire                 grid1_enable;
  wire                 grid1_write;
  wire [7:0]           grid1_address;
  wire                 input_enable;
  wire [6:0]           input_address;
  wire                 correction_enable;
  wire                 correction_write;
  wire [6:0]           correction_address;
  wire [8*DEPTH-1:0]   write_select;
  wire [8*DEPTH-1:0]   read_select;
  wire [4:0]           word_source;
  wire [4:0]           result_source;
  wire                 forward;
  wire [8:0]           exponent0;
  wire [8:0]           exponent1;
  wire                 load;
  wire                 final_pass;
  wire                 correction_zero;
  wire                 capture0;
  wire                 capture1;
  wire [3:0]           reserved;
  wire                 butterfly_enable;
  wire                 clipper_enable;
  wire                 projector_enable;

  papr_sequencer #(.DEPTH(DEPTH)) u_sequencer (
    .clk                (clk_core),
    .reset              (core_reset),
    .grid_full          (grid_full),
    .iterations0        (grid_config0[50:48]),
    .iterations1        (grid_config1[50:48]),
    .mask               ({mask_high, mask_low}),
    .correction_release (correction_release),
    .process_grid       (process_grid),
    .correction_macro   (correction_macro),
    .input_macro        (input_macro),
    .config_grid        (config_grid),
    .grid_release       (grid_release),
    .correction_full    (correction_full),
    .busy               (busy),
    .grid0_enable       (grid0_enable),
    .grid0_write        (grid0_write),
    .grid0_address      (grid0_address),
    .grid1_enable       (grid1_enable),
    .grid1_write        (grid1_write),
    .grid1_address      (grid1_address),
    .input_enable       (input_enable),
    .input_address      (input_address),
    .correction_enable  (correction_enable),
    .correction_write   (correction_write),
    .correction_address (correction_address),
    .write_select       (write_select),
    .read_select        (read_select),
    .word_source        (word_source),
    .result_source      (result_source),
    .forward            (forward),
    .exponent0          (exponent0),
    .exponent1          (exponent1),
    .load               (load),
    .final_pass         (final_pass),
    .correction_zero    (correction_zero),
    .capture0           (capture0),
    .capture1           (capture1),
    .reserved           (reserved),
    .butterfly_enable   (butterfly_enable),
    .clipper_enable     (clipper_enable),
    .projector_enable   (projector_enable)
  );

  // Register file
  wire [8*32-1:0] write_data;
  wire [8*32-1:0] read_data;

  papr_regfile #(.DEPTH(DEPTH)) u_regfile (
    .clk          (clk_core),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .write_select (write_select),
    .write_data   (write_data),
    .read_select  (read_select),
    .read_data    (read_data)
  );

  wire [31:0] operand0 = read_data[0*32 +: 32];
  wire [31:0] operand1 = read_data[1*32 +: 32];
  wire [31:0] operand2 = read_data[2*32 +: 32];
  wire [31:0] operand3 = read_data[3*32 +: 32];

  // Unit clock gates
  wire lane0_clock;
  wire lane1_clock;
  wire twiddle_clock;
  wire clipper_clock;
  wire projector_clock;

  papr_clock_gate u_lane0_gate (
    .clock       (clk_core),
    .enable      (butterfly_enable | core_reset),
    .test_enable (scan_en),
    .gated_clock (lane0_clock)
  );

  papr_clock_gate u_lane1_gate (
    .clock       (clk_core),
    .enable      (butterfly_enable | core_reset),
    .test_enable (scan_en),
    .gated_clock (lane1_clock)
  );

  papr_clock_gate u_twiddle_gate (
    .clock       (clk_core),
    .enable      (butterfly_enable | core_reset),
    .test_enable (scan_en),
    .gated_clock (twiddle_clock)
  );

  papr_clock_gate u_clipper_gate (
    .clock       (clk_core),
    .enable      (clipper_enable | core_reset),
    .test_enable (scan_en),
    .gated_clock (clipper_clock)
  );

  papr_clock_gate u_projector_gate (
    .clock       (clk_core),
    .enable      (projector_enable | core_reset),
    .test_enable (scan_en),
    .gated_clock (projector_clock)
  );

  // Butterfly lanes and twiddles
  wire [31:0] twiddle0;
  wire [31:0] twiddle1;
  wire [31:0] lane0_upper;
  wire [31:0] lane0_lower;
  wire [31:0] lane1_upper;
  wire [31:0] lane1_lower;

  papr_twiddle u_twiddle (
    .clk       (twiddle_clock),
    .conjugate (forward),
    .exponent0 (exponent0),
    .exponent1 (exponent1),
    .twiddle0  (twiddle0),
    .twiddle1  (twiddle1)
  );

  papr_butterfly u_lane0 (
    .clk     (lane0_clock),
    .forward (forward),
    .a       (operand0),
    .b       (operand1),
    .twiddle (twiddle0),
    .a_out   (lane0_upper),
    .b_out   (lane0_lower)
  );

  papr_butterfly u_lane1 (
    .clk     (lane1_clock),
    .forward (forward),
    .a       (operand2),
    .b       (operand3),
    .twiddle (twiddle1),
    .a_out   (lane1_upper),
    .b_out   (lane1_lower)
  );

  // Clipper
  wire [63:0]  noise;
  wire [3:0]   noise_shift;

  papr_clipper u_clipper (
    .clk         (clipper_clock),
    .threshold   (threshold),
    .samples     ({operand1, operand0}),
    .noise       (noise),
    .noise_shift (noise_shift)
  );

  // Projector
  wire [63:0]  correction_data;
  wire [63:0]  input_data;
  wire [127:0] result;
  wire [63:0]  sum;

  papr_projector u_projector (
    .clk             (projector_clock),
    .noise_shift     (noise_shift),
    .step            (step_spill[15:0]),
    .spill_cap       (step_spill[31:16]),
    .load            (load),
    .final_pass      (final_pass),
    .correction_zero (correction_zero),
    .capture0        (capture0),
    .capture1        (capture1),
    .correction_data (correction_data),
    .input_data      (input_data),
    .reserved        (reserved),
    .spectrum        ({operand3, operand2, operand1, operand0}),
    .result          (result),
    .sum             (sum)
  );

  // Time grid macros
  wire [127:0] grid0_data;
  wire [127:0] grid1_data;
  wire [127:0] grid_write_data = read_data[8*32-1:4*32];

  papr_sram_grid u_grid0 (
    .clk        (clk_core),
    .test_enable (scan_en),
    .enable     (grid0_enable),
    .write      (grid0_write),
    .address    (grid0_address),
    .write_data (grid_write_data),
    .read_data  (grid0_data)
  );

  papr_sram_grid u_grid1 (
    .clk        (clk_core),
    .test_enable (scan_en),
    .enable     (grid1_enable),
    .write      (grid1_write),
    .address    (grid1_address),
    .write_data (grid_write_data),
    .read_data  (grid1_data)
  );

  // Input grid macros, owned by the sequencer while full
  wire [63:0] input0_data;
  wire [63:0] input1_data;
  wire        stream_write0 = stream_write_enable & ~stream_write_grid;
  wire        stream_write1 = stream_write_enable & stream_write_grid;

  papr_sram_spectrum u_input0 (
    .clk        (clk_core),
    .test_enable (scan_en),
    .enable     (grid_full[0] ? (input_enable & ~input_macro) : stream_write0),
    .write      (~grid_full[0] & stream_write0),
    .address    (grid_full[0] ? input_address : stream_write_address),
    .write_data (stream_write_data),
    .read_data  (input0_data)
  );

  papr_sram_spectrum u_input1 (
    .clk        (clk_core),
    .test_enable (scan_en),
    .enable     (grid_full[1] ? (input_enable & input_macro) : stream_write1),
    .write      (~grid_full[1] & stream_write1),
    .address    (grid_full[1] ? input_address : stream_write_address),
    .write_data (stream_write_data),
    .read_data  (input1_data)
  );

  assign input_data = input_macro ? input1_data : input0_data;

  // Correction macros, owned by the output stream while full
  wire [63:0] correction0_data;
  wire [63:0] correction1_data;
  wire [63:0] correction_write_data = read_data[6*32-1:4*32];
  wire        symbol_access0 = correction_enable & ~correction_macro;
  wire        symbol_access1 = correction_enable & correction_macro;

  papr_sram_spectrum u_corr0 (
    .clk        (clk_core),
    .test_enable (scan_en),
    .enable     (correction_full[0] ? (stream_read_enable & ~stream_read_macro) : symbol_access0),
    .write      (~correction_full[0] & symbol_access0 & correction_write),
    .address    (correction_full[0] ? stream_read_address : correction_address),
    .write_data (correction_write_data),
    .read_data  (correction0_data)
  );

  papr_sram_spectrum u_corr1 (
    .clk        (clk_core),
    .test_enable (scan_en),
    .enable     (correction_full[1] ? (stream_read_enable & stream_read_macro) : symbol_access1),
    .write      (~correction_full[1] & symbol_access1 & correction_write),
    .address    (correction_full[1] ? stream_read_address : correction_address),
    .write_data (correction_write_data),
    .read_data  (correction1_data)
  );

  assign correction_data = correction_macro ? correction1_data : correction0_data;

  // Read data of the output stream follows the macro of the previous request
  reg stream_data_macro;

  always @(posedge clk_core) begin
    stream_data_macro <= stream_read_macro;
  end

  assign stream_read_data = stream_data_macro ? correction1_data : correction0_data;

  // Register file write data, ports 0 to 3
  wire [31:0] grid0_sample [0:3];
  wire [31:0] grid1_sample [0:3];
  wire [31:0] sum_sample [0:1];
  wire [31:0] noise_sample [0:1];
  wire [31:0] result_sample [0:3];

  genvar sample;
  generate
    for (sample = 0; sample < 4; sample = sample + 1) begin : samples
      assign grid0_sample[sample] = grid0_data[32*sample +: 32];
      assign grid1_sample[sample] = grid1_data[32*sample +: 32];
      assign result_sample[sample] = result[32*sample +: 32];
    end
  endgenerate

  assign sum_sample[0] = sum[31:0];
  assign sum_sample[1] = sum[63:32];
  assign noise_sample[0] = noise[31:0];
  assign noise_sample[1] = noise[63:32];

  generate
    for (sample = 0; sample < 4; sample = sample + 1) begin : word_ports
      assign write_data[32*sample +: 32] = ({32{word_source[0]}} & grid0_sample[sample])
                                         | ({32{word_source[1]}} & grid0_sample[sample ^ 2])
                                         | ({32{word_source[2]}} & grid1_sample[sample])
                                         | ({32{word_source[3]}} & grid1_sample[sample ^ 2])
                                         | ({32{word_source[4]}} & sum_sample[sample % 2]);
    end
  endgenerate

  // Register file write data, ports 4 to 7. The clipper's two samples go to
  // ports 4 and 5 in one cycle and to ports 6 and 7 in the next.
  assign write_data[4*32 +: 32] = ({32{result_source[0]}} & lane0_upper)
                                | ({32{result_source[1]}} & lane0_upper)
                                | ({32{result_source[2]}} & lane0_lower)
                                | ({32{result_source[3]}} & noise_sample[0])
                                | ({32{result_source[4]}} & result_sample[0]);
  assign write_data[5*32 +: 32] = ({32{result_source[0]}} & lane0_lower)
                                | ({32{result_source[1]}} & lane1_upper)
                                | ({32{result_source[2]}} & lane1_lower)
                                | ({32{result_source[3]}} & noise_sample[1])
                                | ({32{result_source[4]}} & result_sample[1]);
  assign write_data[6*32 +: 32] = ({32{result_source[0]}} & lane1_upper)
                                | ({32{result_source[1]}} & lane0_lower)
                                | ({32{result_source[2]}} & lane0_upper)
                                | ({32{result_source[3]}} & noise_sample[0])
                                | ({32{result_source[4]}} & result_sample[2]);
  assign write_data[7*32 +: 32] = ({32{result_source[0]}} & lane1_lower)
                                | ({32{result_source[1]}} & lane1_lower)
                                | ({32{result_source[2]}} & lane1_upper)
                                | ({32{result_source[3]}} & noise_sample[1])
                                | ({32{result_source[4]}} & result_sample[3]);

endmodule
