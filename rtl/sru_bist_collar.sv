module sru_bist_collar #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk_core,
  input  logic                  core_arst_n,
  input  logic                  core_srst,

  // broadcast from the sequencer
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_din,
  input  logic                  bist_compare,
  input  logic                  bist_expect,
  input  logic                  bist_clear,

  // macro bist port
  output logic                  macro_bist_en,
  output logic                  macro_bist_men,
  output logic                  macro_bist_wen,
  output logic                  macro_bist_ren,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic                  macro_bist_din,

  // result
  input  logic [DATA_WIDTH-1:0] read_data,
  output logic                  fail,
  output logic [8:0]            fail_addr
);

  logic                  compare;
  logic                  expect_value;
  logic                  clear;
  logic [8:0]            stage_address;
  logic [8:0]            read_address_1;
  logic [8:0]            read_address_2;
  logic                  compare_enable;
  logic                  mismatch;
  logic [ADDR_WIDTH-1:0] fail_address;
  logic                  in_range;

  // a smaller macro takes no operation in the upper half of the address range
  assign in_range = (ADDR_WIDTH == 9) || !bist_addr[8];

  // a reset drops the operation at once and bist_en an edge later, after the cleared broadcast. bist_en has
  // no reset of its own, which would let por_n drop both together.
  always_ff @(posedge clk_core) begin
    macro_bist_en <= bist_en;
  end

  // a core reset clears the results through clear, an edge after done has fallen
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      macro_bist_men <= 1'b0;
      compare <= 1'b0;
      clear <= 1'b0;
    end else if (core_srst) begin
      macro_bist_men <= 1'b0;
      compare <= 1'b0;
      clear <= 1'b1;
    end else begin
      macro_bist_men <= bist_men && in_range;
      compare <= bist_compare;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    macro_bist_wen <= bist_wen;
    macro_bist_ren <= bist_ren;
    macro_bist_din <= bist_din;
    expect_value <= bist_expect;
    stage_address <= bist_addr;
    read_address_1 <= stage_address;
    read_address_2 <= read_address_1;
  end

  assign macro_bist_addr = stage_address[ADDR_WIDTH-1:0];

  // a read at the macro pins in cycle t reaches read_data in cycle t+2 through the strip's capture register, together with its compare flag and address
  assign compare_enable = compare && ((ADDR_WIDTH == 9) || !read_address_2[8]);
  assign mismatch = compare_enable && (read_data != {DATA_WIDTH{expect_value}});

  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_address <= read_address_2[ADDR_WIDTH-1:0];
    end
  end

  assign fail_addr = 9'(fail_address);

endmodule
