module sru_entry_strip (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] captured,

  // bist broadcast
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_din,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_addr
);

  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [7:0]  macro_bist_addr;
  logic        macro_bist_din;
  logic [31:0] dout;

  sru_sram_256x32 u_sram (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .dout      (dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (macro_bist_din)
  );

  // capture at the macro pins
  always_ff @(posedge clk) begin
    captured <= dout;
  end

  sru_bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_collar (
    .clk_core        (clk),
    .core_arst_n     (arst_n),
    .core_srst       (srst),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .read_data       (captured),
    .fail            (bist_fail),
    .fail_addr       (bist_fail_addr)
  );

endmodule
