module ecc_tb;

  import sru_ecc_pkg::CORRECTOR_LATENCY;

  localparam int LATENCY = CORRECTOR_LATENCY;
  localparam int ENCODER_LATENCY = 2;
  localparam int SYNDROME_LATENCY = 1;
  localparam int OUTPUT_OFFSET = ENCODER_LATENCY + SYNDROME_LATENCY + LATENCY;
  localparam int ID_WIDTH = 5;
  localparam int MAX_MESSAGES = 20;

  typedef int symbols_t[$];

  typedef struct {
    logic [511:0] data;
    logic [575:0] inject;
    logic [575:0] clean;
    int           errors;
    int           position[8];
    int           value[8];
  } word_t;

  // reference field arithmetic from log and antilog tables
  int antilog[255];
  int logarithm[256];

  function automatic void build_tables();
    int element;
    element = 1;
    for (int i = 0; i < 255; i++) begin
      antilog[i] = element;
      logarithm[element] = i;
      element = element << 1;
      if (element > 255) begin
        element = element ^ 'h11d;
      end
    end
  endfunction

  function automatic int multiply(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return antilog[(logarithm[a] + logarithm[b]) % 255];
  endfunction

  function automatic int power(int exponent);
    return antilog[((exponent % 255) + 255) % 255];
  endfunction

  function automatic int degree_position(int degree);
    return (degree >= 8) ? degree - 8 : degree + 64;
  endfunction

  // long division of message(x) x^n by the generator, highest degree first
  function automatic symbols_t reference_check(symbols_t message, int check_count);
    symbols_t generator;
    symbols_t remainder;
    symbols_t result;
    int feedback;
    generator.push_back(1);
    for (int j = 0; j < check_count; j++) begin
      generator.push_back(0);
      for (int k = j + 1; k > 0; k--) begin
        generator[k] = generator[k-1] ^ multiply(generator[k], power(j));
      end
      generator[0] = multiply(generator[0], power(j));
    end
    for (int k = 0; k < check_count; k++) begin
      remainder.push_back(0);
    end
    foreach (message[i]) begin
      feedback = message[i] ^ remainder[check_count-1];
      for (int k = check_count - 1; k > 0; k--) begin
        remainder[k] = remainder[k-1] ^ multiply(feedback, generator[k]);
      end
      remainder[0] = multiply(feedback, generator[0]);
    end
    for (int k = check_count - 1; k >= 0; k--) begin
      result.push_back(remainder[k]);
    end
    return result;
  endfunction

  // horner evaluation at alpha^j, highest degree first
  function automatic int evaluate(symbols_t coefficients, int j);
    int sum;
    sum = 0;
    foreach (coefficients[i]) begin
      sum = multiply(sum, power(j)) ^ coefficients[i];
    end
    return sum;
  endfunction

  function automatic symbols_t line_polynomial(logic [575:0] line);
    symbols_t coefficients;
    for (int degree = 71; degree >= 0; degree--) begin
      coefficients.push_back(int'(line[8*degree_position(degree) +: 8]));
    end
    return coefficients;
  endfunction

  function automatic logic [63:0] reference_syndrome(logic [575:0] line);
    logic [63:0] syndrome;
    symbols_t coefficients;
    coefficients = line_polynomial(line);
    for (int j = 0; j < 8; j++) begin
      syndrome[8*j +: 8] = 8'(evaluate(coefficients, j));
    end
    return syndrome;
  endfunction

  function automatic logic [575:0] reference_codeword(logic [511:0] data);
    symbols_t message;
    symbols_t check;
    logic [575:0] line;
    for (int s = 63; s >= 0; s--) begin
      message.push_back(int'(data[8*s +: 8]));
    end
    check = reference_check(message, 8);
    line[511:0] = data;
    for (int k = 0; k < 8; k++) begin
      line[8*(64+k) +: 8] = 8'(check[7-k]);
    end
    return line;
  endfunction

  // stimulus from a seeded xorshift generator, the same in every simulator
  // every draw stands in a statement of its own, because a draw inside an
  // assignment pattern was seen to be lost in one simulator
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic int random_below(int limit);
    int unsigned draw;
    draw = next_random();
    return int'(draw % 32'(limit));
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = next_random();
    end
    return data;
  endfunction

  word_t words[$];
  int    schedule[$];

  function automatic void add_word(logic [511:0] data, int errors, int position[8], int value[8]);
    word_t word;
    word.data = data;
    word.clean = reference_codeword(data);
    word.errors = errors;
    word.inject = '0;
    for (int e = 0; e < 8; e++) begin
      word.position[e] = (e < errors) ? position[e] : 0;
      word.value[e] = (e < errors) ? value[e] : 0;
      if (e < errors) begin
        word.inject[8*position[e] +: 8] = 8'(value[e]);
      end
    end
    schedule.push_back(words.size());
    words.push_back(word);
  endfunction

  function automatic void add_random_word(int errors);
    int order[72];
    int position[8];
    int value[8];
    logic [6:0] pick;
    int swap;
    logic [511:0] line;
    for (int p = 0; p < 72; p++) begin
      order[p] = p;
    end
    for (int e = 0; e < errors; e++) begin
      pick = 7'(e + random_below(72 - e));
      swap = order[e];
      order[e] = order[pick];
      order[pick] = swap;
      position[e] = order[e];
      value[e] = 1 + random_below(255);
    end
    line = random_data();
    add_word(line, errors, position, value);
  endfunction

  function automatic void add_bubble();
    schedule.push_back(-1);
  endfunction

  // design under test
  logic         clk;
  logic         rst_n;
  logic [511:0] data;
  logic [575:0] inject;
  logic [575:0] codeword;
  logic [575:0] partials;
  logic [63:0]  syndrome;
  logic         nonzero;
  logic         in_valid;
  logic [ID_WIDTH-1:0] in_id;
  logic         out_valid;
  logic [ID_WIDTH-1:0] out_id;
  logic         out_uncorrectable;
  logic [2:0]   out_count;
  logic [3:0]   out_enable;
  logic [27:0]  out_position;
  logic [31:0]  out_value;
  logic [575:0] apply_line;
  logic [575:0] corrected_line;
  logic [511:0] corrected_data;
  logic [3:0]   data_enable;
  logic [23:0]  data_position;

  sru_encoder encoder (
    .clk      (clk),
    .data     (data),
    .inject   (inject),
    .codeword (codeword)
  );

  // strips chained as the bank chains them
  for (genvar m = 0; m < 9; m++) begin : strip
    localparam int UPSTREAM = m == 0 || m == 7 ? -1 : (m == 8 ? 3 : (m < 4 ? m - 1 : m + 1));
    sru_partial_syndrome #(.STRIP(m)) partial_syndrome (
      .strip_data (codeword[64*m +: 64]),
      .upstream   (UPSTREAM < 0 ? 64'd0 : partials[64*UPSTREAM +: 64]),
      .partial    (partials[64*m +: 64])
    );
  end

  sru_syndrome syndrome_unit (
    .clk      (clk),
    .north    (partials[575:512]),
    .south    (partials[319:256]),
    .syndrome (syndrome),
    .nonzero  (nonzero)
  );

  sru_corrector #(.ID_WIDTH(ID_WIDTH)) corrector (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_syndrome       (syndrome),
    .in_id             (in_id),
    .out_valid         (out_valid),
    .out_id            (out_id),
    .out_uncorrectable (out_uncorrectable),
    .out_count         (out_count),
    .out_enable        (out_enable),
    .out_position      (out_position),
    .out_value         (out_value)
  );

  sru_pattern_apply #(.SYMBOLS(72)) apply_line_unit (
    .line_in  (apply_line),
    .enable   (out_enable),
    .position (out_position),
    .value    (out_value),
    .line_out (corrected_line)
  );

  // the response queue's use: errors in the check symbols dropped, data positions in six bits
  for (genvar k = 0; k < 4; k++) begin : data_lane
    assign data_enable[k] = out_enable[k] && !out_position[7*k + 6];
    assign data_position[6*k +: 6] = out_position[7*k +: 6];
  end

  sru_pattern_apply #(.SYMBOLS(64)) apply_data_unit (
    .line_in  (apply_line[511:0]),
    .enable   (data_enable),
    .position (data_position),
    .value    (out_value),
    .line_out (corrected_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // results
  int passed;
  int failed;
  int messages;
  int words_checked;
  int by_errors[9];
  int uncorrectable_by_errors[9];

  function automatic void fail(string text);
    failed++;
    if (messages < MAX_MESSAGES) begin
      $display("FAIL %s", text);
    end
    messages++;
  endfunction

  // known vectors check the reference encoder
  function automatic void check_vectors(string path);
    int file;
    int status;
    string text;
    string source;
    symbols_t numbers;
    symbols_t message;
    symbols_t expected;
    symbols_t computed;
    symbols_t whole;
    int vectors;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    vectors = 0;
    while (!$feof(file)) begin
      text = "";
      status = $fgets(text, file);
      if (status == 0) begin
        break;
      end
      if (text.len() > 7 && text.substr(0, 6) == "source:") begin
        source = text;
        message.delete();
        expected.delete();
      end else if (text.len() > 5 && text.substr(0, 4) == "data:") begin
        message = parse_numbers(text.substr(5, text.len() - 1));
      end else if (text.len() > 6 && text.substr(0, 5) == "check:") begin
        expected = parse_numbers(text.substr(6, text.len() - 1));
        computed = reference_check(message, expected.size());
        whole = message;
        foreach (expected[i]) begin
          whole.push_back(expected[i]);
        end
        vectors++;
        if (message.size() == 0 || computed != expected) begin
          fail($sformatf("reference encoder disagrees with %s", source));
        end else begin
          for (int j = 0; j < expected.size(); j++) begin
            if (evaluate(whole, j) != 0) begin
              fail($sformatf("syndrome %0d of the vector from %s is not zero", j, source));
            end
          end
          passed++;
        end
      end
    end
    $fclose(file);
    if (vectors == 0) begin
      fail($sformatf("no vectors in %s", path));
    end
    $display("reference vectors: %0d", vectors);
  endfunction

  function automatic symbols_t parse_numbers(string text);
    symbols_t values;
    string token;
    byte character;
    token = "";
    for (int i = 0; i <= text.len(); i++) begin
      character = (i < text.len()) ? text.getc(i) : 8'h20;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (token.len() > 2 && token.substr(0, 1) == "0x") begin
          values.push_back(token.substr(2, token.len() - 1).atohex());
        end else if (token.len() > 0) begin
          values.push_back(token.atoi());
        end
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
    return values;
  endfunction

  // corrector result against the injected errors
  function automatic void check_correction(int index);
    word_t word;
    logic [575:0] received;
    int enabled;
    int found;
    string label;
    logic [63:0] after;
    bit bad;
    word = words[index];
    received = word.clean ^ word.inject;
    label = $sformatf("word %0d (%0d errors)", index, word.errors);
    bad = 0;
    enabled = 0;
    for (int k = 0; k < 4; k++) begin
      enabled += int'(out_enable[k]);
    end

    if (out_id != ID_WIDTH'(index)) begin
      fail($sformatf("%s: id %0d", label, out_id));
      bad = 1;
    end
    if ($isunknown({out_uncorrectable, out_count, out_enable})) begin
      fail($sformatf("%s: unknown flags", label));
      bad = 1;
    end

    by_errors[word.errors]++;
    uncorrectable_by_errors[word.errors] += int'(out_uncorrectable);

    if (out_uncorrectable) begin
      if (word.errors <= 4) begin
        fail($sformatf("%s: flagged uncorrectable", label));
        bad = 1;
      end
      if (out_count != 3'd0 || out_enable != 4'd0) begin
        fail($sformatf("%s: uncorrectable with count %0d enable %b", label, out_count, out_enable));
        bad = 1;
      end
      if (corrected_line != received || corrected_data != received[511:0]) begin
        fail($sformatf("%s: uncorrectable line changed", label));
        bad = 1;
      end
    end else begin
      if (int'(out_count) != enabled) begin
        fail($sformatf("%s: count %0d with %0d lanes enabled", label, out_count, enabled));
        bad = 1;
      end
      for (int k = 0; k < 4; k++) begin
        if (out_enable[k] && (out_position[7*k +: 7] > 7'd71 || out_value[8*k +: 8] == 8'h00)) begin
          fail($sformatf("%s: lane %0d position %0d value %0d", label, k, out_position[7*k +: 7], out_value[8*k +: 8]));
          bad = 1;
        end
      end
      after = reference_syndrome(corrected_line);
      if (after != '0) begin
        fail($sformatf("%s: corrected line is not a codeword", label));
        bad = 1;
      end
      if (word.errors <= 4) begin
        if (int'(out_count) != word.errors) begin
          fail($sformatf("%s: count %0d", label, out_count));
          bad = 1;
        end
        for (int e = 0; e < word.errors; e++) begin
          found = 0;
          for (int k = 0; k < 4; k++) begin
            if (out_enable[k] && int'(out_position[7*k +: 7]) == word.position[e] && int'(out_value[8*k +: 8]) == word.value[e]) begin
              found++;
            end
          end
          if (found != 1) begin
            fail($sformatf("%s: error at %0d value %0d found %0d times", label, word.position[e], word.value[e], found));
            bad = 1;
          end
        end
        if (corrected_line != word.clean || corrected_data != word.data) begin
          fail($sformatf("%s: corrected line differs from the codeword", label));
          bad = 1;
        end
      end
    end

    words_checked++;
    if (!bad) begin
      passed++;
    end
  endfunction

  // run
  int position[8];
  int value[8];
  int errors;
  logic [511:0] line;
  int index;
  int pending[$];
  int cycle;
  int seed;
  int random_words;
  int gapped_words;
  string cases;
  logic [575:0] expected_codeword;
  logic [63:0] expected_syndrome;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("words=%d", random_words)) begin
      random_words = 40000;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/ecc_reference_vectors.txt";
    end
    gapped_words = 2000;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    build_tables();
    check_vectors(cases);

    // directed words
    add_word('0, 0, position, value);
    for (int p = 0; p < 72; p++) begin
      for (int v = 1; v < 256; v++) begin
        position[0] = p;
        value[0] = v;
        line = random_data();
        add_word(line, 1, position, value);
      end
    end
    for (int a = 64; a < 72; a++) begin
      for (int b = a + 1; b < 72; b++) begin
        for (int c = b + 1; c < 72; c++) begin
          for (int d = c + 1; d < 72; d++) begin
            position = '{a, b, c, d, 0, 0, 0, 0};
            for (int e = 0; e < 4; e++) begin
              value[e] = 1 + random_below(255);
            end
            line = random_data();
            add_word(line, 4, position, value);
          end
        end
      end
    end
    position = '{0, 71, 1, 70, 0, 0, 0, 0};
    for (int v = 1; v < 256; v++) begin
      value[0] = v;
      value[1] = 256 - v;
      value[2] = 1 + random_below(255);
      value[3] = 1 + random_below(255);
      line = random_data();
      add_word(line, 2, position, value);
      line = random_data();
      add_word(line, 4, position, value);
    end

    // random words back to back, then with gaps
    for (int i = 0; i < random_words; i++) begin
      errors = random_below(9);
      add_random_word(errors);
    end
    for (int i = 0; i < gapped_words; i++) begin
      if (random_below(3) == 0) begin
        add_bubble();
      end
      errors = random_below(9);
      add_random_word(errors);
    end
    $display("words: %0d in %0d cycles", words.size(), schedule.size());

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_id = '0;
    data = '0;
    inject = '0;
    apply_line = '0;
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("out_valid not low in reset");
    end
    rst_n = 1'b1;

    for (cycle = 0; cycle < schedule.size() + OUTPUT_OFFSET + 4; cycle++) begin
      @(negedge clk);

      // corrector output, exactly LATENCY cycles after its input
      if (out_valid !== (cycle >= OUTPUT_OFFSET && cycle - OUTPUT_OFFSET < schedule.size() && schedule[cycle - OUTPUT_OFFSET] >= 0)) begin
        fail($sformatf("cycle %0d: out_valid %b", cycle, out_valid));
      end
      if (out_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail($sformatf("cycle %0d: output with nothing pending", cycle));
        end else begin
          index = pending.pop_front();
          apply_line = words[index].clean ^ words[index].inject;
          #1;
          check_correction(index);
        end
      end

      // syndrome register, handed to the corrector
      in_valid = 1'b0;
      if (cycle >= ENCODER_LATENCY + SYNDROME_LATENCY && cycle - ENCODER_LATENCY - SYNDROME_LATENCY < schedule.size()) begin
        index = schedule[cycle - ENCODER_LATENCY - SYNDROME_LATENCY];
        if (index >= 0) begin
          expected_syndrome = reference_syndrome(words[index].clean ^ words[index].inject);
          if (syndrome !== expected_syndrome || nonzero !== (expected_syndrome != '0)) begin
            fail($sformatf("word %0d: syndrome %h, expected %h", index, syndrome, expected_syndrome));
          end
          in_valid = 1'b1;
          in_id = ID_WIDTH'(index);
          pending.push_back(index);
        end
      end

      // encoder output
      if (cycle >= ENCODER_LATENCY && cycle - ENCODER_LATENCY < schedule.size()) begin
        index = schedule[cycle - ENCODER_LATENCY];
        if (index >= 0) begin
          expected_codeword = words[index].clean ^ words[index].inject;
          if (codeword !== expected_codeword) begin
            fail($sformatf("word %0d: codeword differs from the reference encoder", index));
          end
          if (reference_syndrome(codeword ^ words[index].inject) != '0) begin
            fail($sformatf("word %0d: encoded line has a nonzero syndrome", index));
          end
        end
      end

      // next input
      if (cycle < schedule.size() && schedule[cycle] >= 0) begin
        data = words[schedule[cycle]].data;
        inject = words[schedule[cycle]].inject;
      end else begin
        line = random_data();
        data = line;
        inject = '0;
      end
    end

    if (pending.size() != 0 || words_checked != words.size()) begin
      fail($sformatf("%0d of %0d words checked", words_checked, words.size()));
    end
    for (int e = 5; e <= 8; e++) begin
      if (uncorrectable_by_errors[e] * 100 < by_errors[e] * 99) begin
        fail($sformatf("%0d errors: only %0d of %0d flagged uncorrectable", e, uncorrectable_by_errors[e], by_errors[e]));
      end
    end
    for (int e = 0; e <= 8; e++) begin
      $display("%0d errors: %0d words, %0d uncorrectable", e, by_errors[e], uncorrectable_by_errors[e]);
    end
    $display("ecc: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ecc unit bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #10_000_000;
    $fatal(1, "ecc unit bench timed out");
  end

endmodule
