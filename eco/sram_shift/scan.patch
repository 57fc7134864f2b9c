--- a/tests/scan/papr_scan_tb.v
+++ b/tests/scan/papr_scan_tb.v
@@ -15,19 +15,31 @@
   localparam integer CHAINS = 8;
   localparam integer EXTRA = 16;
   localparam integer DEPTH = 4096;
+  localparam integer MACROS = 6;
+  localparam integer BEATS = 16;
 
-  reg        clock;
-  reg  [7:0] scan_in;
-  wire [7:0] scan_out;
+  reg         clk_core;
+  reg         clk_cfg;
+  reg         cfg_at_core_rate;
+  reg         rst_core_n;
+  reg         rst_cfg_n;
+  reg         in_valid;
+  reg         in_sos;
+  reg  [63:0] in_data;
+  wire        in_ready;
+  reg         scan_en;
+  reg  [7:0]  scan_in;
+  wire [7:0]  scan_out;
 
   papr dut (
-    .clk_core    (clock),
-    .clk_cfg     (clock),
-    .rst_core_n  (1'b1),
-    .rst_cfg_n   (1'b1),
-    .in_valid    (1'b0),
-    .in_sos      (1'b0),
-    .in_data     (64'd0),
+    .clk_core    (clk_core),
+    .clk_cfg     (clk_cfg),
+    .rst_core_n  (rst_core_n),
+    .rst_cfg_n   (rst_cfg_n),
+    .in_valid    (in_valid),
+    .in_ready    (in_ready),
+    .in_sos      (in_sos),
+    .in_data     (in_data),
     .out_ready   (1'b0),
     .cfg_awvalid (1'b0),
     .cfg_awaddr  (8'd0),
@@ -38,90 +50,329 @@
     .cfg_arvalid (1'b0),
     .cfg_araddr  (8'd0),
     .cfg_rready  (1'b0),
-    .scan_en     (1'b1),
+    .scan_en     (scan_en),
     .scan_in     (scan_in),
     .scan_out    (scan_out)
   );
 
-  reg [7:0] pattern [0:DEPTH-1];
+  // Macro pins, u_grid0 lowest
+  wire [MACROS-1:0] macro_clock = {
+    dut.\u_corr1.u_macro .clk,   dut.\u_corr0.u_macro .clk,
+    dut.\u_input1.u_macro .clk,  dut.\u_input0.u_macro .clk,
+    dut.\u_grid1.u_macro .clk,   dut.\u_grid0.u_macro .clk
+  };
+  wire [MACROS-1:0] macro_enable = {
+    dut.\u_corr1.u_macro .ce_in,  dut.\u_corr0.u_macro .ce_in,
+    dut.\u_input1.u_macro .ce_in, dut.\u_input0.u_macro .ce_in,
+    dut.\u_grid1.u_macro .ce_in,  dut.\u_grid0.u_macro .ce_in
+  };
+  wire [MACROS-1:0] macro_write = {
+    dut.\u_corr1.u_macro .we_in,  dut.\u_corr0.u_macro .we_in,
+    dut.\u_input1.u_macro .we_in, dut.\u_input0.u_macro .we_in,
+    dut.\u_grid1.u_macro .we_in,  dut.\u_grid0.u_macro .we_in
+  };
+
+  function [63:0] macro_name;
+    input integer index;
+    case (index)
+      0: macro_name = "u_grid0";
+      1: macro_name = "u_grid1";
+      2: macro_name = "u_input0";
+      3: macro_name = "u_input1";
+      4: macro_name = "u_corr0";
+      default: macro_name = "u_corr1";
+    endcase
+  endfunction
+
+  // Count edges and accesses at the macro pins
+  // An unknown clock or chip enable counts, since the macro may see it as an edge or an access.
+  integer edges [0:MACROS-1];
+  integer accesses [0:MACROS-1];
+  integer writes [0:MACROS-1];
+
+  genvar m;
+  generate
+    for (m = 0; m < MACROS; m = m + 1) begin : monitor
+      always @(posedge macro_clock[m]) begin
+        edges[m] = edges[m] + 1;
+        if (macro_enable[m] !== 1'b0) begin
+          if (scan_en !== 1'b0 && accesses[m] == 0)
+            $display("scan: %0s %0s in shift at %0.1f ns", macro_name(m),
+                     macro_write[m] !== 1'b0 ? "written" : "read", $realtime);
+          accesses[m] = accesses[m] + 1;
+          if (macro_write[m] !== 1'b0)
+            writes[m] = writes[m] + 1;
+        end
+      end
+    end
+  endgenerate
+
+  task clear_counts;
+    integer index;
+    begin
+      for (index = 0; index < MACROS; index = index + 1) begin
+        edges[index] = 0;
+        accesses[index] = 0;
+        writes[index] = 0;
+      end
+    end
+  endtask
+
+  // Copy and compare the macro contents
+  reg [127:0] grid0_copy [0:255];
+  reg [127:0] grid1_copy [0:255];
+  reg [63:0]  input0_copy [0:127];
+  reg [63:0]  input1_copy [0:127];
+  reg [63:0]  corr0_copy [0:127];
+  reg [63:0]  corr1_copy [0:127];
+  integer changed [0:MACROS-1];
+
+  task save_contents;
+    integer address;
+    begin
+      for (address = 0; address < 256; address = address + 1) begin
+        grid0_copy[address] = dut.\u_grid0.u_macro .memory[address];
+        grid1_copy[address] = dut.\u_grid1.u_macro .memory[address];
+      end
+      for (address = 0; address < 128; address = address + 1) begin
+        input0_copy[address] = dut.\u_input0.u_macro .memory[address];
+        input1_copy[address] = dut.\u_input1.u_macro .memory[address];
+        corr0_copy[address] = dut.\u_corr0.u_macro .memory[address];
+        corr1_copy[address] = dut.\u_corr1.u_macro .memory[address];
+      end
+    end
+  endtask
+
+  task count_changes;
+    integer address;
+    integer index;
+    begin
+      for (index = 0; index < MACROS; index = index + 1)
+        changed[index] = 0;
+      for (address = 0; address < 256; address = address + 1) begin
+        if (dut.\u_grid0.u_macro .memory[address] !== grid0_copy[address])
+          changed[0] = changed[0] + 1;
+        if (dut.\u_grid1.u_macro .memory[address] !== grid1_copy[address])
+          changed[1] = changed[1] + 1;
+      end
+      for (address = 0; address < 128; address = address + 1) begin
+        if (dut.\u_input0.u_macro .memory[address] !== input0_copy[address])
+          changed[2] = changed[2] + 1;
+        if (dut.\u_input1.u_macro .memory[address] !== input1_copy[address])
+          changed[3] = changed[3] + 1;
+        if (dut.\u_corr0.u_macro .memory[address] !== corr0_copy[address])
+          changed[4] = changed[4] + 1;
+        if (dut.\u_corr1.u_macro .memory[address] !== corr1_copy[address])
+          changed[5] = changed[5] + 1;
+      end
+    end
+  endtask
+
+  // Run one clk_core cycle
+  // Inputs change 1 ns after a rising edge. clk_cfg toggles on each rising clk_core edge in
+  // functional mode and follows clk_core in shift and capture. The log is flushed every cycle
+  // because vvp buffers its output into a pipe, and a run takes minutes.
+  task clock_cycle;
+    begin
+      #4 clk_core = 1'b0;
+      if (cfg_at_core_rate)
+        clk_cfg = 1'b0;
+      #5 clk_core = 1'b1;
+      clk_cfg = cfg_at_core_rate | ~clk_cfg;
+      #1;
+      $fflush;
+    end
+  endtask
+
+  reg [7:0]  pattern [0:DEPTH-1];
+  reg [7:0]  record [0:DEPTH-1];
+  reg [63:0] beat_data [0:BEATS-1];
   integer length [0:CHAINS-1];
-  integer first_known [0:CHAINS-1];
-  integer compared [0:CHAINS-1];
-  integer matched [0:CHAINS-1];
-  integer inverse [0:CHAINS-1];
-  integer unknown [0:CHAINS-1];
   integer seed;
   integer longest;
   integer cycles;
   integer cycle;
   integer chain;
+  integer beat;
+  integer found;
   integer passed;
   integer failed;
-  reg     bit;
+  reg     accepted;
   reg     ok;
 
+  // Judge each chain on its length, its polarity and every bit after the flush
+  // The flops hold reset and captured values before a load, so the length is found as the
+  // shortest delay at which scan_out follows the pattern, not from the first known bit.
+  task judge_chains;
+    input integer shift;
+    integer delay;
+    integer polarity;
+    integer index;
+    integer measured;
+    integer measured_polarity;
+    integer compared;
+    integer matched;
+    integer unknown;
+    reg     aligned;
+    reg     bit;
+    begin
+      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
+        measured = 0;
+        measured_polarity = -1;
+        for (delay = 1; measured == 0 && delay <= cycles - EXTRA + 1; delay = delay + 1)
+          for (polarity = 0; measured == 0 && polarity < 2; polarity = polarity + 1) begin
+            aligned = 1'b1;
+            for (index = delay - 1; aligned && index < cycles; index = index + 1)
+              aligned = record[index][chain] === (pattern[index - delay + 1][chain] ^ polarity);
+            if (aligned) begin
+              measured = delay;
+              measured_polarity = polarity;
+            end
+          end
+
+        compared = 0;
+        matched = 0;
+        unknown = 0;
+        for (index = length[chain] - 1; index >= 0 && index < cycles; index = index + 1) begin
+          bit = record[index][chain];
+          if (bit !== 1'b0 && bit !== 1'b1)
+            unknown = unknown + 1;
+          else begin
+            compared = compared + 1;
+            if (bit == (pattern[index - length[chain] + 1][chain] ^ INVERTED[chain]))
+              matched = matched + 1;
+          end
+        end
+
+        ok = length[chain] > 0 && measured == length[chain] && measured_polarity == INVERTED[chain]
+             && unknown == 0 && compared >= EXTRA && matched == compared;
+        $display("shift %0d chain %0d: length %0d (report %0d), polarity %0s (report %0s), %0d bits compared, %0d wrong, %0d unknown, %s",
+                 shift, chain, measured, length[chain],
+                 measured_polarity == 1 ? "inverted" : measured_polarity == 0 ? "true" : "none",
+                 INVERTED[chain] ? "inverted" : "true",
+                 compared, compared - matched, unknown, ok ? "PASS" : "FAIL");
+        if (ok)
+          passed = passed + 1;
+        else
+          failed = failed + 1;
+      end
+    end
+  endtask
+
+  // Judge each macro on clock edges, accesses and contents over the shift
+  task judge_macros;
+    input integer shift;
+    integer index;
+    begin
+      for (index = 0; index < MACROS; index = index + 1) begin
+        $display("shift %0d %0s: %0d clock edges %0s, %0d accesses (%0d writes) %0s, %0d words changed %0s",
+                 shift, macro_name(index),
+                 edges[index], edges[index] == 0 ? "PASS" : "FAIL",
+                 accesses[index], writes[index], accesses[index] == 0 ? "PASS" : "FAIL",
+                 changed[index], changed[index] == 0 ? "PASS" : "FAIL");
+        passed = passed + (edges[index] == 0) + (accesses[index] == 0) + (changed[index] == 0);
+        failed = failed + (edges[index] != 0) + (accesses[index] != 0) + (changed[index] != 0);
+      end
+    end
+  endtask
+
+  // Shift a random pattern through every chain and sample the chain ends after each rising edge
+  task run_shift;
+    input integer shift;
+    begin
+      $display("scan: shift %0d, %0d cycles from %0.1f ns", shift, cycles, $realtime);
+      save_contents;
+      clear_counts;
+      scan_en = 1'b1;
+      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
+        pattern[cycle] = $random(seed);
+        scan_in = pattern[cycle];
+        clock_cycle;
+        record[cycle] = scan_out;
+        if (cycle % 200 == 199)
+          $display("scan: shift %0d, %0d cycles done", shift, cycle + 1);
+      end
+      scan_en = 1'b0;
+      count_changes;
+      judge_chains(shift);
+      judge_macros(shift);
+    end
+  endtask
+
   initial begin
     seed = SEED;
+    passed = 0;
+    failed = 0;
     longest = 0;
     for (chain = 0; chain < CHAINS; chain = chain + 1) begin
       length[chain] = LENGTHS[16*chain +: 16] - FALLING_HEAD[chain];
-      first_known[chain] = -1;
-      compared[chain] = 0;
-      matched[chain] = 0;
-      inverse[chain] = 0;
-      unknown[chain] = 0;
       if (length[chain] > longest)
         longest = length[chain];
     end
     cycles = longest + EXTRA;
-    $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);
+    for (beat = 0; beat < BEATS; beat = beat + 1)
+      beat_data[beat] = {$random(seed), $random(seed)};
 
-    // Shift a random pattern in and sample every chain end after each rising edge
-    // scan_in changes 1 ns after a rising edge, as the shift constraints allow.
-    clock = 1'b1;
+    clk_core = 1'b1;
+    clk_cfg = 1'b1;
+    cfg_at_core_rate = 1'b0;
+    rst_core_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    in_valid = 1'b0;
+    in_sos = 1'b0;
+    in_data = 64'd0;
+    scan_en = 1'b0;
+    scan_in = 8'd0;
     #1;
-    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
-      pattern[cycle] = $random(seed);
-      scan_in = pattern[cycle];
-      #4 clock = 1'b0;
-      #5 clock = 1'b1;
-      #1;
-      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
-        bit = scan_out[chain];
-        if (bit !== 1'b0 && bit !== 1'b1) begin
-          if (cycle >= length[chain] - 1)
-            unknown[chain] = unknown[chain] + 1;
-        end else begin
-          if (first_known[chain] < 0)
-            first_known[chain] = cycle;
-          if (cycle >= length[chain] - 1) begin
-            compared[chain] = compared[chain] + 1;
-            if (bit == (pattern[cycle - length[chain] + 1][chain] ^ INVERTED[chain]))
-              matched[chain] = matched[chain] + 1;
-            if (bit == ~pattern[cycle - length[chain] + 1][chain])
-              inverse[chain] = inverse[chain] + 1;
-          end
-        end
-      end
-    end
 
-    // Judge each chain on its measured length, its polarity and every bit after the flush
-    passed = 0;
-    failed = 0;
-    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
-      ok = length[chain] > 0 && first_known[chain] + 1 == length[chain] && unknown[chain] == 0
-           && compared[chain] >= EXTRA && matched[chain] == compared[chain];
-      $display("chain %0d: length %0d (report %0d), polarity %0s (report %0s), %0d bits compared, %0d wrong, %0d unknown, %s",
-               chain, first_known[chain] + 1, length[chain],
-               compared[chain] == 0 ? "none" : inverse[chain] == compared[chain] ? "inverted" :
-               inverse[chain] == 0 ? "true" : "none",
-               INVERTED[chain] ? "inverted" : "true",
-               compared[chain], compared[chain] - matched[chain], unknown[chain], ok ? "PASS" : "FAIL");
-      if (ok)
-        passed = passed + 1;
-      else
-        failed = failed + 1;
+    // Reset both domains for six clk_cfg cycles
+    $display("scan: resetting both domains");
+    repeat (12)
+      clock_cycle;
+    rst_core_n = 1'b1;
+    rst_cfg_n = 1'b1;
+    for (cycle = 0; cycle < 20 && in_ready !== 1'b1; cycle = cycle + 1)
+      clock_cycle;
+
+    // Send part of a symbol, which is written to an input macro
+    $display("scan: sending %0d beats from %0.1f ns", BEATS, $realtime);
+    clear_counts;
+    beat = 0;
+    for (cycle = 0; cycle < 4 * BEATS && beat < BEATS; cycle = cycle + 1) begin
+      in_valid = 1'b1;
+      in_sos = beat == 0;
+      in_data = beat_data[beat];
+      accepted = in_ready === 1'b1;
+      clock_cycle;
+      if (accepted)
+        beat = beat + 1;
     end
+    in_valid = 1'b0;
+    in_sos = 1'b0;
+    repeat (8)
+      clock_cycle;
+
+    // Check that the beats reached an input macro
+    found = 0;
+    for (beat = 0; beat < BEATS; beat = beat + 1)
+      if (dut.\u_input0.u_macro .memory[beat] === beat_data[beat]
+          || dut.\u_input1.u_macro .memory[beat] === beat_data[beat])
+        found = found + 1;
+    ok = found == BEATS && writes[2] + writes[3] >= BEATS;
+    $display("functional: %0d beats stored in an input macro, %0d writes at the input macros, %s",
+             found, writes[2] + writes[3], ok ? "PASS" : "FAIL");
+    if (ok)
+      passed = passed + 1;
+    else
+      failed = failed + 1;
+
+    // Load, capture for one cycle, then unload and load again
+    cfg_at_core_rate = 1'b1;
+    run_shift(1);
+    $display("scan: capture at %0.1f ns", $realtime);
+    clock_cycle;
+    run_shift(2);
+
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
--- a/tests/scan/run.sh
+++ b/tests/scan/run.sh
@@ -66,6 +66,6 @@
   -P "papr_scan_tb.LENGTHS=$length_bits" -P "papr_scan_tb.INVERTED=$inverted" -P "papr_scan_tb.FALLING_HEAD=$falling" \
   "$work/flops.v" "$work/cells.v" tb/models/*.v "$work/netlist.v" tests/scan/papr_scan_tb.v \
   > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; exit 1; }
-echo "scan: simulating shift mode"
+echo "scan: simulating reset, an input stream access and two shifts"
 vvp -n "$work/sim" | tee "$work/sim.log"
 grep -q -E "^[0-9]+ passed, 0 failed$" "$work/sim.log"
--- a/tests/scan/write_netlist.tcl
+++ b/tests/scan/write_netlist.tcl
@@ -3,17 +3,33 @@
 read_db $::env(SCAN_DATABASE)
 set block [ord::get_db_block]
 
+# Find the flop whose SI a net drives
+# Hold and port buffers stand between flops in a routed chain, so a net without an SI pin is
+# followed through the buffers that it drives.
+proc next_flop {net} {
+    foreach iterm [$net getITerms] {
+        if {[[$iterm getMTerm] getName] eq "SI"} {
+            return [$iterm getInst]
+        }
+    }
+    foreach iterm [$net getITerms] {
+        set inst [$iterm getInst]
+        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
+            set flop [next_flop [[$inst findITerm Y] getNet]]
+            if {$flop ne ""} {
+                return $flop
+            }
+        }
+    }
+    return ""
+}
+
 # Follow a chain from its scan_in port for a number of flops
 proc chain_flop {block chain count} {
     set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
     set flop ""
     for {set index 0} {$index < $count} {incr index} {
-        set flop ""
-        foreach iterm [$net getITerms] {
-            if {[[$iterm getMTerm] getName] eq "SI"} {
-                set flop [$iterm getInst]
-            }
-        }
+        set flop [next_flop $net]
         if {$flop eq ""} {
             puts "scan: chain $chain ends before flop $count"
             exit 1
