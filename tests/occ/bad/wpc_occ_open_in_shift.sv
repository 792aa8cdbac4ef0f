// deliberate test bug: the fast clock gate stays open through shift, so the mux can switch with its fast input high
module wpc_occ (
  input  logic clk_fast,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic select,
  output logic clk_out
);

  logic capture_request;
  logic capture_level;
  logic [1:0] capture_history;
  logic capture_window;
  logic gate_enable;
  logic fast_gated;
  logic scan_select;

  // capture request
  assign capture_request = select & ~scan_en;

  wpc_sync u_capture_sync (
    .clk  (clk_fast),
    .rst_n(test_mode),
    .d    (capture_request),
    .q    (capture_level)
  );

  // two-cycle window
  always_ff @(posedge clk_fast or negedge test_mode) begin
    if (!test_mode) begin
      capture_history <= 2'b00;
    end else begin
      capture_history <= {capture_history[0], capture_level};
    end
  end

  assign capture_window = capture_level & ~capture_history[1];

  // fast clock gate
  assign gate_enable = ~test_mode | scan_en | capture_window;

  sky130_fd_sc_hd__sdlclkp_4 u_fast_gate (
    .CLK (clk_fast),
    .GATE(gate_enable),
    .SCE (1'b0),
    .GCLK(fast_gated)
  );

  // test clock mux
  assign scan_select = test_mode & scan_en;

  wpc_clock_mux u_clock_mux (
    .clk0   (fast_gated),
    .clk1   (scan_clk),
    .select (scan_select),
    .clk_out(clk_out)
  );

endmodule
