module wpc_hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [4:0]  upd_ctx,
  input  logic [3:0]  upd_shift_bin,
  input  logic [2:0]  upd_peak_bin,
  input  logic        clear_en,
  input  logic [8:0]  clear_addr,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic        read_valid,
  output logic [31:0] shift_data,
  output logic [31:0] peak_data
);

  logic        shift_read_csb;
  logic [8:0]  shift_read_addr;
  logic [31:0] shift_read_data;
  logic        shift_write_csb;
  logic [8:0]  shift_write_addr;
  logic [31:0] shift_write_data;
  logic        shift_read_valid;

  logic        peak_read_csb;
  logic [7:0]  peak_read_addr;
  logic [31:0] peak_read_data;
  logic        peak_write_csb;
  logic [7:0]  peak_write_addr;
  logic [31:0] peak_write_data;
  logic        peak_read_valid;

  // shift bank, word {ctx, shift bin}
  wpc_hist_updater #(
    .ADDR_WIDTH(9)
  ) u_shift_updater (
    .clk             (clk),
    .rst_n           (rst_n),
    .update_en       (upd_valid),
    .update_addr     ({upd_ctx, upd_shift_bin}),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr),
    .read_en         (read_en),
    .read_addr       (read_addr),
    .read_valid      (shift_read_valid),
    .read_data       (shift_data),
    .sram_read_csb   (shift_read_csb),
    .sram_read_addr  (shift_read_addr),
    .sram_read_data  (shift_read_data),
    .sram_write_csb  (shift_write_csb),
    .sram_write_addr (shift_write_addr),
    .sram_write_data (shift_write_data)
  );

  wpc_sram_512x32 u_shift_sram (
    .clk        (clk),
    .write_csb  (shift_write_csb),
    .write_addr (shift_write_addr),
    .write_data (shift_write_data),
    .read_csb   (shift_read_csb),
    .read_addr  (shift_read_addr),
    .read_data  (shift_read_data)
  );

  // peak bank, word {ctx, peak bin}
  wpc_hist_updater #(
    .ADDR_WIDTH(8)
  ) u_peak_updater (
    .clk             (clk),
    .rst_n           (rst_n),
    .update_en       (upd_valid),
    .update_addr     ({upd_ctx, upd_peak_bin}),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr[7:0]),
    .read_en         (read_en),
    .read_addr       (read_addr[7:0]),
    .read_valid      (peak_read_valid),
    .read_data       (peak_data),
    .sram_read_csb   (peak_read_csb),
    .sram_read_addr  (peak_read_addr),
    .sram_read_data  (peak_read_data),
    .sram_write_csb  (peak_write_csb),
    .sram_write_addr (peak_write_addr),
    .sram_write_data (peak_write_data)
  );

  wpc_sram_256x32 u_peak_sram (
    .clk        (clk),
    .write_csb  (peak_write_csb),
    .write_addr (peak_write_addr),
    .write_data (peak_write_data),
    .read_csb   (peak_read_csb),
    .read_addr  (peak_read_addr),
    .read_data  (peak_read_data)
  );

  // the updaters run in step, so the two flags agree
  assign read_valid = shift_read_valid && peak_read_valid;

endmodule
