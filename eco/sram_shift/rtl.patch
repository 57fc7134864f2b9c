--- a/rtl/papr_sram_grid.v
+++ b/rtl/papr_sram_grid.v
@@ -10,22 +10,28 @@
   output wire [127:0] read_data
 );
 
+  // Hold the macro still in scan shift
+  // While test_enable is high the registers that drive the macro are shifting, so its chip
+  // enable is held low and its clock gate stays shut, and a scan load or unload leaves the
+  // contents as they were.
+  wire access = enable & ~test_enable;
+
   // Clock the macro only in cycles with an access
   // The gate opens on the chip enable itself, not on a registered copy, which would be low in
   // the cycle of the access. The macro has no state that a reset must reach, so unlike the
-  // unit gates this one is not opened by reset.
+  // unit gates this one is not opened by reset, nor forced open in shift.
   wire macro_clock;
 
   papr_clock_gate u_clock_gate (
     .clock       (clk),
-    .enable      (enable),
-    .test_enable (test_enable),
+    .enable      (access),
+    .test_enable (1'b0),
     .gated_clock (macro_clock)
   );
 
   fakeram_256x128 u_macro (
     .clk     (macro_clock),
-    .ce_in   (enable),
+    .ce_in   (access),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
--- a/rtl/papr_sram_spectrum.v
+++ b/rtl/papr_sram_spectrum.v
@@ -10,22 +10,28 @@
   output wire [63:0] read_data
 );
 
+  // Hold the macro still in scan shift
+  // While test_enable is high the registers that drive the macro are shifting, so its chip
+  // enable is held low and its clock gate stays shut, and a scan load or unload leaves the
+  // contents as they were.
+  wire access = enable & ~test_enable;
+
   // Clock the macro only in cycles with an access
   // The gate opens on the chip enable itself, not on a registered copy, which would be low in
   // the cycle of the access. The macro has no state that a reset must reach, so unlike the
-  // unit gates this one is not opened by reset.
+  // unit gates this one is not opened by reset, nor forced open in shift.
   wire macro_clock;
 
   papr_clock_gate u_clock_gate (
     .clock       (clk),
-    .enable      (enable),
-    .test_enable (test_enable),
+    .enable      (access),
+    .test_enable (1'b0),
     .gated_clock (macro_clock)
   );
 
   fakeram7_128x64 u_macro (
     .clk     (macro_clock),
-    .ce_in   (enable),
+    .ce_in   (access),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
