module wpc_reset_flag (
    input  logic clk,
    input  logic rst_n,
    input  logic acknowledge,
    output logic in_reset
);

    logic acknowledged;

    wpc_sync u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledged)
    );

    // set with the domain reset, cleared once the receiver has seen it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
        end else if (acknowledged) begin
            in_reset <= 1'b0;
        end
    end

endmodule
