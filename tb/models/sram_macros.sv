`timescale 1ns/1ps

module sru_sram_model #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  wire                  A_CLK,
  input  wire                  A_MEN,
  input  wire                  A_WEN,
  input  wire                  A_REN,
  input  wire [ADDR_WIDTH-1:0] A_ADDR,
  input  wire [DATA_WIDTH-1:0] A_DIN,
  input  wire                  A_DLY,
  output wire [DATA_WIDTH-1:0] A_DOUT,
  input  wire [DATA_WIDTH-1:0] A_BM,
  input  wire                  A_BIST_CLK,
  input  wire                  A_BIST_EN,
  input  wire                  A_BIST_MEN,
  input  wire                  A_BIST_WEN,
  input  wire                  A_BIST_REN,
  input  wire [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [DATA_WIDTH-1:0] A_BIST_BM
);

  localparam int QUIET_EDGES = 16;

  wire [DATA_WIDTH-1:0] stored;
  wire                  access_clock;
  wire                  access_read;
  int                   number = -1;
  int                   fault_macro = -1;
  int                   fault_word = 0;
  int                   quiet_edges = 0;
  int                   sessions = 0;
  bit                   armed = 1'b0;
  bit                   reported = 1'b0;
  logic                 bist_en_before = 1'b0;
  logic                 fault_read = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (DATA_WIDTH),
    .P_ADDR_WIDTH (ADDR_WIDTH)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (stored),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // macro number as BIST_FAIL_MAP counts it
  function automatic int find_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the instance path names the macro's place in the RTL and in flattened or routed netlists alike,
  // whatever they use as the hierarchy separator
  function automatic int macro_number(input string path);
    int at;
    int strip;
    at = find_text(path, "u_remap");
    if (at >= 0) begin
      return 18 + path.substr(at + 7, at + 7).atoi();
    end
    at = find_text(path, "u_log");
    if (at >= 0) begin
      return 20 + path.substr(at + 5, at + 5).atoi();
    end
    at = find_text(path, "u_bank");
    strip = find_text(path, "u_strip");
    if (at >= 0 && strip >= 0) begin
      return 9 * path.substr(at + 6, at + 6).atoi() + path.substr(strip + 7, strip + 7).atoi();
    end
    return -1;
  endfunction

  initial begin
    number = macro_number($sformatf("%m"));
    void'($value$plusargs("sram_fault=%d", fault_macro));
    void'($value$plusargs("sram_fault_word=%d", fault_word));
  end

  // arming and BIST sessions
  // a random start leaves any value on the BIST pins until reset has acted, so nothing is judged or
  // counted before the port has been seen released for QUIET_EDGES edges in a row
  always @(negedge A_BIST_CLK) begin
    if (!armed) begin
      quiet_edges = (A_BIST_EN === 1'b0) ? quiet_edges + 1 : 0;
      armed = quiet_edges >= QUIET_EDGES;
    end else if (A_BIST_EN === 1'b1 && bist_en_before === 1'b0) begin
      sessions++;
    end
    bist_en_before = A_BIST_EN;
  end

  // pin use
  // judged at the falling edge, where the pins are settled, so the report comes half a cycle ahead
  // of the RTL wrapper's own assertion
  always @(negedge A_BIST_CLK) begin
    if (armed && !reported && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1 && A_BIST_REN === 1'b1) begin
      reported = 1'b1;
      $error("macro %0d sees its bist read and write enables together", number);
    end
  end

  // stuck bit
  // BIST reads alone see it, from the second session on, so the first run stays clean and scrub and
  // window reads are left alone
  assign access_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign access_read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;

  always @(posedge access_clock) begin
    if (access_read) begin
      fault_read <= number >= 0 && number == fault_macro && sessions >= 2 && A_BIST_EN
                    && A_BIST_ADDR == ADDR_WIDTH'(fault_word);
    end
  end

  assign A_DOUT = {stored[DATA_WIDTH-1:1], stored[0] | fault_read};

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sru_sram_model #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sru_sram_model #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_model (.*);

endmodule
