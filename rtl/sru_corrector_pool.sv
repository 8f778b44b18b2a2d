module sru_corrector_pool #(
  parameter int CORRECTORS = 2
) (
  input  logic                    clk,
  input  logic                    arst_n,
  input  logic                    srst,

  // lines after E5: at most one host read, one scrub line per bank
  input  logic                    host_valid,
  input  logic [3:0]              host_slot,
  input  logic [63:0]             host_syndrome,
  input  logic [1:0]              scrub_valid,
  input  logic [127:0]            scrub_syndrome,
  output logic [1:0]              scrub_accepted,

  // results
  output logic [CORRECTORS-1:0]   result_valid,
  output logic [5*CORRECTORS-1:0] result_id,
  output logic [CORRECTORS-1:0]   result_uncorrectable,
  output logic [3*CORRECTORS-1:0] result_count,
  output logic [4*CORRECTORS-1:0] result_enable,
  output logic [28*CORRECTORS-1:0] result_position,
  output logic [32*CORRECTORS-1:0] result_value
);

  logic       bank1_first;
  logic       first_valid;
  logic       second_valid;
  logic       first_bank;
  logic [1:0] first_index;
  logic [1:0] second_index;
  logic       first_accepted;
  logic       second_accepted;

  // host reads first, then the scrub lines, whose order alternates after each meeting
  assign first_bank = bank1_first;
  assign first_valid = scrub_valid[first_bank];
  assign second_valid = scrub_valid[!first_bank];
  assign first_index = 2'(host_valid);
  assign second_index = 2'(host_valid) + 2'(first_valid);
  assign first_accepted = first_valid && 32'(first_index) < CORRECTORS;
  assign second_accepted = second_valid && 32'(second_index) < CORRECTORS;
  assign scrub_accepted[0] = first_bank ? second_accepted : first_accepted;
  assign scrub_accepted[1] = first_bank ? first_accepted : second_accepted;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      bank1_first <= 1'b0;
    end else if (srst) begin
      bank1_first <= 1'b0;
    end else if (scrub_valid == 2'b11) begin
      bank1_first <= !bank1_first;
    end
  end

  for (genvar k = 0; k < CORRECTORS; k++) begin : g_corrector
    logic        in_valid;
    logic [63:0] in_syndrome;
    logic [4:0]  in_id;

    always_comb begin
      in_valid = 1'b1;
      in_syndrome = host_syndrome;
      in_id = {1'b0, host_slot};
      if (host_valid && k == 0) begin
        in_syndrome = host_syndrome;
      end else if (first_valid && 32'(first_index) == k) begin
        in_syndrome = scrub_syndrome[64*first_bank +: 64];
        in_id = {4'b1000, first_bank};
      end else if (second_valid && 32'(second_index) == k) begin
        in_syndrome = scrub_syndrome[64*(!first_bank) +: 64];
        in_id = {4'b1000, !first_bank};
      end else begin
        in_valid = 1'b0;
      end
    end

    sru_corrector #(
      .ID_WIDTH (5)
    ) u_corrector (
      .clk               (clk),
      .rst_n             (arst_n),
      .in_valid          (in_valid),
      .in_syndrome       (in_syndrome),
      .in_id             (in_id),
      .out_valid         (result_valid[k]),
      .out_id            (result_id[5*k +: 5]),
      .out_uncorrectable (result_uncorrectable[k]),
      .out_count         (result_count[3*k +: 3]),
      .out_enable        (result_enable[4*k +: 4]),
      .out_position      (result_position[28*k +: 28]),
      .out_value         (result_value[32*k +: 32])
    );
  end

endmodule
