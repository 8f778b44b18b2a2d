// stands in for the kit's model of the table and log macros in the BIST fault run: the macro
// whose instance name holds +log_stuck_macro reads one bit stuck at one address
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

  wire [31:0] stored;
  wire        access_clock;
  wire        access_read;
  wire [7:0]  access_address;
  reg  [7:0]  read_address;
  reg         stuck_here;
  integer     stuck_address;
  integer     stuck_bit;
  integer     stuck_value;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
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

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string macro;
    stuck_here = 1'b0;
    stuck_address = 0;
    stuck_bit = 0;
    stuck_value = 1;
    if ($value$plusargs("log_stuck_macro=%s", macro)) begin
      stuck_here = holds($sformatf("%m"), macro);
    end
    void'($value$plusargs("log_stuck_address=%d", stuck_address));
    void'($value$plusargs("log_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("log_stuck_value=%d", stuck_value));
    if (stuck_here) begin
      $display("stuck bit %0d at address %0d, value %0d, in %m", stuck_bit, stuck_address, stuck_value);
    end
  end

  // the port that the core model selects
  assign access_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign access_read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
  assign access_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  always @(posedge access_clock) begin
    if (access_read) begin
      read_address <= access_address;
    end
  end

  assign A_DOUT = stuck_here && read_address == stuck_address
                  ? (stored & ~(32'd1 << stuck_bit)) | (32'(stuck_value != 0) << stuck_bit)
                  : stored;

endmodule
