module sru_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         arst_n,
  input  logic         srst,

  // host access at E3
  input  logic         host_access,
  input  logic         host_write,
  input  logic         host_block,
  input  logic [8:0]   host_row,
  input  logic [575:0] host_codeword,

  // scrubber and remap copy, in a cycle without host access
  input  logic         scrub_request,
  input  logic         scrub_write,
  input  logic [8:0]   scrub_row,
  input  logic [575:0] scrub_wdata,
  output logic         scrub_grant,

  // initialization
  input  logic         init_write,
  input  logic [8:0]   init_row,

  // read injection
  input  logic         inject_enable,
  input  logic         inject_bank,
  input  logic         inject_all_rows,
  input  logic [8:0]   inject_row,
  input  logic [7:0]   inject_value,
  input  logic [71:0]  inject_mask,

  // line in the capture registers after E4, after the read injection
  output logic         capture_host,
  output logic         capture_scrub,
  output logic [575:0] line,

  // syndrome after E5
  output logic         line_host,
  output logic         line_scrub,
  output logic         line_blocked,
  output logic [63:0]  syndrome,
  output logic         syndrome_nonzero,

  // host access blocked by its table entry, one cycle after E3
  output logic         access_blocked,

  // host writes, one cycle after the write edge
  output logic         host_wrote,
  output logic [8:0]   host_wrote_row,

  // bist broadcast and results
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_din,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [8:0]   bist_fail,
  output logic [80:0]  bist_fail_addr
);

  logic         host_go;
  logic         men;
  logic         wen;
  logic [8:0]   addr;
  logic [575:0] din;
  logic         inject_selected;
  logic         functional_read;
  logic [8:0]   read_row;
  logic         read_all_rows;
  logic [8:0]   read_inject_row;
  logic         bist_inject;
  logic         bist_read;
  logic         inject_read;
  logic [575:0] partials;
  logic         e3_host;
  logic         e3_scrub;
  logic         e4_blocked;

  // the host owns the E3 edge and the initialization runs with the port closed, so the scrubber takes what is left
  assign host_go = host_access && !host_block;
  assign scrub_grant = scrub_request && !host_access && !init_write;
  assign men = host_go || init_write || scrub_grant;
  assign wen = host_access ? host_write : (init_write || scrub_write);
  assign addr = host_access ? host_row : (init_write ? init_row : scrub_row);
  assign din = host_access ? host_codeword : (init_write ? 576'd0 : scrub_wdata);

  // read injection, decided from the access and the settings registered at the read edge;
  // the row is taken apart from the macro address, which the initialization alone adds and only for writes
  assign inject_selected = inject_enable && inject_bank == 1'(BANK);

  always_ff @(posedge clk) begin
    functional_read <= inject_selected && men && !wen;
    read_row <= host_access ? host_row : scrub_row;
    read_all_rows <= inject_all_rows;
    read_inject_row <= inject_row;
  end

  // the collars register the bist broadcast once, so a bist read is known an edge earlier, and a bist run never meets a functional read
  always_ff @(posedge clk) begin
    bist_inject <= inject_selected && bist_men && bist_ren && (inject_all_rows || bist_addr == inject_row);
    bist_read <= bist_inject;
  end

  assign inject_read = (functional_read && (read_all_rows || read_row == read_inject_row)) || bist_read;

  sru_strip #(
    .STRIP (0)
  ) u_strip0 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[63:0]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[7:0]),
    .line            (line[63:0]),
    .partial_in      (64'd0),
    .partial         (partials[63:0]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0]),
    .bist_fail_addr  (bist_fail_addr[8:0])
  );

  sru_strip #(
    .STRIP (1)
  ) u_strip1 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[127:64]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[15:8]),
    .line            (line[127:64]),
    .partial_in      (partials[63:0]),
    .partial         (partials[127:64]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1]),
    .bist_fail_addr  (bist_fail_addr[17:9])
  );

  sru_strip #(
    .STRIP (2)
  ) u_strip2 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[191:128]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[23:16]),
    .line            (line[191:128]),
    .partial_in      (partials[127:64]),
    .partial         (partials[191:128]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2]),
    .bist_fail_addr  (bist_fail_addr[26:18])
  );

  sru_strip #(
    .STRIP (3)
  ) u_strip3 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[255:192]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[31:24]),
    .line            (line[255:192]),
    .partial_in      (partials[191:128]),
    .partial         (partials[255:192]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3]),
    .bist_fail_addr  (bist_fail_addr[35:27])
  );

  sru_strip #(
    .STRIP (4)
  ) u_strip4 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[319:256]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[39:32]),
    .line            (line[319:256]),
    .partial_in      (partials[383:320]),
    .partial         (partials[319:256]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[4]),
    .bist_fail_addr  (bist_fail_addr[44:36])
  );

  sru_strip #(
    .STRIP (5)
  ) u_strip5 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[383:320]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[47:40]),
    .line            (line[383:320]),
    .partial_in      (partials[447:384]),
    .partial         (partials[383:320]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5]),
    .bist_fail_addr  (bist_fail_addr[53:45])
  );

  sru_strip #(
    .STRIP (6)
  ) u_strip6 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[447:384]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[55:48]),
    .line            (line[447:384]),
    .partial_in      (partials[511:448]),
    .partial         (partials[447:384]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[6]),
    .bist_fail_addr  (bist_fail_addr[62:54])
  );

  sru_strip #(
    .STRIP (7)
  ) u_strip7 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[511:448]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[63:56]),
    .line            (line[511:448]),
    .partial_in      (64'd0),
    .partial         (partials[511:448]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7]),
    .bist_fail_addr  (bist_fail_addr[71:63])
  );

  sru_strip #(
    .STRIP (8)
  ) u_strip8 (
    .clk             (clk),
    .arst_n          (arst_n),
    .srst            (srst),
    .men             (men),
    .wen             (wen),
    .ren             (!wen),
    .addr            (addr),
    .din             (din[575:512]),
    .inject_read     (inject_read),
    .inject_value    (inject_value),
    .inject_mask     (inject_mask[71:64]),
    .line            (line[575:512]),
    .partial_in      (partials[255:192]),
    .partial         (partials[575:512]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[8]),
    .bist_fail_addr  (bist_fail_addr[80:72])
  );

  // syndromes (E5)
  // the partial syndromes gather along the strips toward the middle row, 0 to 3 and the check strip
  // from the north and 7 to 4 from the south
  sru_syndrome u_syndrome (
    .clk      (clk),
    .north    (partials[575:512]),
    .south    (partials[319:256]),
    .syndrome (syndrome),
    .nonzero  (syndrome_nonzero)
  );

  // read kind travels with the data
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      e3_host <= 1'b0;
      e3_scrub <= 1'b0;
      access_blocked <= 1'b0;
      capture_host <= 1'b0;
      capture_scrub <= 1'b0;
      e4_blocked <= 1'b0;
      line_host <= 1'b0;
      line_scrub <= 1'b0;
      line_blocked <= 1'b0;
      host_wrote <= 1'b0;
    end else if (srst) begin
      e3_host <= 1'b0;
      e3_scrub <= 1'b0;
      access_blocked <= 1'b0;
      capture_host <= 1'b0;
      capture_scrub <= 1'b0;
      e4_blocked <= 1'b0;
      line_host <= 1'b0;
      line_scrub <= 1'b0;
      line_blocked <= 1'b0;
      host_wrote <= 1'b0;
    end else begin
      e3_host <= host_go && !host_write;
      e3_scrub <= scrub_grant && !scrub_write;
      access_blocked <= host_access && host_block;
      capture_host <= e3_host;
      capture_scrub <= e3_scrub;
      e4_blocked <= access_blocked;
      line_host <= capture_host;
      line_scrub <= capture_scrub;
      line_blocked <= e4_blocked;
      host_wrote <= host_go && host_write;
    end
  end

  always_ff @(posedge clk) begin
    host_wrote_row <= host_row;
  end

endmodule
