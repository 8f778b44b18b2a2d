module sru_scrub (
  input  logic         clk,
  input  logic         arst_n,
  input  logic         srst,
  input  logic         restart,
  input  logic         stop,

  // configuration
  input  logic         enable,
  input  logic [15:0]  interval,
  input  logic [5:0]   remap_threshold,
  input  logic [9:0]   column_threshold,

  // request port
  output logic         close_port,
  output logic         starved,
  input  logic         drained,

  // data slot of the bank; data_free is the slot without host access or initialization, known from registers
  output logic         data_request,
  output logic         data_write,
  output logic [8:0]   data_row,
  output logic [575:0] data_wdata,
  input  logic         data_grant,
  input  logic         data_free,

  // scrub line in the capture registers after E4, its syndrome after E5
  input  logic         capture_valid,
  input  logic [575:0] line,
  input  logic         line_valid,
  input  logic         line_nonzero,
  output logic         corrector_request,
  input  logic         corrector_accepted,

  // corrector result for this bank
  input  logic         result_valid,
  input  logic         result_uncorrectable,
  input  logic [3:0]   result_enable,
  input  logic [27:0]  result_position,
  input  logic [31:0]  result_value,

  // host writes to the bank
  input  logic         host_wrote,
  input  logic [8:0]   host_wrote_row,

  // table port
  output logic         table_request,
  output logic         table_write,
  output logic [7:0]   table_word,
  output logic [31:0]  table_wdata,
  output logic [1:0]   table_wentry,
  input  logic         table_grant,
  input  logic [31:0]  table_data,

  // log port
  output logic         log_request,
  output logic         log_write,
  output logic [7:0]   log_word,
  output logic [31:0]  log_wdata,
  output logic [1:0]   log_wentry,
  input  logic         log_grant,
  input  logic [31:0]  log_data,

  // status
  output logic         idle,
  output logic [8:0]   pointer,
  output logic [4:0]   spares_used,
  output logic [71:0]  column_fault,

  // events
  output logic         event_row_corrected,
  output logic         event_row_uncorrectable,
  output logic         event_pass,
  output logic         event_remap_done,
  output logic         event_remap_refused,
  output logic [1:0]   event_table_corrected,
  output logic         event_table_uncorrectable,
  output logic         event_log_parity,
  output logic         event_column,
  output logic         event_dropped,
  output logic         event_spares_exhausted
);

  // state indices of the one-hot main sequence
  typedef enum logic [4:0] {
    IDLE,
    LINE,
    RESULT,
    WRITE_BACK,
    LOG_WRITE,
    REPORT,
    CLEAR_READ,
    CLEAR_WRITE,
    REPAIR_READ,
    REPAIR_CHECK,
    REPAIR_WRITE,
    CHECK_READ,
    CHECK_DECIDE,
    CLOSE,
    COPY_READ,
    COPY_LINE,
    COPY_RESULT,
    SPARE_WRITE,
    BACK_READ,
    BACK_LINE,
    RETIRE,
    TABLE_WRITE,
    LOG_OLD,
    LOG_SPARE
  } state_t;

  localparam int STATES = 24;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_READ,
    TABLE_CHECK,
    TABLE_FIX
  } table_state_t;

  localparam logic [8:0] LAST_LINE = 9'd495;
  localparam logic [8:0] RETIRED = 9'd510;
  localparam logic [8:0] NO_OWNER = 9'd511;
  localparam logic [7:0] LAST_LINE_WORD = 8'd247;
  localparam logic [4:0] SPARES = 5'd16;

  function automatic logic [STATES-1:0] go(input state_t target);
    return STATES'(1) << target;
  endfunction

  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;
  table_state_t table_state;

  logic [15:0]  timer;
  logic         due;
  logic [9:0]   wait_count;
  logic [9:0]   wait_next;
  logic         at_limit;
  logic         row_open;
  logic         starving;
  logic [4:0]   rescue;
  logic [575:0] buffer;
  logic [8:0]   owner;
  logic [5:0]   count;
  logic         parity_error;
  logic [5:0]   count_new;
  logic         log_dirty;
  logic         refused;
  logic         cancelled;
  logic         wrote_here;
  logic         new_report;
  logic [8:0]   remap_line;
  logic [8:0]   spare_row;
  logic [7:0]   search_word;
  logic         found;
  logic [8:0]   found_line;
  logic [7:0]   clear_word;
  logic [7:0]   scrub_word;
  logic [31:0]  fix_data;
  logic [1:0]   fix_mask;
  logic [9:0]   position_count [72];
  logic [3:0]   step_enable;
  logic [27:0]  step_position;
  logic [31:0]  step_value;
  logic         step_counted;
  logic [6:0]   step_target;
  logic [71:0]  step_symbol;
  logic         applying;
  logic         result_taken;
  logic         stepping;
  logic         steps_left;
  logic         count_write;
  logic         count_clear;
  logic [6:0]   count_target;
  logic [9:0]   count_read;
  logic         sweep;
  logic [3:0]   report_group;
  logic [3:0]   group;
  logic [9:0]   group_count [8];
  logic [7:0]   group_fault;
  logic [9:0]   step_count;
  logic [7:0]   over_threshold;
  logic [7:0]   candidates;
  logic [3:0]   candidate_group;
  logic         candidates_loaded;
  logic         reporting;
  logic [2:0]   report_lane;
  logic         report_done;
  logic [2:0]   outside;
  logic [6:0]   sum;
  logic [71:0]  mismatch;
  logic [71:0]  copy_errors;
  logic         back_differs;
  logic         copy_uncorrectable;
  logic         recopied;
  logic [15:0]  held_copy;
  logic         held_line;
  logic         blamed;
  logic         counted;
  logic         remap_wanted;
  logic         remap_due;
  logic         exhausting;
  logic         visit_parity;
  logic         visit_wanted;
  logic         offer;
  logic         dropped;
  logic         stopped;
  logic         buffer_load;
  logic [2:0]   outside_count;

  logic         data_done;
  logic         table_done;
  logic         log_done;
  logic         main_done;
  logic         log_read_1;
  logic         log_valid;
  logic         table_read_1;
  logic         table_valid;
  logic         table_ready;
  logic         table_hold;
  logic         main_table_request;
  logic         main_table_write;
  logic [7:0]   main_table_word;
  logic         idle_request;
  logic         data_wanted;
  logic         log_wanted;
  logic [15:0]  entry_low;
  logic [15:0]  entry_high;
  logic         double_low;
  logic         double_high;
  logic         single_low;
  logic         single_high;
  logic [9:0]   remap_entry;
  logic         remap_double;
  logic         remap_single;
  logic [15:0]  log_entry;
  logic [15:0]  new_entry;
  logic [15:0]  cleared_low;
  logic [15:0]  cleared_high;
  logic         row_done;
  state_t       after_row;
  logic         repair_match;
  logic         remap_match;
  logic         keep_going;

  // the bist request is taken a cycle late, so that it reaches no port request through the arbiters
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop;
    end
  end

  // row timer, its comparison made a cycle ahead; the read edge lies one edge before the grant is seen
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      timer <= 16'd0;
      due <= 1'b0;
    end else if (srst || restart) begin
      timer <= 16'd0;
      due <= 1'b0;
    end else if (state[IDLE] && data_done) begin
      timer <= 16'd1;
      due <= 17'd2 >= 17'(interval);
    end else begin
      if (timer != 16'hffff) begin
        timer <= timer + 16'd1;
      end
      due <= 17'(timer) + 17'd2 >= 17'(interval);
    end
  end

  // table words decoded into registers, a cycle after the capture
  always_ff @(posedge clk) begin
    if (table_valid) begin
      {double_low, single_low, entry_low} <= sru_ecc_pkg::secded_decode(table_data[15:0]);
      {double_high, single_high, entry_high} <= sru_ecc_pkg::secded_decode(table_data[31:16]);
    end
  end

  assign remap_entry = remap_line[0] ? entry_high[9:0] : entry_low[9:0];
  assign remap_double = remap_line[0] ? double_high : double_low;
  assign remap_single = remap_line[0] ? single_high : single_low;
  assign log_entry = pointer[0] ? log_data[31:16] : log_data[15:0];

  // row classification
  assign counted = owner < RETIRED;
  assign held_line = pointer[8:4] == 5'b11111 && held_copy[pointer[3:0]];
  assign blamed = counted && !held_line;
  assign remap_wanted = remap_due && spares_used != SPARES && !refused;
  assign spare_row = {5'b11111, spares_used[3:0]};
  assign exhausting = spares_used == SPARES - 5'd1;

  // the log entry arrives with the line in the capture registers, so the offer to the correctors is registered a cycle ahead
  assign visit_parity = ^log_entry;
  assign visit_wanted = log_entry[8:0] <= LAST_LINE && log_entry[14:9] >= remap_threshold && spares_used != SPARES && !refused;

  // offer, drop and buffer load registered; the buffer load is known at the read edge, so its 576 selects start at a register
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      offer <= 1'b0;
      dropped <= 1'b0;
      buffer_load <= 1'b0;
    end else if (srst || restart) begin
      offer <= 1'b0;
      dropped <= 1'b0;
      buffer_load <= 1'b0;
    end else begin
      offer <= capture_valid && ((state[LINE] && log_valid && !visit_parity && !visit_wanted) || state[COPY_LINE]);
      dropped <= corrector_request && !corrector_accepted;
      buffer_load <= (state[IDLE] && state_next[LINE]) || (state[COPY_READ] && state_next[COPY_LINE]);
    end
  end

  assign corrector_request = offer && line_valid && line_nonzero && (state[LINE] || state[COPY_LINE]);

  // error pattern, one symbol a cycle into the buffer, and the position counts with it
  assign result_taken = (state[RESULT] || state[COPY_RESULT]) && result_valid;
  assign applying = step_enable != 4'd0;
  assign step_target = step_position[6:0];
  assign stepping = step_enable[0] && step_counted && step_target < 7'd72;
  assign steps_left = applying || count_write;

  for (genvar s = 0; s < 72; s++) begin : g_symbol
    assign step_symbol[s] = step_enable[0] && step_target == 7'(s);
  end

  always_comb begin
    outside = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (result_enable[k] && result_position[7*k +: 7] < 7'd72) begin
        if (!column_fault[result_position[7*k +: 7]]) begin
          outside = outside + 3'd1;
        end
      end
    end
  end

  assign sum = 7'(count) + 7'(outside_count);

  // read-back compare, taken from the capture registers; positions that the copy read corrected are left out, so that
  // a column failing in every row retires no spare before its report. A copy that read uncorrectable is not judged by
  // its read-back (BACK_LINE): its written word cannot be told from a correct line, and the spare's own faults are
  // found by the scrubber once the host rewrites the line. A spare whose read-back differs is copied again before it
  // is retired, because a column that starts failing after the copy read shows in the read-back of every spare
  for (genvar s = 0; s < 72; s++) begin : g_compare
    assign mismatch[s] = line[8*s +: 8] != buffer[8*s +: 8];
  end

  always_ff @(posedge clk) begin
    back_differs <= (mismatch & ~column_fault & ~copy_errors) != '0;
  end

  // position counts, read a group of eight at a time
  assign group = sweep ? report_group : step_target[6:3];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      group_count[l] = '0;
      group_fault[l] = 1'b0;
      for (int g = 0; g < 9; g++) begin
        if (group == 4'(g)) begin
          group_count[l] = position_count[8*g + l];
          group_fault[l] = column_fault[8*g + l];
        end
      end
    end
  end

  assign step_count = group_count[step_target[2:0]];

  // column report at the pass end, where a group is compared in one cycle and reported from the next, lowest position first
  for (genvar l = 0; l < 8; l++) begin : g_threshold
    assign over_threshold[l] = group_count[l] >= column_threshold && !group_fault[l];
  end

  always_comb begin
    report_lane = 3'd0;
    for (int l = 7; l >= 0; l--) begin
      if (candidates[l]) begin
        report_lane = 3'(l);
      end
    end
  end

  assign reporting = sweep && candidates_loaded && candidates != 8'd0;
  assign report_done = sweep && candidates_loaded && candidates == 8'd0 && candidate_group == 4'd8;

  // log clear keeps any parity error, so that the next visit still repairs it
  assign cleared_low = {log_data[15] ^ (^log_data[14:9]), 6'd0, log_data[8:0]};
  assign cleared_high = {log_data[31] ^ (^log_data[30:25]), 6'd0, log_data[24:16]};

  // any host write to the row after the scrub read cancels the write-back
  assign wrote_here = host_wrote && host_wrote_row == pointer;

  // port requests; a grant is seen one edge after the access, so each request drops in that cycle
  assign idle_request = state[IDLE] && enable && !restart && (rescue[4] || (due && rescue == 5'd0 && !(at_limit && !stopped)));
  assign data_wanted = idle_request
                    || (state[WRITE_BACK] && !cancelled && !wrote_here && !applying)
                    || state[COPY_READ]
                    || (state[SPARE_WRITE] && !applying)
                    || state[BACK_READ];

  // data slot
  assign data_request = data_wanted && !data_done && !stopped;
  assign data_write = state[WRITE_BACK] || state[SPARE_WRITE];
  assign data_row = (state[SPARE_WRITE] || state[BACK_READ]) ? spare_row : pointer;
  assign data_wdata = buffer;

  // log port, read with the row in the same slot
  assign log_wanted = state[LOG_WRITE] || state[REPAIR_WRITE] || state[RETIRE] || state[CLEAR_READ]
                   || (state[CLEAR_WRITE] && log_valid);

  always_comb begin
    new_entry = 16'd0;
    log_request = (log_wanted && !log_done && !stopped) || ((state[LOG_OLD] || state[LOG_SPARE]) && !log_done)
               || (idle_request && !data_done && !stopped && data_free);
    log_write = !state[IDLE] && !state[CLEAR_READ];
    log_word = pointer[8:1];
    log_wentry = pointer[0] ? 2'b10 : 2'b01;
    if (state[LOG_WRITE]) begin
      new_entry = {1'b0, count_new, owner};
    end
    if (state[REPAIR_WRITE]) begin
      new_entry = {1'b0, 6'd0, found ? found_line : NO_OWNER};
    end
    if (state[LOG_OLD] || state[RETIRE]) begin
      new_entry = {1'b0, 6'd0, RETIRED};
    end
    if (state[LOG_SPARE]) begin
      new_entry = {1'b0, 6'd0, remap_line};
    end
    if (state[LOG_SPARE] || state[RETIRE]) begin
      log_word = spare_row[8:1];
      log_wentry = spare_row[0] ? 2'b10 : 2'b01;
    end
    if (state[CLEAR_READ] || state[CLEAR_WRITE]) begin
      log_word = clear_word;
    end
    if (state[CLEAR_WRITE]) begin
      log_wentry = 2'b11;
    end
    new_entry[15] = sru_ecc_pkg::log_parity(new_entry[14:0]);
  end

  assign log_wdata = state[CLEAR_WRITE] ? {cleared_high, cleared_low} : {new_entry, new_entry};

  // table port, shared with the table word scrub, which holds it from its read to the write-back so that no window
  // write falls between them; the reads of the hold are not counted as accesses
  assign table_hold = (table_state == TABLE_READ && table_done) || table_state == TABLE_CHECK;
  assign main_table_request = (state[REPAIR_READ] || state[CHECK_READ] || state[TABLE_WRITE]) && !stopped;
  assign main_table_write = state[TABLE_WRITE];
  assign main_table_word = state[REPAIR_READ] ? search_word : remap_line[8:1];

  always_comb begin
    if (table_state != TABLE_IDLE) begin
      table_request = (((table_state == TABLE_READ || table_state == TABLE_FIX) && !table_done) || table_hold) && !stopped;
      table_write = table_state == TABLE_FIX;
      table_word = scrub_word;
      table_wdata = fix_data;
      table_wentry = fix_mask;
    end else begin
      table_request = main_table_request && !table_done;
      table_write = main_table_write;
      table_word = main_table_word;
      table_wdata = {2{sru_ecc_pkg::secded_encode({2'b11, spare_row})}};
      table_wentry = remap_line[0] ? 2'b10 : 2'b01;
    end
  end

  // grants registered, and read data one cycle after each read edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      data_done <= 1'b0;
      table_done <= 1'b0;
      log_done <= 1'b0;
    end else if (srst || restart) begin
      data_done <= 1'b0;
      table_done <= 1'b0;
      log_done <= 1'b0;
    end else begin
      data_done <= data_request && data_grant;
      table_done <= table_request && table_grant && !table_hold;
      log_done <= log_request && log_grant;
    end
  end

  assign main_done = table_done && table_state == TABLE_IDLE;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      log_read_1 <= 1'b0;
      log_valid <= 1'b0;
      table_read_1 <= 1'b0;
      table_valid <= 1'b0;
      table_ready <= 1'b0;
    end else if (srst) begin
      log_read_1 <= 1'b0;
      log_valid <= 1'b0;
      table_read_1 <= 1'b0;
      table_valid <= 1'b0;
      table_ready <= 1'b0;
    end else begin
      log_read_1 <= log_request && log_grant && !log_write;
      log_valid <= log_read_1;
      table_read_1 <= table_request && table_grant && !table_write && !table_hold;
      table_valid <= table_read_1;
      table_ready <= table_valid;
    end
  end

  // close the port for one cycle once no row has completed for 1,024 cycles while one was due
  assign wait_next = (row_done || starving || !row_open) ? 10'd0
                   : (enable && !stopped && wait_count != 10'd1023) ? wait_count + 10'd1 : wait_count;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      row_open <= 1'b0;
      wait_count <= 10'd0;
      at_limit <= 1'b0;
      starved <= 1'b0;
      rescue <= 5'd0;
    end else if (srst || restart) begin
      row_open <= 1'b0;
      wait_count <= 10'd0;
      at_limit <= 1'b0;
      starved <= 1'b0;
      rescue <= 5'd0;
    end else begin
      if (row_done) begin
        row_open <= 1'b0;
      end else if (state[IDLE] && enable && due) begin
        row_open <= 1'b1;
      end
      wait_count <= wait_next;
      at_limit <= wait_next == 10'd1023;
      starved <= starving;
      rescue <= {rescue[3:0], starving && state[IDLE]};
    end
  end

  // the closure leaves the data slot free four edges after the pulse and the correctors free of host reads two edges
  // later, so a row read waits for exactly that slot, because an earlier one would meet host reads again
  assign starving = at_limit && !stopped && rescue == 5'd0
                 && ((state[IDLE] && enable) || state[WRITE_BACK] || state[REPAIR_READ] || state[CHECK_READ]
                     || state[COPY_READ] || state[SPARE_WRITE] || state[BACK_READ] || state[TABLE_WRITE]
                     || table_state == TABLE_READ || table_state == TABLE_FIX);

  // row done, and the pass closes after row 511
  assign row_done = (state[LINE] && line_valid && !parity_error && !remap_wanted && !line_nonzero)
                 || (state[RESULT] && result_valid && result_uncorrectable && !blamed)
                 || (state[WRITE_BACK] && (cancelled || wrote_here || data_done) && !log_dirty)
                 || ((state[LOG_WRITE] || state[LOG_SPARE]) && log_done)
                 || (state[RETIRE] && log_done && exhausting);
  assign after_row = pointer == 9'd511 ? REPORT : IDLE;
  assign repair_match = (!double_low && entry_low[9] && entry_low[8:0] == pointer)
                     || (!double_high && entry_high[9] && entry_high[8:0] == pointer);
  assign remap_match = !remap_double && remap_entry[9] && remap_entry[8:0] == pointer;

  // a bist start abandons everything before the table write
  assign keep_going = state[LOG_OLD] || state[LOG_SPARE] || (state[TABLE_WRITE] && main_done);

  // main sequence, each state adding its successor
  always_comb begin
    state_next = '0;
    if (state[IDLE]) begin
      state_next |= data_done ? go(LINE) : go(IDLE);
    end
    if (state[LINE]) begin
      if (!line_valid) begin
        state_next |= go(LINE);
      end else if (parity_error) begin
        state_next |= go(REPAIR_READ);
      end else if (remap_wanted) begin
        state_next |= go(CHECK_READ);
      end else if (!line_nonzero) begin
        state_next |= go(after_row);
      end else begin
        state_next |= go(RESULT);
      end
    end
    if (state[RESULT]) begin
      if (dropped) begin
        state_next |= go(IDLE);
      end else if (!result_valid) begin
        state_next |= go(RESULT);
      end else if (!result_uncorrectable) begin
        state_next |= go(WRITE_BACK);
      end else begin
        state_next |= blamed ? go(LOG_WRITE) : go(after_row);
      end
    end
    if (state[WRITE_BACK]) begin
      if (cancelled || wrote_here || data_done) begin
        state_next |= log_dirty ? go(LOG_WRITE) : go(after_row);
      end else begin
        state_next |= go(WRITE_BACK);
      end
    end
    if (state[LOG_WRITE]) begin
      state_next |= log_done ? go(after_row) : go(LOG_WRITE);
    end
    if (state[REPORT]) begin
      if (report_done) begin
        state_next |= new_report ? go(CLEAR_READ) : go(IDLE);
      end else begin
        state_next |= go(REPORT);
      end
    end
    if (state[CLEAR_READ]) begin
      state_next |= log_done ? go(CLEAR_WRITE) : go(CLEAR_READ);
    end
    if (state[CLEAR_WRITE]) begin
      if (!log_done) begin
        state_next |= go(CLEAR_WRITE);
      end else begin
        state_next |= clear_word == 8'd255 ? go(IDLE) : go(CLEAR_READ);
      end
    end
    if (state[REPAIR_READ]) begin
      state_next |= main_done ? go(REPAIR_CHECK) : go(REPAIR_READ);
    end
    if (state[REPAIR_CHECK]) begin
      if (!table_ready) begin
        state_next |= go(REPAIR_CHECK);
      end else begin
        state_next |= (repair_match || search_word == LAST_LINE_WORD) ? go(REPAIR_WRITE) : go(REPAIR_READ);
      end
    end
    if (state[REPAIR_WRITE]) begin
      state_next |= log_done ? go(IDLE) : go(REPAIR_WRITE);
    end
    if (state[CHECK_READ]) begin
      state_next |= main_done ? go(CHECK_DECIDE) : go(CHECK_READ);
    end
    if (state[CHECK_DECIDE]) begin
      if (!table_ready) begin
        state_next |= go(CHECK_DECIDE);
      end else begin
        state_next |= remap_match ? go(CLOSE) : go(IDLE);
      end
    end
    if (state[CLOSE]) begin
      state_next |= drained ? go(COPY_READ) : go(CLOSE);
    end
    if (state[COPY_READ]) begin
      state_next |= data_done ? go(COPY_LINE) : go(COPY_READ);
    end
    if (state[COPY_LINE]) begin
      if (!line_valid) begin
        state_next |= go(COPY_LINE);
      end else begin
        state_next |= line_nonzero ? go(COPY_RESULT) : go(SPARE_WRITE);
      end
    end
    if (state[COPY_RESULT]) begin
      if (dropped) begin
        state_next |= go(COPY_READ);
      end else begin
        state_next |= result_valid ? go(SPARE_WRITE) : go(COPY_RESULT);
      end
    end
    if (state[SPARE_WRITE]) begin
      state_next |= data_done ? go(BACK_READ) : go(SPARE_WRITE);
    end
    if (state[BACK_READ]) begin
      state_next |= data_done ? go(BACK_LINE) : go(BACK_READ);
    end
    if (state[BACK_LINE]) begin
      if (!line_valid) begin
        state_next |= go(BACK_LINE);
      end else begin
        if (back_differs && !copy_uncorrectable) begin
          state_next |= recopied ? go(RETIRE) : go(COPY_READ);
        end else begin
          state_next |= go(TABLE_WRITE);
        end
      end
    end
    if (state[RETIRE]) begin
      if (!log_done) begin
        state_next |= go(RETIRE);
      end else begin
        state_next |= exhausting ? go(after_row) : go(SPARE_WRITE);
      end
    end
    if (state[TABLE_WRITE]) begin
      state_next |= main_done ? go(LOG_OLD) : go(TABLE_WRITE);
    end
    if (state[LOG_OLD]) begin
      state_next |= log_done ? go(LOG_SPARE) : go(LOG_OLD);
    end
    if (state[LOG_SPARE]) begin
      state_next |= log_done ? go(after_row) : go(LOG_SPARE);
    end
    if (stopped && !keep_going) begin
      state_next = go(IDLE);
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      state <= go(IDLE);
      pointer <= 9'd0;
      spares_used <= 5'd0;
      column_fault <= '0;
      new_report <= 1'b0;
      refused <= 1'b0;
      cancelled <= 1'b0;
    end else if (srst || restart) begin
      state <= go(IDLE);
      pointer <= 9'd0;
      spares_used <= 5'd0;
      column_fault <= '0;
      new_report <= 1'b0;
      refused <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      state <= state_next;

      if (state[IDLE] && data_done) begin
        cancelled <= 1'b0;
      end else if (wrote_here) begin
        cancelled <= 1'b1;
      end

      if (row_done) begin
        pointer <= pointer + 9'd1;
        refused <= 1'b0;
      end else if (state[CHECK_DECIDE] && table_ready && !remap_match) begin
        refused <= 1'b1;
      end

      if (state[REPORT] && reporting) begin
        column_fault[{candidate_group, report_lane}] <= 1'b1;
        new_report <= 1'b1;
      end else if (state[CLEAR_WRITE] && log_done && clear_word == 8'd255) begin
        new_report <= 1'b0;
      end

      if ((state[RETIRE] || state[LOG_SPARE]) && log_done) begin
        spares_used <= spares_used + 5'd1;
      end
    end
  end

  // spares holding an uncorrectable line copied as stored; their uncorrectable reads are not counted until the host
  // writes the row, because the line would otherwise take a new spare at every pass
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      held_copy <= '0;
    end else if (srst || restart) begin
      held_copy <= '0;
    end else begin
      if (state[TABLE_WRITE] && main_done) begin
        held_copy[spare_row[3:0]] <= copy_uncorrectable;
      end
      if (host_wrote && host_wrote_row[8:4] == 5'b11111) begin
        held_copy[host_wrote_row[3:0]] <= 1'b0;
      end
    end
  end

  // visit registers
  always_ff @(posedge clk) begin
    if (state[LINE] && log_valid) begin
      owner <= log_entry[8:0];
      count <= log_entry[14:9];
      parity_error <= visit_parity;
      remap_due <= log_entry[8:0] <= LAST_LINE && log_entry[14:9] >= remap_threshold;
    end

    if (state[LINE] && line_valid && remap_wanted) begin
      remap_line <= owner;
    end

    if (buffer_load) begin
      buffer <= line;
      copy_errors <= '0;
    end else begin
      for (int s = 0; s < 72; s++) begin
        if (step_symbol[s]) begin
          buffer[8*s +: 8] <= buffer[8*s +: 8] ^ step_value[7:0];
        end
      end
      copy_errors <= copy_errors | step_symbol;
    end

    // one fresh copy read for each spare
    if (state[CLOSE] || state[RETIRE]) begin
      recopied <= 1'b0;
    end else if (state[BACK_LINE] && state_next[COPY_READ]) begin
      recopied <= 1'b1;
    end

    if (buffer_load) begin
      copy_uncorrectable <= 1'b0;
    end else if (state[COPY_RESULT] && result_valid) begin
      copy_uncorrectable <= result_uncorrectable;
    end

    // a corrected row writes back before its log entry, so the new count is formed in the write-back
    if (state[RESULT] && result_valid) begin
      outside_count <= outside;
      if (result_uncorrectable) begin
        count_new <= 6'd63;
        log_dirty <= blamed;
      end else begin
        log_dirty <= counted && outside != 3'd0;
      end
    end else if (state[WRITE_BACK]) begin
      count_new <= sum > 7'd63 ? 6'd63 : sum[5:0];
    end

    if (state[LINE] && line_valid && parity_error) begin
      search_word <= 8'd0;
      found <= 1'b0;
    end else if (state[REPAIR_CHECK] && table_ready) begin
      found <= repair_match;
      found_line <= {search_word, double_low || !entry_low[9] || entry_low[8:0] != pointer};
      search_word <= search_word + 8'd1;
    end

    if (state[REPORT]) begin
      clear_word <= 8'd0;
    end else if (state[CLEAR_WRITE] && log_done) begin
      clear_word <= clear_word + 8'd1;
    end
  end

  // per-position counts of the pass, one error position a cycle through a shared incrementer
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      step_enable <= 4'd0;
      sweep <= 1'b0;
      report_group <= 4'd0;
      candidates_loaded <= 1'b0;
    end else if (srst || restart) begin
      step_enable <= 4'd0;
      sweep <= 1'b0;
      report_group <= 4'd0;
      candidates_loaded <= 1'b0;
    end else begin
      if (result_taken) begin
        step_enable <= result_uncorrectable ? 4'd0 : result_enable;
      end else begin
        step_enable <= {1'b0, step_enable[3:1]};
      end
      sweep <= state[REPORT] && !steps_left && !report_done && !stopped;
      if (!sweep || report_done) begin
        report_group <= 4'd0;
        candidates_loaded <= 1'b0;
      end else if (!reporting) begin
        report_group <= report_group + 4'd1;
        candidates_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_taken) begin
      step_position <= result_position;
      step_value <= result_value;
      step_counted <= state[RESULT] && counted;
    end else begin
      step_position <= {7'd0, step_position[27:7]};
      step_value <= {8'd0, step_value[31:8]};
    end
  end

  // a count is read in one cycle and written back in the next, and the counts clear a cycle after the pass end or a reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      count_write <= 1'b0;
      count_clear <= 1'b0;
    end else if (srst || restart) begin
      count_write <= 1'b0;
      count_clear <= 1'b1;
    end else begin
      count_write <= stepping;
      count_clear <= report_done;
    end
  end

  always_ff @(posedge clk) begin
    count_target <= step_target;
    count_read <= step_count;
  end

  always_ff @(posedge clk) begin
    if (!reporting) begin
      candidates <= over_threshold;
      candidate_group <= report_group;
    end else begin
      candidates[report_lane] <= 1'b0;
    end
  end

  for (genvar p = 0; p < 72; p++) begin : g_position
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        position_count[p] <= 10'd0;
      end else if (count_clear) begin
        position_count[p] <= 10'd0;
      end else if (count_write && count_target == 7'(p) && count_read != 10'd1023) begin
        position_count[p] <= count_read + 10'd1;
      end
    end
  end

  // table word scrub, one word for every two rows
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      table_state <= TABLE_IDLE;
    end else if (srst || restart || stopped) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (state[IDLE] && data_done && !pointer[0]) begin
            table_state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          if (table_done) begin
            table_state <= TABLE_CHECK;
          end
        end
        TABLE_CHECK: begin
          if (table_ready) begin
            table_state <= (single_low || single_high) ? TABLE_FIX : TABLE_IDLE;
          end
        end
        default: begin
          if (table_done) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_IDLE) begin
      scrub_word <= pointer[8:1];
    end
    if (table_state == TABLE_CHECK && table_ready) begin
      fix_data <= {entry_high, entry_low};
      fix_mask <= {single_high, single_low};
    end
  end

  // events
  assign event_row_corrected = state[WRITE_BACK] && data_done;
  assign event_row_uncorrectable = state[RESULT] && result_valid && result_uncorrectable;
  assign event_pass = report_done;
  assign event_remap_done = state[LOG_SPARE] && log_done;
  assign event_remap_refused = state[CHECK_DECIDE] && table_ready && !remap_match;
  assign event_table_corrected = table_ready ? ((table_state == TABLE_CHECK) ? 2'(single_low) + 2'(single_high)
                                                : state[CHECK_DECIDE] ? 2'(remap_single) : 2'd0) : 2'd0;
  assign event_table_uncorrectable = table_ready && ((table_state == TABLE_CHECK && (double_low || double_high)) || (state[CHECK_DECIDE] && remap_double));
  assign event_log_parity = state[REPAIR_WRITE] && log_done;
  assign event_column = reporting;
  assign event_dropped = dropped;
  assign event_spares_exhausted = (state[RETIRE] || state[LOG_SPARE]) && log_done && exhausting;

  assign close_port = state[CLOSE] || state[COPY_READ] || state[COPY_LINE] || state[COPY_RESULT]
                   || state[SPARE_WRITE] || state[BACK_READ] || state[BACK_LINE] || state[RETIRE]
                   || state[TABLE_WRITE];
  assign idle = state[IDLE] && table_state == TABLE_IDLE;

  // invariants
  assert property (@(posedge clk) disable iff (srst) $onehot(state))
    else $error("sru_scrub: state not one-hot");

  assert property (@(posedge clk) disable iff (srst) data_grant == (data_request && data_free))
    else $error("sru_scrub: the data slot was granted otherwise than data_free tells");

  assert property (@(posedge clk) disable iff (srst || restart) buffer_load == (capture_valid && (state[LINE] || state[COPY_LINE])))
    else $error("sru_scrub: buffer load without its line in the capture registers");

endmodule
