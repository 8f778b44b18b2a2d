module sru_init (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst,
  input  logic        start,
  input  logic        hold,

  output logic        active,
  output logic [8:0]  row,
  output logic        word_write,
  output logic [7:0]  word,
  output logic [31:0] table_wdata,
  output logic [31:0] log_wdata
);

  localparam logic [8:0] LAST_LINE = 9'd495;
  localparam logic [8:0] NO_OWNER = 9'd511;

  logic [8:0] low_row;
  logic [8:0] high_row;
  logic [8:0] low_owner;
  logic [8:0] high_owner;

  // every reset starts a run; table and log words go at even rows, both entries at once
  // word_write is a register of its own, apart from the wide fan-out of active, because it selects the table and log ports
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      active <= 1'b1;
      word_write <= 1'b1;
      row <= 9'd0;
    end else if (srst) begin
      active <= 1'b1;
      word_write <= 1'b1;
      row <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      word_write <= 1'b1;
      row <= 9'd0;
    end else if (active && !hold) begin
      row <= row + 9'd1;
      word_write <= row[0] && row != 9'd511;
      if (row == 9'd511) begin
        active <= 1'b0;
      end
    end
  end

  assign word = row[8:1];
  assign low_row = {row[8:1], 1'b0};
  assign high_row = {row[8:1], 1'b1};
  assign low_owner = low_row > LAST_LINE ? NO_OWNER : low_row;
  assign high_owner = high_row > LAST_LINE ? NO_OWNER : high_row;

  assign table_wdata[15:0] = sru_ecc_pkg::secded_encode({2'b01, low_row});
  assign table_wdata[31:16] = sru_ecc_pkg::secded_encode({2'b01, high_row});
  assign log_wdata[15:0] = {sru_ecc_pkg::log_parity({6'd0, low_owner}), 6'd0, low_owner};
  assign log_wdata[31:16] = {sru_ecc_pkg::log_parity({6'd0, high_owner}), 6'd0, high_owner};

endmodule
