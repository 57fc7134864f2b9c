--- a/tb/papr_tb.sv
+++ b/tb/papr_tb.sv
@@ -153,6 +153,27 @@
   integer ar_delay;
   integer expected_dropped;
 
+  // SRAM access counts
+  integer access_on;
+  integer process_queue [0:QUEUE-1];
+  integer process_head;
+  integer process_tail;
+  integer grid_symbol;
+  integer grid_reads [0:1];
+  integer grid_writes [0:1];
+  integer pair_symbol [0:1];
+  integer input_reading [0:1];
+  integer input_reads [0:1];
+  integer input_writes [0:1];
+  integer beats_stored [0:1];
+  integer fill_grid;
+  integer open_beats;
+  integer correction_reads [0:1];
+  integer correction_writes [0:1];
+  integer macro_slot [0:5];
+  integer seen_reads [0:5];
+  integer seen_writes [0:5];
+
   // Clock generation, rising edges aligned
   initial begin
     period_ns = 1.0;
@@ -322,6 +343,8 @@
   task automatic expect_symbol(input integer symbol);
     expect_queue[expect_tail % QUEUE] = symbol;
     expect_tail = expect_tail + 1;
+    process_queue[process_tail % QUEUE] = symbol;
+    process_tail = process_tail + 1;
   endtask
 
   // Drop every expected symbol, including a partly received one.
@@ -339,6 +362,213 @@
     while (symbols_out < count) core_step;
   endtask
 
