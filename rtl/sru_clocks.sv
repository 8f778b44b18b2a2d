module sru_clocks (
  input  logic clk_core,
  input  logic por_n,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_cfg,
  output logic cfg_phase,
  output logic core_arst_n,
  output logic core_srst,
  output logic cfg_arst_n,
  output logic cfg_srst,
  output logic scan_en_int
);

  logic       rst_core_sync_n;
  logic       rst_cfg_sync_n;
  logic [7:0] test_history;
  logic       test_exit;
  logic       test_exit_cfg;

  assign scan_en_int = scan_en & test_mode;

  // core domain
  sru_reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (por_n),
    .test_mode (test_mode),
    .rst_n     (core_arst_n)
  );

  sru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (core_arst_n),
    .d     (rst_core_n),
    .q     (rst_core_sync_n)
  );

  // divide by two, reset by por_n alone so that clk_cfg runs through a core reset
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  sru_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_phase),
    .test_enable (scan_en_int),
    .gclk        (clk_cfg)
  );

  // test exit reset
  // test_mode is static and is sampled here without a synchronizer. Only bit 0 can go
  // metastable when it falls, and the seven bits above it hold the reset high in that cycle.
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      test_history <= '0;
    end else begin
      test_history <= {test_history[6:0], test_mode};
    end
  end

  assign test_exit = !test_mode && (test_history != '0);
  assign core_srst = !rst_core_sync_n || test_exit;

  // cfg domain
  sru_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .arst_n    (por_n),
    .test_mode (test_mode),
    .rst_n     (cfg_arst_n)
  );

  sru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cfg_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_arst_n),
    .d     (rst_cfg_n),
    .q     (rst_cfg_sync_n)
  );

  // the test exit reset is taken into clk_cfg by a register, so that the AXI4-Lite
  // ready outputs, which it gates, depend on clk_cfg registers alone
  always_ff @(posedge clk_cfg or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      test_exit_cfg <= 1'b0;
    end else begin
      test_exit_cfg <= test_exit;
    end
  end

  assign cfg_srst = !rst_cfg_sync_n || test_exit_cfg;

endmodule
