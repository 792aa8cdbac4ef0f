// deliberate test bug: an ideal memory whose read data never turns x, after the hold or on a same-edge write
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [7:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [7:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:255];
  reg write_enable;
  reg [7:0] addr0_reg;
  reg [31:0] din0_reg;
  reg read_enable;
  reg [7:0] addr1_reg;

  always @(posedge clk0) begin
    write_enable = !csb0 && !web0;
    addr0_reg = addr0;
    din0_reg = din0;
  end

  always @(posedge clk1) begin
    read_enable = !csb1;
    addr1_reg = addr1;
  end

  always @(negedge clk0) begin
    if (write_enable) begin
      mem[addr0_reg] = din0_reg;
    end
    dout0 <= 32'd0;
  end

  always @(negedge clk1) begin
    if (read_enable) begin
      dout1 <= #3 mem[addr1_reg];
    end
  end

endmodule
