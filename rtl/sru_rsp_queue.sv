module sru_rsp_queue #(
  parameter int CORRECTORS = 2,
  parameter int READ_BITS = $clog2(CORRECTORS + 1),
  parameter int SYMBOL_BITS = $clog2(4 * CORRECTORS + 1)
) (
  input  logic                     clk,
  input  logic                     arst_n,
  input  logic                     srst,

  // a request takes a free entry with its line after E4
  input  logic                     reserve_valid,
  input  logic [511:0]             reserve_data,

  // and completes its pipeline after E5
  input  logic                     arrive_valid,
  input  logic                     arrive_write,
  input  logic                     arrive_addr_err,
  input  logic                     arrive_blocked,
  input  logic                     arrive_pending,
  input  logic [7:0]               arrive_tag,
  output logic [3:0]               arrive_slot,

  // corrector results
  input  logic [CORRECTORS-1:0]    result_valid,
  input  logic [5*CORRECTORS-1:0]  result_id,
  input  logic [CORRECTORS-1:0]    result_uncorrectable,
  input  logic [3*CORRECTORS-1:0]  result_count,
  input  logic [4*CORRECTORS-1:0]  result_enable,
  input  logic [28*CORRECTORS-1:0] result_position,
  input  logic [32*CORRECTORS-1:0] result_value,

  // response pins
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic                     rsp_write,
  output logic [7:0]               rsp_tag,
  output logic [511:0]             rsp_rdata,
  output logic                     rsp_corrected,
  output logic                     rsp_uncorrectable,
  output logic                     rsp_addr_err,

  // admission and events
  output logic [3:0]               loaded_count,
  output logic [READ_BITS-1:0]     corrected_reads,
  output logic [READ_BITS-1:0]     uncorrectable_reads,
  output logic [SYMBOL_BITS-1:0]   corrected_symbols
);

  // one entry more than the places less the response register, so that a read waiting
  // for its pattern finds an entry even while the response register is empty
  localparam int ENTRIES = 10;
  localparam int SOURCES = CORRECTORS + 1;
  localparam int SETTLE = sru_ecc_pkg::CORRECTOR_LATENCY;
  localparam int LINE_GROUPS = 8;

  logic [511:0] entry_data [ENTRIES];
  logic [7:0]   entry_tag [ENTRIES];
  logic         entry_write [ENTRIES];
  logic         entry_addr_err [ENTRIES];
  logic         entry_uncorrectable [ENTRIES];
  logic         entry_corrected [ENTRIES];
  logic [3:0]   entry_enable [ENTRIES];
  logic [23:0]  entry_position [ENTRIES];
  logic [31:0]  entry_value [ENTRIES];
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] busy_next;
  logic [ENTRIES-1:0] reserve_mask;
  logic [ENTRIES-1:0] arrive_mask;
  logic [ENTRIES-1:0] free_mask;
  logic [3:0]   free_slot;
  logic [ENTRIES-1:0] arrive_onehot;

  logic [3:0]   order [16];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   read_base;
  logic         popped;

  logic [SOURCES-1:0] push;
  logic [3:0]   push_slot [SOURCES];
  logic [3:0]   push_offset [SOURCES];
  logic [3:0]   result_total;
  logic [CORRECTORS-1:0] host_result;
  logic [3:0]   data_enable [CORRECTORS];
  logic [23:0]  data_position [CORRECTORS];

  logic [4:0]   settle_count;
  logic         results_open;
  logic         arrive_complete;
  logic         head_valid;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] head_stay;
  logic [ENTRIES-1:0] head_pop;
  logic [ENTRIES-1:0] source_stay;
  logic [ENTRIES-1:0] source_pop;
  logic [ENTRIES-1:0] source;
  logic [3:0]   first_slot;
  logic [3:0]   second_slot;
  logic         order_single;
  logic [3:0]   stay_next;
  logic [3:0]   pop_next;
  logic [ENTRIES-1:0] stay_onehot;
  logic [ENTRIES-1:0] pop_onehot;
  logic [ENTRIES-1:0] arrive_next;
  logic [3:0]   write_next;
  logic         filled_if_take;
  logic         filled_if_hold;
  logic         fill;
  logic         next_write;
  logic [7:0]   next_tag;
  logic         next_corrected;
  logic         next_uncorrectable;
  logic         next_addr_err;
  logic [511:0] head_data;
  logic [7:0]   head_tag;
  logic         head_write;
  logic         head_addr_err;
  logic         head_uncorrectable;
  logic         head_corrected;
  logic [3:0]   head_enable;
  logic [23:0]  head_position;
  logic [31:0]  head_value;
  logic [511:0] head_line;
  logic         present;
  logic         take;
  logic [LINE_GROUPS:0] rsp_shown;
  logic [LINE_GROUPS:0] data_take;
  logic         bypass;
  logic [3:0]   slot_next;

  // a core reset does not reach the correctors, so results are ignored until those in flight have left
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      settle_count <= 5'd0;
      results_open <= 1'b1;
    end else if (srst) begin
      settle_count <= 5'(SETTLE);
      results_open <= 1'b0;
    end else begin
      if (settle_count != 5'd0) begin
        settle_count <= settle_count - 5'd1;
      end
      results_open <= settle_count == 5'd0;
    end
  end

  // results for a host read waiting in its entry
  for (genvar k = 0; k < CORRECTORS; k++) begin : g_result
    assign host_result[k] = result_valid[k] && !result_id[5*k + 4] && results_open;

    // errors in the check symbols leave the data as it is
    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign data_enable[k][j] = !result_uncorrectable[k] && result_enable[4*k + j] && !result_position[28*k + 7*j + 6];
      assign data_position[k][6*j +: 6] = result_position[28*k + 7*j +: 6];
    end
  end

  // completion order, the arrival after the results because its syndrome flag settles last,
  // but ahead of them into an empty order, which it passes straight through
  always_comb begin
    for (int k = 0; k < CORRECTORS; k++) begin
      push[k] = host_result[k];
      push_slot[k] = result_id[5*k +: 4];
    end
    push[CORRECTORS] = arrive_complete;
    push_slot[CORRECTORS] = arrive_slot;
    push_offset[0] = 4'(bypass);
    for (int n = 1; n < CORRECTORS; n++) begin
      push_offset[n] = push_offset[n - 1] + 4'(push[n - 1]);
    end
    result_total = 4'd0;
    for (int k = 0; k < CORRECTORS; k++) begin
      result_total = result_total + 4'(push[k]);
    end
    push_offset[CORRECTORS] = bypass ? 4'd0 : result_total;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SOURCES; n++) begin
      if (push[n]) begin
        order[write_pointer + push_offset[n]] <= push_slot[n];
      end
    end
  end

  // head of the order for both outcomes of the edge; a push lands on the head only when the order holds at most one entry
  always_comb begin
    first_slot = arrive_slot;
    second_slot = arrive_slot;
    for (int n = SOURCES - 1; n >= 0; n--) begin
      if (push[n]) begin
        second_slot = first_slot;
        first_slot = push_slot[n];
      end
    end
  end

  assign order_single = write_pointer == read_pointer + 4'd1;
  assign stay_next = head_valid ? order[read_pointer] : first_slot;
  assign pop_next = !head_valid ? second_slot : order_single ? first_slot : order[read_pointer + 4'd1];

  // an arrival into an empty order is the head, and the first result behind it the next
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stay_onehot[i] = bypass ? arrive_onehot[i] : stay_next == 4'(i);
      pop_onehot[i] = bypass ? stay_next == 4'(i) : pop_next == 4'(i);
      arrive_next[i] = free_slot == 4'(i);
    end
  end

  // with the order empty, an arriving clean line goes straight from its entry to the response register,
  // ahead of a result of the same cycle
  assign arrive_complete = arrive_valid && !arrive_pending;
  assign bypass = arrive_complete && !head_valid;
  assign present = head_valid || bypass;
  assign take = !rsp_valid || rsp_ready;

  assign write_next = write_pointer + result_total + 4'(arrive_complete);

  // whether the order holds an entry after the edge, for both outcomes of rsp_ready, which arrives late;
  // the arrival, whose flag settles last, enters at the end
  assign filled_if_take = head_valid ? (!order_single || host_result != '0 || arrive_complete) : host_result != '0;
  assign filled_if_hold = head_valid || host_result != '0 || arrive_complete;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      head_valid <= 1'b0;
    end else if (srst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= take ? filled_if_take : filled_if_hold;
    end
  end

  // the head and the line select are kept one-hot for both outcomes of the edge, and the registered pop picks one;
  // with the order empty, the line of the arriving entry is selected
  always_ff @(posedge clk) begin
    head_stay <= stay_onehot;
    head_pop <= pop_onehot;
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      source_stay <= '0;
      source_pop <= '0;
    end else begin
      source_stay <= filled_if_hold ? stay_onehot : arrive_next;
      source_pop <= filled_if_take ? pop_onehot : arrive_next;
    end
  end

  assign head = popped ? head_pop : head_stay;
  assign source = popped ? source_pop : source_stay;

  always_comb begin
    head_data = '0;
    head_tag = '0;
    head_write = 1'b0;
    head_addr_err = 1'b0;
    head_uncorrectable = 1'b0;
    head_corrected = 1'b0;
    head_enable = '0;
    head_position = '0;
    head_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head[i]) begin
        head_tag |= entry_tag[i];
        head_write |= entry_write[i];
        head_addr_err |= entry_addr_err[i];
        head_uncorrectable |= entry_uncorrectable[i];
        head_corrected |= entry_corrected[i];
      end
      if (source[i]) begin
        head_data |= entry_data[i];
        head_enable |= entry_enable[i];
        head_position |= entry_position[i];
        head_value |= entry_value[i];
      end
    end
  end

  sru_pattern_apply #(
    .SYMBOLS (64)
  ) u_pattern (
    .line_in  (head_data),
    .enable   (head_enable),
    .position (head_position),
    .value    (head_value),
    .line_out (head_line)
  );

  // response register
  assign fill = rsp_ready ? present : present && !rsp_valid;
  assign next_write = head_valid ? head_write : arrive_write;
  assign next_tag = head_valid ? head_tag : arrive_tag;
  assign next_corrected = head_valid && head_corrected;
  assign next_uncorrectable = head_valid ? head_uncorrectable : arrive_blocked;
  assign next_addr_err = head_valid ? head_addr_err : arrive_addr_err;

  // rsp_shown holds copies of rsp_valid, so that the enables of each eighth of the line and of the fields hang on
  // small trees of their own, apart from the control
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rsp_valid <= 1'b0;
      rsp_shown <= '0;
    end else if (srst) begin
      rsp_valid <= 1'b0;
      rsp_shown <= '0;
    end else begin
      rsp_valid <= take ? present : 1'b1;
      rsp_shown <= {(LINE_GROUPS + 1){take ? present : 1'b1}};
    end
  end

  // the fields count only with rsp_valid, so they load whenever the register is free and a core reset leaves them
  assign data_take[LINE_GROUPS] = !rsp_shown[LINE_GROUPS] || rsp_ready;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rsp_write <= 1'b0;
      rsp_tag <= 8'd0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
      rsp_addr_err <= 1'b0;
    end else if (data_take[LINE_GROUPS]) begin
      rsp_write <= next_write;
      rsp_tag <= next_tag;
      rsp_corrected <= next_corrected;
      rsp_uncorrectable <= next_uncorrectable;
      rsp_addr_err <= next_addr_err;
    end
  end

  // the line is taken whenever the register is free, to keep the syndrome flag off its enable
  for (genvar g = 0; g < LINE_GROUPS; g++) begin : g_line
    localparam int WIDTH = 512 / LINE_GROUPS;

    assign data_take[g] = !rsp_shown[g] || rsp_ready;

    always_ff @(posedge clk) begin
      if (data_take[g]) begin
        rsp_rdata[WIDTH*g +: WIDTH] <= head_line[WIDTH*g +: WIDTH];
      end
    end
  end

  // an entry is freed one cycle after its load, and the read pointer adds the last pop after its register,
  // so that rsp_ready reaches no more than the response register and the pop flag
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      write_pointer <= 4'd0;
      read_base <= 4'd0;
      popped <= 1'b0;
    end else if (srst) begin
      write_pointer <= 4'd0;
      read_base <= 4'd0;
      popped <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_base <= read_pointer;
      popped <= fill;
    end
  end

  assign read_pointer = read_base + 4'(popped);

  assign loaded_count = read_pointer;

  always_comb begin
    arrive_slot = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      arrive_slot |= arrive_onehot[i] ? 4'(i) : 4'd0;
    end
  end

  // entry state: taken by the reservation, flags written by the arrival a cycle later
  always_comb begin
    reserve_mask = '0;
    arrive_mask = '0;
    free_mask = '0;
    if (reserve_valid) begin
      reserve_mask[free_slot] = 1'b1;
    end
    if (arrive_valid) begin
      arrive_mask = arrive_onehot;
    end
    if (popped) begin
      free_mask[order[read_base]] = 1'b1;
    end
    busy_next = (busy | reserve_mask) & ~free_mask;
    slot_next = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy_next[i]) begin
        slot_next = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      busy <= '0;
      pending <= '0;
      free_slot <= 4'd0;
      arrive_onehot <= '0;
    end else if (srst) begin
      busy <= '0;
      pending <= '0;
      free_slot <= 4'd0;
      arrive_onehot <= '0;
    end else begin
      busy <= busy_next;
      free_slot <= slot_next;
      arrive_onehot <= arrive_next;
      for (int i = 0; i < ENTRIES; i++) begin
        if (arrive_mask[i]) begin
          pending[i] <= arrive_pending;
        end
      end
      for (int k = 0; k < CORRECTORS; k++) begin
        if (host_result[k]) begin
          pending[result_id[5*k +: 4]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reserve_mask[i]) begin
        entry_data[i] <= reserve_data;
        entry_enable[i] <= 4'd0;
      end
      if (arrive_mask[i]) begin
        entry_tag[i] <= arrive_tag;
        entry_write[i] <= arrive_write;
        entry_addr_err[i] <= arrive_addr_err;
        entry_uncorrectable[i] <= arrive_blocked;
        entry_corrected[i] <= 1'b0;
      end
    end
    for (int k = 0; k < CORRECTORS; k++) begin
      if (host_result[k]) begin
        entry_uncorrectable[result_id[5*k +: 4]] <= result_uncorrectable[k];
        entry_corrected[result_id[5*k +: 4]] <= !result_uncorrectable[k];
        entry_enable[result_id[5*k +: 4]] <= data_enable[k];
        entry_position[result_id[5*k +: 4]] <= data_position[k];
        entry_value[result_id[5*k +: 4]] <= result_value[32*k +: 32];
      end
    end
  end

  // events
  always_comb begin
    corrected_reads = '0;
    uncorrectable_reads = '0;
    corrected_symbols = '0;
    for (int k = 0; k < CORRECTORS; k++) begin
      if (host_result[k] && !result_uncorrectable[k]) begin
        corrected_reads = corrected_reads + READ_BITS'(1);
        corrected_symbols = corrected_symbols + SYMBOL_BITS'(result_count[3*k +: 3]);
      end
      if (host_result[k] && result_uncorrectable[k]) begin
        uncorrectable_reads = uncorrectable_reads + READ_BITS'(1);
      end
    end
  end

  // invariants
  for (genvar k = 0; k < CORRECTORS; k++) begin : g_result_check
    assert property (@(posedge clk) disable iff (srst) !host_result[k] || (32'(result_id[5*k +: 4]) < ENTRIES && busy[result_id[5*k +: 4]] && pending[result_id[5*k +: 4]]))
      else $error("sru_rsp_queue: result for an entry that does not wait for one");
  end

  assert property (@(posedge clk) disable iff (srst) !(reserve_valid && busy[free_slot]))
    else $error("sru_rsp_queue: no free entry for an arriving response");

  assert property (@(posedge clk) disable iff (srst) 4'(write_pointer - read_pointer + 4'(popped)) <= 4'(ENTRIES + 1))
    else $error("sru_rsp_queue: completion order overflow");

endmodule
