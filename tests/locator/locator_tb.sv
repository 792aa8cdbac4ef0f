`timescale 1ns/1ps

module locator_tb #(
  parameter int SUBPHASES = 4
);

  localparam real PERIOD = 11.11;
  localparam int LINES = 8192;
  localparam int REPORTED = 10;
  localparam int DRAIN = 16;

  // lines past the end of a file keep these values, which no generated line can hold
  // (a crossing byte is either zero or has its valid bit set)
  localparam logic [31:0] UNUSED_SAMPLE = '1;
  localparam logic [63:0] UNUSED_CROSSING = {8{8'h7f}};

  logic            clk;
  logic            rst_n;
  logic            rd_valid;
  logic [23:0]     rd_sample;
  logic [3:0]      pending;
  logic            loc_valid;
  logic [3:0]      first_found;
  logic [3:0]      first_rising;
  logic [3:0][5:0] first_pos;
  logic [3:0]      last_found;
  logic [3:0]      last_rising;
  logic [3:0][5:0] last_pos;
  logic [3:0][5:0] end_sample;

  wpc_locator #(
    .SUBPHASES(SUBPHASES)
  ) u_locator (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_sample   (rd_sample),
    .flush       (1'b0),
    .pending     (pending),
    .loc_valid   (loc_valid),
    .first_found (first_found),
    .first_rising(first_rising),
    .first_pos   (first_pos),
    .last_found  (last_found),
    .last_rising (last_rising),
    .last_pos    (last_pos),
    .end_sample  (end_sample)
  );

  string samples_file;
  string crossings_file;
  logic [31:0] sample_line [LINES];
  logic [63:0] expected_crossing [LINES];
  logic signed [5:0] sample [4 * LINES];
  logic [63:0] got_crossing [LINES];
  logic [3:0][5:0] got_end [LINES];
  int line_count;
  int valid_words;
  int expected_words;
  int got_words;
  int compared;
  int mismatches;

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0) clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #(PERIOD * (LINES + 100));
    $display("FAIL locator: watchdog expired");
    $fatal(1);
  end

  function automatic logic [7:0] pack_crossing(logic found, logic rising, logic [5:0] position);
    return found ? {1'b1, rising, position} : 8'h00;
  endfunction

  function automatic string crossing_text(logic [7:0] crossing);
    if (!crossing[7]) begin
      return "none";
    end
    if (crossing[6]) begin
      return $sformatf("rising at %0d", crossing[5:0]);
    end
    return $sformatf("falling at %0d", crossing[5:0]);
  endfunction

  // outputs
  always @(negedge clk) begin
    if (rst_n && loc_valid) begin
      if (got_words < LINES) begin
        for (int lane = 0; lane < 4; lane++) begin
          got_crossing[got_words][16 * lane +: 8] = pack_crossing(first_found[lane], first_rising[lane], first_pos[lane]);
          got_crossing[got_words][16 * lane + 8 +: 8] = pack_crossing(last_found[lane], last_rising[lane], last_pos[lane]);
        end
        got_end[got_words] = end_sample;
      end
      got_words++;
    end
  end

  task automatic report(int word, int lane, string field, string expected, string got);
    int index;
    index = 4 * word + lane;
    mismatches++;
    if (mismatches > REPORTED) begin
      return;
    end
    $display("FAIL locator: word %0d lane %0d (cell %0d) %s: samples %0d %0d %0d %0d, expected %s, got %s",
             word, lane, index, field, index > 0 ? int'(sample[index - 1]) : 0, sample[index], sample[index + 1],
             sample[index + 2], expected, got);
  endtask

  initial begin
    logic [7:0] expected;
    logic [7:0] got;
    logic signed [5:0] expected_end;
    int words;

    rst_n = 1'b0;
    rd_valid = 1'b0;
    rd_sample = '0;
    got_words = 0;
    mismatches = 0;
    compared = 0;

    // inputs
    if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("crossings=%s", crossings_file)) begin
      $display("FAIL locator: +samples= and +crossings= are required");
      $fatal(1);
    end
    for (int line = 0; line < LINES; line++) begin
      sample_line[line] = UNUSED_SAMPLE;
      expected_crossing[line] = UNUSED_CROSSING;
    end
    $readmemh(samples_file, sample_line);
    $readmemh(crossings_file, expected_crossing);

    line_count = 0;
    valid_words = 0;
    while (line_count < LINES && sample_line[line_count] != UNUSED_SAMPLE) begin
      if (sample_line[line_count][31:25] != 0) begin
        $display("FAIL locator: %s line %0d is malformed", samples_file, line_count + 1);
        $fatal(1);
      end
      if (sample_line[line_count][24]) begin
        for (int lane = 0; lane < 4; lane++) begin
          sample[4 * valid_words + lane] = sample_line[line_count][6 * lane +: 6];
        end
        valid_words++;
      end
      line_count++;
    end
    expected_words = 0;
    while (expected_words < LINES && expected_crossing[expected_words] != UNUSED_CROSSING) begin
      expected_words++;
    end
    if (valid_words < 2 || expected_words == 0) begin
      $display("FAIL locator: %0d valid words and %0d expected words read", valid_words, expected_words);
      $fatal(1);
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // stream
    for (int line = 0; line < line_count; line++) begin
      rd_valid = sample_line[line][24];
      rd_sample = sample_line[line][23:0];
      @(negedge clk);
    end

    // idle samples must be ignored
    rd_valid = 1'b0;
    rd_sample = '1;
    repeat (DRAIN) @(negedge clk);

    // word count
    // word m leaves only after word m+1 has arrived, so the last word never does
    if (got_words != valid_words - 1) begin
      $display("FAIL locator: %0d words out for %0d valid words in, expected %0d", got_words, valid_words,
               valid_words - 1);
      mismatches++;
    end
    if (expected_words != got_words) begin
      $display("FAIL locator: %s holds %0d words, the locator gave %0d", crossings_file, expected_words, got_words);
      mismatches++;
    end

    // crossings and end samples
    words = (expected_words < got_words) ? expected_words : got_words;
    for (int word = 0; word < words; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected = expected_crossing[word][16 * lane +: 8];
        got = got_crossing[word][16 * lane +: 8];
        if (got != expected) begin
          report(word, lane, "first", crossing_text(expected), crossing_text(got));
        end
        expected = expected_crossing[word][16 * lane + 8 +: 8];
        got = got_crossing[word][16 * lane + 8 +: 8];
        if (got != expected) begin
          report(word, lane, "last", crossing_text(expected), crossing_text(got));
        end
        expected_end = sample[4 * word + lane + 1];
        if (got_end[word][lane] != expected_end) begin
          report(word, lane, "end sample", $sformatf("%0d", expected_end),
                 $sformatf("%0d", $signed(got_end[word][lane])));
        end
        compared += 3;
      end
    end

    $display("locator: SUBPHASES %0d, %0d lines, %0d valid words, %0d words compared, %0d fields, %0d mismatches",
             SUBPHASES, line_count, valid_words, words, compared, mismatches);
    if (mismatches == 0) begin
      $display("LOCATOR PASS");
    end else begin
      $display("LOCATOR FAIL");
    end
    $finish;
  end

endmodule
