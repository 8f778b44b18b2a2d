module sru_encoder (
  input  logic         clk,
  input  logic [511:0] data,
  input  logic [575:0] inject,
  output logic [575:0] codeword
);

  logic [8:0][63:0] chain;
  logic [63:0]      check;
  logic [575:0]     encoded;

  // the check terms of each slice join those of its neighbour toward the middle, slices 0 to 3
  // from the north and 7 to 4 from the south, so that only 64 bits cross between slice rows
  assign chain[8] = '0;
  for (genvar k = 0; k < 8; k++) begin : g_slice
    localparam int UPSTREAM = k == 0 || k == 7 ? 8 : (k < 4 ? k - 1 : k + 1);
    sru_encoder_slice #(
      .SLICE (k)
    ) u_slice (
      .data     (data[64*k +: 64]),
      .upstream (chain[UPSTREAM]),
      .check    (chain[k])
    );
  end
  assign check = chain[3] ^ chain[4];

  // the second register only carries the line, so that it can be placed on the way to the banks
  always_ff @(posedge clk) begin
    encoded <= {check, data} ^ inject;
    codeword <= encoded;
  end

endmodule
