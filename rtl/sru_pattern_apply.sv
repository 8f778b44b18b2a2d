module sru_pattern_apply #(
  parameter int SYMBOLS = 72
) (
  input  logic [8*SYMBOLS-1:0] line_in,
  input  logic [3:0]           enable,
  input  logic [27:0]          position,
  input  logic [31:0]          value,
  output logic [8*SYMBOLS-1:0] line_out
);

  always_comb begin
    line_out = line_in;
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (enable[k] && position[7*k +: 7] == 7'(s)) begin
          line_out[8*s +: 8] ^= value[8*k +: 8];
        end
      end
    end
  end

endmodule
