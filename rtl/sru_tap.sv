module sru_tap #(
  parameter logic [31:0] IDCODE = 32'h15352001
) (
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  input  logic         por_n,
  output logic         tdo,
  output logic         tdo_en,
  output logic         test_mode,
  output logic         bist_start_toggle,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [21:0]  bist_fail_map,
  input  logic [197:0] bist_fail_addr
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IDCODE_CODE = 4'b0010;
  localparam logic [3:0] BIST_CTRL_CODE = 4'b1000;
  localparam logic [3:0] BIST_STATUS_CODE = 4'b1001;
  localparam logic [3:0] SCAN_SETUP_CODE = 4'b1010;
  localparam int         STATUS_LENGTH = 222;

  state_t                   state;
  state_t                   next_state;
  logic                     tap_rst_n;
  logic [3:0]               instruction;
  logic [STATUS_LENGTH-1:0] shift;
  logic [STATUS_LENGTH-1:0] shift_next;
  logic [STATUS_LENGTH-1:0] capture_value;
  logic                     done_sync;
  logic                     results_load;
  logic                     results_taken;
  logic                     select_idcode;
  logic                     select_bist_ctrl;
  logic                     select_bist_status;
  logic                     select_scan_setup;

  assign tap_rst_n = trst_n && por_n;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction decode
  assign select_idcode = instruction == IDCODE_CODE;
  assign select_bist_ctrl = instruction == BIST_CTRL_CODE;
  assign select_bist_status = instruction == BIST_STATUS_CODE;
  assign select_scan_setup = instruction == SCAN_SETUP_CODE;

  sru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  // bist results
  // shift takes them at the edge into Select-DR, where the synchronizer samples the done that Capture-DR finds
  // in done_sync two edges later, with tck stopped in between or not. done falls a core cycle before the
  // results clear, so a done sampled high vouches for the results taken at the same edge.
  assign results_load = select_bist_status && next_state == SELECT_DR;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      results_taken <= 1'b0;
    end else if (results_load) begin
      results_taken <= done_sync;
    end
  end

  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[31:0] = IDCODE;
    end
    if (select_bist_status && done_sync && results_taken) begin
      capture_value = {shift[STATUS_LENGTH-1:1], 1'b1};
    end
    if (select_scan_setup) begin
      capture_value[0] = test_mode;
    end
  end

  // one shift register serves the instruction and every data register, shifting toward bit 0
  always_comb begin
    shift_next = shift;
    case (state)
      CAPTURE_IR: begin
        shift_next[3:0] = 4'b0101;
      end
      SHIFT_IR: begin
        shift_next[3:0] = {tdi, shift[3:1]};
      end
      CAPTURE_DR: begin
        shift_next = capture_value;
      end
      SHIFT_DR: begin
        shift_next = {tdi, shift[STATUS_LENGTH-1:1]};
        if (select_idcode) begin
          shift_next[31] = tdi;
        end
        if (!select_idcode && !select_bist_status) begin
          shift_next[0] = tdi;
        end
      end
      default: begin
      end
    endcase
    if (results_load && done_sync) begin
      shift_next[STATUS_LENGTH-1:1] = {bist_fail_addr, bist_fail_map, bist_fail};
    end
  end

  always_ff @(posedge tck) begin
    shift <= shift_next;
  end

  // update registers and tdo change on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IDCODE_CODE;
      test_mode <= 1'b0;
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE_CODE;
        test_mode <= 1'b0;
      end
      if (state == UPDATE_IR) begin
        instruction <= shift[3:0];
      end
      if (state == UPDATE_DR && select_scan_setup) begin
        test_mode <= shift[0];
      end
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR || state == SHIFT_DR) begin
        tdo <= shift[0];
      end
    end
  end

  // reset by por_n alone, because a trst_n reset of the toggle would read as a start
  always_ff @(negedge tck or negedge por_n) begin
    if (!por_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_bist_ctrl && shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

endmodule
