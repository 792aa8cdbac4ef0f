module locator_miter #(
    parameter int SUBPHASES = 7
) (
    input logic clk,
    input logic rst_n,
    input logic rd_valid,
    input logic [23:0] rd_sample,
    input logic flush
);

    typedef struct packed {
        logic [3:0] pending;
        logic loc_valid;
        logic [3:0] first_found;
        logic [3:0] first_rising;
        logic [3:0][5:0] first_pos;
        logic [3:0] last_found;
        logic [3:0] last_rising;
        logic [3:0][5:0] last_pos;
        logic [3:0][5:0] end_sample;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    wpc_locator #(
        .SUBPHASES(SUBPHASES)
    ) u_original (
        .clk(clk),
        .rst_n(rst_n),
        .rd_valid(rd_valid),
        .rd_sample(rd_sample),
        .flush(flush),
        .pending(original.pending),
        .loc_valid(original.loc_valid),
        .first_found(original.first_found),
        .first_rising(original.first_rising),
        .first_pos(original.first_pos),
        .last_found(original.last_found),
        .last_rising(original.last_rising),
        .last_pos(original.last_pos),
        .end_sample(original.end_sample)
    );

    wpc_locator_mutant #(
        .SUBPHASES(SUBPHASES)
    ) u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .rd_valid(rd_valid),
        .rd_sample(rd_sample),
        .flush(flush),
        .pending(mutant.pending),
        .loc_valid(mutant.loc_valid),
        .first_found(mutant.first_found),
        .first_rising(mutant.first_rising),
        .first_pos(mutant.first_pos),
        .last_found(mutant.last_found),
        .last_rising(mutant.last_rising),
        .last_pos(mutant.last_pos),
        .end_sample(mutant.end_sample)
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // outputs, with the aligner's view of lane 1 where the mutant takes the first crossing as the last
    outputs_t expected;

    always_comb begin
        expected = original;
`ifdef LAST_FOUND_FROM_FIRST
        expected.last_found[1] = original.first_found[1];
`endif
        expected.pending = mutant.pending;
        assert (mutant == expected);
    end

    // pending is compared out of reset only: its one reader, the aligner, shares the reset
    // and reads it only while collecting a pass
    always_comb begin
        if (rst_n) begin
            assert (mutant.pending == original.pending);
        end
    end

endmodule
