`timescale 1ns/1ps

module sru_tb;
  import sru_tb_pkg::*;

`ifdef SRU_TB_CORRECTORS
  localparam int EXPECTED_CORRECTORS = `SRU_TB_CORRECTORS;
`else
  localparam int EXPECTED_CORRECTORS = 0;
`endif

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
  logic         rsp_ready = 1'b0;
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

`ifdef SRU_TB_CORRECTORS
  sru #(.CORRECTORS(`SRU_TB_CORRECTORS)) dut (.*);
`else
  sru dut (.*);
`endif

  // run settings
  real    period_ns = 8.0;
  real    drive_delay = 1.0;
  string  test_name = "workload";
  longint cycle = 0;
  int     error_count = 0;
  bit     bench_live = 1'b0;
  int     correctors = 0;
  longint watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    drive_delay = period_ns / 8.0;
  end

  // clocks, tck started at an odd offset from clk_core
  bit clock_held = 1'b0;

  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      if (!clock_held) begin
        clk_core = ~clk_core;
      end
    end
  end

  // tck_held stops tck low, as IEEE 1149.1 allows
  bit tck_held = 1'b0;

  initial begin
    #17.3;
    forever begin
      #25.0;
      if (tck || !tck_held) begin
        tck = ~tck;
      end
    end
  end

  function automatic void fail(input string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
    if (error_count >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic note(input string message);
    $display("[%0d ns, cycle %0d] %s", longint'($realtime), cycle, message);
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk_core);
    #(drive_delay);
  endtask

  // watchdog
  initial begin
    // the column run sweeps a column's start over every clk_cfg edge of three remaps
    if ($test$plusargs("test=column")) begin
      watchdog_cycles = 400000;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // memory model
  logic [511:0] line_data [2][LINES];
  int           line_record [2][LINES];
  int           line_stored [2][LINES];
  int           line_row [2][LINES];
  bit           line_relaxed [2][LINES];
  bit           entry_bad [2][LINES];
  bit           wipe_seen = 1'b0;

  // injection model
  bit          read_inject_on = 1'b0;
  bit          read_inject_all = 1'b0;
  int          read_inject_bank = 0;
  int          read_inject_row = 0;
  logic [71:0] read_inject_mask = '0;
  logic [7:0]  read_inject_value = '0;
  int          read_inject_record = -1;
  bit          write_inject_armed = 1'b0;
  int          write_inject_record = -1;
  int          write_inject_symbols = 0;
  bit          scrub_active = 1'b1;
  logic [31:0] inject_control = '0;

  // vectors
  logic [1119:0] rs_case [0:511];
  int            rs_case_count = 0;
  logic [15:0]   secded_reference [0:2047];

  function automatic logic [511:0] case_data(input int index);
    return rs_case[index][1119:608];
  endfunction

  function automatic logic [71:0] case_mask(input int index);
    return rs_case[index][607:536];
  endfunction

  function automatic logic [7:0] case_value(input int index);
    return rs_case[index][535:528];
  endfunction

  function automatic int case_outcome(input int index);
    return int'(rs_case[index][527:520]);
  endfunction

  function automatic logic [511:0] case_rdata(input int index);
    return rs_case[index][519:8];
  endfunction

  function automatic void wipe_model();
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LINES; l++) begin
        line_data[b][l] = '0;
        line_record[b][l] = -1;
        line_stored[b][l] = 0;
        line_row[b][l] = l;
        line_relaxed[b][l] = 1'b0;
        entry_bad[b][l] = 1'b0;
      end
    end
    write_inject_armed = 1'b0;
  endfunction

  // scoreboard
  typedef struct {
    int           id;
    bit           write;
    logic [9:0]   addr;
    logic [511:0] wdata;
    int           gap;
  } request_t;

  typedef struct {
    int           id;
    bit           write;
    logic [9:0]   addr;
    logic [511:0] rdata;
    logic [7:0]   allowed;
    int           symbols;
    bit           in_order;
    bit           entry_error;
    bit           presented;
    longint       accept_cycle;
    longint       present_cycle;
  } expect_t;

  request_t request_queue [$];
  request_t presented_request;
  expect_t  expected [256];
  bit       tag_busy [256] = '{default: 1'b0};
  longint   tag_answered_cycle [256] = '{default: -1};
  int       outstanding = 0;
  int       in_order_tags [$];
  int       next_id = 0;
  int       next_tag = 0;
  bit       done_id [int];
  logic [2:0] flags_id [int];
  int       latency_id [int];
  longint   accept_cycle_id [int];
  longint   present_cycle_id [int];

  // statistics
  longint accepted_count = 0;
  longint response_count = 0;
  longint seen_corrected = 0;
  longint seen_uncorrectable = 0;
  longint seen_symbols = 0;
  int     max_places = 0;

  // port state
  bit           presenting = 1'b0;
  int           gap_left = 0;
  bit           sample_accept = 1'b0;
  bit           sample_take = 1'b0;
  int           sample_outstanding = 0;
  bit           held_valid = 1'b0;
  logic [525:0] held_fields = '0;
  logic [525:0] sample_fields = '0;
  bit           core_reset_pending = 1'b0;
  int           reset_drop_countdown = 0;
  bit           sts_ready_seen = 1'b0;
  longint       sts_ready_rise_cycle = 0;
  longint       first_accept_cycle = -1;
  longint       first_ready_cycle = -1;
  longint       first_high_cycle = -1;
  bit           watch_first_ready = 1'b0;
  int           closure_length = 0;
  int           closure_count = 0;
  int           long_closure_count = 0;
  bit           remap_closure_seen = 1'b0;
  longint       closure_begin = 0;
  longint       long_closure_begins [$];
  longint       short_closure_begins [$];
  longint       long_closure_ends [$];

  // reset release to sts_ready, in clk_core edges
  longint       core_edges = 0;
  longint       reset_release_cycle = -1;
  string        reset_label = "power-on";
  int           init_cycles_seen [$];
  string        init_labels [$];

  // traffic generator
  bit          generator_on = 1'b0;
  int          generator_valid_percent = 100;
  int          generator_write_percent = 50;
  int          generator_bank_mode = 0;
  int          generator_line_low = 0;
  int          generator_line_high = LINES - 1;
  int          generator_address_error_percent = 0;
  int          generator_hot_address = -1;
  int          generator_hot_percent = 0;
  int          generator_hot_write_percent = 80;
  int          generator_bank1_low = 0;
  int          generator_bank1_high = LINES - 1;
  bit          generator_last_bank = 1'b0;
  int          response_mode = 0;
  int          response_percent = 100;
  int          response_hold = 0;
  bit          response_level = 1'b1;
  longint      hot_write_cycles [$];

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic bit read_inject_hits(input int bank, input int line);
    if (!read_inject_on || read_inject_bank != bank || read_inject_value == 0 || read_inject_mask == 0) begin
      return 1'b0;
    end
    return read_inject_all || read_inject_row == line_row[bank][line];
  endfunction

  function automatic void set_outcome(ref expect_t e, input int outcome, input logic [511:0] rdata, input bit fixable);
    e.rdata = rdata;
    e.symbols = 0;
    if (outcome == 0) begin
      e.allowed = ALLOW_CLEAN;
      e.in_order = 1'b1;
    end else if (outcome == 255) begin
      e.allowed = ALLOW_UNCORRECTABLE;
      e.in_order = 1'b0;
    end else begin
      e.allowed = ALLOW_CORRECTED;
      e.symbols = outcome;
      e.in_order = 1'b0;
      if (fixable) begin
        e.allowed |= ALLOW_CLEAN;
      end
    end
  endfunction

  function automatic expect_t expect_for(input request_t request);
    expect_t e;
    int bank;
    int line;
    bit hit;
    bank = int'(request.addr[0]);
    line = int'(request.addr[9:1]);
    e.id = request.id;
    e.write = request.write;
    e.addr = request.addr;
    e.rdata = '0;
    e.symbols = 0;
    e.entry_error = 1'b0;
    e.presented = 1'b0;
    e.accept_cycle = cycle;
    e.present_cycle = 0;
    if (line >= LINES) begin
      e.allowed = ALLOW_ADDRESS_ERROR;
      e.in_order = 1'b1;
      return e;
    end
    if (entry_bad[bank][line]) begin
      e.allowed = ALLOW_UNCORRECTABLE;
      e.entry_error = 1'b1;
      e.in_order = request.write;
      return e;
    end
    if (request.write) begin
      e.allowed = ALLOW_CLEAN;
      e.in_order = 1'b1;
      line_data[bank][line] = request.wdata;
      line_record[bank][line] = -1;
      line_stored[bank][line] = 0;
      if (write_inject_armed) begin
        write_inject_armed = 1'b0;
        if (write_inject_record >= 0) begin
          line_record[bank][line] = write_inject_record;
          if (case_data(write_inject_record) !== request.wdata) begin
            $fatal(1, "bench: injected write does not carry the data of its vector");
          end
        end else begin
          line_stored[bank][line] = write_inject_symbols;
        end
      end
      return e;
    end
    hit = read_inject_hits(bank, line);
    if (line_record[bank][line] >= 0) begin
      if (hit) begin
        $fatal(1, "bench: read injection over a stored error pattern is not modeled (bank %0d line %0d)", bank, line);
      end
      set_outcome(e, case_outcome(line_record[bank][line]), case_rdata(line_record[bank][line]), scrub_active);
    end else if (line_stored[bank][line] > 0) begin
      if (hit) begin
        $fatal(1, "bench: read injection over stored errors is not modeled (bank %0d line %0d)", bank, line);
      end
      set_outcome(e, line_stored[bank][line], line_data[bank][line], scrub_active);
    end else if (hit && read_inject_record >= 0) begin
      if (case_data(read_inject_record) !== line_data[bank][line]) begin
        $fatal(1, "bench: read injection vector applied to a line without its data (bank %0d line %0d)", bank, line);
      end
      set_outcome(e, case_outcome(read_inject_record), case_rdata(read_inject_record), 1'b0);
    end else if (hit) begin
      set_outcome(e, count_ones72(read_inject_mask), line_data[bank][line], 1'b0);
    end else begin
      set_outcome(e, 0, line_data[bank][line], 1'b0);
    end
    if (line_relaxed[bank][line] && (e.allowed & (ALLOW_CLEAN | ALLOW_CORRECTED)) != 0) begin
      e.allowed |= ALLOW_CLEAN | ALLOW_CORRECTED;
      e.in_order = 1'b0;
      if (e.symbols == 0) begin
        e.symbols = count_ones72(read_inject_mask);
      end
    end
    return e;
  endfunction

  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int candidate;
      candidate = (next_tag + i) % 256;
      if (!tag_busy[candidate]) begin
        next_tag = (candidate + 1) % 256;
        return candidate;
      end
    end
    $fatal(1, "bench: no free tag");
    return 0;
  endfunction

  function automatic int issue(input bit write, input logic [9:0] addr, input logic [511:0] data = '0, input int gap = 0);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    request.gap = gap;
    next_id++;
    request_queue.push_back(request);
    return request.id;
  endfunction

  function automatic request_t generate_request();
    request_t request;
    int bank;
    int line;
    request.id = next_id;
    next_id++;
    request.gap = 0;
    request.write = ($urandom_range(99) < generator_write_percent);
    request.wdata = random_line();
    if (generator_hot_address >= 0 && $urandom_range(99) < generator_hot_percent) begin
      request.addr = 10'(generator_hot_address);
      request.write = ($urandom_range(99) < generator_hot_write_percent);
      return request;
    end
    case (generator_bank_mode)
      1: bank = 0;
      2: bank = 1;
      3: begin
        generator_last_bank = ~generator_last_bank;
        bank = int'(generator_last_bank);
      end
      default: bank = $urandom_range(1);
    endcase
    if (bank == 1) begin
      line = $urandom_range(generator_bank1_high, generator_bank1_low);
    end else begin
      line = $urandom_range(generator_line_high, generator_line_low);
    end
    if (generator_address_error_percent > 0 && $urandom_range(99) < generator_address_error_percent) begin
      line = $urandom_range(511, LINES);
    end
    if (generator_hot_address >= 0 && line * 2 + bank == generator_hot_address) begin
      line = (line + 1) % LINES;
    end
    request.addr = {9'(line), 1'(bank)};
    return request;
  endfunction

  function automatic void accept_request();
    expect_t e;
    int tag;
    tag = int'(req_tag);
    if (sample_outstanding >= PLACES) begin
      fail($sformatf("request accepted with %0d responses outstanding; the interface admits at most %0d (Requests and responses)", sample_outstanding, PLACES));
    end
    if (tag_busy[tag]) begin
      $fatal(1, "bench: tag %0d presented while outstanding", tag);
    end
    e = expect_for(presented_request);
    expected[tag] = e;
    tag_busy[tag] = 1'b1;
    outstanding++;
    accepted_count++;
    if (outstanding > max_places) begin
      max_places = outstanding;
    end
    accept_cycle_id[e.id] = cycle;
    if (e.in_order) begin
      in_order_tags.push_back(tag);
    end
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    if (generator_hot_address >= 0 && presented_request.write && presented_request.addr == 10'(generator_hot_address)) begin
      hot_write_cycles.push_back(cycle);
    end
  endfunction

  function automatic string symbol_difference(input logic [511:0] seen, input logic [511:0] wanted);
    for (int s = 0; s < 64; s++) begin
      if (seen[8*s +: 8] !== wanted[8*s +: 8]) begin
        return $sformatf("first differing symbol %0d: %02x, expected %02x", s, seen[8*s +: 8], wanted[8*s +: 8]);
      end
    end
    return "";
  endfunction

  function automatic string request_kind(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string memory_kind(input bit log_side);
    if (log_side) begin
      return "log";
    end
    return "table";
  endfunction

  function automatic string flag_name(input logic [2:0] flags);
    return $sformatf("addr_err %0b uncorrectable %0b corrected %0b", flags[2], flags[1], flags[0]);
  endfunction

  function automatic void take_response();
    expect_t e;
    int tag;
    logic [2:0] flags;
    logic [511:0] rdata;
    bit write;
    tag = int'(sample_fields[522:515]);
    write = sample_fields[523];
    flags = sample_fields[514:512];
    rdata = sample_fields[511:0];
    response_count++;
    if (!tag_busy[tag]) begin
      fail($sformatf("response with tag %0d (write %0b, flags %s), which no outstanding accepted request carries; the tag was last answered at cycle %0d (Requests and responses)",
                     tag, write, flag_name(flags), tag_answered_cycle[tag]));
      return;
    end
    e = expected[tag];
    if (write !== e.write) begin
      fail($sformatf("tag %0d addr %0d: rsp_write %0b, expected %0b (Response fields)", tag, e.addr, write, e.write));
    end
    if (^flags === 1'bx || !e.allowed[flags]) begin
      fail($sformatf("tag %0d %s addr %0d (bank %0d line %0d): flags %s, allowed set %08b (Response fields)",
                     tag, request_kind(e.write), e.addr, e.addr[0], e.addr[9:1], flag_name(flags), e.allowed));
    end
    if (rdata !== e.rdata) begin
      fail($sformatf("tag %0d %s addr %0d (bank %0d line %0d): rsp_rdata differs, %s (Response fields)",
                     tag, request_kind(e.write), e.addr, e.addr[0], e.addr[9:1], symbol_difference(rdata, e.rdata)));
    end
    if (e.in_order) begin
      if (in_order_tags.size() == 0 || in_order_tags[0] != tag) begin
        fail($sformatf("tag %0d addr %0d completed ahead of an earlier write, address error or clean read (Requests and responses)", tag, e.addr));
      end
      foreach (in_order_tags[i]) begin
        if (in_order_tags[i] == tag) begin
          in_order_tags.delete(i);
          break;
        end
      end
    end
    if (flags[0]) begin
      seen_corrected++;
      seen_symbols += e.symbols;
    end
    if (flags[1] && !e.entry_error) begin
      seen_uncorrectable++;
    end
    done_id[e.id] = 1'b1;
    flags_id[e.id] = flags;
    latency_id[e.id] = int'(e.present_cycle - e.accept_cycle);
    present_cycle_id[e.id] = e.present_cycle;
    tag_busy[tag] = 1'b0;
    tag_answered_cycle[tag] = cycle;
    outstanding--;
  endfunction

  function automatic void drop_outstanding();
    for (int t = 0; t < 256; t++) begin
      if (tag_busy[t]) begin
        done_id[expected[t].id] = 1'b1;
        flags_id[expected[t].id] = 3'b000;
      end
      tag_busy[t] = 1'b0;
    end
    outstanding = 0;
    in_order_tags.delete();
    held_valid = 1'b0;
  endfunction

  function automatic void present_next();
    if (gap_left > 0) begin
      gap_left--;
      req_valid = 1'b0;
      presenting = 1'b0;
      return;
    end
    if (request_queue.size() > 0) begin
      presented_request = request_queue.pop_front();
      if (presented_request.gap > 0) begin
        gap_left = presented_request.gap - 1;
        presented_request.gap = 0;
        request_queue.push_front(presented_request);
        req_valid = 1'b0;
        presenting = 1'b0;
        return;
      end
    end else if (generator_on && $urandom_range(99) < generator_valid_percent) begin
      presented_request = generate_request();
    end else begin
      req_valid = 1'b0;
      presenting = 1'b0;
      return;
    end
    presenting = 1'b1;
    req_valid = 1'b1;
    req_write = presented_request.write;
    req_addr = presented_request.addr;
    req_wdata = presented_request.wdata;
    req_tag = 8'(allocate_tag());
  endfunction

  function automatic void drive_response_ready();
    case (response_mode)
      1: rsp_ready = ($urandom_range(99) < response_percent);
      2: begin
        if (response_hold == 0) begin
          response_level = ~response_level;
          response_hold = response_level ? $urandom_range(30, 1) : $urandom_range(300, 40);
        end
        response_hold--;
        rsp_ready = response_level;
      end
      3: rsp_ready = 1'b0;
      default: rsp_ready = 1'b1;
    endcase
  endfunction

  task automatic port_sample();
    logic [525:0] fields;
    fields = {2'b00, rsp_write, rsp_tag, rsp_addr_err, rsp_uncorrectable, rsp_corrected, rsp_rdata};
    sample_outstanding = outstanding;
    sample_accept = 1'b0;
    sample_take = 1'b0;
    if (!bench_live) begin
      return;
    end
    if (por_n !== 1'b1) begin
      held_valid = 1'b0;
      return;
    end
    if (req_ready === 1'bx || rsp_valid === 1'bx || sts_ready === 1'bx) begin
      fail("req_ready, rsp_valid or sts_ready is unknown after reset");
    end

    // service state
    if (sts_ready !== 1'b1) begin
      if (req_ready === 1'b1) begin
        fail("req_ready high while sts_ready is low (Requests and responses)");
      end
      if (!wipe_seen) begin
        wipe_model();
        wipe_seen = 1'b1;
      end
      if (core_reset_pending && reset_drop_countdown == 0) begin
        reset_drop_countdown = 3;
      end
      sts_ready_seen = 1'b0;
    end else begin
      wipe_seen = 1'b0;
      if (!sts_ready_seen) begin
        sts_ready_rise_cycle = cycle;
        if (reset_release_cycle >= 0) begin
          init_cycles_seen.push_back(int'(core_edges - reset_release_cycle));
          init_labels.push_back(reset_label);
          reset_release_cycle = -1;
        end
      end
      sts_ready_seen = 1'b1;
    end
    if (reset_drop_countdown > 0) begin
      if (rsp_valid === 1'b1) begin
        fail("rsp_valid high after a core reset acted; responses held and requests in flight are lost (Resets)");
      end
      reset_drop_countdown--;
      if (reset_drop_countdown == 0) begin
        drop_outstanding();
        core_reset_pending = 1'b0;
      end
    end
    if (watch_first_ready && req_ready === 1'b1 && first_ready_cycle < 0) begin
      first_ready_cycle = cycle + 1;
    end

    // port closures while in service
    if (sts_ready === 1'b1 && req_ready === 1'b0 && outstanding < PLACES) begin
      if (closure_length == 0) begin
        closure_begin = cycle + 1;
      end
      closure_length++;
      if (closure_length == 3) begin
        remap_closure_seen = 1'b1;
      end
    end else begin
      if (closure_length > 0) begin
        closure_count++;
        if (closure_length > 1) begin
          long_closure_count++;
        end else begin
          short_closure_begins.push_back(closure_begin);
        end
        if (closure_length >= 3) begin
          long_closure_begins.push_back(closure_begin);
          long_closure_ends.push_back(cycle + 1);
        end
      end
      closure_length = 0;
    end

    // response stability
    if (held_valid) begin
      if (rsp_valid !== 1'b1) begin
        if (!core_reset_pending) begin
          fail("rsp_valid fell before its response was taken (Requests and responses)");
        end
        held_valid = 1'b0;
      end else if (fields !== held_fields) begin
        fail("response fields changed while rsp_valid waited for rsp_ready (Requests and responses)");
      end
    end
    if (rsp_valid === 1'b1 && !held_valid) begin
      int tag;
      tag = int'(rsp_tag);
      if (tag_busy[tag]) begin
        expected[tag].presented = 1'b1;
        expected[tag].present_cycle = cycle;
      end
    end
    sample_fields = fields;
    sample_take = (rsp_valid === 1'b1) && rsp_ready;
    held_valid = (rsp_valid === 1'b1) && !rsp_ready;
    held_fields = fields;
    sample_accept = presenting && req_valid && (req_ready === 1'b1);
  endtask

  initial begin : port_process
    forever begin
      @(negedge clk_core);
      port_sample();
      @(posedge clk_core);
      cycle++;
      if (sample_take) begin
        take_response();
      end
      if (sample_accept) begin
        accept_request();
        presenting = 1'b0;
      end
      #(drive_delay);
      if (!presenting) begin
        present_next();
      end
      drive_response_ready();
    end
  end

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge por_n) begin
    if (rst_core_n === 1'b1) begin
      reset_release_cycle = core_edges;
      first_high_cycle = cycle + 1;
    end
  end

  always @(posedge rst_core_n) begin
    if (por_n === 1'b1) begin
      reset_release_cycle = core_edges;
      first_high_cycle = cycle + 1;
    end
  end

  // configuration port master
  bit     axi_busy = 1'b0;
  bit     forked_done = 1'b0;
  longint axi_write_cycle = 0;
  longint axi_read_cycle = 0;
  longint axi_address_cycle = 0;
  bit     axi_hold_data = 1'b0;
  bit     axi_release_data = 1'b0;
  int     axi_timeout_cycles = 20000;
  bit     axi_abandon = 1'b0;

  task automatic cfg_sample();
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic cfg_launch();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  // transfers run in one process to keep the compiled bench small
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t axi_queue [$];
  logic [31:0]  axi_result [int];
  int           axi_next_id = 0;

  task automatic axi_transfer_write(input axi_request_t request);
    bit aw_taken;
    bit w_taken;
    bit aw_now;
    bit w_now;
    bit b_taken;
    logic [1:0] response;
    longint start;
    start = cycle;
    s_axi_awaddr = request.address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = request.data;
    s_axi_wstrb = request.strobe;
    s_axi_wvalid = !axi_hold_data;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    while (!(aw_taken && w_taken)) begin
      cfg_sample();
      if (s_axi_bvalid === 1'b1) begin
        fail("s_axi_bvalid rose before the write address and data were both taken (AXI4-Lite)");
      end
      aw_now = s_axi_awvalid && (s_axi_awready === 1'b1);
      w_now = s_axi_wvalid && (s_axi_wready === 1'b1);
      cfg_launch();
      if (aw_now) begin
        aw_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_now) begin
        w_taken = 1'b1;
        s_axi_wvalid = 1'b0;
        axi_write_cycle = cycle;
      end
      if (!w_taken && !s_axi_wvalid && axi_release_data) begin
        s_axi_wvalid = 1'b1;
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write to 0x%03x not taken in %0d cycles", request.address, axi_timeout_cycles));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b1;
    b_taken = 1'b0;
    while (!b_taken) begin
      cfg_sample();
      b_taken = (s_axi_bvalid === 1'b1);
      response = s_axi_bresp;
      cfg_launch();
      if (!b_taken && axi_abandon) begin
        break;
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI4-Lite write to 0x%03x got no response in %0d cycles", request.address, axi_timeout_cycles));
        break;
      end
    end
    s_axi_bready = 1'b0;
    if (b_taken && response !== 2'b00) begin
      fail($sformatf("AXI4-Lite write to 0x%03x answered %b, every response must be OKAY (Register map)", request.address, response));
    end
  endtask

  task automatic axi_transfer_read(input axi_request_t request, output logic [31:0] data);
    bit ar_now;
    bit ar_taken;
    bit r_taken;
    logic [1:0] response;
    longint start;
    start = cycle;
    data = '0;
    s_axi_araddr = request.address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    while (!ar_taken) begin
      cfg_sample();
      if (s_axi_rvalid === 1'b1) begin
        fail("s_axi_rvalid rose before the read address was taken (AXI4-Lite)");
      end
      ar_now = (s_axi_arready === 1'b1);
      cfg_launch();
      if (ar_now) begin
        ar_taken = 1'b1;
        s_axi_arvalid = 1'b0;
        axi_address_cycle = cycle;
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI4-Lite read of 0x%03x not taken in %0d cycles", request.address, axi_timeout_cycles));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    while (!r_taken) begin
      cfg_sample();
      r_taken = (s_axi_rvalid === 1'b1);
      data = s_axi_rdata;
      response = s_axi_rresp;
      cfg_launch();
      if (!r_taken && axi_abandon) begin
        break;
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI4-Lite read of 0x%03x got no data in %0d cycles", request.address, axi_timeout_cycles));
        break;
      end
    end
    axi_read_cycle = cycle;
    s_axi_rready = 1'b0;
    if (r_taken && response !== 2'b00) begin
      fail($sformatf("AXI4-Lite read of 0x%03x answered %b, every response must be OKAY (Register map)", request.address, response));
    end
    if (r_taken && ^data === 1'bx) begin
      fail($sformatf("AXI4-Lite read of 0x%03x returned unknown bits", request.address));
    end
  endtask

  initial begin : axi_engine
    axi_request_t request;
    logic [31:0] data;
    bit aligned;
    aligned = 1'b0;
    forever begin
      if (axi_queue.size() == 0) begin
        aligned = 1'b0;
      end
      while (axi_queue.size() == 0) begin
        @(posedge clk_core);
      end
      request = axi_queue[0];
      axi_busy = 1'b1;
      if (!aligned) begin
        cfg_sample();
        cfg_launch();
      end
      aligned = 1'b1;
      data = '0;
      if (request.write) begin
        axi_transfer_write(request);
      end else begin
        axi_transfer_read(request, data);
      end
      axi_result[request.id] = data;
      void'(axi_queue.pop_front());
      axi_busy = 1'b0;
    end
  end

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data_in, input logic [3:0] strobe, output logic [31:0] data_out);
    axi_request_t request;
    int id;
    id = axi_next_id;
    axi_next_id++;
    request.id = id;
    request.write = write;
    request.address = address;
    request.data = data_in;
    request.strobe = strobe;
    axi_queue.push_back(request);
    while (!axi_result.exists(id)) begin
      @(posedge clk_core);
    end
    #(drive_delay);
    data_out = axi_result[id];
    axi_result.delete(id);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, unused);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_access(1'b0, address, '0, 4'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value, wanted, mask));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] word;
    axi_read(address, word);
    value = longint'(word);
  endtask

  task automatic expect_counter(input logic [11:0] address, input longint wanted, input string what);
    longint value;
    read_counter(address, value);
    if (value != wanted) begin
      fail($sformatf("%s: counter 0x%03x reads %0d, expected %0d (Register map, counters)", what, address, value, wanted));
    end
  endtask

  task automatic irq_status(output logic [31:0] value);
    axi_read(REG_IRQ_STATUS, value);
  endtask

  // table and log window
  task automatic memory_read(input bit log_side, input int bank, input int word, output logic [31:0] data);
    axi_write(REG_MEM_SELECT, {22'd0, 1'(bank), log_side, 8'(word)});
    axi_read(REG_MEM_DATA, data);
  endtask

  task automatic memory_write(input bit log_side, input int bank, input int word, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_write(REG_MEM_SELECT, {22'd0, 1'(bank), log_side, 8'(word)});
    axi_write(REG_MEM_DATA, data, strobe);
  endtask

  task automatic read_entry(input bit log_side, input int bank, input int index, output logic [15:0] entry);
    logic [31:0] word;
    memory_read(log_side, bank, index / 2, word);
    entry = (index % 2 == 1) ? word[31:16] : word[15:0];
  endtask

  task automatic write_entry(input bit log_side, input int bank, input int index, input logic [15:0] entry);
    if (index % 2 == 1) begin
      memory_write(log_side, bank, index / 2, {entry, 16'h0000}, 4'b1000);
    end else begin
      memory_write(log_side, bank, index / 2, {16'h0000, entry}, 4'b0001);
    end
  endtask

  task automatic expect_entry(input bit log_side, input int bank, input int index, input logic [15:0] wanted, input string what);
    logic [15:0] entry;
    read_entry(log_side, bank, index, entry);
    if (entry !== wanted) begin
      fail($sformatf("%s: %s entry %0d of bank %0d reads 0x%04x, expected 0x%04x", what, memory_kind(log_side), index, bank, entry, wanted));
    end
  endtask

  // injection
  task automatic clear_read_injection();
    inject_control = inject_control & ~32'h001F_F00E;
    axi_write(REG_INJ_CTRL, inject_control);
    step(8);
    read_inject_on = 1'b0;
    read_inject_record = -1;
  endtask

  task automatic set_read_injection(input int bank, input int row, input bit all_rows, input logic [71:0] mask, input logic [7:0] value, input int record = -1);
    if (read_inject_on) begin
      clear_read_injection();
    end
    axi_write(REG_INJ_READ_VALUE, {24'd0, value});
    axi_write(REG_INJ_READ_MASK_LO, mask[31:0]);
    axi_write(REG_INJ_READ_MASK_LO + 12'h4, mask[63:32]);
    axi_write(REG_INJ_READ_MASK_LO + 12'h8, {24'd0, mask[71:64]});
    inject_control = (inject_control & ~32'h001F_F00E) | {11'd0, 9'(row), 8'd0, 1'(bank), all_rows, 1'b1, 1'b0};
    axi_write(REG_INJ_CTRL, inject_control);
    step(8);
    read_inject_on = 1'b1;
    read_inject_all = all_rows;
    read_inject_bank = bank;
    read_inject_row = row;
    read_inject_mask = mask;
    read_inject_value = value;
    read_inject_record = record;
  endtask

  // new mask and value with the injection left on
  task automatic move_read_injection(input logic [71:0] mask, input logic [7:0] value);
    if (value !== read_inject_value) begin
      axi_write(REG_INJ_READ_VALUE, {24'd0, value});
    end
    if (mask[31:0] !== read_inject_mask[31:0]) begin
      axi_write(REG_INJ_READ_MASK_LO, mask[31:0]);
    end
    if (mask[63:32] !== read_inject_mask[63:32]) begin
      axi_write(REG_INJ_READ_MASK_LO + 12'h4, mask[63:32]);
    end
    if (mask[71:64] !== read_inject_mask[71:64]) begin
      axi_write(REG_INJ_READ_MASK_LO + 12'h8, {24'd0, mask[71:64]});
    end
    step(8);
    read_inject_mask = mask;
    read_inject_value = value;
  endtask

  logic [7:0]  write_value_shadow = '0;
  logic [71:0] write_mask_shadow = '0;

  task automatic arm_write_injection(input logic [71:0] mask, input logic [7:0] value, input int record = -1, input bit confirm = 1'b1);
    logic [31:0] status;
    if (value !== write_value_shadow) begin
      axi_write(REG_INJ_WRITE_VALUE, {24'd0, value});
      write_value_shadow = value;
    end
    if (mask[31:0] !== write_mask_shadow[31:0]) begin
      axi_write(REG_INJ_WRITE_MASK_LO, mask[31:0]);
    end
    if (mask[63:32] !== write_mask_shadow[63:32]) begin
      axi_write(REG_INJ_WRITE_MASK_LO + 12'h4, mask[63:32]);
    end
    if (mask[71:64] !== write_mask_shadow[71:64]) begin
      axi_write(REG_INJ_WRITE_MASK_LO + 12'h8, {24'd0, mask[71:64]});
    end
    write_mask_shadow = mask;
    axi_write(REG_INJ_CTRL, inject_control | 32'h1);
    if (confirm) begin
      axi_read(REG_STATUS, status);
      if (status[4] !== 1'b1) begin
        fail("STATUS[4] does not show write injection armed after a write of 1 to INJ_CTRL[0] (Error injection)");
      end
    end else begin
      step(4);
    end
    write_inject_armed = 1'b1;
    write_inject_record = record;
    write_inject_symbols = (value == 0) ? 0 : count_ones72(mask);
  endtask

  task automatic forget_cfg_shadows();
    write_value_shadow = '0;
    write_mask_shadow = '0;
    inject_control = '0;
    read_inject_on = 1'b0;
    read_inject_record = -1;
    scrub_active = 1'b1;
  endtask

  // request port helpers
  task automatic wait_id(input int id, input int limit = 3000);
    longint start;
    start = cycle;
    while (!done_id.exists(id)) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("request %0d got no response in %0d cycles (Requests and responses)", id, limit));
        return;
      end
    end
  endtask

  task automatic drain(input int limit = 6000);
    longint start;
    generator_on = 1'b0;
    start = cycle;
    while (request_queue.size() > 0 || presenting || outstanding > 0) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%0d responses still outstanding after %0d cycles; a response was lost (Requests and responses)", outstanding, limit));
        return;
      end
    end
    step(2);
  endtask

  task automatic write_line(input int bank, input int line, input logic [511:0] data);
    int id;
    id = issue(1'b1, {9'(line), 1'(bank)}, data);
    wait_id(id);
  endtask

  task automatic read_line(input int bank, input int line, output logic [2:0] flags);
    int id;
    id = issue(1'b0, {9'(line), 1'(bank)});
    wait_id(id);
    flags = flags_id.exists(id) ? flags_id[id] : 3'bxxx;
  endtask

  task automatic read_all_lines(input string why);
    for (int line = 0; line < LINES; line++) begin
      void'(issue(1'b0, {9'(line), 1'b0}));
      void'(issue(1'b0, {9'(line), 1'b1}));
    end
    drain(8000);
    note($sformatf("read back all 992 lines against the model: %s", why));
  endtask

  task automatic fill_lines(input int bank, input int low, input int high);
    for (int line = low; line <= high; line++) begin
      void'(issue(1'b1, {9'(line), 1'(bank)}, random_line()));
    end
    drain();
  endtask

  task automatic wait_ready(input int limit, input string what);
    longint start;
    start = cycle;
    while (sts_ready !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: sts_ready still low after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_passes(input int bank, input int count, input int limit, output longint cycles_taken);
    longint start;
    longint first;
    longint now;
    start = cycle;
    read_counter(bank == 0 ? COUNT_PASSES_0 : COUNT_PASSES_1, first);
    now = first;
    while (now < first + count) begin
      step(48);
      read_counter(bank == 0 ? COUNT_PASSES_0 : COUNT_PASSES_1, now);
      if (cycle - start > limit) begin
        fail($sformatf("bank %0d completed %0d of %0d scrub passes in %0d cycles", bank, now - first, count, limit));
        break;
      end
    end
    cycles_taken = cycle - start;
  endtask

  task automatic wait_irq(input int bit_index, input int limit, input string what, output bit seen);
    logic [31:0] status;
    longint start;
    start = cycle;
    seen = 1'b0;
    while (!seen) begin
      irq_status(status);
      seen = status[bit_index];
      if (!seen) begin
        step(32);
      end
      if (!seen && cycle - start > limit) begin
        fail($sformatf("%s: IRQ_STATUS[%0d] not set within %0d cycles", what, bit_index, limit));
        return;
      end
    end
  endtask

  task automatic set_scrub(input bit enable, input int interval);
    axi_write(REG_CTRL, {31'd0, enable});
    axi_write(REG_SCRUB_INTERVAL, 32'(interval));
    scrub_active = enable;
  endtask

  // test access port
  typedef enum int {
    TAP_RESET, TAP_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? SELECT_DR : TAP_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : TAP_IDLE;
      SELECT_IR: return mode ? TAP_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_model = TAP_RESET;
  bit         tap_checks = 1'b0;
  realtime    last_tck_fall = 0;
  bit         test_mode_expected = 1'b0;
  longint     tap_update_cycle = 0;
  longint     tap_update_ns = 0;
  int         tdo_edge_errors = 0;

  always @(posedge tck or negedge trst_n or negedge por_n) begin
    if (trst_n !== 1'b1 || por_n !== 1'b1) begin
      tap_model <= TAP_RESET;
    end else begin
      tap_model <= tap_next(tap_model, tms);
    end
  end

  always @(negedge tck) begin
    last_tck_fall = $realtime;
  end

  always @(tdo or tdo_en) begin
    if (tap_checks && trst_n === 1'b1 && por_n === 1'b1 && !(tck === 1'b0 && $realtime == last_tck_fall)) begin
      tdo_edge_errors++;
      fail("tdo or tdo_en changed away from a falling edge of tck (Test access port, DR-16)");
    end
  end

  always @(negedge tck) begin
    #1;
    if (tap_checks && trst_n === 1'b1 && por_n === 1'b1) begin
      if (tdo_en !== (tap_model == SHIFT_DR || tap_model == SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %s; it must be high exactly in Shift-IR and Shift-DR (Test access port)", tdo_en, tap_model.name()));
      end
    end
  end

  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out);
    tap_state_t next;
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    next = tap_next(tap_model, mode);
    @(posedge tck);
    data_out = tdo;
    if (next == UPDATE_DR) begin
      tap_update_cycle = cycle;
      tap_update_ns = longint'($realtime);
    end
  endtask

  task automatic tap_move(input bit mode);
    bit unused;
    tap_clock(mode, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_idle();
    #1;
    if (tap_model == TAP_RESET) begin
      tap_move(1'b0);
    end
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    tap_idle();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101 (Test access port)", captured));
    end
  endtask

  task automatic tap_scan_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_idle();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // scan paused after bit split - 1 and resumed through Exit2
  task automatic tap_scan_paused(input bit instruction, input int length, input int split, input logic [255:0] data_in, output logic [255:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_idle();
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == split - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
  endtask

  task automatic tap_read_idcode(input string what);
    logic [255:0] out;
    tap_scan_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads 0x%08x, expected 0x%08x (Test access port)", what, out[31:0], IDCODE_VALUE));
    end
  endtask

  // outputs change only after rising edges of their clock
  realtime last_core_edge = 0;
  realtime last_cfg_edge = 0;
  bit      cfg_edge_next = 1'b0;
  bit      cfg_phase_last = 1'b0;
  bit      edge_reported = 1'b0;
  int      powered_cycles = 0;

  always @(negedge por_n) begin
    powered_cycles = 0;
  end

  always @(negedge clk_core) begin
    powered_cycles = (por_n === 1'b1) ? powered_cycles + 1 : 0;
    if (bench_live && powered_cycles > 4 && cfg_phase === cfg_phase_last) begin
      fail("cfg_phase did not alternate; clk_cfg is clk_core divided by two (Ports)");
    end
    cfg_phase_last = cfg_phase;
    cfg_edge_next = (cfg_phase === 1'b1);
  end

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    if (cfg_edge_next) begin
      last_cfg_edge = $realtime;
    end
  end

  always @(req_ready or rsp_valid or rsp_write or rsp_tag or rsp_rdata or rsp_corrected or rsp_uncorrectable or rsp_addr_err
           or sts_ready or sts_bist_done or sts_bist_fail or cfg_phase or scan_out) begin
    if (bench_live && powered_cycles > 4 && por_n === 1'b1 && $realtime != last_core_edge && !edge_reported) begin
      edge_reported = 1'b1;
      fail("a clk_core output changed away from a rising edge of clk_core (Ports)");
    end
  end

  always @(irq or s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid or s_axi_rdata or s_axi_rresp) begin
    if (bench_live && powered_cycles > 4 && por_n === 1'b1 && $realtime != last_cfg_edge && !edge_reported) begin
      edge_reported = 1'b1;
      fail("a clk_cfg output changed away from a rising edge of clk_cfg (Ports)");
    end
  end

  // scan outputs rest low outside test mode
  bit scan_out_reported = 1'b0;
  always @(negedge clk_core) begin
    if (bench_live && por_n === 1'b1 && !test_mode_expected && scan_out !== 8'h00 && !scan_out_reported) begin
      scan_out_reported = 1'b1;
      fail($sformatf("scan_out is %b outside test mode (Ports)", scan_out));
    end
  end

  // start of every run
  task automatic load_vectors();
    int count;
    for (int i = 0; i < 512; i++) begin
      rs_case[i] = '1;
    end
    $readmemh("tb/vectors/rs_cases.hex", rs_case);
    count = 0;
    while (count < 512 && rs_case[count][7:0] === 8'h00) begin
      count++;
    end
    rs_case_count = count;
    if (rs_case_count < 240) begin
      fail($sformatf("tb/vectors/rs_cases.hex holds %0d records, at least 240 are needed", rs_case_count));
    end
    for (int i = 0; i < 2048; i++) begin
      secded_reference[i] = 'x;
    end
    $readmemh("tb/vectors/secded.hex", secded_reference);
    for (int i = 0; i < 2048; i++) begin
      if (secded_reference[i] !== encode_entry(11'(i))) begin
        fail($sformatf("table entry code for data 0x%03x: bench 0x%04x, model vector 0x%04x", i, encode_entry(11'(i)), secded_reference[i]));
        break;
      end
    end
  endtask

  task automatic startup();
    logic [31:0] value;
    // falling edges, so that asynchronous resets act in a four-state simulator
    #1.0;
    por_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    trst_n = 1'b0;
    clock_held = (test_name == "resets");
    #(period_ns * 4.3);
    // the resets run stops clk_core while the resets are low, so that only asynchronous resets act before the
    // power-on initialization, which is then compared with the one after por_n alone
    if (test_name == "resets") begin
      #(period_ns * 3.1);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      por_n = 1'b1;
      #(period_ns * 0.2);
      clock_held = 1'b0;
    end else begin
      por_n = 1'b1;
      #(period_ns * 3.1);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
    #41.0;
    trst_n = 1'b1;
    tap_checks = 1'b1;
    step();
    bench_live = 1'b1;
    wait_ready(3000, "initialization after power-on");
    axi_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x, expected 0x%08x (Register map)", value, ID_VALUE));
    end
    axi_read(REG_CONFIG, value);
    correctors = int'(value[1:0]);
    if (correctors < 1 || (EXPECTED_CORRECTORS > 0 && correctors != EXPECTED_CORRECTORS) || value[7:4] !== 4'd10 || value[12:8] !== 5'd16) begin
      fail($sformatf("CONFIG reads 0x%08x: correctors %0d, places %0d (10), spares %0d (16) (Register map)",
                     value, correctors, value[7:4], value[12:8]));
    end
    note($sformatf("initialized; test %s, clk_core %0.3f ns, correctors %0d", test_name, period_ns, value[1:0]));
  endtask

  task automatic finish_run();
    drain();
    if (outstanding != 0 || request_queue.size() != 0) begin
      fail("requests still outstanding at the end of the run");
    end
    note($sformatf("%0d requests accepted, %0d responses taken, largest occupancy %0d", accepted_count, response_count, max_places));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic [71:0] symbols(input int first, input int second = -1, input int third = -1, input int fourth = -1);
    logic [71:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0) mask[second] = 1'b1;
    if (third >= 0) mask[third] = 1'b1;
    if (fourth >= 0) mask[fourth] = 1'b1;
    return mask;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  int errors_at_last_check = 0;

  task automatic pass_line(input string message);
    if (error_count == errors_at_last_check) begin
      $display("CHECK %s", message);
    end else begin
      $display("CHECK FAILED %s", message);
    end
    errors_at_last_check = error_count;
  endtask

  task automatic measure_rate(input int window, output int rate);
    longint first_count;
    longint first_cycle;
    step(200);
    first_count = accepted_count;
    first_cycle = cycle;
    step(window);
    rate = int'((accepted_count - first_count) * 1000 / (cycle - first_cycle));
  endtask

  longint bist_done_ns = 0;

  always @(posedge sts_bist_done) begin
    bist_done_ns = longint'($realtime);
  end

  // done stays high from the last run until the next start
  task automatic wait_bist_start(input longint start, input string how);
    while (sts_bist_done !== 1'b0 || sts_ready !== 1'b0) begin
      step();
      if (cycle - start > 300) begin
        fail($sformatf("BIST started from %s: sts_ready or sts_bist_done still high 300 cycles later (BIST)", how));
        return;
      end
    end
  endtask

  task automatic wait_bist_done(input longint start, input int limit, output longint done_cycle);
    done_cycle = -1;
    while (sts_bist_done !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("sts_bist_done not high %0d cycles after the BIST start (BIST)", limit));
        return;
      end
    end
    done_cycle = cycle;
  endtask

  // workload
  task automatic test_workload();
    int rate;
    longint traffic_start;
    longint traffic_end;
    longint bist_start;
    longint bist_end;
    longint done_cycle;
    generator_bank_mode = 0;
    generator_write_percent = 50;
    generator_valid_percent = 100;
    response_mode = 0;
    generator_on = 1'b1;
    step(200);
    traffic_start = longint'($realtime);
    measure_rate(5000, rate);
    traffic_end = longint'($realtime);
    drain();
    $display("FIGURE lines_per_kcycle %0d", rate);
    $display("FIGURE traffic_start_ns %0d", traffic_start);
    $display("FIGURE traffic_end_ns %0d", traffic_end);
    check(rate >= 1000, $sformatf("random traffic to both banks admitted %0d requests per 1000 cycles, the interface states one per cycle (Requests and responses)", rate));
    read_all_lines("after the workload");

    bist_start = longint'($realtime);
    axi_write(REG_BIST_CTRL, 32'h1);
    wait_bist_start(axi_write_cycle, "AXI4-Lite");
    wait_bist_done(axi_write_cycle, 8000, done_cycle);
    bist_end = longint'($realtime);
    $display("FIGURE bist_start_ns %0d", bist_start);
    $display("FIGURE bist_end_ns %0d", bist_end);
    check(sts_bist_fail === 1'b0, "BIST failed on a fault-free block (BIST)");
    wait_ready(2000, "initialization after BIST");
    read_all_lines("after BIST, every line reads zero");
  endtask

  // latency and admitted rates
  task automatic test_latency();
    int id;
    int clean_max;
    int write_max;
    int corrected_max;
    int four_error_max;
    int rate;
    int ids [10];
    longint first_present;
    longint last_present;
    logic [71:0] masks [5];
    int window_misses;
    clean_max = 0;
    write_max = 0;
    corrected_max = 0;
    four_error_max = 0;

    // isolated clean requests
    for (int i = 0; i < 6; i++) begin
      id = issue(1'b1, 10'(20 + i), random_line());
      wait_id(id);
      write_max = (latency_id[id] > write_max) ? latency_id[id] : write_max;
      check(latency_id[id] == 6, $sformatf("write latency %0d cycles, the interface states 6 (Requests and responses, latency)", latency_id[id]));
      step(12);
      id = issue(1'b0, 10'(20 + i));
      wait_id(id);
      clean_max = (latency_id[id] > clean_max) ? latency_id[id] : clean_max;
      check(latency_id[id] == 6, $sformatf("clean read latency %0d cycles, the interface states 6 (Requests and responses, latency)", latency_id[id]));
      step(12);
    end
    id = issue(1'b0, 10'd1000);
    wait_id(id);
    check(latency_id[id] == 6, $sformatf("address error read latency %0d cycles, the interface states 6", latency_id[id]));
    step(12);
    id = issue(1'b1, 10'd1023, random_line());
    wait_id(id);
    check(latency_id[id] == 6, $sformatf("address error write latency %0d cycles, the interface states 6", latency_id[id]));
    step(12);

    // corrected reads, one to four symbols, data and check positions
    masks[0] = symbols(0);
    masks[1] = symbols(7, 64);
    masks[2] = symbols(12, 33, 70);
    masks[3] = symbols(64, 65, 66, 71);
    masks[4] = symbols(3, 17, 40, 66);
    write_line(0, 30, random_line());
    for (int m = 0; m < 5; m++) begin
      set_read_injection(0, 30, 1'b0, masks[m], 8'h5A);
      for (int r = 0; r < 3; r++) begin
        id = issue(1'b0, {9'd30, 1'b0});
        wait_id(id);
        check(flags_id[id] == 3'b001, "read with injected symbol errors not flagged corrected");
        corrected_max = (latency_id[id] > corrected_max) ? latency_id[id] : corrected_max;
        if (count_ones72(masks[m]) == 4) begin
          four_error_max = (latency_id[id] > four_error_max) ? latency_id[id] : four_error_max;
        end
        check(latency_id[id] <= 21, $sformatf("corrected read latency %0d cycles, the interface states at most 21 (Requests and responses, latency)", latency_id[id]));
        step(30);
      end
    end
    $display("FIGURE clean_read_cycles %0d", clean_max);
    $display("FIGURE corrected_read_cycles %0d", four_error_max);
    pass_line($sformatf("latency: clean read %0d, write %0d, corrected read at most %0d cycles (four symbols %0d)", clean_max, write_max, corrected_max, four_error_max));

    // four adjacent symbols at every offset, values 0x55 and 0xAA
    // the last three windows take check symbols 69 to 71 with data symbols 0 to 2, adjacent in powers of x
    write_line(0, 31, random_line());
    set_read_injection(0, 31, 1'b0, symbols(0, 1, 2, 3), 8'h55);
    window_misses = 0;
    for (int w = 0; w < 72; w++) begin
      logic [71:0] window;
      window = '0;
      for (int j = 0; j < 4; j++) begin
        int degree;
        degree = w - 64 + j;
        if (w < 69) begin
          window[w + j] = 1'b1;
        end else begin
          window[(degree < 8) ? 64 + degree : degree - 8] = 1'b1;
        end
      end
      for (int v = 0; v < 2; v++) begin
        move_read_injection(window, (v == w % 2) ? 8'h55 : 8'hAA);
        id = issue(1'b0, {9'd31, 1'b0});
        wait_id(id);
        if (flags_id[id] !== 3'b001) begin
          window_misses++;
        end
      end
    end
    clear_read_injection();
    check(window_misses == 0, $sformatf("%0d reads with four adjacent injected symbols not flagged corrected", window_misses));
    pass_line("four adjacent symbols at every offset, in position order and in order of their powers of x, values 0x55 and 0xAA: every read corrected to the stored line");

    // burst of ten corrected reads
    set_read_injection(0, 0, 1'b1, masks[4], 8'hC3);
    fill_lines(0, 100, 109);
    for (int i = 0; i < 10; i++) begin
      ids[i] = issue(1'b0, {9'(100 + i), 1'b0});
    end
    drain();
    first_present = present_cycle_id[ids[0]];
    last_present = present_cycle_id[ids[0]];
    for (int i = 0; i < 10; i++) begin
      check(accept_cycle_id[ids[i]] == accept_cycle_id[ids[0]] + i, "burst of ten corrected reads not accepted on consecutive cycles (DR-4)");
      check(flags_id[ids[i]] == 3'b001, "burst read not flagged corrected (DR-4)");
      first_present = (present_cycle_id[ids[i]] < first_present) ? present_cycle_id[ids[i]] : first_present;
      last_present = (present_cycle_id[ids[i]] > last_present) ? present_cycle_id[ids[i]] : last_present;
    end
    check(last_present - first_present == 9, $sformatf("burst of ten corrected reads completed over %0d cycles, expected one per cycle (DR-4)", last_present - first_present + 1));
    pass_line($sformatf("DR-4 burst of 10 corrected reads: accepted back to back, responses over %0d cycles", last_present - first_present + 1));

    // admitted rate with every read corrected
    set_read_injection(0, 0, 1'b1, symbols(9), 8'h21);
    generator_bank_mode = 1;
    generator_write_percent = 0;
    generator_valid_percent = 100;
    generator_on = 1'b1;
    measure_rate(3000, rate);
    drain();
    $display("FIGURE all_corrected_lines_per_kcycle %0d", rate);
    pass_line($sformatf("DR-4 admitted rate with every read corrected: %0d per 1000 cycles", rate));

    // one stuck column in bank 0, reads alternating between banks
    set_read_injection(0, 0, 1'b1, symbols(44), 8'h01);
    generator_bank_mode = 3;
    generator_on = 1'b1;
    measure_rate(3000, rate);
    drain();
    $display("FIGURE stuck_column_lines_per_kcycle %0d", rate);
    pass_line($sformatf("DR-4 admitted rate with one stuck column, reads alternating banks: %0d per 1000 cycles", rate));
    clear_read_injection();
    generator_bank_mode = 0;
    generator_write_percent = 50;
  endtask

  // BIST
  task automatic bist_status_by_tap(input int length, output logic [255:0] out);
    tap_instruction(IR_BIST_STATUS);
    tap_scan_dr(length, '0, out);
  endtask

  // a macro model named by +sram_fault reads bit 0 of word +sram_fault_word as 1 in BIST runs after its first
  int sram_fault = -1;
  int sram_fault_word = 0;

  initial begin
    void'($value$plusargs("sram_fault=%d", sram_fault));
    void'($value$plusargs("sram_fault_word=%d", sram_fault_word));
  end

  // BIST_STATUS, BIST_FAIL_MAP and the first failing addresses over AXI4-Lite and through the TAP
  task automatic expect_bist_result(input logic [21:0] map, input int address [22], input string what);
    logic [255:0] out;
    logic [1:0] status;
    logic [8:0] wanted;
    status = {map != '0, 1'b1};
    expect_register(REG_BIST_FAIL_MAP, 32'(map), 32'h003F_FFFF, $sformatf("BIST_FAIL_MAP %s", what));
    expect_register(REG_BIST_STATUS, 32'(status), 32'h7, $sformatf("BIST_STATUS %s", what));
    check(sts_bist_fail === status[1], $sformatf("sts_bist_fail is %b %s", sts_bist_fail, what));
    for (int macro = 0; macro < 22; macro++) begin
      if (map[macro]) begin
        axi_write(REG_BIST_FAIL_SELECT, 32'(macro));
        expect_register(REG_BIST_FAIL_ADDR, 32'(address[macro]), 32'h1FF, $sformatf("BIST_FAIL_ADDR of macro %0d %s", macro, what));
      end
    end
    bist_status_by_tap(BIST_STATUS_BITS, out);
    check(out[1:0] == status, $sformatf("BIST_STATUS through the TAP %s: done %0b fail %0b", what, out[0], out[1]));
    check(out[23:2] == map, $sformatf("BIST_STATUS through the TAP %s: fail map %06x, expected %06x", what, out[23:2], map));
    for (int macro = 0; macro < 22; macro++) begin
      wanted = map[macro] ? 9'(address[macro]) : 9'd0;
      check(out[24 + 9*macro +: 9] == wanted, $sformatf("BIST_STATUS through the TAP %s: first failing address of macro %0d is %0d, expected %0d",
                                                       what, macro, out[24 + 9*macro +: 9], wanted));
    end
  endtask

  task automatic test_bist();
    logic [255:0] out;
    longint start;
    longint start_ns;
    longint done_cycle;
    longint closure_cycle;
    int axi_cycles;
    int tap_cycles;
    int row;
    bit done_seen;
    logic [21:0] fault_map;
    int address [22];
    string fault_text;

    fault_map = '0;
    address = '{default: 0};
    fault_text = "";
    if (sram_fault >= 0) begin
      check(sram_fault < 22 && sram_fault != 17, $sformatf("+sram_fault=%0d: the bist run takes macros 0 to 21 other than 17, which its read injection fails", sram_fault));
      check(sram_fault_word >= 0 && sram_fault_word < (sram_fault >= 18 ? 256 : 512), $sformatf("+sram_fault_word=%0d is not a word of macro %0d", sram_fault_word, sram_fault));
      fault_map[sram_fault] = 1'b1;
      address[sram_fault] = sram_fault_word;
      fault_text = $sformatf(" with macro %0d faulty", sram_fault);
    end

    // started from AXI4-Lite while idle
    fill_lines(0, 0, 15);
    fill_lines(1, 480, 495);
    axi_write(REG_BIST_CTRL, 32'h1);
    start = axi_write_cycle;
    wait_bist_start(start, "AXI4-Lite");
    step(40);
    check(sts_ready === 1'b0 && req_ready === 1'b0, "port still in service during a BIST run (BIST)");
    expect_register(REG_BIST_STATUS, 32'h4, 32'h7, "BIST_STATUS while running");
    expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS while BIST runs");
    bist_status_by_tap(BIST_STATUS_BITS, out);
    check(out[BIST_STATUS_BITS-1:0] == '0, "BIST_STATUS through the TAP is not all zero before done (Test access port)");
    while (cycle < start + 1800) begin
      step();
    end
    axi_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done(start, 7000, done_cycle);
    axi_cycles = int'(done_cycle - start);
    check(axi_cycles < 6000, $sformatf("BIST took %0d cycles from start to done; under 6,000 required, and a start during a run must be ignored (BIST)", axi_cycles));
    check(sts_bist_fail === 1'b0, "sts_bist_fail high after a fault-free BIST");
    expect_register(REG_BIST_STATUS, 32'h1, 32'h7, "BIST_STATUS after a passing run");
    expect_register(REG_BIST_FAIL_MAP, 32'h0, 32'h003F_FFFF, "BIST_FAIL_MAP after a passing run");
    axi_write(REG_BIST_CTRL, 32'h1);
    wait_ready(2000, "initialization after BIST");
    step(40);
    check(sts_bist_done === 1'b1, "a BIST start during the initialization was not ignored: done fell (BIST)");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'hFF, "IRQ_STATUS after BIST");
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after a write of 1 to bit 7");
    bist_status_by_tap(BIST_STATUS_BITS, out);
    check(out[1:0] == 2'b01 && out[23:2] == '0, $sformatf("BIST_STATUS through the TAP after a passing run: done %0b fail %0b map %06x", out[0], out[1], out[23:2]));
    read_all_lines("after BIST from AXI4-Lite, lines read zero");
    pass_line($sformatf("BIST from AXI4-Lite: %0d cycles; a second start during the run and one during the initialization were ignored", axi_cycles));

    // started in mid-traffic with scrub at its minimum interval and a remap under way
    fill_lines(0, 0, 60);
    axi_write(REG_REMAP_THRESHOLD, 32'd1);
    set_scrub(1'b1, 4);
    pick_row_ahead(0, 40, row);
    write_entry(1'b1, 0, row, log_entry(row, 3));
    generator_bank_mode = 0;
    generator_write_percent = 40;
    generator_valid_percent = 100;
    generator_on = 1'b1;
    remap_closure_seen = 1'b0;
    axi_hold_data = 1'b1;
    axi_release_data = 1'b0;
    forked_done = 1'b0;
    fork
      begin
        axi_write(REG_BIST_CTRL, 32'h1);
        forked_done = 1'b1;
      end
    join_none
    start = cycle;
    while (!remap_closure_seen && cycle - start < 6000) begin
      step();
    end
    check(remap_closure_seen, $sformatf("no remap closed the port after row %0d was given a count over the threshold (Scrub, classification and remap)", row));
    closure_cycle = cycle;
    axi_release_data = 1'b1;
    while (!forked_done) begin
      step();
    end
    axi_hold_data = 1'b0;
    axi_release_data = 1'b0;
    note($sformatf("BIST start taken %0d cycles after the remap of row %0d closed the port", axi_write_cycle - closure_cycle + 3, row));
    wait_bist_start(axi_write_cycle, "AXI4-Lite in mid-traffic");
    wait_bist_done(axi_write_cycle, 8000, done_cycle);
    generator_on = 1'b0;
    wait_ready(2000, "initialization after BIST in mid-traffic");
    drain();
    expect_bist_result(fault_map, address, {"after BIST in mid-traffic", fault_text});
    axi_write(REG_BIST_FAIL_SELECT, 32'd0);
    if (sram_fault >= 0) begin
      pass_line($sformatf("macro %0d failing from the second BIST run on (word %0d, bit 0 stuck at 1): BIST_STATUS, BIST_FAIL_MAP and BIST_FAIL_ADDR over AXI4-Lite, BIST_STATUS through the TAP",
                          sram_fault, sram_fault_word));
    end
    expect_register(REG_STATUS, 32'h1, 32'h1F, "STATUS after BIST in mid-traffic");
    expect_register(REG_SPARES, 32'h0, 32'h001F_001F, "SPARES after BIST and initialization");
    expect_entry(1'b0, 0, row, table_entry(row), "table after an abandoned remap");
    expect_entry(1'b1, 0, row, log_entry(row, 0), "log after an abandoned remap");
    expect_entry(1'b1, 0, SPARE_FIRST, log_entry(OWNER_NONE, 0), "first spare after an abandoned remap");
    read_all_lines("after BIST in mid-traffic, every line reads zero");
    pass_line("DR-6 BIST started in mid-traffic with scrub at interval 4 and a remap under way: accepted requests completed, every line zero, table and log initial, SPARES zero");
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    set_scrub(1'b1, 256);

    // started from the TAP with one failing macro, results over AXI4-Lite and the TAP
    fill_lines(0, 200, 215);
    set_read_injection(1, 301, 1'b0, symbols(66), 8'h40);
    tap_instruction(IR_BIST_CTRL);
    tap_scan_dr(1, 256'h1, out);
    start = tap_update_cycle;
    start_ns = tap_update_ns;
    wait_bist_start(start, "the TAP");
    while (cycle < start + 4900) begin
      step();
    end
    done_seen = 1'b0;
    while (!done_seen && cycle < start + 8000) begin
      bist_status_by_tap(2, out);
      if (out[0] === 1'b1) begin
        done_seen = 1'b1;
        check(out[1] === 1'b1, "the TAP captured BIST done with fail still 0 (DR-18)");
      end else begin
        check(out[1] === 1'b0, "the TAP captured BIST fail before done (Test access port)");
      end
    end
    check(done_seen, "the TAP never captured BIST done");
    wait_bist_done(start, 8000, done_cycle);
    $display("FIGURE bist_start_ns %0d", start_ns);
    $display("FIGURE bist_end_ns %0d", bist_done_ns);
    tap_cycles = int'(done_cycle - start);
    check(tap_cycles < 6000, $sformatf("BIST started from the TAP took %0d cycles from Update-DR to done (BIST)", tap_cycles));
    address[17] = 301;
    expect_bist_result(fault_map | 22'h1 << 17, address, {"with bank 1 check symbols failing", fault_text});
    address[17] = 0;
    pass_line($sformatf("BIST from the TAP: %0d cycles from Update-DR to done", tap_cycles));
    pass_line($sformatf("DR-18 failing macro 17 (bank 1 check symbols, row 301)%s: BIST_FAIL_MAP and BIST_FAIL_ADDR over AXI4-Lite, BIST_STATUS through the TAP, done never captured without fail", fault_text));
    $display("FIGURE bist_cycles %0d", (axi_cycles > tap_cycles) ? axi_cycles : tap_cycles);
    clear_read_injection();
    axi_write(REG_BIST_FAIL_SELECT, 32'd0);
    wait_ready(2000, "initialization after a failing BIST");
    read_all_lines("after BIST from the TAP, lines read zero");

    // a passing run after the failing one
    axi_write(REG_BIST_FAIL_SELECT, 32'd17);
    axi_write(REG_BIST_CTRL, 32'h1);
    start = axi_write_cycle;
    wait_bist_start(start, "AXI4-Lite after a failing run");
    step(40);
    expect_register(REG_BIST_STATUS, 32'h4, 32'h7, "BIST_STATUS while a run follows a failing one");
    bist_status_by_tap(BIST_STATUS_BITS, out);
    check(out[BIST_STATUS_BITS-1:0] == '0, "BIST_STATUS through the TAP is not all zero before done of a run that follows a failing one (Test access port)");
    wait_bist_done(start, 7000, done_cycle);
    expect_register(REG_BIST_FAIL_ADDR, 32'h0, 32'h1FF, "BIST_FAIL_ADDR of macro 17 after it passed");
    expect_bist_result(fault_map, address, {"after a run with macro 17 passing", fault_text});
    axi_write(REG_BIST_FAIL_SELECT, 32'd0);
    wait_ready(2000, "initialization after the passing run");
    fill_lines(1, 296, 305);
    read_all_lines("after the passing run, lines read zero or their last write");
    pass_line($sformatf("BIST after a failing run%s: macro 17 clear in BIST_FAIL_MAP and BIST_FAIL_ADDR, BIST_STATUS through the TAP zero while running and clear after done", fault_text));
  endtask

  // registers, error vectors, table entries, address errors, counters
  task automatic register_checks();
    logic [11:0] unmapped [10] = '{12'h038, 12'h03C, 12'h05C, 12'h064, 12'h07C, 12'h0C0, 12'h0FC, 12'h124, 12'h208, 12'hFFC};
    logic [11:0] counters [15] = '{COUNT_HOST_CORRECTED, COUNT_HOST_UNCORRECTABLE, COUNT_HOST_SYMBOLS, COUNT_SCRUB_CORRECTED,
                                   COUNT_SCRUB_UNCORRECTABLE, COUNT_PASSES_0, COUNT_PASSES_1, COUNT_REMAPS_DONE, COUNT_REMAPS_REFUSED,
                                   COUNT_ENTRIES_CORRECTED, COUNT_ENTRIES_UNCORRECTABLE, COUNT_LOG_PARITY, COUNT_ADDRESS_ERRORS,
                                   COUNT_COLUMN_FAULTS, COUNT_SCRUB_DROPPED};
    expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'h0000_FFFF, "SCRUB_INTERVAL reset value");
    expect_register(REG_REMAP_THRESHOLD, 32'd8, 32'h0000_003F, "REMAP_THRESHOLD reset value");
    expect_register(REG_COLUMN_THRESHOLD, 32'd64, 32'h0000_03FF, "COLUMN_THRESHOLD reset value");
    expect_register(REG_STATUS, 32'h1, 32'h1F, "STATUS in service");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS reset value");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE reset value");
    expect_register(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS reset value");
    expect_register(REG_BIST_FAIL_MAP, 32'h0, 32'h003F_FFFF, "BIST_FAIL_MAP reset value");
    expect_register(REG_BIST_FAIL_SELECT, 32'h0, 32'h1F, "BIST_FAIL_SELECT reset value");
    expect_register(REG_BIST_FAIL_ADDR, 32'h0, 32'h1FF, "BIST_FAIL_ADDR reset value");
    expect_register(REG_SPARES, 32'h0, 32'h001F_001F, "SPARES reset value");
    for (int i = 0; i < 6; i++) begin
      expect_register(REG_COLUMN_FAULT_0_LO + 12'(4 * (i % 3) + 12 * (i / 3)), 32'h0, 32'hFFFF_FFFF, "COLUMN_FAULT reset value");
    end
    expect_register(REG_INJ_CTRL, 32'h0, 32'h001F_F00F, "INJ_CTRL reset value");
    expect_register(REG_MEM_SELECT, 32'h0, 32'h3FF, "MEM_SELECT reset value");
    for (int i = 0; i < 15; i++) begin
      if (counters[i] != COUNT_PASSES_0 && counters[i] != COUNT_PASSES_1) begin
        expect_register(counters[i], 32'h0, 32'hFFFF_FFFF, "counter after initialization");
      end
    end
    for (int i = 0; i < 10; i++) begin
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped offset (Register map)");
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped offset after a write");
    end
    axi_write(REG_ID, 32'h0);
    axi_write(REG_CONFIG, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write (read-only)");
    expect_register(REG_CONFIG, {19'd0, 5'd16, 4'd10, 2'd0, 2'(correctors)}, 32'h0000_1FF3, "CONFIG after a write (read-only)");
    expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writes to unmapped and read-only offsets");

    // byte strobes
    axi_write(REG_SCRUB_INTERVAL, 32'h0000_ABCD, 4'b0001);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_01CD, 32'h0000_FFFF, "SCRUB_INTERVAL after a write of the low byte");
    axi_write(REG_SCRUB_INTERVAL, 32'h0000_ABCD, 4'b0010);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_ABCD, 32'h0000_FFFF, "SCRUB_INTERVAL after a write of byte 1");
    axi_write(REG_SCRUB_INTERVAL, 32'd256);

    // threshold ranges
    axi_write(REG_REMAP_THRESHOLD, 32'd0);
    expect_register(REG_REMAP_THRESHOLD, 32'd1, 32'h3F, "REMAP_THRESHOLD after a write of 0 (DR-20)");
    axi_write(REG_REMAP_THRESHOLD, 32'd63);
    expect_register(REG_REMAP_THRESHOLD, 32'd63, 32'h3F, "REMAP_THRESHOLD after a write of 63");
    axi_write(REG_REMAP_THRESHOLD, 32'd64);
    expect_register(REG_REMAP_THRESHOLD, 32'd1, 32'h3F, "REMAP_THRESHOLD after a write of 64, field [5:0] zero (DR-20)");
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    axi_write(REG_COLUMN_THRESHOLD, 32'd0);
    expect_register(REG_COLUMN_THRESHOLD, 32'd1, 32'h3FF, "COLUMN_THRESHOLD after a write of 0");
    axi_write(REG_COLUMN_THRESHOLD, 32'd1023);
    expect_register(REG_COLUMN_THRESHOLD, 32'd1023, 32'h3FF, "COLUMN_THRESHOLD after a write of 1023");
    axi_write(REG_COLUMN_THRESHOLD, 32'd64);
    pass_line("DR-20 REMAP_THRESHOLD holds 1 to 63; a write of 0 is stored as 1");

    // read and write registers
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'hFF, 32'hFF, "IRQ_ENABLE after a write");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    axi_write(REG_BIST_FAIL_SELECT, 32'd21);
    expect_register(REG_BIST_FAIL_SELECT, 32'd21, 32'h1F, "BIST_FAIL_SELECT after a write");
    axi_write(REG_BIST_FAIL_SELECT, 32'd0);
    axi_write(REG_MEM_SELECT, 32'h3FF);
    expect_register(REG_MEM_SELECT, 32'h3FF, 32'h3FF, "MEM_SELECT after a write");
    axi_write(REG_MEM_SELECT, 32'h0);
    axi_write(REG_INJ_WRITE_VALUE, 32'hA5);
    axi_write(REG_INJ_WRITE_MASK_LO, 32'hFFFF_FFFF);
    axi_write(REG_INJ_WRITE_MASK_LO + 12'h4, 32'hFFFF_FFFF);
    axi_write(REG_INJ_WRITE_MASK_LO + 12'h8, 32'hFF);
    axi_write(REG_INJ_READ_VALUE, 32'h5A);
    axi_write(REG_INJ_READ_MASK_LO, 32'h1234_5678);
    axi_write(REG_INJ_READ_MASK_LO + 12'h4, 32'h9ABC_DEF0);
    axi_write(REG_INJ_READ_MASK_LO + 12'h8, 32'hC3);
    expect_register(REG_INJ_WRITE_VALUE, 32'hA5, 32'hFF, "INJ_WRITE_VALUE");
    expect_register(REG_INJ_WRITE_MASK_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "INJ_WRITE_MASK_LO");
    expect_register(REG_INJ_WRITE_MASK_LO + 12'h4, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "INJ_WRITE_MASK_MID");
    expect_register(REG_INJ_WRITE_MASK_LO + 12'h8, 32'hFF, 32'hFF, "INJ_WRITE_MASK_HI");
    expect_register(REG_INJ_READ_VALUE, 32'h5A, 32'hFF, "INJ_READ_VALUE");
    expect_register(REG_INJ_READ_MASK_LO, 32'h1234_5678, 32'hFFFF_FFFF, "INJ_READ_MASK_LO");
    expect_register(REG_INJ_READ_MASK_LO + 12'h4, 32'h9ABC_DEF0, 32'hFFFF_FFFF, "INJ_READ_MASK_MID");
    expect_register(REG_INJ_READ_MASK_LO + 12'h8, 32'hC3, 32'hFF, "INJ_READ_MASK_HI");
    for (int i = 0; i < 8; i++) begin
      axi_write(REG_INJ_WRITE_VALUE + 12'(4 * i), 32'h0);
    end
    strobe_checks();
    pass_line("register map: reset values, read-only and unmapped offsets, byte strobes, threshold ranges");
  endtask

  // byte strobes on every read and write register
  // INJ_CTRL turns read injection on here, which corrupts nothing because the masks are zero by now
  task automatic strobe_checks();
    logic [11:0] address [16] = '{REG_CTRL, REG_SCRUB_INTERVAL, REG_REMAP_THRESHOLD, REG_COLUMN_THRESHOLD, REG_IRQ_ENABLE,
                                  REG_BIST_FAIL_SELECT, REG_INJ_CTRL, REG_INJ_WRITE_VALUE, REG_INJ_WRITE_MASK_LO,
                                  REG_INJ_WRITE_MASK_LO + 12'h4, REG_INJ_WRITE_MASK_LO + 12'h8, REG_INJ_READ_VALUE,
                                  REG_INJ_READ_MASK_LO, REG_INJ_READ_MASK_LO + 12'h4, REG_INJ_READ_MASK_LO + 12'h8, REG_MEM_SELECT};
    logic [31:0] field [16] = '{32'h1, 32'hFFFF, 32'h3F, 32'h3FF, 32'hFF, 32'h1F, 32'h001F_F00E, 32'hFF, 32'hFFFF_FFFF,
                                32'hFFFF_FFFF, 32'hFF, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF, 32'h3FF};
    logic [31:0] restore [16] = '{32'h1, 32'd256, 32'd8, 32'd64, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                  32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [3:0] strobes [6] = '{4'b0000, 4'b1110, 4'b0001, 4'b0101, 4'b1010, 4'b0110};
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] wanted;
    int misses;
    misses = 0;
    for (int r = 0; r < 16; r++) begin
      for (int s = 0; s < 6; s++) begin
        first = 32'h6B2D_9C47 & field[r];
        second = 32'h94D2_63B8 & field[r];
        for (int b = 0; b < 4; b++) begin
          wanted[8*b +: 8] = strobes[s][b] ? second[8*b +: 8] : first[8*b +: 8];
        end
        axi_write(address[r], first);
        axi_write(address[r], second, strobes[s]);
        expect_register(address[r], wanted, field[r], $sformatf("write with s_axi_wstrb %04b (Register map)", strobes[s]));
      end
      axi_write(address[r], restore[r]);
    end
    pass_line("byte strobes: every read and write register keeps the bytes whose strobe is low, for six strobe patterns");
  endtask

  // one symbol at a time, each position of both banks
  task automatic symbol_positions();
    logic [2:0] flags;
    logic [7:0] value;
    int line;
    int read_misses;
    int write_misses;
    string missed;
    axi_write(REG_COUNTER_CLEAR, 32'h0);
    read_misses = 0;
    write_misses = 0;
    missed = "";
    for (int b = 0; b < 2; b++) begin
      line = 450 + b;
      write_line(b, line, random_line());
      set_read_injection(b, line_row[b][line], 1'b0, symbols(0), 8'h01);
      for (int s = 0; s < 72; s++) begin
        value = 8'h01 << ((s + 3 * b) % 8);
        move_read_injection(symbols(s), value);
        read_line(b, line, flags);
        if (flags !== 3'b001) begin
          read_misses++;
          missed = {missed, $sformatf(" read %0d/%0d", b, s)};
        end
      end
      clear_read_injection();
    end
    for (int b = 0; b < 2; b++) begin
      line = 452 + b;
      for (int s = 0; s < 72; s++) begin
        value = 8'h80 >> ((s + 5 * b) % 8);
        arm_write_injection(symbols(s), value, -1, s == 0);
        write_line(b, line, random_line());
        read_line(b, line, flags);
        if (flags !== 3'b001) begin
          write_misses++;
          missed = {missed, $sformatf(" write %0d/%0d", b, s)};
        end
      end
      write_line(b, line, random_line());
    end
    check(read_misses == 0 && write_misses == 0, $sformatf("a single-symbol injection mask did not give a read corrected in one symbol at bank/position%s (Error injection)", missed));
    expect_counter(COUNT_HOST_CORRECTED, 288, "reads with one injected symbol at every position (Error injection)");
    expect_counter(COUNT_HOST_SYMBOLS, 288, "symbols corrected with one injected symbol at every position (Error injection)");
    pass_line("read and write injection of each of the 72 symbol positions in both banks: every read corrected in one symbol with the stored data");
  endtask

  task automatic take_counters(output longint values [15]);
    for (int i = 0; i < 15; i++) begin
      read_counter(COUNT_HOST_CORRECTED + 12'(4 * i), values[i]);
    end
  endtask

  task automatic test_errors();
    longint base_corrected;
    longint base_uncorrectable;
    longint base_symbols;
    longint base_address;
    longint base_entry;
    longint counter_value;
    logic [31:0] value;
    logic [31:0] words_before [16];
    logic [2:0] flags;
    logic [15:0] entry;
    logic [511:0] data;
    int id;
    int corrected_cases [$];
    int failing_cases [$];
    int address;
    bit seen;

    register_checks();
    set_scrub(1'b0, 256);
    symbol_positions();
    axi_write(REG_COUNTER_CLEAR, 32'h0);
    base_corrected = seen_corrected;
    base_uncorrectable = seen_uncorrectable;
    base_symbols = seen_symbols;

    // every vector: stored through write injection, read back
    for (int i = 0; i < rs_case_count; i++) begin
      address = (i * 3) % 992;
      arm_write_injection(case_mask(i), case_value(i), i, i < 3);
      id = issue(1'b1, 10'(address), case_data(i));
      wait_id(id);
      if (i < 3) begin
        expect_register(REG_INJ_CTRL, 32'h0, 32'h1, "INJ_CTRL[0] after the injected write (Error injection)");
        expect_register(REG_STATUS, 32'h0, 32'h10, "STATUS[4] after the injected write (Error injection)");
      end
      void'(issue(1'b0, 10'(address)));
      if (case_outcome(i) >= 1 && case_outcome(i) <= 4) begin
        corrected_cases.push_back(i);
      end else if (case_outcome(i) == 255) begin
        failing_cases.push_back(i);
      end
    end
    drain();
    for (int i = 0; i < rs_case_count; i++) begin
      void'(issue(1'b0, 10'((i * 3) % 992)));
    end
    drain();
    expect_counter(COUNT_HOST_CORRECTED, seen_corrected - base_corrected, "host reads with corrected symbols");
    expect_counter(COUNT_HOST_UNCORRECTABLE, seen_uncorrectable - base_uncorrectable, "host reads uncorrectable");
    expect_counter(COUNT_HOST_SYMBOLS, seen_symbols - base_symbols, "symbols corrected in host reads");
    pass_line($sformatf("%0d error vectors written with write injection and read back twice: %0d correctable (miscorrections included), %0d uncorrectable",
                        rs_case_count, corrected_cases.size(), failing_cases.size()));

    // check symbols alone
    data = random_line();
    arm_write_injection(symbols(64, 67, 69, 71), 8'h3C);
    write_line(0, 400, data);
    read_line(0, 400, flags);
    check(flags == 3'b001, "errors in check symbols alone not counted as a correction (Requests and responses)");
    arm_write_injection(symbols(70), 8'h01);
    write_line(1, 401, data);
    read_line(1, 401, flags);
    check(flags == 3'b001, "one check symbol error not flagged corrected");
    pass_line("errors in check symbols only: corrected, data unchanged");

    // back-to-back events
    axi_write(REG_IRQ_STATUS, 32'hFF);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    step(8);
    check(irq === 1'b0, "irq high with IRQ_STATUS clear");
    read_counter(COUNT_HOST_CORRECTED, base_corrected);
    read_counter(COUNT_HOST_SYMBOLS, base_symbols);
    read_counter(COUNT_HOST_UNCORRECTABLE, base_uncorrectable);
    read_counter(COUNT_ADDRESS_ERRORS, base_address);
    begin
      longint symbols_expected;
      symbols_expected = 0;
      for (int i = 0; i < 10; i++) begin
        void'(issue(1'b0, 10'((corrected_cases[i] * 3) % 992)));
        symbols_expected += case_outcome(corrected_cases[i]);
      end
      for (int i = 0; i < 4; i++) begin
        void'(issue(1'b0, 10'((failing_cases[i] * 3) % 992)));
      end
      for (int i = 0; i < 10; i++) begin
        void'(issue(1'(i % 2), 10'(992 + i), random_line()));
      end
      drain();
      expect_counter(COUNT_HOST_CORRECTED, base_corrected + 10, "ten corrected reads back to back (DR-12)");
      expect_counter(COUNT_HOST_SYMBOLS, base_symbols + symbols_expected, "symbols of ten corrected reads back to back (DR-12)");
      expect_counter(COUNT_HOST_UNCORRECTABLE, base_uncorrectable + 4, "four uncorrectable reads back to back (DR-12)");
      expect_counter(COUNT_ADDRESS_ERRORS, base_address + 10, "ten address errors back to back (DR-12)");
    end
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_HOST_UNCORRECTABLE, 32'hFF, "IRQ_STATUS after uncorrectable host reads");
    step(8);
    check(irq === 1'b1, "irq low with IRQ_STATUS[0] and IRQ_ENABLE[0] set (Register map)");
    axi_write(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after a write of 1 to bit 0");
    step(8);
    check(irq === 1'b0, "irq still high after IRQ_STATUS was cleared");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    pass_line("DR-12 counters and IRQ_STATUS on back-to-back corrected, uncorrectable and address-error responses");

    // table entries with one error, in each of the sixteen bits
    read_counter(COUNT_ENTRIES_CORRECTED, base_entry);
    data = random_line();
    write_line(0, 50, data);
    expect_entry(1'b0, 0, 50, table_entry(50), "table entry after initialization");
    expect_entry(1'b1, 0, 50, log_entry(50, 0), "log entry after initialization");
    expect_entry(1'b1, 1, 507, log_entry(OWNER_NONE, 0), "spare log entry after initialization");
    for (int b = 0; b < 16; b++) begin
      write_entry(1'b0, 0, 50, table_entry(50) ^ 16'(1 << b));
      if (b % 2 == 0) begin
        read_line(0, 50, flags);
      end else begin
        data = random_line();
        write_line(0, 50, data);
      end
    end
    write_entry(1'b0, 0, 50, table_entry(50));
    read_line(0, 50, flags);
    expect_counter(COUNT_ENTRIES_CORRECTED, base_entry + 16, "sixteen accesses through a table entry with one error (DR-13)");
    pass_line("DR-13 table entry with one error in any of its 16 bits: the corrected entry is used for reads and writes");

    // two errors and a cleared valid bit
    read_counter(COUNT_ENTRIES_UNCORRECTABLE, base_entry);
    data = random_line();
    write_line(1, 77, data);
    write_entry(1'b0, 1, 77, table_entry(77) ^ 16'h0011);
    entry_bad[1][77] = 1'b1;
    read_line(1, 77, flags);
    write_line(1, 77, random_line());
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ENTRY_UNCORRECTABLE, 32'hFF, "IRQ_STATUS after an uncorrectable table entry (DR-13)");
    write_entry(1'b0, 1, 77, table_entry(77));
    entry_bad[1][77] = 1'b0;
    read_line(1, 77, flags);
    write_entry(1'b0, 1, 78, table_entry(78, 1'b0));
    entry_bad[1][78] = 1'b1;
    read_line(1, 78, flags);
    write_entry(1'b0, 1, 78, table_entry(78));
    entry_bad[1][78] = 1'b0;
    read_line(1, 78, flags);
    expect_counter(COUNT_ENTRIES_UNCORRECTABLE, base_entry + 3, "accesses through uncorrectable table entries (DR-13)");
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_ENTRY_UNCORRECTABLE);
    pass_line("DR-13 table entry with two errors: write blocked and flagged, read flagged with zero data, IRQ_STATUS[1]; valid bit 0 treated as uncorrectable");

    // window strobes write a whole entry
    memory_write(1'b0, 1, 40, {table_entry(81), table_entry(80) ^ 16'h0101}, 4'b0010);
    memory_read(1'b0, 1, 40, value);
    check(value == {table_entry(81), table_entry(80) ^ 16'h0101}, $sformatf("MEM_DATA with strobe 0010 wrote 0x%08x; the whole low entry must be written (Table and fault-log window)", value));
    memory_write(1'b0, 1, 40, {16'hFFFF, 16'h0000}, 4'b0000);
    memory_read(1'b0, 1, 40, value);
    check(value == {table_entry(81), table_entry(80) ^ 16'h0101}, "MEM_DATA write with no strobe changed the word");
    memory_write(1'b0, 1, 40, {table_entry(81) ^ 16'h8001, 16'hFFFF}, 4'b0100);
    memory_read(1'b0, 1, 40, value);
    check(value == {table_entry(81) ^ 16'h8001, table_entry(80) ^ 16'h0101}, $sformatf("MEM_DATA with strobe 0100 wrote 0x%08x; the whole high entry must be written", value));
    memory_write(1'b0, 1, 40, {table_entry(81), table_entry(80)});
    pass_line("table window: one strobe writes its whole entry, raw bits stored and read back");

    // addresses 992 to 1023 touch no memory
    for (int w = 0; w < 8; w++) begin
      memory_read(1'b0, w % 2, 248 + w / 2 * 2, words_before[w]);
    end
    read_counter(COUNT_ADDRESS_ERRORS, base_address);
    for (int a = 992; a < 1024; a++) begin
      void'(issue(1'b0, 10'(a)));
      void'(issue(1'b1, 10'(a), random_line()));
    end
    drain();
    expect_counter(COUNT_ADDRESS_ERRORS, base_address + 64, "64 requests to addresses 992 to 1023");
    for (int w = 0; w < 8; w++) begin
      memory_read(1'b0, w % 2, 248 + w / 2 * 2, value);
      check(value === words_before[w], "a request to addresses 992 to 1023 changed an unused table word");
    end
    read_all_lines("after requests to addresses 992 to 1023");
    pass_line("addresses 992 to 1023: rsp_addr_err with zero data, counted, no line or table word changed");

    // counter clear
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    for (int i = 0; i < 15; i++) begin
      expect_register(COUNT_HOST_CORRECTED + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "counter after COUNTER_CLEAR");
    end

    // scrub writes back a corrected table entry
    // the stored vectors are overwritten first, because uncorrectable rows would reach the remap threshold
    for (int i = 0; i < rs_case_count; i++) begin
      void'(issue(1'b1, 10'((i * 3) % 992), random_line()));
    end
    drain();
    write_entry(1'b0, 0, 61, table_entry(61) ^ 16'h0200);
    set_scrub(1'b1, 4);
    begin
      longint taken;
      wait_passes(0, 2, 12000, taken);
    end
    expect_entry(1'b0, 0, 61, table_entry(61), "table entry with one error after two scrub passes (DR-13)");
    read_counter(COUNT_ENTRIES_CORRECTED, counter_value);
    check(counter_value >= 1, "scrub correction of a table entry not counted");
    read_all_lines("after two scrub passes");
    pass_line("DR-13 the scrubber writes back a table entry with one error");
  endtask

  // remap
  task automatic scrub_pointer(input int bank, output int row);
    logic [31:0] value;
    axi_read(REG_SCRUB_POINTER, value);
    row = (bank == 0) ? int'(value[8:0]) : int'(value[24:16]);
  endtask

  task automatic wait_pointer_low(input int bank, input int limit);
    int row;
    longint start;
    start = cycle;
    scrub_pointer(bank, row);
    while (row >= 48 && cycle - start < limit) begin
      step(16);
      scrub_pointer(bank, row);
    end
  endtask

  task automatic wait_rows(input int bank, input int rows, input int limit);
    int last;
    int now;
    int advance;
    longint start;
    start = cycle;
    scrub_pointer(bank, last);
    advance = 0;
    while (advance < rows && cycle - start < limit) begin
      step(16);
      scrub_pointer(bank, now);
      advance += (now - last + 512) % 512;
      last = now;
    end
    check(advance >= rows, $sformatf("bank %0d scrub pointer advanced %0d of %0d rows in %0d cycles", bank, advance, rows, limit));
  endtask

  task automatic wait_row_visited(input int bank, input int row, input int limit);
    int now;
    scrub_pointer(bank, now);
    wait_rows(bank, (row - now + 512) % 512 + 2, limit);
    step(60);
  endtask

  bit row_taken [2][512] = '{default: '{default: 1'b0}};

  task automatic pick_row_ahead(input int bank, input int distance, output int row);
    int now;
    scrub_pointer(bank, now);
    row = (now + distance) % 512;
    while (row < 2 || row >= LINES - 2 || row_taken[bank][row] || line_row[bank][row] != row) begin
      row = (row + 3) % 512;
    end
    row_taken[bank][row] = 1'b1;
  endtask

  task automatic expect_spares(input int bank0, input int bank1, input string what);
    expect_register(REG_SPARES, {11'd0, 5'(bank1), 11'd0, 5'(bank0)}, 32'h001F_001F, what);
  endtask

  task automatic hot_traffic(input int bank, input int line, input int hot_percent, input int other_bank_mode);
    generator_hot_address = line * 2 + bank;
    generator_hot_percent = hot_percent;
    generator_hot_write_percent = 85;
    generator_bank_mode = other_bank_mode;
    generator_write_percent = 50;
    generator_valid_percent = 100;
    generator_on = 1'b1;
  endtask

  task automatic stop_traffic();
    drain();
    generator_hot_address = -1;
    generator_hot_percent = 0;
    generator_bank_mode = 0;
  endtask

  task automatic remap_event(input int line, input int spare, input int moves, inout bit covered [8], inout int after_reopen);
    bit seen;
    hot_write_cycles.delete();
    long_closure_begins.delete();
    long_closure_ends.delete();
    line_relaxed[0][line] = 1'b1;
    hot_traffic(0, line, 80, 2);
    generator_hot_write_percent = 100;
    wait_irq(IRQ_REMAP_DONE, 16000, $sformatf("remap of line %0d", line), seen);
    stop_traffic();
    line_row[0][line] = spare;
    line_relaxed[0][line] = 1'b0;
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_REMAP_DONE);
    if (long_closure_begins.size() > 0) begin
      longint begin_cycle;
      longint end_cycle;
      begin_cycle = long_closure_begins[0];
      end_cycle = long_closure_ends[0];
      foreach (hot_write_cycles[i]) begin
        if (hot_write_cycles[i] < begin_cycle && begin_cycle - hot_write_cycles[i] <= 6) begin
          covered[begin_cycle - hot_write_cycles[i]] = 1'b1;
        end
        if (hot_write_cycles[i] >= end_cycle && hot_write_cycles[i] < end_cycle + 4) begin
          after_reopen++;
        end
      end
      note($sformatf("remap of line %0d to row %0d: port closed for %0d cycles", line, spare, end_cycle - begin_cycle));
    end else begin
      fail($sformatf("remap of line %0d done without closing the port (Ordering, remap copy against host traffic)", line));
    end
    expect_entry(1'b0, 0, line, table_entry(spare, 1'b1, 1'b1), "table entry of a remapped line");
    expect_entry(1'b1, 0, spare, log_entry(line, 0), "log entry of the spare");
    expect_spares(moves, 0, "spares used, one per move");
    expect_counter(COUNT_REMAPS_DONE, moves, "remaps done");
  endtask

  // an uncorrectable line left unwritten, then its spare failing after a rewrite
  task automatic expect_bank_spares(input int bank, input int count, input int other_bank, input string what);
    expect_spares(bank == 0 ? count : other_bank, bank == 0 ? other_bank : count, what);
  endtask

  task automatic uncorrectable_copy(input int bank, input int spare, input int other_bank_spares, input bit rewrite);
    int line;
    int other;
    int record;
    longint taken;
    longint remaps;
    bit seen;
    record = -1;
    for (int i = 0; i < rs_case_count && record < 0; i++) begin
      if (case_outcome(i) == 255 && count_ones72(case_mask(i)) == 6) begin
        record = i;
      end
    end
    check(record >= 0, "no vector with six symbol errors");
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    read_counter(COUNT_REMAPS_DONE, remaps);
    pick_row_ahead(bank, 40, line);
    arm_write_injection(case_mask(record), case_value(record), record);
    write_line(bank, line, case_data(record));
    wait_passes(bank, 4, 12000, taken);
    line_row[bank][line] = spare;
    expect_bank_spares(bank, spare - SPARE_FIRST + 1, other_bank_spares, "spares after four passes over an uncorrectable line left unwritten");
    expect_counter(COUNT_REMAPS_DONE, remaps + 1, "remaps of an uncorrectable line left unwritten");
    expect_entry(1'b0, bank, line, table_entry(spare, 1'b1, 1'b1), "table entry of the uncorrectable line");
    expect_entry(1'b1, bank, line, log_entry(OWNER_RETIRED, 0), "log entry of the row that first read uncorrectable");
    expect_entry(1'b1, bank, spare, log_entry(line, 0), "log entry of the spare holding the uncorrectable copy");
    pass_line($sformatf("bank %0d: uncorrectable line %0d left unwritten for four passes: moved once to spare %0d as stored, the spare not counted for the copied errors", bank, line, spare));

    // an ordinary row at the held spare's place among 16 rows is counted as any row
    scrub_pointer(bank, other);
    other = (other + 40) % 512;
    while (other < 2 || other >= LINES - 2 || row_taken[bank][other] || line_row[bank][other] != other || other % 16 != (spare - SPARE_FIRST) % 16) begin
      other = (other + 1) % 512;
    end
    row_taken[bank][other] = 1'b1;
    arm_write_injection(case_mask(record), case_value(record), record);
    write_line(bank, other, case_data(record));
    wait_passes(bank, 4, 12000, taken);
    line_row[bank][other] = spare + 1;
    expect_bank_spares(bank, spare - SPARE_FIRST + 2, other_bank_spares, $sformatf("spares after row %0d read uncorrectable beside the held spare %0d", other, spare));
    expect_entry(1'b0, bank, other, table_entry(spare + 1, 1'b1, 1'b1), "table entry of an uncorrectable line beside the held spare");
    expect_entry(1'b1, bank, spare, log_entry(line, 0), "log entry of the held spare after the row beside it moved");
    pass_line($sformatf("bank %0d: uncorrectable row %0d, at spare %0d's place among 16 rows, counted and moved to %0d while the spare is held", bank, other, spare, spare + 1));
    if (!rewrite) begin
      axi_write(REG_REMAP_THRESHOLD, 32'd1);
      return;
    end

    write_line(bank, line, case_data(record));
    set_read_injection(bank, spare, 1'b0, case_mask(record), case_value(record), record);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    wait_irq(IRQ_REMAP_DONE, 12000, "remap of a spare that fails after its line was rewritten", seen);
    line_row[bank][line] = spare + 2;
    line_record[bank][line] = record;
    clear_read_injection();
    wait_passes(bank, 2, 8000, taken);
    expect_bank_spares(bank, spare - SPARE_FIRST + 3, other_bank_spares, "spares after the rewritten spare failed and two more passes");
    expect_counter(COUNT_REMAPS_DONE, remaps + 3, "remaps after the rewritten spare failed");
    expect_entry(1'b0, bank, line, table_entry(spare + 2, 1'b1, 1'b1), "table entry after the rewritten spare failed");
    expect_entry(1'b1, bank, spare, log_entry(OWNER_RETIRED, 0), "log entry of the spare that failed after the rewrite");
    expect_entry(1'b1, bank, spare + 2, log_entry(line, 0), "log entry of the next spare");
    write_line(bank, line, random_line());
    read_all_lines("after the uncorrectable line was rewritten");
    axi_write(REG_REMAP_THRESHOLD, 32'd1);
    pass_line($sformatf("spare %0d failing uncorrectable after its line was rewritten: counted and moved to %0d, which holds the new copy as stored and keeps it", spare, spare + 2));
  endtask

  task automatic test_remap();
    bit covered [8];
    int after_reopen;
    int line;
    int row;
    int aliased;
    int upset;
    int moved [$];
    bit seen;
    longint taken;
    longint value;
    string offsets;

    axi_write(REG_REMAP_THRESHOLD, 32'd1);
    set_scrub(1'b1, 4);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    fill_lines(0, 0, LINES - 1);
    fill_lines(1, 0, 31);
    for (int i = 0; i < 8; i++) begin
      covered[i] = 1'b0;
    end
    after_reopen = 0;

    // a weak row found by its errors, moved while writes to its line arrive on most cycles
    row_taken[0][40] = 1'b1;
    set_read_injection(0, 40, 1'b0, symbols(5), 8'h10);
    remap_event(40, SPARE_FIRST, 1, covered, after_reopen);
    expect_entry(1'b1, 0, 40, log_entry(OWNER_RETIRED, 0), "log entry of the row given up");
    moved.push_back(40);

    // more moves from counts planted just ahead of the scrubber
    for (int k = 1; k < 6; k++) begin
      pick_row_ahead(0, 24, line);
      write_entry(1'b1, 0, line, log_entry(line, 2));
      remap_event(line, SPARE_FIRST + k, k + 1, covered, after_reopen);
      expect_entry(1'b1, 0, line, log_entry(OWNER_RETIRED, 0), "log entry of the row given up");
      moved.push_back(line);
    end
    offsets = "";
    for (int i = 1; i <= 6; i++) begin
      if (covered[i]) begin
        offsets = {offsets, $sformatf(" %0d", i)};
      end
    end
    read_all_lines("after six remaps with writes running");
    pass_line($sformatf("DR-1 six lines moved while written on most cycles; writes accepted%s cycles before the port closed and %0d in the first cycles after it reopened: every line reads its last write",
                        offsets, after_reopen));

    // three more passes with the first row still failing
    hot_traffic(0, 40, 10, 0);
    wait_passes(0, 3, 24000, taken);
    stop_traffic();
    expect_spares(6, 0, "spares after three more passes over a retired row (DR-2)");
    expect_counter(COUNT_REMAPS_DONE, 6, "remaps after three more passes (DR-2)");
    expect_counter(COUNT_REMAPS_REFUSED, 0, "remaps refused (DR-2)");
    expect_entry(1'b0, 0, 0, table_entry(0), "table entry of line 0 (DR-2)");
    expect_entry(1'b1, 0, 0, log_entry(0, 0), "log entry of row 0 (DR-2)");
    expect_entry(1'b1, 0, 40, log_entry(OWNER_RETIRED, 0), "retired row after three passes (DR-2)");
    read_all_lines("after three more passes");
    pass_line("DR-2 weak row 40 found by its errors after power-on, moved once, then failing for three more passes: no copy, one spare per move, line 0 untouched, every line reads its last write");

    // the spare of line 40 fails in turn
    set_read_injection(0, SPARE_FIRST, 1'b0, symbols(20), 8'h08);
    write_entry(1'b1, 0, SPARE_FIRST, log_entry(40, 1));
    remap_event(40, SPARE_FIRST + 6, 7, covered, after_reopen);
    expect_entry(1'b1, 0, SPARE_FIRST, log_entry(OWNER_RETIRED, 0), "log entry of the failed spare");
    read_all_lines("after the spare was moved");
    pass_line("DR-2 a failing spare moves its line to the next spare");
    clear_read_injection();

    // owner field upsets
    axi_write(REG_IRQ_STATUS, 32'hFF);
    pick_row_ahead(0, 30, aliased);
    while (line_row[0][aliased ^ 1] != (aliased ^ 1)) begin
      pick_row_ahead(0, 30, aliased);
    end
    write_entry(1'b1, 0, aliased, log_entry(aliased ^ 1, 5));
    pick_row_ahead(0, 40, upset);
    write_entry(1'b1, 0, upset, log_entry(upset, 0) ^ 16'h0004);
    wait_row_visited(0, (aliased > upset) ? aliased : upset, 6000);
    expect_register(REG_IRQ_STATUS, (32'h1 << IRQ_REMAP_REFUSED) | (32'h1 << IRQ_LOG_REPAIRED), 32'hFF, "IRQ_STATUS after an aliased owner and a log parity error");
    read_counter(COUNT_REMAPS_REFUSED, value);
    check(value >= 1, "remap of a row whose owner does not map to it was not refused (Scrub, classification and remap)");
    expect_counter(COUNT_LOG_PARITY, 1, "fault-log parity errors");
    expect_spares(7, 0, "spares after a refused remap");
    expect_entry(1'b0, 0, aliased, table_entry(aliased), "table entry of the row with an aliased owner");
    expect_entry(1'b0, 0, aliased ^ 1, table_entry(aliased ^ 1), "table entry of the aliased line");
    expect_entry(1'b1, 0, upset, log_entry(upset, 0), "log entry repaired after a parity error");
    write_entry(1'b1, 0, aliased, log_entry(aliased, 0));
    read_all_lines("after the owner upsets");
    pass_line($sformatf("DR-2 owner of row %0d flipped to %0d with parity kept: remap refused and reported, both lines untouched", aliased, aliased ^ 1));
    pass_line($sformatf("owner of row %0d flipped without parity: entry repaired with the owner from the table, IRQ_STATUS[6], counted once", upset));

    uncorrectable_copy(0, SPARE_FIRST + 7, 0, 1'b1);
    uncorrectable_copy(1, SPARE_FIRST, 10, 1'b0);

    // spare 498 of bank 1 fails its read back alone, then thirteen moves use up the bank's spares
    axi_write(REG_IRQ_STATUS, 32'hFF);
    read_counter(COUNT_REMAPS_DONE, value);
    set_read_injection(1, SPARE_FIRST + 2, 1'b0, symbols(9), 8'h01);
    wait_pointer_low(1, 4000);
    moved.delete();
    for (int k = 0; k < 13; k++) begin
      pick_row_ahead(1, 40 + 16 * k, row);
      write_entry(1'b1, 1, row, log_entry(row, 5));
      moved.push_back(row);
    end
    moved.sort();
    wait_irq(IRQ_SPARES_EXHAUSTED, 8000, "spares exhausted", seen);
    expect_spares(10, 16, "spares after two moves, one failed read back and thirteen moves in bank 1");
    expect_counter(COUNT_REMAPS_DONE, value + 13, "remaps done in bank 1");
    expect_entry(1'b1, 1, SPARE_FIRST + 2, log_entry(OWNER_RETIRED, 0), "bank 1 spare after a read back with an error of its own");
    foreach (moved[i]) begin
      line_row[1][moved[i]] = SPARE_FIRST + 3 + i;
      expect_entry(1'b0, 1, moved[i], table_entry(SPARE_FIRST + 3 + i, 1'b1, 1'b1), "table entry of a bank 1 line moved");
    end
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_SPARES_EXHAUSTED);
    pick_row_ahead(1, 30, upset);
    write_entry(1'b1, 1, upset, log_entry(upset, 5));
    wait_row_visited(1, upset, 8000);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SPARES_EXHAUSTED, "IRQ_STATUS[3] at later rows over the threshold (DR-15)");
    wait_passes(1, 2, 60000, taken);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SPARES_EXHAUSTED, "IRQ_STATUS[3] in the next two passes (DR-15)");
    expect_spares(10, 16, "spares of bank 1 in later passes");
    expect_counter(COUNT_REMAPS_DONE, value + 13, "remaps done after bank 1 ran out of spares");
    expect_entry(1'b0, 1, upset, table_entry(upset), "table entry of a later bank 1 row over the threshold");
    read_all_lines("after bank 1 ran out of spares");
    clear_read_injection();
    pass_line("DR-15 spare 498 of bank 1 retired for a read-back error that its copy read did not have, thirteen moves then used up the spares: reported once, no remap tried at later rows nor in the next two passes");

    // a bank 0 spare failing its read-back alone fails the second copy's read-back too, so it is retired and the line
    // takes the next spare
    axi_write(REG_IRQ_STATUS, 32'hFF);
    read_counter(COUNT_REMAPS_DONE, value);
    set_read_injection(0, SPARE_FIRST + 10, 1'b0, symbols(9), 8'h01);
    pick_row_ahead(0, 40, row);
    write_entry(1'b1, 0, row, log_entry(row, 5));
    wait_irq(IRQ_REMAP_DONE, 8000, "remap of a bank 0 row into a spare that fails its read-back", seen);
    line_row[0][row] = SPARE_FIRST + 11;
    expect_spares(12, 16, "spares after a bank 0 spare failed its read-back");
    expect_counter(COUNT_REMAPS_DONE, value + 1, "remaps done into the spare after a failed one in bank 0");
    expect_entry(1'b1, 0, SPARE_FIRST + 10, log_entry(OWNER_RETIRED, 0), "bank 0 spare after a read-back with an error of its own");
    expect_entry(1'b1, 0, SPARE_FIRST + 11, log_entry(row, 0), "log entry of the bank 0 spare taken after a failed one");
    expect_entry(1'b0, 0, row, table_entry(SPARE_FIRST + 11, 1'b1, 1'b1), "table entry of a bank 0 line moved past a failed spare");
    read_all_lines("after a bank 0 spare failed its read-back");
    clear_read_injection();
    pass_line($sformatf("spare %0d of bank 0 retired for a read-back error of its own, after its second copy: row %0d moved to spare %0d",
                        SPARE_FIRST + 10, row, SPARE_FIRST + 11));
  endtask

  // column fault
  task automatic test_column();
    int sample_rows [5] = '{0, 1, 100, 300, 495};
    longint pass_cycles;
    longint reports_before;
    longint taken;
    bit seen;
    int row;
    set_scrub(1'b1, 4);
    fill_lines(0, 0, 60);
    fill_lines(1, 400, 440);
    axi_write(REG_IRQ_STATUS, 32'hFF);

    // stuck data bit at the default thresholds
    wait_pointer_low(0, 4000);
    set_read_injection(0, 0, 1'b1, symbols(21), 8'h04);
    wait_irq(IRQ_COLUMN_FAULT, 40000, "column fault report", seen);
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_COLUMN_FAULT);
    expect_register(REG_COLUMN_FAULT_0_LO, 32'h1 << 21, 32'hFFFF_FFFF, "COLUMN_FAULT_0_LO");
    wait_passes(0, 1, 40000, pass_cycles);
    wait_passes(0, 2, 60000, taken);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_COLUMN_FAULT, "IRQ_STATUS[2] in the three passes after the report (DR-15)");
    expect_register(REG_COLUMN_FAULT_0_LO, 32'h1 << 21, 32'hFFFF_FFFF, "COLUMN_FAULT_0_LO after three more passes");
    expect_register(REG_COLUMN_FAULT_0_LO + 12'h4, 32'h0, 32'hFFFF_FFFF, "COLUMN_FAULT_0_MID");
    expect_register(REG_COLUMN_FAULT_0_LO + 12'h8, 32'h0, 32'hFF, "COLUMN_FAULT_0_HI");
    expect_register(REG_COLUMN_FAULT_1_LO, 32'h0, 32'hFFFF_FFFF, "COLUMN_FAULT_1_LO");
    expect_counter(COUNT_COLUMN_FAULTS, 1, "column faults reported over four passes (DR-15)");
    expect_counter(COUNT_REMAPS_DONE, 0, "remaps with a column fault (DR-3)");
    expect_counter(COUNT_REMAPS_REFUSED, 0, "remaps refused with a column fault");
    expect_spares(0, 0, "spares with a column fault (DR-3)");
    foreach (sample_rows[i]) begin
      expect_entry(1'b1, 0, sample_rows[i], log_entry(sample_rows[i], 0), "log entry with a reported column fault");
      expect_entry(1'b0, 0, sample_rows[i], table_entry(sample_rows[i]), "table entry with a reported column fault");
    end
    read_all_lines("with a stuck column in bank 0");
    $display("FIGURE column_pass_cycles %0d", pass_cycles);
    pass_line($sformatf("DR-3 DR-15 DR-25 stuck column at symbol 21 of bank 0: reported once in COLUMN_FAULT_0_LO, no remap and SPARES zero over three more passes, a pass takes %0d cycles", pass_cycles));
    clear_read_injection();

    // stuck check bit at REMAP_THRESHOLD 1
    axi_write(REG_REMAP_THRESHOLD, 32'd1);
    wait_pointer_low(1, 4000);
    set_read_injection(1, 0, 1'b1, symbols(70), 8'h80);
    wait_irq(IRQ_COLUMN_FAULT, 40000, "column fault report at REMAP_THRESHOLD 1", seen);
    expect_register(REG_COLUMN_FAULT_1_LO + 12'h8, 32'h40, 32'hFF, "COLUMN_FAULT_1_HI");
    wait_passes(1, 1, 40000, taken);
    expect_counter(COUNT_REMAPS_DONE, 0, "remaps with a column fault at REMAP_THRESHOLD 1 (DR-3)");
    expect_counter(COUNT_REMAPS_REFUSED, 0, "remaps refused with a column fault at REMAP_THRESHOLD 1");
    expect_counter(COUNT_COLUMN_FAULTS, 2, "column faults in both banks");
    expect_spares(0, 0, "spares with a column fault at REMAP_THRESHOLD 1 (DR-3)");
    read_all_lines("with a stuck column in bank 1");
    clear_read_injection();
    pass_line("DR-3 stuck check bit 70 of bank 1 at REMAP_THRESHOLD 1: reported in COLUMN_FAULT_1_HI, no spare used");

    // a column failing in every row, not yet reported, while a row is due for remap
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    wait_pointer_low(0, 4000);
    pick_row_ahead(0, 60, row);
    write_line(0, row, random_line());
    write_entry(1'b1, 0, row, log_entry(row, 8));
    set_read_injection(0, 0, 1'b1, symbols(40), 8'h21);
    wait_row_visited(0, row, 8000);
    line_row[0][row] = SPARE_FIRST;
    expect_spares(1, 0, "spares after a remap under a column failing in every row, not yet reported");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_REMAP_DONE, (32'h1 << IRQ_REMAP_DONE) | (32'h1 << IRQ_SPARES_EXHAUSTED),
                    "IRQ_STATUS after a remap under a column failing in every row");
    expect_entry(1'b0, 0, row, table_entry(SPARE_FIRST, 1'b1, 1'b1), "table entry of a row moved under an unreported column");
    wait_irq(IRQ_COLUMN_FAULT, 20000, "column fault report at symbol 40", seen);
    expect_register(REG_COLUMN_FAULT_0_LO + 12'h4, 32'h1 << 8, 32'hFFFF_FFFF, "COLUMN_FAULT_0_MID");
    wait_passes(0, 1, 30000, taken);
    expect_spares(1, 0, "spares in the pass after the report");
    expect_counter(COUNT_REMAPS_DONE, 1, "remaps under a column failing in every row");
    expect_entry(1'b1, 0, SPARE_FIRST, log_entry(row, 0), "log entry of the spare moved into under an unreported column");
    expect_entry(1'b1, 0, row, log_entry(OWNER_RETIRED, 0), "log entry of the row moved under an unreported column");
    read_all_lines("with a stuck column at symbol 40 of bank 0");
    clear_read_injection();
    pass_line($sformatf("row %0d at count 8 moved to spare 496 while symbol 40 failed in every row of bank 0, not yet reported: no spare retired, symbol 40 reported at the pass end", row));

    // every position reported, from four stored symbol errors in each of 18 rows per bank
    axi_write(REG_REMAP_THRESHOLD, 32'd63);
    axi_write(REG_COLUMN_THRESHOLD, 32'd1);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    read_counter(COUNT_COLUMN_FAULTS, reports_before);
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 18; g++) begin
        arm_write_injection(symbols(g, g + 18, g + 36, g + 54), 8'h21, -1, 1'b0);
        write_line(b, 120 + 2 * g, random_line());
      end
    end
    wait_passes(0, 2, 20000, taken);
    wait_passes(1, 2, 20000, taken);
    for (int b = 0; b < 2; b++) begin
      expect_register(REG_COLUMN_FAULT_0_LO + 12'(12 * b), 32'hFFFF_FFFF, 32'hFFFF_FFFF, $sformatf("COLUMN_FAULT_%0d_LO with an error in every position", b));
      expect_register(REG_COLUMN_FAULT_0_LO + 12'(12 * b + 4), 32'hFFFF_FFFF, 32'hFFFF_FFFF, $sformatf("COLUMN_FAULT_%0d_MID with an error in every position", b));
      expect_register(REG_COLUMN_FAULT_0_LO + 12'(12 * b + 8), 32'hFF, 32'hFF, $sformatf("COLUMN_FAULT_%0d_HI with an error in every position", b));
    end
    expect_counter(COUNT_COLUMN_FAULTS, reports_before + 141, "column faults with an error in every position of both banks, three reported before");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_COLUMN_FAULT, 32'h1 << IRQ_COLUMN_FAULT, "IRQ_STATUS[2] after every position was reported");
    expect_spares(1, 0, "spares with every position reported");
    read_all_lines("with every position reported");
    axi_write(REG_COLUMN_THRESHOLD, 32'd64);
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    pass_line("COLUMN_THRESHOLD 1 with four stored symbol errors in each of 18 rows per bank: all 72 positions of both banks reported, 141 new reports counted");

    uncorrectable_under_column(0, 0, 60, 66);
    uncorrectable_under_column(1, 1, 250, 69);
    uncorrectable_under_column(2, 0, 40, 45);
    column_during_remap_sweep(0, 12, 1'b1, 50);
    column_during_remap_sweep(1, 9, 1'b1, 63);
    column_during_remap_sweep(0, 30, 1'b0, 33);
  endtask

  // core reset with the bench's model wiped, waiting for the initialization to end
  task automatic core_reset_and_wait(input string what);
    core_reset_pending = 1'b1;
    rst_core_n = 1'b0;
    step(2);
    rst_core_n = 1'b1;
    while (sts_ready === 1'b1) begin
      step();
    end
    wait_ready(1500, what);
  endtask

  // an uncorrectable line due for remap while a column fails in every row of its bank, not yet reported: the line
  // takes one spare, since a copy that reads uncorrectable is not judged by its read-back (Scrub, classification and
  // remap). kind 0: count 63 planted in the row's log entry; kind 1: no planted count, the first pass reads the row
  // uncorrectable and the column starts failing after the pointer wraps; kind 2: a weak row at count 8 with four stored
  // symbol errors that the column makes five
  task automatic uncorrectable_under_column(input int kind, input int bank, input int row, input int column);
    int record;
    logic [2:0] flags;
    logic [15:0] entry;
    longint taken;
    longint passes;
    string label;
    label = (kind == 0) ? "count 63 planted" : (kind == 1) ? "count 63 from the first pass" : "weak row at count 8";
    set_scrub(1'b0, 4);
    core_reset_and_wait($sformatf("initialization before an uncorrectable row under a column (%s)", label));
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    axi_write(REG_COLUMN_THRESHOLD, 32'd64);
    record = -1;
    if (kind < 2) begin
      for (int i = 0; i < rs_case_count && record < 0; i++) begin
        if (case_outcome(i) == 255 && count_ones72(case_mask(i)) == 6 && !case_mask(i)[column]) begin
          record = i;
        end
      end
      check(record >= 0, "bench: no vector with six symbol errors outside the column");
      arm_write_injection(case_mask(record), case_value(record), record);
      write_line(bank, row, case_data(record));
      read_line(bank, row, flags);
      check(flags == 3'b010, $sformatf("bank %0d line %0d written with six symbol errors read back with flags %b, expected uncorrectable", bank, row, flags));
    end else begin
      // the reference model decodes these four errors as correctable and, with the column's error added, as
      // uncorrectable (tests/test_model.py)
      arm_write_injection(symbols(3, 11, 19, 27), 8'h21);
      write_line(bank, row, random_line());
    end
    if (kind != 1) begin
      write_entry(1'b1, bank, row, log_entry(row, kind == 0 ? 63 : 8));
      set_read_injection(bank, 0, 1'b1, symbols(column), 8'h80);
    end
    axi_write(REG_IRQ_STATUS, 32'hFF);
    set_scrub(1'b1, 4);
    if (kind == 1) begin
      wait_passes(bank, 1, 20000, taken);
      wait_pointer_low(bank, 4000);
      set_read_injection(bank, 0, 1'b1, symbols(column), 8'h80);
      expect_entry(1'b1, bank, row, log_entry(row, 63), "log entry of a row that read uncorrectable in the first pass");
      wait_passes(bank, 1, 20000, taken);
    end else begin
      wait_passes(bank, 2, 40000, taken);
    end
    read_counter(bank == 0 ? COUNT_PASSES_0 : COUNT_PASSES_1, passes);
    line_row[bank][row] = SPARE_FIRST;
    expect_bank_spares(bank, 1, 0, $sformatf("spares after an uncorrectable row under a column not yet reported (%s)", label));
    expect_register(REG_IRQ_STATUS, (32'h1 << IRQ_COLUMN_FAULT) | (32'h1 << IRQ_REMAP_DONE),
                    (32'h1 << IRQ_COLUMN_FAULT) | (32'h1 << IRQ_REMAP_DONE) | (32'h1 << IRQ_SPARES_EXHAUSTED),
                    $sformatf("IRQ_STATUS after an uncorrectable row under a column not yet reported (%s)", label));
    expect_register(REG_COLUMN_FAULT_0_LO + 12'(12 * bank + 4 * (column / 32)), 32'h1 << (column % 32), 32'hFFFF_FFFF,
                    $sformatf("COLUMN_FAULT of bank %0d after an uncorrectable row under a column (%s)", bank, label));
    expect_counter(COUNT_REMAPS_DONE, 1, $sformatf("remaps of an uncorrectable row under a column (%s)", label));
    expect_entry(1'b0, bank, row, table_entry(SPARE_FIRST, 1'b1, 1'b1), $sformatf("table entry of an uncorrectable row moved under a column (%s)", label));
    expect_entry(1'b1, bank, row, log_entry(OWNER_RETIRED, 0), $sformatf("log entry of an uncorrectable row moved under a column (%s)", label));
    expect_entry(1'b1, bank, SPARE_FIRST, log_entry(row, 0), $sformatf("log entry of the spare holding the uncorrectable copy (%s)", label));
    read_entry(1'b1, bank, SPARE_FIRST + 1, entry);
    check(entry[8:0] != OWNER_RETIRED, $sformatf("spare %0d of bank %0d retired after an uncorrectable row was moved under a column (%s)", SPARE_FIRST + 1, bank, label));
    clear_read_injection();
    if (kind < 2) begin
      // the column is a check symbol, so the copy's data symbols are the stored line's
      read_line(bank, row, flags);
      check(flags == 3'b010, $sformatf("bank %0d line %0d read from spare %0d with flags %b, expected uncorrectable", bank, row, SPARE_FIRST, flags));
    end else begin
      write_line(bank, row, random_line());
    end
    read_all_lines($sformatf("after an uncorrectable row was moved under a column (%s)", label));
    pass_line($sformatf("bank %0d row %0d holding an uncorrectable line due for remap (%s) while symbol %0d failed in every row, not yet reported: moved once to spare %0d as stored, no spare retired, symbol %0d reported, %0d passes",
                        bank, row, label, column, SPARE_FIRST, column, passes));
  endtask

  // a column that starts failing in every row of the bank while a remap copies a weak row (Scrub, classification and
  // remap): the remap must end in the first spare with no spare retired, wherever the column starts. The stored error
  // sends the copy read through a corrector, while a clean row goes straight to the spare write. offset is the number
  // of core cycles from the scrubber's enable to the launch of the INJ_CTRL write, none for a negative offset; close is
  // the closure's cycle after the enable, and response the INJ_CTRL response's cycle after the closure
  task automatic column_during_remap(input int bank, input int row, input bit stored_error, input int column, input int offset,
                                     output int close, output int response, output int closed);
    logic [31:0] control;
    logic [15:0] entry;
    logic [2:0] flags;
    longint enable_cycle;
    longint close_cycle;
    longint response_cycle;
    string kind;
    string label;
    kind = "clean row";
    if (stored_error) begin
      kind = "one stored error";
    end
    label = $sformatf("bank %0d row %0d, %s, INJ_CTRL launched %0d cycles after the scrubber's enable", bank, row, kind, offset);
    set_scrub(1'b0, 4);
    core_reset_and_wait($sformatf("initialization before a column that starts during a remap (%s)", label));
    if (read_inject_on) begin
      clear_read_injection();
    end
    if (stored_error) begin
      arm_write_injection(symbols(row % 32), 8'h5A);
    end
    write_line(bank, row, random_line());
    write_entry(1'b1, bank, row, log_entry(row, 8));
    axi_write(REG_INJ_READ_VALUE, 32'h80);
    axi_write(REG_INJ_READ_MASK_LO, symbols(column)[31:0]);
    axi_write(REG_INJ_READ_MASK_LO + 12'h4, symbols(column)[63:32]);
    axi_write(REG_INJ_READ_MASK_LO + 12'h8, {24'd0, symbols(column)[71:64]});
    axi_write(REG_IRQ_STATUS, 32'hFF);
    control = (inject_control & ~32'h001F_F00E) | {28'd0, 1'(bank), 1'b1, 1'b1, 1'b0};
    set_scrub(1'b1, 4);
    enable_cycle = cycle;

    close_cycle = -1;
    response_cycle = -1;
    closed = -1;
    fork
      if (offset >= 0) begin
        step(offset);
        axi_write(REG_INJ_CTRL, control);
        response_cycle = cycle;
      end
      begin
        while (req_ready !== 1'b0 && cycle - enable_cycle < 4000) begin
          step();
        end
        if (req_ready === 1'b0) begin
          close_cycle = cycle;
          while (req_ready !== 1'b1 && cycle - close_cycle < 2000) begin
            step();
          end
          if (req_ready === 1'b1) begin
            closed = int'(cycle - close_cycle);
          end
        end
      end
    join
    check(close_cycle >= 0, $sformatf("the port did not close for the remap (%s)", label));
    check(closed > 0, $sformatf("the port did not reopen within 2000 cycles of the remap's closure (%s)", label));
    close = int'(close_cycle - enable_cycle);
    response = int'(response_cycle - close_cycle);
    if (offset >= 0) begin
      inject_control = control;
      read_inject_on = 1'b1;
      read_inject_all = 1'b1;
      read_inject_bank = bank;
      read_inject_row = 0;
      read_inject_mask = symbols(column);
      read_inject_value = 8'h80;
      read_inject_record = -1;
    end
    step(8);

    // the spare holds the corrected copy
    line_row[bank][row] = SPARE_FIRST;
    line_stored[bank][row] = 0;
    expect_bank_spares(bank, 1, 0, $sformatf("spares after a column started during a remap (%s)", label));
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_REMAP_DONE, (32'h1 << IRQ_REMAP_DONE) | (32'h1 << IRQ_SPARES_EXHAUSTED),
                    $sformatf("IRQ_STATUS after a column started during a remap (%s)", label));
    expect_counter(COUNT_REMAPS_DONE, 1, $sformatf("remaps with a column started during the remap (%s)", label));
    expect_entry(1'b0, bank, row, table_entry(SPARE_FIRST, 1'b1, 1'b1), $sformatf("table entry of a row moved as a column started (%s)", label));
    expect_entry(1'b1, bank, row, log_entry(OWNER_RETIRED, 0), $sformatf("log entry of a row moved as a column started (%s)", label));
    expect_entry(1'b1, bank, SPARE_FIRST, log_entry(row, 0), $sformatf("log entry of the spare moved into as a column started (%s)", label));
    read_entry(1'b1, bank, SPARE_FIRST + 1, entry);
    check(entry[8:0] == OWNER_NONE, $sformatf("spare %0d of bank %0d has owner %0d after a column started during a remap, expected %0d (%s)",
                                              SPARE_FIRST + 1, bank, entry[8:0], OWNER_NONE, label));
    read_line(bank, row, flags);
    check(flags == (offset >= 0 ? 3'b001 : 3'b000), $sformatf("bank %0d line %0d read from spare %0d with flags %b (%s)", bank, row, SPARE_FIRST, flags, label));
    if (offset >= 0) begin
      clear_read_injection();
    end
  endtask

  // the closure's cycle is found by a remap with no column, and the INJ_CTRL write is then swept in steps of two core
  // cycles, one clk_cfg cycle, from a response before the closure until one after the port reopens. So the column
  // starts before the copy read, between the copy read and every read-back, and after the last one. The responses
  // after the closure must come at every clk_cfg edge, and the longest closure must exceed the shortest, to show that
  // some timings reached the spare's second copy
  task automatic column_during_remap_sweep(input int bank, input int row, input bit stored_error, input int column);
    int close;
    int response;
    int closed;
    int first_response;
    int last_response;
    int shortest;
    int longest;
    int offset;
    int timings;
    int errors_before;
    int first_after;
    int widest_gap;
    string kind;
    kind = "clean row";
    if (stored_error) begin
      kind = "one stored error";
    end
    errors_before = error_count;
    column_during_remap(bank, row, stored_error, column, -1, close, response, closed);
    shortest = closed;
    longest = closed;
    first_response = 0;
    last_response = -1 << 30;
    timings = 0;
    first_after = -1;
    widest_gap = 0;
    offset = (close > 14) ? close - 14 : 0;
    while (last_response <= longest && timings < 200 && error_count == errors_before) begin
      column_during_remap(bank, row, stored_error, column, offset, close, response, closed);
      first_response = (timings == 0) ? response : first_response;
      if (response >= 0 && first_after < 0) begin
        first_after = response;
      end else if (response >= 0 && response - last_response > widest_gap) begin
        widest_gap = response - last_response;
      end
      last_response = response;
      shortest = (closed < shortest) ? closed : shortest;
      longest = (closed > longest) ? closed : longest;
      offset += 2;
      timings++;
    end
    check(first_response < 0, $sformatf("the first INJ_CTRL response came %0d cycles after the closure, not before it", first_response));
    check(longest > shortest, $sformatf("bank %0d row %0d: every closure took %0d cycles, so no timing reached the second copy", bank, row, longest));
    check(first_after >= 0 && first_after <= 2 && widest_gap <= 2,
          $sformatf("INJ_CTRL responses after the closure start at %0d cycles with gaps up to %0d, not at every clk_cfg edge", first_after, widest_gap));
    pass_line($sformatf("bank %0d row %0d (%s) due for remap while symbol %0d started failing in every row, INJ_CTRL answered %0d to %0d cycles after the closure in %0d timings: moved to spare %0d each time, no spare retired, closures of %0d to %0d cycles",
                        bank, row, kind, column, first_response, last_response, timings,
                        SPARE_FIRST, shortest, longest));
  endtask

  // spacing of one-cycle closures
  task automatic closure_spacing(input int first, output int low, output int high);
    low = 0;
    high = 0;
    for (int i = first + 1; i < short_closure_begins.size(); i++) begin
      int spacing;
      spacing = int'(short_closure_begins[i] - short_closure_begins[i - 1]);
      low = (i == first + 1 || spacing < low) ? spacing : low;
      high = (spacing > high) ? spacing : high;
    end
    note($sformatf("%0d one-cycle closures, %0d to %0d cycles apart", short_closure_begins.size() - first, low, high));
  endtask

  // scrub row period, idle port
  task automatic scrub_period(input int interval, input int rows, output int cycles [2], output int counted [2]);
    logic [31:0] value;
    int first [2];
    int now [2];
    longint start [2];
    bit started [2];
    bit finished [2];
    longint begin_cycle;
    set_scrub(1'b1, interval);
    step(2 * interval + 40);
    axi_read(REG_SCRUB_POINTER, value);
    first[0] = int'(value[8:0]);
    first[1] = int'(value[24:16]);
    started = '{1'b0, 1'b0};
    finished = '{1'b0, 1'b0};
    cycles = '{0, 0};
    counted = '{0, 0};
    begin_cycle = cycle;
    while (!(finished[0] && finished[1]) && cycle - begin_cycle < 4 * interval * rows + 4000) begin
      axi_read(REG_SCRUB_POINTER, value);
      now[0] = int'(value[8:0]);
      now[1] = int'(value[24:16]);
      for (int b = 0; b < 2; b++) begin
        if (!started[b] && now[b] != first[b]) begin
          started[b] = 1'b1;
          first[b] = now[b];
          start[b] = axi_read_cycle;
        end else if (started[b] && !finished[b] && (now[b] - first[b] + 512) % 512 >= rows) begin
          finished[b] = 1'b1;
          counted[b] = (now[b] - first[b] + 512) % 512;
          cycles[b] = int'(axi_read_cycle - start[b]);
        end
      end
    end
  endtask

  // scrub
  task automatic test_scrub();
    int pointer_start;
    int pointer_end;
    longint passes0_start;
    longint passes0_end;
    longint passes1_start;
    longint passes1_end;
    int closures_start;
    int long_closures_start;
    int short_start;
    int spacing_low;
    int spacing_high;
    int window_waits [2];
    int advance;
    int row;
    int upset;
    longint taken;
    longint value;
    logic [31:0] word;
    logic [511:0] data;
    logic [2:0] flags;
    bit seen;

    // one row every SCRUB_INTERVAL cycles, for intervals that set bits 0 to 9, and every 4 cycles below 4
    begin
      int intervals [6] = '{1, 3, 7, 120, 256, 677};
      int rows [6] = '{100, 100, 100, 20, 8, 3};
      int acting;
      int cycles [2];
      int counted [2];
      string listing;
      listing = "";
      for (int i = 0; i < 6; i++) begin
        scrub_period(intervals[i], rows[i], cycles, counted);
        acting = (intervals[i] < 4) ? 4 : intervals[i];
        for (int b = 0; b < 2; b++) begin
          listing = {listing, $sformatf(" %0d:%0d/%0d", intervals[i], cycles[b], counted[b])};
          check(counted[b] > 0 && cycles[b] >= counted[b] * acting - 24 && cycles[b] <= counted[b] * acting + 24,
                $sformatf("bank %0d read %0d rows in %0d cycles at SCRUB_INTERVAL %0d (Scrub, classification and remap)", b, counted[b], cycles[b], intervals[i]));
        end
      end
      pass_line($sformatf("idle port: scrub rows read every SCRUB_INTERVAL cycles, and every 4 cycles below 4, interval:cycles/rows for banks 0 and 1%s", listing));
    end

    set_scrub(1'b1, 4);
    fill_lines(0, 0, 200);
    fill_lines(1, 0, 200);

    // a stream to bank 0 alone
    generator_bank_mode = 1;
    generator_write_percent = 50;
    generator_valid_percent = 100;
    generator_on = 1'b1;
    step(50);
    scrub_pointer(0, pointer_start);
    read_counter(COUNT_PASSES_0, passes0_start);
    read_counter(COUNT_PASSES_1, passes1_start);
    closures_start = closure_count;
    long_closures_start = long_closure_count;
    short_start = short_closure_begins.size();
    step(6000);
    closure_spacing(short_start, spacing_low, spacing_high);
    scrub_pointer(0, pointer_end);
    read_counter(COUNT_PASSES_0, passes0_end);
    read_counter(COUNT_PASSES_1, passes1_end);
    stop_traffic();
    advance = (pointer_end - pointer_start + 512) % 512 + 512 * int'(passes0_end - passes0_start);
    check(advance >= 4, $sformatf("bank 0 scrub pointer advanced %0d rows in 6,000 cycles of traffic to bank 0 alone (DR-14)", advance));
    check(passes1_end - passes1_start >= 2, $sformatf("bank 1 completed %0d scrub passes in 6,000 cycles at interval 4 (DR-14)", passes1_end - passes1_start));
    check(closure_count - closures_start >= 4, $sformatf("%0d one-cycle port closures in 6,000 cycles of a one-bank stream (Scrub, classification and remap)", closure_count - closures_start));
    check(long_closure_count == long_closures_start, "the port closed for more than one cycle for a starved scrubber");
    pass_line($sformatf("DR-14 stream to bank 0 alone: bank 0 scrubber advanced %0d rows, bank 1 completed %0d passes, %0d one-cycle closures", advance, passes1_end - passes1_start, closure_count - closures_start));
    $display("FIGURE starved_closure_spacing %0d", spacing_high);
    check(spacing_low >= 1024 && spacing_high <= 1024 + 40, $sformatf("one-cycle closures of a one-bank stream %0d to %0d cycles apart; a starved scrubber closes the port after 1,024 cycles without a row (Scrub, classification and remap)", spacing_low, spacing_high));

    // a stream to bank 1 alone, then table window reads under one-bank streams
    generator_bank_mode = 2;
    generator_on = 1'b1;
    step(50);
    scrub_pointer(1, pointer_start);
    short_start = short_closure_begins.size();
    step(3300);
    scrub_pointer(1, pointer_end);
    closure_spacing(short_start, spacing_low, spacing_high);
    check(pointer_end != pointer_start, "bank 1 scrub pointer did not move in 3,300 cycles of traffic to bank 1 alone (DR-14)");
    check(spacing_low >= 1024 && spacing_high <= 1024 + 40, $sformatf("one-cycle closures of a stream to bank 1 %0d to %0d cycles apart (Scrub, classification and remap)", spacing_low, spacing_high));
    // bank 0's read runs with the scrubber off, so that no starvation closure frees the table
    for (int b = 1; b >= 0; b--) begin
      if (b == 0) begin
        set_scrub(1'b0, 4);
      end
      generator_bank_mode = 1 + b;
      generator_on = 1'b1;
      step(300);
      memory_read(1'b0, b, 100, word);
      window_waits[b] = int'(axi_read_cycle - axi_address_cycle);
      check(word == {table_entry(201), table_entry(200)}, $sformatf("table word 100 of bank %0d read under a stream to that bank: 0x%08x (Table and fault-log window)", b, word));
      stop_traffic();
    end
    set_scrub(1'b1, 4);
    $display("FIGURE window_wait_cycles %0d", (window_waits[0] > window_waits[1]) ? window_waits[0] : window_waits[1]);
    check(window_waits[0] >= 1024 && window_waits[0] <= 1024 + 40, $sformatf("table window read under a stream to bank 0 with the scrubber off took %0d cycles; it waits 1,024 cycles, then the port closes for one cycle (Requests and responses)", window_waits[0]));
    pass_line($sformatf("stream to bank 1 alone: one-cycle closures %0d to %0d cycles apart; table window reads completed under one-bank streams after %0d cycles (bank 0, scrubber off) and %0d cycles (bank 1)",
                        spacing_low, spacing_high, window_waits[0], window_waits[1]));

    // errors in rows 2k and 2k+1 scrubbed back to back
    scrub_pointer(1, row);
    row = (row + 120) % 512;
    if (row > 480) begin
      row = 20;
    end
    row = row & ~1;
    arm_write_injection(symbols(3), 8'h11);
    write_line(1, row, random_line());
    arm_write_injection(symbols(4, 50), 8'h22);
    write_line(1, row + 1, random_line());
    begin
      int pointer;
      longint start;
      start = cycle;
      scrub_pointer(1, pointer);
      while (!((pointer - row + 512) % 512 >= 2 && (pointer - row + 512) % 512 < 300) && cycle - start < 8000) begin
        step(16);
        scrub_pointer(1, pointer);
      end
    end
    step(100);
    memory_read(1'b1, 1, row / 2, word);
    check(word == {log_entry(row + 1, 2), log_entry(row, 1)}, $sformatf("log word %0d of bank 1 reads 0x%08x after rows %0d and %0d were corrected, expected 0x%08x (DR-20)",
                                                                       row / 2, word, row, row + 1, {log_entry(row + 1, 2), log_entry(row, 1)}));
    read_line(1, row, flags);
    read_line(1, row + 1, flags);
    pass_line($sformatf("DR-20 rows %0d and %0d with one and two symbol errors scrubbed back to back: log word holds both counts", row, row + 1));

    // count saturating at 63 below the threshold
    axi_write(REG_REMAP_THRESHOLD, 32'd63);
    pick_row_ahead(1, 100, row);
    write_entry(1'b1, 1, row, log_entry(row, 62));
    arm_write_injection(symbols(7, 40), 8'h5C);
    write_line(1, row, random_line());
    wait_row_visited(1, row, 4000);
    expect_entry(1'b1, 1, row, log_entry(row, 63), "log entry of a row at count 62 after two more corrected symbols (Fault-log entries)");
    expect_spares(0, 0, "spares after a count reached 63 below the threshold");
    read_line(1, row, flags);
    check(flags == 3'b000, $sformatf("row %0d does not read clean after its scrub write-back", row));
    write_entry(1'b1, 1, row, log_entry(row, 0));
    pass_line($sformatf("row %0d at count 62 with two symbol errors: count saturates at 63, no remap below the threshold", row));

    // host writes against pending write-backs
    axi_write(REG_REMAP_THRESHOLD, 32'd63);
    set_read_injection(1, 333, 1'b0, symbols(30), 8'h22);
    hot_traffic(1, 333, 25, 1);
    generator_hot_write_percent = 50;
    wait_passes(1, 2, 16000, taken);
    stop_traffic();
    read_all_lines("after host writes raced scrub write-backs");
    clear_read_injection();
    pass_line("DR-11 host writes every few cycles to a row that the scrubber corrects: the host data stays");

    // a copy into a spare with a pending write-back
    axi_write(REG_COLUMN_THRESHOLD, 32'd1);
    axi_write(REG_REMAP_THRESHOLD, 32'd8);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    set_read_injection(1, 400, 1'b0, symbols(12), 8'h08);
    wait_irq(IRQ_COLUMN_FAULT, 16000, "column fault from one row at COLUMN_THRESHOLD 1", seen);
    expect_register(REG_COLUMN_FAULT_1_LO, 32'h1 << 12, 32'hFFFF_FFFF, "COLUMN_FAULT_1_LO");

    // the report clears every row count of the bank, so the count is planted only after the next pass has begun
    wait_rows(1, 16, 2000);
    set_read_injection(1, SPARE_FIRST, 1'b0, symbols(12), 8'h08);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    write_entry(1'b0, 1, 150, table_entry(SPARE_FIRST + 1, 1'b1, 1'b1));
    write_entry(1'b1, 1, 150, log_entry(OWNER_RETIRED, 0));
    write_entry(1'b1, 1, SPARE_FIRST + 1, log_entry(150, 20));
    line_data[1][150] = '0;
    line_row[1][150] = SPARE_FIRST + 1;
    line_relaxed[1][150] = 1'b1;
    data = random_line();
    write_line(1, 150, data);
    read_line(1, 150, flags);
    wait_irq(IRQ_REMAP_DONE, 16000, "remap of line 150 into spare 496", seen);
    line_row[1][150] = SPARE_FIRST;
    line_relaxed[1][150] = 1'b0;
    expect_entry(1'b0, 1, 150, table_entry(SPARE_FIRST, 1'b1, 1'b1), "table entry of line 150 after its copy");
    expect_entry(1'b1, 1, SPARE_FIRST, log_entry(150, 0), "log entry of spare 496 after the copy");
    expect_entry(1'b1, 1, SPARE_FIRST + 1, log_entry(OWNER_RETIRED, 0), "log entry of row 497 after the copy");
    read_line(1, 150, flags);
    read_all_lines("after a copy into a spare that the scrubber had just read");
    clear_read_injection();
    axi_write(REG_COLUMN_THRESHOLD, 32'd64);
    pass_line("DR-11 spare 496 scrub-read with an error just before line 150 was copied into it: the copy stays");

    // an uncorrectable row, copied as stored
    upset = -1;
    for (int i = 0; i < rs_case_count && upset < 0; i++) begin
      if (case_outcome(i) == 255 && count_ones72(case_mask(i)) == 5 && case_value(i) != 0) begin
        upset = i;
      end
    end
    check(upset >= 0, "no vector with five symbol errors");
    write_line(0, 300, case_data(upset));
    set_read_injection(0, 300, 1'b0, case_mask(upset), case_value(upset), upset);
    read_line(0, 300, flags);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    read_counter(COUNT_SCRUB_UNCORRECTABLE, value);
    wait_irq(IRQ_REMAP_DONE, 16000, "remap of an uncorrectable row", seen);
    line_row[0][300] = SPARE_FIRST;
    line_record[0][300] = upset;
    begin
      longint after;
      read_counter(COUNT_SCRUB_UNCORRECTABLE, after);
      check(after > value, "uncorrectable scrub read not counted");
    end
    expect_entry(1'b0, 0, 300, table_entry(SPARE_FIRST, 1'b1, 1'b1), "table entry of an uncorrectable line after its copy");
    read_line(0, 300, flags);
    check(flags == 3'b010, "an uncorrectable line copied to a spare does not read uncorrectable (Scrub, classification and remap)");
    data = random_line();
    write_line(0, 300, data);
    read_line(0, 300, flags);
    check(flags == 3'b000, "a rewritten line on a spare does not read clean");
    clear_read_injection();
    pass_line("uncorrectable row with five symbol errors: moved to a spare as stored, reads uncorrectable until rewritten, then clean");

    // log parity errors repaired from the table
    read_counter(COUNT_LOG_PARITY, value);
    axi_write(REG_IRQ_STATUS, 32'hFF);
    write_entry(1'b1, 1, SPARE_FIRST, log_entry(150, 0) ^ 16'h0008);
    write_entry(1'b1, 0, SPARE_FIRST + 1, log_entry(OWNER_NONE, 0) ^ 16'h0001);
    write_entry(1'b1, 0, 12, log_entry(12, 0) ^ 16'h0200);
    wait_passes(0, 2, 16000, taken);
    wait_passes(1, 1, 16000, taken);
    expect_entry(1'b1, 1, SPARE_FIRST, log_entry(150, 0), "log entry of spare 496 of bank 1 repaired (owner from the table search)");
    expect_entry(1'b1, 0, SPARE_FIRST + 1, log_entry(OWNER_NONE, 0), "log entry of an unused spare repaired");
    expect_entry(1'b1, 0, 12, log_entry(12, 0), "log entry of row 12 repaired");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_LOG_REPAIRED, 32'h1 << IRQ_LOG_REPAIRED, "IRQ_STATUS[6] after log parity repairs");
    expect_counter(COUNT_LOG_PARITY, value + 3, "fault-log parity errors");
    read_all_lines("after log repairs");
    pass_line("log parity errors repaired: owner 150 found by the table search in bank 1, 511 for an unused spare, row 12 for itself");

    // scrubber off for longer than any interval, so its next row is due as soon as it is on
    begin
      int first_rows [2];
      int next_rows [2];
      logic [31:0] pointers;
      longint enabled;
      bit moved;
      set_scrub(1'b1, 4);
      step(50);
      set_scrub(1'b0, 1024);
      axi_read(REG_SCRUB_POINTER, pointers);
      first_rows = '{int'(pointers[8:0]), int'(pointers[24:16])};
      step(65536 + 300);
      axi_read(REG_SCRUB_POINTER, pointers);
      check(pointers[8:0] == first_rows[0] && pointers[24:16] == first_rows[1], "scrub pointers moved with CTRL[0] low");
      axi_write(REG_CTRL, 32'h1);
      scrub_active = 1'b1;
      enabled = axi_write_cycle;
      moved = 1'b0;
      while (!moved && cycle - enabled < 400) begin
        axi_read(REG_SCRUB_POINTER, pointers);
        next_rows = '{int'(pointers[8:0]), int'(pointers[24:16])};
        moved = next_rows[0] != first_rows[0] && next_rows[1] != first_rows[1];
      end
      check(moved && axi_read_cycle - enabled < 120, $sformatf("after 65,836 cycles with the scrubber off, the first rows at SCRUB_INTERVAL 1024 were read %0d cycles after CTRL[0] rose (Scrub, classification and remap)",
                                                              axi_read_cycle - enabled));
      pass_line($sformatf("scrubber off for 65,836 cycles: both banks read their next row within %0d cycles of CTRL[0] rising", axi_read_cycle - enabled));
      set_scrub(1'b1, 256);
    end
  endtask

  // back-pressure
  task automatic test_backpressure();
    int ids [12];
    longint start;
    set_read_injection(1, 0, 1'b1, symbols(2, 66), 8'h99);
    generator_bank_mode = 0;
    generator_write_percent = 40;
    generator_valid_percent = 80;
    generator_address_error_percent = 3;
    response_mode = 2;
    generator_on = 1'b1;
    step(8000);
    response_mode = 1;
    response_percent = 50;
    step(4000);
    response_mode = 0;
    drain();
    generator_address_error_percent = 0;
    pass_line($sformatf("back-pressure: %0d requests under long and random rsp_ready stalls, largest occupancy %0d, completion order and fields checked", accepted_count, max_places));

    // the port closes when every response place is taken
    response_mode = 3;
    step(2);
    for (int i = 0; i < 12; i++) begin
      ids[i] = issue(i % 3 == 0, {9'(10 + i), 1'(i % 2)}, random_line());
    end
    step(40);
    check(outstanding == PLACES, $sformatf("%0d requests accepted with rsp_ready low, the port must admit exactly %0d (Requests and responses)", outstanding, PLACES));
    for (int i = 1; i < PLACES; i++) begin
      check(accept_cycle_id.exists(ids[i]) && accept_cycle_id[ids[i]] == accept_cycle_id[ids[0]] + i, "the ten requests were not accepted on consecutive cycles");
    end
    check(req_ready === 1'b0, "req_ready high with every response place taken");
    step(100);
    check(outstanding == PLACES && req_ready === 1'b0, "a request was admitted while every place was taken");
    freed_place_admission(ids[10], ids[11]);
    response_mode = 0;
    drain();
    clear_read_injection();
    pass_line("req_ready falls when 10 places are taken and stays low until a response leaves");
    corrected_share_rate();
  endtask

  // rsp_ready high for one edge with every place taken
  task automatic freed_place_admission(input int waiting, input int behind);
    longint taken;
    longint leave_edge;
    taken = response_count;
    @(negedge clk_core);
    response_mode = 0;
    @(negedge clk_core);
    response_mode = 3;
    step();
    leave_edge = cycle;
    check(response_count == taken + 1, $sformatf("%0d responses left in one edge of rsp_ready high, expected 1", response_count - taken));
    step(20);
    check(accept_cycle_id.exists(waiting) && accept_cycle_id[waiting] == leave_edge + 1,
          $sformatf("a response left at edge %0d with every place taken, and the waiting request was accepted at edge %0d, expected %0d (Requests and responses)",
                    leave_edge, accept_cycle_id.exists(waiting) ? accept_cycle_id[waiting] : -1, leave_edge + 1));
    check(outstanding == PLACES && !accept_cycle_id.exists(behind) && req_ready === 1'b0, "the freed place admitted more than one request");
  endtask

  // reads at full rate, every eighth one corrected
  task automatic corrected_share_rate();
    int first;
    int last;
    int rate;
    int line;
    int corrected;
    logic [31:0] draw;
    corrected = 0;
    set_scrub(1'b0, 256);
    for (int j = 0; j < 8; j++) begin
      arm_write_injection(symbols(3 + 7 * j), 8'h5A, -1, j == 0);
      write_line(1, 300 + j, random_line());
    end
    step(20);
    first = next_id;
    for (int i = 0; i < 4000; i++) begin
      line = (i % 8 == 7) ? 300 + (i / 8) % 8 : 100 + (i / 2) % 150;
      last = issue(1'b0, {9'(line), 1'(i % 2)});
    end
    drain();
    rate = int'(longint'(last - first) * 1000 / (accept_cycle_id[last] - accept_cycle_id[first]));
    check(rate >= 1000, $sformatf("reads alternating banks with one in eight corrected admitted %0d per 1000 cycles, the interface states one per cycle up to 13%% (Requests and responses)", rate));
    pass_line($sformatf("4000 reads with one in eight corrected, rsp_ready high: %0d per 1000 cycles", rate));

    // the same stream with the corrected reads drawn at random, a quarter of the bank 1 reads
    draw = 32'h2545_f491;
    first = next_id;
    for (int i = 0; i < 4000; i++) begin
      draw ^= draw << 13;
      draw ^= draw >> 17;
      draw ^= draw << 5;
      line = (i % 2 == 1 && draw % 1000 < 260) ? 300 + (i / 8) % 8 : 100 + (i / 2) % 150;
      if (line >= 300) corrected++;
      last = issue(1'b0, {9'(line), 1'(i % 2)});
    end
    drain();
    rate = int'(longint'(last - first) * 1000 / (accept_cycle_id[last] - accept_cycle_id[first]));
    note($sformatf("4000 reads with %0d corrected at random, rsp_ready high: %0d per 1000 cycles", corrected, rate));
    set_scrub(1'b1, 256);
  endtask

  // resets
  task automatic expect_first_access(input string what, input int wanted);
    longint start;
    start = cycle;
    while (first_accept_cycle < 0 && cycle - start < 100) begin
      step();
    end
    check(first_accept_cycle >= 0 && first_accept_cycle == first_ready_cycle,
          $sformatf("%s: the waiting request was accepted at cycle %0d, req_ready first rose for cycle %0d", what, first_accept_cycle, first_ready_cycle));
    check(first_accept_cycle - first_high_cycle == wanted,
          $sformatf("%s: the waiting request was accepted at the %0dth clk_core edge after the first edge with the reset input high, expected the %0dth (Resets)",
                    what, first_accept_cycle - first_high_cycle, wanted));
    watch_first_ready = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [255:0] out;
    logic [2:0] flags;
    longint count_before;
    longint release_cycle;
    int ready_errors;

    // power-on reset in mid-traffic
    axi_write(REG_SCRUB_INTERVAL, 32'd77);
    axi_write(REG_IRQ_ENABLE, 32'h81);
    tap_move(1'b0);
    tap_instruction(IR_BYPASS);
    generator_bank_mode = 0;
    generator_write_percent = 50;
    generator_valid_percent = 100;
    generator_on = 1'b1;
    step(300);
    core_reset_pending = 1'b1;
    #(period_ns * 0.37);
    por_n = 1'b0;
    #1;
    check(rsp_valid === 1'b0 && req_ready === 1'b0 && sts_ready === 1'b0, "rsp_valid, req_ready or sts_ready still high after por_n fell (Resets)");
    step(6);
    #(period_ns * 0.3);
    reset_label = "por_n";
    por_n = 1'b1;
    first_accept_cycle = -1;
    first_ready_cycle = -1;
    watch_first_ready = 1'b1;
    wait_ready(1500, "initialization after por_n");
    expect_first_access("power-on reset", POR_TO_ACCEPT);
    step(50);
    stop_traffic();
    forget_cfg_shadows();
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'hFFFF, "SCRUB_INTERVAL after por_n");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after por_n");
    tap_move(1'b0);
    tap_read_idcode("after por_n the TAP selects IDCODE");
    read_all_lines("after por_n");
    pass_line($sformatf("por_n alone in mid-traffic: responses lost, the waiting request accepted in the first ready cycle, %0d edges after the first with por_n high, configuration and TAP reset", POR_TO_ACCEPT));

    // por_n low for a quarter of a cycle, between two clk_core edges
    axi_write(REG_SCRUB_INTERVAL, 32'd88);
    axi_write(REG_IRQ_ENABLE, 32'h80);
    tap_instruction(IR_BYPASS);
    generator_on = 1'b1;
    step(300);
    core_reset_pending = 1'b1;
    #(period_ns * 0.06);
    por_n = 1'b0;
    #(period_ns * 0.25);
    reset_label = "por_n for a quarter cycle";
    por_n = 1'b1;
    first_accept_cycle = -1;
    first_ready_cycle = -1;
    watch_first_ready = 1'b1;
    #(period_ns * 0.05);
    check(rsp_valid === 1'b0 && req_ready === 1'b0 && sts_ready === 1'b0, "rsp_valid, req_ready or sts_ready high after a por_n pulse between two clk_core edges (Resets)");
    wait_ready(1500, "initialization after a short por_n pulse");
    expect_first_access("short power-on reset", POR_TO_ACCEPT);
    step(50);
    stop_traffic();
    forget_cfg_shadows();
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'hFFFF, "SCRUB_INTERVAL after a short por_n pulse");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after a short por_n pulse");
    tap_move(1'b0);
    tap_read_idcode("after a short por_n pulse the TAP selects IDCODE");
    read_all_lines("after a short por_n pulse");
    pass_line($sformatf("por_n low for a quarter of a clk_core cycle in mid-traffic, no clock edge inside: every domain reset, initialization run, the waiting request accepted %0d edges after release, lines zero", POR_TO_ACCEPT));

    // core reset in mid-traffic with a table read held over the initialization
    axi_write(REG_SCRUB_INTERVAL, 32'd99);
    axi_write(REG_REMAP_THRESHOLD, 32'd5);
    axi_write(REG_COLUMN_THRESHOLD, 32'd200);
    axi_write(REG_IRQ_ENABLE, 32'h80);
    axi_write(REG_INJ_WRITE_VALUE, 32'h5A);
    axi_write(REG_BIST_FAIL_SELECT, 32'd3);
    write_entry(1'b0, 0, 20, table_entry(20) ^ 16'h0003);
    entry_bad[0][20] = 1'b1;
    read_line(0, 20, flags);
    void'(issue(1'b0, 10'd1001));
    drain();
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ENTRY_UNCORRECTABLE, 32'hFF, "IRQ_STATUS before the core reset");
    axi_write(REG_MEM_SELECT, 32'd10);
    generator_on = 1'b1;
    step(200);
    core_reset_pending = 1'b1;
    rst_core_n = 1'b0;
    step();
    forked_done = 1'b0;
    fork
      begin
        axi_read(REG_MEM_DATA, value);
        forked_done = 1'b1;
      end
    join_none
    step(12);
    check(!forked_done, "bench: the table read finished while rst_core_n was low");
    reset_label = "rst_core_n";
    rst_core_n = 1'b1;
    first_accept_cycle = -1;
    first_ready_cycle = -1;
    watch_first_ready = 1'b1;
    wait_ready(1500, "initialization after rst_core_n");
    expect_first_access("core reset", CORE_RESET_TO_ACCEPT);
    while (!forked_done) begin
      step();
    end
    check(value == {table_entry(21), table_entry(20)}, $sformatf("table word 10 read during rst_core_n returned 0x%08x, expected the initialized 0x%08x (DR-21)", value, {table_entry(21), table_entry(20)}));
    check(axi_read_cycle + 2 >= sts_ready_rise_cycle, $sformatf("table read during rst_core_n completed at cycle %0d, before the initialization ended at %0d (DR-21)", axi_read_cycle, sts_ready_rise_cycle));
    step(50);
    stop_traffic();
    expect_register(REG_SCRUB_INTERVAL, 32'd99, 32'hFFFF, "SCRUB_INTERVAL kept through rst_core_n");
    expect_register(REG_REMAP_THRESHOLD, 32'd5, 32'h3F, "REMAP_THRESHOLD kept through rst_core_n");
    expect_register(REG_COLUMN_THRESHOLD, 32'd200, 32'h3FF, "COLUMN_THRESHOLD kept through rst_core_n");
    expect_register(REG_IRQ_ENABLE, 32'h80, 32'hFF, "IRQ_ENABLE kept through rst_core_n");
    expect_register(REG_INJ_WRITE_VALUE, 32'h5A, 32'hFF, "INJ_WRITE_VALUE kept through rst_core_n");
    expect_register(REG_BIST_FAIL_SELECT, 32'd3, 32'h1F, "BIST_FAIL_SELECT kept through rst_core_n");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after rst_core_n");
    expect_counter(COUNT_ADDRESS_ERRORS, 0, "address errors after rst_core_n");
    expect_counter(COUNT_ENTRIES_UNCORRECTABLE, 0, "uncorrectable table entries after rst_core_n");
    read_all_lines("after rst_core_n, every line reads zero");
    pass_line($sformatf("DR-21 rst_core_n alone in mid-traffic: a table read issued during the reset completed after the initialization with the initialized word; configuration kept, status and counters cleared, the waiting request accepted in the first ready cycle, %0d edges after the first with rst_core_n high", CORE_RESET_TO_ACCEPT));

    // rst_core_n sampled low at exactly one edge, responses held and reads in flight
    axi_write(REG_SCRUB_INTERVAL, 32'd123);
    write_entry(1'b0, 1, 33, table_entry(33) ^ 16'h0030);
    entry_bad[1][33] = 1'b1;
    read_line(1, 33, flags);
    void'(issue(1'b0, 10'd1010));
    drain();
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ENTRY_UNCORRECTABLE, 32'hFF, "IRQ_STATUS before the one-cycle core reset");
    arm_write_injection(symbols(5), 8'h11);
    generator_write_percent = 0;
    response_mode = 3;
    step(2);
    generator_on = 1'b1;
    step(8);
    check(rsp_valid === 1'b1 && outstanding >= 6 && outstanding < PLACES, $sformatf("bench: %0d requests outstanding before the one-cycle core reset, rsp_valid %b", outstanding, rsp_valid));
    core_reset_pending = 1'b1;
    reset_label = "rst_core_n for one cycle";
    rst_core_n = 1'b0;
    step();
    rst_core_n = 1'b1;
    release_cycle = cycle;
    while ((sts_ready !== 1'b0 || rsp_valid !== 1'b0) && cycle - release_cycle < 8) begin
      step();
    end
    check(sts_ready === 1'b0 && rsp_valid === 1'b0, "rst_core_n sampled low at one edge: sts_ready or rsp_valid still high 8 cycles later (Resets)");
    while (outstanding != 0 && cycle - release_cycle < 20) begin
      step();
    end
    response_mode = 0;
    wait_ready(1500, "initialization after rst_core_n low for one cycle");
    step(50);
    stop_traffic();
    generator_write_percent = 50;
    write_entry(1'b0, 1, 33, table_entry(33));
    expect_register(REG_STATUS, 32'h1, 32'h1F, "STATUS after a one-cycle core reset, write injection no longer armed (Error injection)");
    expect_register(REG_SCRUB_INTERVAL, 32'd123, 32'hFFFF, "SCRUB_INTERVAL kept through a one-cycle rst_core_n");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after a one-cycle rst_core_n");
    expect_counter(COUNT_ADDRESS_ERRORS, 0, "address errors after a one-cycle rst_core_n");
    expect_counter(COUNT_ENTRIES_UNCORRECTABLE, 0, "uncorrectable table entries after a one-cycle rst_core_n");
    write_line(0, 7, random_line());
    read_line(0, 7, flags);
    check(flags == 3'b000, "the first write after a one-cycle core reset carried the injection armed before it (Error injection)");
    read_all_lines("after rst_core_n low for one cycle, every line reads zero");
    pass_line("rst_core_n low at one clk_core edge with responses held and reads in flight: all lost, initialization run, configuration kept, status, counters and the write injection arm cleared");

    // configuration reset in mid-traffic
    axi_write(REG_CTRL, 32'h0);
    scrub_active = 1'b0;
    axi_write(REG_SCRUB_INTERVAL, 32'd55);
    axi_write(REG_REMAP_THRESHOLD, 32'd9);
    axi_write(REG_COLUMN_THRESHOLD, 32'd300);
    axi_write(REG_IRQ_ENABLE, 32'h4);
    axi_write(REG_INJ_WRITE_VALUE, 32'h33);
    axi_write(REG_BIST_FAIL_SELECT, 32'd5);
    axi_write(REG_MEM_SELECT, 32'h155);
    write_entry(1'b0, 1, 30, table_entry(30) ^ 16'h0005);
    entry_bad[1][30] = 1'b1;
    read_line(1, 30, flags);
    write_entry(1'b0, 1, 30, table_entry(30));
    entry_bad[1][30] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      void'(issue(1'b0, 10'(995 + i)));
    end
    drain();
    read_counter(COUNT_ADDRESS_ERRORS, count_before);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ENTRY_UNCORRECTABLE, 32'hFF, "IRQ_STATUS before the configuration reset");
    generator_on = 1'b1;
    step(100);
    rst_cfg_n = 1'b0;
    step(8);
    forked_done = 1'b0;
    fork
      begin
        axi_read(REG_SCRUB_INTERVAL, value);
        forked_done = 1'b1;
      end
    join_none
    ready_errors = 0;
    for (int i = 0; i < 16; i++) begin
      step();
      if (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
        ready_errors++;
      end
    end
    check(ready_errors == 0, "the AXI4-Lite slave signalled ready while rst_cfg_n held it in reset (Resets)");
    rst_cfg_n = 1'b1;
    release_cycle = cycle;
    while (!forked_done) begin
      step();
    end
    forget_cfg_shadows();
    check(value == 32'd256, $sformatf("SCRUB_INTERVAL read across rst_cfg_n returned %0d, expected the reset value 256", value));
    check(axi_address_cycle - release_cycle <= 12, $sformatf("the read waiting at the slave was taken %0d cycles after rst_cfg_n rose (Resets)", axi_address_cycle - release_cycle));
    step(50);
    stop_traffic();
    expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after rst_cfg_n");
    expect_register(REG_REMAP_THRESHOLD, 32'd8, 32'h3F, "REMAP_THRESHOLD after rst_cfg_n");
    expect_register(REG_COLUMN_THRESHOLD, 32'd64, 32'h3FF, "COLUMN_THRESHOLD after rst_cfg_n");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after rst_cfg_n");
    expect_register(REG_INJ_WRITE_VALUE, 32'h0, 32'hFF, "INJ_WRITE_VALUE after rst_cfg_n");
    expect_register(REG_BIST_FAIL_SELECT, 32'h0, 32'h1F, "BIST_FAIL_SELECT after rst_cfg_n");
    expect_register(REG_MEM_SELECT, 32'h0, 32'h3FF, "MEM_SELECT after rst_cfg_n");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after rst_cfg_n");
    expect_counter(COUNT_ADDRESS_ERRORS, count_before, "address errors kept through rst_cfg_n");
    read_all_lines("after rst_cfg_n");
    pass_line("rst_cfg_n alone in mid-traffic: no request lost, registers and IRQ_STATUS reset, counters kept, the waiting read taken right after the reset");

    // rst_cfg_n sampled low at exactly one clk_cfg edge
    axi_write(REG_SCRUB_INTERVAL, 32'd66);
    axi_write(REG_REMAP_THRESHOLD, 32'd7);
    axi_write(REG_COLUMN_THRESHOLD, 32'd99);
    axi_write(REG_IRQ_ENABLE, 32'h2);
    axi_write(REG_INJ_READ_VALUE, 32'h3C);
    axi_write(REG_MEM_SELECT, 32'h2AA);
    write_entry(1'b0, 0, 44, table_entry(44) ^ 16'h0300);
    entry_bad[0][44] = 1'b1;
    read_line(0, 44, flags);
    write_entry(1'b0, 0, 44, table_entry(44));
    entry_bad[0][44] = 1'b0;
    read_counter(COUNT_ENTRIES_UNCORRECTABLE, count_before);
    step(8);
    check(irq === 1'b1, "irq low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
    generator_on = 1'b1;
    step(100);
    cfg_sample();
    cfg_launch();
    rst_cfg_n = 1'b0;
    cfg_sample();
    cfg_launch();
    rst_cfg_n = 1'b1;
    step(20);
    forget_cfg_shadows();
    check(irq === 1'b0, "irq still high after rst_cfg_n was low for one clk_cfg cycle (Resets)");
    step(50);
    stop_traffic();
    expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a one-cycle rst_cfg_n");
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'hFFFF, "SCRUB_INTERVAL after a one-cycle rst_cfg_n");
    expect_register(REG_REMAP_THRESHOLD, 32'd8, 32'h3F, "REMAP_THRESHOLD after a one-cycle rst_cfg_n");
    expect_register(REG_COLUMN_THRESHOLD, 32'd64, 32'h3FF, "COLUMN_THRESHOLD after a one-cycle rst_cfg_n");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after a one-cycle rst_cfg_n");
    expect_register(REG_INJ_READ_VALUE, 32'h0, 32'hFF, "INJ_READ_VALUE after a one-cycle rst_cfg_n");
    expect_register(REG_MEM_SELECT, 32'h0, 32'h3FF, "MEM_SELECT after a one-cycle rst_cfg_n");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after a one-cycle rst_cfg_n");
    expect_counter(COUNT_ENTRIES_UNCORRECTABLE, count_before, "uncorrectable table entries kept through a one-cycle rst_cfg_n");
    read_all_lines("after rst_cfg_n low for one clk_cfg cycle");
    pass_line("rst_cfg_n low at one clk_cfg edge in mid-traffic: no request lost, configuration, IRQ_STATUS and irq reset, counters kept");

    // a window write held over the initialization, then lost to a configuration reset
    begin
      longint issued;
      int answered;
      axi_write(REG_MEM_SELECT, 32'd12);
      core_reset_pending = 1'b1;
      rst_core_n = 1'b0;
      step(4);
      issued = cycle;
      forked_done = 1'b0;
      fork
        begin
          axi_write(REG_MEM_DATA, 32'hFFFF_FFFF);
          forked_done = 1'b1;
        end
      join_none
      step(12);
      reset_label = "rst_core_n with a window write lost to rst_cfg_n";
      rst_core_n = 1'b1;
      step(100);
      check(!forked_done && axi_write_cycle > issued, "bench: the window write was not taken and waiting when rst_cfg_n fell");
      axi_abandon = 1'b1;
      rst_cfg_n = 1'b0;
      step(8);
      rst_cfg_n = 1'b1;
      while (!forked_done) begin
        step();
      end
      axi_abandon = 1'b0;
      forget_cfg_shadows();
      check(sts_ready === 1'b0, "bench: the initialization ended before rst_cfg_n fell");
      answered = 0;
      release_cycle = cycle;
      while ((sts_ready !== 1'b1 || cycle - release_cycle < 600) && cycle - release_cycle < 1500) begin
        step();
        answered += int'(s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1);
      end
      check(sts_ready === 1'b1, "sts_ready still low 1,500 cycles after a configuration reset during the initialization");
      check(answered == 0, "a window write lost to rst_cfg_n was answered after the initialization (Resets)");
      expect_register(REG_MEM_SELECT, 32'h0, 32'h3FF, "MEM_SELECT after rst_cfg_n during the initialization");
      for (int w = 0; w <= 12; w += 12) begin
        memory_read(1'b0, 0, w, value);
        check(value == {table_entry(2 * w + 1), table_entry(2 * w)}, $sformatf("table word %0d of bank 0 reads 0x%08x after a window write was lost to rst_cfg_n, expected the initialized 0x%08x (Resets)",
                                                                         w, value, {table_entry(2 * w + 1), table_entry(2 * w)}));
      end
      read_all_lines("after a window write lost to rst_cfg_n");
      pass_line("window write waiting over the initialization after rst_core_n, then rst_cfg_n: the access is lost, never answered nor performed; table words 0 and 12 initialized");
    end

    // TAP reset in mid-traffic, walked at once after trst_n rises
    generator_on = 1'b1;
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5) tap_move(1'b0);
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    tms = 1'b0;
    #22;
    trst_n = 1'b1;
    tap_read_idcode("state walk from the first tck edge after trst_n rose");
    step(50);
    stop_traffic();
    pass_line("DR-17 trst_n alone in mid-traffic: the TAP walks from the first tck edge after release, IDCODE selected, no request lost");

    // release to sts_ready, fixed for each reset input
    begin
      string listing;
      int por_cycles;
      int core_cycles;
      bit same;
      listing = "";
      por_cycles = -1;
      core_cycles = -1;
      same = 1'b1;
      foreach (init_cycles_seen[i]) begin
        listing = {listing, $sformatf(", %s %0d", init_labels[i], init_cycles_seen[i])};
        if (init_labels[i].substr(0, 9) == "rst_core_n") begin
          same &= (core_cycles < 0 || core_cycles == init_cycles_seen[i]);
          core_cycles = init_cycles_seen[i];
        end else begin
          same &= (por_cycles < 0 || por_cycles == init_cycles_seen[i]);
          por_cycles = init_cycles_seen[i];
        end
      end
      check(init_cycles_seen.size() == 6, $sformatf("bench: %0d releases of a core reset measured, expected 6%s", init_cycles_seen.size(), listing));
      check(same, $sformatf("cycles from the release of one reset input to sts_ready differ between its resets%s (Resets)", listing));
      check(por_cycles == POR_TO_ACCEPT && core_cycles == CORE_RESET_TO_ACCEPT,
            $sformatf("sts_ready rose %0d and %0d clk_core edges after the release of por_n and rst_core_n, expected %0d and %0d%s (Resets)",
                      por_cycles, core_cycles, POR_TO_ACCEPT, CORE_RESET_TO_ACCEPT, listing));
      $display("FIGURE init_cycles %0d", por_cycles);
      $display("FIGURE core_init_cycles %0d", core_cycles);
      pass_line($sformatf("cycles from the release of a reset to sts_ready%s", listing));
    end

    bist_ended_by_reset();
  endtask

  // BIST runs ended by rst_core_n or por_n; the macro wrappers' assertions judge every change of bist_en
  task automatic bist_ended_by_reset();
    logic [255:0] out;
    longint start;
    longint released;
    int offsets [8] = '{100, 900, 1700, 2500, 3300, 4100, 600, 3600};

    for (int round = 0; round < 8; round++) begin
      axi_write(REG_BIST_CTRL, 32'h1);
      start = axi_write_cycle;
      wait_bist_start(start, "AXI4-Lite ahead of a reset");
      while (cycle < start + offsets[round]) begin
        step();
      end
      core_reset_pending = 1'b1;
      if (round < 6) begin
        reset_label = $sformatf("rst_core_n for %0d cycles in a BIST run", round + 1);
        rst_core_n = 1'b0;
        step(round + 1);
        rst_core_n = 1'b1;
      end else begin
        #(period_ns * 0.37);
        por_n = 1'b0;
        step(3);
        reset_label = "por_n in a BIST run";
        por_n = 1'b1;
        forget_cfg_shadows();
      end
      released = cycle + 1;
      wait_ready(1500, $sformatf("initialization after a reset %0d cycles into a BIST run", offsets[round]));
      // the initialization's writes wait until the fourth edge after the reset acts
      if (round < 6) begin
        check(cycle - released == CORE_RESET_TO_ACCEPT - 1 + (round < 3 ? 3 - round : 0),
              $sformatf("rst_core_n for %0d cycles in a BIST run: sts_ready high %0d cycles after the first edge with rst_core_n high, expected %0d (Initialization)",
                        round + 1, cycle - released, CORE_RESET_TO_ACCEPT - 1 + (round < 3 ? 3 - round : 0)));
      end
      check(sts_bist_done === 1'b0 && sts_bist_fail === 1'b0, $sformatf("sts_bist_done or sts_bist_fail high after a reset ended a BIST run %0d cycles in (BIST)", offsets[round]));
      expect_register(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS after a reset ended a BIST run");
      expect_register(REG_BIST_FAIL_MAP, 32'h0, 32'h003F_FFFF, "BIST_FAIL_MAP after a reset ended a BIST run");
      bist_status_by_tap(BIST_STATUS_BITS, out);
      check(out[BIST_STATUS_BITS-1:0] == '0, "BIST_STATUS through the TAP is not all zero after a reset ended a BIST run (Test access port)");
    end
    read_all_lines("after BIST runs ended by resets, every line reads zero");
    pass_line("BIST runs ended by rst_core_n for 1 to 6 cycles and by por_n, 100 to 4,100 cycles after the start: no macro access beside a change of bist_en, results clear, lines zero");
  endtask

  // test access port
  task automatic leave_test_mode(input string how);
    longint start;
    start = cycle;
    while (sts_ready === 1'b1 && cycle - start < 200) begin
      step();
    end
    check(sts_ready === 1'b0, $sformatf("leaving test mode by %s did not re-initialize the block (Test mode, DR-19)", how));
    test_mode_expected = 1'b0;
    wait_ready(2000, $sformatf("initialization after leaving test mode by %s", how));
    forget_cfg_shadows();
    expect_register(REG_SCRUB_INTERVAL, 32'd256, 32'hFFFF, $sformatf("SCRUB_INTERVAL after leaving test mode by %s", how));
    read_all_lines($sformatf("after leaving test mode by %s, every line reads zero", how));
  endtask

  task automatic enter_test_mode();
    logic [255:0] out;
    fill_lines(0, 0, 7);
    fill_lines(1, 488, 495);
    axi_write(REG_SCRUB_INTERVAL, 32'd55);
    step(20);
    tap_instruction(IR_SCAN_SETUP);
    tap_scan_dr(1, 256'h1, out);
    test_mode_expected = 1'b1;
    step(60);
    check(sts_ready === 1'b1, "entering test mode with scan_en low disturbed the block");
  endtask

  task automatic test_tap();
    logic [255:0] out;
    logic [255:0] pattern;
    logic [3:0] captured;
    int length;
    int total;

    tap_move(1'b0);
    tap_read_idcode("IDCODE after reset without an instruction scan");
    pass_line("IDCODE 0x15352001 selected after reset");

    // every instruction code
    for (int code = 0; code < 16; code++) begin
      tap_scan_ir(4'(code), captured);
      case (4'(code))
        IR_IDCODE: length = 32;
        IR_BIST_STATUS: length = BIST_STATUS_BITS;
        default: length = 1;
      endcase
      total = length + 16;
      for (int i = 0; i < 8; i++) begin
        pattern[32*i +: 32] = $urandom;
      end
      pattern[total - 1] = 1'b0;
      tap_scan_dr(total, pattern, out);
      check(out[length +: 16] == pattern[15:0], $sformatf("instruction %04b: data register is not %0d bits long (Test access port)", code, length));
      if (4'(code) == IR_IDCODE) begin
        check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE captured 0x%08x", out[31:0]));
      end else if (4'(code) == IR_BIST_STATUS) begin
        check(out[BIST_STATUS_BITS-1:0] == '0, "BIST_STATUS not all zero before any BIST run");
      end else if (4'(code) != IR_BIST_CTRL && 4'(code) != IR_SCAN_SETUP) begin
        check(out[0] == 1'b0, $sformatf("instruction %04b: BYPASS did not capture 0", code));
      end
    end
    check(sts_ready === 1'b1 && sts_bist_done === 1'b0, "scanning every instruction started BIST or test mode");
    pass_line("every instruction code: IR captures 0101, IDCODE 32 bits, BIST_STATUS 222 bits, BIST_CTRL, SCAN_SETUP and all other codes 1 bit, BYPASS captures 0");

    // reset by tms alone from several states
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_reset_by_tms();
    tap_read_idcode("five tms high from Shift-DR");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_reset_by_tms();
    tap_read_idcode("five tms high from Pause-IR");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_reset_by_tms();
    tap_read_idcode("five tms high from Exit2-DR");
    pass_line("DR-17 five tck cycles with tms high reach Test-Logic-Reset from Shift-DR, Pause-IR and Exit2-DR");

    // scans paused and resumed through Exit2
    tap_instruction(IR_BYPASS);
    tap_scan_paused(1'b1, 4, 2, {252'd0, IR_IDCODE}, out);
    check(out[3:0] == 4'b0101, $sformatf("instruction register captured %b in a scan paused after two bits, expected 0101 (Test access port)", out[3:0]));
    pattern = {$urandom, $urandom};
    tap_scan_paused(1'b0, 48, 13, {208'd0, pattern[47:0]}, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE read in a scan paused after 13 bits: 0x%08x, expected 0x%08x (Test access port)", out[31:0], IDCODE_VALUE));
    check(out[47:32] == pattern[15:0], "a data scan paused after 13 bits lost or repeated bits: IDCODE is not 32 bits long between tdi and tdo");
    tap_instruction(IR_BYPASS);
    tap_scan_paused(1'b0, 20, 7, {236'd0, pattern[19:0]}, out);
    check(out[19:1] == pattern[18:0] && out[0] == 1'b0, "BYPASS in a scan paused after 7 bits is not one bit long");
    pass_line("instruction and data scans paused in Pause-IR and Pause-DR and resumed through Exit2: IDCODE loaded and read, BYPASS one bit");

    // walk at once after trst_n rises
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #5;
    trst_n = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    #22;
    trst_n = 1'b1;
    tap_read_idcode("state walk from the first tck edge after trst_n rose");
    check(tdo_edge_errors == 0, "tdo or tdo_en changed away from a falling tck edge");
    pass_line($sformatf("DR-16 tdo and tdo_en changed only on falling tck edges; tdo_en high exactly in Shift-IR and Shift-DR"));
    pass_line("DR-17 trst_n released 3 ns before a rising tck edge: that edge and the next ones are used");

    // test mode left three ways
    enter_test_mode();
    tap_instruction(IR_SCAN_SETUP);
    tap_scan_dr(1, 256'h0, out);
    leave_test_mode("SCAN_SETUP");
    pass_line("DR-19 test mode entered through SCAN_SETUP and left by SCAN_SETUP: block re-initialized, lines zero, configuration reset");
    enter_test_mode();
    tap_reset_by_tms();
    leave_test_mode("Test-Logic-Reset");
    pass_line("DR-17 DR-19 test_mode cleared in Test-Logic-Reset reached by tms alone, block re-initialized");
    enter_test_mode();
    @(negedge tck);
    #5;
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    leave_test_mode("trst_n");
    tap_move(1'b0);
    tap_read_idcode("after trst_n");
    pass_line("trst_n clears test_mode, block re-initialized");

    status_across_clears();
  endtask

  // the whole of BIST_STATUS, from Capture-DR
  task automatic tap_status_from_capture(output logic [255:0] out);
    bit bit_out;
    out = '0;
    tap_move(1'b0);
    for (int i = 0; i < BIST_STATUS_BITS; i++) begin
      tap_clock(i == BIST_STATUS_BITS - 1, 1'b0, bit_out);
      out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // a clear by a start or rst_core_n while the TAP waits in Select-DR, with tck stopped low or running
  task automatic status_clear_round(input bit by_reset, input int low_cycles, input int resume_cycles, input bit tck_runs,
                                    input logic [255:0] earlier);
    logic [255:0] out;
    string what;
    longint start;
    longint done_cycle;

    what = "a BIST start";
    if (by_reset) begin
      what = $sformatf("rst_core_n low for %0d cycles", low_cycles);
    end
    if (tck_runs) begin
      what = {what, ", tck running"};
    end else begin
      what = {what, $sformatf(", tck stopped in Select-DR until %0d cycles after done fell", resume_cycles)};
    end
    tap_instruction(IR_BIST_STATUS);
    if (tck_runs) begin
      // rst_core_n falls just ahead of the edge into Select-DR, so that done falls before Capture-DR
      @(negedge tck);
      tms = 1'b1;
      #20;
      core_reset_pending = 1'b1;
      reset_label = "rst_core_n under a BIST_STATUS capture";
      rst_core_n = 1'b0;
      fork
        begin
          step(low_cycles);
          rst_core_n = 1'b1;
        end
        begin
          @(posedge tck);
          tap_move(1'b0);
          tap_status_from_capture(out);
        end
      join
    end else begin
      tap_move(1'b1);
      tck_held = 1'b1;
      if (by_reset) begin
        core_reset_pending = 1'b1;
        reset_label = "rst_core_n with tck stopped";
        rst_core_n = 1'b0;
        step(low_cycles);
        rst_core_n = 1'b1;
      end else begin
        axi_write(REG_BIST_CTRL, 32'h1);
      end
      start = cycle;
      while (sts_bist_done !== 1'b0 && cycle - start < 100) begin
        step();
      end
      check(sts_bist_done === 1'b0, $sformatf("bench: sts_bist_done still high after %s", what));
      step(resume_cycles);
      tms = 1'b0;
      tck_held = 1'b0;
      @(posedge tck);
      tap_status_from_capture(out);
    end
    check(out[BIST_STATUS_BITS-1:0] == '0 || out[BIST_STATUS_BITS-1:0] == earlier[BIST_STATUS_BITS-1:0],
          $sformatf("BIST_STATUS through the TAP after %s: done %0b fail %0b map %06x, first failing address of macro 17 %0d; expected all zero or the earlier result (Test access port)",
                    what, out[0], out[1], out[23:2], out[24 + 9*17 +: 9]));
    if (out[BIST_STATUS_BITS-1:0] == earlier[BIST_STATUS_BITS-1:0]) begin
      note($sformatf("BIST_STATUS through the TAP after %s: the earlier result", what));
    end else if (out[BIST_STATUS_BITS-1:0] == '0) begin
      note($sformatf("BIST_STATUS through the TAP after %s: all zero", what));
    end
    bist_status_by_tap(BIST_STATUS_BITS, out);
    check(out[BIST_STATUS_BITS-1:0] == '0, $sformatf("BIST_STATUS through the TAP is not all zero on the second capture after %s (Test access port)", what));

    // a failing run to done for the next round
    if (by_reset) begin
      wait_ready(1500, $sformatf("initialization after %s", what));
      axi_write(REG_BIST_CTRL, 32'h1);
    end
    start = cycle;
    wait_bist_done(start, 7000, done_cycle);
    wait_ready(1500, $sformatf("initialization after the BIST run that followed %s", what));
    bist_status_by_tap(BIST_STATUS_BITS, out);
    check(out[BIST_STATUS_BITS-1:0] == earlier[BIST_STATUS_BITS-1:0], $sformatf("BIST_STATUS through the TAP after the run that followed %s: done %0b fail %0b map %06x (Test access port)",
                                                                               what, out[0], out[1], out[23:2]));
  endtask

  // macro 17 failing at row 301 of bank 1
  task automatic status_across_clears();
    logic [255:0] earlier;
    longint start;
    longint done_cycle;

    earlier = '0;
    earlier[1:0] = 2'b11;
    earlier[2 + 17] = 1'b1;
    earlier[24 + 9*17 +: 9] = 9'd301;
    set_read_injection(1, 301, 1'b0, symbols(66), 8'h40);
    axi_write(REG_BIST_CTRL, 32'h1);
    start = axi_write_cycle;
    wait_bist_start(start, "AXI4-Lite");
    wait_bist_done(start, 7000, done_cycle);
    wait_ready(1500, "initialization after a failing BIST run");
    status_clear_round(1'b0, 0, 0, 1'b0, earlier);
    status_clear_round(1'b0, 0, 11, 1'b0, earlier);
    status_clear_round(1'b1, 1, 0, 1'b0, earlier);
    status_clear_round(1'b1, 3, 7, 1'b0, earlier);
    status_clear_round(1'b1, 2, 0, 1'b1, earlier);
    clear_read_injection();
    wait_ready(1500, "initialization after the last failing BIST run");
    read_all_lines("after BIST runs cleared under a BIST_STATUS capture, lines read zero");
    pass_line("BIST_STATUS through the TAP across a start and rst_core_n for 1 to 3 cycles, tck stopped in Select-DR for 0 to 11 cycles after done fell or running: all zero or the whole earlier result, never done with other results");
  endtask

  // corrector collisions
  task automatic test_collisions();
    longint dropped_before;
    longint dropped_after;
    longint passes_start;
    longint passes_end;
    int pointer_start;
    int pointer_end;
    int advance;
    int ids [10];
    axi_write(REG_REMAP_THRESHOLD, 32'd63);
    axi_write(REG_COLUMN_THRESHOLD, 32'd1023);
    set_scrub(1'b0, 4);
    for (int line = 376; line < LINES; line++) begin
      arm_write_injection(symbols(1, 40), 8'h77, -1, line == 376);
      void'(issue(1'b1, {9'(line), 1'b1}, random_line()));
      while (write_inject_armed) begin
        step();
      end
    end
    drain();
    set_read_injection(0, 0, 1'b1, symbols(33), 8'h5A);
    read_counter(COUNT_SCRUB_DROPPED, dropped_before);
    set_scrub(1'b1, 4);
    generator_bank_mode = 3;
    generator_write_percent = 0;
    generator_valid_percent = 100;
    generator_bank1_low = 376;
    generator_bank1_high = LINES - 1;
    generator_on = 1'b1;
    step(4000);
    drain();
    read_counter(COUNT_SCRUB_DROPPED, dropped_after);
    if (correctors == 1) begin
      check(dropped_after > dropped_before, "no scrub line was dropped although one corrector served host and scrub reads of both banks (DR-5)");
    end
    generator_bank1_low = 0;
    generator_bank1_high = LINES - 1;

    // every place free again
    response_mode = 3;
    step(2);
    for (int i = 0; i < 10; i++) begin
      ids[i] = issue(1'b0, {9'(200 + i), 1'b0});
    end
    step(30);
    check(outstanding == PLACES && req_ready === 1'b0, $sformatf("after the collisions %0d of 10 requests were admitted with rsp_ready low; every place must be free again (DR-5)", outstanding));
    response_mode = 0;
    drain();
    pass_line($sformatf("DR-5 collisions with %0d corrector(s): every host read answered, %0d scrub lines dropped, all 10 places free afterwards",
                        correctors, dropped_after - dropped_before));

    // corrected reads to bank 0 alone, so that its scrub lines find the correctors taken
    generator_bank_mode = 1;
    generator_write_percent = 0;
    generator_on = 1'b1;
    step(50);
    scrub_pointer(0, pointer_start);
    read_counter(COUNT_PASSES_0, passes_start);
    read_counter(COUNT_SCRUB_DROPPED, dropped_before);
    step(4000);
    scrub_pointer(0, pointer_end);
    read_counter(COUNT_PASSES_0, passes_end);
    read_counter(COUNT_SCRUB_DROPPED, dropped_after);
    stop_traffic();
    advance = (pointer_end - pointer_start + 512) % 512 + 512 * int'(passes_end - passes_start);
    check(advance >= 3, $sformatf("bank 0 scrubber completed %0d rows in 4,000 cycles of corrected reads to bank 0 alone, %0d scrub lines dropped; a starved scrubber closes the port after 1,024 cycles (Scrub, classification and remap)",
                                  advance, dropped_after - dropped_before));
    pass_line($sformatf("corrected reads to bank 0 alone with %0d corrector(s): bank 0 scrubber completed %0d rows in 4,000 cycles, %0d scrub lines dropped",
                        correctors, advance, dropped_after - dropped_before));

    // copies of bank 1 rows while corrected bank 0 reads hold the correctors
    begin
      logic [31:0] spares;
      logic [511:0] data;
      logic [2:0] flags;
      int row;
      int spare;
      bit seen;
      string moved;
      moved = "";
      for (int k = 0; k < 3; k++) begin
        set_scrub(1'b0, 4);
        axi_read(REG_SPARES, spares);
        spare = SPARE_FIRST + int'(spares[20:16]);
        pick_row_ahead(1, 3, row);
        data = random_line();
        arm_write_injection(symbols(k + 10, k + 50), 8'h3C);
        write_line(1, row, data);
        write_entry(1'b1, 1, row, log_entry(row, 63));
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_REMAP_DONE);
        line_relaxed[1][row] = 1'b1;
        set_scrub(1'b1, 4);
        generator_bank_mode = 1;
        generator_write_percent = 0;
        generator_on = 1'b1;
        wait_irq(IRQ_REMAP_DONE, 12000, $sformatf("remap of bank 1 row %0d under corrected reads", row), seen);
        stop_traffic();
        line_row[1][row] = spare;
        line_relaxed[1][row] = 1'b0;
        expect_entry(1'b0, 1, row, table_entry(spare, 1'b1, 1'b1), "table entry of a line copied under corrected reads");
        expect_entry(1'b1, 1, spare, log_entry(row, 0), "log entry of the spare");
        expect_entry(1'b1, 1, row, log_entry(OWNER_RETIRED, 0), "log entry of the row given up");
        read_line(1, row, flags);
        check(flags == 3'b000, $sformatf("line %0d of bank 1 copied with two symbol errors does not read clean from spare %0d; the copy is corrected (Scrub, classification and remap)", row, spare));
        moved = {moved, $sformatf(" %0d:%0d", row, spare)};
      end
      clear_read_injection();
      read_all_lines("after copies under corrected reads");
      pass_line($sformatf("bank 1 rows with two symbol errors copied while corrected bank 0 reads held %0d corrector(s): lines moved corrected, row:spare%s", correctors, moved));
    end
  endtask

  // window write of a table entry swept across the table word scrub of its word; at SCRUB_INTERVAL 8 a write
  // launched TABLE_SCRUB_LAUNCH cycles after the initialization reaches the macro just after the scrub read of word 8
  localparam int TABLE_SCRUB_WORD = 8;
  localparam int TABLE_SCRUB_LAUNCH = 127;

  task automatic window_against_table_scrub();
    int line;
    logic [15:0] entry;
    longint ready_cycle;
    longint corrected;
    int read_first;
    string after_read;
    line = 2 * TABLE_SCRUB_WORD + 1;
    read_first = 0;
    after_read = "";
    set_scrub(1'b1, 8);
    for (int offset = -20; offset <= 20; offset += 2) begin
      core_reset_and_wait("initialization before a window write against the table scrub");
      ready_cycle = cycle;
      write_entry(1'b0, 0, line, table_entry(line) ^ 16'h0001);
      while (cycle < ready_cycle + longint'(TABLE_SCRUB_LAUNCH + offset)) begin
        step();
      end
      axi_write(REG_MEM_DATA, {table_entry(500, 1'b1, 1'b1), 16'h0000}, 4'b1000);
      step(100);
      read_counter(COUNT_ENTRIES_CORRECTED, corrected);
      if (corrected != 0) begin
        read_first++;
        after_read = {after_read, $sformatf(" %0d", offset)};
      end
      read_entry(1'b0, 0, line, entry);
      if (entry !== table_entry(500, 1'b1, 1'b1)) begin
        fail($sformatf("table entry %0d written through the window at offset %0d from the table scrub read of word %0d reads 0x%04x, expected the written 0x%04x (Ordering, scrub write-back of a table entry against a table write)",
                       line, offset, TABLE_SCRUB_WORD, entry, table_entry(500, 1'b1, 1'b1)));
      end
      expect_entry(1'b0, 0, line - 1, table_entry(line - 1), "the other entry of the word");
    end
    check(read_first > 0 && read_first < 21, $sformatf("bench: the table scrub read came first at %0d of 21 offsets, so the sweep does not bracket it", read_first));
    write_entry(1'b0, 0, line, table_entry(line));
    pass_line($sformatf("table entry %0d, planted with a single-bit error, written through the window from 20 cycles before to 20 after the table scrub read of its word: the written entry stays at every offset, the scrub read came first at offsets%s",
                        line, after_read));
  endtask

  // ordering
  task automatic test_ordering();
    logic [31:0] value;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        set_read_injection(0, 0, 1'b1, symbols(2, 60), 8'h44);
      end
      for (int spacing = 0; spacing < 7; spacing++) begin
        logic [9:0] address;
        address = {9'(60 + spacing + 10 * round), 1'b0};
        void'(issue(1'b1, address, random_line()));
        void'(issue(1'b0, address, '0, spacing));
        void'(issue(1'b1, address, random_line(), spacing));
        void'(issue(1'b0, address, '0, spacing));
      end
      drain();
    end
    pass_line("read after write and write after read on one line at spacings 0 to 6, with clean and corrected reads");

    for (int spacing = 6; spacing < 24; spacing++) begin
      void'(issue(1'b0, {9'(100 + spacing), 1'b0}));
      void'(issue(1'b0, {9'(100 + spacing), 1'b1}, '0, spacing));
      void'(issue(1'b1, {9'(200 + spacing), 1'b1}, random_line()));
      drain();
    end
    pass_line("a corrected read and later clean requests finishing in the same cycle: each response leaves once");

    generator_bank_mode = 0;
    generator_valid_percent = 100;
    generator_on = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int line;
      line = (i * 37) % 248 * 2;
      memory_read(1'b0, i % 2, line / 2, value);
      check(value == {table_entry(line + 1), table_entry(line)}, $sformatf("table word %0d of bank %0d read under traffic: 0x%08x", line / 2, i % 2, value));
    end
    stop_traffic();
    clear_read_injection();
    pass_line("table window reads under full traffic complete with the stored word");

    window_against_table_scrub();
  endtask

  // one process per run keeps each compiled process small
  bit started = 1'b0;

  initial begin : main
    load_vectors();
    wipe_model();
    startup();
    started = 1'b1;
    case (test_name)
      "workload", "latency", "bist", "errors", "remap", "column", "scrub", "backpressure", "resets", "tap", "collisions", "ordering": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_latency
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin : run_bist
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin : run_remap
    wait (started);
    if (test_name == "remap") begin
      test_remap();
      finish_run();
    end
  end

  initial begin : run_column
    wait (started);
    if (test_name == "column") begin
      test_column();
      finish_run();
    end
  end

  initial begin : run_scrub
    wait (started);
    if (test_name == "scrub") begin
      test_scrub();
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_tap
    wait (started);
    if (test_name == "tap") begin
      test_tap();
      finish_run();
    end
  end

  initial begin : run_collisions
    wait (started);
    if (test_name == "collisions") begin
      test_collisions();
      finish_run();
    end
  end

  initial begin : run_ordering
    wait (started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

endmodule
