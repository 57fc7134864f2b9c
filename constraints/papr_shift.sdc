# Vasteras-PAPR scan shift mode

# Create clocks
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_cfg -period 5000 -waveform {0 2500} [get_ports clk_cfg]

# Hold scan on
# scan_en is high for the whole shift, so every scan flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# Read the constraints of both modes
source [file join [file dirname [info script]] papr_common.sdc]

# Budget scan chains
# Chains 0 to 6 shift on clk_core and chain 7 on clk_cfg.
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set core_chain_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay {*}$core_outside -max 1000 [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max 1000 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$cfg_outside -max 1000 [get_ports scan_in[7]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$cfg_outside -max 1000 [get_ports scan_out[7]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[7]]

# Budget functional ports at the tester
set_input_delay {*}$core_outside -max 1000 [get_ports {in_valid in_sos in_data[*] out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_sos in_data[*] out_ready}]
set_output_delay {*}$core_outside -max 1000 [get_ports {in_ready out_valid out_sos out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_ready out_valid out_sos out_data[*]}]
set_input_delay {*}$cfg_outside -max 1000 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$cfg_outside -max 1000 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" cfg_*]
