# Vasteras-PAPR functional mode

# Create clocks
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name clk_cfg -period 2000 -waveform {0 1000} [get_ports clk_cfg]

# Hold scan off
# scan_en is low in functional operation, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Read the constraints of both modes
source [file join [file dirname [info script]] papr_common.sdc]

# Budget input stream
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_sos in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_sos in_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Budget output stream
set_input_delay {*}$core_outside -max 500 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {out_valid out_sos out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_sos out_data[*]}]

# Budget configuration bus
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 900 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$cfg_outside -max 900 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" cfg_*]

# Budget scan data
# A scan flop checks SI against its clock whatever SE holds, so the chain ends are timed here too, against the clock of their chain (chain 7 on clk_cfg).
set core_chain_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay {*}$core_outside -max 400 [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max 400 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$cfg_outside -max 400 [get_ports scan_in[7]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$cfg_outside -max 400 [get_ports scan_out[7]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[7]]
