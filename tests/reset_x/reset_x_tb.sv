`timescale 1ns/1ps

module reset_x_tb;

  localparam real FAST_PERIOD = 11.11;
  localparam real SLOW_PERIOD = 50.0;
  localparam real RESET_TIME = 4 * SLOW_PERIOD + 3.0;
  localparam real SETTLE_TIME = 300.0;
  localparam int ACCESS_CYCLES = 40;
  localparam int CALIBRATION_CYCLES = 1000;

  logic clk_rd;
  logic clk_wr;
  logic clk_reg;
  logic scan_clk;
  logic rst_rd_n;
  logic rst_wr_n;
  logic rst_reg_n;
  logic rd_valid;
  logic [23:0] rd_sample;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic test_mode;
  logic test_occ_sel;
  logic [7:0] scan_in;

  logic wr_gate;
  logic [3:0] wr_nrz;
  logic [15:0] wr_precomp;
  logic [11:0] wr_overshoot;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic stat_busy;
  logic stat_done;
  logic stat_error;
  logic [7:0] scan_out;

  gumi_wpc dut (
    .rd_sample   (rd_sample),
    .rd_valid    (rd_valid),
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

  // clocks, mutually asynchronous
  initial begin
    clk_rd = 1'b0;
    forever #(FAST_PERIOD / 2.0) clk_rd = ~clk_rd;
  end

  initial begin
    clk_wr = 1'b0;
    #(3.3);
    forever #(FAST_PERIOD / 2.0) clk_wr = ~clk_wr;
  end

  initial begin
    clk_reg = 1'b0;
    #(7.0);
    forever #(SLOW_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    scan_clk = 1'b0;
    #(19.0);
    forever #(SLOW_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  int failures;

  // icarus 13 returns 1 from $isunknown on some concatenations of known bits
  function automatic bit is_unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL reset_x: %s at %0.2f ns", text, $realtime);
  endfunction

  // port monitors, sampled at the falling edge of each port's clock
  bit in_reset;
  int reg_edges;
  int reg_reset_edges;
  int ack_edges;
  int wr_edges;
  int wr_reset_edges;
  int gate_edges;
  int scan_edges;
  int reg_faults;
  int data_faults;
  int wr_faults;
  int field_faults;
  int scan_faults;
  logic [3:0] reg_pins;
  logic [31:0] field_pins;

  assign reg_pins = {reg_ack, stat_busy, stat_done, stat_error};
  assign field_pins = {wr_nrz, wr_precomp, wr_overshoot};

  always @(negedge clk_reg) begin
    if (in_reset) begin
      reg_reset_edges++;
      if (reg_pins !== 4'b0000) begin
        if (reg_faults == 0) fail($sformatf("reg_ack, stat_busy, stat_done, stat_error %b during reset", reg_pins));
        reg_faults++;
      end
    end else begin
      reg_edges++;
      if (is_unknown(reg_pins)) begin
        if (reg_faults == 0) fail($sformatf("reg_ack, stat_busy, stat_done, stat_error %b", reg_pins));
        reg_faults++;
      end
      if (reg_ack === 1'b1) begin
        ack_edges++;
        if (is_unknown(reg_rdata)) begin
          if (data_faults == 0) fail($sformatf("reg_rdata %h with reg_ack high", reg_rdata));
          data_faults++;
        end
      end
    end
  end

  always @(negedge clk_wr) begin
    if (in_reset) begin
      wr_reset_edges++;
      if (wr_gate !== 1'b0) begin
        if (wr_faults == 0) fail($sformatf("wr_gate %b during reset", wr_gate));
        wr_faults++;
      end
    end else begin
      wr_edges++;
      if (is_unknown(wr_gate)) begin
        if (wr_faults == 0) fail($sformatf("wr_gate %b", wr_gate));
        wr_faults++;
      end
      if (wr_gate === 1'b1) begin
        gate_edges++;
        if (is_unknown(field_pins)) begin
          if (field_faults == 0) fail($sformatf("wr_nrz, wr_precomp, wr_overshoot %h with wr_gate high", field_pins));
          field_faults++;
        end
      end
    end
  end

  // scan_out is gated by scan_en, so it must stay low in func mode, reset included
  always @(negedge clk_rd) begin
    scan_edges++;
    if (scan_out !== 8'h00) begin
      if (scan_faults == 0) fail($sformatf("scan_out %b with scan_en low", scan_out));
      scan_faults++;
    end
  end

  // internal control state
  task automatic check_state(string moment);
    int unknown;
    unknown = 0;
    if (is_unknown({dut.u_sequencer.state, dut.u_sequencer.running, dut.u_sequencer.pass_req, dut.u_sequencer.end_req})) begin
      fail($sformatf("sequencer state %b, running %b, pass_req %b, end_req %b %s", dut.u_sequencer.state,
        dut.u_sequencer.running, dut.u_sequencer.pass_req, dut.u_sequencer.end_req, moment));
      unknown++;
    end
    if (is_unknown({dut.u_writer.state, dut.u_writer.part, dut.u_writer.pass_ack})) begin
      fail($sformatf("writer state %b, part %b, pass_ack %b %s", dut.u_writer.state, dut.u_writer.part,
        dut.u_writer.pass_ack, moment));
      unknown++;
    end
    if (is_unknown({dut.u_regs.busy, dut.u_regs.done, dut.u_regs.error, dut.u_regs.access_error,
        dut.u_regs.bridge_req, dut.u_regs.end_ack})) begin
      fail($sformatf("register block busy %b, done %b, error %b, access_error %b, bridge_req %b, end_ack %b %s",
        dut.u_regs.busy, dut.u_regs.done, dut.u_regs.error, dut.u_regs.access_error, dut.u_regs.bridge_req,
        dut.u_regs.end_ack, moment));
      unknown++;
    end
    if (is_unknown({dut.u_rd_regs.bridge_ack, dut.u_rd_regs.armed, dut.u_rd_regs.waiting})) begin
      fail($sformatf("bridge end bridge_ack %b, armed %b, waiting %b %s", dut.u_rd_regs.bridge_ack,
        dut.u_rd_regs.armed, dut.u_rd_regs.waiting, moment));
      unknown++;
    end
    if (is_unknown({dut.u_rd_reset_flag.in_reset, dut.u_wr_reset_flag_rd.in_reset, dut.u_wr_reset_flag_reg.in_reset})) begin
      fail($sformatf("in-reset flags %b %s", {dut.u_rd_reset_flag.in_reset, dut.u_wr_reset_flag_rd.in_reset,
        dut.u_wr_reset_flag_reg.in_reset}, moment));
      unknown++;
    end
    if (unknown == 0) begin
      $display("PASS reset_x: sequencer, writer, register block, bridge and in-reset flags known %s", moment);
    end
  endtask

  // register access, address and data unknown outside the request
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACCESS_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack to the access at %h", address));
      read_data = 'x;
    end
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input string name, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 'x, value);
    if ((value & mask) === (expected & mask)) begin
      $display("PASS reset_x: %s reads %h", name, value);
    end else begin
      fail($sformatf("%s reads %h, %h expected under mask %h", name, value, expected, mask));
    end
  endtask

  initial begin : watchdog
    #(100000.0);
    $display("FAIL reset_x: simulation time limit reached");
    $display("RESET X CHECK FAIL");
    $finish;
  end

  initial begin : stimulus
    logic [31:0] unused;
    int cycles;

    failures = 0;
    in_reset = 1'b1;

    // func mode, data and address inputs unknown while their qualifiers are low
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_occ_sel = 1'b0;
    scan_in = '0;
    rd_valid = 1'b0;
    rd_sample = 'x;
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    rst_rd_n = 1'b0;
    rst_wr_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_TIME / 2.0);
    check_state("during reset");
    #(RESET_TIME / 2.0);

    // release
    in_reset = 1'b0;
    rst_rd_n = 1'b1;
    rst_wr_n = 1'b1;
    rst_reg_n = 1'b1;
    #(SETTLE_TIME);
    check_state($sformatf("%0.0f ns after reset", SETTLE_TIME));

    // reset values through the port
    expect_read(8'h00, "IDENT", 32'hffff_ffff, 32'h5750_4301);
    expect_read(8'h01, "STATUS", 32'hffff_ffff, 32'h0000_0000);
    expect_read(8'h02, "INT_ENABLE", 32'hffff_ffff, 32'h0000_0003);
    expect_read(8'h11, "PASS_CONFIG", 32'hffff_ffff, 32'h0000_0041);
    expect_read(8'h18, "SEQ_STATUS", 32'h00f0_0007, 32'h0000_0000);

    // a short calibration that times out in sync search, so that wr_gate and stat_ pins move
    access(1'b1, 8'h12, 32'd4, unused);
    access(1'b1, 8'h13, 32'd2, unused);
    access(1'b1, 8'h15, 32'd64, unused);
    access(1'b1, 8'h10, 32'h1, unused);
    cycles = 0;
    while (stat_busy !== 1'b1 && cycles < 20) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (stat_busy !== 1'b1) fail("stat_busy did not rise after START");
    cycles = 0;
    while (stat_busy !== 1'b0 && cycles < CALIBRATION_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    @(negedge clk_reg);
    if ({stat_busy, stat_done, stat_error} === 3'b001) begin
      $display("PASS reset_x: calibration ended with stat_error after %0d clk_reg cycles", cycles);
    end else begin
      fail($sformatf("stat_busy, stat_done, stat_error %b after the calibration", {stat_busy, stat_done, stat_error}));
    end
    expect_read(8'h18, "SEQ_STATUS", 32'h00f0_0007, 32'h0010_0000);
    check_state("after the calibration");

    // port summary
    if (reg_faults == 0) begin
      $display("PASS reset_x: reg_ack and stat_ pins low at %0d clk_reg edges in reset, known at %0d after", reg_reset_edges, reg_edges);
    end else begin
      fail($sformatf("reg_ack or stat_ pins wrong at %0d of %0d clk_reg edges", reg_faults, reg_reset_edges + reg_edges));
    end
    if (ack_edges == 0) begin
      fail("reg_ack never high");
    end else if (data_faults == 0) begin
      $display("PASS reset_x: reg_rdata known at all %0d clk_reg edges with reg_ack high", ack_edges);
    end else begin
      fail($sformatf("reg_rdata unknown at %0d of %0d clk_reg edges with reg_ack high", data_faults, ack_edges));
    end
    if (wr_faults == 0) begin
      $display("PASS reset_x: wr_gate low at %0d clk_wr edges in reset, known at %0d after", wr_reset_edges, wr_edges);
    end else begin
      fail($sformatf("wr_gate wrong at %0d of %0d clk_wr edges", wr_faults, wr_reset_edges + wr_edges));
    end
    if (gate_edges == 0) begin
      fail("wr_gate never high");
    end else if (field_faults == 0) begin
      $display("PASS reset_x: wr_nrz, wr_precomp, wr_overshoot known at all %0d clk_wr edges with wr_gate high", gate_edges);
    end else begin
      fail($sformatf("wr_ outputs unknown at %0d of %0d clk_wr edges with wr_gate high", field_faults, gate_edges));
    end
    if (scan_faults == 0) begin
      $display("PASS reset_x: scan_out low at all %0d clk_rd edges", scan_edges);
    end else begin
      fail($sformatf("scan_out high or unknown at %0d of %0d clk_rd edges", scan_faults, scan_edges));
    end

    if (failures == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL");
    end
    $finish;
  end

endmodule
