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
  logic         popped;

  logic [SOURCES-1:0] push;
  logic [3:0]   push_slot [SOURCES];
  logic [3:0]   push_offset [SOURCES];
  logic [CORRECTORS-1:0] host_result;
  logic [3:0]   data_enable [CORRECTORS];
  logic [23:0]  data_position [CORRECTORS];

  logic         arrive_complete;
  logic         head_valid;
  logic [ENTRIES-1:0] head_stay;
  logic [ENTRIES-1:0] head_pop;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] source;
  logic [3:0]   stay_next;
  logic [3:0]   pop_next;
  logic [511:0] head_data;
  logic [7:0]   head_tag;
  logic         head_write;
  logic         head_addr_err;
  logic         head_uncorrectable;
  logic         head_corrected;
  logic [3:0]   head_enable;
  logic [23:0]  head_position;
  logic [31:0]  head_value;
  logic [511:0] head_pattern;
  logic [511:0] head_line;
  logic         load;
  logic         take;
  logic         bypass;
  logic [3:0]   slot_next;

  assign arrive_complete = arrive_valid && !arrive_pending;

  // results for a host read waiting in its entry
  for (genvar k = 0; k < CORRECTORS; k++) begin : g_result
    logic [3:0] slot;

    assign slot = result_id[5*k +: 4];
    assign host_result[k] = result_valid[k] && !result_id[5*k + 4] && 32'(slot) < ENTRIES && busy[slot] && pending[slot];

    // errors in the check symbols leave the data as it is
    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign data_enable[k][j] = !result_uncorrectable[k] && result_enable[4*k + j] && !result_position[28*k + 7*j + 6];
      assign data_position[k][6*j +: 6] = result_position[28*k + 7*j +: 6];
    end
  end

  // completion order, the arrival after the results because its syndrome flag settles last
  always_comb begin
    for (int k = 0; k < CORRECTORS; k++) begin
      push[k] = host_result[k];
      push_slot[k] = result_id[5*k +: 4];
    end
    push[CORRECTORS] = arrive_complete;
    push_slot[CORRECTORS] = arrive_slot;
    push_offset[0] = 4'd0;
    for (int n = 1; n < SOURCES; n++) begin
      push_offset[n] = push_offset[n - 1] + 4'(push[n - 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SOURCES; n++) begin
      if (push[n]) begin
        order[write_pointer + push_offset[n]] <= push_slot[n];
      end
    end
  end

  // the head entry is kept one-hot for both outcomes of the edge, and the read pointer picks one
  always_comb begin
    stay_next = order[read_pointer];
    pop_next = order[read_pointer + 4'd1];
    for (int n = 0; n < SOURCES; n++) begin
      if (push[n] && write_pointer + push_offset[n] == read_pointer) begin
        stay_next = push_slot[n];
      end
      if (push[n] && write_pointer + push_offset[n] == read_pointer + 4'd1) begin
        pop_next = push_slot[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      head_stay[i] <= stay_next == 4'(i);
      head_pop[i] <= pop_next == 4'(i);
    end
  end

  assign head = popped ? head_pop : head_stay;

  // with the order empty, an arriving clean line goes straight from its entry to the response register
  assign head_valid = read_pointer != write_pointer;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_source
    assign source[i] = head_valid ? head[i] : arrive_onehot[i];
  end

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

  // response register, where a result pushed in the same cycle goes ahead of an arrival that could bypass the order
  assign bypass = arrive_complete && host_result == '0;
  assign take = !rsp_valid || rsp_ready;
  assign load = take && (head_valid || bypass);

  // the corrector gives distinct positions, so the four values are merged with an or and applied with one xor
  always_comb begin
    head_pattern = '0;
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (head_enable[k] && head_position[6*k +: 6] == 6'(s)) begin
          head_pattern[8*s +: 8] |= head_value[8*k +: 8];
        end
      end
    end
  end

  assign head_line = head_data ^ head_pattern;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rsp_valid <= 1'b0;
      rsp_write <= 1'b0;
      rsp_tag <= 8'd0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
      rsp_addr_err <= 1'b0;
    end else if (srst) begin
      rsp_valid <= 1'b0;
      rsp_write <= 1'b0;
      rsp_tag <= 8'd0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
      rsp_addr_err <= 1'b0;
    end else begin
      rsp_valid <= load || (rsp_valid && !rsp_ready);
      if (load) begin
        if (head_valid) begin
          rsp_write <= head_write;
          rsp_tag <= head_tag;
          rsp_corrected <= head_corrected;
          rsp_uncorrectable <= head_uncorrectable;
          rsp_addr_err <= head_addr_err;
        end else begin
          rsp_write <= arrive_write;
          rsp_tag <= arrive_tag;
          rsp_corrected <= 1'b0;
          rsp_uncorrectable <= arrive_blocked;
          rsp_addr_err <= arrive_addr_err;
        end
      end
    end
  end

  // the line is taken whenever the register is free, to keep the syndrome flag off its enable
  always_ff @(posedge clk) begin
    if (take) begin
      rsp_rdata <= head_line;
    end
  end

  // an entry is freed one cycle after its load, so that rsp_ready reaches only the load and the read pointer
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      popped <= 1'b0;
    end else if (srst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      popped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + push_offset[SOURCES-1] + 4'(push[SOURCES-1]);
      read_pointer <= read_pointer + 4'(load);
      popped <= load;
    end
  end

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
      free_mask[order[read_pointer - 4'd1]] = 1'b1;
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
      for (int i = 0; i < ENTRIES; i++) begin
        arrive_onehot[i] <= free_slot == 4'(i);
      end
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
  assert property (@(posedge clk) disable iff (srst) !(reserve_valid && busy[free_slot]))
    else $error("sru_rsp_queue: no free entry for an arriving response");

  assert property (@(posedge clk) disable iff (srst) 4'(write_pointer - read_pointer + 4'(popped)) <= 4'(ENTRIES + 1))
    else $error("sru_rsp_queue: completion order overflow");

endmodule
