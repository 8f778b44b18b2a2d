module sru_encoder
  import sru_ecc_pkg::*;
(
  input  logic         clk,
  input  logic [511:0] data,
  input  logic [575:0] inject,
  output logic [575:0] codeword
);

  localparam logic [63:0][511:0] CHECK_MASK = encoder_masks();

  logic [63:0]  check;
  logic [575:0] encoded;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      check[b] = ^(data & CHECK_MASK[b]);
    end
  end

  // the second register only carries the line, so that it can be placed on the way to the banks
  always_ff @(posedge clk) begin
    encoded <= {check, data} ^ inject;
    codeword <= encoded;
  end

endmodule
