module core_smoke_tb #(
  parameter int CORRECTORS = 1
);

  localparam int PLACES = 10;

  logic         clk_core = 1'b0;
  logic         por_n = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_write = 1'b0;
  logic [9:0]   req_addr = '0;
  logic [7:0]   req_tag = '0;
  logic [511:0] req_wdata = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic         rsp_write;
  logic [7:0]   rsp_tag;
  logic [511:0] rsp_rdata;
  logic         rsp_corrected;
  logic         rsp_uncorrectable;
  logic         rsp_addr_err;
  logic         rst_cfg_n = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         sts_ready;
  logic         sts_bist_done;
  logic         sts_bist_fail;
  logic         cfg_phase;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #4 clk_core = !clk_core;
  always #25 tck = !tck;

  sru #(
    .CORRECTORS (CORRECTORS)
  ) dut (
    .clk_core          (clk_core),
    .por_n             (por_n),
    .rst_core_n        (rst_core_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_tag           (req_tag),
    .req_wdata         (req_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_write         (rsp_write),
    .rsp_tag           (rsp_tag),
    .rsp_rdata         (rsp_rdata),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .rsp_addr_err      (rsp_addr_err),
    .rst_cfg_n         (rst_cfg_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .sts_ready         (sts_ready),
    .sts_bist_done     (sts_bist_done),
    .sts_bist_fail     (sts_bist_fail),
    .cfg_phase         (cfg_phase),
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .trst_n            (trst_n),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // register offsets
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] SCRUB_INTERVAL = 12'h00C;
  localparam logic [11:0] REMAP_THRESHOLD = 12'h010;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] IRQ_STATUS = 12'h01C;
  localparam logic [11:0] BIST_CTRL = 12'h024;
  localparam logic [11:0] BIST_STATUS = 12'h028;
  localparam logic [11:0] SPARES = 12'h040;
  localparam logic [11:0] COLUMN_FAULT_1_LO = 12'h050;
  localparam logic [11:0] COLUMN_THRESHOLD = 12'h014;
  localparam logic [11:0] INJ_READ_MASK_MID = 12'h11C;
  localparam logic [11:0] INJ_READ_MASK_HI = 12'h120;
  localparam logic [11:0] BIST_FAIL_MAP = 12'h02C;
  localparam logic [11:0] BIST_FAIL_SELECT = 12'h030;
  localparam logic [11:0] BIST_FAIL_ADDR = 12'h034;
  localparam logic [11:0] SCRUB_POINTER = 12'h060;
  localparam logic [11:0] COUNTER_BASE = 12'h084;
  localparam logic [11:0] INJ_CTRL = 12'h100;
  localparam logic [11:0] INJ_WRITE_VALUE = 12'h104;
  localparam logic [11:0] INJ_WRITE_MASK_LO = 12'h108;
  localparam logic [11:0] INJ_WRITE_MASK_MID = 12'h10C;
  localparam logic [11:0] INJ_WRITE_MASK_HI = 12'h110;
  localparam logic [11:0] INJ_READ_VALUE = 12'h114;
  localparam logic [11:0] INJ_READ_MASK_LO = 12'h118;
  localparam logic [11:0] MEM_SELECT = 12'h200;
  localparam logic [11:0] MEM_DATA = 12'h204;

  // counters in register order
  localparam int HOST_CORRECTED = 0;
  localparam int SCRUB_CORRECTED = 3;
  localparam int PASSES_0 = 5;
  localparam int REMAPS = 7;
  localparam int TABLE_CORRECTED = 9;
  localparam int ADDRESS_ERRORS = 12;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("core_smoke_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // reference model: the line each address holds, as a read accepted now must return it
  logic [511:0] memory [1024];
  logic [575:0] stored_error [1024];
  logic [575:0] read_error [1024];
  logic         blocked [1024];
  logic         flag_free [1024];

  typedef struct {
    logic         write;
    logic         addr_err;
    logic [511:0] data;
    logic         corrected;
    logic         uncorrectable;
    logic [9:0]   addr;
    int           accepted;
  } expect_t;

  expect_t expected [256];
  logic    outstanding [256];
  int      responses = 0;
  int      accepted_count = 0;
  int      max_clean_latency = 0;
  int      max_corrected_latency = 0;
  int      last_latency = 0;
  logic    last_corrected = 1'b0;

  // pending requests for the driver
  typedef struct {
    logic         write;
    logic [9:0]   addr;
    logic [511:0] data;
  } request_t;

  request_t queue [$];
  logic [7:0] next_tag = 8'd0;
  logic       inject_next_write = 1'b0;
  logic [575:0] inject_pattern = '0;

  function automatic logic [575:0] symbol_pattern(input logic [71:0] mask, input logic [7:0] value);
    logic [575:0] pattern;
    for (int s = 0; s < 72; s++) begin
      pattern[8*s +: 8] = mask[s] ? value : 8'd0;
    end
    return pattern;
  endfunction

  // the driver and the monitors act at the falling edge, so that every signal is stable
  logic presented_accepted = 1'b0;
  int   rsp_mode = 0;

  always @(negedge clk_core) begin
    if (presented_accepted) begin
      req_valid = 1'b0;
      presented_accepted = 1'b0;
    end
    if (!req_valid && queue.size() != 0) begin
      automatic request_t request = queue.pop_front();
      req_valid = 1'b1;
      req_write = request.write;
      req_addr = request.addr;
      req_wdata = request.data;
      req_tag = next_tag;
      next_tag = next_tag + 8'd1;
    end
    if (req_valid && req_ready) begin
      automatic logic [9:0] addr = req_addr;
      automatic expect_t entry;
      check(!outstanding[req_tag], "tag reused while outstanding");
      entry.write = req_write;
      entry.addr_err = addr >= 10'd992;
      entry.accepted = cycle + 1;
      entry.addr = addr;
      entry.corrected = 1'b0;
      entry.uncorrectable = 1'b0;
      entry.data = '0;
      if (!entry.addr_err && blocked[addr]) begin
        entry.uncorrectable = 1'b1;
      end else if (!entry.addr_err) begin
        if (req_write) begin
          memory[addr] = req_wdata;
          stored_error[addr] = inject_next_write ? inject_pattern : '0;
          inject_next_write = 1'b0;
        end else begin
          automatic int errors_in_line = 0;
          automatic logic [575:0] error = stored_error[addr] ^ read_error[addr];
          for (int s = 0; s < 72; s++) begin
            errors_in_line += int'(error[8*s +: 8] != 8'd0);
          end
          entry.corrected = errors_in_line > 0 && errors_in_line <= 4;
          entry.uncorrectable = errors_in_line > 4;
          entry.data = entry.uncorrectable ? memory[addr] ^ error[511:0] : memory[addr];
        end
      end
      expected[req_tag] = entry;
      outstanding[req_tag] = 1'b1;
      accepted_count++;
      presented_accepted = 1'b1;
    end
  end

  logic rsp_seen = 1'b0;
  int   rsp_first = 0;

  always @(negedge clk_core) begin
    rsp_ready = rsp_mode == 0 || (rsp_mode == 2 && ($urandom % 4) != 0);
    if (rsp_valid && !rsp_seen) begin
      rsp_seen = 1'b1;
      rsp_first = cycle;
    end
    if (rsp_valid && rsp_ready) begin
      automatic expect_t entry = expected[rsp_tag];
      automatic int latency = rsp_first - entry.accepted;
      check(outstanding[rsp_tag], $sformatf("response for tag %0d not outstanding", rsp_tag));
      outstanding[rsp_tag] = 1'b0;
      check(rsp_write == entry.write, $sformatf("tag %0d: rsp_write", rsp_tag));
      check(rsp_addr_err == entry.addr_err, $sformatf("tag %0d: rsp_addr_err", rsp_tag));
      check(rsp_rdata == entry.data, $sformatf("tag %0d: rsp_rdata", rsp_tag));
      check(rsp_corrected == entry.corrected || flag_free[entry.addr], $sformatf("tag %0d: rsp_corrected %0b", rsp_tag, rsp_corrected));
      check(rsp_uncorrectable == entry.uncorrectable, $sformatf("tag %0d: rsp_uncorrectable %0b", rsp_tag, rsp_uncorrectable));
      if (rsp_rdata != entry.data || rsp_uncorrectable != entry.uncorrectable) begin
        $display("core_smoke_tb: tag %0d address %0d write %0b accepted at %0d", rsp_tag, entry.addr, entry.write, entry.accepted);
      end
      last_latency = latency;
      last_corrected = rsp_corrected;
      if (rsp_corrected || rsp_uncorrectable) begin
        max_corrected_latency = latency > max_corrected_latency ? latency : max_corrected_latency;
      end else begin
        max_clean_latency = latency > max_clean_latency ? latency : max_clean_latency;
      end
      responses++;
      rsp_seen = 1'b0;
    end
  end

  // figures for the pipeline table, taken inside the block
  int closure_start = 0;
  int closure_longest = 0;
  int pass_start [2] = '{0, 0};
  int pass_shortest [2] = '{1000000, 1000000};
  logic closed_before = 1'b0;

  always @(negedge clk_core) begin
    if (dut.close_port != 2'b00 && !closed_before) begin
      closure_start = cycle;
    end
    if (dut.close_port == 2'b00 && closed_before) begin
      $display("core_smoke_tb: remap closure of %0d cycles", cycle - closure_start);
      closure_longest = cycle - closure_start > closure_longest ? cycle - closure_start : closure_longest;
    end
    closed_before = dut.close_port != 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (dut.event_pass[b]) begin
        if (pass_start[b] != 0 && cycle - pass_start[b] < pass_shortest[b]) begin
          pass_shortest[b] = cycle - pass_start[b];
        end
        pass_start[b] = cycle;
      end
    end
  end

  // control outputs are known once the power-on reset is released, and every response field while rsp_valid is high
  always @(negedge clk_core) begin
    if (por_n) begin
      check(!$isunknown({req_ready, rsp_valid, sts_ready, sts_bist_done, sts_bist_fail, cfg_phase, irq}), "control output unknown");
      if (rsp_valid) begin
        check(!$isunknown({rsp_write, rsp_tag, rsp_rdata, rsp_corrected, rsp_uncorrectable, rsp_addr_err}), "response field unknown");
      end
    end
  end

  // a bist run and its initialization clear every line; a core reset also loses the responses held
  logic ready_before = 1'b0;
  logic reset_test = 1'b0;
  int   lost = 0;

  always @(negedge clk_core) begin
    if (ready_before && !sts_ready) begin
      for (int a = 0; a < 1024; a++) begin
        memory[a] = '0;
        stored_error[a] = '0;
      end
      if (reset_test) begin
        for (int t = 0; t < 256; t++) begin
          lost += int'(outstanding[t]);
          outstanding[t] = 1'b0;
        end
        check(!rsp_valid, "rsp_valid held through a core reset");
      end
    end
    ready_before = sts_ready;
  end

  task automatic push(input logic write, input logic [9:0] addr, input logic [511:0] data);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    queue.push_back(request);
  endtask

  task automatic drain();
    int limit = 0;
    while ((queue.size() != 0 || req_valid || responses + lost != accepted_count) && limit < 20000) begin
      @(negedge clk_core);
      limit++;
    end
    check(limit < 20000, "requests did not drain");
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = $urandom;
    end
    return line;
  endfunction

  // axi4-lite master on the clk_core edges that are clk_cfg edges
  task automatic cfg_cycle();
    do begin
      @(negedge clk_core);
    end while (!cfg_phase);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    logic address_done;
    logic data_done;
    cfg_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      automatic logic address_now = s_axi_awvalid && s_axi_awready;
      automatic logic data_now = s_axi_wvalid && s_axi_wready;
      cfg_cycle();
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
      cfg_cycle();
    end
    cfg_cycle();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    cfg_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    while (!s_axi_arready) begin
      cfg_cycle();
    end
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
      cfg_cycle();
    end
    data = s_axi_rdata;
    cfg_cycle();
    s_axi_rready = 1'b0;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    axi_read(COUNTER_BASE + 12'(4 * index), value);
  endtask

  task automatic arm_write_injection(input logic [71:0] mask, input logic [7:0] value);
    axi_write(INJ_WRITE_VALUE, {24'd0, value});
    axi_write(INJ_WRITE_MASK_LO, mask[31:0]);
    axi_write(INJ_WRITE_MASK_MID, mask[63:32]);
    axi_write(INJ_WRITE_MASK_HI, {24'd0, mask[71:64]});
    axi_write(INJ_CTRL, 32'd1);
    inject_next_write = 1'b1;
    inject_pattern = symbol_pattern(mask, value);
  endtask

  task automatic wait_ready();
    int limit = 0;
    while (!sts_ready && limit < 20000) begin
      @(negedge clk_core);
      limit++;
    end
    check(sts_ready, "sts_ready never rose");
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    int first;
    int cycles;
    int accepted_before;
    logic [511:0] written;
    logic [31:0] columns_mid;
    logic [31:0] columns_high;
    logic [31:0] corrected_before;
    logic [31:0] corrected_after;
    int starve_interval;

    for (int a = 0; a < 1024; a++) begin
      memory[a] = '0;
      stored_error[a] = '0;
      read_error[a] = '0;
      blocked[a] = 1'b0;
      flag_free[a] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      outstanding[t] = 1'b0;
    end

    // power-on reset and the first initialization
    repeat (10) @(negedge clk_core);
    por_n = 1'b1;
    trst_n = 1'b1;
    first = cycle;
    wait_ready();
    $display("core_smoke_tb: ready %0d cycles after reset", cycle - first);
    axi_write(SCRUB_INTERVAL, 32'd65535);

    // writes and reads of both banks, one clean read alone for its latency
    for (int a = 0; a < 16; a++) begin
      push(1'b1, 10'(a), random_line());
    end
    drain();
    push(1'b0, 10'd3, '0);
    drain();
    $display("core_smoke_tb: clean read latency %0d", last_latency);
    check(last_latency == 6, "clean read latency is not 6");
    push(1'b1, 10'd5, random_line());
    drain();
    check(last_latency == 6, "write latency is not 6");
    for (int a = 0; a < 16; a++) begin
      push(1'b0, 10'(a), '0);
    end
    drain();

    // address errors
    push(1'b0, 10'd992, '0);
    push(1'b1, 10'd1023, random_line());
    drain();
    check(last_latency == 6, "address error latency is not 6");
    read_counter(ADDRESS_ERRORS, value);
    check(value == 32'd2, $sformatf("address error counter %0d", value));

    // corrected read: four symbol errors stored through write injection
    arm_write_injection(72'h80_0000_0001_0000_8001, 8'h5a);
    axi_read(STATUS, value);
    check(value[4], "injection not shown as armed");
    push(1'b1, 10'd6, random_line());
    drain();
    push(1'b0, 10'd6, '0);
    drain();
    $display("core_smoke_tb: corrected read latency %0d", last_latency);
    check(last_corrected && last_latency <= 21, "corrected read missing or late");
    read_counter(HOST_CORRECTED, value);
    check(value == 32'd1, $sformatf("host corrected counter %0d", value));

    // uncorrectable read: six symbol errors
    arm_write_injection(72'h00_0000_0000_0000_003f, 8'h81);
    push(1'b1, 10'd9, random_line());
    drain();
    push(1'b0, 10'd9, '0);
    drain();

    // a burst of corrected reads interleaved with clean ones
    for (int a = 0; a < 12; a++) begin
      push(1'b0, 10'd6, '0);
      push(1'b0, 10'(a), '0);
    end
    drain();
    $display("core_smoke_tb: largest latencies clean %0d corrected %0d", max_clean_latency, max_corrected_latency);
    check(max_corrected_latency <= 21, "a corrected read took longer than 21 cycles");

    // backpressure: exactly the response places are admitted
    rsp_mode = 1;
    accepted_before = accepted_count;
    for (int a = 0; a < 14; a++) begin
      push(1'b0, 10'(a), '0);
    end
    repeat (60) @(negedge clk_core);
    $display("core_smoke_tb: %0d requests admitted with rsp_ready low", accepted_count - accepted_before);
    check(accepted_count - accepted_before == PLACES, "admitted requests differ from the response places");
    rsp_mode = 0;
    drain();

    // random traffic with random backpressure
    for (int n = 0; n < 600; n++) begin
      automatic logic [9:0] addr = 10'($urandom_range(0, 1023));
      if (addr >= 10'd992 && ($urandom % 4) != 0) begin
        addr = addr - 10'd64;
      end
      push(1'($urandom), addr, random_line());
    end
    rsp_mode = 2;
    while (queue.size() != 0) begin
      @(negedge clk_core);
    end
    rsp_mode = 0;
    drain();

    // throughput with rsp_ready high
    accepted_before = accepted_count;
    for (int n = 0; n < 4000; n++) begin
      push(1'($urandom), 10'($urandom_range(0, 991)), random_line());
    end
    first = cycle;
    drain();
    cycles = cycle - first;
    $display("core_smoke_tb: %0d requests in %0d cycles", accepted_count - accepted_before, cycles);
    check(cycles < 4100, "the port did not take one request a cycle");

    // table window: read the identity entries of lines 0 and 1, correct a planted single error
    axi_write(MEM_SELECT, 32'h000);
    axi_read(MEM_DATA, value);
    $display("core_smoke_tb: table word 0 %08x", value);
    check(value[9:0] == 10'h200 && value[25:16] == 10'h201, "table word 0 is not the identity");
    previous = value;
    axi_write(MEM_DATA, value ^ 32'h0000_0004);
    push(1'b0, 10'd0, '0);
    drain();
    read_counter(TABLE_CORRECTED, value);
    check(value >= 32'd1, "corrected table entry not counted");
    axi_write(MEM_DATA, previous);

    // scrub: stored errors are written back
    arm_write_injection(72'h00_0000_0000_0000_0300, 8'h11);
    push(1'b1, 10'd6, random_line());
    drain();
    axi_write(SCRUB_INTERVAL, 32'd4);
    read_counter(PASSES_0, previous);
    value = previous;
    while (value < previous + 32'd2) begin
      repeat (500) @(negedge clk_core);
      read_counter(PASSES_0, value);
    end
    read_counter(SCRUB_CORRECTED, value);
    $display("core_smoke_tb: scrub rows corrected %0d", value);
    check(value >= 32'd1, "scrub wrote nothing back");
    stored_error[6] = '0;
    push(1'b0, 10'd6, '0);
    drain();
    check(!last_corrected, "line 6 still needs correction after scrub");

    // remap: weak row 10 of bank 0, which holds line 10 (address 20), moves to the first spare
    written = random_line();
    push(1'b1, 10'd20, written);
    drain();
    axi_write(REMAP_THRESHOLD, 32'd1);
    axi_write(INJ_READ_VALUE, 32'h0000_0033);
    axi_write(INJ_READ_MASK_LO, 32'h0000_0100);
    axi_write(INJ_CTRL, (32'd10 << 12) | 32'h2);
    read_error[20] = symbol_pattern(72'h100, 8'h33);
    flag_free[20] = 1'b1;
    axi_write(MEM_SELECT, 32'd5);
    value = 32'd0;
    for (int n = 0; n < 40 && !value[10]; n++) begin
      for (int k = 0; k < 120; k++) begin
        push(1'b1, 10'd20, random_line());
        push(1'b0, 10'($urandom_range(0, 991)), '0);
        push(1'b0, 10'd20, '0);
        push(1'b1, 10'($urandom_range(0, 991)), random_line());
      end
      drain();
      axi_read(MEM_DATA, value);
    end
    axi_read(SPARES, value);
    $display("core_smoke_tb: spares used %0d", value[4:0]);
    check(value[4:0] != 5'd0, "row 10 of bank 0 was not remapped");
    read_error[20] = '0;
    flag_free[20] = 1'b0;
    push(1'b0, 10'd20, '0);
    drain();
    check(!last_corrected, "line 10 of bank 0 still reads the weak row");
    push(1'b0, 10'd20, '0);
    drain();
    axi_read(MEM_DATA, value);
    $display("core_smoke_tb: table word 5 %08x", value);
    check(value[10:9] == 2'b11 && value[8:4] == 5'b11111, "table entry of line 10 not moved to a spare");
    read_counter(REMAPS, value);
    $display("core_smoke_tb: remaps %0d", value);
    check(value != 32'd0, "remap not counted");
    axi_write(INJ_CTRL, 32'd0);

    // host writes cancel the write-back of a weak row scrubbed in between
    axi_write(REMAP_THRESHOLD, 32'd63);
    axi_write(INJ_READ_VALUE, 32'h0000_0044);
    axi_write(INJ_READ_MASK_LO, 32'h0010_0000);
    axi_write(INJ_CTRL, (32'd30 << 12) | 32'h2);
    read_error[60] = symbol_pattern(72'h10_0000, 8'h44);
    value = 32'd0;
    while (value[8:0] < 9'd20 || value[8:0] > 9'd28) begin
      axi_read(SCRUB_POINTER, value);
    end
    read_counter(SCRUB_CORRECTED, previous);
    for (int n = 0; n < 300; n++) begin
      push(1'b1, 10'd60, random_line());
      push(1'b0, 10'd61, '0);
      push(1'b0, 10'd60, '0);
      push(1'b0, 10'd63, '0);
    end
    drain();
    axi_read(SCRUB_POINTER, value);
    $display("core_smoke_tb: scrub pointer %0d after the write-back race", value[8:0]);
    check(value[8:0] > 9'd30, "the scrubber did not pass row 30 in the write-back race");
    axi_write(INJ_CTRL, 32'd0);
    read_error[60] = '0;

    // a stream to bank 0 alone: the port closes now and then so that its scrubber goes on
    for (int n = 0; n < 6000; n++) begin
      push(1'($urandom), {9'($urandom_range(0, 495)), 1'b0}, random_line());
    end
    repeat (200) @(negedge clk_core);
    axi_read(SCRUB_POINTER, previous);
    repeat (5000) @(negedge clk_core);
    axi_read(SCRUB_POINTER, value);
    check(queue.size() != 0, "the bank 0 stream ended before the second pointer read");
    drain();
    $display("core_smoke_tb: bank 0 scrub pointer %0d to %0d in 5,000 cycles of a bank 0 stream", previous[8:0], value[8:0]);
    check(9'(value[8:0] - previous[8:0]) >= 9'd3, "bank 0 scrubber starved");

    // a parity error in the log entry of bank 1 row 100 is repaired
    axi_write(MEM_SELECT, 32'h300 | 32'd50);
    axi_read(MEM_DATA, value);
    $display("core_smoke_tb: log word 50 of bank 1 %08x", value);
    axi_write(MEM_DATA, value ^ 32'h0000_8000);
    read_counter(11, previous);
    value = previous;
    for (int n = 0; n < 20 && value == previous; n++) begin
      repeat (300) @(negedge clk_core);
      read_counter(11, value);
    end
    check(value == previous + 32'd1, "log parity error not counted");
    axi_read(MEM_DATA, value);
    $display("core_smoke_tb: log word 50 of bank 1 repaired %08x", value);
    check(value[15:0] == 16'h8064, "log entry of row 100 not repaired");
    axi_read(IRQ_STATUS, value);
    check(value[6], "log repair not in IRQ_STATUS");

    // a double error in the table entry of bank 1 line 200 blocks its reads and writes
    axi_write(MEM_SELECT, 32'h200 | 32'd100);
    axi_read(MEM_DATA, previous);
    axi_write(MEM_DATA, previous ^ 32'h0000_0003);
    blocked[401] = 1'b1;
    push(1'b0, 10'd401, '0);
    push(1'b1, 10'd401, random_line());
    push(1'b0, 10'd401, '0);
    drain();
    axi_write(MEM_DATA, previous);
    blocked[401] = 1'b0;
    push(1'b0, 10'd401, '0);
    drain();
    axi_read(IRQ_STATUS, value);
    check(value[1], "uncorrectable table entry not in IRQ_STATUS");

    // core reset in mid-traffic, with a table read through the window during the initialization
    for (int n = 0; n < 200; n++) begin
      push(1'($urandom), 10'($urandom_range(0, 991)), random_line());
    end
    repeat (60) @(negedge clk_core);
    reset_test = 1'b1;
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    axi_write(MEM_SELECT, 32'd0);
    axi_read(MEM_DATA, value);
    $display("core_smoke_tb: table word 0 read during the initialization %08x, ready %0b", value, sts_ready);
    check(value == 32'hea017200, "table word 0 after a core reset");
    drain();
    reset_test = 1'b0;
    $display("core_smoke_tb: %0d responses lost to the core reset", lost);
    axi_write(SCRUB_INTERVAL, 32'd4);

    // every row of bank 0 weak: the first remap retires all 16 spares at their read-back
    axi_write(COLUMN_THRESHOLD, 32'd1023);
    axi_write(REMAP_THRESHOLD, 32'd1);
    axi_write(INJ_READ_VALUE, 32'h0000_0021);
    axi_write(INJ_READ_MASK_LO, 32'h0000_0000);
    axi_write(INJ_READ_MASK_MID, 32'h0000_0004);
    axi_write(INJ_CTRL, 32'h6);
    axi_write(IRQ_STATUS, 32'hff);
    value = 32'd0;
    for (int n = 0; n < 60 && value[4:0] != 5'd16; n++) begin
      repeat (1000) @(negedge clk_core);
      axi_read(SPARES, value);
    end
    $display("core_smoke_tb: bank 0 spares used %0d with every row weak", value[4:0]);
    check(value[4:0] == 5'd16, "bank 0 spares not exhausted");
    axi_read(IRQ_STATUS, value);
    check(value[3], "spares exhausted not in IRQ_STATUS");
    axi_write(IRQ_STATUS, 32'h08);
    repeat (3000) @(negedge clk_core);
    axi_read(IRQ_STATUS, value);
    check(!value[3], "spares exhausted reported twice");

    // four stuck columns in bank 1, two of them in one group of eight and one a check symbol,
    // are each reported once and leave the spares alone
    axi_write(COLUMN_THRESHOLD, 32'd64);
    axi_write(REMAP_THRESHOLD, 32'd2);
    axi_write(INJ_READ_MASK_LO, 32'h0000_2800);
    axi_write(INJ_READ_MASK_MID, 32'h0000_0100);
    axi_write(INJ_READ_MASK_HI, 32'h0000_0040);
    axi_write(INJ_CTRL, 32'he);
    read_counter(PASSES_0 + 1, previous);
    value = previous;
    while (value < previous + 32'd3) begin
      repeat (2000) @(negedge clk_core);
      read_counter(PASSES_0 + 1, value);
    end
    axi_read(COLUMN_FAULT_1_LO, value);
    axi_read(COLUMN_FAULT_1_LO + 12'h4, columns_mid);
    axi_read(COLUMN_FAULT_1_LO + 12'h8, columns_high);
    $display("core_smoke_tb: bank 1 column faults %08x %08x %08x", columns_high, columns_mid, value);
    check(value == 32'h0000_2800 && columns_mid == 32'h0000_0100 && columns_high == 32'h0000_0040,
          "stuck columns of bank 1 not reported as symbols 11, 13, 40 and 70");
    // bank 0 may also report the weak column of the test before, each position once
    axi_read(12'h048, previous);
    read_counter(13, value);
    check(value == 32'd4 + 32'($countones(previous)), $sformatf("column faults counted %0d times", value));
    axi_read(SPARES, value);
    check(value[20:16] == 5'd0, "bank 1 remapped rows of a column fault");
    axi_write(INJ_CTRL, 32'd0);
    axi_write(INJ_READ_MASK_MID, 32'h0000_0000);
    axi_write(INJ_READ_MASK_HI, 32'h0000_0000);

    // bist from the register block, then every line reads as zero
    axi_write(SCRUB_INTERVAL, 32'd4);
    for (int n = 0; n < 30; n++) begin
      push(1'b1, 10'($urandom_range(0, 991)), random_line());
    end
    first = cycle;
    axi_write(BIST_CTRL, 32'd1);
    while (!sts_bist_done) begin
      @(negedge clk_core);
    end
    $display("core_smoke_tb: bist done after %0d cycles, fail %0b", cycle - first, sts_bist_fail);
    check(!sts_bist_fail, "bist failed");
    drain();
    wait_ready();
    $display("core_smoke_tb: ready again at cycle %0d", cycle);
    for (int w = 0; w < 4; w++) begin
      axi_write(MEM_SELECT, 32'(w));
      axi_read(MEM_DATA, value);
      $display("core_smoke_tb: table word %0d %08x", w, value);
      axi_write(MEM_SELECT, 32'(w + 256));
      axi_read(MEM_DATA, value);
      $display("core_smoke_tb: log word %0d %08x", w, value);
    end
    for (int a = 0; a < 40; a++) begin
      push(1'b0, 10'(a), '0);
    end
    drain();
    axi_read(SPARES, value);
    check(value == 32'd0, "spares not restarted by the initialization");

    // bist under read injection of symbol 20 at row 77 of bank 1 fails macro 11 there alone
    axi_write(INJ_READ_VALUE, 32'h0000_0001);
    axi_write(INJ_READ_MASK_LO, 32'h0010_0000);
    axi_write(INJ_CTRL, (32'd77 << 12) | 32'ha);
    axi_write(BIST_CTRL, 32'd1);
    while (sts_bist_done) begin
      @(negedge clk_core);
    end
    while (!sts_bist_done) begin
      @(negedge clk_core);
    end
    axi_read(BIST_FAIL_MAP, value);
    axi_write(BIST_FAIL_SELECT, 32'd11);
    axi_read(BIST_FAIL_ADDR, previous);
    $display("core_smoke_tb: bist under read injection fail %0b, map %06x, first failing address of macro 11 %0d", sts_bist_fail, value, previous);
    check(sts_bist_fail && value == 32'h00_0800 && previous == 32'd77, "bist did not see the read injection at macro 11 row 77");
    axi_write(INJ_CTRL, 32'd0);
    wait_ready();

    // a write stream to bank 0 alone with every bank 0 row weak: each closure must meet the scrubber's
    // read or write-back in the one free slot that it makes, or the rows never complete
    axi_write(REMAP_THRESHOLD, 32'd63);
    axi_write(INJ_READ_VALUE, 32'h0000_0009);
    axi_write(INJ_READ_MASK_LO, 32'h0000_0008);
    axi_write(INJ_CTRL, 32'h6);
    for (int n = 0; n < 9000; n++) begin
      push(1'b1, {9'($urandom_range(0, 495)), 1'b0}, random_line());
    end
    repeat (200) @(negedge clk_core);
    axi_read(SCRUB_POINTER, previous);
    read_counter(SCRUB_CORRECTED, corrected_before);
    repeat (8000) @(negedge clk_core);
    axi_read(SCRUB_POINTER, value);
    read_counter(SCRUB_CORRECTED, corrected_after);
    check(queue.size() != 0, "the bank 0 write stream ended before the second pointer read");
    drain();
    $display("core_smoke_tb: bank 0 scrub pointer %0d to %0d, %0d rows written back, in 8,000 cycles of a bank 0 write stream with weak rows",
             previous[8:0], value[8:0], corrected_after - corrected_before);
    check(9'(value[8:0] - previous[8:0]) >= 9'd3, "weak rows of bank 0 not scrubbed under a write stream");

    // uncorrectable reads of bank 1 take the one corrector whenever they reach it; the weak rows of bank 0 still complete
    if (!$value$plusargs("starve_interval=%d", starve_interval)) begin
      starve_interval = 22;
    end
    arm_write_injection(72'h00_0000_0000_0000_003f, 8'h81);
    push(1'b1, 10'd9, random_line());
    drain();
    axi_write(SCRUB_INTERVAL, 32'(starve_interval));
    for (int n = 0; n < 9000; n++) begin
      push(1'b0, 10'd9, '0);
    end
    repeat (200) @(negedge clk_core);
    axi_read(SCRUB_POINTER, previous);
    repeat (8000) @(negedge clk_core);
    axi_read(SCRUB_POINTER, value);
    check(queue.size() != 0, "the bank 1 read stream ended before the second pointer read");
    drain();
    $display("core_smoke_tb: bank 0 scrub pointer %0d to %0d in 8,000 cycles of uncorrectable bank 1 reads, interval %0d",
             previous[8:0], value[8:0], starve_interval);
    check(9'(value[8:0] - previous[8:0]) >= 9'd3, "weak rows of bank 0 starved of a corrector");
    axi_write(INJ_CTRL, 32'd0);
    axi_write(SCRUB_INTERVAL, 32'd4);

    $display("core_smoke_tb: longest remap closure %0d cycles, shortest passes %0d and %0d cycles", closure_longest, pass_shortest[0], pass_shortest[1]);
    $display("core_smoke_tb: %0d requests, %0d responses, %0d lost to the reset", accepted_count, responses, lost);
    check(accepted_count == responses + lost, "lost or extra responses");
    if (errors != 0) begin
      $fatal(1, "core_smoke_tb: FAIL with %0d errors", errors);
    end
    $display("core_smoke_tb: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "core_smoke_tb: time-out");
  end

endmodule
