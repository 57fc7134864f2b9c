// Reset synchronizer

module papr_reset_sync (
  input  wire clock,
  input  wire reset_n,
  output wire port_reset,
  output wire reset
);

  reg sample;
  reg synchronized;
  reg delayed;

  // The ready and valid output flops reset from the synchronizer and the
  // logic behind them one edge later, so a handshake that the ports still
  // offer at the edge where they fall is taken by logic that is not in reset.
  always @(posedge clock) begin
    sample <= ~reset_n;
    synchronized <= sample;
    delayed <= synchronized;
  end

  assign port_reset = synchronized;
  assign reset = delayed;

endmodule
