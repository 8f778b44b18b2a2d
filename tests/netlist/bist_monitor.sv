package netlist_bist_pkg;

  typedef struct {
    int words;
    int writes;
    int reads;
    int unknown;
    int enable_changes;
    int loud_changes;
    int fewest_writes;
    int most_writes;
    int fewest_reads;
    int most_reads;
  } operations_t;

  // one entry for each macro model, by instance name
  operations_t operations [string];

endpackage

// counts the operations at a macro's BIST port in the last run, address by address, and the
// changes of A_BIST_EN with a memory enable high in the cycle before, of or after the change
module bist_monitor #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = 9
) (
  input wire                    clock,
  input wire                    port_clock,
  input wire                    port_select,
  input wire                    enable,
  input wire                    select,
  input wire                    write,
  input wire                    read,
  input wire [ADDRESS_BITS-1:0] address
);

  int    writes_at [WORDS];
  int    reads_at [WORDS];
  int    unknown;
  int    enable_changes;
  int    loud_changes;
  logic  [2:0] enable_history;
  logic  [2:0] selected_history;
  string name;

  function automatic void publish();
    netlist_bist_pkg::operations_t result;
    result.words = WORDS;
    result.writes = 0;
    result.reads = 0;
    result.unknown = unknown;
    result.enable_changes = enable_changes;
    result.loud_changes = loud_changes;
    result.fewest_writes = writes_at[0];
    result.most_writes = writes_at[0];
    result.fewest_reads = reads_at[0];
    result.most_reads = reads_at[0];
    foreach (writes_at[a]) begin
      result.writes += writes_at[a];
      result.reads += reads_at[a];
      result.fewest_writes = writes_at[a] < result.fewest_writes ? writes_at[a] : result.fewest_writes;
      result.most_writes = writes_at[a] > result.most_writes ? writes_at[a] : result.most_writes;
      result.fewest_reads = reads_at[a] < result.fewest_reads ? reads_at[a] : result.fewest_reads;
      result.most_reads = reads_at[a] > result.most_reads ? reads_at[a] : result.most_reads;
    end
    netlist_bist_pkg::operations[name] = result;
  endfunction

  function automatic void clear();
    foreach (writes_at[a]) begin
      writes_at[a] = 0;
      reads_at[a] = 0;
    end
    unknown = 0;
  endfunction

  initial begin
    name = $sformatf("%m");
    enable_changes = 0;
    loud_changes = 0;
    clear();
    publish();
  end

  // a change seen at one edge needs both enables low at that edge and the edges before and after it;
  // these count over the whole run of the bench, not only the last BIST run
  always @(posedge port_clock) begin
    enable_history = {enable_history[1:0], enable};
    selected_history = {selected_history[1:0], port_select !== 1'b0 || select !== 1'b0};
    if (!$isunknown(enable_history[2:1]) && enable_history[1] != enable_history[2]) begin
      enable_changes++;
      loud_changes += selected_history != 3'b000;
      publish();
    end
  end

  // a run starts when the port is taken and is counted when it is given back
  always @(posedge enable) begin
    clear();
  end

  always @(negedge enable) begin
    publish();
  end

  always @(posedge clock) begin
    if (enable === 1'b1 && select !== 1'b0) begin
      if ($isunknown({select, write, read, address})) begin
        unknown++;
      end else if (write) begin
        writes_at[address]++;
      end else if (read) begin
        reads_at[address]++;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_monitor #(
  .WORDS        (512),
  .ADDRESS_BITS (9)
) u_bist_monitor (
  .clock       (A_BIST_CLK),
  .port_clock  (A_CLK),
  .port_select (A_MEN),
  .enable      (A_BIST_EN),
  .select      (A_BIST_MEN),
  .write       (A_BIST_WEN),
  .read        (A_BIST_REN),
  .address     (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_monitor #(
  .WORDS        (256),
  .ADDRESS_BITS (8)
) u_bist_monitor (
  .clock       (A_BIST_CLK),
  .port_clock  (A_CLK),
  .port_select (A_MEN),
  .enable      (A_BIST_EN),
  .select      (A_BIST_MEN),
  .write       (A_BIST_WEN),
  .read        (A_BIST_REN),
  .address     (A_BIST_ADDR)
);
