module sru_syndrome (
  input  logic         clk,
  input  logic [575:0] partials,
  output logic [63:0]  syndrome,
  output logic         nonzero
);

  logic [63:0] combined;

  always_comb begin
    combined = '0;
    for (int m = 0; m < 9; m++) begin
      combined ^= partials[64*m +: 64];
    end
  end

  always_ff @(posedge clk) begin
    syndrome <= combined;
  end

  // formed after the register, in the cycle after E5
  assign nonzero = |syndrome;

endmodule
