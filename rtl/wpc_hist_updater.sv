module wpc_hist_updater #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  update_en,
  input  logic [ADDR_WIDTH-1:0] update_addr,
  input  logic                  clear_en,
  input  logic [ADDR_WIDTH-1:0] clear_addr,
  input  logic                  read_en,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic                  read_valid,
  output logic [31:0]           read_data,
  output logic                  sram_read_csb,
  output logic [ADDR_WIDTH-1:0] sram_read_addr,
  input  logic [31:0]           sram_read_data,
  output logic                  sram_write_csb,
  output logic [ADDR_WIDTH-1:0] sram_write_addr,
  output logic [31:0]           sram_write_data
);

  logic                  address_update;
  logic                  address_clear;
  logic                  address_read;
  logic                  address_csb;
  logic [ADDR_WIDTH-1:0] address;

  logic                  access_update;
  logic                  access_clear;
  logic                  access_read;
  logic [ADDR_WIDTH-1:0] access_addr;

  logic                  capture_update;
  logic                  capture_clear;
  logic                  capture_read;
  logic [ADDR_WIDTH-1:0] capture_addr;
  logic [31:0]           capture_word;
  logic                  hit_write;
  logic                  hit_second;
  logic                  hit_third;

  logic                  write_csb;
  logic [ADDR_WIDTH-1:0] write_addr;
  logic [31:0]           write_word;

  logic                  second_write;
  logic [ADDR_WIDTH-1:0] second_addr;
  logic [31:0]           second_word;
  logic [31:0]           third_word;

  logic [31:0]           selected;
  logic [31:0]           write_in;

  // address stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_update <= 1'b0;
      address_clear <= 1'b0;
      address_read <= 1'b0;
      address_csb <= 1'b1;
    end else begin
      address_update <= update_en;
      address_clear <= clear_en && !update_en;
      address_read <= read_en && !update_en && !clear_en;
      address_csb <= !(update_en || (read_en && !clear_en));
    end
  end

  always_ff @(posedge clk) begin
    if (update_en) begin
      address <= update_addr;
    end else if (clear_en) begin
      address <= clear_addr;
    end else if (read_en) begin
      address <= read_addr;
    end
  end

  assign sram_read_csb = address_csb;
  assign sram_read_addr = address;

  // access stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_update <= 1'b0;
      access_clear <= 1'b0;
      access_read <= 1'b0;
    end else begin
      access_update <= address_update;
      access_clear <= address_clear;
      access_read <= address_read;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= address;
  end

  // capture stage and hits against the three older writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_update <= 1'b0;
      capture_clear <= 1'b0;
      capture_read <= 1'b0;
      hit_write <= 1'b0;
      hit_second <= 1'b0;
      hit_third <= 1'b0;
    end else begin
      capture_update <= access_update;
      capture_clear <= access_clear;
      capture_read <= access_read;
      hit_write <= access_update && (capture_update || capture_clear) && (access_addr == capture_addr);
      hit_second <= access_update && !write_csb && (access_addr == write_addr);
      hit_third <= access_update && second_write && (access_addr == second_addr);
    end
  end

  always_ff @(posedge clk) begin
    capture_addr <= access_addr;
    capture_word <= sram_read_data;
  end

  assign read_valid = capture_read;
  assign read_data = capture_word;

  // forwarding, newest first, then a saturating increment
  always_comb begin
    if (hit_write) begin
      selected = write_word;
    end else if (hit_second) begin
      selected = second_word;
    end else if (hit_third) begin
      selected = third_word;
    end else begin
      selected = capture_word;
    end
  end

  always_comb begin
    write_in = selected + 32'd1;
    if (&selected) begin
      write_in = selected;
    end
    if (capture_clear) begin
      write_in = '0;
    end
  end

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_csb <= 1'b1;
      second_write <= 1'b0;
    end else begin
      write_csb <= !(capture_update || capture_clear);
      second_write <= !write_csb;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= capture_addr;
    write_word <= write_in;
    second_addr <= write_addr;
    second_word <= write_word;
    third_word <= second_word;
  end

  assign sram_write_csb = write_csb;
  assign sram_write_addr = write_addr;
  assign sram_write_data = write_word;

endmodule
