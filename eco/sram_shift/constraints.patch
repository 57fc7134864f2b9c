--- a/constraints/papr_func.sdc
+++ b/constraints/papr_func.sdc
@@ -4,9 +4,12 @@
 create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
 create_clock -name clk_cfg -period 2000 -waveform {0 1000} [get_ports clk_cfg]
 
-# Hold scan off
-# scan_en is low in functional operation, so every scan flop takes D and every clock gate follows its enable.
-set_case_analysis 0 [get_ports scan_en]
+# Hold scan off at the scan flops and unit clock gates
+# scan_en is low in functional operation, so every scan flop takes D and every unit clock gate follows its enable. The value is set on their SE pins and not on the port, so that the path from scan_en to the SRAM wrappers' chip enables and clock gates stays timed. Those gates' own SE pins are tied low.
+set scan_flops [get_cells -filter "ref_name =~ SDF*"]
+set unit_gates [get_cells -filter "ref_name =~ ICG* && full_name !~ *.u_clock_gate.u_cell"]
+set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
+set_case_analysis 0 [get_pins -of_objects $unit_gates -filter "lib_pin_name == SE"]
 
 # Read the constraints of both modes
 source [file join [file dirname [info script]] papr_common.sdc]
@@ -43,3 +46,8 @@
 set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[7]]
 set_output_delay {*}$cfg_outside -max 400 [get_ports scan_out[7]]
 set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[7]]
+
+# Budget scan enable
+# scan_en holds the SRAMs still while the chains shift, so its fall into a capture cycle must reach the chip enables and SRAM clock gates within a cycle, under the budget of the scan data.
+set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
+set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
--- a/constraints/papr_shift.sdc
+++ b/constraints/papr_shift.sdc
@@ -4,9 +4,12 @@
 create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
 create_clock -name clk_cfg -period 5000 -waveform {0 2500} [get_ports clk_cfg]
 
-# Hold scan on
-# scan_en is high for the whole shift, so every scan flop takes SI and every clock gate is forced open.
-set_case_analysis 1 [get_ports scan_en]
+# Hold scan on at the scan flops and unit clock gates
+# scan_en is high for the whole shift, so every scan flop takes SI and every unit clock gate is forced open. The value is set on their SE pins and not on the port, so that the path from scan_en to the SRAM wrappers' chip enables and clock gates, which shut in shift, stays timed. Those gates' own SE pins are tied low.
+set scan_flops [get_cells -filter "ref_name =~ SDF*"]
+set unit_gates [get_cells -filter "ref_name =~ ICG* && full_name !~ *.u_clock_gate.u_cell"]
+set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
+set_case_analysis 1 [get_pins -of_objects $unit_gates -filter "lib_pin_name == SE"]
 
 # Read the constraints of both modes
 source [file join [file dirname [info script]] papr_common.sdc]
@@ -35,3 +38,7 @@
 set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" cfg_*]
 set_output_delay {*}$cfg_outside -max 1000 [get_ports -filter "direction == output" cfg_*]
 set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" cfg_*]
+
+# Budget scan enable at the tester
+set_input_delay {*}$core_outside -max 1000 [get_ports scan_en]
+set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
