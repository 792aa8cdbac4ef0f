`timescale 1ns/1ps

module sram_model_tb;

  localparam real PERIOD = 11.11;
  localparam real HALF = PERIOD / 2.0;
  localparam logic [31:0] FIRST_WORD = 32'h1234_5678;
  localparam logic [31:0] SECOND_WORD = 32'h0bad_cafe;
  localparam logic [31:0] THIRD_WORD = 32'h5555_aaaa;

  logic clk;
  logic write_csb;
  logic [8:0] write_addr;
  logic [31:0] write_data;
  logic read_csb;
  logic [8:0] read_addr;
  logic [31:0] large_dout0;
  logic [31:0] large_dout1;
  logic [31:0] small_dout0;
  logic [31:0] small_dout1;
  bit four_state;
  int failures;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_large (
    .clk0  (clk),
    .csb0  (write_csb),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (large_dout0),
    .clk1  (clk),
    .csb1  (read_csb),
    .addr1 (read_addr),
    .dout1 (large_dout1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_small (
    .clk0  (clk),
    .csb0  (write_csb),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_addr[7:0]),
    .din0  (write_data),
    .dout0 (small_dout0),
    .clk1  (clk),
    .csb1  (read_csb),
    .addr1 (read_addr[7:0]),
    .dout1 (small_dout1)
  );

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF) clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #(200 * PERIOD);
    $display("FAIL sram model: watchdog");
    $finish;
  end

  // two-state simulation turns x into a plain value, so there only a mismatch with every written word is checked
  function automatic bit is_undefined(logic [31:0] value);
    if (four_state) begin
      return value === 32'bx;
    end
    return value !== FIRST_WORD && value !== SECOND_WORD && value !== THIRD_WORD;
  endfunction

  task automatic check(string name, bit ok);
    if (ok) begin
      $display("PASS sram model: %s", name);
    end else begin
      $display("FAIL sram model: %s (32x512 %h, 32x256 %h) at %0t", name, large_dout1, small_dout1, $time);
      failures = failures + 1;
    end
  endtask

  // inputs change on the falling edge
  task automatic drive(logic write_select, logic [8:0] write_address, logic [31:0] data,
                       logic read_select, logic [8:0] read_address);
    @(negedge clk);
    write_csb = ~write_select;
    write_addr = write_address;
    write_data = data;
    read_csb = ~read_select;
    read_addr = read_address;
  endtask

  initial begin
    four_state = $test$plusargs("four_state");
    failures = 0;
    write_csb = 1'b1;
    read_csb = 1'b1;
    write_addr = '0;
    write_data = '0;
    read_addr = '0;

    // write, then read one edge later
    drive(1'b1, 9'd17, FIRST_WORD, 1'b0, 9'd0);
    drive(1'b0, 9'd0, 32'd0, 1'b1, 9'd17);
    drive(1'b0, 9'd0, 32'd0, 1'b0, 9'd0);
    #2.9;
    check("read data not out before 3 ns after the falling edge", is_undefined(large_dout1) && is_undefined(small_dout1));
    #0.2;
    check("read after write one edge later returns the new word", large_dout1 === FIRST_WORD && small_dout1 === FIRST_WORD);

    // hold after the next rising edge
    @(posedge clk);
    #0.9;
    check("read data held 0.9 ns after the next rising edge", large_dout1 === FIRST_WORD && small_dout1 === FIRST_WORD);
    #0.2;
    check("read data x 1.1 ns after the next rising edge", is_undefined(large_dout1) && is_undefined(small_dout1));

    // write and read of one word on the same edge
    drive(1'b1, 9'd17, SECOND_WORD, 1'b1, 9'd17);
    drive(1'b0, 9'd0, 32'd0, 1'b1, 9'd17);
    #3.1;
    check("same-edge read of the written word returns x", is_undefined(large_dout1) && is_undefined(small_dout1));

    // same edge, other word
    drive(1'b1, 9'd200, THIRD_WORD, 1'b1, 9'd17);
    #3.1;
    check("next read returns the word written on the shared edge", large_dout1 === SECOND_WORD && small_dout1 === SECOND_WORD);
    drive(1'b0, 9'd0, 32'd0, 1'b1, 9'd200);
    #3.1;
    check("same-edge read of another word returns its data", large_dout1 === SECOND_WORD && small_dout1 === SECOND_WORD);

    // deselected write
    drive(1'b0, 9'd200, FIRST_WORD, 1'b0, 9'd0);
    #3.1;
    check("read of the other word written on a shared edge", large_dout1 === THIRD_WORD && small_dout1 === THIRD_WORD);
    drive(1'b0, 9'd0, 32'd0, 1'b1, 9'd200);
    drive(1'b0, 9'd0, 32'd0, 1'b0, 9'd0);
    #3.1;
    check("write with csb0 high leaves the word", large_dout1 === THIRD_WORD && small_dout1 === THIRD_WORD);

    if (failures == 0) begin
      $display("SRAM MODEL PASS");
    end else begin
      $display("SRAM MODEL FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
