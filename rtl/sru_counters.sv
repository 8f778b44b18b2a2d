module sru_counters (
  input  logic         clk_core,
  input  logic         core_arst_n,
  input  logic         core_srst,
  input  logic         cfg_srst,
  input  logic         cfg_phase,
  input  logic         counter_clear_strobe,
  input  logic [7:0]   irq_clear_strobe,
  input  logic [59:0]  increments,
  input  logic [7:0]   irq_set,
  output logic [479:0] counters,
  output logic [7:0]   irq_status
);

  localparam int COUNTER_COUNT = 15;

  logic       counter_clear;
  logic [7:0] irq_clear;

  // the strobes last two clk_core cycles, so act only in the second one
  assign counter_clear = counter_clear_strobe && cfg_phase;
  assign irq_clear = cfg_phase ? irq_clear_strobe : 8'd0;

  for (genvar n = 0; n < COUNTER_COUNT; n++) begin : g_counter
    always_ff @(posedge clk_core or negedge core_arst_n) begin
      if (!core_arst_n) begin
        counters[32*n +: 32] <= 32'd0;
      end else if (core_srst || counter_clear) begin
        counters[32*n +: 32] <= 32'd0;
      end else begin
        counters[32*n +: 32] <= counters[32*n +: 32] + 32'(increments[4*n +: 4]);
      end
    end
  end

  // a set in the cycle of a clear wins, so no event is lost
  always_ff @(posedge clk_core or negedge core_arst_n) begin
    if (!core_arst_n) begin
      irq_status <= 8'd0;
    end else if (core_srst || cfg_srst) begin
      irq_status <= 8'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

endmodule
