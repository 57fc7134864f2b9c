// Projector unit testbench

`timescale 1ns/1ps

module papr_projector_tb;

  localparam GROUPS = 3120;
  localparam LOADS = 2000;
  localparam SETTLE = 12;
  localparam LATENCY = 7;

  reg [555:0] groups [0:GROUPS-1];
  reg [195:0] loads [0:LOADS-1];
  reg [1023:0] path;

  reg clk = 1'b0;
  reg [3:0] noise_shift = 4'd0;
  reg [15:0] step = 16'd0;
  reg [15:0] spill_cap = 16'd0;
  reg load = 1'b0;
  reg final_pass = 1'b0;
  reg correction_zero = 1'b0;
  reg capture0 = 1'b0;
  reg capture1 = 1'b0;
  reg [63:0] correction_data = 64'd0;
  reg [63:0] input_data = 64'd0;
  reg [3:0] reserved = 4'd0;
  reg [127:0] spectrum = 128'd0;
  wire [127:0] result;
  wire [63:0] sum;

  papr_projector dut (
    .clk             (clk),
    .noise_shift     (noise_shift),
    .step            (step),
    .spill_cap       (spill_cap),
    .load            (load),
    .final_pass      (final_pass),
    .correction_zero (correction_zero),
    .capture0        (capture0),
    .capture1        (capture1),
    .correction_data (correction_data),
    .input_data      (input_data),
    .reserved        (reserved),
    .spectrum        (spectrum),
    .result          (result),
    .sum             (sum)
  );

  always #0.5 clk = ~clk;

  integer now;
  integer cycle;
  integer index;
  integer phase;
  integer gap;
  integer gap_length;
  integer tone;
  integer checked;
  integer gaps;
  integer errors;
  integer seed;
  reg [555:0] group;
  reg [195:0] beat;
  reg [195:0] previous;
  reg previous_valid;

  // Groups in flight, oldest at head
  reg [555:0] pending [0:3];
  integer due [0:3];
  integer head;
  integer tail;

  // Random data on the buses outside their capture cycles
  task scramble;
    begin
      correction_data = {$random(seed), $random(seed)};
      input_data = {$random(seed), $random(seed)};
      spectrum = {$random(seed), $random(seed), $random(seed), $random(seed)};
      reserved = $random(seed);
    end
  endtask

  // Compare the oldest group when its result is due
  task check_result;
    reg [555:0] expected;
    begin
      if (head != tail && due[head % 4] == now) begin
        expected = pending[head % 4];
        head = head + 1;
        if (result !== expected[127:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("projector: group %0d shift %0d step %h cap %h final %0d zero %0d reserved %b",
                     checked, expected[551:548], expected[547:532], expected[531:516], expected[553],
                     expected[552], expected[515:512]);
            for (tone = 0; tone < 4; tone = tone + 1) begin
              $display("projector:   F %h C %h X %h: got %h, expected %h", expected[128+32*tone +: 32],
                       expected[384+32*tone +: 32], expected[256+32*tone +: 32], result[32*tone +: 32],
                       expected[32*tone +: 32]);
            end
          end
        end
        checked = checked + 1;
        if (checked % 500 == 0) begin
          $display("projector: %0d groups checked, %0d errors", checked, errors);
        end
      end
    end
  endtask

  // Advance one cycle with idle controls and check any result due in it
  task next_cycle;
    begin
      @(posedge clk);
      #0.1;
      now = now + 1;
      scramble;
      capture0 = 1'b0;
      capture1 = 1'b0;
      check_result;
    end
  endtask

  initial begin
    seed = 1;
    if (!$value$plusargs("groups=%s", path)) begin
      path = "build/datapath/vectors/projector.hex";
    end
    $readmemh(path, groups);
    if (!$value$plusargs("loads=%s", path)) begin
      path = "build/datapath/vectors/load.hex";
    end
    $readmemh(path, loads);
    now = 0;
    checked = 0;
    gaps = 0;
    errors = 0;
    head = 0;
    tail = 0;
    $display("projector: %0d projection groups and %0d load words", GROUPS, LOADS);

    // Projection groups every four cycles as in the pass: word 0, word 1,
    // spectrum, idle. The next group's captures fall while the tones of the
    // last one are still entering.
    for (index = 0; index < GROUPS; index = index + 1) begin
      group = groups[index];

      // Apply new settings once the pipeline has drained
      if (index == 0 || group[555:516] != groups[index-1][555:516]) begin
        for (cycle = 0; cycle < SETTLE; cycle = cycle + 1) begin
          next_cycle;
          if (cycle == 8) begin
            final_pass = group[553];
            correction_zero = group[552];
            noise_shift = group[551:548];
            step = group[547:532];
            spill_cap = group[531:516];
          end
        end
      end else if (($random(seed) & 15) == 0) begin
        // Leave a few idle cycles between some groups
        gaps = gaps + 1;
        gap_length = ($random(seed) & 3) + 1;
        for (gap = 0; gap < gap_length; gap = gap + 1) begin
          next_cycle;
        end
      end

      for (phase = 0; phase < 4; phase = phase + 1) begin
        next_cycle;
        capture0 = phase == 0;
        capture1 = phase == 1;
        if (phase == 0) begin
          correction_data = group[447:384];
          input_data = group[319:256];
        end
        if (phase == 1) begin
          correction_data = group[511:448];
          input_data = group[383:320];
        end
        if (phase == 2) begin
          spectrum = group[255:128];
          reserved = group[515:512];
          pending[tail % 4] = group;
          due[tail % 4] = now + LATENCY;
          tail = tail + 1;
        end
      end
    end
    for (cycle = 0; cycle < SETTLE; cycle = cycle + 1) begin
      next_cycle;
    end
    if (checked != GROUPS || head != tail) begin
      errors = errors + 1;
      $display("projector: %0d of %0d groups checked", checked, GROUPS);
    end
    $display("projector: %0d groups checked after %0d gaps, %0d errors", checked, gaps, errors);

    // Load sums, one word a cycle
    load = 1'b1;
    final_pass = 1'b0;
    previous_valid = 1'b0;
    for (index = 0; index <= LOADS; index = index + 1) begin
      @(posedge clk);
      #0.1;
      scramble;
      capture1 = 1'b0;
      capture0 = index < LOADS;
      if (index < LOADS) begin
        beat = loads[index];
        correction_zero = beat[192];
        correction_data = beat[191:128];
        input_data = beat[127:64];
      end
      #0.1;
      if (previous_valid) begin
        if (sum !== previous[63:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("projector: load %0d zero %0d C %h X %h: got %h, expected %h", index - 1,
                     previous[192], previous[191:128], previous[127:64], sum, previous[63:0]);
          end
        end
        checked = checked + 1;
        if ((index % 500) == 0) begin
          $display("projector: %0d load words checked, %0d errors", index, errors);
        end
      end
      previous = beat;
      previous_valid = index < LOADS;
    end

    if (errors == 0 && checked == GROUPS + LOADS) begin
      $display("projector: PASS, %0d groups and %0d load words", GROUPS, LOADS);
    end else begin
      $display("projector: FAIL, %0d errors in %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
