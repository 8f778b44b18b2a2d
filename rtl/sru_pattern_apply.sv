module sru_pattern_apply #(
  parameter int SYMBOLS = 64,
  parameter int POSITION_BITS = $clog2(SYMBOLS)
) (
  input  logic [8*SYMBOLS-1:0]       line_in,
  input  logic [3:0]                 enable,
  input  logic [4*POSITION_BITS-1:0] position,
  input  logic [31:0]                value,
  output logic [8*SYMBOLS-1:0]       line_out
);

  logic [8*SYMBOLS-1:0] pattern;

  // the corrector gives distinct positions, so the four values merge with an or into one mask
  always_comb begin
    pattern = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (enable[k] && position[POSITION_BITS*k +: POSITION_BITS] == POSITION_BITS'(s)) begin
          pattern[8*s +: 8] |= value[8*k +: 8];
        end
      end
    end
  end

  assign line_out = line_in ^ pattern;

endmodule
