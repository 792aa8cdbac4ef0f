`timescale 1ns/1ps

module gumi_wpc_tb;

  // the design's default, which every case must have been made for
  localparam int SUBPHASES = 7;
  localparam int LEVEL = 20;
  localparam int PRECOMP_STEP = 2;
  localparam int OVERSHOOT_STEP = 2;
  localparam logic [15:0] MARK = 16'hF2D3;
  localparam logic [31:0] IDENT_VALUE = 32'h5750_4301;
  localparam int SAMPLE_LINES = 65536;

  // register map
  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] INT_ENABLE = 8'h02;
  localparam logic [7:0] CONTROL = 8'h10;
  localparam logic [7:0] PASS_CONFIG = 8'h11;
  localparam logic [7:0] PREAMBLE_WORDS = 8'h12;
  localparam logic [7:0] DATA_WORDS = 8'h13;
  localparam logic [7:0] PRBS_SEED = 8'h14;
  localparam logic [7:0] SYNC_TIMEOUT = 8'h15;
  localparam logic [7:0] LOSS_THRESHOLD = 8'h16;
  localparam logic [7:0] OVERSHOOT_TARGET = 8'h17;
  localparam logic [7:0] SEQ_STATUS = 8'h18;
  localparam logic [7:0] MISSED = 8'h19;
  localparam logic [7:0] DATA_CYCLES = 8'h1A;
  localparam logic [7:0] DATA_WORD_COUNT = 8'h1B;
  localparam logic [7:0] LOOP_LATENCY = 8'h1C;
  localparam logic [7:0] REFERENCE = 8'h1D;
  localparam logic [7:0] BANK_ADDR = 8'h1E;
  localparam logic [7:0] BANK_DATA = 8'h1F;
  localparam logic [7:0] CODE = 8'h20;
  localparam logic [7:0] TARGET = 8'h40;

  // commands
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] MEASURE = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;
  localparam logic [31:0] READ_ONLY = 32'h8;

  // error causes; a clk_rd reset clears SEQ_STATUS, so its cause is not read
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_TIMEOUT = 1;
  localparam int CAUSE_LOST = 2;
  localparam int CAUSE_WRITE_RESET = 3;
  localparam int CAUSE_ABORT = 4;
  localparam int CAUSE_UNREAD = -1;

  string test_name = "workload";
  real period_ns = 11.11;
  real write_period_ns = 11.142;
  int errors = 0;
  int checks = 0;
  bit started = 1'b0;
  bit trace = 1'b0;

  logic clk_rd = 1'b0;
  logic clk_wr = 1'b0;
  logic clk_wr_step = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_rd_n = 1'b1;
  logic rst_wr_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rd_valid = 1'b0;
  logic [23:0] rd_sample = 24'h0;
  logic wr_gate;
  logic [3:0] wr_nrz;
  logic [15:0] wr_precomp;
  logic [11:0] wr_overshoot;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic stat_busy;
  logic stat_done;
  logic stat_error;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_occ_sel = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  gumi_wpc dut (
    .rd_sample   (rd_sample),
    .rd_valid    (rd_valid),
    .clk_rd      (clk_rd),
    .clk_wr      (clk_wr | clk_wr_step),
    .wr_gate     (wr_gate),
    .wr_nrz      (wr_nrz),
    .wr_precomp  (wr_precomp),
    .wr_overshoot(wr_overshoot),
    .clk_reg     (clk_reg),
    .scan_clk    (scan_clk),
    .rst_reg_n   (rst_reg_n),
    .rst_rd_n    (rst_rd_n),
    .rst_wr_n    (rst_wr_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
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

  // clocks
  bit clk_rd_running = 1'b1;
  bit clk_wr_running = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    write_period_ns = period_ns * 1.0029;
  end

  // clk_wr runs 0.29% slower than clk_rd from an odd phase, so the two drift through every phase
  initial begin
    #1.7;
    forever begin
      #(period_ns / 2.0);
      clk_rd = clk_rd_running ? ~clk_rd : 1'b0;
    end
  end

  initial begin
    #4.9;
    forever begin
      #(write_period_ns / 2.0);
      clk_wr = clk_wr_running ? ~clk_wr : 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #25.0;
      clk_reg = ~clk_reg;
    end
  end

  // results
  function automatic void finish_run();
    $display("run %s: %0d checks, %0d errors, %0.1f us simulated", test_name, checks, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void error(input string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      error(message);
    end
  endfunction

  // field_end gets 20 ms, since each of its whole-bank read-backs takes about 2.2 ms
  initial begin
    int limit_ms;
    #1.0;
    limit_ms = test_name == "field_end" ? 20 : 10;
    #(limit_ms * 1_000_000.0 - 1.0);
    error($sformatf("watchdog: the run did not finish within %0d ms", limit_ms));
    finish_run();
  end

  // register port
  realtime access_end_time = -1.0;
  int access_cycles = 0;
  bit access_lost = 1'b0;
  int access_hold = 0;
  bit reg_reset_seen = 1'b0;
  logic [1:0] int_enable_shadow = 2'b11;

  always @(negedge rst_reg_n) begin
    reg_reset_seen = 1'b1;
    int_enable_shadow = 2'b11;
  end

  // one host process carries every access, so the tasks that ask for one stay small
  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  bit access_now = 1'b0;
  logic [7:0] access_address = 8'h0;
  logic [31:0] access_data = 32'h0;
  logic [31:0] access_value = 32'h0;

  task automatic access_at(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] value, input bit now);
    access_write = write;
    access_address = address;
    access_data = data;
    access_now = now;
    access_pending = 1'b1;
    wait (access_pending == 1'b0);
    value = access_value;
  endtask

  // the host drives and samples on the falling edge, half a period from the block's edge
  initial begin
    int cycles;
    bit acknowledged;
    forever begin
      wait (access_pending == 1'b1);
      access_value = 32'h0;
      access_lost = 1'b0;
      acknowledged = 1'b0;
      if (!access_now && $realtime != access_end_time) begin
        @(negedge clk_reg);
      end
      reg_reset_seen = 1'b0;
      reg_write = access_write;
      reg_addr = access_address;
      reg_wdata = access_write ? access_data : 32'h0;
      reg_req = 1'b1;
      cycles = 0;
      while (!acknowledged && !access_lost && cycles < 200) begin
        @(negedge clk_reg);
        cycles++;
        if (reg_reset_seen || rst_reg_n !== 1'b1) begin
          access_lost = 1'b1;
        end else if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
        end
      end
      access_cycles = cycles;
      if (!acknowledged && !access_lost) begin
        error($sformatf("no reg_ack in 200 clk_reg cycles for %s of 0x%02h", access_write ? "write" : "read", access_address));
      end
      if (acknowledged) begin
        access_value = reg_rdata;
        if (access_write) begin
          check(reg_rdata === 32'h0, $sformatf("reg_rdata 0x%08h during the acknowledge of a write", reg_rdata));
          if (access_address == INT_ENABLE) begin
            int_enable_shadow = access_data[1:0];
          end
        end
        for (int hold = 0; hold < access_hold; hold++) begin
          @(negedge clk_reg);
          check(reg_ack === 1'b1 && reg_rdata === access_value,
                $sformatf("reg_ack %b reg_rdata 0x%08h while reg_req is held after the acknowledge of 0x%02h", reg_ack, reg_rdata, access_address));
        end
      end
      reg_req = 1'b0;
      if (acknowledged) begin
        @(negedge clk_reg);
        check(reg_ack === 1'b0, "reg_ack falls in the cycle after reg_req falls");
        for (int wait_cycles = 0; reg_ack !== 1'b0 && wait_cycles < 20; wait_cycles++) begin
          @(negedge clk_reg);
        end
        access_end_time = $realtime;
      end else begin
        access_end_time = -1.0;
      end
      if (trace) begin
        $display("%0.1f ns %s 0x%02h 0x%08h -> 0x%08h%s, %0d cycles", $realtime, access_write ? "write" : "read ",
                 access_address, access_data, access_value, access_lost ? " lost" : "", cycles);
      end
      access_pending = 1'b0;
    end
  end

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access_at(1'b1, address, data, unused, 1'b0);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access_at(1'b0, address, 32'h0, value, 1'b0);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_access_error(input bit expected, input string what);
    logic [31:0] status;
    read_register(STATUS, status);
    check(status[3] === expected, $sformatf("%s: STATUS.access_error %b, expected %b", what, status[3], expected));
    if (status[3] === 1'b1) begin
      write_register(STATUS, 32'h8);
    end
  endtask

  task automatic expect_refused(input bit write, input logic [7:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    access_at(write, address, data, value, 1'b0);
    if (!write) begin
      check(value === 32'h0, $sformatf("%s: refused read of 0x%02h returned 0x%08h", what, address, value));
    end
    expect_access_error(1'b1, what);
  endtask

  // monitors
  logic previous_busy = 1'b0;

  always @(negedge clk_reg) begin
    if (started) begin
      if (rst_reg_n !== 1'b1) begin
        check(reg_ack === 1'b0 && stat_busy === 1'b0 && stat_done === 1'b0 && stat_error === 1'b0,
              "reg_ack and stat_ pins low under rst_reg_n");
        previous_busy = 1'b0;
      end else begin
        if (previous_busy === 1'b1 && stat_busy === 1'b0 && int_enable_shadow == 2'b11) begin
          check(stat_done ^ stat_error, $sformatf("stat_busy fell with stat_done %b and stat_error %b", stat_done, stat_error));
        end
        previous_busy = stat_busy;
      end
    end
  end

  always @(negedge rst_reg_n) begin
    previous_busy = 1'b0;
    if (started) begin
      #1.0;
      check(reg_ack === 1'b0 && stat_busy === 1'b0 && stat_done === 1'b0 && stat_error === 1'b0,
            "reg_ack and stat_ pins fall with rst_reg_n");
    end
  end

  always @(negedge clk_wr) begin
    if (started && rst_wr_n !== 1'b1) begin
      check(wr_gate === 1'b0, "wr_gate low under rst_wr_n");
    end
  end

  always @(negedge rst_wr_n) begin
    if (started) begin
      #0.5;
      check(wr_gate === 1'b0, "wr_gate falls at once with rst_wr_n");
    end
  end

  // configuration as the block holds it
  int cfg_passes = 1;
  int cfg_gain = 4;
  int cfg_preamble = 16;
  int cfg_data_words = 256;
  int cfg_seed = 'h7FFF;
  int cfg_timeout = 'hFFFF;
  int cfg_loss = 16;
  int cfg_overshoot_target = 16;
  logic [6:0] code_shadow [32];
  logic [7:0] target_shadow [32];
  bit codes_valid = 1'b0;

  function automatic void reset_shadows();
    cfg_passes = 1;
    cfg_gain = 4;
    cfg_preamble = 16;
    cfg_data_words = 256;
    cfg_seed = 'h7FFF;
    cfg_timeout = 'hFFFF;
    cfg_loss = 16;
    cfg_overshoot_target = 16;
    for (int c = 0; c < 32; c++) begin
      target_shadow[c] = 8'h0;
    end
  endfunction

  task automatic configure(input int passes, input int gain, input int preamble, input int data_words,
                           input int seed, input int timeout, input int loss, input int overshoot_target);
    write_register(PASS_CONFIG, (gain & 'hF) << 4 | (passes & 'hF));
    write_register(PREAMBLE_WORDS, preamble);
    write_register(DATA_WORDS, data_words);
    write_register(PRBS_SEED, seed);
    write_register(SYNC_TIMEOUT, timeout);
    write_register(LOSS_THRESHOLD, loss);
    write_register(OVERSHOOT_TARGET, overshoot_target);
    cfg_passes = passes & 'hF;
    cfg_gain = gain & 'hF;
    cfg_preamble = preamble & 'hFF;
    cfg_data_words = data_words & 'hFFFF;
    cfg_seed = seed & 'h7FFF;
    cfg_timeout = timeout & 'hFFFF;
    cfg_loss = loss & 'h3F;
    cfg_overshoot_target = overshoot_target & 'h3F;
  endtask

  task automatic set_code(input int index, input logic [6:0] value);
    write_register(CODE + index[7:0], {25'h0, value});
    code_shadow[index] = value;
  endtask

  task automatic set_target(input int index, input logic [7:0] value);
    write_register(TARGET + index[7:0], {24'h0, value});
    target_shadow[index] = value;
  endtask

  task automatic set_measure_codes();
    for (int c = 0; c < 32; c++) begin
      set_code(c, 7'((c % 4) << 4 | ((c * 3) % 8 + 2)));
    end
    codes_valid = 1'b1;
  endtask

  task automatic expect_configuration(input string what);
    expect_read(PASS_CONFIG, cfg_gain << 4 | cfg_passes, what);
    expect_read(PREAMBLE_WORDS, cfg_preamble, what);
    expect_read(DATA_WORDS, cfg_data_words, what);
    expect_read(PRBS_SEED, cfg_seed, what);
    expect_read(SYNC_TIMEOUT, cfg_timeout, what);
    expect_read(LOSS_THRESHOLD, cfg_loss, what);
    expect_read(OVERSHOOT_TARGET, cfg_overshoot_target, what);
  endtask

  task automatic expect_tables(input string what);
    for (int c = 0; c < 32; c++) begin
      expect_read(CODE + c[7:0], {25'h0, code_shadow[c]}, what);
    end
    for (int c = 0; c < 32; c++) begin
      expect_read(TARGET + c[7:0], {24'h0, target_shadow[c]}, what);
    end
  endtask

  // written field, recorded while wr_gate is high
  bit field_bit [$];
  logic [3:0] field_precomp [$];
  logic [2:0] field_overshoot [$];
  bit recording = 1'b0;
  int fields_started = 0;
  int fields_done = 0;
  realtime field_end_time = 0.0;

  // expected field of the running command
  bit command_active = 1'b0;
  bit cmd_is_start = 1'b0;
  bit cmd_read_only = 1'b0;
  bit cmd_codes_known = 1'b0;
  int cmd_pass_count = 1;
  int cmd_fields = 0;
  bit short_fields_allowed = 1'b0;
  realtime command_time = 0.0;
  realtime end_time = 0.0;
  logic [6:0] cmd_codes [32];
  bit expect_field [$];
  int expect_length = 0;
  logic [3:0] iteration_precomp [32];
  logic [2:0] iteration_overshoot [32];
  bit iteration_seen [32];
  logic [3:0] previous_precomp [32];
  logic [2:0] previous_overshoot [32];
  bit previous_seen [32];

  function automatic void build_expected_field(input int preamble, input int data_words, input int seed);
    int preamble_length;
    int data_length;
    logic [14:0] register;
    bit next;
    preamble_length = preamble < 4 ? 4 : preamble;
    data_length = data_words < 2 ? 2 : data_words;
    register = seed[14:0] == 15'h0 ? 15'h7FFF : seed[14:0];
    expect_field.delete();
    for (int w = 0; w < preamble_length; w++) begin
      expect_field.push_back(1'b1);
      expect_field.push_back(1'b1);
      expect_field.push_back(1'b0);
      expect_field.push_back(1'b0);
    end
    for (int i = 15; i >= 0; i--) begin
      expect_field.push_back(MARK[i]);
    end
    // two bits beyond the field give the look-ahead of the last contexts
    for (int i = 0; i < 4 * data_length + 2; i++) begin
      next = register[14] ^ register[13];
      register = {register[13:0], next};
      expect_field.push_back(next);
    end
    expect_length = expect_field.size() - 2;
  endfunction

  function automatic bit expected_bit(input int n);
    if (n < 0 || expect_field.size() == 0) begin
      return 1'b0;
    end
    if (n >= expect_field.size()) begin
      return expect_field[expect_field.size() - 1];
    end
    return expect_field[n];
  endfunction

  function automatic int expected_context(input int n);
    return {27'h0, expected_bit(n), expected_bit(n - 3), expected_bit(n - 2), expected_bit(n + 1), expected_bit(n + 2)};
  endfunction

  function automatic void begin_command(input logic [31:0] control);
    command_active = 1'b1;
    cmd_fields = 0;
    cmd_is_start = control[0];
    cmd_read_only = control[3];
    cmd_codes_known = control[1] && !control[0] && codes_valid;
    cmd_pass_count = cfg_passes == 0 ? 1 : cfg_passes;
    for (int c = 0; c < 32; c++) begin
      cmd_codes[c] = code_shadow[c];
      iteration_seen[c] = 1'b0;
      previous_seen[c] = 1'b0;
    end
    build_expected_field(cfg_preamble, cfg_data_words, cfg_seed);
    if (control[0]) begin
      codes_valid = 1'b0;
    end
  endfunction

  // a START loads trial bits each iteration on top of the bits decided before
  function automatic bit start_code_ok(input int iteration, input int index, input logic [3:0] precomp, input logic [2:0] overshoot);
    int trial;
    int precomp_value;
    int overshoot_value;
    bit ok;
    ok = 1'b1;
    trial = 3 - iteration;
    precomp_value = int'(precomp);
    overshoot_value = int'(overshoot);
    if ((precomp_value >> trial & 1) != 1 || (precomp_value & ((1 << trial) - 1)) != 0) begin
      ok = 1'b0;
    end
    if (iteration < 3) begin
      if ((overshoot_value >> (2 - iteration) & 1) != 1 || (overshoot_value & ((1 << (2 - iteration)) - 1)) != 0) begin
        ok = 1'b0;
      end
    end
    if (iteration > 0 && previous_seen[index]) begin
      if ((precomp_value >> (5 - iteration)) != (int'(previous_precomp[index]) >> (5 - iteration))) begin
        ok = 1'b0;
      end
      if ((overshoot_value >> (4 - iteration)) != (int'(previous_overshoot[index]) >> (4 - iteration))) begin
        ok = 1'b0;
      end
    end
    if (iteration_seen[index]) begin
      if (precomp !== iteration_precomp[index] || overshoot !== iteration_overshoot[index]) begin
        ok = 1'b0;
      end
    end else begin
      iteration_seen[index] = 1'b1;
      iteration_precomp[index] = precomp;
      iteration_overshoot[index] = overshoot;
    end
    return ok;
  endfunction

  function automatic void check_field(input int index);
    int size;
    int faults;
    int iteration;
    int context_index;
    bit transition;
    size = field_bit.size();
    faults = 0;
    if (size != expect_length && !(short_fields_allowed && size < expect_length)) begin
      error($sformatf("field %0d of the command lasted %0d clk_wr cycles, expected %0d", index, size / 4, expect_length / 4));
    end
    if (size > expect_length) begin
      size = expect_length;
    end
    iteration = index / cmd_pass_count;
    if (cmd_is_start) begin
      if (iteration > 3) begin
        error("START wrote more than four iterations of passes");
      end
      if (index % cmd_pass_count == 0) begin
        for (int c = 0; c < 32; c++) begin
          previous_seen[c] = iteration_seen[c];
          previous_precomp[c] = iteration_precomp[c];
          previous_overshoot[c] = iteration_overshoot[c];
          iteration_seen[c] = 1'b0;
        end
      end
    end
    for (int n = 0; n < size && faults < 4; n++) begin
      transition = expected_bit(n) != expected_bit(n - 1);
      context_index = expected_context(n);
      if (field_bit[n] != expected_bit(n)) begin
        faults++;
        error($sformatf("field %0d bit %0d written as %b, expected %b", index, n, field_bit[n], expected_bit(n)));
      end else if (!transition) begin
        if (field_precomp[n] !== 4'h0 || field_overshoot[n] !== 3'h0) begin
          faults++;
          error($sformatf("field %0d bit %0d without a transition carries codes %h/%h", index, n, field_precomp[n], field_overshoot[n]));
        end
      end else if (cmd_codes_known) begin
        if (field_precomp[n] !== cmd_codes[context_index][3:0] || field_overshoot[n] !== cmd_codes[context_index][6:4]) begin
          faults++;
          error($sformatf("field %0d bit %0d context %0d carries codes %h/%h, table holds %h/%h", index, n, context_index,
                          field_precomp[n], field_overshoot[n], cmd_codes[context_index][3:0], cmd_codes[context_index][6:4]));
        end
      end else if (cmd_is_start && iteration <= 3) begin
        if (!start_code_ok(iteration, context_index, field_precomp[n], field_overshoot[n])) begin
          faults++;
          error($sformatf("field %0d (iteration %0d) bit %0d context %0d carries codes %h/%h, not a trial of the decided bits",
                          index, iteration, n, context_index, field_precomp[n], field_overshoot[n]));
        end
      end
    end
  endfunction

  // channel
  int natural_shift [32];
  int natural_overshoot [32];
  int channel_offset = 0;
  bit channel_mute = 1'b0;
  int channel_invert_from = -1;
  logic [24:0] play_queue [$];
  int play_count = 0;

  function automatic void default_channel();
    for (int c = 0; c < 32; c++) begin
      natural_shift[c] = (c * 7 + 3) % 17 - 8;
      natural_overshoot[c] = (c * 5) % 7 - 3;
    end
  endfunction

  function automatic bit written(input int n);
    if (n < 0 || field_bit.size() == 0) begin
      return 1'b0;
    end
    if (n >= field_bit.size()) begin
      return field_bit[field_bit.size() - 1];
    end
    return field_bit[n];
  endfunction

  // transitions four bits back or more have settled, so they add only their level
  function automatic int channel_sample(input int k);
    int total;
    int index;
    int polarity;
    int offset_time;
    int ramp;
    int bump;
    int amplitude;
    int value;
    total = -64 * LEVEL + 128 * LEVEL * int'(written(k - 4));
    for (int n = k - 3; n <= k + 1; n++) begin
      if (n >= 0 && n < field_bit.size() && written(n) != written(n - 1)) begin
        index = {27'h0, written(n), written(n - 3), written(n - 2), written(n + 1), written(n + 2)};
        polarity = written(n) ? 1 : -1;
        offset_time = 64 * k - (64 * n + 32 + natural_shift[index] + PRECOMP_STEP * int'(field_precomp[n]));
        ramp = 2 * LEVEL * (offset_time + 32);
        if (ramp < 0) begin
          ramp = 0;
        end
        if (ramp > 128 * LEVEL) begin
          ramp = 128 * LEVEL;
        end
        amplitude = natural_overshoot[index] + OVERSHOOT_STEP * int'(field_overshoot[n]);
        bump = 64 - (offset_time - 32 < 0 ? 32 - offset_time : offset_time - 32);
        if (bump < 0) begin
          bump = 0;
        end
        total += polarity * (ramp + amplitude * bump);
      end
    end
    value = total >>> 6;
    if (value < -32) begin
      value = -32;
    end
    if (value > 31) begin
      value = 31;
    end
    return value;
  endfunction

  function automatic logic [23:0] channel_word(input int index);
    int k;
    int sample;
    logic [23:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      k = 4 * index + lane - 32 - channel_offset;
      sample = channel_sample(k);
      if (channel_invert_from >= 0 && k >= channel_invert_from) begin
        sample = sample == -32 ? 31 : -sample;
      end
      word[6 * lane +: 6] = sample[5:0];
    end
    return word;
  endfunction

  // read-back starts 16 to 39 clk_rd cycles after wr_gate falls
  function automatic void queue_playback();
    int words;
    int delay;
    words = field_bit.size() / 4 + 16;
    delay = 16 + (fields_done * 7) % 23;
    for (int d = 0; d < delay; d++) begin
      play_queue.push_back(25'h0);
    end
    for (int w = 0; w < words; w++) begin
      play_queue.push_back({1'b1, channel_word(w)});
    end
  endfunction

  // while the writer is frozen in test mode the bench records its words itself
  bit recorder_hold = 1'b0;

  always @(negedge clk_wr) begin
    if (recorder_hold) begin
    end else if (wr_gate === 1'b1) begin
      if (!recording) begin
        recording = 1'b1;
        field_bit.delete();
        field_precomp.delete();
        field_overshoot.delete();
        fields_started++;
        // the reset sweep checks the write passes of each point itself
        if (started && !command_active && !quiet_watch) begin
          error("wr_gate rose with no command running");
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        field_bit.push_back(wr_nrz[lane]);
        field_precomp.push_back(wr_precomp[4 * lane +: 4]);
        field_overshoot.push_back(wr_overshoot[3 * lane +: 3]);
      end
    end else if (recording) begin
      recording = 1'b0;
      field_end_time = $realtime;
      if (command_active) begin
        check_field(cmd_fields);
        cmd_fields++;
      end
      fields_done++;
      if (!channel_mute) begin
        queue_playback();
      end
    end
  end

  // a pause holds rd_valid low before valid word pause_at and counts the idle
  // edges that reach the block in func mode
  int pause_at = -1;
  bit paused = 1'b0;
  int pause_edges = 0;

  // sample bus, driven 1 ns after the clk_rd edge
  always @(posedge clk_rd) begin
    logic [24:0] entry;
    if (paused && scan_en === 1'b0 && test_mode === 1'b0) begin
      pause_edges++;
    end
    #1.0;
    paused = 1'b0;
    if (pause_at >= 0 && play_count == pause_at) begin
      paused = 1'b1;
      rd_valid = 1'b0;
    end else if (play_queue.size() > 0) begin
      entry = play_queue.pop_front();
      rd_valid = entry[24];
      if (entry[24]) begin
        rd_sample = entry[23:0];
        play_count++;
      end
    end else begin
      rd_valid = 1'b0;
    end
  end

  task automatic wait_rd_cycles(input int count);
    repeat (count) @(posedge clk_rd);
  endtask

  task automatic wait_wr_cycles(input int count);
    repeat (count) @(posedge clk_wr);
  endtask

  task automatic drain_playback();
    for (int cycles = 0; play_queue.size() != 0 && cycles < 200000; cycles++) begin
      @(posedge clk_rd);
    end
  endtask

  task automatic wait_fields_started(input int count, input string what);
    realtime limit;
    limit = $realtime + 200_000.0;
    while (fields_started < count && $realtime < limit) begin
      @(negedge clk_wr);
    end
    check(fields_started >= count, $sformatf("%s: write pass %0d never started", what, count));
  endtask

  task automatic wait_fields_done(input int count, input string what);
    realtime limit;
    limit = $realtime + 200_000.0;
    while (fields_done < count && $realtime < limit) begin
      @(negedge clk_wr);
    end
    check(fields_done >= count, $sformatf("%s: write pass %0d never ended", what, count));
  endtask

  // commands
  task automatic issue(input logic [31:0] control);
    logic [31:0] status;
    begin_command(control);
    write_register(CONTROL, control);
    command_time = $realtime;
    read_register(STATUS, status);
    check(status[3:0] === 4'b0001,
          $sformatf("STATUS 0x%02h right after command 0x%0h: busy expected, done, error and access_error clear", status, control));
  endtask

  task automatic wait_end(input int limit_us);
    realtime limit;
    bit ended;
    limit = $realtime + limit_us * 1000.0;
    ended = 1'b0;
    while (!ended && $realtime < limit) begin
      @(negedge clk_reg);
      if (stat_busy === 1'b0 && rst_reg_n === 1'b1) begin
        ended = 1'b1;
      end
    end
    end_time = $realtime;
    check(ended, $sformatf("command still busy after %0d us", limit_us));
  endtask

  task automatic check_final_codes();
    logic [31:0] value;
    for (int c = 0; c < 32; c++) begin
      read_register(CODE + c[7:0], value);
      code_shadow[c] = value[6:0];
      if (iteration_seen[c] && cmd_fields == 4 * cmd_pass_count) begin
        check(value[3:1] === iteration_precomp[c][3:1] && value[6:4] === iteration_overshoot[c],
              $sformatf("CODE[%0d] 0x%02h after START, last iteration wrote %h/%h", c, value, iteration_precomp[c], iteration_overshoot[c]));
      end
    end
    codes_valid = 1'b1;
  endtask

  task automatic finish_command(input int cause, input int limit_us);
    logic [31:0] status;
    logic [31:0] sequencer_status;
    int expected_iteration;
    int expected_fields;
    wait_end(limit_us);
    read_register(STATUS, status);
    check(status[0] === 1'b0, $sformatf("STATUS 0x%02h: busy after stat_busy fell", status));
    if (cause == CAUSE_NONE) begin
      check(status[2:1] === 2'b01, $sformatf("STATUS 0x%02h: command expected to end with done", status));
    end else begin
      check(status[2:1] === 2'b10, $sformatf("STATUS 0x%02h: command expected to end with error", status));
    end
    check(stat_done === (status[1] & int_enable_shadow[0]) && stat_error === (status[2] & int_enable_shadow[1]),
          $sformatf("stat_done %b and stat_error %b against STATUS 0x%02h and INT_ENABLE %b", stat_done, stat_error, status, int_enable_shadow));
    if (cause != CAUSE_UNREAD) begin
      read_register(SEQ_STATUS, sequencer_status);
      check(int'(sequencer_status[23:20]) == cause, $sformatf("SEQ_STATUS 0x%08h: error cause %0d, expected %0d", sequencer_status, sequencer_status[23:20], cause));
      if (cause == CAUSE_NONE) begin
        expected_iteration = cmd_is_start ? 3 : 0;
        check(sequencer_status[2:0] == 3'd0 && int'(sequencer_status[5:4]) == expected_iteration
              && int'(sequencer_status[11:8]) == cmd_pass_count - 1,
              $sformatf("SEQ_STATUS 0x%08h after a normal end: idle, iteration %0d and pass %0d expected", sequencer_status,
                        expected_iteration, cmd_pass_count - 1));
      end
    end
    if (cause == CAUSE_NONE) begin
      expected_fields = cmd_read_only ? 0 : (cmd_is_start ? 4 : 1) * cmd_pass_count;
      check(cmd_fields == expected_fields, $sformatf("command wrote %0d fields, expected %0d", cmd_fields, expected_fields));
      if (cmd_is_start) begin
        check_final_codes();
      end
    end
    command_active = 1'b0;
  endtask

  // reset and start-up
  task automatic wait_flags_clear(input string what);
    logic [31:0] status;
    bit clear;
    clear = 1'b0;
    for (int i = 0; i < 30 && !clear; i++) begin
      read_register(STATUS, status);
      clear = status[5:4] === 2'b00;
    end
    check(clear, $sformatf("%s: STATUS in-reset flags still set (0x%02h)", what, status));
  endtask

  // the resets start high and then fall, so that flops behind closed clock gates see a reset edge
  task automatic start_up();
    repeat (4) @(negedge clk_reg);
    rst_rd_n = 1'b0;
    rst_wr_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    #3.3;
    rst_wr_n = 1'b1;
    #7.1;
    rst_rd_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    int_enable_shadow = 2'b11;
    reset_shadows();
    started = 1'b1;

    // STATUS shows the flags once the clk_reg side has synchronized them again
    repeat (8) @(negedge clk_reg);
    wait_flags_clear("start-up");
    expect_read(STATUS, 32'h0, "STATUS after reset");
    flush_channel();
  endtask

  task automatic flush_channel();
    play_queue.delete();
    rd_valid = 1'b0;
  endtask

  // banks
  task automatic read_bank(input int lane, input bit peak, input int word, output logic [31:0] value);
    write_register(BANK_ADDR, lane << 10 | int'(peak) << 9 | word);
    read_register(BANK_DATA, value);
  endtask

  // cases from the reference model
  logic [31:0] case_params [0:144];
  logic [27:0] case_samples [0:SAMPLE_LINES - 1];
  logic [31:0] case_shift [0:2047];
  logic [31:0] case_peak [0:1023];
  logic [31:0] case_codes [0:31];

  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int signed8(input logic [31:0] value);
    return int'($signed(value[7:0]));
  endfunction

  task automatic wait_read_pass(input int previous, output int pass_number, output bit armed);
    logic [31:0] sequencer_status;
    armed = 1'b0;
    pass_number = previous;
    for (int i = 0; i < 2000 && !armed && stat_busy === 1'b1; i++) begin
      read_register(SEQ_STATUS, sequencer_status);
      if (sequencer_status[2:0] == 3'd4 && int'(sequencer_status[11:8]) != previous) begin
        armed = 1'b1;
        pass_number = int'(sequencer_status[11:8]);
      end
    end
  endtask

  // a partial comparison reads only the words that the model counted, to save simulated time
  task automatic compare_banks(input string name, input bit full);
    logic [31:0] value;
    int mismatches;
    int compared;
    mismatches = 0;
    compared = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 512; word++) begin
        if (!full && case_shift[lane * 512 + word] == 32'h0) begin
          continue;
        end
        compared++;
        read_bank(lane, 1'b0, word, value);
        if (value !== case_shift[lane * 512 + word]) begin
          mismatches++;
          if (mismatches <= 8) begin
            error($sformatf("case %s: lane %0d shift word 0x%03h (context %0d bin %0d) holds %0d, expected %0d",
                            name, lane, word, word >> 4, word & 15, value, case_shift[lane * 512 + word]));
          end
        end
      end
      for (int word = 0; word < 256; word++) begin
        if (!full && case_peak[lane * 256 + word] == 32'h0) begin
          continue;
        end
        compared++;
        read_bank(lane, 1'b1, word, value);
        if (value !== case_peak[lane * 256 + word]) begin
          mismatches++;
          if (mismatches <= 8) begin
            error($sformatf("case %s: lane %0d peak word 0x%02h (context %0d bin %0d) holds %0d, expected %0d",
                            name, lane, word, word >> 3, word & 7, value, case_peak[lane * 256 + word]));
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("case %s: %0d of %0d bank words differ from the model", name, mismatches, compared));
    if (mismatches == 0) begin
      $display("case %s: %0d bank words match the model", name, compared);
    end
  endtask

  // banks: 0 not read, 1 the words the model counted, 2 every word
  string case_names [$];
  int case_banks [$];
  bit case_codes_wanted [$];

  function automatic void queue_case(input string name, input int with_banks, input bit with_codes);
    case_names.push_back(name);
    case_banks.push_back(with_banks);
    case_codes_wanted.push_back(with_codes);
  endfunction

  task automatic run_case(input string name, input int with_banks, input bit with_codes);
    string folder;
    logic [31:0] value;
    logic [31:0] command;
    int lines;
    int previous;
    int pass_number;
    bit armed;
    bit read_only;
    folder = {"tests/cases/", name, "/"};
    if (!file_present({folder, "params.hex"})) begin
      error($sformatf("case %s missing: %sparams.hex not found", name, folder));
      return;
    end
    $readmemh({folder, "params.hex"}, case_params);
    command = case_params[10];
    read_only = command[3];
    lines = int'(case_params[11]);
    check(int'(case_params[0]) == SUBPHASES, $sformatf("case %s was made for SUBPHASES %0d, the design runs %0d", name, case_params[0], SUBPHASES));
    if (read_only) begin
      if (!file_present({folder, "samples.hex"})) begin
        error($sformatf("case %s missing: %ssamples.hex not found", name, folder));
        return;
      end
      if (lines > SAMPLE_LINES) begin
        error($sformatf("case %s: %0d sample lines, the bench holds %0d", name, lines, SAMPLE_LINES));
        return;
      end
      $readmemh({folder, "samples.hex"}, case_samples, 0, lines - 1);
    end
    if (with_banks != 0) begin
      if (!file_present({folder, "shift.hex"}) || !file_present({folder, "peak.hex"})) begin
        error($sformatf("case %s missing: %sshift.hex or peak.hex not found", name, folder));
        with_banks = 0;
      end else begin
        $readmemh({folder, "shift.hex"}, case_shift);
        $readmemh({folder, "peak.hex"}, case_peak);
      end
    end
    if (with_codes) begin
      if (!file_present({folder, "codes.hex"})) begin
        error($sformatf("case %s missing: %scodes.hex not found", name, folder));
        with_codes = 1'b0;
      end else begin
        $readmemh({folder, "codes.hex"}, case_codes);
      end
    end
    $display("case %s: command 0x%0h, %0d passes, %0d data words, offset %0d", name, command, case_params[8], case_params[2], case_params[9]);

    // program
    configure(int'(case_params[8]), int'(case_params[4]), int'(case_params[1]), int'(case_params[2]),
              int'(case_params[3]), int'(case_params[6]), int'(case_params[5]), int'(case_params[7]));
    for (int c = 0; c < 32; c++) begin
      set_target(c, case_params[12 + c][7:0]);
      natural_shift[c] = signed8(case_params[44 + c]);
      natural_overshoot[c] = signed8(case_params[76 + c]);
    end
    if (command[1]) begin
      for (int c = 0; c < 32; c++) begin
        set_code(c, case_params[108 + c][6:0]);
      end
      codes_valid = 1'b1;
    end
    channel_offset = int'(case_params[9]);
    flush_channel();

    // run, playing the stream once per read pass when there is no write pass
    issue({28'h0, command[3:0]});
    if (read_only) begin
      previous = -1;
      for (int pass = 0; pass < cmd_pass_count; pass++) begin
        wait_read_pass(previous, pass_number, armed);
        if (!armed) begin
          break;
        end
        previous = pass_number;
        for (int line = 0; line < lines; line++) begin
          play_queue.push_back(case_samples[line][24:0]);
        end
        drain_playback();
      end
    end
    finish_command(int'(case_params[143]), 3000);

    // figures the model gives
    read_register(MISSED, value);
    check(value === case_params[140], $sformatf("case %s: MISSED %0d, model %0d", name, value, case_params[140]));
    read_register(DATA_WORD_COUNT, value);
    check(value === case_params[141], $sformatf("case %s: DATA_WORD_COUNT %0d, model %0d", name, value, case_params[141]));
    read_register(REFERENCE, value);
    check(value[7:0] === case_params[142][7:0], $sformatf("case %s: REFERENCE %0d, model %0d", name, signed8(value), signed8(case_params[142])));
    read_register(LOOP_LATENCY, value);
    check(value[3:0] === case_params[144][3:0], $sformatf("case %s: LOOP_LATENCY %0d, model %0d", name, value[3:0], case_params[144]));
    read_register(SEQ_STATUS, value);
    check(value[16] === (case_params[143] != CAUSE_TIMEOUT), $sformatf("case %s: SEQ_STATUS 0x%08h, sync found bit wrong", name, value));
    if (with_codes) begin
      for (int c = 0; c < 32; c++) begin
        read_register(CODE + c[7:0], value);
        check(value[6:0] === case_codes[c][6:0], $sformatf("case %s: CODE[%0d] 0x%02h, model 0x%02h", name, c, value, case_codes[c]));
      end
    end
    if (with_banks != 0) begin
      compare_banks(name, with_banks == 2);
    end
  endtask

  // closed-loop runs
  task automatic run_start(input int limit_us);
    issue(START);
    finish_command(CAUSE_NONE, limit_us);
  endtask

  task automatic reset_config();
    configure(3, 4, 16, 64, 'h0BAD, 'hFFFF, 16, 16);
  endtask

  logic [6:0] golden_codes [32];

  task automatic save_golden();
    for (int c = 0; c < 32; c++) begin
      golden_codes[c] = code_shadow[c];
    end
  endtask

  task automatic expect_golden(input string what);
    int differences;
    differences = 0;
    for (int c = 0; c < 32; c++) begin
      if (code_shadow[c] !== golden_codes[c]) begin
        differences++;
        error($sformatf("%s: CODE[%0d] 0x%02h, undisturbed calibration gave 0x%02h", what, c, code_shadow[c], golden_codes[c]));
      end
    end
    check(differences == 0, $sformatf("%s: calibration result differs from the undisturbed one", what));
  endtask

  task automatic wait_sequencer_state(input int wanted, input string what);
    logic [31:0] sequencer_status;
    bit seen;
    seen = 1'b0;
    for (int i = 0; i < 4000 && !seen && stat_busy === 1'b1; i++) begin
      read_register(SEQ_STATUS, sequencer_status);
      seen = int'(sequencer_status[2:0]) == wanted;
    end
    check(seen, $sformatf("%s: SEQ_STATUS never showed state %0d", what, wanted));
  endtask

  task automatic watch_gate_after_rd_reset();
    repeat (3) @(posedge clk_wr);
    @(negedge clk_wr);
    check(wr_gate === 1'b0, "wr_gate low within three clk_wr cycles of rst_rd_n");
  endtask

  task automatic wait_busy_low(input int cycles, input string what);
    bit low;
    low = 1'b0;
    for (int i = 0; i < cycles && !low; i++) begin
      @(negedge clk_reg);
      low = stat_busy === 1'b0;
    end
    check(low, $sformatf("%s: stat_busy still high after %0d clk_reg cycles", what, cycles));
    check(stat_error === 1'b1 && stat_done === 1'b0, $sformatf("%s: busy fell with stat_done %b stat_error %b", what, stat_done, stat_error));
  endtask

  // workload
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] words;
    logic [31:0] cycles;
    logic [31:0] latency;
    real throughput;
    int base;
    start_up();
    default_channel();
    channel_offset = 1;
    configure(2, 4, 16, 1024, 'h3A5C, 'hFFFF, 16, 16);
    for (int c = 0; c < 32; c++) begin
      set_target(c, 8'((c % 5) - 2));
    end
    $display("FIGURE activity_start_ns %0d", $time);
    base = fields_started;
    issue(START);

    // iteration 0 loads every entry with 4'b1000 and 3'b100
    wait_fields_started(base + 1, "workload");
    expect_read(CODE, 32'h48, "CODE[0] live during iteration 0");
    expect_read(CODE + 8'd31, 32'h48, "CODE[31] live during iteration 0");
    finish_command(CAUSE_NONE, 2000);
    $display("FIGURE activity_end_ns %0d", $time);

    read_register(SEQ_STATUS, value);
    check(value[16] === 1'b1, $sformatf("SEQ_STATUS 0x%08h: sync not found in the last read pass", value));
    read_register(DATA_WORD_COUNT, words);
    read_register(DATA_CYCLES, cycles);
    read_register(LOOP_LATENCY, latency);
    read_register(MISSED, value);
    $display("workload: DATA_WORD_COUNT %0d, DATA_CYCLES %0d, LOOP_LATENCY %0d, MISSED %0d", words, cycles, latency[3:0], value);
    check(words >= 1023 && words <= 1026, $sformatf("DATA_WORD_COUNT %0d for 1024 data words", words));
    check(cycles >= words, $sformatf("DATA_CYCLES %0d below DATA_WORD_COUNT %0d", cycles, words));
    throughput = cycles == 0 ? 0.0 : 4.0 * real'(words) * 1000.0 / (real'(cycles) * period_ns);
    $display("FIGURE throughput_mbps %0.1f", throughput);
    $display("FIGURE phase_loop_cycles %0d", latency[3:0]);
    check(throughput >= 360.0, $sformatf("throughput %0.1f Mb/s below 360", throughput));
    check(latency[3:0] >= 1 && latency[3:0] <= 4, $sformatf("LOOP_LATENCY %0d outside 1 to 4", latency[3:0]));
  endtask

  // registers and collisions
  task automatic rw_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] restore, input string name);
    write_register(address, 32'hFFFF_FFFF);
    expect_read(address, mask, {name, " all ones"});
    write_register(address, 32'h5555_5555);
    expect_read(address, 32'h5555_5555 & mask, {name, " 0x55"});
    write_register(address, 32'hAAAA_AAAA);
    expect_read(address, 32'hAAAA_AAAA & mask, {name, " 0xAA"});
    write_register(address, restore);
    expect_read(address, restore, {name, " restored"});
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] sequencer_status;
    logic [31:0] old_code;
    int base;
    start_up();

    // clk_reg registers
    read_register(IDENT, value);
    check(value === IDENT_VALUE, $sformatf("IDENT 0x%08h", value));
    check(access_cycles <= 2, $sformatf("IDENT read took %0d clk_reg cycles, two expected", access_cycles));
    expect_read(INT_ENABLE, 32'h3, "INT_ENABLE reset");
    write_register(IDENT, 32'h0);
    expect_read(IDENT, IDENT_VALUE, "IDENT after a write");
    write_register(INT_ENABLE, 32'h0);
    expect_read(INT_ENABLE, 32'h0, "INT_ENABLE 0");
    write_register(INT_ENABLE, 32'hFFFF_FFFF);
    expect_read(INT_ENABLE, 32'h3, "INT_ENABLE all ones");
    write_register(INT_ENABLE, 32'h2);
    expect_read(INT_ENABLE, 32'h2, "INT_ENABLE 2");
    write_register(INT_ENABLE, 32'h1);
    expect_read(INT_ENABLE, 32'h1, "INT_ENABLE 1");
    write_register(INT_ENABLE, 32'h3);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0, "STATUS after writing ones while idle");

    // clk_rd reset values
    expect_read(CONTROL, 32'h0, "CONTROL reset");
    expect_read(PASS_CONFIG, 32'h41, "PASS_CONFIG reset");
    expect_read(PREAMBLE_WORDS, 32'd16, "PREAMBLE_WORDS reset");
    expect_read(DATA_WORDS, 32'd256, "DATA_WORDS reset");
    expect_read(PRBS_SEED, 32'h7FFF, "PRBS_SEED reset");
    expect_read(SYNC_TIMEOUT, 32'hFFFF, "SYNC_TIMEOUT reset");
    expect_read(LOSS_THRESHOLD, 32'd16, "LOSS_THRESHOLD reset");
    expect_read(OVERSHOOT_TARGET, 32'd16, "OVERSHOOT_TARGET reset");
    expect_read(SEQ_STATUS, 32'h0, "SEQ_STATUS reset");
    expect_read(MISSED, 32'h0, "MISSED reset");
    expect_read(DATA_CYCLES, 32'h0, "DATA_CYCLES reset");
    expect_read(DATA_WORD_COUNT, 32'h0, "DATA_WORD_COUNT reset");
    expect_read(REFERENCE, 32'h0, "REFERENCE reset");
    for (int c = 0; c < 32; c++) begin
      expect_read(TARGET + c[7:0], 32'h0, $sformatf("TARGET[%0d] reset", c));
    end
    read_register(BANK_DATA, value);
    expect_access_error(1'b0, "reads while idle");

    // read and write
    rw_check(PASS_CONFIG, 32'hFF, 32'h41, "PASS_CONFIG");
    rw_check(PREAMBLE_WORDS, 32'hFF, 32'd16, "PREAMBLE_WORDS");
    rw_check(DATA_WORDS, 32'hFFFF, 32'd256, "DATA_WORDS");
    rw_check(PRBS_SEED, 32'h7FFF, 32'h7FFF, "PRBS_SEED");
    rw_check(SYNC_TIMEOUT, 32'hFFFF, 32'hFFFF, "SYNC_TIMEOUT");
    rw_check(LOSS_THRESHOLD, 32'h3F, 32'd16, "LOSS_THRESHOLD");
    rw_check(OVERSHOOT_TARGET, 32'h3F, 32'd16, "OVERSHOOT_TARGET");
    rw_check(BANK_ADDR, 32'hFFF, 32'h0, "BANK_ADDR");
    for (int c = 0; c < 32; c++) begin
      write_register(CODE + c[7:0], 32'hFFFF_FF80 | (c * 37 + 11) & 'h7F);
      code_shadow[c] = 7'((c * 37 + 11) & 'h7F);
    end
    for (int c = 0; c < 32; c++) begin
      write_register(TARGET + c[7:0], 32'hFFFF_FF00 | (c * 53 + 7) & 'hFF);
      target_shadow[c] = 8'((c * 53 + 7) & 'hFF);
    end
    expect_tables("tables after writes");
    expect_access_error(1'b0, "writes while idle");

    // unmapped addresses read zero and ignore writes without an error
    for (int address = 'h03; address <= 'hFF; address++) begin
      if (address >= 'h10 && address < 'h60) begin
        continue;
      end
      write_register(address[7:0], 32'hFFFF_FFFF);
      expect_read(address[7:0], 32'h0, "unmapped address");
    end
    expect_access_error(1'b0, "unmapped addresses");
    expect_configuration("configuration after unmapped writes");
    expect_tables("tables after unmapped writes");

    // collisions while busy; the channel stays silent so the read pass waits without limit
    default_channel();
    channel_mute = 1'b1;
    configure(1, 4, 16, 256, 'h1357, 0, 16, 16);
    set_measure_codes();
    base = fields_done;
    issue(MEASURE);
    wait_fields_started(base + 1, "regs");
    old_code = {25'h0, code_shadow[5]};
    access_at(1'b1, CODE + 8'd5, old_code ^ 32'h7F, value, 1'b0);
    check(wr_gate === 1'b1, "CODE write was meant to land during the write pass");
    expect_read(CODE + 8'd5, old_code, "CODE[5] after a write during the write pass");
    expect_access_error(1'b1, "CODE write during a write pass");
    expect_refused(1'b1, CONTROL, START, "START while busy");
    expect_refused(1'b1, CONTROL, MEASURE, "MEASURE while busy");
    expect_refused(1'b1, CONTROL, MEASURE | READ_ONLY, "MEASURE READ_ONLY while busy");
    for (int address = 'h11; address < 'h60; address++) begin
      expect_refused(1'b1, address[7:0], 32'h0000_0A5A, $sformatf("write to 0x%02h while busy", address));
    end
    read_register(STATUS, status);
    check(status[0] === 1'b1, "still busy after the refused accesses");
    expect_configuration("configuration after refused writes");
    expect_tables("tables after refused writes");
    expect_refused(1'b0, BANK_DATA, 32'h0, "BANK_DATA read while busy");
    wait_fields_done(base + 1, "regs");
    wait_rd_cycles(40);
    read_register(SEQ_STATUS, sequencer_status);
    check(sequencer_status[2:0] === 3'd4, $sformatf("SEQ_STATUS 0x%08h during the read pass", sequencer_status));
    read_register(MISSED, value);
    read_register(DATA_CYCLES, value);
    read_register(REFERENCE, value);
    expect_access_error(1'b0, "reads while busy");

    // abort while busy, then while idle
    write_register(CONTROL, ABORT);
    finish_command(CAUSE_ABORT, 50);
    expect_access_error(1'b0, "ABORT while busy");
    read_register(SEQ_STATUS, sequencer_status);
    write_register(CONTROL, ABORT);
    wait_rd_cycles(50);
    expect_read(STATUS, 32'h4, "STATUS after ABORT while idle");
    expect_read(SEQ_STATUS, sequencer_status, "SEQ_STATUS after ABORT while idle");

    // write one to clear
    write_register(STATUS, 32'h0);
    expect_read(STATUS, 32'h4, "STATUS after writing 0");
    write_register(STATUS, 32'h3B);
    expect_read(STATUS, 32'h4, "STATUS after writing ones beside error");
    write_register(STATUS, 32'h4);
    expect_read(STATUS, 32'h0, "STATUS after clearing error");
    check(stat_error === 1'b0, "stat_error falls with STATUS.error");
    channel_mute = 1'b0;

    // interrupt enables gate the pins only
    configure(1, 4, 16, 32, 'h2468, 'hFFFF, 16, 16);
    write_register(INT_ENABLE, 32'h0);
    issue(MEASURE);
    expect_refused(1'b1, CONTROL, START, "START during a closed-loop MEASURE");
    finish_command(CAUSE_NONE, 100);
    check(stat_done === 1'b0, "stat_done masked by INT_ENABLE");
    write_register(INT_ENABLE, 32'h1);
    @(negedge clk_reg);
    check(stat_done === 1'b1 && stat_error === 1'b0, "stat_done with INT_ENABLE.done");
    write_register(INT_ENABLE, 32'h2);
    @(negedge clk_reg);
    check(stat_done === 1'b0 && stat_error === 1'b0, "stat_done masked again");
    write_register(INT_ENABLE, 32'h3);
    @(negedge clk_reg);
    check(stat_done === 1'b1, "stat_done with both enables");
    write_register(STATUS, 32'h5);
    expect_read(STATUS, 32'h2, "STATUS after writing ones beside done");
    write_register(STATUS, 32'h2);
    expect_read(STATUS, 32'h0, "STATUS after clearing done");
    check(stat_done === 1'b0, "stat_done falls with STATUS.done");

    // a command right after the end is accepted and clears done
    issue(MEASURE);
    wait_end(100);
    issue(MEASURE);
    finish_command(CAUSE_NONE, 100);

    // a slow host holds the request after the acknowledge, and each access is carried out once
    access_hold = 3;
    expect_read(IDENT, IDENT_VALUE, "IDENT with the request held");
    expect_read(PASS_CONFIG, 32'h41, "PASS_CONFIG with the request held");
    issue(MEASURE);
    access_hold = 0;
    finish_command(CAUSE_NONE, 100);

    // an abort during the write pass with the error masked
    write_register(INT_ENABLE, 32'h1);
    base = fields_started;
    issue(MEASURE);
    wait_fields_started(base + 1, "regs abort");
    short_fields_allowed = 1'b1;
    write_register(CONTROL, ABORT);
    finish_command(CAUSE_ABORT, 50);
    check(stat_error === 1'b0, "stat_error masked by INT_ENABLE");
    write_register(INT_ENABLE, 32'h3);
    @(negedge clk_reg);
    check(stat_error === 1'b1 && stat_done === 1'b0, "stat_error with both enables");
    write_register(STATUS, 32'h4);
    wait_rd_cycles(60);
    flush_channel();
    short_fields_allowed = 1'b0;

    // values below the limits run at the limits
    configure(0, 4, 1, 0, 0, 'hFFFF, 16, 16);
    issue(MEASURE);
    finish_command(CAUSE_NONE, 100);
    expect_read(PASS_CONFIG, 32'h40, "PASS_CONFIG keeps 0");
    expect_read(PREAMBLE_WORDS, 32'd1, "PREAMBLE_WORDS keeps 1");
    expect_read(DATA_WORDS, 32'd0, "DATA_WORDS keeps 0");
    expect_read(PRBS_SEED, 32'd0, "PRBS_SEED keeps 0");
    expect_read(IDENT, IDENT_VALUE, "IDENT at the end");
    expect_access_error(1'b0, "end of regs");
    test_scan_modes();
  endtask

  // test modes: the tester's order, with scan_clk held low outside capture
  task automatic enter_shift();
    @(negedge clk_reg);
    @(negedge clk_wr);
    #0.5;
    scan_en = 1'b1;
    recorder_hold = 1'b1;
    #12.0;
    test_mode = 1'b1;
  endtask

  // scan_en falls in the low phase of clk_wr, so the recorder takes the next word
  task automatic leave_shift();
    @(negedge clk_reg);
    #1.0;
    test_mode = 1'b0;
    @(negedge clk_wr);
    #0.5;
    scan_en = 1'b0;
    recorder_hold = 1'b0;
  endtask

  task automatic capture(input bit select);
    test_occ_sel = select;
    #5.0;
    scan_en = 1'b0;
    if (select) begin
      repeat (8) @(posedge clk_wr);
    end else begin
      repeat (8) @(posedge clk_rd);
    end
    #3.0;
    scan_en = 1'b1;
    #200.0;
  endtask

  // one scan_clk cycle of the planned 50 ns: high half first, callers wait the low half before
  task automatic pulse_scan_clk();
    scan_clk = 1'b1;
    #25.0;
    scan_clk = 1'b0;
  endtask

  function automatic void expected_word(input int index, output logic [3:0] nrz, output logic [15:0] precomp,
                                        output logic [11:0] overshoot);
    int n;
    int context_index;
    for (int lane = 0; lane < 4; lane++) begin
      n = 4 * index + lane;
      context_index = expected_context(n);
      nrz[lane] = expected_bit(n);
      precomp[4 * lane +: 4] = 4'h0;
      overshoot[3 * lane +: 3] = 3'h0;
      if (expected_bit(n) != expected_bit(n - 1)) begin
        precomp[4 * lane +: 4] = cmd_codes[context_index][3:0];
        overshoot[3 * lane +: 3] = cmd_codes[context_index][6:4];
      end
    end
  endfunction

  task automatic expect_writer_word(input int index, input string what);
    logic [3:0] nrz;
    logic [15:0] precomp;
    logic [11:0] overshoot;
    expected_word(index, nrz, precomp, overshoot);
    check(wr_gate === 1'b1 && wr_nrz === nrz && wr_precomp === precomp && wr_overshoot === overshoot,
          $sformatf("%s: wr_ pins %b %h %h %h, word %0d of the field is %h %h %h", what, wr_gate, wr_nrz, wr_precomp,
                    wr_overshoot, index, nrz, precomp, overshoot));
  endtask

  task automatic record_word(input int index);
    logic [3:0] nrz;
    logic [15:0] precomp;
    logic [11:0] overshoot;
    expected_word(index, nrz, precomp, overshoot);
    for (int lane = 0; lane < 4; lane++) begin
      field_bit.push_back(nrz[lane]);
      field_precomp.push_back(precomp[4 * lane +: 4]);
      field_overshoot.push_back(overshoot[3 * lane +: 3]);
    end
  endtask

  task automatic test_scan_modes();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] reference_words;
    logic [31:0] reference_missed;
    logic [31:0] reference_value;
    int reference_idle;
    int word;
    int base;
    default_channel();
    channel_offset = 1;
    configure(1, 4, 16, 96, 'h2B6D, 'hFFFF, 16, 16);
    set_measure_codes();

    // reference pass with a gap of idle cycles in the data
    pause_edges = 0;
    pause_at = play_count + 60;
    issue(MEASURE);
    wait (paused == 1'b1);
    while (pause_edges < 30) begin
      @(negedge clk_rd);
    end
    pause_at = -1;
    finish_command(CAUSE_NONE, 100);
    read_register(DATA_WORD_COUNT, reference_words);
    read_register(DATA_CYCLES, value);
    reference_idle = int'(value) - int'(reference_words) - pause_edges;
    read_register(MISSED, reference_missed);
    read_register(REFERENCE, reference_value);

    // the writer stands still in shift and takes two words in a clk_wr capture only
    base = fields_started;
    pause_edges = 0;
    pause_at = play_count + 60;
    issue(MEASURE);
    wait_fields_started(base + 1, "scan_modes");
    wait_wr_cycles(40);
    enter_shift();
    word = field_bit.size() / 4 - 1;
    #100.0;
    expect_writer_word(word, "shift entered");
    capture(1'b1);
    expect_writer_word(word + 2, "clk_wr capture");
    record_word(word + 1);
    record_word(word + 2);
    capture(1'b0);
    expect_writer_word(word + 2, "clk_rd capture");
    capture(1'b1);
    expect_writer_word(word + 4, "second clk_wr capture");
    record_word(word + 3);
    record_word(word + 4);
    leave_shift();

    // clk_rd edges in the gap are idle cycles counted in DATA_CYCLES: two for each clk_rd capture
    wait (paused == 1'b1);
    repeat (3) @(negedge clk_rd);
    enter_shift();
    capture(1'b0);
    capture(1'b1);
    capture(1'b0);
    capture(1'b1);
    capture(1'b0);
    leave_shift();
    repeat (5) @(negedge clk_rd);
    pause_at = -1;
    finish_command(CAUSE_NONE, 100);
    expect_read(DATA_WORD_COUNT, reference_words, "DATA_WORD_COUNT with captures in the gap");
    expect_read(MISSED, reference_missed, "MISSED with captures in the gap");
    expect_read(REFERENCE, reference_value, "REFERENCE with captures in the gap");
    read_register(DATA_CYCLES, value);
    check(int'(value) - int'(reference_words) == reference_idle + pause_edges + 6,
          $sformatf("DATA_CYCLES %0d with %0d func idle edges and three clk_rd captures, %0d expected", value, pause_edges,
                    reference_idle + pause_edges + 6 + int'(reference_words)));
    expect_access_error(1'b0, "captures");

    // the end of a START waits under rst_reg_n; a MEASURE then lands in the first
    // idle clk_rd cycle and must run as iteration 0
    configure(1, 4, 16, 32, 'h0BAD, 'hFFFF, 16, 16);
    base = fields_done;
    issue(START);
    wait_fields_done(base + 4, "scan_modes START");
    rst_reg_n = 1'b0;
    drain_playback();
    wait_rd_cycles(5000);
    command_active = 1'b0;
    enter_shift();
    rst_reg_n = 1'b1;
    test_occ_sel = 1'b1;
    #5.0;
    scan_en = 1'b0;
    for (int pulse = 0; pulse < 6; pulse++) begin
      #25.0;
      pulse_scan_clk();
    end
    #5.0;
    check(stat_busy === 1'b0 && stat_done === 1'b1 && stat_error === 1'b0,
          $sformatf("end of the START after rst_reg_n in capture: stat_busy %b stat_done %b stat_error %b", stat_busy, stat_done, stat_error));

    // the request rises between the two pulses of a clk_rd capture, one edge after the end acknowledge
    begin_command(MEASURE);
    reg_write = 1'b1;
    reg_addr = CONTROL;
    reg_wdata = MEASURE;
    reg_req = 1'b1;
    #25.0;
    scan_en = 1'b1;
    #5.0;
    test_occ_sel = 1'b0;
    #5.0;
    scan_en = 1'b0;
    repeat (3) @(posedge clk_rd);
    #3.0;
    pulse_scan_clk();
    repeat (5) @(posedge clk_rd);
    #3.0;
    scan_en = 1'b1;
    #200.0;
    capture(1'b0);
    test_occ_sel = 1'b1;
    #5.0;
    scan_en = 1'b0;
    for (int pulse = 0; pulse < 4; pulse++) begin
      #25.0;
      pulse_scan_clk();
    end
    #5.0;
    check(reg_ack === 1'b1 && reg_rdata === 32'h0, $sformatf("MEASURE in the first idle cycle: reg_ack %b reg_rdata 0x%08h", reg_ack, reg_rdata));
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = 32'h0;
    #25.0;
    pulse_scan_clk();
    #5.0;
    check(reg_ack === 1'b0 && stat_busy === 1'b1, $sformatf("MEASURE in the first idle cycle: reg_ack %b stat_busy %b", reg_ack, stat_busy));
    #25.0;
    scan_en = 1'b1;
    leave_shift();
    command_time = $realtime;
    read_register(SEQ_STATUS, value);
    check(value[2:0] != 3'd0 && value[5:4] == 2'd0, $sformatf("SEQ_STATUS 0x%08h: MEASURE after a START expected running in iteration 0", value));
    finish_command(CAUSE_NONE, 100);
    expect_access_error(1'b0, "MEASURE in the first idle cycle");
  endtask

  // rst_rd_n alone
  task automatic test_reset_rd();
    logic [31:0] value;
    logic [31:0] status;
    int base;
    start_up();
    default_channel();
    channel_offset = 3;
    reset_config();
    run_start(300);
    save_golden();

    // long reset in the second write pass (one pass before it) with clk_rd stopped
    base = fields_started;
    issue(START);
    wait_fields_started(base + 2, "reset_rd");
    wait_wr_cycles(40);
    short_fields_allowed = 1'b1;
    #0.37;
    rst_rd_n = 1'b0;
    fork
      watch_gate_after_rd_reset();
    join_none
    wait_rd_cycles(2);
    clk_rd_running = 1'b0;
    wait_busy_low(10, "rst_rd_n in a write pass");
    command_active = 1'b0;
    read_register(STATUS, status);
    check(status[5:0] === 6'b010100, $sformatf("STATUS 0x%02h under rst_rd_n: error and rd_in_reset expected", status));
    access_at(1'b0, PASS_CONFIG, 32'h0, value, 1'b0);
    check(value === 32'h0 && access_cycles <= 2, $sformatf("read under rst_rd_n gave 0x%08h after %0d cycles", value, access_cycles));
    access_at(1'b1, PREAMBLE_WORDS, 32'd40, value, 1'b0);
    check(access_cycles <= 2, $sformatf("write under rst_rd_n took %0d cycles", access_cycles));
    expect_access_error(1'b1, "accesses under rst_rd_n");
    clk_rd_running = 1'b1;
    wait_rd_cycles(4);
    @(negedge clk_reg);
    rst_rd_n = 1'b1;
    access_at(1'b0, PASS_CONFIG, 32'h0, value, 1'b1);
    check(value === 32'h0, $sformatf("read on the first clk_reg cycle after rst_rd_n gave 0x%08h", value));
    expect_access_error(1'b1, "access on the first clk_reg cycle after rst_rd_n");
    wait_flags_clear("rst_rd_n in a write pass");
    reset_shadows();
    expect_configuration("configuration after rst_rd_n");
    expect_read(SEQ_STATUS, 32'h0, "SEQ_STATUS after rst_rd_n");
    write_register(STATUS, 32'h4);
    wait_wr_cycles(100);
    flush_channel();
    short_fields_allowed = 1'b0;

    // pulse shorter than clk_reg in the third read pass (two passes before it), with a read in flight
    reset_config();
    base = fields_done;
    issue(START);
    wait_fields_done(base + 3, "reset_rd");
    wait_rd_cycles(60);
    fork
      access_at(1'b0, DATA_WORDS, 32'h0, value, 1'b0);
      begin
        wait (reg_req === 1'b1);
        #40.0;
        rst_rd_n = 1'b0;
        #20.0;
        rst_rd_n = 1'b1;
      end
    join
    check(value === 32'h0, $sformatf("read in flight across a short rst_rd_n gave 0x%08h", value));
    expect_access_error(1'b1, "read in flight across a short rst_rd_n");
    wait_busy_low(20, "short rst_rd_n in a read pass");
    command_active = 1'b0;
    wait_flags_clear("short rst_rd_n");
    expect_read(STATUS, 32'h4, "STATUS after a short rst_rd_n");
    reset_shadows();
    write_register(STATUS, 32'h4);
    drain_playback();

    // short pulse while idle, then an access on the first clk_reg cycle after it
    @(negedge clk_reg);
    #15.0;
    rst_rd_n = 1'b0;
    #12.0;
    rst_rd_n = 1'b1;
    @(negedge clk_reg);
    access_at(1'b0, PREAMBLE_WORDS, 32'h0, value, 1'b1);
    check(value === 32'h0, $sformatf("read on the first clk_reg cycle after a short rst_rd_n gave 0x%08h", value));
    expect_access_error(1'b1, "access on the first clk_reg cycle after a short rst_rd_n");
    wait_flags_clear("short rst_rd_n while idle");

    // writes in flight across short pulses leave no trace
    for (int delay = 30; delay <= 110; delay += 80) begin
      fork
        access_at(1'b1, PREAMBLE_WORDS, 32'd40, value, 1'b0);
        begin
          wait (reg_req === 1'b1);
          #(delay * 1.0);
          rst_rd_n = 1'b0;
          #20.0;
          rst_rd_n = 1'b1;
        end
      join
      expect_access_error(1'b1, $sformatf("write in flight %0d ns into a short rst_rd_n", delay));
      wait_flags_clear("write in flight");
      expect_read(PREAMBLE_WORDS, 32'd16, "PREAMBLE_WORDS after a write in flight across rst_rd_n");
    end
    expect_read(STATUS, 32'h0, "STATUS before the clean calibration");

    // short pulse in the sum and step of iteration 0, then a command as soon as the flags clear
    reset_config();
    issue(START);
    wait_sequencer_state(6, "reset_rd");
    rst_rd_n = 1'b0;
    #20.0;
    rst_rd_n = 1'b1;
    wait_busy_low(20, "short rst_rd_n in the sum");
    command_active = 1'b0;
    wait_flags_clear("short rst_rd_n in the sum");
    expect_read(STATUS, 32'h4, "STATUS after a short rst_rd_n in the sum");
    write_register(STATUS, 32'h4);
    reset_shadows();
    issue(MEASURE);
    finish_command(CAUSE_NONE, 100);
    expect_read(MISSED, 32'h0, "MISSED of a MEASURE after rst_rd_n in the sum");

    // clean calibration afterwards
    reset_config();
    run_start(300);
    expect_golden("calibration after rst_rd_n");
    test_refused_command();
  endtask

  // rst_wr_n alone
  task automatic test_reset_wr();
    logic [31:0] value;
    logic [31:0] status;
    bit seen;
    int base;
    start_up();
    default_channel();
    channel_offset = 0;
    reset_config();
    run_start(300);
    save_golden();

    // long reset in the second write pass (one pass before it) with clk_wr stopped
    base = fields_started;
    issue(START);
    wait_fields_started(base + 2, "reset_wr");
    wait_wr_cycles(30);
    short_fields_allowed = 1'b1;
    #0.61;
    rst_wr_n = 1'b0;
    wait_wr_cycles(2);
    clk_wr_running = 1'b0;
    repeat (4) @(negedge clk_reg);
    read_register(STATUS, status);
    check(status[5] === 1'b1, $sformatf("STATUS 0x%02h under rst_wr_n: wr_in_reset expected", status));
    finish_command(CAUSE_WRITE_RESET, 20);
    clk_wr_running = 1'b1;
    wait_wr_cycles(4);
    @(negedge clk_reg);
    rst_wr_n = 1'b1;
    access_at(1'b0, STATUS, 32'h0, status, 1'b1);
    check(status[5] === 1'b1 && status[3] === 1'b0, $sformatf("STATUS 0x%02h on the first clk_reg cycle after rst_wr_n", status));
    expect_read(PASS_CONFIG, 32'h43, "PASS_CONFIG right after rst_wr_n");
    wait_flags_clear("rst_wr_n in a write pass");
    write_register(STATUS, 32'h4);
    wait_wr_cycles(200);
    flush_channel();
    short_fields_allowed = 1'b0;

    // resets in read passes leave the calibration alone
    base = fields_done;
    issue(START);
    wait_fields_done(base + 3, "reset_wr");
    wait_rd_cycles(50);
    @(negedge clk_reg);
    #10.0;
    rst_wr_n = 1'b0;
    #20.0;
    rst_wr_n = 1'b1;
    seen = 1'b0;
    for (int i = 0; i < 3 && !seen; i++) begin
      read_register(STATUS, status);
      check(status[0] === 1'b1, $sformatf("STATUS 0x%02h: busy after a short rst_wr_n in a read pass", status));
      seen = status[5] === 1'b1;
    end
    check(seen, "STATUS.wr_in_reset never showed a short rst_wr_n");
    wait_fields_done(base + 6, "reset_wr");
    wait_rd_cycles(50);
    rst_wr_n = 1'b0;
    wait_wr_cycles(2);
    clk_wr_running = 1'b0;
    repeat (3) @(negedge clk_reg);
    read_register(STATUS, status);
    check(status[5] === 1'b1 && status[0] === 1'b1, $sformatf("STATUS 0x%02h under rst_wr_n in a read pass", status));
    clk_wr_running = 1'b1;
    wait_wr_cycles(3);
    rst_wr_n = 1'b1;
    finish_command(CAUSE_NONE, 300);
    expect_golden("calibration with rst_wr_n in read passes");

    // short pulse in the third write pass (two passes before it)
    base = fields_started;
    issue(START);
    wait_fields_started(base + 3, "reset_wr");
    wait_wr_cycles(20);
    short_fields_allowed = 1'b1;
    #0.3;
    rst_wr_n = 1'b0;
    #15.0;
    rst_wr_n = 1'b1;
    finish_command(CAUSE_WRITE_RESET, 20);
    wait_flags_clear("short rst_wr_n in a write pass");
    write_register(STATUS, 32'h4);
    wait_wr_cycles(200);
    flush_channel();
    short_fields_allowed = 1'b0;

    // while idle the flag shows and nothing else happens
    rst_wr_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    expect_read(STATUS, 32'h20, "STATUS under rst_wr_n while idle");
    rst_wr_n = 1'b1;
    wait_flags_clear("rst_wr_n while idle");

    // released with clk_wr stopped, the reset lasts two clk_wr edges more and the
    // acknowledge two after that, so the flag is still set after four slow edges
    rst_wr_n = 1'b0;
    wait_wr_cycles(2);
    clk_wr_running = 1'b0;
    repeat (2) @(negedge clk_reg);
    rst_wr_n = 1'b1;
    for (int edges = 1; edges <= 4; edges++) begin
      #20.0;
      clk_wr_step = 1'b1;
      #20.0;
      clk_wr_step = 1'b0;
      repeat (4) @(negedge clk_reg);
      read_register(STATUS, status);
      check(status[5] === 1'b1, $sformatf("STATUS 0x%02h: wr_in_reset cleared %0d clk_wr edges after rst_wr_n rose", status, edges));
    end
    clk_wr_running = 1'b1;
    wait_flags_clear("rst_wr_n released with clk_wr stopped");

    // clean calibration afterwards
    run_start(300);
    expect_golden("calibration after rst_wr_n");
  endtask

  // rst_reg_n alone
  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] status;
    realtime duration;
    bit seen;
    int base;
    start_up();
    default_channel();
    channel_offset = 2;
    reset_config();
    run_start(300);
    save_golden();
    duration = end_time - command_time;

    // reset in the second write pass (one pass before it) with a read in flight
    base = fields_started;
    issue(START);
    wait_fields_started(base + 2, "reset_reg");
    wait_wr_cycles(20);
    fork
      access_at(1'b0, DATA_WORDS, 32'h0, value, 1'b0);
      begin
        wait (reg_req === 1'b1);
        #60.0;
        rst_reg_n = 1'b0;
      end
    join
    check(access_lost, "read in flight across rst_reg_n was expected to be lost");
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    access_at(1'b0, PASS_CONFIG, 32'h0, value, 1'b1);
    check(value === 32'h43, $sformatf("PASS_CONFIG read on the first clk_reg cycle after rst_reg_n gave 0x%08h", value));
    seen = 1'b0;
    for (int i = 0; i < 6 && !seen; i++) begin
      read_register(STATUS, status);
      seen = status[0] === 1'b1;
    end
    check(seen && status[3:1] === 3'b000, $sformatf("STATUS 0x%02h after rst_reg_n: busy from the running calibration", status));
    finish_command(CAUSE_NONE, 300);
    expect_golden("calibration across rst_reg_n in a write pass");

    // reset from the third read pass (two passes before it) until after the end
    base = fields_done;
    issue(START);
    wait_fields_done(base + 3, "reset_reg");
    wait_rd_cycles(30);
    #0.7;
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    reg_addr = IDENT;
    reg_write = 1'b0;
    reg_req = 1'b1;
    repeat (3) @(negedge clk_reg);
    reg_req = 1'b0;
    while ($realtime < command_time + duration + 20_000.0) begin
      @(negedge clk_reg);
    end
    rst_reg_n = 1'b1;
    access_at(1'b0, STATUS, 32'h0, status, 1'b1);
    check(status[0] === 1'b0 && status[2] === 1'b0, $sformatf("STATUS 0x%02h on the first clk_reg cycle after rst_reg_n, calibration over", status));
    seen = 1'b0;
    for (int i = 0; i < 8 && !seen; i++) begin
      read_register(STATUS, status);
      check(status[0] === 1'b0, $sformatf("STATUS 0x%02h: busy after the calibration ended under rst_reg_n", status));
      seen = status[1] === 1'b1;
    end
    check(seen && status[2] === 1'b0, $sformatf("STATUS 0x%02h: done from an end that arrived under rst_reg_n", status));
    @(negedge clk_reg);
    check(stat_done === 1'b1 && stat_busy === 1'b0, "stat_done after the end arrived under rst_reg_n");
    command_active = 1'b0;
    for (int c = 0; c < 32; c++) begin
      read_register(CODE + c[7:0], value);
      code_shadow[c] = value[6:0];
    end
    expect_golden("calibration ending under rst_reg_n");
    write_register(STATUS, 32'h2);

    // writes in flight while idle land whole or not at all
    for (int delay = 30; delay <= 110; delay += 80) begin
      set_code(3, 7'h55);
      fork
        access_at(1'b1, CODE + 8'd3, 32'h2A, value, 1'b0);
        begin
          wait (reg_req === 1'b1);
          #(delay * 1.0);
          rst_reg_n = 1'b0;
        end
      join
      repeat (3) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      read_register(CODE + 8'd3, value);
      check(value === 32'h55 || value === 32'h2A, $sformatf("CODE[3] 0x%02h after a write in flight across rst_reg_n", value));
      code_shadow[3] = value[6:0];
      expect_read(STATUS, 32'h0, "STATUS after rst_reg_n while idle");
      expect_read(INT_ENABLE, 32'h3, "INT_ENABLE after rst_reg_n");
    end
    expect_configuration("configuration after rst_reg_n");
    expect_tables("tables after rst_reg_n");

    // clean calibration afterwards
    run_start(300);
    expect_golden("calibration after rst_reg_n");
    test_status_after_reg_reset();
  endtask

  // sync search, timeout and loss
  task automatic test_sync();
    logic [31:0] value;
    logic [31:0] sequencer_status;
    realtime armed_time;
    int base;
    start_up();
    default_channel();
    set_measure_codes();
    for (int offset = 0; offset < 4; offset++) begin
      channel_offset = offset;
      configure(1, 4, 16, 64, 'h1111 * (offset + 1), 'hFFFF, 16, 16);
      issue(MEASURE);
      finish_command(CAUSE_NONE, 100);
      read_register(SEQ_STATUS, sequencer_status);
      check(sequencer_status[16] === 1'b1, $sformatf("offset %0d: SEQ_STATUS 0x%08h, sync not found", offset, sequencer_status));
      expect_read(MISSED, 32'h0, $sformatf("offset %0d: MISSED", offset));
      read_register(DATA_WORD_COUNT, value);
      check(value >= 63 && value <= 66, $sformatf("offset %0d: DATA_WORD_COUNT %0d for 64 data words", offset, value));
    end

    // timeout with a silent channel
    channel_mute = 1'b1;
    configure(1, 4, 16, 64, 'h0ACE, 300, 16, 16);
    base = fields_done;
    issue(MEASURE);
    wait_fields_done(base + 1, "sync timeout");
    armed_time = field_end_time;
    finish_command(CAUSE_TIMEOUT, 100);
    check(end_time - armed_time >= 299.0 * period_ns, $sformatf("sync timeout after %0.1f ns, 300 cycles expected", end_time - armed_time));
    check(end_time - armed_time <= 300.0 * period_ns + 1000.0, $sformatf("sync timeout after %0.1f ns, 300 cycles expected", end_time - armed_time));
    read_register(SEQ_STATUS, sequencer_status);
    check(sequencer_status[16] === 1'b0, $sformatf("SEQ_STATUS 0x%08h after a timeout: sync found", sequencer_status));
    write_register(STATUS, 32'h4);
    channel_mute = 1'b0;

    // loss with the channel inverted from data bit 100
    channel_offset = 2;
    configure(1, 4, 16, 128, 'h0ACE, 'hFFFF, 8, 16);
    channel_invert_from = 4 * (16 + 4) + 100;
    issue(MEASURE);
    finish_command(CAUSE_LOST, 100);
    read_register(SEQ_STATUS, sequencer_status);
    check(sequencer_status[16] === 1'b1, $sformatf("SEQ_STATUS 0x%08h after a loss: sync not found", sequencer_status));
    write_register(STATUS, 32'h4);
    drain_playback();

    // the same stream with LOSS_THRESHOLD 0 is collected to the end
    configure(1, 4, 16, 128, 'h0ACE, 'hFFFF, 0, 16);
    issue(MEASURE);
    finish_command(CAUSE_NONE, 100);
    read_register(DATA_WORD_COUNT, value);
    check(value >= 127 && value <= 130, $sformatf("DATA_WORD_COUNT %0d with the loss test disabled", value));
    read_register(MISSED, value);
    check(value > 0, "no transition missed in the inverted part of the stream");
    channel_invert_from = -1;
    drain_playback();

    queue_case("sync_timeout", 0, 1'b0);
    queue_case("sync_lost", 1, 1'b0);
    queue_case("loop_high", 1, 1'b0);
    queue_case("loop_low", 1, 1'b0);
  endtask

  // banks hold the sum of every pass of an iteration
  int unsigned single_shift [512];
  int unsigned single_peak [256];

  task automatic test_passes();
    logic [31:0] value;
    logic [31:0] missed_single;
    longint shift_sum;
    longint peak_sum;
    int expected_transitions;
    int differences;
    int first_data_bit;
    start_up();
    default_channel();
    set_measure_codes();
    channel_offset = 2;

    // one pass
    configure(1, 4, 16, 256, 'h2A5F, 'hFFFF, 16, 16);
    issue(MEASURE);
    finish_command(CAUSE_NONE, 100);
    read_register(MISSED, missed_single);
    shift_sum = 0;
    peak_sum = 0;
    for (int word = 0; word < 512; word++) begin
      read_bank(0, 1'b0, word, value);
      single_shift[word] = value;
      shift_sum += value;
    end
    for (int word = 0; word < 256; word++) begin
      read_bank(0, 1'b1, word, value);
      single_peak[word] = value;
      peak_sum += value;
    end

    // transitions of measured data bits whose cells belong to lane 0
    expected_transitions = 0;
    first_data_bit = 4 * (16 + 4);
    for (int i = 0; i <= 4 * 256 - 3; i++) begin
      if (expected_bit(first_data_bit + i) != expected_bit(first_data_bit + i - 1) && (first_data_bit + i + channel_offset) % 4 == 0) begin
        expected_transitions++;
      end
    end
    $display("passes: lane 0 counts %0d shift, %0d peak, %0d expected transitions, MISSED %0d", shift_sum, peak_sum, expected_transitions, missed_single);
    check(shift_sum == peak_sum, "lane 0 shift and peak banks count the same transitions");
    check(missed_single == 0, $sformatf("MISSED %0d on a clean channel", missed_single));
    check(shift_sum == expected_transitions, $sformatf("lane 0 counted %0d transitions, the pattern has %0d", shift_sum, expected_transitions));

    // three passes, cleared once
    configure(3, 4, 16, 256, 'h2A5F, 'hFFFF, 16, 16);
    issue(MEASURE);
    finish_command(CAUSE_NONE, 200);
    expect_read(MISSED, 3 * missed_single, "MISSED over three passes");
    differences = 0;
    for (int word = 0; word < 512; word++) begin
      read_bank(0, 1'b0, word, value);
      if (value != 3 * single_shift[word]) begin
        differences++;
        if (differences <= 8) begin
          error($sformatf("lane 0 shift word 0x%03h holds %0d after three passes, one pass gave %0d", word, value, single_shift[word]));
        end
      end
    end
    for (int word = 0; word < 256; word++) begin
      read_bank(0, 1'b1, word, value);
      if (value != 3 * single_peak[word]) begin
        differences++;
        if (differences <= 8) begin
          error($sformatf("lane 0 peak word 0x%02h holds %0d after three passes, one pass gave %0d", word, value, single_peak[word]));
        end
      end
    end
    check(differences == 0, $sformatf("%0d lane 0 bank words are not three times the single pass", differences));
  endtask

  localparam int FIELD_END_LIMIT = 100;

  // read-backs that stop at the end of the field
  logic [31:0] field_figures [6];
  logic [31:0] field_reference [6];
  int field_words [$];
  logic [31:0] field_counts [$];
  logic [31:0] field_reference_counts [$];

  // whole banks, lane by lane, each its 512 shift words and then its 256 peak words
  localparam int LANE_WORDS = 768;
  logic [31:0] field_banks [4 * LANE_WORDS];
  logic [31:0] field_reference_banks [4 * LANE_WORDS];

  function automatic int bank_slot(input int address);
    int slot;
    slot = (address >> 10 & 3) * LANE_WORDS;
    return (address >> 9 & 1) != 0 ? slot + 512 + (address & 'hFF) : slot + (address & 'h1FF);
  endfunction

  function automatic int slot_address(input int slot);
    int word;
    word = slot % LANE_WORDS;
    return word < 512 ? (slot / LANE_WORDS) << 10 | word : (slot / LANE_WORDS) << 10 | 1 << 9 | (word - 512);
  endfunction

  function automatic string figure_name(input int index);
    case (index)
      0: return "MISSED";
      1: return "DATA_WORD_COUNT";
      2: return "DATA_CYCLES";
      3: return "LOOP_LATENCY";
      4: return "REFERENCE";
      default: return "SEQ_STATUS";
    endcase
  endfunction

  // every shift and peak word of each lane and context that the data bits first to last can reach
  function automatic void list_field_words(input int data_cell, input int first, input int last);
    bit listed [int];
    int n;
    int lane;
    int index;
    int entry;
    field_words.delete();
    for (int i = first < 0 ? 0 : first; i <= last; i++) begin
      n = data_cell - 32 - channel_offset + i;
      if (expected_bit(n) == expected_bit(n - 1)) begin
        continue;
      end
      lane = (data_cell + i) % 4;
      index = expected_context(n);
      for (int bin = 0; bin < 24; bin++) begin
        entry = bin < 16 ? lane << 10 | index << 4 | bin : lane << 10 | 1 << 9 | index << 3 | (bin - 16);
        if (!listed.exists(entry)) begin
          listed[entry] = 1'b1;
          field_words.push_back(entry);
        end
      end
    end
  endfunction

  task automatic read_field_results(input bit whole);
    logic [31:0] value;
    read_register(MISSED, field_figures[0]);
    read_register(DATA_WORD_COUNT, field_figures[1]);
    read_register(DATA_CYCLES, field_figures[2]);
    read_register(LOOP_LATENCY, field_figures[3]);
    read_register(REFERENCE, field_figures[4]);
    read_register(SEQ_STATUS, field_figures[5]);
    if (whole) begin
      for (int slot = 0; slot < 4 * LANE_WORDS; slot++) begin
        write_register(BANK_ADDR, slot_address(slot));
        read_register(BANK_DATA, field_banks[slot]);
      end
    end
    field_counts.delete();
    foreach (field_words[entry]) begin
      if (whole) begin
        value = field_banks[bank_slot(field_words[entry])];
      end else begin
        write_register(BANK_ADDR, field_words[entry]);
        read_register(BANK_DATA, value);
      end
      field_counts.push_back(value);
    end
  endtask

  // the bench writes the field itself, since READ_ONLY runs no write pass
  task automatic record_expected_field();
    field_bit.delete();
    field_precomp.delete();
    field_overshoot.delete();
    for (int w = 0; w < expect_length / 4; w++) begin
      record_word(w);
    end
  endtask

  // plays words 0 to words - 1 of the read-back at full rate, with gap idle cycles after word last,
  // and counts the clk_rd edges from the one that samples word last until stat_busy falls, -1 when
  // it stays high
  task automatic run_field_pass(input int words, input int last, input int gap, input int limit, output int cycles);
    int pass_number;
    bit armed;
    int base;
    issue(MEASURE | READ_ONLY);
    record_expected_field();
    wait_read_pass(-1, pass_number, armed);
    check(armed, "field_end: read pass never armed");
    base = play_count;
    for (int w = 0; w < words; w++) begin
      play_queue.push_back({1'b1, channel_word(w)});
      if (w == last) begin
        repeat (gap) play_queue.push_back(25'h0);
      end
    end
    wait (play_count == base + last + 1);
    cycles = 0;
    while (stat_busy === 1'b1 && cycles <= limit) begin
      @(posedge clk_rd);
      cycles++;
    end
    if (stat_busy === 1'b1) begin
      cycles = -1;
    end
  endtask

  task automatic field_end_case(input int data_words, input int preamble, input int offset, input int seed, input bit whole);
    int data_cell;
    int last_word;
    int flush_gap;
    int first_bit;
    int cycles;
    int reference_cycles;
    int transitions;
    longint shift_sum;
    longint peak_sum;
    bit short_field;
    bit ended;
    string name;
    string rule;
    string bank;
    int word;
    int differences;
    int context_index;
    int bin;
    configure(1, 4, preamble, data_words, seed, 'hFFFF, 16, 16);
    channel_offset = offset;
    short_field = cfg_data_words < 8;
    data_cell = 4 * ((cfg_preamble < 4 ? 4 : cfg_preamble) + 4) + 32 + offset;
    last_word = (data_cell + 4 * cfg_data_words) / 4;

    // the first flush word comes one cycle after word last_word, or nine after the word behind
    // the one in which stage 8 finds the mark, whichever is later; the reference's next word waits as long
    flush_gap = (data_cell + 3) / 4 + 8 - last_word;
    flush_gap = flush_gap < 0 ? 0 : flush_gap;
    name = $sformatf("field_end DATA_WORDS %0d PREAMBLE_WORDS %0d offset %0d", cfg_data_words, cfg_preamble, offset);

    // a short field is checked whole, a longer one at its last measured bits and in two cases over whole banks
    build_expected_field(cfg_preamble, cfg_data_words, cfg_seed);
    first_bit = short_field ? 0 : 4 * cfg_data_words - 10;
    list_field_words(data_cell, first_bit, 4 * cfg_data_words - 3);
    transitions = 0;
    for (int n = data_cell - 32 - offset + first_bit; n <= data_cell - 32 - offset + 4 * cfg_data_words - 3; n++) begin
      if (expected_bit(n) != expected_bit(n - 1)) begin
        transitions++;
      end
    end

    // a reference run whose words after the field come where the flush words would, then the
    // read-back that ends with the word holding the middle sample of the last data bit
    for (int run = short_field ? 1 : 0; run < 2; run++) begin
      run_field_pass(run == 0 ? last_word + 13 : last_word + 1, last_word, run == 0 ? flush_gap : 0,
                     run == 0 ? 400 : FIELD_END_LIMIT, cycles);
      ended = cycles >= 0;
      if (run == 0) begin
        reference_cycles = cycles;
      end else begin
        check(ended, $sformatf("%s: read pass still running %0d clk_rd cycles after word %0d, which holds the last data bit's middle sample (a read pass measures data bits 0 to 4 * DATA_WORDS - 3 and needs no word after the field)",
                               name, FIELD_END_LIMIT, last_word));
        $display("%s: stat_busy fell %0d clk_rd cycles after the last word of the field%s", name, cycles,
                 short_field ? "" : $sformatf(", %0d with more words after %0d idle cycles", reference_cycles, flush_gap));
      end
      if (!ended) begin
        play_queue.push_back({1'b1, channel_word(last_word + 1)});
        play_queue.push_back({1'b1, channel_word(last_word + 2)});
      end
      finish_command(CAUSE_NONE, 50);
      read_field_results(whole);
      shift_sum = 0;
      peak_sum = 0;
      foreach (field_words[entry]) begin
        if ((field_words[entry] >> 9 & 1) == 0) begin
          shift_sum += field_counts[entry];
        end else begin
          peak_sum += field_counts[entry];
        end
      end
      if (run == 0) begin
        field_reference = field_figures;
        field_reference_counts = field_counts;
        field_reference_banks = field_banks;
        check(shift_sum >= transitions && peak_sum >= transitions,
              $sformatf("%s: with more words after the field the banks hold %0d shift and %0d peak counts for the %0d transitions of the last measured bits",
                        name, shift_sum, peak_sum, transitions));
      end
    end
    if (!ended) begin
      return;
    end

    // a short field counts every measured transition
    if (short_field) begin
      check(field_figures[0] === 32'h0 && shift_sum == transitions && peak_sum == transitions,
            $sformatf("%s: banks count %0d shift and %0d peak updates with MISSED %0d and DATA_WORD_COUNT %0d, the field has %0d measured transitions",
                      name, shift_sum, peak_sum, field_figures[0], field_figures[1], transitions));
      return;
    end

    // flush words stand in for words that come in their cycles
    rule = $sformatf("when words %0d on come in the flush words' cycles, %0d idle after word %0d (flush words come one a cycle from the cycle after the last data bit's word or the ninth cycle after word %0d, the one behind the word in which the mark is found, whichever is later)",
                     last_word + 1, flush_gap, last_word, (data_cell + 3) / 4);
    for (int index = 0; index < 6; index++) begin
      check(field_figures[index] === field_reference[index],
            $sformatf("%s: %s 0x%08h, 0x%08h %s", name, figure_name(index), field_figures[index], field_reference[index], rule));
    end
    if (!whole) begin
      foreach (field_words[entry]) begin
        check(field_counts[entry] === field_reference_counts[entry],
              $sformatf("%s: lane %0d %s word 0x%03h holds %0d, %0d %s", name,
                        field_words[entry] >> 10, (field_words[entry] >> 9 & 1) != 0 ? "peak" : "shift", field_words[entry] & 'h1FF,
                        field_counts[entry], field_reference_counts[entry], rule));
      end
      return;
    end

    // every word of all eight banks, the listed words among them
    differences = 0;
    for (int slot = 0; slot < 4 * LANE_WORDS; slot++) begin
      word = slot % LANE_WORDS;
      if (word < 512) begin
        bank = "shift";
        context_index = word >> 4;
        bin = word & 15;
      end else begin
        bank = "peak";
        context_index = (word - 512) >> 3;
        bin = (word - 512) & 7;
      end
      check(field_banks[slot] === field_reference_banks[slot],
            $sformatf("%s: lane %0d %s word 0x%03h (context %0d bin %0d) holds %0d, %0d %s", name, slot / LANE_WORDS, bank,
                      slot_address(slot) & 'h1FF, context_index, bin, field_banks[slot], field_reference_banks[slot], rule));
      if (field_banks[slot] !== field_reference_banks[slot]) begin
        differences++;
      end
    end
    check(differences == 0, $sformatf("%s: %0d of %0d bank words differ from the reference run", name, differences, 4 * LANE_WORDS));
    if (differences == 0) begin
      $display("%s: all %0d bank words as in the reference run", name, 4 * LANE_WORDS);
    end
  endtask

  // a whole-bank comparison costs about 4.5 ms of simulated time, so only two cases (last column 1)
  // have one: data bit 0 in lane 3 behind a short preamble, and the longest field
  task automatic test_field_end();
    int cases [15][5] = '{'{8, 4, 0, 'h1C3A, 0}, '{8, 9, 2, 'h6D1F, 0}, '{8, 9, 1, 'h2C39, 0}, '{8, 6, 3, 'h3A5C, 1}, '{8, 13, 1, 'h61E2, 0},
                          '{10, 16, 1, 'h2B77, 0}, '{13, 6, 3, 'h0F0F, 0}, '{19, 5, 0, 'h4A5B, 0}, '{26, 12, 2, 'h7123, 0}, '{33, 4, 3, 'h3C3C, 0},
                          '{40, 7, 1, 'h5E21, 0}, '{40, 16, 0, 'h1111, 1}, '{2, 4, 1, 'h2468, 0}, '{3, 8, 3, 'h1357, 0}, '{2, 11, 2, 'h0BAD, 0}};
    start_up();
    default_channel();
    set_measure_codes();
    foreach (cases[index]) begin
      field_end_case(cases[index][0], cases[index][1], cases[index][2], cases[index][3], cases[index][4] != 0);
    end
  endtask

  // sync loss: REFERENCE from the model, which takes every collected word
  task automatic test_loss_reference();
    logic [31:0] value;
    string name;
    start_up();
    for (int offset = 0; offset < 2; offset++) begin
      name = $sformatf("loss_reference_%0d", offset);
      write_register(STATUS, 32'h6);
      run_case(name, 1, 1'b0);
      read_register(REFERENCE, value);
      check(value[7:0] === case_params[142][7:0],
            $sformatf("case %s: REFERENCE %0d after the sync loss, %0d after the last of the %0d collected words (the accumulator takes the error of every word that the pass collects, the last one included)",
                      name, signed8(value), signed8(case_params[142]), case_params[141]));
    end
  endtask

  // STATUS on the first access after rst_reg_n while a MEASURE runs
  task automatic test_status_after_reg_reset();
    realtime widths [10] = '{3.0, 9.0, 24.0, 31.0, 52.0, 77.0, 140.0, 310.0, 760.0, 1700.0};
    logic [31:0] status;
    realtime width;
    int edges;
    int failures;
    bit ok;
    channel_mute = 1'b1;
    configure(1, 4, 16, 64, 'h0ACE, 0, 16, 16);
    issue(MEASURE | READ_ONLY);
    failures = 0;
    for (int point = 0; point < 30; point++) begin
      width = widths[point % 10];
      edges = 1 + point / 10;
      @(negedge clk_reg);
      #(1.3 + (point * 13) % 47);
      rst_reg_n = 1'b0;
      #(width);
      rst_reg_n = 1'b1;

      // edges counts the rising clk_reg edges after the release; the domain leaves reset on the second
      repeat (edges) @(posedge clk_reg);
      @(negedge clk_reg);
      access_at(1'b0, STATUS, 32'h0, status, 1'b1);
      ok = !access_lost && access_cycles <= 8 && status === 32'h1;
      @(negedge clk_reg);
      ok &= stat_busy === 1'b1 && stat_done === 1'b0 && stat_error === 1'b0;
      if (!ok) begin
        failures++;
        if (failures <= 4) begin
          error($sformatf("STATUS 0x%02h in %0d clk_reg cycles, then stat_busy %b, on the first read %0d clk_reg edges after a %0.0f ns rst_reg_n while a MEASURE runs; 0x01 and busy expected",
                          status, access_cycles, stat_busy, edges, width));
        end
      end
    end
    check(failures == 0, $sformatf("%0d of 30 first reads after rst_reg_n did not show busy while a MEASURE runs (STATUS is rebuilt after the reset with busy from the synchronized running level)",
                                   failures));
    write_register(CONTROL, ABORT);
    finish_command(CAUSE_ABORT, 50);
    write_register(STATUS, 32'h4);
    channel_mute = 1'b0;
  endtask

  // a START or MEASURE meeting rst_rd_n in flight, the first since rst_reg_n
  bit quiet_watch = 1'b0;
  bit quiet_broken = 1'b0;
  realtime quiet_time = 0.0;
  bit ack_seen = 1'b0;
  realtime ack_time = 0.0;
  bit busy_after_ack = 1'b0;
  bit busy_fell = 1'b0;
  bit fell_with_error = 1'b0;

  always @(stat_busy or stat_error or reg_ack) begin
    if (quiet_watch && !quiet_broken && (stat_busy !== 1'b0 || stat_error !== 1'b0)) begin
      quiet_broken = 1'b1;
      quiet_time = $realtime;
    end
    if (quiet_watch && !ack_seen && reg_ack === 1'b1) begin
      ack_seen = 1'b1;
      ack_time = $realtime;
    end
    if (quiet_watch && ack_seen && stat_busy === 1'b1) begin
      busy_after_ack = 1'b1;
    end
  end

  // busy falling, sampled as the host samples it
  always @(negedge clk_reg) begin
    if (quiet_watch && busy_after_ack && !busy_fell && stat_busy === 1'b0) begin
      busy_fell = 1'b1;
      fell_with_error = stat_error === 1'b1 && stat_done === 1'b0;
    end
  end

  task automatic test_refused_command();
    localparam realtime LATE_WINDOW = 100.0;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] command;
    realtime request_time;
    realtime duration;
    realtime reset_time;
    realtime lead;
    realtime widest;
    bit in_flight;
    bit ok;
    int base;
    int points;
    int accepted;
    int accepted_limit;
    int failures;
    string what;
    channel_mute = 1'b1;

    // a clk_rd access as the first after rst_reg_n, to find the span of the sweep
    @(negedge clk_reg);
    #5.0;
    rst_reg_n = 1'b0;
    repeat (2) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    fork
      access_at(1'b0, PASS_CONFIG, 32'h0, value, 1'b0);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        wait (reg_ack === 1'b1);
        duration = $realtime - request_time;
      end
    join
    $display("refused_command: a clk_rd access after rst_reg_n is acknowledged %0.1f ns after the request", duration);

    // each point follows a rst_reg_n pulse, so that no command has been accepted since
    points = 0;
    accepted = 0;
    failures = 0;
    widest = 0.0;
    for (int delay = 2; delay < duration; delay += 6) begin
      for (int kind = 0; kind < 2; kind++) begin
        command = kind == 0 ? START : MEASURE;
        what = kind == 0 ? "START" : "MEASURE";
        @(negedge clk_reg);
        #5.0;
        rst_reg_n = 1'b0;
        repeat (2) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (3) @(negedge clk_reg);
        base = fields_started;
        quiet_broken = 1'b0;
        ack_seen = 1'b0;
        busy_after_ack = 1'b0;
        busy_fell = 1'b0;
        fell_with_error = 1'b0;
        quiet_watch = 1'b1;
        in_flight = 1'b0;
        fork
          access_at(1'b1, CONTROL, command, value, 1'b0);
          begin
            wait (reg_req === 1'b1);
            #(delay * 1.0);
            in_flight = reg_req === 1'b1 && reg_ack === 1'b0;
            reset_time = $realtime;
            rst_rd_n = 1'b0;
            #8.0;
            rst_rd_n = 1'b1;
          end
        join

        // an accepted command must end by itself
        for (int cycles = 0; cycles < 40 && stat_busy !== 1'b0; cycles++) begin
          @(negedge clk_reg);
        end
        @(negedge clk_reg);
        wait_flags_clear("refused_command");
        read_register(STATUS, status);
        quiet_watch = 1'b0;
        lead = ack_time - reset_time;
        if (trace) begin
          $display("refused_command: %s, rst_rd_n %0d ns into the access and %0.1f ns before reg_ack: STATUS 0x%02h, stat_busy or stat_error %b at %0.1f ns, busy after the acknowledge %b, fell with error %b, %0d write passes",
                   what, delay, lead, status, quiet_broken, quiet_time, busy_after_ack, fell_with_error, fields_started - base);
        end

        // refused: no trace
        if (status[3] === 1'b1) begin
          points++;
          ok = in_flight && status === 32'h8 && !quiet_broken && fields_started == base;
          if (!ok) begin
            failures++;
            if (failures <= 4) begin
              error($sformatf("%s refused by rst_rd_n %0d ns into the access, %0.1f ns before reg_ack: STATUS 0x%02h, 0x08 expected; stat_busy or stat_error %s; %0d write passes (a refused write has no effect, and busy rises only when a START or MEASURE is accepted)",
                              what, delay, lead, status,
                              quiet_broken ? $sformatf("rose at %0.1f ns", quiet_time) : "stayed low", fields_started - base));
            end
          end

        // accepted late: the calibration ends as under rst_rd_n
        end else begin
          accepted++;
          ok = status === 32'h4 && busy_after_ack && busy_fell && fell_with_error && stat_busy === 1'b0 && wr_gate === 1'b0
               && lead <= LATE_WINDOW;
          widest = lead > widest ? lead : widest;
          if (!ok) begin
            failures++;
            if (failures <= 4) begin
              error($sformatf("%s accepted with rst_rd_n %0.1f ns before reg_ack: STATUS 0x%02h, busy after the acknowledge %b, busy fell %b with error %b, stat_busy %b, wr_gate %b (an access is accepted only when rst_rd_n falls within %0.0f ns before reg_ack, and the calibration then ends as under rst_rd_n: busy falls with error, STATUS 0x04 once the in-reset flags clear)",
                              what, lead, status, busy_after_ack, busy_fell, fell_with_error, stat_busy, wr_gate, LATE_WINDOW));
            end
          end
        end

        if (stat_busy === 1'b1) begin
          write_register(CONTROL, ABORT);
          wait_end(50);
        end
        write_register(STATUS, 32'hE);
      end
    end

    $display("refused_command: %0d commands refused, %0d accepted with rst_rd_n up to %0.1f ns before reg_ack",
             points, accepted, widest);

    // two commands at each delay, 6 ns apart
    accepted_limit = 2 * (int'(LATE_WINDOW) / 6 + 1);
    check(points >= 40 && accepted <= accepted_limit && failures == 0,
          $sformatf("%0d of %0d points with rst_rd_n across a START or MEASURE in flight had another outcome; %0d refused, %0d accepted (at most %0d, the points within %0.0f ns before reg_ack)",
                    failures, points + accepted, points, accepted, accepted_limit, LATE_WINDOW));
    reset_shadows();
    flush_channel();
    channel_mute = 1'b0;
  endtask

  initial begin
    #0.5;
    $display("run %s, clk_rd %0.3f ns, clk_wr %0.3f ns", test_name, period_ns, write_period_ns);
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "reset_rd": test_reset_rd();
      "reset_wr": test_reset_wr();
      "reset_reg": test_reset_reg();
      "same_bin": begin
        start_up();
        queue_case("same_bin", 2, 1'b0);
      end
      "sync": test_sync();
      "passes": test_passes();
      "field_end": test_field_end();
      "loss_reference": test_loss_reference();
      "calibrate": begin
        start_up();
        queue_case("calibrate", 0, 1'b1);
        queue_case("calibrate_limits", 0, 1'b1);
      end
      "gaps": begin
        start_up();
        queue_case("gaps", 1, 1'b0);
        queue_case($sformatf("locate_s%0d", SUBPHASES), 2, 1'b0);
        queue_case("pulses", 1, 1'b0);
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    while (case_names.size() > 0) begin
      write_register(STATUS, 32'h6);
      run_case(case_names.pop_front(), case_banks.pop_front(), case_codes_wanted.pop_front());
    end
    finish_run();
  end

endmodule
