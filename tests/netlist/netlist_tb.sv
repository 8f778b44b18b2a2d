`timescale 1ns/1ps

module netlist_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h00C;
  localparam logic [11:0] REG_REMAP_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_COLUMN_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_BIST_CTRL = 12'h024;
  localparam logic [11:0] REG_BIST_STATUS = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h02C;
  localparam logic [11:0] REG_BIST_FAIL_SELECT = 12'h030;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h034;
  localparam logic [11:0] REG_SPARES = 12'h040;
  localparam logic [11:0] REG_INJ_CTRL = 12'h100;
  localparam logic [11:0] REG_INJ_WRITE_VALUE = 12'h104;
  localparam logic [11:0] REG_INJ_READ_VALUE = 12'h114;
  localparam logic [11:0] REG_MEM_SELECT = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1535_2001;
  localparam logic [3:0]  IR_IDCODE = 4'b0010;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_SCAN_SETUP = 4'b1010;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam int          STATUS_BITS = 222;
  localparam int          MACROS = 22;
  localparam int          CHAINS = 8;

  // ports
  logic         clk_core = 1'b0;
  logic         por_n = 1'b1;
  logic         rst_core_n = 1'b0;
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
  logic         rst_cfg_n = 1'b0;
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
  logic         trst_n = 1'b1;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sru dut (.*);

  // run settings
  string  test_name = "x";
  real    core_half_period = 4.0;
  real    drive_delay = 1.0;
  longint cycle = 0;
  longint cycle_limit = 60000;
  int     error_count = 0;
  bit     core_stopped = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
  end

  // clocks; the tck edges stay off the clk_core grid, and a stopped clk_core stays low
  initial begin
    #0.1;
    forever begin
      #(core_half_period);
      if (!core_stopped || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    #17.3;
    forever begin
      #25.0;
      tck = ~tck;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
  end

  function automatic void fail(input string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
    $display("NETLIST ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 30) begin
      $display("NETLIST FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  task automatic note(input string message);
    $display("[%0t ns, cycle %0d] %s", $realtime / 1000.0, cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk_core);
    #(drive_delay);
  endtask

  initial begin
    wait (cycle >= cycle_limit);
    fail($sformatf("run %s still going after %0d cycles", test_name, cycle_limit));
    $display("NETLIST FAIL %s", test_name);
    $finish;
  end

  // control outputs, sampled mid-cycle once the resets have acted
  bit known_check = 1'b0;
  bit in_test_mode = 1'b0;
  bit reported [string];

  function automatic void known(input logic value, input string name);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      fail($sformatf("%s is %b after reset", name, value));
    end
  endfunction

  // in test mode the outputs show whatever the chains hold, unknown bits included
  always @(negedge clk_core) begin
    if (known_check && !in_test_mode) begin
      known(req_ready, "req_ready");
      known(rsp_valid, "rsp_valid");
      known(rsp_write, "rsp_write");
      known(rsp_corrected, "rsp_corrected");
      known(rsp_uncorrectable, "rsp_uncorrectable");
      known(rsp_addr_err, "rsp_addr_err");
      known(s_axi_awready, "s_axi_awready");
      known(s_axi_wready, "s_axi_wready");
      known(s_axi_bvalid, "s_axi_bvalid");
      known(s_axi_arready, "s_axi_arready");
      known(s_axi_rvalid, "s_axi_rvalid");
      known(irq, "irq");
      known(sts_ready, "sts_ready");
      known(sts_bist_done, "sts_bist_done");
      known(sts_bist_fail, "sts_bist_fail");
      known(cfg_phase, "cfg_phase");
      known(tdo_en, "tdo_en");
      known(tdo, "tdo");
      known(s_axi_bresp[0], "s_axi_bresp[0]");
      known(s_axi_bresp[1], "s_axi_bresp[1]");
      known(s_axi_rresp[0], "s_axi_rresp[0]");
      known(s_axi_rresp[1], "s_axi_rresp[1]");
      if (scan_out !== 8'h00 && !reported.exists("scan_out")) begin
        reported["scan_out"] = 1'b1;
        fail($sformatf("scan_out is %b outside test mode", scan_out));
      end
    end
  end

  // resets, with falling edges so that edge-triggered models reset too
  task automatic startup();
    por_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    trst_n = 1'b0;
    step(4);
    known_check = 1'b1;
    note("resets asserted, control outputs checked from here");
    step(2);
    por_n = 1'b1;
    step(3);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #41.0;
    trst_n = 1'b1;
    tap_move(1'b0);
    wait_ready(1000, "initialization after power-on");
  endtask

  task automatic wait_ready(input int limit, input string what);
    longint start;
    start = cycle;
    while (sts_ready !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: sts_ready not high after %0d cycles", what, limit));
        return;
      end
    end
    note($sformatf("%s: sts_ready high after %0d cycles", what, cycle - start));
  endtask

  // configuration port, launched and sampled on the clk_core edges that are clk_cfg edges
  int     axi_limit = 4000;
  longint axi_write_cycle = 0;

  task automatic cfg_edge();
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1);
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit address_now;
    bit data_now;
    longint start;
    cfg_edge();
    start = cycle;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    while (!response_taken) begin
      do begin
        @(negedge clk_core);
      end while (cfg_phase !== 1'b1);
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = address_taken && data_taken && s_axi_bvalid === 1'b1;
      if (response_taken) begin
        check(s_axi_bresp === 2'b00, $sformatf("write of 0x%03x answered %b", address, s_axi_bresp));
      end
      @(posedge clk_core);
      #(drive_delay);
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
        axi_write_cycle = cycle;
      end
      if (cycle - start > axi_limit) begin
        fail($sformatf("AXI4-Lite write of 0x%03x not completed in %0d cycles", address, axi_limit));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit address_now;
    longint start;
    cfg_edge();
    start = cycle;
    data = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!data_taken) begin
      do begin
        @(negedge clk_core);
      end while (cfg_phase !== 1'b1);
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      data_taken = address_taken && s_axi_rvalid === 1'b1;
      if (data_taken) begin
        data = s_axi_rdata;
        check(s_axi_rresp === 2'b00, $sformatf("read of 0x%03x answered %b", address, s_axi_rresp));
      end
      @(posedge clk_core);
      #(drive_delay);
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (cycle - start > axi_limit) begin
        fail($sformatf("AXI4-Lite read of 0x%03x not completed in %0d cycles", address, axi_limit));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask);
    logic [31:0] value;
    axi_read(address, value);
    check((value & mask) === (wanted & mask),
          $sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, value, wanted, mask));
  endtask

  // request and response ports; rsp_ready stays high
  typedef struct {
    logic [7:0]   tag;
    logic         write;
    logic [511:0] rdata;
    logic [2:0]   flags;
  } response_t;

  response_t responses [$];
  bit        outstanding [256];

  // in test mode the port carries whatever was shifted in
  always @(negedge clk_core) begin
    response_t response;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && !in_test_mode) begin
      if ($isunknown(rsp_tag) || !outstanding[rsp_tag]) begin
        fail($sformatf("response with tag %0d answers no request", rsp_tag));
      end else begin
        outstanding[rsp_tag] = 1'b0;
      end
      response.tag = rsp_tag;
      response.write = rsp_write;
      response.rdata = rsp_rdata;
      response.flags = {rsp_corrected, rsp_uncorrectable, rsp_addr_err};
      responses.push_back(response);
    end
  end

  // presented just after a rising edge, so that no edge takes it before req_ready is seen
  task automatic request(input bit write, input logic [9:0] address, input logic [511:0] data, input logic [7:0] tag);
    longint start;
    step();
    start = cycle;
    req_valid = 1'b1;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    req_tag = tag;
    do begin
      @(negedge clk_core);
      if (cycle - start > 2000) begin
        fail($sformatf("request to line address %0d not taken in 2000 cycles", address));
        break;
      end
    end while (req_ready !== 1'b1);
    @(posedge clk_core);
    outstanding[tag] = 1'b1;
    #(drive_delay);
    req_valid = 1'b0;
  endtask

  task automatic response(input logic [7:0] tag, output response_t taken);
    longint start;
    start = cycle;
    while (responses.size() == 0) begin
      step();
      if (cycle - start > 200) begin
        fail($sformatf("no response to tag %0d in 200 cycles", tag));
        taken.tag = 'x;
        return;
      end
    end
    taken = responses.pop_front();
    check(taken.tag === tag, $sformatf("response carries tag %0d, expected %0d", taken.tag, tag));
  endtask

  task automatic read_line(input logic [9:0] address, input logic [511:0] wanted, input string what);
    response_t taken;
    request(1'b0, address, '0, 8'(address));
    response(8'(address), taken);
    check(taken.write === 1'b0 && taken.flags === 3'b000 && taken.rdata === wanted,
          $sformatf("%s: read of address %0d answered with write %b, flags %b and %s data", what, address, taken.write,
                    taken.flags, taken.rdata === wanted ? "the expected" : "other"));
  endtask

  task automatic write_line(input logic [9:0] address, input logic [511:0] data);
    response_t taken;
    request(1'b1, address, data, 8'(address));
    response(8'(address), taken);
    check(taken.write === 1'b1 && taken.flags === 3'b000 && taken.rdata === '0,
          $sformatf("write of address %0d answered with write %b, flags %b", address, taken.write, taken.flags));
  endtask

  // test access port, with a model of its controller
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  realtime    tck_fall = 0;
  longint     tap_update_cycle = 0;

  always @(posedge tck or negedge trst_n or negedge por_n) begin
    if (trst_n !== 1'b1 || por_n !== 1'b1) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    tck_fall = $realtime;
  end

  // moves on falling edges are counted, so that the tap test sees both outputs move
  int tdo_moves = 0;
  int tdo_en_moves = 0;

  function automatic bit moved_on_falling_edge(input string name);
    if (trst_n !== 1'b1 || por_n !== 1'b1) begin
      return 1'b0;
    end
    if (tck === 1'b0 && $realtime == tck_fall) begin
      return 1'b1;
    end
    fail($sformatf("%s changed at %0t ps, away from a falling edge of tck", name, $realtime));
    return 1'b0;
  endfunction

  always @(tdo) begin
    tdo_moves += moved_on_falling_edge("tdo");
  end

  always @(tdo_en) begin
    tdo_en_moves += moved_on_falling_edge("tdo_en");
  end

  always @(negedge tck) begin
    #1;
    if (trst_n === 1'b1 && por_n === 1'b1 && tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
      fail($sformatf("tdo_en is %b in %s; it must be high in Shift-IR and Shift-DR alone", tdo_en, tap_state.name()));
    end
  end

  task automatic tap_clock(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_state == UPDATE_DR || tap_state == UPDATE_IR) begin
      tap_update_cycle = cycle;
    end
  endtask

  task automatic tap_move(input bit mode);
    logic unused;
    tap_clock(mode, 1'b0, unused);
  endtask

  // from and back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    check(captured === 4'b0101, $sformatf("instruction register captured %b, expected 0101", captured));
  endtask

  task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // the scan stops in Pause-DR after the first bits and goes on from Exit2-DR
  task automatic tap_dr_paused(input int length, input int first, input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < first; i++) begin
      tap_clock(i == first - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    for (int i = first; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic expect_idcode(input string what);
    logic [255:0] out;
    tap_dr(32, '0, out);
    check(out[31:0] === IDCODE_VALUE, $sformatf("%s: IDCODE reads 0x%08x, expected 0x%08x", what, out[31:0], IDCODE_VALUE));
  endtask

  // x: every control output known from reset on
  task automatic run_x();
    logic [31:0] value;
    logic [511:0] line;
    startup();
    axi_read(REG_ID, value);
    check(value === ID_VALUE, $sformatf("ID reads 0x%08x, expected 0x%08x", value, ID_VALUE));
    expect_register(REG_STATUS, 32'h1, 32'h1F);
    line = {16{32'hA5C3_0F96}};
    write_line(10'd42, line);
    read_line(10'd42, line, "line written after reset");
    read_line(10'd43, '0, "line not written since reset");
    expect_idcode("after reset");
    note("ID, STATUS, a line written and read, IDCODE");
    step(300);
    note("end of run");
  endtask

  // bist: one run from AXI4-Lite and one from the TAP
  localparam int DATA_MACROS = 18;
  localparam int MARCH_WRITES = 5;
  localparam int MARCH_READS = 5;

  int          stuck_index = -1;
  int          stuck_address = 0;
  int          log_stuck_index = -1;
  int          log_stuck_address = 0;
  logic [21:0] fail_map_wanted;
  logic [8:0]  fail_address_wanted [MACROS];
  int          bist_runs = 0;

  function automatic logic [255:0] status_wanted();
    logic [255:0] wanted;
    wanted = '0;
    wanted[0] = 1'b1;
    wanted[1] = fail_map_wanted != '0;
    wanted[23:2] = fail_map_wanted;
    for (int m = 0; m < MACROS; m++) begin
      wanted[24 + 9 * m +: 9] = fail_address_wanted[m];
    end
    return wanted;
  endfunction

  function automatic string failing_addresses(input logic [255:0] status);
    string text;
    text = "";
    for (int m = 0; m < MACROS; m++) begin
      if (status[2 + m] !== 1'b0) begin
        text = {text, $sformatf(", first failing address of macro %0d %0d", m, status[24 + 9 * m +: 9])};
      end
    end
    return text;
  endfunction

  longint done_cycle = 0;
  int     ready_rises = 0;
  int     port_rises = 0;

  always @(posedge sts_bist_done) begin
    done_cycle = cycle;
  end

  always @(posedge sts_ready) begin
    ready_rises++;
  end

  always @(posedge req_ready) begin
    port_rises++;
  end

  // the port stays closed from the start until the initialization after the run has ended
  task automatic check_closed(input int ready_before, input int port_before, input string origin);
    check(ready_rises - ready_before == 1 && port_rises - port_before == 1,
          $sformatf("BIST from %s: sts_ready rose %0d times and req_ready %0d times from the start to the end of the initialization, once expected",
                    origin, ready_rises - ready_before, port_rises - port_before));
  endtask

  // done stays high from the run before until the start is taken
  task automatic wait_bist_done(input longint start, output int cycles);
    while (done_cycle <= start && cycle - start <= 6000) begin
      step();
    end
    while (sts_bist_done !== 1'b1) begin
      step();
      if (cycle - start > 6000) begin
        fail("sts_bist_done not high 6,000 cycles after the start");
        break;
      end
    end
    cycles = int'(done_cycle - start);
  endtask

  task automatic check_bist_result(input string origin);
    logic [255:0] out;
    logic [255:0] wanted;
    logic [31:0]  value;
    logic [31:0]  status;
    logic [31:0]  map;
    string        addresses;
    wanted = status_wanted();
    check_bist_operations(origin);
    check(sts_bist_fail === wanted[1], $sformatf("BIST from %s: sts_bist_fail is %b", origin, sts_bist_fail));

    // axi4-lite: status, map and the first failing address of every macro
    axi_read(REG_BIST_STATUS, status);
    check((status & 32'h7) === {29'd0, 1'b0, wanted[1:0]},
          $sformatf("BIST from %s: BIST_STATUS reads 0x%08x through AXI4-Lite, wanted done 1, fail %b, running 0", origin, status, wanted[1]));
    axi_read(REG_BIST_FAIL_MAP, map);
    check(map === {10'd0, fail_map_wanted},
          $sformatf("BIST from %s: BIST_FAIL_MAP reads 0x%08x through AXI4-Lite, wanted 0x%08x", origin, map, {10'd0, fail_map_wanted}));
    addresses = "";
    for (int m = 0; m < MACROS; m++) begin
      axi_write(REG_BIST_FAIL_SELECT, 32'(m));
      axi_read(REG_BIST_FAIL_ADDR, value);
      check(value[8:0] === fail_address_wanted[m],
            $sformatf("BIST from %s: first failing address of macro %0d reads %0d through AXI4-Lite, wanted %0d",
                      origin, m, value[8:0], fail_address_wanted[m]));
      if (map[m] !== 1'b0) begin
        addresses = {addresses, $sformatf(", first failing address of macro %0d %0d", m, value[8:0])};
      end
    end
    note($sformatf("BIST from %s: AXI4-Lite reads BIST_STATUS 0x%01x, BIST_FAIL_MAP 0x%06x%s", origin, status[2:0], map[21:0], addresses));

    // tap: the whole BIST_STATUS register
    tap_instruction(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, out);
    check(out[1:0] === wanted[1:0],
          $sformatf("BIST from %s: BIST_STATUS through the TAP reads done %b, fail %b, wanted done 1, fail %b",
                    origin, out[0], out[1], wanted[1]));
    for (int m = 0; m < MACROS; m++) begin
      check(out[2 + m] === wanted[2 + m],
            $sformatf("BIST from %s: fail bit of macro %0d reads %b through the TAP, wanted %b", origin, m, out[2 + m], wanted[2 + m]));
      check(out[24 + 9 * m +: 9] === wanted[24 + 9 * m +: 9],
            $sformatf("BIST from %s: first failing address of macro %0d reads %0d through the TAP, wanted %0d",
                      origin, m, out[24 + 9 * m +: 9], wanted[24 + 9 * m +: 9]));
    end
    note($sformatf("BIST from %s: the TAP reads done %b, fail %b, map %06x%s", origin, out[0], out[1], out[23:2],
                   failing_addresses(out)));
  endtask

  // every macro took the whole march at its BIST port, 5 writes and 5 reads at each address
  task automatic check_bist_operations(input string origin);
    int data_models;
    int entry_models;
    int errors_before;
    data_models = 0;
    entry_models = 0;
    errors_before = error_count;
    bist_runs++;
    foreach (netlist_bist_pkg::operations[name]) begin
      netlist_bist_pkg::operations_t seen;
      seen = netlist_bist_pkg::operations[name];
      data_models += seen.words == 512;
      entry_models += seen.words == 256;
      check(seen.unknown == 0 && seen.fewest_writes == MARCH_WRITES && seen.most_writes == MARCH_WRITES
            && seen.fewest_reads == MARCH_READS && seen.most_reads == MARCH_READS,
            $sformatf("BIST from %s: %s saw %0d writes and %0d reads (%0d to %0d writes and %0d to %0d reads an address, %0d with unknown controls), wanted %0d and %0d at each of %0d addresses",
                      origin, name, seen.writes, seen.reads, seen.fewest_writes, seen.most_writes, seen.fewest_reads,
                      seen.most_reads, seen.unknown, MARCH_WRITES, MARCH_READS, seen.words));
      check(seen.enable_changes == 2 * bist_runs,
            $sformatf("BIST from %s: %s saw A_BIST_EN change %0d times in %0d BIST runs", origin, name, seen.enable_changes, bist_runs));
      check(seen.loud_changes == 0,
            $sformatf("BIST from %s: %s saw A_BIST_EN change %0d times with A_MEN or A_BIST_MEN high in the cycle before, of or after the change",
                      origin, name, seen.loud_changes));
    end
    check(data_models == DATA_MACROS && entry_models == MACROS - DATA_MACROS,
          $sformatf("BIST from %s: %0d data and %0d table and log macro models counted, wanted %0d and %0d",
                    origin, data_models, entry_models, DATA_MACROS, MACROS - DATA_MACROS));
    if (error_count == errors_before) begin
      note($sformatf("BIST from %s: %0d data and %0d table and log macros, each address written %0d and read %0d times at the BIST port, every memory enable low around each change of A_BIST_EN",
                     origin, data_models, entry_models, MARCH_WRITES, MARCH_READS));
    end
  endtask

  // each capture reads nothing before done, and the whole result with it
  task automatic watch_bist_by_tap(input longint start);
    logic [255:0] out;
    logic [255:0] wanted;
    int captures;
    wanted = status_wanted();
    tap_instruction(IR_BIST_STATUS);
    captures = 0;
    out = '0;
    while (out[0] !== 1'b1 && cycle - start < 6000) begin
      tap_dr(24, '0, out);
      captures++;
      check(out[23:0] === 24'd0 || out[23:0] === wanted[23:0],
            $sformatf("BIST_STATUS capture %0d through the TAP reads done %b, fail %b, map %06x", captures, out[0], out[1], out[23:2]));
    end
    check(out[0] === 1'b1, "BIST_STATUS through the TAP shows no done 6,000 cycles after the start");
    check(sts_bist_done === 1'b1, "BIST_STATUS through the TAP shows done before sts_bist_done");
    note($sformatf("%0d captures of BIST_STATUS before done", captures));
  endtask

  task automatic run_bist();
    logic [255:0] out;
    longint start;
    int cycles;
    int ready_before;
    int port_before;
    void'($value$plusargs("stuck_index=%d", stuck_index));
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("log_stuck_index=%d", log_stuck_index));
    void'($value$plusargs("log_stuck_address=%d", log_stuck_address));
    fail_map_wanted = '0;
    foreach (fail_address_wanted[m]) begin
      fail_address_wanted[m] = '0;
    end
    if (stuck_index >= DATA_MACROS || log_stuck_index >= MACROS || (log_stuck_index >= 0 && log_stuck_index < DATA_MACROS)) begin
      fail($sformatf("stuck data macro %0d or table or log macro %0d out of range", stuck_index, log_stuck_index));
      return;
    end
    if (stuck_index >= 0) begin
      fail_map_wanted[stuck_index] = 1'b1;
      fail_address_wanted[stuck_index] = 9'(stuck_address);
      note($sformatf("data macro %0d reads one stuck bit at address %0d", stuck_index, stuck_address));
    end
    if (log_stuck_index >= 0) begin
      fail_map_wanted[log_stuck_index] = 1'b1;
      fail_address_wanted[log_stuck_index] = 9'(log_stuck_address);
      note($sformatf("table or log macro %0d reads one stuck bit at address %0d", log_stuck_index, log_stuck_address));
    end
    if (fail_map_wanted == '0) begin
      note("every macro model is sound");
    end
    startup();

    ready_before = ready_rises;
    port_before = port_rises;
    axi_write(REG_BIST_CTRL, 32'h1);
    start = axi_write_cycle;
    step(20);
    check(sts_ready === 1'b0 && req_ready === 1'b0, "port still in service 20 cycles after a BIST start from AXI4-Lite");
    expect_register(REG_BIST_STATUS, 32'h4, 32'h7);
    watch_bist_by_tap(start);
    wait_bist_done(start, cycles);
    note($sformatf("BIST from AXI4-Lite: done after %0d cycles", cycles));
    check(cycles < 6000, $sformatf("BIST from AXI4-Lite took %0d cycles", cycles));
    wait_ready(1000, "initialization after BIST from AXI4-Lite");
    check_bist_result("AXI4-Lite");
    check_closed(ready_before, port_before, "AXI4-Lite");
    read_line(10'd7, '0, "after BIST from AXI4-Lite");

    tap_instruction(IR_BIST_CTRL);
    ready_before = ready_rises;
    port_before = port_rises;
    tap_dr(1, 256'h1, out);
    start = tap_update_cycle;
    step(20);
    check(sts_ready === 1'b0 && req_ready === 1'b0, "port still in service 20 cycles after a BIST start from the TAP");
    wait_bist_done(start, cycles);
    note($sformatf("BIST from the TAP: done after %0d cycles", cycles));
    check(cycles < 6000, $sformatf("BIST from the TAP took %0d cycles", cycles));
    wait_ready(1000, "initialization after BIST from the TAP");
    check_bist_result("the TAP");
    check_closed(ready_before, port_before, "the TAP");
    read_line(10'd8, '0, "after BIST from the TAP");
  endtask

  // the register that a code selects, told by its length between tdi and tdo and by its capture
  task automatic check_code(input logic [3:0] code, input string name, input int length, input logic [255:0] captured);
    logic [255:0] pattern;
    logic [255:0] out;
    logic [255:0] mask;
    int shifted;
    int found;
    shifted = length + 32;
    foreach (pattern[i]) begin
      pattern[i] = chain_bit(CHAINS + code, i);
    end
    // BIST_CTRL and SCAN_SETUP update with the last bit shifted in, so it is 0
    pattern[shifted - 1] = 1'b0;
    tap_instruction(code);
    tap_dr(shifted, pattern, out);
    found = -1;
    for (int k = 0; k + 24 <= shifted && found < 0; k++) begin
      if (out[k +: 24] === pattern[23:0]) begin
        found = k;
      end
    end
    mask = (256'd1 << length) - 1;
    if (found < 0) begin
      fail($sformatf("code %b selects no register of %0d bits or fewer, expected %s of %0d bits", code, shifted - 24, name, length));
    end else begin
      check(found == length && (out & mask) === (captured & mask),
            $sformatf("code %b selects a register of %0d bits capturing 0x%0h, expected %s of %0d bits capturing 0x%0h",
                      code, found, out & mask, name, length, captured & mask));
    end
  endtask

  // tap: instructions, registers and tdo timing
  task automatic run_tap();
    logic [255:0] out;
    longint start;
    int cycles;
    int ready_before;
    bit done_before;
    startup();

    expect_idcode("after trst_n, without an instruction scan");
    tap_instruction(IR_IDCODE);
    expect_idcode("IDCODE instruction");

    // all 16 codes; every code without an instruction of its own selects BYPASS
    for (int code = 0; code < 16; code++) begin
      case (4'(code))
        IR_IDCODE:      check_code(4'(code), "IDCODE", 32, 256'(IDCODE_VALUE));
        IR_BIST_CTRL:   check_code(4'(code), "BIST_CTRL", 1, '0);
        IR_BIST_STATUS: check_code(4'(code), "BIST_STATUS before any run", STATUS_BITS, '0);
        IR_SCAN_SETUP:  check_code(4'(code), "SCAN_SETUP", 1, '0);
        default:        check_code(4'(code), "BYPASS", 1, '0);
      endcase
    end
    check(sts_ready === 1'b1, "the instruction scans took the port out of service");
    note("16 codes: IDCODE 32 bits, BIST_STATUS 222, BIST_CTRL, SCAN_SETUP and BYPASS by the other 12 codes 1 bit, each with its capture");

    // bist_ctrl with 0 starts nothing, with 1 starts a run
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 256'h0, out);
    step(40);
    check(sts_ready === 1'b1, "an Update-DR of BIST_CTRL with 0 took the port out of service");
    tap_instruction(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, out);
    check(out[STATUS_BITS-1:0] === '0, "BIST_STATUS is not all zero before any run");
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 256'h1, out);
    start = tap_update_cycle;
    step(20);
    check(sts_ready === 1'b0, "an Update-DR of BIST_CTRL with 1 started no BIST run");
    tap_instruction(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, out);
    check(out[STATUS_BITS-1:0] === '0, "BIST_STATUS is not all zero while the run goes on");
    wait_bist_done(start, cycles);
    wait_ready(1000, "initialization after BIST");
    tap_dr(STATUS_BITS, '0, out);
    check(out[1:0] === 2'b01 && out[STATUS_BITS-1:2] === '0,
          $sformatf("BIST_STATUS after a passing run reads done %b, fail %b, map %06x", out[0], out[1], out[23:2]));
    note("BIST_CTRL and BIST_STATUS");

    // scan_setup holds test_mode, and Test-Logic-Reset clears it
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h0, out);
    check(out[0] === 1'b0, "SCAN_SETUP captures test_mode 1 after reset");
    in_test_mode = 1'b1;
    tap_dr(1, 256'h1, out);
    tap_dr(1, 256'h1, out);
    check(out[0] === 1'b1, "SCAN_SETUP captures test_mode 0 after an update with 1");
    tap_reset_by_tms();
    step(4);
    in_test_mode = 1'b0;
    expect_idcode("five tck with tms high from Run-Test/Idle");
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h0, out);
    check(out[0] === 1'b0, "test_mode still set after Test-Logic-Reset");
    wait_ready(1000, "initialization after test mode");
    note("SCAN_SETUP");

    // five tck with tms high reach Test-Logic-Reset from any state
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_reset_by_tms();
    expect_idcode("five tck with tms high from Shift-DR");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_reset_by_tms();
    expect_idcode("five tck with tms high from Pause-IR");

    // trst_n alone resets the TAP and nothing else; a reset of the start toggle would start a BIST run
    tap_instruction(IR_BYPASS);
    ready_before = ready_rises;
    done_before = sts_bist_done;
    @(negedge tck);
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    tap_move(1'b0);
    expect_idcode("after trst_n");
    step(40);
    check(sts_ready === 1'b1 && ready_rises == ready_before && sts_bist_done === done_before,
          $sformatf("trst_n alone reached the block: sts_ready %b, %0d rises, sts_bist_done %b",
                    sts_ready, ready_rises - ready_before, sts_bist_done));
    tap_instruction(IR_IDCODE);
    note("Test-Logic-Reset by tms and by trst_n");

    // trst_n clears test_mode, and the block then resets and initializes
    tap_instruction(IR_SCAN_SETUP);
    in_test_mode = 1'b1;
    tap_dr(1, 256'h1, out);
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    tap_move(1'b0);
    step(4);
    in_test_mode = 1'b0;
    expect_idcode("after trst_n in test mode");
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h0, out);
    check(out[0] === 1'b0, "test_mode still set after trst_n");
    wait_ready(1000, "initialization after trst_n ended test mode");
    tap_instruction(IR_IDCODE);
    note("test_mode cleared by trst_n");

    // a scan paused in Pause-DR keeps its bits, with tdo_en low in the pause
    tap_dr_paused(32, 13, '0, out);
    check(out[31:0] === IDCODE_VALUE, $sformatf("IDCODE through Pause-DR reads 0x%08x, expected 0x%08x", out[31:0], IDCODE_VALUE));
    note("IDCODE through Pause-DR and Exit2-DR");

    // por_n alone resets the TAP and clears test_mode
    tap_instruction(IR_SCAN_SETUP);
    in_test_mode = 1'b1;
    tap_dr(1, 256'h1, out);
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    por_n = 1'b0;
    step(6);
    por_n = 1'b1;
    step(2);
    in_test_mode = 1'b0;
    expect_idcode("after por_n, without an instruction scan");
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h0, out);
    check(out[0] === 1'b0, "test_mode still set after por_n");
    wait_ready(1000, "initialization after por_n");
    note("Test-Logic-Reset and test_mode cleared by por_n");

    check(tdo_moves > 0 && tdo_en_moves > 0, $sformatf("tdo moved %0d times and tdo_en %0d times", tdo_moves, tdo_en_moves));
    note($sformatf("tdo moved %0d times and tdo_en %0d times, each on a falling edge of tck", tdo_moves, tdo_en_moves));
  endtask

  // scan: shift through every chain in test mode, then back to work
  int chain_length [CHAINS];
  int longest;

  function automatic bit chain_bit(input int chain, input int index);
    logic [31:0] state;
    state = 32'h1234_5679 * (chain + 1) + 32'h9E37_79B9 * index;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    return state[17] ^ state[3];
  endfunction

  // one shift cycle: scan_out is sampled after the previous edge, scan_in set for the next
  task automatic shift(input logic [CHAINS-1:0] data_in, output logic [CHAINS-1:0] data_out);
    @(negedge clk_core);
    data_out = scan_out;
    scan_in = data_in;
    @(posedge clk_core);
  endtask

  // chain lengths from the chain tracer
  task automatic read_chain_lengths(output bit given);
    given = 1'b1;
    longest = 0;
    foreach (chain_length[i]) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), chain_length[i]) || chain_length[i] < 1) begin
        fail($sformatf("no length given for chain %0d; the chain tracer writes them", i));
        given = 1'b0;
        return;
      end
      longest = chain_length[i] > longest ? chain_length[i] : longest;
    end
  endtask

  task automatic run_scan();
    bit given;
    logic [255:0] out;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] wanted;
    int found [CHAINS];
    int mismatches [CHAINS];
    string lengths;
    longint exit_cycle;
    bit ready_fell;

    read_chain_lengths(given);
    if (!given) begin
      return;
    end
    startup();
    write_line(10'd10, {16{32'h0F1E_2D3C}});

    // configuration away from its reset values, so that the reset after test mode shows
    axi_write(REG_REMAP_THRESHOLD, 32'd20);
    axi_write(REG_IRQ_ENABLE, 32'hFF);
    axi_write(REG_INJ_WRITE_VALUE, 32'h5A);
    axi_write(REG_MEM_SELECT, 32'h105);

    // scan_en alone changes nothing outside test mode
    @(negedge clk_core);
    scan_en = 1'b1;
    scan_in = '1;
    read_line(10'd10, {16{32'h0F1E_2D3C}}, "line read with scan_en high outside test mode");
    write_line(10'd11, {16{32'h1234_5678}});
    read_line(10'd11, {16{32'h1234_5678}}, "line written with scan_en high outside test mode");
    step(100);
    check(sts_ready === 1'b1, "sts_ready fell while scan_en was high outside test mode");
    expect_register(REG_REMAP_THRESHOLD, 32'd20, 32'h3F);
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = '0;
    note("scan_en high outside test mode: lines, registers and scan_out unchanged");

    // enter test mode through the TAP, with the block idle and scan_en low
    in_test_mode = 1'b1;
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h1, out);
    tap_dr(1, 256'h1, out);
    check(out[0] === 1'b1, "SCAN_SETUP did not set test_mode");
    tap_instruction(IR_BYPASS);
    @(negedge clk_core);
    core_half_period = 25.0;
    step(4);
    scan_en = 1'b1;
    note("test mode, shifting at 50 ns");

    // flush with zeros, then a single one measures each chain
    for (int t = 0; t < longest + 16; t++) begin
      shift('0, seen);
    end
    check(scan_out === '0, $sformatf("scan_out is %b after %0d zeros", scan_out, longest + 16));
    foreach (found[i]) begin
      found[i] = -1;
    end
    for (int t = 0; t <= longest + 16; t++) begin
      shift(t == 0 ? '1 : '0, seen);
      foreach (found[i]) begin
        if (seen[i] === 1'b1 && found[i] < 0) begin
          found[i] = t;
        end
      end
    end
    lengths = "";
    foreach (found[i]) begin
      lengths = {lengths, $sformatf(" %0d", found[i])};
      check(found[i] == chain_length[i], $sformatf("chain %0d is %0d flops long in simulation, %0d in the netlist", i, found[i], chain_length[i]));
    end
    note($sformatf("chain lengths by simulation:%s", lengths));

    // a pattern in, shifted out behind it
    foreach (mismatches[i]) begin
      mismatches[i] = 0;
    end
    for (int t = 0; t < 2 * longest; t++) begin
      logic [CHAINS-1:0] data_in;
      foreach (data_in[i]) begin
        data_in[i] = t < longest ? chain_bit(i, t) : 1'b0;
      end
      shift(data_in, seen);
      foreach (seen[i]) begin
        if (t >= chain_length[i]) begin
          wanted[i] = t - chain_length[i] < longest ? chain_bit(i, t - chain_length[i]) : 1'b0;
          if (seen[i] !== wanted[i]) begin
            mismatches[i]++;
          end
        end
      end
    end
    foreach (mismatches[i]) begin
      check(mismatches[i] == 0, $sformatf("chain %0d: %0d bits at scan_out differ from the pattern shifted in", i, mismatches[i]));
    end
    note("pattern shifted through every chain");

    // the chains end full of a second pattern, so that only the reset can bring the block back
    for (int t = 0; t < longest; t++) begin
      logic [CHAINS-1:0] data_in;
      foreach (data_in[i]) begin
        data_in[i] = chain_bit(i + CHAINS, t);
      end
      shift(data_in, seen);
    end

    // test_mode must hold through the shift; a scanned copy of it would take a neighbour's bit
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h1, out);
    check(out[0] === 1'b1, $sformatf("SCAN_SETUP reads test_mode %b after %0d shift cycles", out[0], 5 * longest + 33));

    // leave test mode; the block must reset and initialize
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = '0;
    step(2);
    core_half_period = 4.0;
    step(4);
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h0, out);
    exit_cycle = tap_update_cycle;
    step(4);
    in_test_mode = 1'b0;
    ready_fell = 1'b0;
    while (sts_ready !== 1'b1 || !ready_fell) begin
      step();
      ready_fell = ready_fell || sts_ready === 1'b0;
      if (cycle - exit_cycle > 1000) begin
        fail("sts_ready did not fall and rise again within 1,000 cycles of leaving test mode");
        break;
      end
    end
    note($sformatf("sts_ready high %0d cycles after test mode ended", cycle - exit_cycle));
    check(cycle - exit_cycle >= 512, "the port reopened before a whole initialization could have run after test mode");
    tap_instruction(IR_IDCODE);
    read_line(10'd10, '0, "line written before test mode");
    read_line(10'd991, '0, "last line after test mode");
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    // registers and counters back at their reset values, whatever the chains held
    expect_register(REG_CTRL, 32'h1, 32'h1);
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'hFFFF);
    expect_register(REG_REMAP_THRESHOLD, 32'd8, 32'h3F);
    expect_register(REG_COLUMN_THRESHOLD, 32'd64, 32'h3FF);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF);
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFF);
    expect_register(REG_BIST_STATUS, 32'h0, 32'h7);
    expect_register(REG_BIST_FAIL_MAP, 32'h0, 32'h3F_FFFF);
    expect_register(REG_BIST_FAIL_SELECT, 32'h0, 32'h1F);
    expect_register(REG_SPARES, 32'h0, 32'h1F_001F);
    expect_register(REG_INJ_CTRL, 32'h0, 32'h1F_F00F);
    expect_register(REG_INJ_WRITE_VALUE, 32'h0, 32'hFF);
    expect_register(REG_INJ_READ_VALUE, 32'h0, 32'hFF);
    expect_register(REG_MEM_SELECT, 32'h0, 32'h3FF);
    for (logic [11:0] address = 12'h084; address <= 12'h0BC; address += 12'h004) begin
      expect_register(address, 32'h0, 32'hFFFF_FFFF);
    end
    check(irq === 1'b0 && sts_bist_done === 1'b0 && sts_bist_fail === 1'b0,
          $sformatf("after test mode irq is %b, sts_bist_done %b and sts_bist_fail %b", irq, sts_bist_done, sts_bist_fail));
    note("lines, registers, counters and status outputs at their reset values after test mode");
  endtask

  // scan_exit: a load with clk_core stopped after the last shift, then test mode left through the TAP
  localparam int EXIT_RESET_CYCLES = 8;
  localparam int INIT_ROWS = 512;

  // the state of a working block, with one bit of the test exit history set
  localparam int WORKING_FLOPS = 5;
  localparam string WORKING_ONES [WORKING_FLOPS] = '{
    "u_clocks.test_history[7]$", "u_clocks.u_core_reset.", "u_clocks.u_cfg_reset.", "u_clocks.u_core_sync.",
    "u_clocks.u_cfg_sync."
  };

  bit load_ones [CHAINS][int];

  task automatic read_working_ones();
    string file_name;
    string name;
    int handle;
    int chain;
    int place;
    int ones;
    if (!$value$plusargs("chain_order=%s", file_name)) begin
      fail("no chain order given; the chain tracer writes it");
      return;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the chain order %s", file_name));
      return;
    end
    ones = 0;
    while ($fscanf(handle, "%d %d %s", chain, place, name) == 3) begin
      foreach (WORKING_ONES[i]) begin
        if (name.len() >= WORKING_ONES[i].len() && name.substr(0, WORKING_ONES[i].len() - 1) == WORKING_ONES[i]) begin
          load_ones[chain][place] = 1'b1;
          ones++;
        end
      end
    end
    $fclose(handle);
    note($sformatf("%0d chained flops of the test exit history and the reset synchronizers load a 1", ones));
  endtask

  task automatic exit_with_stopped_clock(input bit by_reset, input string what);
    logic [255:0] out;
    longint restart;
    bit cfg_edge_next;
    bit address_now;
    bit data_now;
    int cfg_edges;
    int taken_edge;
    int ready_edge;
    int port_edge;
    logic [31:0] data;

    // enter test mode with the block idle and scan_en low
    in_test_mode = 1'b1;
    tap_instruction(IR_SCAN_SETUP);
    tap_dr(1, 256'h1, out);
    @(negedge clk_core);
    core_half_period = 25.0;
    step(4);
    scan_en = 1'b1;

    // the load, then clk_core stops low after the last shift
    for (int t = 0; t < longest; t++) begin
      logic [CHAINS-1:0] data_in;
      logic [CHAINS-1:0] seen;
      foreach (data_in[i]) begin
        data_in[i] = load_ones[i].exists(longest - 1 - t);
      end
      shift(data_in, seen);
    end
    core_stopped = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = '0;

    // leave test mode while clk_core is stopped
    if (by_reset) begin
      tap_reset_by_tms();
    end else begin
      tap_dr(1, 256'h0, out);
    end
    repeat (4) @(negedge tck);
    in_test_mode = 1'b0;

    // a register read waits from the restart on
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    data = 'x;
    restart = cycle;
    core_half_period = 4.0;
    core_stopped = 1'b0;
    cfg_edges = 0;
    taken_edge = -1;
    ready_edge = -1;
    port_edge = -1;
    while ((ready_edge < 0 || port_edge < 0 || s_axi_rready) && cycle - restart < 1000) begin
      cfg_edge_next = cfg_phase === 1'b1;
      address_now = cfg_edge_next && s_axi_arvalid && s_axi_arready === 1'b1;
      data_now = cfg_edge_next && !s_axi_arvalid && s_axi_rvalid === 1'b1;
      if (data_now) begin
        data = s_axi_rdata;
      end
      @(posedge clk_core);
      #(drive_delay);
      cfg_edges += cfg_edge_next;
      if (address_now) begin
        s_axi_arvalid = 1'b0;
        taken_edge = cfg_edges;
      end
      if (data_now) begin
        s_axi_rready = 1'b0;
      end
      if (ready_edge < 0 && sts_ready === 1'b1) begin
        ready_edge = int'(cycle - restart);
      end
      if (port_edge < 0 && req_ready === 1'b1) begin
        port_edge = int'(cycle - restart);
      end
      @(negedge clk_core);
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    note($sformatf("%s: sts_ready high after clk_core edge %0d of the restart, req_ready after %0d, a read waiting from the restart taken at clk_cfg edge %0d",
                   what, ready_edge, port_edge, taken_edge));

    // 8 reset cycles, then the initialization's rows, then the status register
    check(ready_edge == EXIT_RESET_CYCLES + INIT_ROWS + 1 && port_edge == ready_edge,
          $sformatf("%s: sts_ready high after clk_core edge %0d and req_ready after %0d of the restart, expected %0d (%0d reset cycles and %0d rows of initialization)",
                    what, ready_edge, port_edge, EXIT_RESET_CYCLES + INIT_ROWS + 1, EXIT_RESET_CYCLES, INIT_ROWS));
    // the exit reset reaches clk_cfg through a register, one clk_cfg edge late, and lasts 4 clk_cfg edges;
    // the waiting read raises its ready at the next edge and is taken at the one after
    check(taken_edge == 1 + EXIT_RESET_CYCLES / 2 + 2,
          $sformatf("%s: a read waiting from the restart taken at clk_cfg edge %0d, expected %0d after %0d clk_cfg edges of reset",
                    what, taken_edge, 1 + EXIT_RESET_CYCLES / 2 + 2, EXIT_RESET_CYCLES / 2));
    check(data === ID_VALUE, $sformatf("%s: the read waiting from the restart returned 0x%08x", what, data));

    // registers at their reset values and the block serving
    expect_register(REG_CTRL, 32'h1, 32'h1);
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'hFFFF);
    expect_register(REG_REMAP_THRESHOLD, 32'd8, 32'h3F);
    expect_register(REG_COLUMN_THRESHOLD, 32'd64, 32'h3FF);
    expect_register(REG_STATUS, 32'h1, 32'h1F);
    read_line(10'd12, '0, $sformatf("%s: line read after test mode", what));
    write_line(10'd12, {16{32'h3C5A_96E1}});
    read_line(10'd12, {16{32'h3C5A_96E1}}, $sformatf("%s: line written after test mode", what));
  endtask

  task automatic run_scan_exit();
    bit given;
    read_chain_lengths(given);
    if (!given) begin
      return;
    end
    startup();
    exit_with_stopped_clock(1'b0, "zeros in every chained flop, SCAN_SETUP loaded with 0");
    read_working_ones();
    exit_with_stopped_clock(1'b1, "a working block's reset synchronizers and test exit history 1000_0000, Test-Logic-Reset");
  endtask

  initial begin
    #1;
    case (test_name)
      "x": run_x();
      "bist": run_bist();
      "tap": run_tap();
      "scan": run_scan();
      "scan_exit": run_scan_exit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(10);
    if (error_count == 0) begin
      $display("NETLIST PASS %s", test_name);
    end else begin
      $display("NETLIST FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
