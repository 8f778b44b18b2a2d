module regs_tb;

  localparam int          CORRECTORS = 2;
  localparam logic [31:0] ID_VALUE = 32'h53520100;
  localparam logic [31:0] CONFIG_VALUE = 32'h000010A2;

  // clocks and resets
  logic         clk_core = 1'b0;
  logic         por_n = 1'b1;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         clk_cfg;
  logic         cfg_phase;
  logic         core_arst_n;
  logic         core_srst;
  logic         cfg_arst_n;
  logic         cfg_srst;
  logic         scan_en_int;

  // axi4-lite
  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  // configuration
  logic         scrub_enable;
  logic [15:0]  scrub_interval;
  logic [5:0]   remap_threshold;
  logic [9:0]   column_threshold;
  logic [4:0]   bist_fail_select;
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

  // window
  logic         mem_req;
  logic         mem_write;
  logic [9:0]   mem_select;
  logic [31:0]  mem_wdata;
  logic [1:0]   mem_wentry;
  logic         mem_ack = 1'b0;
  logic [31:0]  mem_rdata = '0;

  // core side
  logic [4:0]   status = 5'h15;
  logic [7:0]   irq_status;
  logic [2:0]   bist_status = 3'b101;
  logic [21:0]  bist_fail_map = 22'h3ABCDE;
  logic [197:0] bist_fail_addr;
  logic [9:0]   spares_used = {5'd19, 5'd7};
  logic [143:0] column_fault;
  logic [17:0]  scrub_pointer = {9'd301, 9'd42};
  logic [479:0] counters;
  logic [59:0]  increments = '0;
  logic [7:0]   irq_set = '0;
  logic         irq;

  int           errors = 0;
  int           checks = 0;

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
    .scan_en_int (scan_en_int)
  );

  sru_regs #(
    .CORRECTORS (CORRECTORS)
  ) u_regs (
    .clk_cfg              (clk_cfg),
    .cfg_arst_n           (cfg_arst_n),
    .cfg_srst             (cfg_srst),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_awaddr         (awaddr),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (wstrb),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_bresp          (bresp),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_araddr         (araddr),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp),
    .scrub_enable         (scrub_enable),
    .scrub_interval       (scrub_interval),
    .remap_threshold      (remap_threshold),
    .column_threshold     (column_threshold),
    .bist_fail_select     (bist_fail_select),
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
    .status               (status),
    .irq_status           (irq_status),
    .bist_status          (bist_status),
    .bist_fail_map        (bist_fail_map),
    .bist_fail_addr       (bist_fail_addr),
    .spares_used          (spares_used),
    .column_fault         (column_fault),
    .scrub_pointer        (scrub_pointer),
    .counters             (counters),
    .irq                  (irq)
  );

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

  always #4 clk_core = !clk_core;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // clk_cfg rises exactly at the clk_core edges that sample cfg_phase high
  time core_edge_time = 0;
  bit  phase_at_edge = 1'b0;
  int  cfg_edges_expected = 0;
  int  cfg_edges_seen = 0;

  always @(posedge clk_core) begin
    core_edge_time = $time;
    phase_at_edge = cfg_phase;
    if (cfg_phase && !scan_en_int) begin
      cfg_edges_expected++;
    end
  end

  always @(posedge clk_cfg) begin
    if (!scan_en_int) begin
      cfg_edges_seen++;
      check($time == core_edge_time && phase_at_edge, "clk_cfg edge where cfg_phase was low");
    end
  end

  // strobe widths in clk_cfg cycles, and no handshake while the cfg domain is in reset
  int bist_strobes = 0;
  int clear_strobes = 0;
  int arm_strobes = 0;
  int irq_clear_strobes = 0;

  always @(posedge clk_cfg) begin
    if (bist_start_strobe) begin
      bist_strobes++;
    end
    if (counter_clear_strobe) begin
      clear_strobes++;
    end
    if (inj_arm_strobe) begin
      arm_strobes++;
    end
    if (irq_clear_strobe != 8'd0) begin
      irq_clear_strobes++;
    end
    if (cfg_srst || !cfg_arst_n) begin
      check(!awready && !wready && !arready, $sformatf("ready %b%b%b while the cfg domain is in reset", awready, wready, arready));
    end
  end

  // a response stays, with its data, until the master takes it
  int          response_delay = 0;
  logic        bvalid_held = 1'b0;
  logic        rvalid_held = 1'b0;
  logic [31:0] rdata_held;

  always @(posedge clk_cfg) begin
    if (cfg_arst_n && !cfg_srst) begin
      if (bvalid_held) begin
        check(bvalid, "bvalid fell before bready");
      end
      if (rvalid_held) begin
        check(rvalid && rdata == rdata_held, "rvalid or rdata changed before rready");
      end
    end
    bvalid_held = bvalid && !bready;
    rvalid_held = rvalid && !rready;
    rdata_held = rdata;
  end

  // core side of the table and log window
  logic [31:0] window [1024];
  int          ack_delay = 3;
  int          ack_count = 0;
  int          window_accesses = 0;

  always @(posedge clk_core) begin
    if (mem_req && !mem_ack) begin
      if (ack_count >= ack_delay) begin
        if (mem_write) begin
          if (mem_wentry[0]) begin
            window[mem_select][15:0] <= mem_wdata[15:0];
          end
          if (mem_wentry[1]) begin
            window[mem_select][31:16] <= mem_wdata[31:16];
          end
        end else begin
          mem_rdata <= window[mem_select];
        end
        mem_ack <= 1'b1;
        ack_count <= 0;
        window_accesses++;
      end else begin
        ack_count <= ack_count + 1;
      end
    end else if (!mem_req) begin
      mem_ack <= 1'b0;
      ack_count <= 0;
    end
  end

  // axi4-lite master; every task starts and ends one time unit after a clk_cfg edge
  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit accepted;
    bit responded;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    accepted = 1'b0;
    for (int wait_cycles = 0; !accepted; wait_cycles++) begin
      accepted = awready && wready;
      check(awready == wready, "awready and wready differ");
      check(wait_cycles < 1000, "write address never accepted");
      cfg_cycle();
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (response_delay) begin
      cfg_cycle();
    end
    bready = 1'b1;
    responded = 1'b0;
    for (int wait_cycles = 0; !responded; wait_cycles++) begin
      responded = bvalid;
      if (bvalid) begin
        check(bresp == 2'b00, "bresp is not OKAY");
      end
      if (wait_cycles == 1000) begin
        $fatal(1, "no write response for %h", address);
      end
      cfg_cycle();
    end
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit accepted;
    bit responded;
    arvalid = 1'b1;
    araddr = address;
    accepted = 1'b0;
    for (int wait_cycles = 0; !accepted; wait_cycles++) begin
      accepted = arready;
      check(wait_cycles < 1000, "read address never accepted");
      cfg_cycle();
    end
    arvalid = 1'b0;
    repeat (response_delay) begin
      cfg_cycle();
    end
    rready = 1'b1;
    responded = 1'b0;
    for (int wait_cycles = 0; !responded; wait_cycles++) begin
      responded = rvalid;
      data = rdata;
      if (rvalid) begin
        check(rresp == 2'b00, "rresp is not OKAY");
      end
      if (wait_cycles == 1000) begin
        $fatal(1, "no read response for %h", address);
      end
      cfg_cycle();
    end
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    check(data == expected, $sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    #1;
    @(posedge clk_cfg);
    #1;
  endtask

  // read-write registers: offset, writable bits, reset value
  typedef struct {
    logic [11:0] offset;
    logic [31:0] mask;
    logic [31:0] reset;
    string       name;
  } register_t;

  register_t registers [17] = '{
    '{12'h008, 32'h00000001, 32'h00000001, "CTRL"},
    '{12'h00C, 32'h0000FFFF, 32'h00000100, "SCRUB_INTERVAL"},
    '{12'h010, 32'h0000003F, 32'h00000008, "REMAP_THRESHOLD"},
    '{12'h014, 32'h000003FF, 32'h00000040, "COLUMN_THRESHOLD"},
    '{12'h020, 32'h000000FF, 32'h00000000, "IRQ_ENABLE"},
    '{12'h030, 32'h0000001F, 32'h00000000, "BIST_FAIL_SELECT"},
    '{12'h100, 32'h001FF00E, 32'h00000000, "INJ_CTRL"},
    '{12'h104, 32'h000000FF, 32'h00000000, "INJ_WRITE_VALUE"},
    '{12'h108, 32'hFFFFFFFF, 32'h00000000, "INJ_WRITE_MASK_LO"},
    '{12'h10C, 32'hFFFFFFFF, 32'h00000000, "INJ_WRITE_MASK_MID"},
    '{12'h110, 32'h000000FF, 32'h00000000, "INJ_WRITE_MASK_HI"},
    '{12'h114, 32'h000000FF, 32'h00000000, "INJ_READ_VALUE"},
    '{12'h118, 32'hFFFFFFFF, 32'h00000000, "INJ_READ_MASK_LO"},
    '{12'h11C, 32'hFFFFFFFF, 32'h00000000, "INJ_READ_MASK_MID"},
    '{12'h120, 32'h000000FF, 32'h00000000, "INJ_READ_MASK_HI"},
    '{12'h200, 32'h000003FF, 32'h00000000, "MEM_SELECT"},
    '{12'h024, 32'h00000000, 32'h00000000, "BIST_CTRL"}
  };

  logic [31:0] shadow [17];
  logic [11:0] unmapped [10] = '{12'h038, 12'h03C, 12'h05C, 12'h064, 12'h07C, 12'h0C0, 12'h124, 12'h1FC, 12'h208, 12'hFFC};

  // minimum values are stored in place of smaller ones
  function automatic logic [31:0] stored(input logic [11:0] offset, input logic [31:0] value);
    case (offset)
      12'h00C: return (value[15:0] < 16'd4) ? 32'd4 : value;
      12'h010: return (value[5:0] == 6'd0) ? 32'd1 : value;
      12'h014: return (value[9:0] == 10'd0) ? 32'd1 : value;
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] readback(input int r);
    logic [31:0] value;
    value = shadow[r];
    if (registers[r].offset == 12'h100) begin
      value[0] = status[4];
    end
    return value;
  endfunction

  task automatic reset_shadow();
    foreach (registers[r]) begin
      shadow[r] = registers[r].reset;
    end
  endtask

  task automatic check_registers(input string when);
    foreach (registers[r]) begin
      expect_read(registers[r].offset, readback(r), $sformatf("%s %s", registers[r].name, when));
    end
  endtask

  task automatic check_outputs(input string when);
    check(scrub_enable == shadow[0][0], {"scrub_enable ", when});
    check(scrub_interval == shadow[1][15:0], {"scrub_interval ", when});
    check(remap_threshold == shadow[2][5:0], {"remap_threshold ", when});
    check(column_threshold == shadow[3][9:0], {"column_threshold ", when});
    check(bist_fail_select == shadow[5][4:0], {"bist_fail_select ", when});
    check({inj_read_row, inj_read_bank, inj_read_all_rows, inj_read_enable} == {shadow[6][20:12], shadow[6][3:1]}, {"injection control ", when});
    check(inj_write_value == shadow[7][7:0], {"inj_write_value ", when});
    check(inj_write_mask == {shadow[10][7:0], shadow[9], shadow[8]}, {"inj_write_mask ", when});
    check(inj_read_value == shadow[11][7:0], {"inj_read_value ", when});
    check(inj_read_mask == {shadow[14][7:0], shadow[13], shadow[12]}, {"inj_read_mask ", when});
    check(mem_select == shadow[15][9:0], {"mem_select ", when});
  endtask

  task automatic write_register(input int r, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    axi_write(registers[r].offset, data, strobe);
    merged = (shadow[r] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    shadow[r] = stored(registers[r].offset, merged & registers[r].mask);
  endtask

  task automatic check_read_only(input string when);
    logic [31:0] counter_value;
    expect_read(12'h000, ID_VALUE, {"ID ", when});
    expect_read(12'h004, CONFIG_VALUE, {"CONFIG ", when});
    expect_read(12'h018, {27'd0, status}, {"STATUS ", when});
    expect_read(12'h028, {29'd0, bist_status}, {"BIST_STATUS ", when});
    expect_read(12'h02C, {10'd0, bist_fail_map}, {"BIST_FAIL_MAP ", when});
    expect_read(12'h040, {11'd0, spares_used[9:5], 11'd0, spares_used[4:0]}, {"SPARES ", when});
    expect_read(12'h044, column_fault[31:0], {"COLUMN_FAULT_0_LO ", when});
    expect_read(12'h048, column_fault[63:32], {"COLUMN_FAULT_0_MID ", when});
    expect_read(12'h04C, {24'd0, column_fault[71:64]}, {"COLUMN_FAULT_0_HI ", when});
    expect_read(12'h050, column_fault[103:72], {"COLUMN_FAULT_1_LO ", when});
    expect_read(12'h054, column_fault[135:104], {"COLUMN_FAULT_1_MID ", when});
    expect_read(12'h058, {24'd0, column_fault[143:136]}, {"COLUMN_FAULT_1_HI ", when});
    expect_read(12'h060, {7'd0, scrub_pointer[17:9], 7'd0, scrub_pointer[8:0]}, {"SCRUB_POINTER ", when});
    expect_read(12'h080, 32'd0, {"COUNTER_CLEAR ", when});
    foreach (registers[r]) begin
      if (registers[r].offset == 12'h030) begin
        expect_read(12'h034, (shadow[r] < 22) ? {23'd0, bist_fail_addr[9*shadow[r][4:0] +: 9]} : 32'd0, {"BIST_FAIL_ADDR ", when});
      end
    end
    for (int n = 0; n < 15; n++) begin
      counter_value = counters[32*n +: 32];
      expect_read(12'(12'h084 + 4 * n), counter_value, $sformatf("counter %0d %s", n, when));
    end
  endtask

  // counters hold still while increments are zero
  task automatic check_counters(input logic [31:0] expected [15], input string when);
    for (int n = 0; n < 15; n++) begin
      expect_read(12'(12'h084 + 4 * n), expected[n], $sformatf("counter %0d %s", n, when));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] expected_counters [15];
    logic [31:0] zero_counters [15];
    int          strobes_before;
    int          started;
    int          cycles;
    logic [31:0] pattern;
    logic [3:0]  strobe;

    for (int m = 0; m < 22; m++) begin
      bist_fail_addr[9*m +: 9] = 9'(23 * m + 11);
    end
    column_fault = {16'hA5C3, 32'h89ABCDEF, 24'h123456, 8'h3C, 32'hFEDCBA98, 32'h76543210};
    for (int w = 0; w < 1024; w++) begin
      window[w] = 32'(w * 32'h00010001 + 32'h01000100);
    end
    foreach (zero_counters[n]) begin
      zero_counters[n] = '0;
    end
    reset_shadow();

    // power-on reset
    #2;
    por_n = 1'b0;
    #50;
    por_n = 1'b1;
    core_cycles(8);

    // reset values and the read-only registers
    check_registers("after power-on");
    check_outputs("after power-on");
    check_read_only("after power-on");
    expect_read(12'h01C, 32'd0, "IRQ_STATUS after power-on");
    foreach (unmapped[u]) begin
      expect_read(unmapped[u], 32'd0, "unmapped offset");
    end
    check(!irq && bist_strobes == 0 && clear_strobes == 0 && arm_strobes == 0 && irq_clear_strobes == 0, "quiet after power-on");

    // writes with every byte enabled, then with single bytes
    foreach (registers[r]) begin
      write_register(r, 32'hFFFFFFFF, 4'hF);
    end
    check_registers("after writing ones");
    check_outputs("after writing ones");
    foreach (registers[r]) begin
      write_register(r, 32'h5A3C9617 ^ (32'h01010101 * r), 4'hF);
    end
    check_registers("after writing a pattern");
    check_outputs("after writing a pattern");
    response_delay = 3;
    check_registers("with the master holding off its responses");
    check_read_only("with the master holding off its responses");
    response_delay = 0;
    for (int pass = 0; pass < 6; pass++) begin
      foreach (registers[r]) begin
        pattern = $urandom;
        strobe = 4'($urandom);
        write_register(r, pattern, strobe);
      end
      check_registers($sformatf("after byte writes, pass %0d", pass));
      check_outputs($sformatf("after byte writes, pass %0d", pass));
    end

    // read-only registers ignore writes
    axi_write(12'h000, 32'hFFFFFFFF, 4'hF);
    axi_write(12'h018, 32'hFFFFFFFF, 4'hF);
    axi_write(12'h028, 32'hFFFFFFFF, 4'hF);
    axi_write(12'h060, 32'hFFFFFFFF, 4'hF);
    axi_write(12'h088, 32'hFFFFFFFF, 4'hF);
    axi_write(12'h3F0, 32'hFFFFFFFF, 4'hF);
    check_read_only("after writes to read-only offsets");
    foreach (registers[r]) begin
      if (registers[r].offset == 12'h030) begin
        for (int m = 0; m < 32; m++) begin
          write_register(r, m, 4'h1);
          expect_read(12'h034, (m < 22) ? {23'd0, bist_fail_addr[9*m +: 9]} : 32'd0, $sformatf("BIST_FAIL_ADDR of macro %0d", m));
        end
      end
    end

    // minimum values
    axi_write(12'h00C, 32'h00000100, 4'hF);
    for (int v = 0; v < 6; v++) begin
      axi_write(12'h00C, v, 4'hF);
      expect_read(12'h00C, (v < 4) ? 4 : v, $sformatf("SCRUB_INTERVAL written with %0d", v));
    end
    axi_write(12'h00C, 32'h00000100, 4'hF);
    axi_write(12'h00C, 32'h00000000, 4'h2);
    expect_read(12'h00C, 4, "SCRUB_INTERVAL with its upper byte cleared to 0");
    axi_write(12'h00C, 32'h0000FFFF, 4'hF);
    expect_read(12'h00C, 32'h0000FFFF, "SCRUB_INTERVAL maximum");
    axi_write(12'h010, 0, 4'hF);
    expect_read(12'h010, 1, "REMAP_THRESHOLD written with 0");
    axi_write(12'h010, 32'h40, 4'hF);
    expect_read(12'h010, 1, "REMAP_THRESHOLD written with 64");
    axi_write(12'h010, 63, 4'hF);
    expect_read(12'h010, 63, "REMAP_THRESHOLD written with 63");
    axi_write(12'h010, 0, 4'h0);
    expect_read(12'h010, 63, "REMAP_THRESHOLD written without strobes");
    axi_write(12'h014, 0, 4'hF);
    expect_read(12'h014, 1, "COLUMN_THRESHOLD written with 0");
    axi_write(12'h014, 32'h400, 4'hF);
    expect_read(12'h014, 1, "COLUMN_THRESHOLD written with 1024");
    axi_write(12'h014, 1023, 4'hF);
    expect_read(12'h014, 1023, "COLUMN_THRESHOLD written with 1023");
    check(scrub_interval == 16'hFFFF && remap_threshold == 6'd63 && column_threshold == 10'd1023, "clamped outputs");

    // strobes last one clk_cfg cycle each
    strobes_before = bist_strobes;
    axi_write(12'h024, 32'h1, 4'h1);
    core_cycles(4);
    check(bist_strobes == strobes_before + 1, "BIST_CTRL start strobe lasts one cycle");
    axi_write(12'h024, 32'h0, 4'hF);
    axi_write(12'h024, 32'h1, 4'h0);
    axi_write(12'h024, 32'h1, 4'h2);
    core_cycles(4);
    check(bist_strobes == strobes_before + 1, "BIST_CTRL without bit 0 starts nothing");
    strobes_before = arm_strobes;
    axi_write(12'h100, 32'h1, 4'h1);
    core_cycles(4);
    check(arm_strobes == strobes_before + 1, "INJ_CTRL arm strobe lasts one cycle");
    axi_write(12'h100, 32'h0, 4'hF);
    core_cycles(4);
    check(arm_strobes == strobes_before + 1, "INJ_CTRL with bit 0 clear arms nothing");
    status[4] = 1'b1;
    expect_read(12'h100, 32'h1, "INJ_CTRL reads armed from the core");
    status[4] = 1'b0;
    expect_read(12'h100, 32'h0, "INJ_CTRL reads disarmed from the core");

    // counters count, wrap and clear once
    axi_write(12'h080, 32'h0, 4'h0);
    core_cycles(2);
    check_counters(zero_counters, "after a clear");
    @(posedge clk_core);
    #1;
    for (int n = 0; n < 15; n++) begin
      increments[4*n +: 4] = 4'(n + 1);
    end
    repeat (37) begin
      @(posedge clk_core);
    end
    #1;
    increments = '0;
    for (int n = 0; n < 15; n++) begin
      expected_counters[n] = 37 * (n + 1);
    end
    check_counters(expected_counters, "after 37 cycles");
    force u_counters.counters = {15{32'hFFFFFFF8}};
    @(posedge clk_core);
    #1;
    release u_counters.counters;
    for (int n = 0; n < 15; n++) begin
      increments[4*n +: 4] = 4'(n + 1);
    end
    @(posedge clk_core);
    #1;
    increments = '0;
    for (int n = 0; n < 15; n++) begin
      expected_counters[n] = 32'hFFFFFFF8 + 32'(n + 1);
    end
    check_counters(expected_counters, "wrapping");
    strobes_before = clear_strobes;
    axi_write(12'h080, 32'h12345678, 4'hF);
    core_cycles(2);
    check(clear_strobes == strobes_before + 1, "COUNTER_CLEAR strobe lasts one cycle");
    check_counters(zero_counters, "after COUNTER_CLEAR");

    // sticky interrupt status, write one to clear, and irq
    axi_write(12'h020, 32'h0, 4'hF);
    for (int b = 0; b < 8; b++) begin
      @(posedge clk_core);
      #1;
      irq_set = 8'(1 << b);
      @(posedge clk_core);
      #1;
      irq_set = 8'd0;
    end
    core_cycles(2);
    expect_read(12'h01C, 32'hFF, "IRQ_STATUS after eight events");
    check(!irq, "irq with every enable clear");
    axi_write(12'h020, 32'h10, 4'hF);
    core_cycles(2);
    check(irq, "irq with one enable set");
    strobes_before = irq_clear_strobes;
    axi_write(12'h01C, 32'h0F, 4'hF);
    core_cycles(2);
    check(irq_clear_strobes == strobes_before + 1, "IRQ_STATUS clear strobe lasts one cycle");
    expect_read(12'h01C, 32'hF0, "IRQ_STATUS after clearing the low half");
    check(irq, "irq stays while its bit is set");
    axi_write(12'h01C, 32'h10, 4'h0);
    expect_read(12'h01C, 32'hF0, "IRQ_STATUS write without strobes");
    axi_write(12'h01C, 32'h10, 4'h1);
    core_cycles(2);
    expect_read(12'h01C, 32'hE0, "IRQ_STATUS after clearing bit 4");
    check(!irq, "irq falls with its bit");
    axi_write(12'h020, 32'h0, 4'hF);

    // window access waits for the acknowledge
    ack_delay = 30;
    axi_write(12'h200, 32'h00000123, 4'hF);
    shadow[15] = 32'h123;
    started = window_accesses;
    cycles = 0;
    fork
      axi_write(12'h204, 32'hDEADBEEF, 4'hF);
      begin
        while (window_accesses == started) begin
          @(posedge clk_cfg);
          check(!bvalid, "write response before the window acknowledge");
          cycles++;
        end
      end
    join
    check(cycles >= 15, $sformatf("window write answered after %0d cfg cycles", cycles));
    check(window[10'h123] == 32'hDEADBEEF, "window write of both entries");
    expect_read(12'h204, 32'hDEADBEEF, "window read");
    ack_delay = 0;
    axi_write(12'h204, 32'h11112222, 4'h1);
    check(window[10'h123] == 32'hDEAD2222, "window write with strobe 0 writes the low entry whole");
    axi_write(12'h204, 32'h33334444, 4'h8);
    check(window[10'h123] == 32'h33332222, "window write with strobe 3 writes the high entry whole");
    axi_write(12'h204, 32'h55556666, 4'h0);
    check(window[10'h123] == 32'h33332222, "window write without strobes changes nothing");
    axi_write(12'h200, 32'h000002FE, 4'hF);
    shadow[15] = 32'h2FE;
    expect_read(12'h204, 32'h03FE03FE, "window read of another word");
    ack_delay = 3;
    for (int k = 0; k < 8; k++) begin
      axi_write(12'h204, 32'h0F0F0000 + k, 4'hF);
      expect_read(12'h204, 32'h0F0F0000 + k, "back-to-back window accesses");
    end

    // a read and a write offered together are both served
    fork
      axi_write(12'h104, 32'h000000A5, 4'h1);
      expect_read(12'h000, ID_VALUE, "read offered with a write");
    join
    shadow[7] = 32'hA5;
    expect_read(12'h104, 32'hA5, "write offered with a read");

    // rst_cfg_n in the middle of a window read
    axi_write(12'h008, 32'h0, 4'hF);
    shadow[0] = 32'h0;
    irq_set = 8'h81;
    @(posedge clk_core);
    #1;
    irq_set = 8'h00;
    ack_delay = 200;
    arvalid = 1'b1;
    araddr = 12'h204;
    started = 0;
    while (started == 0) begin
      started = int'(arready);
      cfg_cycle();
    end
    arvalid = 1'b0;
    rready = 1'b1;
    core_cycles(10);
    check(mem_req && !rvalid, "window read waits for the acknowledge");
    rst_cfg_n = 1'b0;
    core_cycles(10);
    check(!mem_req, "window request falls in a cfg reset");
    check(!rvalid, "no read response from an access lost in reset");
    rst_cfg_n = 1'b1;
    while (cfg_srst) begin
      check(!rvalid, "no read response while the cfg domain is in reset");
      cfg_cycle();
    end
    rready = 1'b0;
    ack_delay = 3;
    reset_shadow();
    check_registers("after rst_cfg_n");
    check_outputs("after rst_cfg_n");
    expect_read(12'h01C, 32'd0, "IRQ_STATUS after rst_cfg_n");
    check(!rvalid && !bvalid, "stale response after rst_cfg_n");

    // rst_cfg_n in the middle of a register write, then an access in the first cycle after it
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h020;
    wdata = 32'hFF;
    wstrb = 4'hF;
    cfg_cycle();
    rst_cfg_n = 1'b0;
    cfg_cycle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    cfg_cycle();
    rst_cfg_n = 1'b1;
    while (cfg_srst) begin
      cfg_cycle();
    end
    expect_read(12'h020, 32'h0, "IRQ_ENABLE after a write lost in reset");
    check(!bvalid, "no write response from a write lost in reset");

    // a write offered as the reset takes hold is taken only after the reset
    rst_cfg_n = 1'b0;
    cfg_cycle();
    fork
      axi_write(12'h020, 32'hFF, 4'hF);
      begin
        cfg_cycle();
        cfg_cycle();
        cfg_cycle();
        rst_cfg_n = 1'b1;
      end
    join
    expect_read(12'h020, 32'hFF, "IRQ_ENABLE written as the reset took hold");
    axi_write(12'h020, 32'h0, 4'hF);

    // core reset clears counters and interrupt status but keeps the configuration
    write_register(1, 32'h0000BEEF, 4'hF);
    write_register(8, 32'hCAFEF00D, 4'hF);
    increments = {15{4'h3}};
    irq_set = 8'h24;
    core_cycles(3);
    increments = '0;
    irq_set = 8'h00;
    rst_core_n = 1'b0;
    core_cycles(3);
    rst_core_n = 1'b1;
    core_cycles(3);
    check_counters(zero_counters, "after rst_core_n");
    expect_read(12'h01C, 32'd0, "IRQ_STATUS after rst_core_n");
    check_registers("after rst_core_n");
    check_outputs("after rst_core_n");

    // leaving test mode resets both domains for eight core cycles
    increments = {15{4'h1}};
    irq_set = 8'h02;
    core_cycles(3);
    increments = '0;
    irq_set = 8'h00;
    test_mode = 1'b1;
    core_cycles(4);
    check(core_srst == 1'b0 && cfg_srst == 1'b0, "no reset inside test mode");
    cycles = 0;
    #3;
    test_mode = 1'b0;
    repeat (12) begin
      @(posedge clk_core);
      if (core_srst) begin
        cycles++;
      end
    end
    check(cycles == 8, $sformatf("test exit reset lasts %0d core cycles", cycles));
    #1;
    reset_shadow();
    check_registers("after test exit");
    check_counters(zero_counters, "after test exit");
    expect_read(12'h01C, 32'd0, "IRQ_STATUS after test exit");

    // scan_en acts only in test mode, and then opens the clk_cfg gate
    scan_en = 1'b1;
    core_cycles(4);
    check(!scan_en_int, "scan_en outside test mode");
    scan_en = 1'b0;
    test_mode = 1'b1;
    #1;
    scan_en = 1'b1;
    cycles = 0;
    fork
      begin
        repeat (8) begin
          @(posedge clk_core);
        end
        #1;
      end
      forever begin
        @(posedge clk_cfg);
        cycles++;
      end
    join_any
    disable fork;
    check(cycles == 8, $sformatf("clk_cfg gave %0d edges in 8 core cycles with scan_en", cycles));
    scan_en = 1'b0;
    #1;

    // in test mode the resets follow por_n straight
    por_n = 1'b0;
    #1;
    check(!core_arst_n && !cfg_arst_n, "test mode reset assertion");
    por_n = 1'b1;
    #1;
    check(core_arst_n && cfg_arst_n, "test mode reset release without synchronizer");
    test_mode = 1'b0;
    core_cycles(12);
    expect_read(12'h000, ID_VALUE, "access after leaving test mode");

    check(cfg_edges_seen == cfg_edges_expected, $sformatf("%0d clk_cfg edges for %0d expected", cfg_edges_seen, cfg_edges_expected));
    if (errors != 0) begin
      $fatal(1, "regs_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("regs_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
