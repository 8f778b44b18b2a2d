module secded_tb;

  import sru_ecc_pkg::secded_encode;
  import sru_ecc_pkg::secded_decode;
  import sru_ecc_pkg::log_parity;

  localparam int MAX_MESSAGES = 20;

  int passed;
  int failed;
  int messages;

  function automatic void fail(string text);
    failed++;
    if (messages < MAX_MESSAGES) begin
      $display("FAIL %s", text);
    end
    messages++;
  endfunction

  // reference code by hamming position: data fills 1..15 skipping powers of two
  int data_position[11];

  function automatic void build_positions();
    int n;
    n = 0;
    for (int position = 1; position < 16; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_position[n] = position;
        n++;
      end
    end
  endfunction

  function automatic logic [15:0] reference_encode(logic [10:0] data);
    int sum;
    logic [15:0] entry;
    sum = 0;
    for (int n = 0; n < 11; n++) begin
      if (data[n]) begin
        sum = sum ^ data_position[n];
      end
    end
    entry[10:0] = data;
    entry[14:11] = 4'(sum);
    entry[15] = 1'b0;
    for (int i = 0; i < 15; i++) begin
      entry[15] = entry[15] ^ entry[i];
    end
    return entry;
  endfunction

  function automatic bit is_codeword(logic [15:0] entry);
    return reference_encode(entry[10:0]) == entry;
  endfunction

  // 0 no error, 1 single error, 2 double error
  function automatic int reference_class(logic [15:0] entry, output logic [15:0] corrected);
    corrected = entry;
    if (is_codeword(entry)) begin
      return 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (is_codeword(entry ^ (16'h1 << i))) begin
        corrected = entry ^ (16'h1 << i);
        return 1;
      end
    end
    return 2;
  endfunction

  logic [15:0] entry;
  logic [15:0] corrected;
  logic [17:0] decoded;
  int category;
  int ones;
  int singles;
  int doubles;

  initial begin
    build_positions();

    // every data value
    for (int d = 0; d < 2048; d++) begin
      if (secded_encode(11'(d)) != reference_encode(11'(d))) begin
        fail($sformatf("encode %03h: %04h, expected %04h", d, secded_encode(11'(d)), reference_encode(11'(d))));
      end else begin
        passed++;
      end
    end

    // every 16-bit word, which covers every single and double error of every entry
    for (int w = 0; w < 65536; w++) begin
      entry = 16'(w);
      category = reference_class(entry, corrected);
      decoded = secded_decode(entry);
      singles += int'(category == 1);
      doubles += int'(category == 2);
      if (category == 0 && decoded != {2'b00, entry}) begin
        fail($sformatf("clean %04h decoded as %05h", entry, decoded));
      end else if (category == 1 && decoded != {2'b01, corrected}) begin
        fail($sformatf("single error %04h decoded as %05h, expected %04h", entry, decoded, corrected));
      end else if (category == 2 && decoded[17:16] != 2'b10) begin
        fail($sformatf("double error %04h decoded as %05h", entry, decoded));
      end else begin
        passed++;
      end
    end
    if (singles != 2048 * 16 || doubles != 65536 - 2048 * 17) begin
      fail($sformatf("reference classes: %0d single, %0d double", singles, doubles));
    end

    // fault-log parity
    for (int f = 0; f < 32768; f++) begin
      ones = $countones(15'(f));
      if (log_parity(15'(f)) != 1'(ones % 2)) begin
        fail($sformatf("log parity of %04h", f));
      end else begin
        passed++;
      end
    end

    $display("secded: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sec-ded unit bench failed");
    end
    $finish;
  end

endmodule
