module bist_tb;

  localparam int MACROS = 22;
  localparam int LARGE = 18;
  localparam int TCK_HALF = 25;
  localparam int INIT_CYCLES = 64;
  localparam int RUN_LIMIT = 6000;

  logic         clk_core = 1'b0;
  logic         core_arst_n = 1'b1;
  logic         core_srst = 1'b0;
  logic         cfg_phase;
  logic         bist_start_strobe = 1'b0;
  logic         init_busy;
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
  logic [197:0] fail_addresses;
  logic         running;
  logic         done;
  logic         fail;
  logic         init_request;

  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         por_n = 1'b1;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode;
  logic         bist_start_toggle;

  int           errors = 0;
  int           checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  always #4 clk_core = !clk_core;

  always @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  sru_bist u_bist (
    .clk_core          (clk_core),
    .core_arst_n       (core_arst_n),
    .core_srst         (core_srst),
    .cfg_phase         (cfg_phase),
    .bist_start_strobe (bist_start_strobe),
    .tap_start_toggle  (bist_start_toggle),
    .init_busy         (init_busy),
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
    .running           (running),
    .done              (done),
    .fail              (fail),
    .init_request      (init_request)
  );

  sru_tap u_tap (
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .trst_n            (trst_n),
    .por_n             (por_n),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .test_mode         (test_mode),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (done),
    .bist_fail         (fail),
    .bist_fail_map     (collar_fail),
    .bist_fail_addr    (fail_addresses)
  );

  // planted faults at the read path of a macro, as a stuck cell shows them
  int          fault_count = 0;
  int          fault_macro [4];
  logic [8:0]  fault_address [4];
  int          fault_bit [4];
  logic        fault_value [4];

  function automatic logic [63:0] stuck_high(input int m, input logic [8:0] address);
    logic [63:0] mask = '0;
    for (int f = 0; f < fault_count; f++) begin
      if (fault_macro[f] == m && fault_address[f] == address && fault_value[f]) begin
        mask[fault_bit[f]] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [63:0] stuck_low(input int m, input logic [8:0] address);
    logic [63:0] mask = '0;
    for (int f = 0; f < fault_count; f++) begin
      if (fault_macro[f] == m && fault_address[f] == address && !fault_value[f]) begin
        mask[fault_bit[f]] = 1'b1;
      end
    end
    return mask;
  endfunction

  // core model: random traffic, drain, quiet, initialization
  int   drain_cycles = 40;
  int   drain_count = 0;
  bit   traffic = 1'b1;
  int   init_count = 0;
  logic core_men [MACROS];
  logic core_wen;
  logic [8:0] core_addr;
  logic [63:0] core_din;
  logic quiet_next;

  assign quiet_next = bist_request && drain_count >= drain_cycles - 1;

  always @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      drain_count <= 0;
      core_quiet <= 1'b0;
      init_busy <= 1'b0;
      init_count <= 0;
      foreach (core_men[m]) begin
        core_men[m] <= 1'b0;
      end
    end else begin
      drain_count <= bist_request ? drain_count + 1 : 0;
      core_quiet <= quiet_next;
      if (init_request || core_srst) begin
        init_busy <= 1'b1;
        init_count <= 0;
      end else if (init_busy) begin
        init_count <= init_count + 1;
        if (init_count == INIT_CYCLES - 1) begin
          init_busy <= 1'b0;
        end
      end
      foreach (core_men[m]) begin
        if (core_srst || quiet_next) begin
          core_men[m] <= 1'b0;
        end else if (init_busy) begin
          core_men[m] <= 1'b1;
        end else begin
          core_men[m] <= traffic && ($urandom % 3 == 0);
        end
      end
      core_wen <= init_busy || ($urandom % 2 == 0);
      core_addr <= init_busy ? 9'(init_count) : 9'($urandom);
      core_din <= init_busy ? 64'd0 : {$urandom, $urandom};
    end
  end

  // every macro with its collar and the strip's read capture register
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int ADDR_WIDTH = (m < LARGE) ? 9 : 8;
    localparam int DATA_WIDTH = (m < LARGE) ? 64 : 32;

    logic                  macro_bist_en;
    logic                  macro_bist_men;
    logic                  macro_bist_wen;
    logic                  macro_bist_ren;
    logic [ADDR_WIDTH-1:0] macro_bist_addr;
    logic                  macro_bist_din;
    logic [DATA_WIDTH-1:0] dout;
    logic [DATA_WIDTH-1:0] capture;
    logic [8:0]            read_address;

    sru_bist_collar #(
      .ADDR_WIDTH (ADDR_WIDTH),
      .DATA_WIDTH (DATA_WIDTH)
    ) u_collar (
      .clk_core        (clk_core),
      .core_arst_n     (core_arst_n),
      .core_srst       (core_srst),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_din        (bist_din),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .macro_bist_en   (macro_bist_en),
      .macro_bist_men  (macro_bist_men),
      .macro_bist_wen  (macro_bist_wen),
      .macro_bist_ren  (macro_bist_ren),
      .macro_bist_addr (macro_bist_addr),
      .macro_bist_din  (macro_bist_din),
      .read_data       (capture),
      .fail            (collar_fail[m]),
      .fail_addr       (fail_addresses[9*m +: 9])
    );

    if (m < LARGE) begin : g_large
      sru_sram_512x64 u_sram (
        .clk       (clk_core),
        .men       (core_men[m]),
        .wen       (core_wen),
        .ren       (!core_wen),
        .addr      (core_addr),
        .din       (core_din),
        .bm        ({64{1'b1}}),
        .dout      (dout),
        .bist_en   (macro_bist_en),
        .bist_men  (macro_bist_men),
        .bist_wen  (macro_bist_wen),
        .bist_ren  (macro_bist_ren),
        .bist_addr (macro_bist_addr),
        .bist_din  (macro_bist_din)
      );
    end else begin : g_small
      sru_sram_256x32 u_sram (
        .clk       (clk_core),
        .men       (core_men[m]),
        .wen       (core_wen),
        .ren       (!core_wen),
        .addr      (core_addr[7:0]),
        .din       (core_din[31:0]),
        .bm        ({32{1'b1}}),
        .dout      (dout),
        .bist_en   (macro_bist_en),
        .bist_men  (macro_bist_men),
        .bist_wen  (macro_bist_wen),
        .bist_ren  (macro_bist_ren),
        .bist_addr (macro_bist_addr),
        .bist_din  (macro_bist_din)
      );
    end

    always @(posedge clk_core) begin
      if (macro_bist_en && macro_bist_men && macro_bist_ren) begin
        read_address <= 9'(macro_bist_addr);
      end
      capture <= (dout | DATA_WIDTH'(stuck_high(m, read_address))) & ~DATA_WIDTH'(stuck_low(m, read_address));
    end
  end

  // results must be final at least one cycle before done rises, and stay while it is high
  int            cycle = 0;
  int            last_change = 0;
  int            init_requests = 0;
  logic [220:0]  results_seen = '0;
  logic          done_seen = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    if ({fail_addresses, collar_fail, fail} != results_seen) begin
      last_change = cycle;
      check(!done_seen || !done, "results changed while done is high");
    end
    results_seen = {fail_addresses, collar_fail, fail};
    if (done && !done_seen) begin
      check(last_change < cycle, "done rose with a result still changing");
    end
    done_seen = done;
    if (init_request) begin
      init_requests++;
    end
  end

  // test access port host
  task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_sample);
    tms = tms_value;
    tdi = tdi_value;
    #TCK_HALF;
    tdo_sample = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
    #1;
  endtask

  task automatic jtag_follow(input string path);
    logic unused;
    for (int i = 0; i < path.len(); i++) begin
      jtag_step(path[i] == "1", 1'b0, unused);
    end
  endtask

  task automatic jtag_ir(input logic [3:0] code);
    logic unused;
    jtag_follow("1100");
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, code[i], unused);
    end
    jtag_follow("10");
  endtask

  task automatic jtag_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    jtag_follow("100");
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], data_out[i]);
    end
    jtag_follow("10");
  endtask

  task automatic tap_start();
    logic [255:0] unused;
    jtag_ir(4'b1000);
    jtag_dr(1, 256'h1, unused);
  endtask

  task automatic tap_status(output logic [221:0] status);
    logic [255:0] data_out;
    jtag_ir(4'b1001);
    jtag_dr(222, '0, data_out);
    status = data_out[221:0];
  endtask

  // start from the register interface: the strobe rises at a clk_cfg edge and lasts one clk_cfg cycle
  bit  axi_start_pending = 1'b0;
  time request_time = 0;
  time done_time = 0;
  time quiet_time = 0;
  time toggle_time = 0;
  time strobe_time = 0;
  time source_time = 0;

  always @(posedge clk_core) begin
    if (bist_start_strobe && cfg_phase) begin
      bist_start_strobe <= 1'b0;
    end else if (axi_start_pending && cfg_phase) begin
      bist_start_strobe <= 1'b1;
      axi_start_pending = 1'b0;
    end
  end

  // the source of the accepted start is the latest one before bist_request rose
  always @(posedge bist_request) begin
    request_time = $time;
    source_time = (toggle_time > strobe_time) ? toggle_time : strobe_time;
  end

  always @(posedge done) begin
    done_time = $time;
  end

  always @(posedge core_quiet) begin
    quiet_time = $time;
  end

  always @(posedge bist_start_toggle or negedge bist_start_toggle) begin
    toggle_time = $time;
  end

  always @(posedge bist_start_strobe) begin
    strobe_time = $time;
  end

  task automatic axi_start();
    axi_start_pending = 1'b1;
    @(posedge bist_start_strobe);
    @(negedge bist_start_strobe);
    @(posedge clk_core);
  endtask

  task automatic wait_done(input string source, input string name);
    int  cycles;
    int  source_cycles;
    time timeout;
    timeout = $time + 2 * RUN_LIMIT * 8;
    while (!done) begin
      @(posedge clk_core);
      if ($time > timeout) begin
        $fatal(1, "%s: no done after %0d cycles", name, 2 * RUN_LIMIT);
      end
    end
    cycles = int'((done_time - request_time) / 8);
    source_cycles = int'((done_time - source_time + 7) / 8);
    $display("bist_tb: %s: %0d clk_core cycles from the accepted start to done, %0d from the %s; core_quiet %0d cycles after bist_request",
             name, cycles, source_cycles, source, int'((quiet_time - request_time) / 8));
    check(source_cycles < RUN_LIMIT, $sformatf("%s took %0d cycles", name, source_cycles));
  endtask

  task automatic check_results(input logic [21:0] map, input logic [8:0] addresses [MACROS], input string name);
    logic [197:0] expected_addresses;
    logic [221:0] status;
    for (int m = 0; m < MACROS; m++) begin
      expected_addresses[9*m +: 9] = map[m] ? addresses[m] : 9'd0;
    end
    check(done && fail == (map != 0), $sformatf("%s: done %b fail %b", name, done, fail));
    check(collar_fail == map, $sformatf("%s: fail map %h, expected %h", name, collar_fail, map));
    for (int m = 0; m < MACROS; m++) begin
      check(fail_addresses[9*m +: 9] == expected_addresses[9*m +: 9], $sformatf("%s: macro %0d first failing address %0d, expected %0d", name, m, fail_addresses[9*m +: 9], expected_addresses[9*m +: 9]));
    end
    tap_status(status);
    check(status == {expected_addresses, map, map != 0, 1'b1}, $sformatf("%s: status read through the tap", name));
  endtask

  initial begin
    logic [8:0]   addresses [MACROS];
    logic [255:0] unused;
    int           requests_before;
    logic [221:0] status;

    foreach (addresses[m]) begin
      addresses[m] = 9'd0;
    end

    // power-on
    #2;
    core_arst_n = 1'b0;
    por_n = 1'b0;
    trst_n = 1'b0;
    #20;
    core_arst_n = 1'b1;
    por_n = 1'b1;
    trst_n = 1'b1;
    jtag_follow("111110");
    repeat (20) begin
      @(posedge clk_core);
    end

    // a clean run from the register interface; starts from both sides during it are ignored
    tap_status(status);
    check(status == '0, "tap status before the first run");
    requests_before = init_requests;
    axi_start();
    check(bist_request && running, "run requested");
    fork
      begin
        repeat (1500) begin
          @(posedge clk_core);
        end
        tap_start();
        axi_start();
      end
      wait_done("register strobe", "clean run, register start");
    join
    check_results('0, addresses, "clean run");
    repeat (INIT_CYCLES + 40) begin
      @(posedge clk_core);
    end
    check(!bist_request && !init_busy, "no second run after starts during a run");
    check(init_requests == requests_before + 1, "one initialization request for one run");

    // one stuck cell in a data macro, started and read through the tap
    fault_count = 1;
    fault_macro[0] = 5;
    fault_address[0] = 9'h123;
    fault_bit[0] = 17;
    fault_value[0] = 1'b1;
    addresses[5] = 9'h123;
    tap_start();
    wait_done("tap toggle", "stuck-at-1 run, tap start");
    check_results(22'(1 << 5), addresses, "stuck-at-1 run");

    // several faults, a core that is quiet at once, and starts during the initialization
    repeat (INIT_CYCLES + 10) begin
      @(posedge clk_core);
    end
    drain_cycles = 1;
    fault_count = 4;
    fault_macro[0] = 19;
    fault_address[0] = 9'd200;
    fault_bit[0] = 31;
    fault_value[0] = 1'b0;
    fault_macro[1] = 12;
    fault_address[1] = 9'd511;
    fault_bit[1] = 0;
    fault_value[1] = 1'b1;
    fault_macro[2] = 2;
    fault_address[2] = 9'd300;
    fault_bit[2] = 63;
    fault_value[2] = 1'b0;
    fault_macro[3] = 21;
    fault_address[3] = 9'd0;
    fault_bit[3] = 5;
    fault_value[3] = 1'b1;
    foreach (addresses[m]) begin
      addresses[m] = 9'd0;
    end
    addresses[19] = 9'd200;
    addresses[12] = 9'd511;
    addresses[2] = 9'd300;
    addresses[21] = 9'd0;
    axi_start();
    wait_done("register strobe", "four faults, quiet core");
    @(posedge clk_core);
    #1;
    check(init_busy, "initialization runs after the run");
    axi_start();
    repeat (10) begin
      @(posedge clk_core);
    end
    check(init_busy && !bist_request && done, "start during the initialization ignored");
    check_results(22'((1 << 19) | (1 << 12) | (1 << 2) | (1 << 21)), addresses, "four faults");

    // a core reset in the middle of a run stops it and clears the results
    repeat (INIT_CYCLES + 10) begin
      @(posedge clk_core);
    end
    drain_cycles = 40;
    axi_start();
    repeat (2000) begin
      @(posedge clk_core);
    end
    check(bist_men, "march running before the core reset");
    #1;
    core_srst = 1'b1;
    repeat (3) begin
      @(posedge clk_core);
    end
    #1;
    core_srst = 1'b0;
    @(posedge clk_core);
    #1;
    check(!bist_request && !done && !fail && collar_fail == '0 && fail_addresses == '0, "core reset stops the run and clears its results");
    repeat (INIT_CYCLES + 10) begin
      @(posedge clk_core);
    end

    // a clean run after it
    fault_count = 0;
    foreach (addresses[m]) begin
      addresses[m] = 9'd0;
    end
    tap_start();
    wait_done("tap toggle", "clean run after a core reset, tap start");
    check_results('0, addresses, "clean run after a core reset");

    repeat (INIT_CYCLES + 10) begin
      @(posedge clk_core);
    end
    if (errors != 0) begin
      $fatal(1, "bist_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("bist_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
