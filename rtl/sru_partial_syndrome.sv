module sru_partial_syndrome
  import sru_ecc_pkg::*;
#(
  parameter int STRIP = 0
) (
  input  logic [63:0] strip_data,
  input  logic [63:0] upstream,
  output logic [63:0] partial
);

  localparam logic [63:0][63:0] PARTIAL_MASK = partial_syndrome_masks(STRIP);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      partial[b] = upstream[b] ^ (^(strip_data & PARTIAL_MASK[b]));
    end
  end

endmodule
