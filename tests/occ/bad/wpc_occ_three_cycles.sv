// deliberate test bug: the capture window lasts three fast cycles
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
  logic [2:0] capture_history;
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

  // three-cycle window
  always_ff @(posedge clk_fast or negedge test_mode) begin
    if (!test_mode) begin
      capture_history <= 3'b000;
    end else begin
      capture_history <= {capture_history[1:0], capture_level};
    end
  end

  assign capture_window = capture_level & ~capture_history[2];

  // fast clock gate
  // scan_en also closes the gate, so that test_mode can change with the fast input of the mux held low
  assign gate_enable = ~scan_en & (~test_mode | capture_window);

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
