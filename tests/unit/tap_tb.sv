module tap_tb;

  localparam int          HALF = 25;
  localparam logic [31:0] IDCODE = 32'h15352001;

  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         por_n = 1'b1;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode;
  logic         bist_start_toggle;
  logic         bist_done = 1'b0;
  logic         bist_fail = 1'b0;
  logic [21:0]  bist_fail_map = '0;
  logic [197:0] bist_fail_addr = '0;

  int           errors = 0;
  int           checks = 0;
  time          last_fall = 0;
  string        names [16] = '{"TEST_LOGIC_RESET", "RUN_TEST_IDLE", "SELECT_DR", "CAPTURE_DR", "SHIFT_DR", "EXIT1_DR", "PAUSE_DR", "EXIT2_DR", "UPDATE_DR", "SELECT_IR", "CAPTURE_IR", "SHIFT_IR", "EXIT1_IR", "PAUSE_IR", "EXIT2_IR", "UPDATE_IR"};

  sru_tap dut (
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .trst_n            (trst_n),
    .por_n             (por_n),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .test_mode         (test_mode),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map),
    .bist_fail_addr    (bist_fail_addr)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic string state_name();
    return dut.state.name();
  endfunction

  // reference controller, written from the IEEE 1149.1 state diagram
  function automatic string next_name(input string name, input logic tms_value);
    case (name)
      "TEST_LOGIC_RESET": return tms_value ? "TEST_LOGIC_RESET" : "RUN_TEST_IDLE";
      "RUN_TEST_IDLE":    return tms_value ? "SELECT_DR" : "RUN_TEST_IDLE";
      "SELECT_DR":        return tms_value ? "SELECT_IR" : "CAPTURE_DR";
      "CAPTURE_DR":       return tms_value ? "EXIT1_DR" : "SHIFT_DR";
      "SHIFT_DR":         return tms_value ? "EXIT1_DR" : "SHIFT_DR";
      "EXIT1_DR":         return tms_value ? "UPDATE_DR" : "PAUSE_DR";
      "PAUSE_DR":         return tms_value ? "EXIT2_DR" : "PAUSE_DR";
      "EXIT2_DR":         return tms_value ? "UPDATE_DR" : "SHIFT_DR";
      "UPDATE_DR":        return tms_value ? "SELECT_DR" : "RUN_TEST_IDLE";
      "SELECT_IR":        return tms_value ? "TEST_LOGIC_RESET" : "CAPTURE_IR";
      "CAPTURE_IR":       return tms_value ? "EXIT1_IR" : "SHIFT_IR";
      "SHIFT_IR":         return tms_value ? "EXIT1_IR" : "SHIFT_IR";
      "EXIT1_IR":         return tms_value ? "UPDATE_IR" : "PAUSE_IR";
      "PAUSE_IR":         return tms_value ? "EXIT2_IR" : "PAUSE_IR";
      "EXIT2_IR":         return tms_value ? "UPDATE_IR" : "SHIFT_IR";
      "UPDATE_IR":        return tms_value ? "SELECT_DR" : "RUN_TEST_IDLE";
      default:            return "unknown";
    endcase
  endfunction

  // tms path from Run-Test/Idle to each state, first bit first
  function automatic string path_from_idle(input string name);
    case (name)
      "TEST_LOGIC_RESET": return "111";
      "RUN_TEST_IDLE":    return "";
      "SELECT_DR":        return "1";
      "CAPTURE_DR":       return "10";
      "SHIFT_DR":         return "100";
      "EXIT1_DR":         return "101";
      "PAUSE_DR":         return "1010";
      "EXIT2_DR":         return "10101";
      "UPDATE_DR":        return "1011";
      "SELECT_IR":        return "11";
      "CAPTURE_IR":       return "110";
      "SHIFT_IR":         return "1100";
      "EXIT1_IR":         return "1101";
      "PAUSE_IR":         return "11010";
      "EXIT2_IR":         return "110101";
      "UPDATE_IR":        return "11011";
      default:            return "";
    endcase
  endfunction

  // the host drives tms and tdi while tck is low and samples tdo just before the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_sample);
    tms = tms_value;
    tdi = tdi_value;
    #HALF;
    tdo_sample = tdo;
    tck = 1'b1;
    #HALF;
    tck = 1'b0;
    #1;
  endtask

  task automatic clock(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic follow(input string path);
    for (int i = 0; i < path.len(); i++) begin
      clock(path[i] == "1");
    end
  endtask

  task automatic tms_reset();
    repeat (5) begin
      clock(1'b1);
    end
  endtask

  task automatic go_idle();
    tms_reset();
    clock(1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    follow("1100");
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    follow("10");
  endtask

  task automatic scan_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    follow("100");
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    follow("10");
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
  endtask

  // tdo and tdo_en change only at a falling edge of tck, apart from the asynchronous reset
  always @(tdo or tdo_en) begin
    if (trst_n && por_n) begin
      check($time == last_fall && tck == 1'b0, "tdo or tdo_en changed away from a falling edge of tck");
    end
  end

  always @(negedge tck) begin
    last_fall = $time;
    #1;
    check(tdo_en == (state_name() == "SHIFT_IR" || state_name() == "SHIFT_DR"), $sformatf("tdo_en is %b in %s", tdo_en, state_name()));
  end

  initial begin
    logic [3:0]   captured_ir;
    logic [255:0] data_out;
    logic [255:0] data_in;
    logic [255:0] expected;
    logic [221:0] status;
    logic         toggle_before;
    string        here;
    string        after;
    logic         sample;

    // power-on
    #1;
    por_n = 1'b0;
    trst_n = 1'b0;
    #(3 * HALF);
    check(state_name() == "TEST_LOGIC_RESET", "reset state");
    check(tdo_en == 1'b0 && test_mode == 1'b0 && bist_start_toggle == 1'b0, "outputs in reset");
    por_n = 1'b1;
    #7;
    trst_n = 1'b1;
    #(3 * HALF);

    // idcode selected after reset, without an instruction scan
    clock(1'b0);
    scan_dr(40, 256'h5A, data_out);
    check(data_out[31:0] == IDCODE, $sformatf("idcode after reset reads %h", data_out[31:0]));
    check(data_out[39:32] == 8'h5A, "idcode register is 32 bits long");

    // every transition of the controller
    foreach (names[s]) begin
      for (int t = 0; t < 2; t++) begin
        go_idle();
        follow(path_from_idle(names[s]));
        check(state_name() == names[s], $sformatf("path to %s ends in %s", names[s], state_name()));
        clock(t[0]);
        after = next_name(names[s], t[0]);
        check(state_name() == after, $sformatf("%s with tms %0d goes to %s, expected %s", names[s], t, state_name(), after));
      end
    end

    // instruction capture
    go_idle();
    scan_ir(4'b1111, captured_ir);
    check(captured_ir == 4'b0101, $sformatf("capture-ir gives %b", captured_ir));

    // bypass for 1111 and every unassigned code
    for (int code = 0; code < 16; code++) begin
      if (code == 2 || code == 8 || code == 9 || code == 10) begin
        continue;
      end
      load_ir(4'(code));
      data_in = 256'hC3A5;
      scan_dr(17, data_in, data_out);
      expected = {data_in[254:0], 1'b0};
      check(data_out[16:0] == expected[16:0], $sformatf("bypass for code %b shifts %h", code[3:0], data_out[16:0]));
    end

    // idcode instruction
    load_ir(4'b0010);
    scan_dr(40, 256'hA7, data_out);
    check(data_out[31:0] == IDCODE, "idcode instruction");
    check(data_out[39:32] == 8'hA7, "idcode instruction length");

    // bist_ctrl: a one starts, a zero does not
    load_ir(4'b1000);
    toggle_before = bist_start_toggle;
    follow("100");
    step(1'b1, 1'b1, sample);
    check(sample == 1'b0, "bist_ctrl captures 0");
    check(bist_start_toggle == toggle_before, "bist_ctrl toggled before update-dr");
    follow("1");
    check(state_name() == "UPDATE_DR", "update-dr reached");
    follow("0");
    check(bist_start_toggle == !toggle_before, "bist_ctrl with 1 toggles at update-dr");
    scan_dr(1, 256'h0, data_out);
    check(bist_start_toggle == !toggle_before, "bist_ctrl with 0 leaves the toggle");
    scan_dr(3, 256'b101, data_out);
    check(data_out[2:0] == 3'b010, "bist_ctrl register is 1 bit long");
    check(bist_start_toggle == toggle_before, "second start toggles back");

    // bist_status: zero until done
    bist_fail = 1'b1;
    bist_fail_map = 22'h2AAAA5;
    for (int m = 0; m < 22; m++) begin
      bist_fail_addr[9*m +: 9] = 9'(37 * m + 5);
    end
    load_ir(4'b1001);
    scan_dr(222, '0, data_out);
    check(data_out[221:0] == '0, "bist_status is zero while done is low");
    bist_done = 1'b1;
    repeat (3) begin
      clock(1'b0);
    end
    scan_dr(230, 256'hB5, data_out);
    status = {bist_fail_addr, bist_fail_map, bist_fail, 1'b1};
    check(data_out[221:0] == status, "bist_status capture");
    check(data_out[229:222] == 8'hB5, "bist_status register is 222 bits long");
    bist_done = 1'b0;

    // scan_setup: update at update-dr, read back, cleared by tms reset, trst_n and por_n
    go_idle();
    load_ir(4'b1010);
    follow("100");
    step(1'b1, 1'b1, sample);
    check(sample == 1'b0, "scan_setup captures test_mode 0");
    check(test_mode == 1'b0, "test_mode set before update-dr");
    follow("10");
    check(test_mode == 1'b1, "test_mode set at update-dr");
    scan_dr(1, 256'h1, data_out);
    check(data_out[0] == 1'b1, "scan_setup reads back 1");
    tms_reset();
    check(test_mode == 1'b0, "tms reset clears test_mode");
    check(dut.instruction == 4'b0010, "tms reset selects idcode");
    clock(1'b0);
    load_ir(4'b1010);
    scan_dr(1, 256'h1, data_out);
    check(test_mode == 1'b1, "test_mode set again");
    #5;
    trst_n = 1'b0;
    #5;
    check(test_mode == 1'b0 && state_name() == "TEST_LOGIC_RESET", "trst_n clears test_mode and the controller");
    trst_n = 1'b1;
    #5;
    clock(1'b0);
    load_ir(4'b1010);
    scan_dr(1, 256'h1, data_out);
    por_n = 1'b0;
    #5;
    check(test_mode == 1'b0 && state_name() == "TEST_LOGIC_RESET", "por_n clears test_mode");
    por_n = 1'b1;

    // tms reset from every state, five clocks at most
    foreach (names[s]) begin
      go_idle();
      load_ir(4'b1010);
      scan_dr(1, 256'h1, data_out);
      load_ir(4'b1111);
      follow(path_from_idle(names[s]));
      here = state_name();
      tms_reset();
      check(state_name() == "TEST_LOGIC_RESET", $sformatf("five tms clocks from %s end in %s", here, state_name()));
      check(test_mode == 1'b0, $sformatf("tms reset from %s leaves test_mode set", here));
      clock(1'b0);
      scan_dr(32, '0, data_out);
      check(data_out[31:0] == IDCODE, $sformatf("idcode after tms reset from %s", here));
    end

    // a walk starts at the first rising edge after trst_n rises
    load_ir(4'b1111);
    follow("100");
    trst_n = 1'b0;
    tms = 1'b0;
    #(HALF - 2);
    trst_n = 1'b1;
    #2;
    tck = 1'b1;
    #HALF;
    tck = 1'b0;
    check(state_name() == "RUN_TEST_IDLE", $sformatf("first edge after trst_n release reaches %s", state_name()));
    follow("100");
    check(state_name() == "SHIFT_DR", "walk after trst_n release reaches shift-dr");
    follow("1");
    follow("10");
    clock(1'b0);
    scan_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE, "idcode selected after trst_n");

    // the start toggle is kept through trst_n, so a tap reset never starts a run
    load_ir(4'b1000);
    scan_dr(1, 256'h1, data_out);
    check(bist_start_toggle == 1'b1, "start toggle set");
    trst_n = 1'b0;
    #5;
    trst_n = 1'b1;
    check(bist_start_toggle == 1'b1, "trst_n left the start toggle alone");
    por_n = 1'b0;
    #5;
    por_n = 1'b1;
    check(bist_start_toggle == 1'b0, "por_n clears the start toggle");

    if (errors != 0) begin
      $fatal(1, "tap_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("tap_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
