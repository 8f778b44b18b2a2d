module sru_regs #(
  parameter int CORRECTORS = 2
) (
  input  logic         clk_cfg,
  input  logic         cfg_arst_n,
  input  logic         cfg_srst,

  // axi4-lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // the two low address bits are ignored, because accesses are whole words with byte strobes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // configuration
  output logic         scrub_enable,
  output logic [15:0]  scrub_interval,
  output logic [5:0]   remap_threshold,
  output logic [9:0]   column_threshold,
  output logic [4:0]   bist_fail_select,
  output logic         inj_read_enable,
  output logic         inj_read_all_rows,
  output logic         inj_read_bank,
  output logic [8:0]   inj_read_row,
  output logic [7:0]   inj_read_value,
  output logic [71:0]  inj_read_mask,
  output logic [7:0]   inj_write_value,
  output logic [71:0]  inj_write_mask,

  // strobes
  output logic         bist_start_strobe,
  output logic         counter_clear_strobe,
  output logic         inj_arm_strobe,
  output logic [7:0]   irq_clear_strobe,

  // table and log window
  output logic         mem_req,
  output logic         mem_write,
  output logic [9:0]   mem_select,
  output logic [31:0]  mem_wdata,
  output logic [1:0]   mem_wentry,
  input  logic         mem_ack,
  input  logic [31:0]  mem_rdata,

  // read-back from the core
  input  logic [4:0]   status,
  input  logic [7:0]   irq_status,
  input  logic [2:0]   bist_status,
  input  logic [21:0]  bist_fail_map,
  input  logic [197:0] bist_fail_addr,
  input  logic [9:0]   spares_used,
  input  logic [143:0] column_fault,
  input  logic [17:0]  scrub_pointer,
  input  logic [479:0] counters,
  output logic         irq
);

  localparam logic [11:0] ID                 = 12'h000;
  localparam logic [11:0] CONFIG             = 12'h004;
  localparam logic [11:0] CTRL               = 12'h008;
  localparam logic [11:0] SCRUB_INTERVAL     = 12'h00C;
  localparam logic [11:0] REMAP_THRESHOLD    = 12'h010;
  localparam logic [11:0] COLUMN_THRESHOLD   = 12'h014;
  localparam logic [11:0] STATUS             = 12'h018;
  localparam logic [11:0] IRQ_STATUS         = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE         = 12'h020;
  localparam logic [11:0] BIST_CTRL          = 12'h024;
  localparam logic [11:0] BIST_STATUS        = 12'h028;
  localparam logic [11:0] BIST_FAIL_MAP      = 12'h02C;
  localparam logic [11:0] BIST_FAIL_SELECT   = 12'h030;
  localparam logic [11:0] BIST_FAIL_ADDR     = 12'h034;
  localparam logic [11:0] SPARES             = 12'h040;
  localparam logic [11:0] COLUMN_FAULT_0_LO  = 12'h044;
  localparam logic [11:0] COLUMN_FAULT_0_MID = 12'h048;
  localparam logic [11:0] COLUMN_FAULT_0_HI  = 12'h04C;
  localparam logic [11:0] COLUMN_FAULT_1_LO  = 12'h050;
  localparam logic [11:0] COLUMN_FAULT_1_MID = 12'h054;
  localparam logic [11:0] COLUMN_FAULT_1_HI  = 12'h058;
  localparam logic [11:0] SCRUB_POINTER      = 12'h060;
  localparam logic [11:0] COUNTER_CLEAR      = 12'h080;
  localparam logic [11:0] COUNTER_FIRST      = 12'h084;
  localparam logic [11:0] INJ_CTRL           = 12'h100;
  localparam logic [11:0] INJ_WRITE_VALUE    = 12'h104;
  localparam logic [11:0] INJ_WRITE_MASK_LO  = 12'h108;
  localparam logic [11:0] INJ_WRITE_MASK_MID = 12'h10C;
  localparam logic [11:0] INJ_WRITE_MASK_HI  = 12'h110;
  localparam logic [11:0] INJ_READ_VALUE     = 12'h114;
  localparam logic [11:0] INJ_READ_MASK_LO   = 12'h118;
  localparam logic [11:0] INJ_READ_MASK_MID  = 12'h11C;
  localparam logic [11:0] INJ_READ_MASK_HI   = 12'h120;
  localparam logic [11:0] MEM_SELECT         = 12'h200;
  localparam logic [11:0] MEM_DATA           = 12'h204;

  localparam logic [31:0] ID_VALUE = 32'h53520100;
  localparam int          COUNTER_COUNT = 15;

  logic [7:0]  irq_enable;
  logic        write_ready;
  logic        read_ready;
  logic        mem_wait;
  logic        read_turn;
  logic        idle;
  logic        write_accept;
  logic        read_accept;
  logic        write_fire;
  logic        read_fire;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_mem;
  logic        read_mem;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [8:0]  fail_address;
  logic [15:0] interval_merged;
  logic [5:0]  remap_merged;
  logic [9:0]  column_merged;
  logic [9:0]  select_merged;
  logic [8:0]  row_merged;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // handshake
  assign idle = !write_ready && !read_ready && !mem_wait && !s_axi_bvalid && !s_axi_rvalid;
  assign write_accept = idle && s_axi_awvalid && s_axi_wvalid && !(s_axi_arvalid && read_turn);
  assign read_accept = idle && s_axi_arvalid && !write_accept;
  assign write_fire = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_fire = read_ready && s_axi_arvalid;

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];
  assign write_mem = write_word == MEM_DATA[11:2];
  assign read_mem = read_word == MEM_DATA[11:2];

  // a ready raised at the edge that starts a cfg reset is withdrawn, so no transfer is taken in reset
  assign s_axi_awready = write_ready && !cfg_srst;
  assign s_axi_wready = write_ready && !cfg_srst;
  assign s_axi_arready = read_ready && !cfg_srst;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = read_data;

  // write data of a window access waits in the read data register, whose content is unused while rvalid is low
  assign mem_wdata = read_data;

  always_ff @(posedge clk_cfg or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      mem_wait <= 1'b0;
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      read_turn <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (cfg_srst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      mem_wait <= 1'b0;
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      read_turn <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (write_accept) begin
        write_ready <= 1'b1;
        read_turn <= 1'b1;
      end
      if (read_accept) begin
        read_ready <= 1'b1;
        read_turn <= 1'b0;
      end

      if (write_fire) begin
        write_ready <= 1'b0;
        if (write_mem) begin
          mem_wait <= 1'b1;
          mem_write <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
        end
      end
      if (read_fire) begin
        read_ready <= 1'b0;
        if (read_mem) begin
          mem_wait <= 1'b1;
          mem_write <= 1'b0;
        end else begin
          s_axi_rvalid <= 1'b1;
        end
      end

      // a new window request waits until the previous acknowledge has fallen
      if (mem_wait && !mem_req && !mem_ack) begin
        mem_req <= 1'b1;
      end
      if (mem_req && mem_ack) begin
        mem_req <= 1'b0;
        mem_wait <= 1'b0;
        if (mem_write) begin
          s_axi_bvalid <= 1'b1;
        end else begin
          s_axi_rvalid <= 1'b1;
        end
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // read data and window write data
  always_ff @(posedge clk_cfg) begin
    if (read_fire) begin
      read_data <= read_value;
    end else if (write_fire && write_mem) begin
      read_data <= s_axi_wdata;
    end else if (mem_req && mem_ack && !mem_write) begin
      read_data <= mem_rdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_fire && write_mem) begin
      mem_wentry <= {s_axi_wstrb[3] || s_axi_wstrb[2], s_axi_wstrb[1] || s_axi_wstrb[0]};
    end
  end

  // register writes
  assign interval_merged[15:8] = s_axi_wstrb[1] ? s_axi_wdata[15:8] : scrub_interval[15:8];
  assign interval_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : scrub_interval[7:0];
  assign remap_merged = s_axi_wstrb[0] ? s_axi_wdata[5:0] : remap_threshold;
  assign column_merged[9:8] = s_axi_wstrb[1] ? s_axi_wdata[9:8] : column_threshold[9:8];
  assign column_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : column_threshold[7:0];
  assign select_merged[9:8] = s_axi_wstrb[1] ? s_axi_wdata[9:8] : mem_select[9:8];
  assign select_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : mem_select[7:0];
  assign row_merged[8:4] = s_axi_wstrb[2] ? s_axi_wdata[20:16] : inj_read_row[8:4];
  assign row_merged[3:0] = s_axi_wstrb[1] ? s_axi_wdata[15:12] : inj_read_row[3:0];

  always_ff @(posedge clk_cfg or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      scrub_enable <= 1'b1;
      scrub_interval <= 16'd256;
      remap_threshold <= 6'd8;
      column_threshold <= 10'd64;
      irq_enable <= 8'd0;
      bist_fail_select <= 5'd0;
      inj_read_enable <= 1'b0;
      inj_read_all_rows <= 1'b0;
      inj_read_bank <= 1'b0;
      inj_read_row <= 9'd0;
      inj_write_value <= 8'd0;
      inj_write_mask <= 72'd0;
      inj_read_value <= 8'd0;
      inj_read_mask <= 72'd0;
      mem_select <= 10'd0;
    end else if (cfg_srst) begin
      scrub_enable <= 1'b1;
      scrub_interval <= 16'd256;
      remap_threshold <= 6'd8;
      column_threshold <= 10'd64;
      irq_enable <= 8'd0;
      bist_fail_select <= 5'd0;
      inj_read_enable <= 1'b0;
      inj_read_all_rows <= 1'b0;
      inj_read_bank <= 1'b0;
      inj_read_row <= 9'd0;
      inj_write_value <= 8'd0;
      inj_write_mask <= 72'd0;
      inj_read_value <= 8'd0;
      inj_read_mask <= 72'd0;
      mem_select <= 10'd0;
    end else if (write_fire) begin
      case (write_word)
        CTRL[11:2]: begin
          if (s_axi_wstrb[0]) begin
            scrub_enable <= s_axi_wdata[0];
          end
        end
        SCRUB_INTERVAL[11:2]: begin
          scrub_interval <= (interval_merged < 16'd4) ? 16'd4 : interval_merged;
        end
        REMAP_THRESHOLD[11:2]: begin
          remap_threshold <= (remap_merged == 6'd0) ? 6'd1 : remap_merged;
        end
        COLUMN_THRESHOLD[11:2]: begin
          column_threshold <= (column_merged == 10'd0) ? 10'd1 : column_merged;
        end
        IRQ_ENABLE[11:2]: begin
          if (s_axi_wstrb[0]) begin
            irq_enable <= s_axi_wdata[7:0];
          end
        end
        BIST_FAIL_SELECT[11:2]: begin
          if (s_axi_wstrb[0]) begin
            bist_fail_select <= s_axi_wdata[4:0];
          end
        end
        INJ_CTRL[11:2]: begin
          if (s_axi_wstrb[0]) begin
            inj_read_enable <= s_axi_wdata[1];
            inj_read_all_rows <= s_axi_wdata[2];
            inj_read_bank <= s_axi_wdata[3];
          end
          inj_read_row <= row_merged;
        end
        INJ_WRITE_VALUE[11:2]: begin
          if (s_axi_wstrb[0]) begin
            inj_write_value <= s_axi_wdata[7:0];
          end
        end
        INJ_WRITE_MASK_LO[11:2]: begin
          inj_write_mask[31:0] <= merge(inj_write_mask[31:0], s_axi_wdata, s_axi_wstrb);
        end
        INJ_WRITE_MASK_MID[11:2]: begin
          inj_write_mask[63:32] <= merge(inj_write_mask[63:32], s_axi_wdata, s_axi_wstrb);
        end
        INJ_WRITE_MASK_HI[11:2]: begin
          if (s_axi_wstrb[0]) begin
            inj_write_mask[71:64] <= s_axi_wdata[7:0];
          end
        end
        INJ_READ_VALUE[11:2]: begin
          if (s_axi_wstrb[0]) begin
            inj_read_value <= s_axi_wdata[7:0];
          end
        end
        INJ_READ_MASK_LO[11:2]: begin
          inj_read_mask[31:0] <= merge(inj_read_mask[31:0], s_axi_wdata, s_axi_wstrb);
        end
        INJ_READ_MASK_MID[11:2]: begin
          inj_read_mask[63:32] <= merge(inj_read_mask[63:32], s_axi_wdata, s_axi_wstrb);
        end
        INJ_READ_MASK_HI[11:2]: begin
          if (s_axi_wstrb[0]) begin
            inj_read_mask[71:64] <= s_axi_wdata[7:0];
          end
        end
        MEM_SELECT[11:2]: begin
          mem_select <= select_merged;
        end
        default: begin
        end
      endcase
    end
  end

  // strobes
  always_ff @(posedge clk_cfg or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      bist_start_strobe <= 1'b0;
      counter_clear_strobe <= 1'b0;
      inj_arm_strobe <= 1'b0;
      irq_clear_strobe <= 8'd0;
    end else if (cfg_srst) begin
      bist_start_strobe <= 1'b0;
      counter_clear_strobe <= 1'b0;
      inj_arm_strobe <= 1'b0;
      irq_clear_strobe <= 8'd0;
    end else begin
      bist_start_strobe <= write_fire && write_word == BIST_CTRL[11:2] && s_axi_wstrb[0] && s_axi_wdata[0];
      counter_clear_strobe <= write_fire && write_word == COUNTER_CLEAR[11:2];
      inj_arm_strobe <= write_fire && write_word == INJ_CTRL[11:2] && s_axi_wstrb[0] && s_axi_wdata[0];
      irq_clear_strobe <= (write_fire && write_word == IRQ_STATUS[11:2] && s_axi_wstrb[0]) ? s_axi_wdata[7:0] : 8'd0;
    end
  end

  // interrupt
  always_ff @(posedge clk_cfg or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      irq <= 1'b0;
    end else if (cfg_srst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux
  always_comb begin
    fail_address = 9'd0;
    for (int m = 0; m < 22; m++) begin
      if (bist_fail_select == 5'(m)) begin
        fail_address = bist_fail_addr[9*m +: 9];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID[11:2]:                 read_value = ID_VALUE;
      CONFIG[11:2]:             read_value = {19'd0, 5'd16, 4'd10, 2'd0, 2'(CORRECTORS)};
      CTRL[11:2]:               read_value = {31'd0, scrub_enable};
      SCRUB_INTERVAL[11:2]:     read_value = {16'd0, scrub_interval};
      REMAP_THRESHOLD[11:2]:    read_value = {26'd0, remap_threshold};
      COLUMN_THRESHOLD[11:2]:   read_value = {22'd0, column_threshold};
      STATUS[11:2]:             read_value = {27'd0, status};
      IRQ_STATUS[11:2]:         read_value = {24'd0, irq_status};
      IRQ_ENABLE[11:2]:         read_value = {24'd0, irq_enable};
      BIST_STATUS[11:2]:        read_value = {29'd0, bist_status};
      BIST_FAIL_MAP[11:2]:      read_value = {10'd0, bist_fail_map};
      BIST_FAIL_SELECT[11:2]:   read_value = {27'd0, bist_fail_select};
      BIST_FAIL_ADDR[11:2]:     read_value = {23'd0, fail_address};
      SPARES[11:2]:             read_value = {11'd0, spares_used[9:5], 11'd0, spares_used[4:0]};
      COLUMN_FAULT_0_LO[11:2]:  read_value = column_fault[31:0];
      COLUMN_FAULT_0_MID[11:2]: read_value = column_fault[63:32];
      COLUMN_FAULT_0_HI[11:2]:  read_value = {24'd0, column_fault[71:64]};
      COLUMN_FAULT_1_LO[11:2]:  read_value = column_fault[103:72];
      COLUMN_FAULT_1_MID[11:2]: read_value = column_fault[135:104];
      COLUMN_FAULT_1_HI[11:2]:  read_value = {24'd0, column_fault[143:136]};
      SCRUB_POINTER[11:2]:      read_value = {7'd0, scrub_pointer[17:9], 7'd0, scrub_pointer[8:0]};
      INJ_CTRL[11:2]:           read_value = {11'd0, inj_read_row, 8'd0, inj_read_bank, inj_read_all_rows, inj_read_enable, status[4]};
      INJ_WRITE_VALUE[11:2]:    read_value = {24'd0, inj_write_value};
      INJ_WRITE_MASK_LO[11:2]:  read_value = inj_write_mask[31:0];
      INJ_WRITE_MASK_MID[11:2]: read_value = inj_write_mask[63:32];
      INJ_WRITE_MASK_HI[11:2]:  read_value = {24'd0, inj_write_mask[71:64]};
      INJ_READ_VALUE[11:2]:     read_value = {24'd0, inj_read_value};
      INJ_READ_MASK_LO[11:2]:   read_value = inj_read_mask[31:0];
      INJ_READ_MASK_MID[11:2]:  read_value = inj_read_mask[63:32];
      INJ_READ_MASK_HI[11:2]:   read_value = {24'd0, inj_read_mask[71:64]};
      MEM_SELECT[11:2]:         read_value = {22'd0, mem_select};
      default: begin
        for (int n = 0; n < COUNTER_COUNT; n++) begin
          if (read_word == COUNTER_FIRST[11:2] + 10'(n)) begin
            read_value = counters[32*n +: 32];
          end
        end
      end
    endcase
  end

endmodule
