module sru_strip #(
  parameter int STRIP = 0
) (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst,

  // functional port, shared by the bank
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,

  // read injection, decided at the read edge
  input  logic        inject_read,
  input  logic [7:0]  inject_value,
  input  logic [7:0]  inject_mask,

  // read path after E4
  output logic [63:0] line,
  input  logic [63:0] partial_in,
  output logic [63:0] partial,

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
  logic [8:0]  macro_bist_addr;
  logic        macro_bist_din;
  logic [63:0] dout;
  logic [63:0] captured;
  logic        inject;
  logic [7:0]  inject_value_copy;
  logic [7:0]  inject_mask_copy;
  logic [63:0] inject_pattern;

  sru_sram_512x64 u_sram (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        ({64{1'b1}}),
    .dout      (dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (macro_bist_din)
  );

  // capture at the macro pins, with no logic ahead
  always_ff @(posedge clk) begin
    captured <= dout;
  end

  // each strip keeps its own copy of the injection flag and settings, so that no setting drives the whole line;
  // sampled at the capture edge, the copies hold the settings as registered at the read edge
  always_ff @(posedge clk) begin
    inject <= inject_read;
    inject_value_copy <= inject_value;
    inject_mask_copy <= inject_mask;
  end

  for (genvar s = 0; s < 8; s++) begin : g_inject
    assign inject_pattern[8*s +: 8] = inject_mask_copy[s] ? inject_value_copy : 8'd0;
  end

  assign line = captured ^ (inject ? inject_pattern : 64'd0);

  sru_partial_syndrome #(
    .STRIP (STRIP)
  ) u_partial (
    .strip_data (line),
    .upstream   (partial_in),
    .partial    (partial)
  );

  sru_bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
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
    .read_data       (line),
    .fail            (bist_fail),
    .fail_addr       (bist_fail_addr)
  );

endmodule
