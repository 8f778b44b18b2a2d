module sru #(
  parameter int CORRECTORS = 1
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // event widths of the corrected reads in one cycle
  localparam int READ_BITS = $clog2(CORRECTORS + 1);
  localparam int SYMBOL_BITS = $clog2(4 * CORRECTORS + 1);

  // clocks and resets
  logic         clk_cfg;
  logic         core_arst_n;
  logic         core_srst;
  logic         cfg_arst_n;
  logic         cfg_srst;
  logic         test_mode;

  // configuration
  logic         scrub_enable;
  logic [15:0]  scrub_interval;
  logic [5:0]   remap_threshold;
  logic [9:0]   column_threshold;
  logic         inj_read_enable;
  logic         inj_read_all_rows;
  logic         inj_read_bank;
  logic [8:0]   inj_read_row;
  logic [7:0]   inj_read_value;
  logic [71:0]  inj_read_mask;
  logic [7:0]   inj_write_value;
  logic [71:0]  inj_write_mask;
  logic         bist_start_strobe;
  logic         counter_clear_strobe;
  logic         inj_arm_strobe;
  logic [7:0]   irq_clear_strobe;
  logic         mem_req;
  logic         mem_write;
  logic [9:0]   mem_select;
  logic [31:0]  mem_wdata;
  logic [1:0]   mem_wentry;
  logic         mem_ack;
  logic [31:0]  mem_rdata;
  logic [479:0] counters;
  logic [7:0]   irq_status;
  logic [59:0]  increments;
  logic [7:0]   irq_set;
  logic [READ_BITS-1:0]   count_host_corrected;
  logic [READ_BITS-1:0]   count_host_uncorrectable;
  logic [SYMBOL_BITS-1:0] count_symbols;
  logic [1:0]   count_scrub_corrected;
  logic [1:0]   count_scrub_uncorrectable;
  logic [1:0]   count_passes;
  logic [1:0]   count_remaps;
  logic [1:0]   count_refused;
  logic [2:0]   count_table_corrected;
  logic [2:0]   count_table_uncorrectable;
  logic [1:0]   count_log_parity;
  logic         count_address_error;
  logic [1:0]   count_columns;
  logic [1:0]   count_dropped;
  logic         spares_exhausted;

  // bist
  logic         tap_start_toggle;
  logic         bist_request;
  logic         core_quiet;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_din;
  logic         bist_compare;
  logic         bist_expect;
  logic         bist_clear;
  logic [21:0]  collar_fail;
  logic [197:0] collar_fail_addr;
  logic         bist_running;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_done_seen;
  logic         bist_finished;
  logic         init_request;

  // initialization
  logic         init_active;
  logic [8:0]   init_row;
  logic         init_word_write;
  logic [7:0]   init_word;
  logic [31:0]  init_table_wdata;
  logic [31:0]  init_log_wdata;

  // request pipeline
  logic         port_open;
  logic         in_service;
  logic         inject_armed;
  logic         e0_valid;
  logic         e0_bank;
  logic [7:0]   e0_word;
  logic         e0_addr_err;
  logic [511:0] e0_wdata;
  logic [575:0] e0_inject;
  logic         e1_valid;
  logic         e1_bank;
  logic         e1_addr_err;
  logic         e2_valid;
  logic         e2_write;
  logic         e2_bank;
  logic         e2_high;
  logic         e2_addr_err;
  logic         e4_valid;
  logic         e5_valid;
  logic         e5_write;
  logic         e5_bank;
  logic         e5_addr_err;
  logic [7:0]   e5_tag;
  logic [575:0] codeword;
  logic [1:0]   bank_busy;
  logic [1:0]   drained;

  // banks
  logic [1:0]   host_access;
  logic [8:0]   host_row [2];
  logic [1:0]   host_block;
  logic [1:0]   host_table_corrected;
  logic [1:0]   access_blocked;
  logic [1:0]   capture_host;
  logic [1:0]   capture_scrub;
  logic [575:0] line [2];
  logic [511:0] place_data;
  logic [1:0]   line_host;
  logic [1:0]   line_scrub;
  logic [1:0]   line_blocked;
  logic [127:0] syndrome;
  logic [1:0]   syndrome_nonzero;
  logic [1:0]   host_wrote;
  logic [8:0]   host_wrote_row [2];
  logic [31:0]  table_data [2];
  logic [31:0]  log_data [2];

  // scrubbers
  logic [1:0]   close_port;
  logic [1:0]   scrub_starved;
  logic [1:0]   data_request;
  logic [1:0]   data_write;
  logic [8:0]   data_row [2];
  logic [575:0] data_wdata [2];
  logic [1:0]   data_grant;
  logic [1:0]   corrector_request;
  logic [1:0]   corrector_accepted;
  logic [1:0]   bank_result_valid;
  logic [1:0]   bank_result_uncorrectable;
  logic [3:0]   bank_result_enable [2];
  logic [27:0]  bank_result_position [2];
  logic [31:0]  bank_result_value [2];
  logic [1:0]   scrub_result_valid;
  logic [1:0]   scrub_result_uncorrectable;
  logic [3:0]   scrub_result_enable [2];
  logic [27:0]  scrub_result_position [2];
  logic [31:0]  scrub_result_value [2];
  logic [1:0]   table_request;
  logic [1:0]   table_write;
  logic [7:0]   table_word [2];
  logic [31:0]  table_wdata [2];
  logic [1:0]   table_wentry [2];
  logic [1:0]   table_grant;
  logic [1:0]   log_request;
  logic [1:0]   log_write;
  logic [7:0]   log_word [2];
  logic [31:0]  log_wdata [2];
  logic [1:0]   log_wentry [2];
  logic [1:0]   log_grant;
  logic [1:0]   scrub_idle;
  logic [8:0]   scrub_pointer [2];
  logic [4:0]   spares_used [2];
  logic [71:0]  column_fault [2];
  logic [1:0]   event_row_corrected;
  logic [1:0]   event_row_uncorrectable;
  logic [1:0]   event_pass;
  logic [1:0]   event_remap_done;
  logic [1:0]   event_remap_refused;
  logic [1:0]   event_table_corrected [2];
  logic [1:0]   event_table_uncorrectable;
  logic [1:0]   event_log_parity;
  logic [1:0]   event_column;
  logic [1:0]   event_dropped;
  logic [1:0]   event_spares_exhausted;

  // window
  logic [3:0]   window_request;
  logic         window_write;
  logic [7:0]   window_word;
  logic [31:0]  window_wdata;
  logic [1:0]   window_wentry;
  logic [3:0]   window_grant;
  logic         window_starved;

  // correctors and responses
  logic         host_pending;
  logic [3:0]   arrive_slot;
  logic [3:0]   loaded_count;
  logic [CORRECTORS-1:0]    result_valid;
  logic [5*CORRECTORS-1:0]  result_id;
  logic [CORRECTORS-1:0]    result_uncorrectable;
  logic [3*CORRECTORS-1:0]  result_count;
  logic [4*CORRECTORS-1:0]  result_enable;
  logic [28*CORRECTORS-1:0] result_position;
  logic [32*CORRECTORS-1:0] result_value;
  logic [READ_BITS-1:0]   corrected_reads;
  logic [READ_BITS-1:0]   uncorrectable_reads;
  logic [SYMBOL_BITS-1:0] corrected_symbols;

  sru_clocks u_clocks (
    .clk_core    (clk_core),
    .por_n       (por_n),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_cfg     (clk_cfg),
    .cfg_phase   (cfg_phase),
    .core_arst_n (core_arst_n),
    .core_srst   (core_srst),
    .cfg_arst_n  (cfg_arst_n),
    .cfg_srst    (cfg_srst),
    // the gated scan enable has no load before the chains are stitched
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_en_int ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  sru_tap u_tap (
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .trst_n            (trst_n),
    .por_n             (por_n),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .test_mode         (test_mode),
    .bist_start_toggle (tap_start_toggle),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (collar_fail),
    .bist_fail_addr    (collar_fail_addr)
  );

  sru_regs #(
    .CORRECTORS (CORRECTORS)
  ) u_regs (
    .clk_cfg              (clk_cfg),
    .cfg_arst_n           (cfg_arst_n),
    .cfg_srst             (cfg_srst),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .scrub_enable         (scrub_enable),
    .scrub_interval       (scrub_interval),
    .remap_threshold      (remap_threshold),
    .column_threshold     (column_threshold),
    // the register block selects the failing address itself
    /* verilator lint_off PINCONNECTEMPTY */
    .bist_fail_select     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .inj_read_enable      (inj_read_enable),
    .inj_read_all_rows    (inj_read_all_rows),
    .inj_read_bank        (inj_read_bank),
    .inj_read_row         (inj_read_row),
    .inj_read_value       (inj_read_value),
    .inj_read_mask        (inj_read_mask),
    .inj_write_value      (inj_write_value),
    .inj_write_mask       (inj_write_mask),
    .bist_start_strobe    (bist_start_strobe),
    .counter_clear_strobe (counter_clear_strobe),
    .inj_arm_strobe       (inj_arm_strobe),
    .irq_clear_strobe     (irq_clear_strobe),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_select           (mem_select),
    .mem_wdata            (mem_wdata),
    .mem_wentry           (mem_wentry),
    .mem_ack              (mem_ack),
    .mem_rdata            (mem_rdata),
    .status               ({inject_armed, |close_port, bist_running, init_active, sts_ready}),
    .irq_status           (irq_status),
    .bist_status          ({bist_running, bist_fail, bist_done}),
    .bist_fail_map        (collar_fail),
    .bist_fail_addr       (collar_fail_addr),
    .spares_used          ({spares_used[1], spares_used[0]}),
    .column_fault         ({column_fault[1], column_fault[0]}),
    .scrub_pointer        ({scrub_pointer[1], scrub_pointer[0]}),
    .counters             (counters),
    .irq                  (irq)
  );

  // bist
  sru_bist u_bist (
    .clk_core          (clk_core),
    .core_arst_n       (core_arst_n),
    .core_srst         (core_srst),
    .cfg_phase         (cfg_phase),
    .bist_start_strobe (bist_start_strobe),
    .tap_start_toggle  (tap_start_toggle),
    .init_busy         (init_active),
    .bist_request      (bist_request),
    .core_quiet        (core_quiet),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .collar_fail       (collar_fail),
    .running           (bist_running),
    .done              (bist_done),
    .fail              (bist_fail),
    .init_request      (init_request)
  );

  assign sts_bist_done = bist_done;
  assign sts_bist_fail = bist_fail;

  // quiet once the port is closed, no request is before its E3 and no other user is left
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      core_quiet <= 1'b0;
    end else if (core_srst) begin
      core_quiet <= 1'b0;
    end else begin
      core_quiet <= bist_request && !req_ready && !e0_valid && !e1_valid && !e2_valid && (&scrub_idle) && !init_active;
    end
  end

  // initialization hold after bist
  // a reset that ends a bist run starts the initialization at once, so its macro writes wait three
  // edges after bist_en falls, clear of the change of A_BIST_EN. The history has no reset, so that
  // it still follows bist_en through por_n.
  logic [2:0] bist_en_after;
  logic       init_hold;
  always_ff @(posedge clk_core) begin
    bist_en_after <= {bist_en_after[1:0], bist_en};
  end
  assign init_hold = |bist_en_after;

  // initialization
  sru_init u_init (
    .clk         (clk_core),
    .arst_n      (core_arst_n),
    .srst        (core_srst),
    .start       (init_request),
    .hold        (init_hold),
    .active      (init_active),
    .row         (init_row),
    .word_write  (init_word_write),
    .word        (init_word),
    .table_wdata (init_table_wdata),
    .log_wdata   (init_log_wdata)
  );

  // request port
  // init_request closes the port in the cycle between the bist run and the initialization
  assign in_service = !init_active && !init_request && !bist_request;
  assign port_open = in_service && close_port == 2'b00 && scrub_starved == 2'b00 && !window_starved;

  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      sts_ready <= 1'b0;
    end else if (core_srst) begin
      sts_ready <= 1'b0;
    end else begin
      sts_ready <= in_service;
    end
  end

  sru_req_port u_req_port (
    .clk            (clk_core),
    .arst_n         (core_arst_n),
    .srst           (core_srst),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_wdata      (req_wdata),
    .port_open      (port_open),
    .loaded_count   (loaded_count),
    .response_held  (rsp_valid),
    .response_ready (rsp_ready),
    .inject_arm     (inj_arm_strobe && cfg_phase),
    .inject_value   (inj_write_value),
    .inject_mask    (inj_write_mask),
    .inject_armed   (inject_armed),
    .e0_valid       (e0_valid),
    .e0_bank        (e0_bank),
    .e0_word        (e0_word),
    .e0_addr_err    (e0_addr_err),
    .e0_wdata       (e0_wdata),
    .e0_inject      (e0_inject),
    .e1_valid       (e1_valid),
    .e1_bank        (e1_bank),
    .e1_addr_err    (e1_addr_err),
    .e2_valid       (e2_valid),
    .e2_write       (e2_write),
    .e2_bank        (e2_bank),
    .e2_high        (e2_high),
    .e2_addr_err    (e2_addr_err),
    .e4_valid       (e4_valid),
    .e5_valid       (e5_valid),
    .e5_write       (e5_write),
    .e5_bank        (e5_bank),
    .e5_addr_err    (e5_addr_err),
    .e5_tag         (e5_tag)
  );

  sru_encoder u_encoder (
    .clk      (clk_core),
    .data     (e0_wdata),
    .inject   (e0_inject),
    .codeword (codeword)
  );

  // a remap copy waits until no accepted request of its bank is before E3
  for (genvar b = 0; b < 2; b++) begin : g_drain
    assign bank_busy[b] = (e0_valid && !e0_addr_err && e0_bank == 1'(b))
                       || (e1_valid && !e1_addr_err && e1_bank == 1'(b))
                       || (e2_valid && !e2_addr_err && e2_bank == 1'(b));
    assign drained[b] = !req_ready && !bank_busy[b];
    assign host_access[b] = e2_valid && !e2_addr_err && e2_bank == 1'(b);
  end

  // bank 0
  sru_remap u_remap0 (
    .clk                (clk_core),
    .arst_n             (core_arst_n),
    .srst               (core_srst),
    .lookup_valid       (e0_valid && !e0_addr_err && e0_bank == 1'b0),
    .lookup_word        (e0_word),
    .host_access        (host_access[0]),
    .host_high          (e2_high),
    .host_row           (host_row[0]),
    .host_block         (host_block[0]),
    .host_corrected     (host_table_corrected[0]),
    .scrub_request      (table_request[0]),
    .scrub_write        (table_write[0]),
    .scrub_word         (table_word[0]),
    .scrub_wdata        (table_wdata[0]),
    .scrub_wentry       (table_wentry[0]),
    .scrub_grant        (table_grant[0]),
    .window_request     (window_request[0]),
    .window_write       (window_write),
    .window_word        (window_word),
    .window_wdata       (window_wdata),
    .window_wentry      (window_wentry),
    .window_grant       (window_grant[0]),
    .init_write         (init_word_write && !init_hold),
    .init_word          (init_word),
    .init_wdata         (init_table_wdata),
    .read_data          (table_data[0]),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (collar_fail[18]),
    .bist_fail_addr     (collar_fail_addr[170:162])
  );

  sru_fault_log u_log0 (
    .clk            (clk_core),
    .arst_n         (core_arst_n),
    .srst           (core_srst),
    .scrub_request  (log_request[0]),
    .scrub_write    (log_write[0]),
    .scrub_word     (log_word[0]),
    .scrub_wdata    (log_wdata[0]),
    .scrub_wentry   (log_wentry[0]),
    .scrub_grant    (log_grant[0]),
    .window_request (window_request[2]),
    .window_write   (window_write),
    .window_word    (window_word),
    .window_wdata   (window_wdata),
    .window_wentry  (window_wentry),
    .window_grant   (window_grant[2]),
    .init_write     (init_word_write && !init_hold),
    .init_word      (init_word),
    .init_wdata     (init_log_wdata),
    .read_data      (log_data[0]),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (collar_fail[20]),
    .bist_fail_addr (collar_fail_addr[188:180])
  );

  sru_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk              (clk_core),
    .arst_n           (core_arst_n),
    .srst             (core_srst),
    .host_access      (host_access[0]),
    .host_write       (e2_write),
    .host_block       (host_block[0]),
    .host_row         (host_row[0]),
    .host_codeword    (codeword),
    .scrub_request    (data_request[0]),
    .scrub_write      (data_write[0]),
    .scrub_row        (data_row[0]),
    .scrub_wdata      (data_wdata[0]),
    .scrub_grant      (data_grant[0]),
    .init_write       (init_active && !init_hold),
    .init_row         (init_row),
    .inject_enable    (inj_read_enable),
    .inject_bank      (inj_read_bank),
    .inject_all_rows  (inj_read_all_rows),
    .inject_row       (inj_read_row),
    .inject_value     (inj_read_value),
    .inject_mask      (inj_read_mask),
    .capture_host     (capture_host[0]),
    .capture_scrub    (capture_scrub[0]),
    .line             (line[0]),
    .line_host        (line_host[0]),
    .line_scrub       (line_scrub[0]),
    .line_blocked     (line_blocked[0]),
    .syndrome         (syndrome[63:0]),
    .syndrome_nonzero (syndrome_nonzero[0]),
    .access_blocked   (access_blocked[0]),
    .host_wrote       (host_wrote[0]),
    .host_wrote_row   (host_wrote_row[0]),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (collar_fail[8:0]),
    .bist_fail_addr   (collar_fail_addr[80:0])
  );

  sru_scrub u_scrub0 (
    .clk                       (clk_core),
    .arst_n                    (core_arst_n),
    .srst                      (core_srst),
    .restart                   (init_active),
    .stop                      (bist_request),
    .enable                    (scrub_enable),
    .interval                  (scrub_interval),
    .remap_threshold           (remap_threshold),
    .column_threshold          (column_threshold),
    .close_port                (close_port[0]),
    .starved                   (scrub_starved[0]),
    .drained                   (drained[0]),
    .data_request              (data_request[0]),
    .data_write                (data_write[0]),
    .data_row                  (data_row[0]),
    .data_wdata                (data_wdata[0]),
    .data_grant                (data_grant[0]),
    .data_free                 (!host_access[0] && !init_active),
    .capture_valid             (capture_scrub[0]),
    .line                      (line[0]),
    .line_valid                (line_scrub[0]),
    .line_nonzero              (syndrome_nonzero[0]),
    .corrector_request         (corrector_request[0]),
    .corrector_accepted        (corrector_accepted[0]),
    .result_valid              (scrub_result_valid[0]),
    .result_uncorrectable      (scrub_result_uncorrectable[0]),
    .result_enable             (scrub_result_enable[0]),
    .result_position           (scrub_result_position[0]),
    .result_value              (scrub_result_value[0]),
    .host_wrote                (host_wrote[0]),
    .host_wrote_row            (host_wrote_row[0]),
    .table_request             (table_request[0]),
    .table_write               (table_write[0]),
    .table_word                (table_word[0]),
    .table_wdata               (table_wdata[0]),
    .table_wentry              (table_wentry[0]),
    .table_grant               (table_grant[0]),
    .table_data                (table_data[0]),
    .log_request               (log_request[0]),
    .log_write                 (log_write[0]),
    .log_word                  (log_word[0]),
    .log_wdata                 (log_wdata[0]),
    .log_wentry                (log_wentry[0]),
    .log_grant                 (log_grant[0]),
    .log_data                  (log_data[0]),
    .idle                      (scrub_idle[0]),
    .pointer                   (scrub_pointer[0]),
    .spares_used               (spares_used[0]),
    .column_fault              (column_fault[0]),
    .event_row_corrected       (event_row_corrected[0]),
    .event_row_uncorrectable   (event_row_uncorrectable[0]),
    .event_pass                (event_pass[0]),
    .event_remap_done          (event_remap_done[0]),
    .event_remap_refused       (event_remap_refused[0]),
    .event_table_corrected     (event_table_corrected[0]),
    .event_table_uncorrectable (event_table_uncorrectable[0]),
    .event_log_parity          (event_log_parity[0]),
    .event_column              (event_column[0]),
    .event_dropped             (event_dropped[0]),
    .event_spares_exhausted    (event_spares_exhausted[0])
  );

  // bank 1
  sru_remap u_remap1 (
    .clk                (clk_core),
    .arst_n             (core_arst_n),
    .srst               (core_srst),
    .lookup_valid       (e0_valid && !e0_addr_err && e0_bank == 1'b1),
    .lookup_word        (e0_word),
    .host_access        (host_access[1]),
    .host_high          (e2_high),
    .host_row           (host_row[1]),
    .host_block         (host_block[1]),
    .host_corrected     (host_table_corrected[1]),
    .scrub_request      (table_request[1]),
    .scrub_write        (table_write[1]),
    .scrub_word         (table_word[1]),
    .scrub_wdata        (table_wdata[1]),
    .scrub_wentry       (table_wentry[1]),
    .scrub_grant        (table_grant[1]),
    .window_request     (window_request[1]),
    .window_write       (window_write),
    .window_word        (window_word),
    .window_wdata       (window_wdata),
    .window_wentry      (window_wentry),
    .window_grant       (window_grant[1]),
    .init_write         (init_word_write && !init_hold),
    .init_word          (init_word),
    .init_wdata         (init_table_wdata),
    .read_data          (table_data[1]),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (collar_fail[19]),
    .bist_fail_addr     (collar_fail_addr[179:171])
  );

  sru_fault_log u_log1 (
    .clk            (clk_core),
    .arst_n         (core_arst_n),
    .srst           (core_srst),
    .scrub_request  (log_request[1]),
    .scrub_write    (log_write[1]),
    .scrub_word     (log_word[1]),
    .scrub_wdata    (log_wdata[1]),
    .scrub_wentry   (log_wentry[1]),
    .scrub_grant    (log_grant[1]),
    .window_request (window_request[3]),
    .window_write   (window_write),
    .window_word    (window_word),
    .window_wdata   (window_wdata),
    .window_wentry  (window_wentry),
    .window_grant   (window_grant[3]),
    .init_write     (init_word_write && !init_hold),
    .init_word      (init_word),
    .init_wdata     (init_log_wdata),
    .read_data      (log_data[1]),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (collar_fail[21]),
    .bist_fail_addr (collar_fail_addr[197:189])
  );

  sru_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk              (clk_core),
    .arst_n           (core_arst_n),
    .srst             (core_srst),
    .host_access      (host_access[1]),
    .host_write       (e2_write),
    .host_block       (host_block[1]),
    .host_row         (host_row[1]),
    .host_codeword    (codeword),
    .scrub_request    (data_request[1]),
    .scrub_write      (data_write[1]),
    .scrub_row        (data_row[1]),
    .scrub_wdata      (data_wdata[1]),
    .scrub_grant      (data_grant[1]),
    .init_write       (init_active && !init_hold),
    .init_row         (init_row),
    .inject_enable    (inj_read_enable),
    .inject_bank      (inj_read_bank),
    .inject_all_rows  (inj_read_all_rows),
    .inject_row       (inj_read_row),
    .inject_value     (inj_read_value),
    .inject_mask      (inj_read_mask),
    .capture_host     (capture_host[1]),
    .capture_scrub    (capture_scrub[1]),
    .line             (line[1]),
    .line_host        (line_host[1]),
    .line_scrub       (line_scrub[1]),
    .line_blocked     (line_blocked[1]),
    .syndrome         (syndrome[127:64]),
    .syndrome_nonzero (syndrome_nonzero[1]),
    .access_blocked   (access_blocked[1]),
    .host_wrote       (host_wrote[1]),
    .host_wrote_row   (host_wrote_row[1]),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (collar_fail[17:9]),
    .bist_fail_addr   (collar_fail_addr[161:81])
  );

  sru_scrub u_scrub1 (
    .clk                       (clk_core),
    .arst_n                    (core_arst_n),
    .srst                      (core_srst),
    .restart                   (init_active),
    .stop                      (bist_request),
    .enable                    (scrub_enable),
    .interval                  (scrub_interval),
    .remap_threshold           (remap_threshold),
    .column_threshold          (column_threshold),
    .close_port                (close_port[1]),
    .starved                   (scrub_starved[1]),
    .drained                   (drained[1]),
    .data_request              (data_request[1]),
    .data_write                (data_write[1]),
    .data_row                  (data_row[1]),
    .data_wdata                (data_wdata[1]),
    .data_grant                (data_grant[1]),
    .data_free                 (!host_access[1] && !init_active),
    .capture_valid             (capture_scrub[1]),
    .line                      (line[1]),
    .line_valid                (line_scrub[1]),
    .line_nonzero              (syndrome_nonzero[1]),
    .corrector_request         (corrector_request[1]),
    .corrector_accepted        (corrector_accepted[1]),
    .result_valid              (scrub_result_valid[1]),
    .result_uncorrectable      (scrub_result_uncorrectable[1]),
    .result_enable             (scrub_result_enable[1]),
    .result_position           (scrub_result_position[1]),
    .result_value              (scrub_result_value[1]),
    .host_wrote                (host_wrote[1]),
    .host_wrote_row            (host_wrote_row[1]),
    .table_request             (table_request[1]),
    .table_write               (table_write[1]),
    .table_word                (table_word[1]),
    .table_wdata               (table_wdata[1]),
    .table_wentry              (table_wentry[1]),
    .table_grant               (table_grant[1]),
    .table_data                (table_data[1]),
    .log_request               (log_request[1]),
    .log_write                 (log_write[1]),
    .log_word                  (log_word[1]),
    .log_wdata                 (log_wdata[1]),
    .log_wentry                (log_wentry[1]),
    .log_grant                 (log_grant[1]),
    .log_data                  (log_data[1]),
    .idle                      (scrub_idle[1]),
    .pointer                   (scrub_pointer[1]),
    .spares_used               (spares_used[1]),
    .column_fault              (column_fault[1]),
    .event_row_corrected       (event_row_corrected[1]),
    .event_row_uncorrectable   (event_row_uncorrectable[1]),
    .event_pass                (event_pass[1]),
    .event_remap_done          (event_remap_done[1]),
    .event_remap_refused       (event_remap_refused[1]),
    .event_table_corrected     (event_table_corrected[1]),
    .event_table_uncorrectable (event_table_uncorrectable[1]),
    .event_log_parity          (event_log_parity[1]),
    .event_column              (event_column[1]),
    .event_dropped             (event_dropped[1]),
    .event_spares_exhausted    (event_spares_exhausted[1])
  );

  // correctors: a host read waits in its response entry, a scrub line in its buffer
  assign host_pending = e5_bank ? (line_host[1] && syndrome_nonzero[1]) : (line_host[0] && syndrome_nonzero[0]);

  sru_corrector_pool #(
    .CORRECTORS (CORRECTORS)
  ) u_corrector_pool (
    .clk                  (clk_core),
    .arst_n               (core_arst_n),
    .srst                 (core_srst),
    .host_valid           (host_pending),
    .host_slot            (arrive_slot),
    .host_syndrome        (e5_bank ? syndrome[127:64] : syndrome[63:0]),
    .scrub_valid          (corrector_request),
    .scrub_syndrome       (syndrome),
    .scrub_accepted       (corrector_accepted),
    .result_valid         (result_valid),
    .result_id            (result_id),
    .result_uncorrectable (result_uncorrectable),
    .result_count         (result_count),
    .result_enable        (result_enable),
    .result_position      (result_position),
    .result_value         (result_value)
  );

  // scrub results, at most one per bank in a cycle, registered on their way to the scrubbers
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_result_valid[b] = 1'b0;
      bank_result_uncorrectable[b] = 1'b0;
      bank_result_enable[b] = 4'd0;
      bank_result_position[b] = 28'd0;
      bank_result_value[b] = 32'd0;
      for (int k = 0; k < CORRECTORS; k++) begin
        if (result_valid[k] && result_id[5*k + 4] && result_id[5*k] == 1'(b)) begin
          bank_result_valid[b] = 1'b1;
          bank_result_uncorrectable[b] = result_uncorrectable[k];
          bank_result_enable[b] = result_enable[4*k +: 4];
          bank_result_position[b] = result_position[28*k +: 28];
          bank_result_value[b] = result_value[32*k +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      scrub_result_valid <= 2'b00;
    end else if (core_srst) begin
      scrub_result_valid <= 2'b00;
    end else begin
      scrub_result_valid <= bank_result_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    scrub_result_uncorrectable <= bank_result_uncorrectable;
    scrub_result_enable <= bank_result_enable;
    scrub_result_position <= bank_result_position;
    scrub_result_value <= bank_result_value;
  end

  // a host read's line goes from the capture registers to its response entry
  assign place_data = ({512{capture_host[0]}} & line[0][511:0]) | ({512{capture_host[1]}} & line[1][511:0]);

  sru_rsp_queue #(
    .CORRECTORS  (CORRECTORS),
    .READ_BITS   (READ_BITS),
    .SYMBOL_BITS (SYMBOL_BITS)
  ) u_rsp_queue (
    .clk                  (clk_core),
    .arst_n               (core_arst_n),
    .srst                 (core_srst),
    .reserve_valid        (e4_valid),
    .reserve_data         (place_data),
    .arrive_valid         (e5_valid),
    .arrive_write         (e5_write),
    .arrive_addr_err      (e5_addr_err),
    .arrive_blocked       (e5_bank ? line_blocked[1] : line_blocked[0]),
    .arrive_pending       (host_pending),
    .arrive_tag           (e5_tag),
    .arrive_slot          (arrive_slot),
    .result_valid         (result_valid),
    .result_id            (result_id),
    .result_uncorrectable (result_uncorrectable),
    .result_count         (result_count),
    .result_enable        (result_enable),
    .result_position      (result_position),
    .result_value         (result_value),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_write            (rsp_write),
    .rsp_tag              (rsp_tag),
    .rsp_rdata            (rsp_rdata),
    .rsp_corrected        (rsp_corrected),
    .rsp_uncorrectable    (rsp_uncorrectable),
    .rsp_addr_err         (rsp_addr_err),
    .loaded_count         (loaded_count),
    .corrected_reads      (corrected_reads),
    .uncorrectable_reads  (uncorrectable_reads),
    .corrected_symbols    (corrected_symbols)
  );

  // table and log window
  sru_window u_window (
    .clk         (clk_core),
    .arst_n      (core_arst_n),
    .srst        (core_srst),
    .hold        (init_active || bist_request),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_select  (mem_select),
    .mem_wdata   (mem_wdata),
    .mem_wentry  (mem_wentry),
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata),
    .request     (window_request),
    .write       (window_write),
    .word        (window_word),
    .wdata       (window_wdata),
    .wentry      (window_wentry),
    .grant       (window_grant),
    .table0_data (table_data[0]),
    .table1_data (table_data[1]),
    .log0_data   (log_data[0]),
    .log1_data   (log_data[1]),
    .starved     (window_starved)
  );

  // counter increments and interrupt events, registered once at their own widths
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      count_host_corrected <= '0;
      count_host_uncorrectable <= '0;
      count_symbols <= '0;
      count_scrub_corrected <= 2'd0;
      count_scrub_uncorrectable <= 2'd0;
      count_passes <= 2'd0;
      count_remaps <= 2'd0;
      count_refused <= 2'd0;
      count_table_corrected <= 3'd0;
      count_table_uncorrectable <= 3'd0;
      count_log_parity <= 2'd0;
      count_address_error <= 1'b0;
      count_columns <= 2'd0;
      count_dropped <= 2'd0;
      spares_exhausted <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_finished <= 1'b0;
    end else if (core_srst) begin
      count_host_corrected <= '0;
      count_host_uncorrectable <= '0;
      count_symbols <= '0;
      count_scrub_corrected <= 2'd0;
      count_scrub_uncorrectable <= 2'd0;
      count_passes <= 2'd0;
      count_remaps <= 2'd0;
      count_refused <= 2'd0;
      count_table_corrected <= 3'd0;
      count_table_uncorrectable <= 3'd0;
      count_log_parity <= 2'd0;
      count_address_error <= 1'b0;
      count_columns <= 2'd0;
      count_dropped <= 2'd0;
      spares_exhausted <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      count_host_corrected <= corrected_reads;
      count_host_uncorrectable <= uncorrectable_reads;
      count_symbols <= corrected_symbols;
      count_scrub_corrected <= 2'(event_row_corrected[0]) + 2'(event_row_corrected[1]);
      count_scrub_uncorrectable <= 2'(event_row_uncorrectable[0]) + 2'(event_row_uncorrectable[1]);
      count_passes <= event_pass;
      count_remaps <= 2'(event_remap_done[0]) + 2'(event_remap_done[1]);
      count_refused <= 2'(event_remap_refused[0]) + 2'(event_remap_refused[1]);
      count_table_corrected <= 3'(host_table_corrected[0]) + 3'(host_table_corrected[1]) + 3'(event_table_corrected[0]) + 3'(event_table_corrected[1]);
      count_table_uncorrectable <= 3'(access_blocked[0]) + 3'(access_blocked[1]) + 3'(event_table_uncorrectable[0]) + 3'(event_table_uncorrectable[1]);
      count_log_parity <= 2'(event_log_parity[0]) + 2'(event_log_parity[1]);
      count_address_error <= e5_valid && e5_addr_err;
      count_columns <= 2'(event_column[0]) + 2'(event_column[1]);
      count_dropped <= 2'(event_dropped[0]) + 2'(event_dropped[1]);
      spares_exhausted <= event_spares_exhausted != 2'b00;
      bist_done_seen <= bist_done;
      bist_finished <= bist_done && !bist_done_seen;
    end
  end

  assign increments = {4'(count_dropped), 4'(count_columns), 4'(count_address_error), 4'(count_log_parity),
                       4'(count_table_uncorrectable), 4'(count_table_corrected), 4'(count_refused), 4'(count_remaps),
                       4'(count_passes[1]), 4'(count_passes[0]), 4'(count_scrub_uncorrectable), 4'(count_scrub_corrected),
                       4'(count_symbols), 4'(count_host_uncorrectable), 4'(count_host_corrected)};

  // an interrupt event is a nonzero increment, apart from the spares and the bist end
  assign irq_set = {bist_finished, count_log_parity != 2'd0, count_remaps != 2'd0, count_refused != 2'd0,
                    spares_exhausted, count_columns != 2'd0, count_table_uncorrectable != 3'd0, count_host_uncorrectable != '0};

  sru_counters u_counters (
    .clk_core             (clk_core),
    .core_arst_n          (core_arst_n),
    .core_srst            (core_srst),
    .cfg_srst             (cfg_srst),
    .cfg_phase            (cfg_phase),
    .counter_clear_strobe (counter_clear_strobe),
    .irq_clear_strobe     (irq_clear_strobe),
    .increments           (increments),
    .irq_set              (irq_set),
    .counters             (counters),
    .irq_status           (irq_status)
  );

  // invariants
  assert property (@(posedge clk_core) (init_active && bist_request) !== 1'b1)
    else $error("sru: initialization during a bist run");

endmodule
