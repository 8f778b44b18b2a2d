module sru_window (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst,
  input  logic        hold,

  // from the register block, timed with clk_cfg
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [9:0]  mem_select,
  input  logic [31:0] mem_wdata,
  input  logic [1:0]  mem_wentry,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // to the table and log macros: index 0 table 0, 1 table 1, 2 log 0, 3 log 1
  output logic [3:0]  request,
  output logic        write,
  output logic [7:0]  word,
  output logic [31:0] wdata,
  output logic [1:0]  wentry,
  input  logic [3:0]  grant,
  input  logic [31:0] table0_data,
  input  logic [31:0] table1_data,
  input  logic [31:0] log0_data,
  input  logic [31:0] log1_data,

  // closes the port for one cycle when the access has waited too long
  output logic        starved
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    SETTLE,
    CAPTURE,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] target;
  logic [9:0] wait_count;
  logic       held;

  assign target = {mem_select[8], mem_select[9]};
  assign write = mem_write;
  assign word = mem_select[7:0];
  assign wdata = mem_wdata;
  assign wentry = mem_wentry;

  // the hold is taken a cycle late, so that the bist request reaches no macro pin through the arbiters
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      held <= 1'b1;
    end else begin
      held <= hold;
    end
  end

  always_comb begin
    request = 4'd0;
    if (state == ACCESS && mem_req && !held) begin
      request[target] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      state <= IDLE;
      mem_ack <= 1'b0;
      wait_count <= 10'd0;
      starved <= 1'b0;
    end else if (srst) begin
      state <= IDLE;
      mem_ack <= 1'b0;
      wait_count <= 10'd0;
      starved <= 1'b0;
    end else begin
      starved <= 1'b0;
      case (state)
        IDLE: begin
          if (mem_req) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!mem_req) begin
            state <= IDLE;
            wait_count <= 10'd0;
          end else if (|(request & grant)) begin
            state <= mem_write ? DONE : SETTLE;
            mem_ack <= mem_write;
            wait_count <= 10'd0;
          end else if (!held) begin
            wait_count <= wait_count + 10'd1;
            starved <= wait_count == 10'd1023;
          end
        end
        SETTLE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= DONE;
          mem_ack <= 1'b1;
        end
        DONE: begin
          if (!mem_req) begin
            state <= IDLE;
            mem_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the capture register holds the word in the second cycle after the read edge
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      case (target)
        2'd0: mem_rdata <= table0_data;
        2'd1: mem_rdata <= table1_data;
        2'd2: mem_rdata <= log0_data;
        default: mem_rdata <= log1_data;
      endcase
    end
  end

endmodule
