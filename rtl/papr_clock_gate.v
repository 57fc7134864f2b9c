// Clock gate

module papr_clock_gate #(
  parameter FALLING = 0
) (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  // Gate the inverted clock for falling-edge registers
  // The latch then follows the enable while the clock is high, so an enable raised after a
  // rising edge passes the falling edge half a cycle later, and the registers behind the gate
  // capture on that edge.
  wire cell_clock = FALLING ? ~clock : clock;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (cell_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
