module wpc_code_table (
    input  logic clk,
    input  logic rst_n,
    input  logic test_enable,
    input  logic write_en,
    input  logic [4:0] write_index,
    input  logic [6:0] write_data,
    output logic [31:0][6:0] codes
);

    logic port_enable;
    logic [4:0] port_index;
    logic [6:0] port_data;

    // write port registered at the table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
        end else begin
            port_enable <= write_en;
        end
    end

    always_ff @(posedge clk) begin
        port_index <= write_index;
        port_data <= write_data;
    end

    // one gate per entry, so the entries need no load muxes
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic entry_clk;
        logic [6:0] code;

        wpc_clock_gate u_clock_gate (
            .clk(clk),
            .enable(port_enable && port_index == 5'(entry)),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            code <= port_data;
        end

        assign codes[entry] = code;
    end

endmodule
