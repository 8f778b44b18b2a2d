package sru_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h00C;
  localparam logic [11:0] REG_REMAP_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_COLUMN_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_BIST_CTRL = 12'h024;
  localparam logic [11:0] REG_BIST_STATUS = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h02C;
  localparam logic [11:0] REG_BIST_FAIL_SELECT = 12'h030;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h034;
  localparam logic [11:0] REG_SPARES = 12'h040;
  localparam logic [11:0] REG_COLUMN_FAULT_0_LO = 12'h044;
  localparam logic [11:0] REG_COLUMN_FAULT_1_LO = 12'h050;
  localparam logic [11:0] REG_SCRUB_POINTER = 12'h060;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h080;
  localparam logic [11:0] REG_INJ_CTRL = 12'h100;
  localparam logic [11:0] REG_INJ_WRITE_VALUE = 12'h104;
  localparam logic [11:0] REG_INJ_WRITE_MASK_LO = 12'h108;
  localparam logic [11:0] REG_INJ_READ_VALUE = 12'h114;
  localparam logic [11:0] REG_INJ_READ_MASK_LO = 12'h118;
  localparam logic [11:0] REG_MEM_SELECT = 12'h200;
  localparam logic [11:0] REG_MEM_DATA = 12'h204;

  // counters
  localparam logic [11:0] COUNT_HOST_CORRECTED = 12'h084;
  localparam logic [11:0] COUNT_HOST_UNCORRECTABLE = 12'h088;
  localparam logic [11:0] COUNT_HOST_SYMBOLS = 12'h08C;
  localparam logic [11:0] COUNT_SCRUB_CORRECTED = 12'h090;
  localparam logic [11:0] COUNT_SCRUB_UNCORRECTABLE = 12'h094;
  localparam logic [11:0] COUNT_PASSES_0 = 12'h098;
  localparam logic [11:0] COUNT_PASSES_1 = 12'h09C;
  localparam logic [11:0] COUNT_REMAPS_DONE = 12'h0A0;
  localparam logic [11:0] COUNT_REMAPS_REFUSED = 12'h0A4;
  localparam logic [11:0] COUNT_ENTRIES_CORRECTED = 12'h0A8;
  localparam logic [11:0] COUNT_ENTRIES_UNCORRECTABLE = 12'h0AC;
  localparam logic [11:0] COUNT_LOG_PARITY = 12'h0B0;
  localparam logic [11:0] COUNT_ADDRESS_ERRORS = 12'h0B4;
  localparam logic [11:0] COUNT_COLUMN_FAULTS = 12'h0B8;
  localparam logic [11:0] COUNT_SCRUB_DROPPED = 12'h0BC;

  // interrupt status bits
  localparam int IRQ_HOST_UNCORRECTABLE = 0;
  localparam int IRQ_ENTRY_UNCORRECTABLE = 1;
  localparam int IRQ_COLUMN_FAULT = 2;
  localparam int IRQ_SPARES_EXHAUSTED = 3;
  localparam int IRQ_REMAP_REFUSED = 4;
  localparam int IRQ_REMAP_DONE = 5;
  localparam int IRQ_LOG_REPAIRED = 6;
  localparam int IRQ_BIST_DONE = 7;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1535_2001;

  localparam int LINES = 496;
  localparam int PLACES = 10;
  localparam int SPARE_FIRST = 496;
  localparam int OWNER_RETIRED = 510;
  localparam int OWNER_NONE = 511;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_SETUP = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_STATUS_BITS = 222;

  // first accepting clk_core edge, counted from the first edge with the reset input high
  localparam int POR_TO_ACCEPT = 517;
  localparam int CORE_RESET_TO_ACCEPT = 515;

  // response flag combinations {addr_err, uncorrectable, corrected}
  localparam logic [7:0] ALLOW_CLEAN = 8'b0000_0001;
  localparam logic [7:0] ALLOW_CORRECTED = 8'b0000_0010;
  localparam logic [7:0] ALLOW_UNCORRECTABLE = 8'b0000_0100;
  localparam logic [7:0] ALLOW_ADDRESS_ERROR = 8'b0001_0000;

  // table entry code
  function automatic logic [3:0] data_position(input int i);
    case (i)
      0: return 4'd3;
      1: return 4'd5;
      2: return 4'd6;
      3: return 4'd7;
      default: return 4'(i + 5);
    endcase
  endfunction

  function automatic logic [3:0] hamming_check(input logic [10:0] data);
    logic [3:0] check;
    check = '0;
    for (int i = 0; i < 11; i++) begin
      if (data[i]) begin
        check ^= data_position(i);
      end
    end
    return check;
  endfunction

  function automatic logic [15:0] encode_entry(input logic [10:0] data);
    logic [15:0] entry;
    entry = {1'b0, hamming_check(data), data};
    entry[15] = ^entry[14:0];
    return entry;
  endfunction

  function automatic logic [15:0] table_entry(input int row, input bit valid = 1'b1, input bit moved = 1'b0);
    logic [8:0] row_bits;
    row_bits = row[8:0];
    return encode_entry({moved, valid, row_bits});
  endfunction

  function automatic logic [15:0] log_entry(input int owner, input int count);
    logic [15:0] entry;
    logic [8:0] owner_bits;
    logic [5:0] count_bits;
    owner_bits = owner[8:0];
    count_bits = count[5:0];
    entry = {1'b0, count_bits, owner_bits};
    entry[15] = ^entry[14:0];
    return entry;
  endfunction

  function automatic int count_ones72(input logic [71:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 72; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

endpackage
