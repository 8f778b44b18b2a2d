module sru #(
  parameter int CORRECTORS = 2
) (
  // clock and core resets
  input  logic         clk_core,
  input  logic         por_n,
  input  logic         rst_core_n,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [7:0]   req_tag,
  input  logic [511:0] req_wdata,

  // response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_write,
  output logic [7:0]   rsp_tag,
  output logic [511:0] rsp_rdata,
  output logic         rsp_corrected,
  output logic         rsp_uncorrectable,
  output logic         rsp_addr_err,

  // configuration
  input  logic         rst_cfg_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // interrupt and status
  output logic         irq,
  output logic         sts_ready,
  output logic         sts_bist_done,
  output logic         sts_bist_fail,
  output logic         cfg_phase,

  // test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_en,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
