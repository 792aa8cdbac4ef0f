`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 100;
  localparam int CYCLE_LIMIT = 4096;
  localparam real SCAN_PERIOD = 50.0;

  logic clk_rd;
  logic clk_wr;
  logic clk_reg;
  logic scan_clk;
  logic rst_rd_n;
  logic rst_wr_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic test_occ_sel;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic wr_gate;
  logic [3:0] wr_nrz;
  logic [15:0] wr_precomp;
  logic [11:0] wr_overshoot;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic stat_busy;
  logic stat_done;
  logic stat_error;

  gumi_wpc dut (
    .rd_sample   (24'd0),
    .rd_valid    (1'b0),
    .clk_rd      (clk_rd),
    .clk_wr      (clk_wr),
    .wr_gate     (wr_gate),
    .wr_nrz      (wr_nrz),
    .wr_precomp  (wr_precomp),
    .wr_overshoot(wr_overshoot),
    .clk_reg     (clk_reg),
    .scan_clk    (scan_clk),
    .rst_reg_n   (rst_reg_n),
    .rst_rd_n    (rst_rd_n),
    .rst_wr_n    (rst_wr_n),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .stat_busy   (stat_busy),
    .stat_done   (stat_done),
    .stat_error  (stat_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .test_occ_sel(test_occ_sel),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int lengths [CHAINS];
  int longest;
  int total;
  int failures;
  logic [CHAINS-1:0] pattern [CYCLE_LIMIT];
  logic [CHAINS-1:0] observed [CYCLE_LIMIT + 1];

  // first latency at which the chain returns the pattern, 0 for none
  function automatic int latency_of(int chain, int first_try);
    int found;
    bit match;
    found = 0;
    for (int delay = first_try; delay <= total - 32 && found == 0; delay++) begin
      match = 1;
      for (int cycle = delay; cycle <= total && match; cycle++) begin
        if (observed[cycle][chain] !== pattern[cycle - delay][chain]) match = 0;
      end
      if (match) found = delay;
    end
    return found;
  endfunction

  initial begin : watchdog
    #(1.0e6);
    $display("FAIL scan_shift: simulation time limit reached");
    $display("SCAN SHIFT CHECK FAIL");
    $finish;
  end

  initial begin : shift
    logic [31:0] state;
    int found;
    int length;
    logic [CHAINS-1:0] last_out;

    // chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length_%0d=%%d", chain);
      length = 0;
      if (!$value$plusargs(name, length) || length < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $display("SCAN SHIFT CHECK FAIL");
        $finish;
      end
      lengths[chain] = length;
      if (length > longest) longest = length;
    end
    total = longest + MARGIN;
    if (total >= CYCLE_LIMIT) begin
      $display("FAIL scan_shift: chain of %0d flops exceeds the bench limit", longest);
      $display("SCAN SHIFT CHECK FAIL");
      $finish;
    end

    // patterns, xorshift per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < total; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle][chain] = state[0];
      end

      // the last bit out of every chain is a one, so that the gating check below sees a one to block
      pattern[total - lengths[chain]][chain] = 1'b1;
    end

    // reset, functional clocks held low
    failures = 0;
    clk_rd = 1'b0;
    clk_wr = 1'b0;
    clk_reg = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_occ_sel = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    rst_rd_n = 1'b0;
    rst_wr_n = 1'b0;
    rst_reg_n = 1'b0;
    #(20.0);
    test_mode = 1'b1;
    #(80.0);
    rst_rd_n = 1'b1;
    rst_wr_n = 1'b1;
    rst_reg_n = 1'b1;
    #(50.0);

    // scan_out before shift
    if (scan_out === '0) begin
      $display("PASS scan_shift: scan_out low with scan_en low before shift");
    end else begin
      $display("FAIL scan_shift: scan_out %b with scan_en low before shift", scan_out);
      failures++;
    end
    scan_en = 1'b1;
    #(SCAN_PERIOD);

    // shift
    for (int cycle = 0; cycle <= total; cycle++) begin
      #(SCAN_PERIOD / 4.0);
      observed[cycle] = scan_out;
      if (cycle < total) scan_in = pattern[cycle];
      #(SCAN_PERIOD / 4.0);
      if (cycle < total) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    // returned patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = latency_of(chain, lengths[chain]);
      if (found == lengths[chain]) begin
        $display("PASS scan_shift: chain %0d, %0d flops, pattern returned after %0d shifts", chain, lengths[chain], found);
      end else begin
        found = latency_of(chain, 1);
        if (found == 0) begin
          $display("FAIL scan_shift: chain %0d, %0d flops, pattern never returned in %0d shifts", chain, lengths[chain], total);
        end else begin
          $display("FAIL scan_shift: chain %0d, %0d flops, pattern returned after %0d shifts", chain, lengths[chain], found);
        end
        failures++;
      end
    end

    // scan_out after shift, gated off
    last_out = scan_out;
    if (last_out !== '1) begin
      $display("FAIL scan_shift: scan_out %b at the end of shift, all ones expected", last_out);
      failures++;
    end
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    if (scan_out === '0) begin
      $display("PASS scan_shift: scan_out low with scan_en low after shift, %b before", last_out);
    end else begin
      $display("FAIL scan_shift: scan_out %b with scan_en low after shift", scan_out);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT CHECK PASS");
    end else begin
      $display("SCAN SHIFT CHECK FAIL");
    end
    $finish;
  end

endmodule
