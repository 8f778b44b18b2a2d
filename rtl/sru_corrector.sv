module sru_corrector
  import sru_ecc_pkg::*;
#(
  parameter int ID_WIDTH = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [63:0]         in_syndrome,
  input  logic [ID_WIDTH-1:0] in_id,
  output logic                out_valid,
  output logic [ID_WIDTH-1:0] out_id,
  output logic                out_uncorrectable,
  output logic [2:0]          out_count,
  output logic [3:0]          out_enable,
  output logic [27:0]         out_position,
  output logic [31:0]         out_value
);

  localparam int LATENCY = CORRECTOR_LATENCY;
  localparam int ROUNDS = 2 * MAX_ERRORS;

  localparam logic [LINE_SYMBOLS-1:0][7:0][39:0] CHIEN_MASK = chien_masks();
  localparam logic [127:0][7:0] INVERSE_LOCATOR = position_powers(-1);
  localparam logic [127:0][7:0] INVERSE_LOCATOR_CUBE = position_powers(-3);
  localparam logic [255:0][7:0] INVERSE = gf_inverse_table();

  function automatic logic [LINE_SYMBOLS-1:0] lowest_set(input logic [LINE_SYMBOLS-1:0] bits);
    logic [LINE_SYMBOLS-1:0] below;
    below = {bits[LINE_SYMBOLS-2:0], 1'b0};
    for (int distance = 1; distance < LINE_SYMBOLS; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return bits & ~below;
  endfunction

  function automatic logic [LINE_SYMBOLS-1:0] highest_set(input logic [LINE_SYMBOLS-1:0] bits);
    logic [LINE_SYMBOLS-1:0] above;
    above = {1'b0, bits[LINE_SYMBOLS-1:1]};
    for (int distance = 1; distance < LINE_SYMBOLS; distance = distance * 2) begin
      above = above | (above >> distance);
    end
    return bits & ~above;
  endfunction

  function automatic logic [6:0] position_index(input logic [LINE_SYMBOLS-1:0] one_hot);
    logic [6:0] index;
    index = '0;
    for (int p = 0; p < LINE_SYMBOLS; p++) begin
      index |= {7{one_hot[p]}} & 7'(p);
    end
    return index;
  endfunction

  // valid and id
  logic [LATENCY:1]               valid;
  logic [LATENCY:1][ID_WIDTH-1:0] id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    id <= {id[LATENCY-1:1], in_id};
  end

  assign out_valid = valid[LATENCY];
  assign out_id = id[LATENCY];

  // key equation state after round r, as seen by round r + 1
  logic [ROUNDS-1:1][4:0][7:0] locator;
  logic [ROUNDS-1:1][3:0][7:0] auxiliary;
  logic [ROUNDS-1:1][7:0]      scale;
  logic [ROUNDS-1:1][2:0]      length;
  logic [ROUNDS-1:1][7:0]      discrepancy;
  logic [ROUNDS-1:1]           nonzero;
  logic [ROUNDS-1:1][3:0][7:0] syndrome_low;
  logic [ROUNDS-2:1][3:0][7:0] syndrome_high;

  logic                        first_update;
  logic [ROUNDS-1:2][7:0]      scale_stored;

  logic [ROUNDS:2][4:0][7:0]   locator_next;
  logic [ROUNDS-1:2][3:0][7:0] auxiliary_next;
  logic [ROUNDS:2][3:0]        length_next;
  logic [ROUNDS-1:2][7:0]      scale_next;
  logic [ROUNDS-1:1][7:0]      discrepancy_next;
  logic [7:0][7:0]             known;
  logic                        update;

  // round 1 needs no multiplier, since its locator is 1 + S0 x
  assign locator[1] = {24'h0, syndrome_low[1][0], 8'h01};
  assign auxiliary[1] = first_update ? 32'h0000_0001 : 32'h0000_0100;
  assign scale[1] = first_update ? syndrome_low[1][0] : 8'h01;
  assign length[1] = {2'b00, first_update};
  assign scale[ROUNDS-1:2] = scale_stored;

  always_comb begin
    discrepancy_next[1] = in_syndrome[15:8] ^ gf_square(in_syndrome[7:0]);

    for (int r = 2; r <= ROUNDS; r++) begin
      update = (discrepancy[r-1] != 8'h00) && 2 * int'(length[r-1]) <= r - 1;

      locator_next[r][0] = gf_mul(scale[r-1], locator[r-1][0]);
      for (int j = 1; j <= MAX_ERRORS; j++) begin
        locator_next[r][j] = gf_mul(scale[r-1], locator[r-1][j]) ^ gf_mul(discrepancy[r-1], auxiliary[r-1][j-1]);
      end
      length_next[r] = update ? 4'(r - int'(length[r-1])) : {1'b0, length[r-1]};

      if (r < ROUNDS) begin
        auxiliary_next[r] = update ? locator[r-1][3:0] : {auxiliary[r-1][2:0], 8'h00};
        scale_next[r] = update ? discrepancy[r-1] : scale[r-1];

        known = {syndrome_high[r-1], syndrome_low[r-1]};
        discrepancy_next[r] = '0;
        for (int j = 0; j <= MAX_ERRORS; j++) begin
          if (j <= r) begin
            discrepancy_next[r] ^= gf_mul(locator_next[r][j], known[r-j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_update <= in_syndrome[7:0] != 8'h00;
    syndrome_low <= {syndrome_low[ROUNDS-2:1], in_syndrome[31:0]};
    syndrome_high <= {syndrome_high[ROUNDS-3:1], in_syndrome[63:32]};
    nonzero <= {nonzero[ROUNDS-2:1], |in_syndrome};
    discrepancy <= discrepancy_next;
    scale_stored <= scale_next;
  end

  // rounds 2 to 7, polynomials stored to their degree bound and L to its bound of r
  for (genvar r = 2; r < ROUNDS; r++) begin : round
    localparam int LOCATOR_TERMS = (r < MAX_ERRORS) ? r + 1 : MAX_ERRORS + 1;
    localparam int AUXILIARY_TERMS = (r < MAX_ERRORS) ? r + 1 : MAX_ERRORS;
    localparam int LENGTH_BITS = (r < MAX_ERRORS) ? 2 : 3;

    logic [LOCATOR_TERMS-1:0][7:0] locator_stored;
    logic [LENGTH_BITS-1:0]        length_stored;

    always_ff @(posedge clk) begin
      locator_stored <= locator_next[r][LOCATOR_TERMS-1:0];
      length_stored <= length_next[r][LENGTH_BITS-1:0];
    end

    assign locator[r] = 40'(locator_stored);
    assign length[r] = 3'(length_stored);

    // B0 and B2 of round 2 and B3 of round 3 can only be 0 or 1, so they keep one bit
    for (genvar j = 0; j < MAX_ERRORS; j++) begin : term
      localparam bit BINARY = (r == 2 && j != 1) || (r == 3 && j == 3);
      localparam int TERM_BITS = BINARY ? 1 : 8;

      if (j < AUXILIARY_TERMS) begin : kept
        logic [TERM_BITS-1:0] auxiliary_stored;

        always_ff @(posedge clk) begin
          auxiliary_stored <= auxiliary_next[r][j][TERM_BITS-1:0];
        end

        assign auxiliary[r][j] = 8'(auxiliary_stored);
      end else begin : zero
        assign auxiliary[r][j] = 8'h00;
      end
    end
  end

  // round 8, evaluator and error count
  logic [4:0][7:0] final_locator;
  logic [3:0][7:0] evaluator;
  logic [3:0][7:0] evaluator_next;
  logic [2:0]      error_count;
  logic            locator_fail;

  always_comb begin
    for (int i = 0; i < MAX_ERRORS; i++) begin
      evaluator_next[i] = '0;
      for (int j = 0; j <= i; j++) begin
        evaluator_next[i] ^= gf_mul(locator_next[ROUNDS][j], syndrome_low[ROUNDS-1][i-j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    final_locator <= locator_next[ROUNDS];
    evaluator <= evaluator_next;
    error_count <= length_next[ROUNDS][2:0];
    locator_fail <= length_next[ROUNDS] > 4'(MAX_ERRORS) || (nonzero[ROUNDS-1] && length_next[ROUNDS] == 4'd0);
  end

  // chien search over the 72 positions
  logic [LINE_SYMBOLS-1:0] root;
  logic [LINE_SYMBOLS-1:0] root_next;
  logic [1:0][7:0]         chien_odd_locator;
  logic [3:0][7:0]         chien_evaluator;
  logic [2:0]              chien_error_count;
  logic                    chien_fail;
  logic [7:0]              chien_sum;

  always_comb begin
    for (int p = 0; p < LINE_SYMBOLS; p++) begin
      for (int v = 0; v < 8; v++) begin
        chien_sum[v] = ^(final_locator & CHIEN_MASK[p][v]);
      end
      root_next[p] = chien_sum == 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    root <= root_next;
    chien_odd_locator <= {final_locator[3], final_locator[1]};
    chien_evaluator <= evaluator;
    chien_error_count <= error_count;
    chien_fail <= locator_fail;
  end

  // roots to lanes in the order lowest, highest, second lowest, second highest,
  // so that up to four roots fill lanes 0 to count - 1 with distinct positions
  logic [LINE_SYMBOLS-1:0] lowest;
  logic [LINE_SYMBOLS-1:0] highest;
  logic [LINE_SYMBOLS-1:0] second_lowest;
  logic [LINE_SYMBOLS-1:0] second_highest;
  logic [8:0][3:0]         group_total;
  logic [6:0]              root_total;
  logic [3:0][6:0]         lane_position_next;
  logic                    uncorrectable_next;
  logic [2:0]              count_next;

  logic [3:0][6:0]         lane_position;
  logic                    lane_uncorrectable;
  logic [2:0]              lane_count;
  logic [1:0][7:0]         lane_odd_locator;
  logic [3:0][7:0]         lane_evaluator;

  always_comb begin
    lowest = lowest_set(root);
    highest = highest_set(root);
    second_lowest = lowest_set(root & ~lowest);
    second_highest = highest_set(root & ~highest);
    lane_position_next[0] = position_index(lowest);
    lane_position_next[1] = position_index(highest);
    lane_position_next[2] = position_index(second_lowest);
    lane_position_next[3] = position_index(second_highest);

    for (int g = 0; g < 9; g++) begin
      group_total[g] = '0;
      for (int b = 0; b < 8; b++) begin
        group_total[g] = group_total[g] + 4'(root[8*g+b]);
      end
    end
    root_total = 7'(group_total[0] + group_total[1]) + 7'(group_total[2] + group_total[3])
               + 7'(group_total[4] + group_total[5]) + 7'(group_total[6] + group_total[7])
               + 7'(group_total[8]);

    uncorrectable_next = chien_fail || root_total != 7'(chien_error_count);
    count_next = uncorrectable_next ? 3'd0 : chien_error_count;
  end

  always_ff @(posedge clk) begin
    lane_position <= lane_position_next;
    lane_uncorrectable <= uncorrectable_next;
    lane_count <= count_next;
    lane_odd_locator <= chien_odd_locator;
    lane_evaluator <= chien_evaluator;
  end

  // forney with the first root at alpha^0, e = evaluator(1/X) / odd part of the locator(1/X)
  logic [3:0][7:0] numerator;
  logic [3:0][7:0] denominator;
  logic [3:0][7:0] numerator_next;
  logic [3:0][7:0] denominator_next;
  logic [3:0][6:0] forney_position;
  logic            forney_uncorrectable;
  logic [2:0]      forney_count;
  logic [7:0]      point;
  logic [7:0]      point_square;
  logic [7:0]      point_cube;

  always_comb begin
    for (int k = 0; k < MAX_ERRORS; k++) begin
      point = INVERSE_LOCATOR[lane_position[k]];
      point_cube = INVERSE_LOCATOR_CUBE[lane_position[k]];
      point_square = gf_square(point);
      numerator_next[k] = lane_evaluator[0]
                        ^ gf_mul(lane_evaluator[1], point)
                        ^ gf_mul(lane_evaluator[2], point_square)
                        ^ gf_mul(lane_evaluator[3], point_cube);
      denominator_next[k] = gf_mul(lane_odd_locator[0], point) ^ gf_mul(lane_odd_locator[1], point_cube);
    end
  end

  always_ff @(posedge clk) begin
    numerator <= numerator_next;
    denominator <= denominator_next;
    forney_position <= lane_position;
    forney_uncorrectable <= lane_uncorrectable;
    forney_count <= lane_count;
  end

  // error values
  always_ff @(posedge clk) begin
    for (int k = 0; k < MAX_ERRORS; k++) begin
      out_value[8*k +: 8] <= gf_mul(numerator[k], INVERSE[denominator[k]]);
    end
    out_position <= forney_position;
    out_uncorrectable <= forney_uncorrectable;
    out_count <= forney_count;
  end

  // lane enables from the count
  always_comb begin
    for (int k = 0; k < MAX_ERRORS; k++) begin
      out_enable[k] = out_count > 3'(k);
    end
  end

endmodule
