module sru_remap (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst,

  // host lookup at E1, result before E3
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_word,
  input  logic        host_access,
  input  logic        host_high,
  output logic [8:0]  host_row,
  output logic        host_block,
  output logic        host_corrected,

  // scrubber
  input  logic        scrub_request,
  input  logic        scrub_write,
  input  logic [7:0]  scrub_word,
  input  logic [31:0] scrub_wdata,
  input  logic [1:0]  scrub_wentry,
  output logic        scrub_grant,

  // table window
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

  // table word, one cycle after the read edge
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

  logic        men;
  logic        wen;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [1:0]  wentry;
  logic [31:0] bm;
  logic        double_error;
  logic        single_error;
  // the check bits and the moved flag play no part in the lookup
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // host at its E1 slot, then initialization, scrubber and window
  assign scrub_grant = scrub_request && !lookup_valid && !init_write;
  assign window_grant = window_request && !lookup_valid && !init_write && !scrub_request;

  always_comb begin
    men = 1'b1;
    wen = 1'b0;
    addr = lookup_word;
    din = scrub_wdata;
    wentry = scrub_wentry;
    if (lookup_valid) begin
      wen = 1'b0;
    end else if (init_write) begin
      wen = 1'b1;
      addr = init_word;
      din = init_wdata;
      wentry = 2'b11;
    end else if (scrub_request) begin
      wen = scrub_write;
      addr = scrub_word;
    end else if (window_request) begin
      wen = window_write;
      addr = window_word;
      din = window_wdata;
      wentry = window_wentry;
    end else begin
      men = 1'b0;
    end
  end

  assign bm = {{16{wentry[1]}}, {16{wentry[0]}}};

  sru_entry_strip u_table (
    .clk            (clk),
    .arst_n         (arst_n),
    .srst           (srst),
    .men            (men),
    .wen            (wen),
    .ren            (!wen),
    .addr           (addr),
    .din            (din),
    .bm             (bm),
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

  // entry select and sec-ded in front of the row address
  assign {double_error, single_error, entry} = sru_ecc_pkg::secded_decode(host_high ? read_data[31:16] : read_data[15:0]);
  assign host_row = entry[8:0];
  assign host_block = double_error || !entry[9];

  // an uncorrectable entry is counted from the bank's blocked access
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      host_corrected <= 1'b0;
    end else if (srst) begin
      host_corrected <= 1'b0;
    end else begin
      host_corrected <= host_access && single_error && !host_block;
    end
  end

endmodule
