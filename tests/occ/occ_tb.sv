`timescale 1ns/1ps

module occ_tb;

  localparam real FAST_PERIOD = 11.11;
  localparam real FAST_HIGH = FAST_PERIOD / 2.0;
  localparam real FAST_LOW = FAST_PERIOD - FAST_HIGH;
  localparam real SCAN_HIGH = 25.0;
  localparam real SCAN_LOW = 25.0;
  localparam real TOLERANCE = 0.05;
  localparam int CAPTURES = 24;
  localparam int MAX_MESSAGES = 20;

  real rd_offset;
  real wr_offset;

  logic clk_rd;
  logic clk_wr;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic test_occ_sel;
  logic [1:0] clk_fast;
  logic [1:0] clk_occ;

  // controllers as in the top
  wpc_occ u_occ_rd (
    .clk_fast (clk_rd),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .select   (~test_occ_sel),
    .clk_out  (clk_occ[0])
  );

  wpc_occ u_occ_wr (
    .clk_fast (clk_wr),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .select   (test_occ_sel),
    .clk_out  (clk_occ[1])
  );

  assign clk_fast = {clk_wr, clk_rd};

  // fast clocks
  initial begin
    rd_offset = 0.0;
    wr_offset = 3.3;
    void'($value$plusargs("rd_offset_ns=%f", rd_offset));
    void'($value$plusargs("wr_offset_ns=%f", wr_offset));
    clk_rd = 1'b0;
    #(rd_offset);
    forever begin
      clk_rd = 1'b1;
      #(FAST_HIGH);
      clk_rd = 1'b0;
      #(FAST_LOW);
    end
  end

  initial begin
    clk_wr = 1'b0;
    #(wr_offset);
    forever begin
      clk_wr = 1'b1;
      #(FAST_HIGH);
      clk_wr = 1'b0;
      #(FAST_LOW);
    end
  end

  // pulse monitor
  bit monitor_on;
  bit func_window;
  int failures;
  int messages;
  real rise_time [2];
  real fall_time [2];
  int fast_pulses [2];
  int scan_pulses [2];
  int odd_pulses [2];
  int func_fast_edges [2];
  int func_out_edges [2];
  int total_fast [2];
  int total_scan [2];
  int bad_widths [2];
  int unknown_seen [2];

  function automatic string controller_name(int index);
    return index == 0 ? "u_occ_rd" : "u_occ_wr";
  endfunction

  task automatic report_failure(string text);
    failures = failures + 1;
    if (messages < MAX_MESSAGES) begin
      $display("FAIL occ: %s at %0.3f ns", text, $realtime);
    end
    messages = messages + 1;
  endtask

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_monitor
    always @(posedge clk_occ[c]) begin
      if (monitor_on && fall_time[c] >= 0.0 && $realtime - fall_time[c] < FAST_LOW - TOLERANCE) begin
        bad_widths[c] = bad_widths[c] + 1;
        odd_pulses[c] = odd_pulses[c] + 1;
        report_failure($sformatf("%s low time %0.3f ns", controller_name(c), $realtime - fall_time[c]));
      end
      if (monitor_on) begin
        rise_time[c] = $realtime;
      end
      if (func_window) begin
        func_out_edges[c] = func_out_edges[c] + 1;
      end
    end

    always @(negedge clk_occ[c]) begin
      if (monitor_on && rise_time[c] >= 0.0) begin
        if (magnitude($realtime - rise_time[c] - FAST_HIGH) <= TOLERANCE) begin
          fast_pulses[c] = fast_pulses[c] + 1;
          total_fast[c] = total_fast[c] + 1;
        end else if (magnitude($realtime - rise_time[c] - SCAN_HIGH) <= TOLERANCE) begin
          scan_pulses[c] = scan_pulses[c] + 1;
          total_scan[c] = total_scan[c] + 1;
        end else begin
          bad_widths[c] = bad_widths[c] + 1;
          odd_pulses[c] = odd_pulses[c] + 1;
          report_failure($sformatf("%s pulse of %0.3f ns", controller_name(c), $realtime - rise_time[c]));
        end
      end
      if (monitor_on) begin
        fall_time[c] = $realtime;
      end
    end

    always @(clk_occ[c]) begin
      if (monitor_on && clk_occ[c] !== 1'b0 && clk_occ[c] !== 1'b1) begin
        unknown_seen[c] = unknown_seen[c] + 1;
        report_failure($sformatf("%s output unknown", controller_name(c)));
      end
    end

    always @(posedge clk_fast[c]) begin
      if (func_window) begin
        func_fast_edges[c] = func_fast_edges[c] + 1;
      end
    end
  end

  // segment bookkeeping
  int selected_captures [2];
  int selected_good [2];
  int other_captures [2];
  int other_good [2];
  int shifts;
  int shifts_good [2];
  int func_checks;
  int func_good [2];

  task automatic clear_counts();
    for (int c = 0; c < 2; c++) begin
      fast_pulses[c] = 0;
      scan_pulses[c] = 0;
      odd_pulses[c] = 0;
    end
  endtask

  // functional mode
  task automatic check_func(int cycles);
    for (int c = 0; c < 2; c++) begin
      func_fast_edges[c] = 0;
      func_out_edges[c] = 0;
    end
    clear_counts();
    #(2.0 * FAST_PERIOD + 0.37);
    func_window = 1'b1;
    #(cycles * FAST_PERIOD);
    func_window = 1'b0;
    func_checks = func_checks + 1;
    for (int c = 0; c < 2; c++) begin
      if (func_out_edges[c] == func_fast_edges[c] && func_fast_edges[c] >= cycles - 1
          && scan_pulses[c] == 0 && odd_pulses[c] == 0) begin
        func_good[c] = func_good[c] + 1;
      end else begin
        report_failure($sformatf("%s func: %0d pulses for %0d fast cycles", controller_name(c),
                                 func_out_edges[c], func_fast_edges[c]));
      end
    end
  endtask

  // shift
  task automatic shift(int pulses, real lead);
    clear_counts();
    #(lead);
    repeat (pulses) begin
      scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(SCAN_LOW);
    end
    shifts = shifts + 1;
    for (int c = 0; c < 2; c++) begin
      if (scan_pulses[c] == pulses && fast_pulses[c] == 0 && odd_pulses[c] == 0) begin
        shifts_good[c] = shifts_good[c] + 1;
      end else begin
        report_failure($sformatf("%s shift: %0d scan and %0d other pulses for %0d scan_clk pulses",
                                 controller_name(c), scan_pulses[c], fast_pulses[c] + odd_pulses[c], pulses));
      end
    end
  endtask

  // capture
  // scan_en falls at a fraction of the selected fast clock period after its rising edge, and rises
  // release_delay after the second pulse ends
  task automatic capture(int selected, real phase, real release_delay);
    real deadline;
    if (selected == 0) begin
      @(posedge clk_rd);
    end else begin
      @(posedge clk_wr);
    end
    #(phase * FAST_PERIOD);
    clear_counts();
    scan_en = 1'b0;
    deadline = $realtime + 12.0 * FAST_PERIOD;
    while (fast_pulses[selected] < 2 && $realtime < deadline) begin
      #0.01;
    end
    #(release_delay);
    scan_en = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (c == selected) begin
        selected_captures[c] = selected_captures[c] + 1;
        if (fast_pulses[c] == 2 && scan_pulses[c] == 0 && odd_pulses[c] == 0) begin
          selected_good[c] = selected_good[c] + 1;
        end else begin
          report_failure($sformatf("%s selected, phase %0.2f: %0d full and %0d other pulses", controller_name(c), phase,
                                   fast_pulses[c], odd_pulses[c] + scan_pulses[c]));
        end
      end else begin
        other_captures[c] = other_captures[c] + 1;
        if (fast_pulses[c] == 0 && scan_pulses[c] == 0 && odd_pulses[c] == 0) begin
          other_good[c] = other_good[c] + 1;
        end else begin
          report_failure($sformatf("%s not selected, phase %0.2f: %0d full and %0d other pulses", controller_name(c), phase,
                                   fast_pulses[c], odd_pulses[c] + scan_pulses[c]));
        end
      end
    end
  endtask

  task automatic summary(int index);
    string name;
    name = controller_name(index);
    if (selected_good[index] == selected_captures[index] && selected_captures[index] > 0) begin
      $display("PASS occ %s: two full pulses in each of %0d selected captures", name, selected_captures[index]);
    end else begin
      $display("FAIL occ %s: %0d of %0d selected captures gave two pulses", name, selected_good[index], selected_captures[index]);
      failures = failures + 1;
    end
    if (other_good[index] == other_captures[index] && other_captures[index] > 0) begin
      $display("PASS occ %s: no pulse in %0d captures of the other controller", name, other_captures[index]);
    end else begin
      $display("FAIL occ %s: pulses in %0d of %0d captures of the other controller", name,
               other_captures[index] - other_good[index], other_captures[index]);
      failures = failures + 1;
    end
    if (shifts_good[index] == shifts && shifts > 0) begin
      $display("PASS occ %s: scan_clk passed whole in %0d shifts", name, shifts);
    end else begin
      $display("FAIL occ %s: %0d of %0d shifts passed scan_clk whole", name, shifts_good[index], shifts);
      failures = failures + 1;
    end
    if (func_good[index] == func_checks && func_checks > 0) begin
      $display("PASS occ %s: fast clock passed in %0d func windows", name, func_checks);
    end else begin
      $display("FAIL occ %s: %0d of %0d func windows passed the fast clock", name, func_good[index], func_checks);
      failures = failures + 1;
    end
    if (bad_widths[index] == 0 && unknown_seen[index] == 0) begin
      $display("PASS occ %s: %0d fast and %0d scan pulses, none truncated, no glitch", name, total_fast[index], total_scan[index]);
    end else begin
      $display("FAIL occ %s: %0d truncated pulses or short low times, %0d unknown levels", name, bad_widths[index],
               unknown_seen[index]);
      failures = failures + 1;
    end
  endtask

  // watchdog
  initial begin
    #50000;
    $display("FAIL occ: watchdog");
    $display("OCC CHECK FAIL");
    $finish;
  end

  // mode sequence
  initial begin
    real phase;
    real release_delay;
    failures = 0;
    messages = 0;
    shifts = 0;
    func_checks = 0;
    func_window = 1'b0;
    for (int c = 0; c < 2; c++) begin
      rise_time[c] = -1.0;
      fall_time[c] = -1.0;
      total_fast[c] = 0;
      total_scan[c] = 0;
      bad_widths[c] = 0;
      unknown_seen[c] = 0;
      selected_captures[c] = 0;
      selected_good[c] = 0;
      other_captures[c] = 0;
      other_good[c] = 0;
      shifts_good[c] = 0;
      func_good[c] = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    test_occ_sel = 1'b0;
    #1;
    monitor_on = 1'b1;
    $display("occ: clk_rd offset %0.3f ns, clk_wr offset %0.3f ns", rd_offset, wr_offset);

    // func
    check_func(16);

    // enter test, scan_en ahead of test_mode
    #7.3;
    scan_en = 1'b1;
    #(3.0 * FAST_PERIOD + 1.9);
    test_mode = 1'b1;
    #20.0;

    // shift and capture
    for (int index = 0; index < CAPTURES; index++) begin
      test_occ_sel = index[0];
      shift(3 + index % 3, 10.0 + 4.3 * (index % 5));
      phase = 0.04 * (index / 2) + 0.007 * index;
      if (index >= 20) begin
        phase = 0.55 + 0.1 * (index - 20);
      end
      release_delay = (index % 3 == 2) ? 3.0 * FAST_PERIOD + 1.3 * (index % 4) : 0.3;
      capture(index % 2 == 0 ? 0 : 1, phase, release_delay);
    end
    shift(4, 17.0);

    // back to func, test_mode ahead of scan_en
    #13.7;
    test_mode = 1'b0;
    #(2.0 * FAST_PERIOD + 3.1);
    scan_en = 1'b0;
    check_func(16);

    summary(0);
    summary(1);
    if (failures == 0) begin
      $display("OCC CHECK PASS");
    end else begin
      $display("OCC CHECK FAIL");
    end
    $finish;
  end

endmodule
