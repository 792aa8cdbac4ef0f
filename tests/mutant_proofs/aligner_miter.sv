module aligner_miter (
    input logic clk,
    input logic rst_n,
    input logic loc_valid,
    input logic [3:0] loc_pending,
    input logic [3:0] first_found,
    input logic [3:0] first_rising,
    input logic [3:0][5:0] first_pos,
    input logic [3:0] last_found,
    input logic [3:0] last_rising,
    input logic [3:0][5:0] last_pos,
    input logic [3:0][5:0] end_sample,
    input logic arm,
    input logic stop,
    input logic clear_missed,
    input logic [14:0] prbs_seed,
    input logic [15:0] data_words,
    input logic [15:0] sync_timeout,
    input logic [5:0] loss_threshold,
    input logic [31:0][7:0] targets,
    input logic [7:0] reference,
    input logic acc_first
);

    typedef struct packed {
        logic loc_flush;
        logic err_valid;
        logic [11:0] err_sum;
        logic err_first;
        logic [3:0] upd_valid;
        logic [3:0][4:0] upd_ctx;
        logic [3:0][3:0] upd_shift_bin;
        logic [3:0][2:0] upd_peak_bin;
        logic pass_done;
        logic pass_error;
        logic [1:0] pass_error_cause;
        logic sync_found;
        logic [31:0] missed_count;
        logic [31:0] data_cycles;
        logic [31:0] data_word_count;
        logic [3:0] loop_latency;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // the last crossing of lane 1 as the mutant locator gives it
    logic [3:0] mutant_last_found;

    always_comb begin
        mutant_last_found = last_found;
`ifdef LAST_FOUND_FROM_FIRST
        mutant_last_found[1] = first_found[1];
`endif
    end

    wpc_aligner u_original (
        .clk(clk),
        .rst_n(rst_n),
        .loc_valid(loc_valid),
        .loc_pending(loc_pending),
        .first_found(first_found),
        .first_rising(first_rising),
        .first_pos(first_pos),
        .last_found(last_found),
        .last_rising(last_rising),
        .last_pos(last_pos),
        .end_sample(end_sample),
        .arm(arm),
        .stop(stop),
        .clear_missed(clear_missed),
        .prbs_seed(prbs_seed),
        .data_words(data_words),
        .sync_timeout(sync_timeout),
        .loss_threshold(loss_threshold),
        .targets(targets),
        .reference(reference),
        .acc_first(acc_first),
        .loc_flush(original.loc_flush),
        .err_valid(original.err_valid),
        .err_sum(original.err_sum),
        .err_first(original.err_first),
        .upd_valid(original.upd_valid),
        .upd_ctx(original.upd_ctx),
        .upd_shift_bin(original.upd_shift_bin),
        .upd_peak_bin(original.upd_peak_bin),
        .pass_done(original.pass_done),
        .pass_error(original.pass_error),
        .pass_error_cause(original.pass_error_cause),
        .sync_found(original.sync_found),
        .missed_count(original.missed_count),
        .data_cycles(original.data_cycles),
        .data_word_count(original.data_word_count),
        .loop_latency(original.loop_latency)
    );

    wpc_aligner_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .loc_valid(loc_valid),
        .loc_pending(loc_pending),
        .first_found(first_found),
        .first_rising(first_rising),
        .first_pos(first_pos),
        .last_found(mutant_last_found),
        .last_rising(last_rising),
        .last_pos(last_pos),
        .end_sample(end_sample),
        .arm(arm),
        .stop(stop),
        .clear_missed(clear_missed),
        .prbs_seed(prbs_seed),
        .data_words(data_words),
        .sync_timeout(sync_timeout),
        .loss_threshold(loss_threshold),
        .targets(targets),
        .reference(reference),
        .acc_first(acc_first),
        .loc_flush(mutant.loc_flush),
        .err_valid(mutant.err_valid),
        .err_sum(mutant.err_sum),
        .err_first(mutant.err_first),
        .upd_valid(mutant.upd_valid),
        .upd_ctx(mutant.upd_ctx),
        .upd_shift_bin(mutant.upd_shift_bin),
        .upd_peak_bin(mutant.upd_peak_bin),
        .pass_done(mutant.pass_done),
        .pass_error(mutant.pass_error),
        .pass_error_cause(mutant.pass_error_cause),
        .sync_found(mutant.sync_found),
        .missed_count(mutant.missed_count),
        .data_cycles(mutant.data_cycles),
        .data_word_count(mutant.data_word_count),
        .loop_latency(mutant.loop_latency)
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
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

    // locator outputs, as the locator proofs show them
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        if (loc_valid && last_found[1]) begin
            assume (first_found[1]);
        end
        if (loc_valid && first_found[1] && !last_found[1]) begin
            assume (last_rising[1] == first_rising[1]);
            assume (last_pos[1] == first_pos[1]);
        end
        if (seen && !loc_valid) begin
            assume (end_sample == seen_end_sample);
        end
    end

    // registers of both copies, the base of the induction
    // every register not named under a mutant below is the same in both copies
    localparam logic [1:0] COLLECT = 2'd2;

    `define SAME(name) assert (u_mutant.name == u_original.name)

    always_comb begin
        `SAME(held_first_found);
        `SAME(held_first_rising);
        `SAME(held_first_pos);
        `SAME(held_last_rising);
        `SAME(held_last_pos);
        `SAME(before_found);
        `SAME(before_rising);
        `SAME(before_pos);
        `SAME(history);
        `SAME(history_words);
        `SAME(state);
        `SAME(search_timer);
        `SAME(sync_found);
        `SAME(prbs);
        `SAME(expected_held);
        `SAME(expected_before);
        `SAME(first_lane);
        `SAME(remaining);
        `SAME(loss_count);
        `SAME(run_words);
        `SAME(first_pending);
        `SAME(pass_error);
        `SAME(pass_error_cause);
        `SAME(stage8_valid);
        `SAME(stage8_first);
        `SAME(stage8_last);
        `SAME(stage8_matched);
        `SAME(stage8_missed);
        `SAME(stage8_shift);
        `SAME(stage8_ctx);
        `SAME(stage8_target);
        `SAME(upd_valid);
        `SAME(upd_ctx);
        `SAME(upd_shift_bin);
        `SAME(err_valid);
        `SAME(err_sum);
        `SAME(err_first);
        `SAME(stage9_last);
        `SAME(pass_done);
        `SAME(missed_count);
        `SAME(data_cycles);
        `SAME(data_word_count);
        `SAME(latency_running);
        `SAME(latency_count);
        `SAME(loop_latency);
`ifndef LAST_FOUND_FROM_FIRST
        `SAME(held_last_found);
`endif
`ifndef END_SAMPLE_EVERY_CYCLE
        `SAME(held_end_sample);
        `SAME(stage8_peak_bin);
        `SAME(upd_peak_bin);
`endif
    end

`ifdef LAST_FOUND_FROM_FIRST
    // the mutant holds lane 1's first crossing as its last, which differs only where the
    // original holds a single crossing with equal first and last
    always_comb begin
        assert (u_mutant.held_last_found[1] == u_original.held_first_found[1]);
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != 1) begin
                `SAME(held_last_found[lane]);
            end
        end
        if (u_original.held_last_found[1]) begin
            assert (u_original.held_first_found[1]);
        end
        if (u_original.held_first_found[1] && !u_original.held_last_found[1]) begin
            assert (u_original.held_last_rising[1] == u_original.held_first_rising[1]);
            assert (u_original.held_last_pos[1] == u_original.held_first_pos[1]);
        end
    end
`endif

`ifdef END_SAMPLE_EVERY_CYCLE
    // the mutant's end samples differ only before the first locator word after a reset,
    // and nothing is collected or binned before it
    always_comb begin
        if (seen) begin
            assert (u_original.held_end_sample == seen_end_sample);
            `SAME(held_end_sample);
        end
        if (u_original.state == COLLECT) begin
            assert (seen);
        end
        if (u_original.stage8_valid) begin
            `SAME(stage8_peak_bin);
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (u_original.upd_valid[lane]) begin
                `SAME(upd_peak_bin[lane]);
            end
        end
    end
`endif

    // outputs
    // each bank takes context and bins only with its upd_valid
    outputs_t compared;

    always_comb begin
        compared = mutant;
        for (int lane = 0; lane < 4; lane++) begin
            if (!original.upd_valid[lane]) begin
                compared.upd_ctx[lane] = original.upd_ctx[lane];
                compared.upd_shift_bin[lane] = original.upd_shift_bin[lane];
                compared.upd_peak_bin[lane] = original.upd_peak_bin[lane];
            end
        end
        assert (compared == original);
    end

endmodule
