module sequencer_miter (
    input logic clk,
    input logic rst_n,
    input logic command_start,
    input logic command_measure,
    input logic command_abort,
    input logic command_read_only,
    input logic [3:0] pass_count,
    input logic [7:0] preamble_words,
    input logic [15:0] data_words,
    input logic [14:0] prbs_seed,
    input logic [5:0] overshoot_target,
    input logic [31:0][7:0] targets,
    input logic [31:0][6:0] codes,
    input logic [3:0] read_valid,
    input logic [3:0][31:0] shift_data,
    input logic [3:0][31:0] peak_data,
    input logic pass_done,
    input logic pass_error,
    input logic [1:0] pass_error_cause,
    input logic pass_ack,
    input logic wr_in_reset,
    input logic end_ack,
    input logic host_read_req,
    input logic [11:0] host_read_addr
);

    typedef struct packed {
        logic code_write_en;
        logic [4:0] code_write_index;
        logic [6:0] code_write_data;
        logic clear_en;
        logic [8:0] clear_addr;
        logic read_en;
        logic [8:0] read_addr;
        logic arm;
        logic stop;
        logic clear_missed;
        logic pass_req;
        logic [7:0] pass_preamble_words;
        logic [15:0] pass_data_words;
        logic [14:0] pass_prbs_seed;
        logic wr_reset_seen;
        logic end_req;
        logic end_done;
        logic end_error;
        logic running;
        logic [2:0] state;
        logic [1:0] iteration;
        logic [3:0] pass;
        logic [2:0] error_cause;
        logic host_read_valid;
        logic [31:0] host_read_data;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    wpc_sequencer u_original (
        .clk(clk),
        .rst_n(rst_n),
        .command_start(command_start),
        .command_measure(command_measure),
        .command_abort(command_abort),
        .command_read_only(command_read_only),
        .pass_count(pass_count),
        .preamble_words(preamble_words),
        .data_words(data_words),
        .prbs_seed(prbs_seed),
        .overshoot_target(overshoot_target),
        .targets(targets),
        .codes(codes),
        .code_write_en(original.code_write_en),
        .code_write_index(original.code_write_index),
        .code_write_data(original.code_write_data),
        .clear_en(original.clear_en),
        .clear_addr(original.clear_addr),
        .read_en(original.read_en),
        .read_addr(original.read_addr),
        .read_valid(read_valid),
        .shift_data(shift_data),
        .peak_data(peak_data),
        .arm(original.arm),
        .stop(original.stop),
        .clear_missed(original.clear_missed),
        .pass_done(pass_done),
        .pass_error(pass_error),
        .pass_error_cause(pass_error_cause),
        .pass_req(original.pass_req),
        .pass_preamble_words(original.pass_preamble_words),
        .pass_data_words(original.pass_data_words),
        .pass_prbs_seed(original.pass_prbs_seed),
        .pass_ack(pass_ack),
        .wr_in_reset(wr_in_reset),
        .wr_reset_seen(original.wr_reset_seen),
        .end_req(original.end_req),
        .end_done(original.end_done),
        .end_error(original.end_error),
        .end_ack(end_ack),
        .running(original.running),
        .state(original.state),
        .iteration(original.iteration),
        .pass(original.pass),
        .error_cause(original.error_cause),
        .host_read_req(host_read_req),
        .host_read_addr(host_read_addr),
        .host_read_valid(original.host_read_valid),
        .host_read_data(original.host_read_data)
    );

    wpc_sequencer_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .command_start(command_start),
        .command_measure(command_measure),
        .command_abort(command_abort),
        .command_read_only(command_read_only),
        .pass_count(pass_count),
        .preamble_words(preamble_words),
        .data_words(data_words),
        .prbs_seed(prbs_seed),
        .overshoot_target(overshoot_target),
        .targets(targets),
        .codes(codes),
        .code_write_en(mutant.code_write_en),
        .code_write_index(mutant.code_write_index),
        .code_write_data(mutant.code_write_data),
        .clear_en(mutant.clear_en),
        .clear_addr(mutant.clear_addr),
        .read_en(mutant.read_en),
        .read_addr(mutant.read_addr),
        .read_valid(read_valid),
        .shift_data(shift_data),
        .peak_data(peak_data),
        .arm(mutant.arm),
        .stop(mutant.stop),
        .clear_missed(mutant.clear_missed),
        .pass_done(pass_done),
        .pass_error(pass_error),
        .pass_error_cause(pass_error_cause),
        .pass_req(mutant.pass_req),
        .pass_preamble_words(mutant.pass_preamble_words),
        .pass_data_words(mutant.pass_data_words),
        .pass_prbs_seed(mutant.pass_prbs_seed),
        .pass_ack(pass_ack),
        .wr_in_reset(wr_in_reset),
        .wr_reset_seen(mutant.wr_reset_seen),
        .end_req(mutant.end_req),
        .end_done(mutant.end_done),
        .end_error(mutant.end_error),
        .end_ack(end_ack),
        .running(mutant.running),
        .state(mutant.state),
        .iteration(mutant.iteration),
        .pass(mutant.pass),
        .error_cause(mutant.error_cause),
        .host_read_req(host_read_req),
        .host_read_addr(host_read_addr),
        .host_read_valid(mutant.host_read_valid),
        .host_read_data(mutant.host_read_data)
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // bank read latency
    // every bank answers a read three cycles after read_en or drops it on a clear or an
    // update of the same cycle (wpc_hist_updater), and its pipeline falls with rst_n
    logic [2:0] read_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_history <= '0;
        end else begin
            read_history <= {read_history[1:0], original.read_en};
        end
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (read_valid[lane]) begin
                assume (read_history[2]);
            end
        end
    end

    // registers of both copies, the base of the induction
    // every register not named under a mutant below is the same in both copies
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] WRITE_PASS = 3'd3;
    localparam logic [2:0] SUM = 3'd6;
    localparam logic [1:0] COLLECT = 2'd0;
    localparam logic [1:0] MULTIPLY = 2'd1;
    localparam logic [1:0] DECIDE = 2'd2;
    localparam logic [1:0] SWEPT = 2'd3;
    localparam logic [2:0] OP_ADD = 3'd1;
    localparam logic [2:0] OP_DECIDE = 3'd5;

    `define SAME(name) assert (u_mutant.name == u_original.name)

    always_comb begin
        `SAME(state);
        `SAME(running);
        `SAME(count);
        `SAME(iteration);
        `SAME(pass);
        `SAME(error_cause);
        `SAME(measure_only);
        `SAME(read_only);
        `SAME(pass_req);
        `SAME(end_req);
        `SAME(arm);
        `SAME(stop);
        `SAME(clear_missed);
        `SAME(pass_preamble_words);
        `SAME(pass_data_words);
