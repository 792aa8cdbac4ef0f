module wpc_code_table (
    input  logic clk,
    input  logic test_enable,
    input  logic write_en,
    input  logic [4:0] write_index,
    input  logic [6:0] write_data,
    output logic [31:0][6:0] codes
);

    // one gate per entry, so the entries need no load muxes
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic entry_clk;
        logic [6:0] code;

        wpc_clock_gate u_clock_gate (
            .clk(clk),
            .enable(write_en && write_index == 5'(entry)),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            code <= write_data;
        end

        assign codes[entry] = code;
    end

endmodule
