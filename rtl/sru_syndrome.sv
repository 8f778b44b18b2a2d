module sru_syndrome (
  input  logic        clk,
  input  logic [63:0] north,
  input  logic [63:0] south,
  output logic [63:0] syndrome,
  output logic        nonzero
);

  always_ff @(posedge clk) begin
    syndrome <= north ^ south;
  end

  // formed after the register, in the cycle after E5
  assign nonzero = |syndrome;

endmodule
