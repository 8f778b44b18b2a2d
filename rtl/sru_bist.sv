module sru_bist (
  input  logic        clk_core,
  input  logic        core_arst_n,
  input  logic        core_srst,
  input  logic        cfg_phase,
  input  logic        bist_start_strobe,
  input  logic        tap_start_toggle,
  input  logic        init_busy,
  output logic        bist_request,
  input  logic        core_quiet,

  // broadcast to the collars
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_din,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [21:0] collar_fail,

  // results
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic        init_request
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETUP,
    MARCH,
    FINISH
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] SETUP_STEPS = 3'd2;
  localparam logic [2:0] FINISH_STEPS = 3'd4;

  phase_t     phase;
  logic [2:0] step;
  logic [2:0] element;
  logic       second;
  logic       tap_toggle_sync;
  logic       tap_toggle_seen;
  logic       start;
  logic       read_1;
  logic       expect_1;

  logic       descending;
  logic       pair;
  logic       address_done;
  logic       last_address;
  logic       march_done;
  logic [2:0] next_element;
  logic [8:0] next_address;
  logic       next_second;
  logic       next_write;
  logic       next_data;

  // start
  sru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tap_sync (
    .clk   (clk_core),
    .rst_n (core_arst_n),
    .d     (tap_start_toggle),
    .q     (tap_toggle_sync)
  );

  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      tap_toggle_seen <= 1'b0;
    end else begin
      tap_toggle_seen <= tap_toggle_sync;
    end
  end

  assign start = ((bist_start_strobe && cfg_phase) || (tap_toggle_sync != tap_toggle_seen)) && phase == IDLE && !init_busy && !init_request;

  assign bist_request = phase != IDLE;
  assign running = bist_request;
  assign bist_men = phase == MARCH;
  assign bist_ren = !bist_wen;

  // march c- order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign pair = element != 3'd0 && element != LAST_ELEMENT;
  assign address_done = !pair || second;
  assign last_address = descending ? bist_addr == 9'd0 : bist_addr == 9'd511;
  assign march_done = address_done && last_address && element == LAST_ELEMENT;

  always_comb begin
    next_element = element;
    next_address = bist_addr;
    next_second = 1'b0;
    if (!address_done) begin
      next_second = 1'b1;
    end else if (!last_address) begin
      next_address = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
    end
  end

  // a read carries its expected value on bist_din
  assign next_write = next_element == 3'd0 || next_second;
  assign next_data = next_second ? next_element[0] : !next_element[0] && next_element != 3'd0;

  // sequencer
  // the collars delay every broadcast by one cycle alike, so the quiet steps around each bist_en change
  // keep every MEN low at the macro in the cycle before, of and after the change, as the data sheet asks
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      phase <= IDLE;
      step <= 3'd0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      done <= 1'b0;
      init_request <= 1'b0;
    end else if (core_srst) begin
      phase <= IDLE;
      step <= 3'd0;
      bist_en <= 1'b0;
      bist_clear <= 1'b1;
      done <= 1'b0;
      init_request <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      init_request <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DRAIN;
            bist_clear <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (core_quiet) begin
            phase <= SETUP;
            step <= 3'd0;
          end
        end
        SETUP: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            bist_en <= 1'b1;
          end
          if (step == SETUP_STEPS) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (march_done) begin
            phase <= FINISH;
            step <= 3'd0;
          end
        end
        FINISH: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            bist_en <= 1'b0;
          end
          if (step == FINISH_STEPS) begin
            phase <= IDLE;
            done <= 1'b1;
            init_request <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // results
  // a start or a core reset clears fail through bist_clear, an edge after done falls, because the TAP pairs
  // the results with a synchronized done
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (phase == FINISH && step == 3'd3) begin
      // the last compare has reached the collar results by now
      fail <= |collar_fail;
    end
  end

  // operation registers
  always_ff @(posedge clk_core) begin
    if (phase == SETUP) begin
      element <= 3'd0;
      second <= 1'b0;
      bist_addr <= 9'd0;
      bist_wen <= 1'b1;
      bist_din <= 1'b0;
    end else if (phase == MARCH) begin
      element <= next_element;
      second <= next_second;
      bist_addr <= next_address;
      bist_wen <= next_write;
      bist_din <= next_data;
    end
  end

  // compare two cycles after each read, to meet its data at the collar
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      read_1 <= 1'b0;
      bist_compare <= 1'b0;
    end else if (core_srst) begin
      read_1 <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      read_1 <= bist_men && bist_ren;
      bist_compare <= read_1;
    end
  end

  always_ff @(posedge clk_core) begin
    expect_1 <= bist_din;
    bist_expect <= expect_1;
  end

endmodule
