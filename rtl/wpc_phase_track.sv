module wpc_phase_track (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic err_valid,
  input  logic [11:0] err_sum,
  input  logic err_first,
  input  logic [3:0] loop_gain,
  output logic [7:0] reference,
  output logic acc_first
);

  logic [15:0] acc;
  logic [19:0] step;
  logic [20:0] sum;
  logic [15:0] acc_next;

  // error scaled by 2^(8 - min(loop_gain, 8))
  always_comb begin
    if (loop_gain >= 4'd8) begin
      step = {{8{err_sum[11]}}, err_sum};
    end else begin
      step = {{8{err_sum[11]}}, err_sum} << (4'd8 - loop_gain);
    end
    sum = {{5{acc[15]}}, acc} + {step[19], step};
    if (sum[20:15] != {6{sum[20]}}) begin
      acc_next = sum[20] ? 16'h8000 : 16'h7FFF;
    end else begin
      acc_next = sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      acc_first <= 1'b0;
    end else if (clear) begin
      acc <= '0;
      acc_first <= 1'b0;
    end else begin
      if (err_valid) begin
        acc <= acc_next;
      end
      acc_first <= err_valid && err_first;
    end
  end

  assign reference = acc[15:8];

endmodule
