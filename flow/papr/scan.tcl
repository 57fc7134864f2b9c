# Vasteras-PAPR scan chains

# Chains by clock
# Chains 0 to 6 share the clk_core flops and chain 7 takes the clk_cfg flops.
set scan_chains {
    clk_core {0 1 2 3 4 5 6}
    clk_cfg {7}
}
set scan_in_port scan_in
set scan_out_port scan_out

# Synchronizers
# A flop whose D comes from an asynchronous input is a first stage as well, whatever its name.
set scan_sync_first_stages {u_core_reset.sample u_cfg_reset.sample}
set scan_async_inputs {rst_core_n rst_cfg_n}

# Serpentine lane width in mean flop pitches
set scan_lane_pitches 2.0

# Weight of the links from scan_in and to scan_out against the wire inside a region
# Those links are the longest nets of a chain and stay unbuffered until repair after the clock tree.
set scan_pin_weight 4.0
