// Clip scale table

module papr_clip_table (
  input  wire [7:0]  index,
  output reg  [15:0] scale
);

  always @(*) begin
    case (index)
`include "papr_clip_rom.vh"
    endcase
  end

endmodule