`ifndef SEED_EVERY_CYCLE
        `SAME(pass_prbs_seed);
`endif
        `SAME(end_done);
        `SAME(end_error);
        `SAME(sweep_phase);
        `SAME(sweep_shift);
        `SAME(sweep_ctx);
        `SAME(sweep_bin);
        `SAME(sweep_step);
        `SAME(clear_en);
        `SAME(clear_addr);
        `SAME(read_en);
        `SAME(read_addr);
        `SAME(host_pending);
        `SAME(host_select);
        `SAME(summing);
        `SAME(code_write_en);
        `SAME(pipe_op);
        `SAME(pipe_shift);
        `SAME(total);
        `SAME(acc);
        `SAME(weight);
        `SAME(overshoot_low);
        `SAME(u_pass_ack_sync.first_stage);
        `SAME(u_pass_ack_sync.q);
        `SAME(u_wr_reset_sync.first_stage);
        `SAME(u_wr_reset_sync.q);
        `SAME(u_end_ack_sync.first_stage);
        `SAME(u_end_ack_sync.q);
`ifndef ENDING_UNRESET
        `SAME(ending);
`endif
`ifndef CONTEXT_PARITY
        `SAME(engine_ctx);
`endif
`ifndef LANE_WRAP
        `SAME(sweep_lane);
        `SAME(pipe_first);
        `SAME(pipe_lane);
        `SAME(bank_value);
`endif
    end

    // sweep of the original
    always_comb begin
        assert (u_original.sweep_lane <= 3'd4);
        if (u_original.sweep_phase != COLLECT) begin
            assert (u_original.sweep_bin == 4'd0);
            assert (u_original.sweep_lane == 3'd0);
        end
        if (u_original.sweep_phase == MULTIPLY) begin
            assert (u_original.sweep_step <= 4'd8);
        end
    end

`ifdef ENDING_UNRESET
    // ending is read only outside IDLE, and leaving IDLE clears it
    always_comb begin
        if (u_original.state != IDLE) begin
            `SAME(ending);
        end
    end
`endif

`ifdef CONTEXT_PARITY
    // bit 3 of the mutant's context flips in every SUM cycle and is right in the even ones.
    // The decision and the target read of a context fall on even cycles from the SUM entry.
    logic parity;
    logic summed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
            summed <= 1'b0;
        end else begin
            parity <= u_original.state == SUM ? !parity : 1'b0;
            summed <= u_original.state == SUM;
        end
    end

    logic sweep_parity;

    always_comb begin
        case (u_original.sweep_phase)
            COLLECT: sweep_parity = u_original.sweep_bin[0] ^ u_original.sweep_lane[0];
            MULTIPLY: sweep_parity = !u_original.sweep_step[0];
            default: sweep_parity = 1'b0;
        endcase
        sweep_parity = sweep_parity ^ u_original.sweep_shift;

        assert (u_mutant.engine_ctx == (u_original.engine_ctx ^ {1'b0, parity, 3'b000}));
        if (u_original.state == SUM && u_original.sweep_phase != SWEPT) begin
            assert (parity == sweep_parity);
        end
        if (u_original.state == SUM || summed) begin
            for (int stage = 0; stage < 5; stage++) begin
                if (u_original.pipe_shift[stage] && (u_original.pipe_op[stage] == OP_DECIDE
                        || (u_original.pipe_op[stage] == OP_ADD && u_original.pipe_first[stage]))) begin
                    assert (parity == stage[0]);
                end
            end
        end
    end
`endif

`ifdef LANE_WRAP
    // the mutant's lane runs on through the multiply and decide steps and is back at 0 for
    // the next collect, and lane and first flag matter only with a bank read in the pipe
    always_comb begin
        if (u_original.sweep_phase == COLLECT) begin
            `SAME(sweep_lane);
        end
        if (u_original.sweep_phase == MULTIPLY) begin
            assert (u_mutant.sweep_lane == (u_original.sweep_step < 4'd5 ? 3'(u_original.sweep_step)
                                                                        : 3'(u_original.sweep_step - 4'd5)));
        end
        if (u_original.sweep_phase == DECIDE) begin
            assert (u_mutant.sweep_lane == 3'd4);
        end
        assert (u_mutant.sweep_lane <= 3'd4);
        for (int stage = 0; stage < 5; stage++) begin
            if (u_original.pipe_op[stage] == OP_ADD) begin
                `SAME(pipe_first[stage]);
            end
        end
        for (int stage = 0; stage < 4; stage++) begin
            if (u_original.pipe_op[stage] == OP_ADD) begin
                `SAME(pipe_lane[stage]);
            end
        end
        if (u_original.pipe_op[4] == OP_ADD) begin
            `SAME(bank_value);
        end
        if (u_original.state == SUM) begin
            for (int stage = 0; stage < 3; stage++) begin
                if (read_history[stage]) begin
                    assert (u_original.pipe_op[stage + 1] == OP_ADD);
                end
            end
        end
    end
`endif

`ifdef SEED_EVERY_CYCLE
    // the register block refuses a PRBS_SEED write while busy and loads an accepted one two
    // cycles after its decision, and a clk_rd reset clears both it and the sequencer, so with
    // scan_en low the seed holds while running was high two cycles before with no reset
    // since (task rd_regs_hold)
    logic [1:0] running_history;
    logic [14:0] seed_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_history <= 2'b00;
        end else begin
            running_history <= {running_history[0], original.running};
        end
    end

    always_ff @(posedge clk) begin
        seed_last <= prbs_seed;
    end

    always_comb begin
        if (running_history[1]) begin
            assume (prbs_seed == seed_last);
        end
    end

    // the mutant's seed is the last cycle's, and while pass_req is high so is the original's,
    // which it loaded in the cycle before pass_req rose
    always_comb begin
        assert (u_mutant.pass_prbs_seed == seed_last);
        if (u_original.state != IDLE) begin
            assert (u_original.running);
        end
        if (u_original.pass_req) begin
            assert (u_original.state == WRITE_PASS);
            assert (running_history == 2'b11);
            assert (u_original.pass_prbs_seed == seed_last);
        end
    end
`endif

    // outputs
    // the code table registers index and data in every cycle but writes an entry only with
    // the enable registered beside them (wpc_code_table), and the register block takes the
    // bank word only with host_read_valid
    outputs_t compared;

    always_comb begin
        compared = mutant;
        if (!original.code_write_en) begin
            compared.code_write_index = original.code_write_index;
            compared.code_write_data = original.code_write_data;
        end
        if (!original.host_read_valid) begin
            compared.host_read_data = original.host_read_data;
        end
`ifdef SEED_EVERY_CYCLE
        // a seed that differs only while pass_req is low never reaches the writer's pins
        // (task seed_handover)
        if (!original.pass_req) begin
            compared.pass_prbs_seed = original.pass_prbs_seed;
        end
`endif
        assert (compared == original);
    end

endmodule
