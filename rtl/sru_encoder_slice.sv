module sru_encoder_slice
  import sru_ecc_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic [63:0] data,
  input  logic [63:0] upstream,
  output logic [63:0] check
);

  localparam logic [63:0][511:0] CHECK_MASK = encoder_masks();

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      check[b] = upstream[b] ^ (^(data & CHECK_MASK[b][64*SLICE +: 64]));
    end
  end

endmodule
