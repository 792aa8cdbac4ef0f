module locator_outputs #(
    parameter int SUBPHASES = 7
) (
    input logic clk,
    input logic rst_n,
    input logic rd_valid,
    input logic [23:0] rd_sample,
    input logic flush
);

    logic [3:0] pending;
    logic loc_valid;
    logic [3:0] first_found;
    logic [3:0] first_rising;
    logic [3:0][5:0] first_pos;
    logic [3:0] last_found;
    logic [3:0] last_rising;
    logic [3:0][5:0] last_pos;
    logic [3:0][5:0] end_sample;

    wpc_locator #(
        .SUBPHASES(SUBPHASES)
    ) u_locator (
        .clk(clk),
        .rst_n(rst_n),
        .rd_valid(rd_valid),
        .rd_sample(rd_sample),
        .flush(flush),
        .pending(pending),
        .loc_valid(loc_valid),
        .first_found(first_found),
        .first_rising(first_rising),
        .first_pos(first_pos),
        .last_found(last_found),
        .last_rising(last_rising),
        .last_pos(last_pos),
        .end_sample(end_sample)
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

    // locator word since reset, and its end samples
    logic seen;
    logic [3:0][5:0] seen_end_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen <= 1'b0;
        end else if (loc_valid) begin
            seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (loc_valid) begin
            seen_end_sample <= end_sample;
        end
    end

    // a last crossing needs a first one, and a single crossing in lane 1 is both
    // a word without loc_valid repeats the end samples of the last word with it
    always_comb begin
        if (loc_valid && last_found[1]) begin
            assert (first_found[1]);
        end
        if (loc_valid && first_found[1] && !last_found[1]) begin
            assert (last_rising[1] == first_rising[1]);
            assert (last_pos[1] == first_pos[1]);
        end
        if (seen && !loc_valid) begin
            assert (end_sample == seen_end_sample);
        end
    end

endmodule
