// Sequencer schedule trace

`timescale 1ns/1ps

module sequencer_tb;

  parameter DEPTH = 32;
  parameter SYMBOLS = 6;

  reg clk = 1'b0;
  reg reset = 1'b1;

  always #0.5 clk = ~clk;

  reg  [1:0]         grid_full = 2'b00;
  reg  [2:0]         iterations0 = 3'd0;
  reg  [2:0]         iterations1 = 3'd0;
  reg  [255:0]       mask;
  reg  [1:0]         correction_release = 2'b00;

  wire               process_grid;
  wire               correction_macro;
  wire [1:0]         grid_release;
  wire [1:0]         correction_full;
  wire               busy;
  wire               grid0_enable;
  wire               grid0_write;
  wire [7:0]         grid0_address;
  wire               grid1_enable;
  wire               grid1_write;
  wire [7:0]         grid1_address;
  wire               input_enable;
  wire [6:0]         input_address;
  wire               correction_enable;
  wire               correction_write;
  wire [6:0]         correction_address;
  wire [8*DEPTH-1:0] write_select;
  wire [8*DEPTH-1:0] read_select;
  wire [4:0]         word_source;
  wire [4:0]         result_source;
  wire               forward;
  wire [8:0]         exponent0;
  wire [8:0]         exponent1;
  wire               load;
  wire               final_pass;
  wire               correction_zero;
  wire               capture0;
  wire               capture1;
  wire [3:0]         reserved;
  wire               butterfly_enable;
  wire               clipper_enable;
  wire               projector_enable;

  papr_sequencer #(.DEPTH(DEPTH)) dut (
    .clk                (clk),
    .reset              (reset),
    .grid_full          (grid_full),
    .iterations0        (iterations0),
    .iterations1        (iterations1),
    .mask               (mask),
    .correction_release (correction_release),
    .process_grid       (process_grid),
    .correction_macro   (correction_macro),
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

  // Symbols: iteration count, earliest fill cycle and output streaming time
  reg [2:0] symbol_iterations [0:SYMBOLS-1];
  integer   symbol_arrival [0:SYMBOLS-1];
  integer   symbol_streaming [0:SYMBOLS-1];

  initial begin
    mask = {64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210, 64'h8000_0000_0000_0001, 64'h5a5a_a5a5_3c3c_c3c3};
    symbol_iterations[0] = 3'd1;
    symbol_iterations[1] = 3'd0;
    symbol_iterations[2] = 3'd2;
    symbol_iterations[3] = 3'd0;
    symbol_iterations[4] = 3'd0;
    symbol_iterations[5] = 3'd1;
    symbol_arrival[0] = 20;
    symbol_arrival[1] = 30;
    symbol_arrival[2] = 8000;
    symbol_arrival[3] = 0;
    symbol_arrival[4] = 0;
    symbol_arrival[5] = 0;
    symbol_streaming[0] = 100;
    symbol_streaming[1] = 128;
    symbol_streaming[2] = 40;
    symbol_streaming[3] = 2000;
    symbol_streaming[4] = 300;
    symbol_streaming[5] = 128;
  end

  integer cycle = 0;
  integer filled = 0;
  integer finished = 0;
  integer streamed = 0;
  integer stream_end = 0;
  integer streaming = 0;
  integer fill_grid;

  // Stand in for the input and output streams
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      reset <= 1'b0;
    end
    correction_release <= 2'b00;
    if (!reset) begin
      if (grid_release[0]) begin
        grid_full[0] <= 1'b0;
        finished = finished + 1;
      end
      if (grid_release[1]) begin
        grid_full[1] <= 1'b0;
        finished = finished + 1;
      end
      fill_grid = filled % 2;
      if (filled < SYMBOLS && !grid_full[fill_grid] && !grid_release[fill_grid] && cycle >= symbol_arrival[filled]) begin
        grid_full[fill_grid] <= 1'b1;
        if (fill_grid == 0) begin
          iterations0 <= symbol_iterations[filled];
        end else begin
          iterations1 <= symbol_iterations[filled];
        end
        filled = filled + 1;
      end
      if (!streaming && streamed < SYMBOLS && correction_full[streamed % 2]) begin
        streaming = 1;
        stream_end = cycle + symbol_streaming[streamed];
      end
      if (streaming && cycle == stream_end) begin
        correction_release[streamed % 2] <= 1'b1;
        streaming = 0;
        streamed = streamed + 1;
      end
    end
  end

  // Print the outputs of every cycle
  always @(posedge clk) begin
    $display("T %0d %0d %0d %0d %h %0d %0d %h %0d %h %0d %0d %h %h %h %h %h %0d %h %h %0d %0d %0d %0d %0d %h %0d %0d %0d %h %h %0d %h %0d",
             cycle, reset,
             grid0_enable, grid0_write, grid0_address,
             grid1_enable, grid1_write, grid1_address,
             input_enable, input_address,
             correction_enable, correction_write, correction_address,
             write_select, read_select, word_source, result_source,
             forward, exponent0, exponent1,
             load, final_pass, correction_zero, capture0, capture1, reserved,
             butterfly_enable, clipper_enable, projector_enable,
             grid_release, correction_full, busy, grid_full, process_grid);
    if (finished == SYMBOLS && streamed == SYMBOLS) begin
      $display("DONE %0d", cycle);
      $finish;
    end
    if (cycle > 200000) begin
      $display("TIMEOUT");
      $finish;
    end
  end

endmodule
