module sru_sram_256x32 (
  input  logic        clk,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_din
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // the collar's march issues plain reads and plain writes, never a write-through
  always_ff @(posedge clk) begin
    if (bist_en && bist_men) begin
      assert (!(bist_ren && bist_wen))
        else $error("sru_sram_256x32: bist read and write enables together");
    end
  end

  // data sheet: no access in the cycle before, of and after a change of A_BIST_EN
  always_ff @(posedge clk) begin
    if (bist_en != $past(bist_en)) begin
      assert (!men && !bist_men && !$past(men) && !$past(bist_men))
        else $error("sru_sram_256x32: access beside a change of bist_en");
    end
    if ($past(bist_en) != $past(bist_en, 2)) begin
      assert (!men && !bist_men)
        else $error("sru_sram_256x32: access after a change of bist_en");
    end
  end

endmodule
