module writer_miter (
    input logic clk,
    input logic rst_n,
    input logic pass_req,
    input logic [7:0] preamble_words,
    input logic [15:0] data_words,
    input logic [14:0] original_seed,
    input logic [14:0] mutant_seed,
    input logic [31:0][6:0] codes
);

    typedef struct packed {
        logic pass_ack;
        logic wr_gate;
        logic [3:0] wr_nrz;
        logic [15:0] wr_precomp;
        logic [11:0] wr_overshoot;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    wpc_writer u_original (
        .clk(clk),
        .rst_n(rst_n),
        .pass_req(pass_req),
        .preamble_words(preamble_words),
        .data_words(data_words),
        .prbs_seed(original_seed),
        .codes(codes),
        .pass_ack(original.pass_ack),
        .wr_gate(original.wr_gate),
        .wr_nrz(original.wr_nrz),
        .wr_precomp(original.wr_precomp),
        .wr_overshoot(original.wr_overshoot)
    );

    wpc_writer_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .pass_req(pass_req),
        .preamble_words(preamble_words),
        .data_words(data_words),
        .prbs_seed(mutant_seed),
        .codes(codes),
        .pass_ack(mutant.pass_ack),
        .wr_gate(mutant.wr_gate),
        .wr_nrz(mutant.wr_nrz),
        .wr_precomp(mutant.wr_precomp),
        .wr_overshoot(mutant.wr_overshoot)
    );

    // held seeds
    // no clk_wr edge samples pass_req high with the seeds apart (task seed_handover, which
    // runs both sequencer copies and both writers on unrelated clocks). The assumption is
    // weaker still, and lets the seeds differ at such an edge if the next one samples
    // pass_req low.
    logic seeds_differed;

    always_ff @(posedge clk) begin
        seeds_differed <= pass_req && original_seed != mutant_seed;
    end

    always_comb begin
        if (seeds_differed) begin
            assume (!pass_req);
        end
    end

    // outputs
    always_comb begin
        assert (mutant == original);
    end

endmodule