+  // SRAM accesses per symbol
+  // Each macro model counts the accesses of its instances. A symbol's processing starts at the
+  // first read of its input macro after that macro was written. The symbol owns the time-grid
+  // macros until the next symbol starts, and the correction macro of its input macro's index
+  // until the next symbol on that pair starts, which cannot happen before its output has left.
+  function automatic string macro_name(input integer index);
+    case (index)
+      0: macro_name = "u_grid0";
+      1: macro_name = "u_grid1";
+      2: macro_name = "u_input0";
+      3: macro_name = "u_input1";
+      4: macro_name = "u_corr0";
+      5: macro_name = "u_corr1";
+    endcase
+  endfunction
+
+  // Netlists escape the instance name, so the path is searched for the name alone.
+  function automatic integer name_found(input string path, input string name);
+    integer position;
+    name_found = 0;
+    for (position = 0; position + name.len() <= path.len(); position = position + 1) begin
+      if (path.substr(position, position + name.len() - 1) == name) name_found = 1;
+    end
+  endfunction
+
+  task automatic find_macros;
+    integer index;
+    integer slot;
+    for (index = 0; index < 6; index = index + 1) begin
+      macro_slot[index] = -1;
+      if (index < 2) begin
+        for (slot = 0; slot < fakeram_256x128_accesses::names.size(); slot = slot + 1) begin
+          if (name_found(fakeram_256x128_accesses::names[slot], macro_name(index)) != 0) macro_slot[index] = slot;
+        end
+      end else begin
+        for (slot = 0; slot < fakeram7_128x64_accesses::names.size(); slot = slot + 1) begin
+          if (name_found(fakeram7_128x64_accesses::names[slot], macro_name(index)) != 0) macro_slot[index] = slot;
+        end
+      end
+      if (macro_slot[index] < 0) fail($sformatf("no SRAM model counts the accesses of %s", macro_name(index)));
+    end
+  endtask
+
+  function automatic integer macro_reads(input integer index);
+    if (index < 2) macro_reads = fakeram_256x128_accesses::reads[macro_slot[index]];
+    else macro_reads = fakeram7_128x64_accesses::reads[macro_slot[index]];
+  endfunction
+
+  function automatic integer macro_writes(input integer index);
+    if (index < 2) macro_writes = fakeram_256x128_accesses::writes[macro_slot[index]];
+    else macro_writes = fakeram7_128x64_accesses::writes[macro_slot[index]];
+  endfunction
+
+  // Take the accesses of each cycle, input macros first so that a symbol starts before its other accesses count.
+  always @(negedge clk_core) begin
+    if (access_on != 0) take_accesses();
+  end
+
+  task automatic take_accesses;
+    integer step;
+    integer index;
+    for (step = 0; step < 6; step = step + 1) begin
+      index = (step + 2) % 6;
+      while (seen_writes[index] < macro_writes(index)) begin
+        seen_writes[index] = seen_writes[index] + 1;
+        macro_access(index, 1'b1);
+      end
+      while (seen_reads[index] < macro_reads(index)) begin
+        seen_reads[index] = seen_reads[index] + 1;
+        macro_access(index, 1'b0);
+      end
+    end
+  endtask
+
+  function automatic integer symbol_iterations(input integer symbol);
+    symbol_iterations = stored_value(3, 32'h0, set_words[symbol_set[symbol] * SET_WORDS + 3], 4'hf);
+  endfunction
+
+  task automatic macro_access(input integer index, input write);
+    integer pair;
+    pair = index % 2;
+    case (index)
+      0, 1: begin
+        if (grid_symbol < 0) fail($sformatf("%s accessed with no symbol in process", macro_name(index)));
+        if (write) grid_writes[pair] = grid_writes[pair] + 1;
+        else grid_reads[pair] = grid_reads[pair] + 1;
+      end
+      2, 3: begin
+        if (write) begin
+          input_reading[pair] = 0;
+          input_writes[pair] = input_writes[pair] + 1;
+        end else begin
+          if (input_reading[pair] == 0) start_process(pair);
+          input_reads[pair] = input_reads[pair] + 1;
+        end
+      end
+      4, 5: begin
+        if (pair_symbol[pair] < 0) fail($sformatf("%s accessed with no symbol in process", macro_name(index)));
+        if (write) correction_writes[pair] = correction_writes[pair] + 1;
+        else correction_reads[pair] = correction_reads[pair] + 1;
+      end
+    endcase
+  endtask
+
+  // Close the symbols that the new one follows, and take the oldest full symbol.
+  task automatic start_process(input integer pair);
+    integer symbol;
+    if (grid_symbol >= 0) check_grids();
+    if (pair_symbol[pair] >= 0) check_pair(pair);
+    if (process_head == process_tail) fail($sformatf("u_input%0d read with no full symbol waiting", pair));
+    symbol = process_queue[process_head % QUEUE];
+    process_head = process_head + 1;
+    if (input_writes[pair] != beats_stored[pair]) begin
+      fail($sformatf("symbol %0d arrived in %0d writes of u_input%0d, expected %0d", symbol, input_writes[pair], pair, beats_stored[pair]));
+    end
+    input_writes[pair] = 0;
+    beats_stored[pair] = 0;
+    grid_symbol = symbol;
+    grid_reads[0] = 0;
+    grid_reads[1] = 0;
+    grid_writes[0] = 0;
+    grid_writes[1] = 0;
+    pair_symbol[pair] = symbol;
+    input_reading[pair] = 1;
+    input_reads[pair] = 0;
+    correction_reads[pair] = 0;
+    correction_writes[pair] = 0;
+  endtask
+
+  task automatic check_count(input integer symbol, input string what, input integer count, input integer expected);
+    if (count != expected) begin
+      fail($sformatf("symbol %0d with ITERATIONS %0d: %0d %s, expected %0d", symbol, symbol_iterations(symbol), count, what, expected));
+    end
+  endtask
+
+  // Grid 0 takes the load and the even passes, grid 1 the odd passes and the 64 reads of the projection.
+  task automatic check_grids;
+    integer iterations;
+    iterations = symbol_iterations(grid_symbol);
+    check_count(grid_symbol, "u_grid0 reads", grid_reads[0], 11 * 256 * iterations);
+    check_count(grid_symbol, "u_grid0 writes", grid_writes[0], 11 * 256 * iterations);
+    check_count(grid_symbol, "u_grid1 reads", grid_reads[1], (10 * 256 + 64) * iterations);
+    check_count(grid_symbol, "u_grid1 writes", grid_writes[1], 11 * 256 * iterations);
+    grid_symbol = -1;
+  endtask
+
+  // The input macro is read in every load and in the last projection. The correction macro is
+  // written in every projection, read in every load and projection after the first, and read
+  // once more by the output stream.
+  task automatic check_pair(input integer pair);
+    integer symbol;
+    integer iterations;
+    symbol = pair_symbol[pair];
+    iterations = symbol_iterations(symbol);
+    check_count(symbol, $sformatf("u_input%0d reads", pair), input_reads[pair], BEATS * (iterations + 1));
+    check_count(symbol, $sformatf("u_corr%0d reads", pair), correction_reads[pair],
+                iterations == 0 ? BEATS : BEATS * (2 * iterations - 1));
+    check_count(symbol, $sformatf("u_corr%0d writes", pair), correction_writes[pair],
+                iterations == 0 ? BEATS : BEATS * iterations);
+    note($sformatf("symbol %0d accessed the SRAM macros as expected for ITERATIONS %0d", symbol, iterations));
+    pair_symbol[pair] = -1;
+  endtask
+
+  // Drop the symbols in the block and count from the next one.
+  task automatic restart_accesses;
+    integer index;
+    integer pair;
+    find_macros();
+    for (index = 0; index < 6; index = index + 1) begin
+      seen_reads[index] = macro_reads(index);
+      seen_writes[index] = macro_writes(index);
+    end
+    process_head = process_tail;
+    grid_symbol = -1;
+    fill_grid = 0;
+    open_beats = 0;
+    for (pair = 0; pair < 2; pair = pair + 1) begin
+      pair_symbol[pair] = -1;
+      input_reading[pair] = 0;
+      input_writes[pair] = 0;
+      beats_stored[pair] = 0;
+    end
+    access_on = 1;
+  endtask
+
+  // Follow the input grid that each accepted beat is written to. A start-of-symbol inside a
+  // symbol starts again in the same grid, and every full symbol moves to the other one.
+  task automatic store_beat(input sos);
+    if (sos || open_beats > 0) begin
+      beats_stored[fill_grid] = beats_stored[fill_grid] + 1;
+      open_beats = sos ? 1 : open_beats + 1;
+      if (open_beats == BEATS) begin
+        open_beats = 0;
+        fill_grid = 1 - fill_grid;
+      end
+    end
+  endtask
+
+  task automatic finish_accesses;
+    integer pair;
+    if (grid_symbol >= 0) check_grids();
+    for (pair = 0; pair < 2; pair = pair + 1) begin
+      if (pair_symbol[pair] >= 0) check_pair(pair);
+    end
+    if (process_head != process_tail) fail($sformatf("%0d full symbols never read", process_tail - process_head));
+  endtask
+
   // Input stream
   task automatic input_idle;
     in_valid = 1'b0;
@@ -365,6 +595,7 @@
     if (accepted != 0) begin
       idle_cycles = 0;
       beats_accepted = beats_accepted + 1;
+      store_beat(sos);
     end
   endtask
 
@@ -650,12 +881,14 @@
       applied[index] = reset_value(index);
     end
     monitor_on = 1;
+    restart_accesses();
   endtask
 
   // Pull rst_core_n low for a few cycles and return in the first cycle after the reset ends.
   task automatic pulse_core_reset(input integer cycles);
     integer released;
     in_core_reset = 1;
+    access_on = 0;
     rst_core_n = 1'b0;
     core_window_first = core_edges + 3;
     core_window_last = 1 << 30;
@@ -665,6 +898,7 @@
     core_window_last = released + 2;
     while (core_edges < released + 2) core_step;
     in_core_reset = 0;
+    restart_accesses();
   endtask
 
   task automatic pulse_cfg_reset(input integer cycles);
@@ -727,6 +961,7 @@
     if (out_valid !== 1'b0) fail("out_valid high after the last expected symbol");
     if (in_ready !== 1'b1) fail("in_ready low with the block idle");
     check_status(0, expected_dropped);
+    finish_accesses();
     note($sformatf("%0d symbols in, %0d out, %0d register writes, %0d reads", symbols_in, symbols_out, write_count, read_count));
   endtask
 
@@ -1253,6 +1488,28 @@
     w_delay = 0;
     ar_delay = 0;
     expected_dropped = 0;
+    access_on = 0;
+    process_head = 0;
+    process_tail = 0;
+    grid_symbol = -1;
+    fill_grid = 0;
+    open_beats = 0;
+    for (index = 0; index < 2; index = index + 1) begin
+      pair_symbol[index] = -1;
+      input_reading[index] = 0;
+      input_reads[index] = 0;
+      input_writes[index] = 0;
+      beats_stored[index] = 0;
+      correction_reads[index] = 0;
+      correction_writes[index] = 0;
+      grid_reads[index] = 0;
+      grid_writes[index] = 0;
+    end
+    for (index = 0; index < 6; index = index + 1) begin
+      macro_slot[index] = -1;
+      seen_reads[index] = 0;
+      seen_writes[index] = 0;
+    end
     for (index = 0; index < MAX_SYMBOLS; index = index + 1) begin
       first_beat_edge[index] = 0;
       symbol_set[index] = 8'hff;
--- a/tb/models/fakeram_256x128.v
+++ b/tb/models/fakeram_256x128.v
@@ -1,5 +1,30 @@
 // Simulation model of the 256x128 SRAM macro
 
+// Access counts of each instance, read by the testbench
+// The counts are compiled only where SystemVerilog is read (Verilator defines SYSTEMVERILOG),
+// because the scan simulation reads these models as Verilog-2005.
+`ifdef SYSTEMVERILOG
+package fakeram_256x128_accesses;
+  string names [$];
+  int reads [$];
+  int writes [$];
+
+  function automatic int enter(input string name);
+    names.push_back(name);
+    reads.push_back(0);
+    writes.push_back(0);
+    return names.size() - 1;
+  endfunction
+
+  function automatic void count(input int index, input bit write);
+    if (write)
+      writes[index] = writes[index] + 1;
+    else
+      reads[index] = reads[index] + 1;
+  endfunction
+endpackage
+`endif
+
 module fakeram_256x128 (
   input  wire         clk,
   input  wire         ce_in,
@@ -20,4 +45,16 @@
     end
   end
 
+`ifdef SYSTEMVERILOG
+  // Count every access for the testbench
+  integer access_index;
+
+  initial access_index = fakeram_256x128_accesses::enter($sformatf("%m"));
+
+  always @(posedge clk) begin
+    if (ce_in)
+      fakeram_256x128_accesses::count(access_index, we_in);
+  end
+`endif
+
 endmodule
--- a/tb/models/fakeram7_128x64.v
+++ b/tb/models/fakeram7_128x64.v
@@ -1,5 +1,30 @@
 // Simulation model of the 128x64 SRAM macro
 
+// Access counts of each instance, read by the testbench
+// The counts are compiled only where SystemVerilog is read (Verilator defines SYSTEMVERILOG),
+// because the scan simulation reads these models as Verilog-2005.
+`ifdef SYSTEMVERILOG
+package fakeram7_128x64_accesses;
+  string names [$];
+  int reads [$];
+  int writes [$];
+
+  function automatic int enter(input string name);
+    names.push_back(name);
+    reads.push_back(0);
+    writes.push_back(0);
+    return names.size() - 1;
+  endfunction
+
+  function automatic void count(input int index, input bit write);
+    if (write)
+      writes[index] = writes[index] + 1;
+    else
+      reads[index] = reads[index] + 1;
+  endfunction
+endpackage
+`endif
+
 module fakeram7_128x64 (
   input  wire        clk,
   input  wire        ce_in,
@@ -20,4 +45,16 @@
     end
   end
 
+`ifdef SYSTEMVERILOG
+  // Count every access for the testbench
+  integer access_index;
+
+  initial access_index = fakeram7_128x64_accesses::enter($sformatf("%m"));
+
+  always @(posedge clk) begin
+    if (ce_in)
+      fakeram7_128x64_accesses::count(access_index, we_in);
+  end
+`endif
+
 endmodule
