// Scan flop model

// The output delay keeps a flop behind a clock gate from taking its neighbour's new value in the
// same time step, because the gated clock rises a delta later in a zero-delay simulation.
module SCAN_FLOP (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output reg  QN
);

  always @(posedge CLK)
    QN <= #0.05 ~(SE ? SI : D);

endmodule
