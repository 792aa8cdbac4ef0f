module wpc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic clk0_nand;
  logic clk1_nand;

  // kit cells keep the mux as three nands through synthesis
  sky130_fd_sc_hd__inv_2 u_select_inv (
    .A(select),
    .Y(select_n)
  );

  sky130_fd_sc_hd__nand2_4 u_clk0_nand (
    .A(clk0),
    .B(select_n),
    .Y(clk0_nand)
  );

  sky130_fd_sc_hd__nand2_4 u_clk1_nand (
    .A(clk1),
    .B(select),
    .Y(clk1_nand)
  );

  sky130_fd_sc_hd__nand2_4 u_out_nand (
    .A(clk0_nand),
    .B(clk1_nand),
    .Y(clk_out)
  );

endmodule
