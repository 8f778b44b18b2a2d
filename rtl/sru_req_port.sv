module sru_req_port (
  input  logic         clk,
  input  logic         arst_n,
  input  logic         srst,

  // request pins
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [7:0]   req_tag,
  input  logic [511:0] req_wdata,

  // admission
  input  logic         port_open,
  input  logic [3:0]   loaded_count,
  input  logic         response_held,
  input  logic         response_ready,

  // write injection
  input  logic         inject_arm,
  input  logic [7:0]   inject_value,
  input  logic [71:0]  inject_mask,
  output logic         inject_armed,

  // request register (E0)
  output logic         e0_valid,
  output logic         e0_bank,
  output logic [7:0]   e0_word,
  output logic         e0_addr_err,
  output logic [511:0] e0_wdata,
  output logic [575:0] e0_inject,

  // stages E1 to E5
  output logic         e1_valid,
  output logic         e1_bank,
  output logic         e1_addr_err,
  output logic         e2_valid,
  output logic         e2_write,
  output logic         e2_bank,
  output logic         e2_high,
  output logic         e2_addr_err,
  output logic         e4_valid,
  output logic         e5_valid,
  output logic         e5_write,
  output logic         e5_bank,
  output logic         e5_addr_err,
  output logic [7:0]   e5_tag
);

  localparam int PLACES = 10;

  logic       accept;
  logic [3:0] accepted_count;
  logic [3:0] accepted_next;
  logic [3:0] unloaded;
  logic [3:0] held_now;
  logic       ready_if_leave;
  logic       ready_if_stay;
  logic       e0_write;
  logic [7:0] e0_tag;
  logic       e0_inject_enable;
  logic       e1_high;
  logic       e1_write;
  logic [7:0] e1_tag;
  logic [7:0] e2_tag;
  logic       e3_valid;
  logic       e3_write;
  logic       e3_bank;
  logic       e3_addr_err;
  logic [7:0] e3_tag;
  logic       e4_write;
  logic       e4_bank;
  logic       e4_addr_err;
  logic [7:0] e4_tag;
  logic       request_addr_err;
  logic [8:0] e0_line;

  assign accept = req_valid && req_ready;
  assign request_addr_err = req_addr[9:5] == 5'b11111;

  // admission
  // a response leaving at the edge frees its place for the next edge, so the count is formed for both outcomes
  // and rsp_ready, which arrives late, selects last
  assign unloaded = accepted_count - loaded_count;
  assign held_now = unloaded + 4'(response_held);
  assign ready_if_leave = port_open && (accept ? unloaded < 4'(PLACES - 1) : unloaded < 4'(PLACES));
  assign ready_if_stay = port_open && (accept ? held_now < 4'(PLACES - 1) : held_now < 4'(PLACES));
  assign accepted_next = accepted_count + 4'(accept);

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      req_ready <= 1'b0;
      accepted_count <= 4'd0;
    end else if (srst) begin
      req_ready <= 1'b0;
      accepted_count <= 4'd0;
    end else begin
      req_ready <= response_ready ? ready_if_leave : ready_if_stay;
      accepted_count <= accepted_next;
    end
  end

  assert property (@(posedge clk) disable iff (srst) held_now <= 4'(PLACES))
    else $error("sru_req_port: more requests held than response places");

  // write injection arm
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      inject_armed <= 1'b0;
    end else if (srst) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (accept && req_write && !request_addr_err) begin
      inject_armed <= 1'b0;
    end
  end

  // request register beside the pins
  always_ff @(posedge clk) begin
    e0_write <= req_write;
    e0_bank <= req_addr[0];
    e0_line <= req_addr[9:1];
    e0_tag <= req_tag;
    e0_wdata <= req_wdata;
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      e0_valid <= 1'b0;
      e0_inject_enable <= 1'b0;
    end else if (srst) begin
      e0_valid <= 1'b0;
      e0_inject_enable <= 1'b0;
    end else begin
      e0_valid <= accept;
      e0_inject_enable <= accept && req_write && inject_armed && !request_addr_err;
    end
  end

  assign e0_addr_err = e0_line[8:4] == 5'b11111;
  assign e0_word = e0_line[8:1];

  for (genvar s = 0; s < 72; s++) begin : g_inject
    assign e0_inject[8*s +: 8] = (e0_inject_enable && inject_mask[s]) ? inject_value : 8'd0;
  end

  // stage flags
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
    end else if (srst) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_write <= e0_write;
    e1_bank <= e0_bank;
    e1_high <= e0_line[0];
    e1_addr_err <= e0_addr_err;
    e1_tag <= e0_tag;
    e2_write <= e1_write;
    e2_bank <= e1_bank;
    e2_high <= e1_high;
    e2_addr_err <= e1_addr_err;
    e2_tag <= e1_tag;
    e3_write <= e2_write;
    e3_bank <= e2_bank;
    e3_addr_err <= e2_addr_err;
    e3_tag <= e2_tag;
    e4_write <= e3_write;
    e4_bank <= e3_bank;
    e4_addr_err <= e3_addr_err;
    e4_tag <= e3_tag;
    e5_write <= e4_write;
    e5_bank <= e4_bank;
    e5_addr_err <= e4_addr_err;
    e5_tag <= e4_tag;
  end

endmodule
