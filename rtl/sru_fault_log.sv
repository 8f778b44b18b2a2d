module sru_fault_log (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst,

  // scrubber
  input  logic        scrub_request,
  input  logic        scrub_write,
  input  logic [7:0]  scrub_word,
  input  logic [31:0] scrub_wdata,
  input  logic [1:0]  scrub_wentry,
  output logic        scrub_grant,

  // log window
  input  logic        window_request,
  input  logic        window_write,
  input  logic [7:0]  window_word,
  input  logic [31:0] window_wdata,
  input  logic [1:0]  window_wentry,
  output logic        window_grant,

  // initialization
  input  logic        init_write,
  input  logic [7:0]  init_word,
  input  logic [31:0] init_wdata,

  // log word, one cycle after the read edge
  output logic [31:0] read_data,

  // bist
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

  logic        wen;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [1:0]  wentry;

  // initialization, then scrubber, then window
  assign scrub_grant = scrub_request && !init_write;
  assign window_grant = window_request && !init_write && !scrub_request;

  always_comb begin
    if (init_write) begin
      wen = 1'b1;
      addr = init_word;
      din = init_wdata;
      wentry = 2'b11;
    end else if (scrub_request) begin
      wen = scrub_write;
      addr = scrub_word;
      din = scrub_wdata;
      wentry = scrub_wentry;
    end else begin
      wen = window_write;
      addr = window_word;
      din = window_wdata;
      wentry = window_wentry;
    end
  end

  sru_entry_strip u_log (
    .clk            (clk),
    .arst_n         (arst_n),
    .srst           (srst),
    .men            (init_write || scrub_request || window_request),
    .wen            (wen),
    .ren            (!wen),
    .addr           (addr),
    .din            (din),
    .bm             ({{16{wentry[1]}}, {16{wentry[0]}}}),
    .captured       (read_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

endmodule
