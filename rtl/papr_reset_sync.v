// Reset synchronizer

module papr_reset_sync (
  input  wire clock,
  input  wire reset_n,
  output wire reset
);

  reg sample;
  reg synchronized;

  always @(posedge clock) begin
    sample <= ~reset_n;
    synchronized <= sample;
  end

  assign reset = synchronized;

endmodule
