// Spectrum memory

module papr_sram_spectrum (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        write,
  input  wire [6:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // Clock the macro only in cycles with an access
  // The gate opens on the chip enable itself, not on a registered copy, which would be low in
  // the cycle of the access. The macro has no state that a reset must reach, so unlike the
  // unit gates this one is not opened by reset.
  wire macro_clock;

  papr_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
