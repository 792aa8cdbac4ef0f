module seed_handover (
    input logic clk_rd,
    input logic clk_wr,
    input logic rst_rd_n,
    input logic rst_wr_n,
    input logic test_mode,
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
        logic pass_ack;
        logic wr_gate;
        logic [3:0] wr_nrz;
        logic [15:0] wr_precomp;
        logic [11:0] wr_overshoot;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // resets as in gumi_wpc
    // test_mode reaches the block only through these synchronizers, the clock controllers and
    // the clk_reg clock mux, so with both clocks and both reset pins free, a free test_mode
    // covers capture as well as func
    logic rd_rst_n;
    logic wr_rst_n;

    wpc_reset_sync u_rd_reset_sync (
        .clk(clk_rd),
        .rst_n(rst_rd_n),
        .test_mode(test_mode),
        .rst_sync_n(rd_rst_n)
    );

    wpc_reset_sync u_wr_reset_sync (
        .clk(clk_wr),
        .rst_n(rst_wr_n),
        .test_mode(test_mode),
        .rst_sync_n(wr_rst_n)
    );

    // clk_rd side
    wpc_sequencer u_original (
        .clk(clk_rd),
        .rst_n(rd_rst_n),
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
        .pass_ack(original.pass_ack),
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
        .clk(clk_rd),
        .rst_n(rd_rst_n),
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
        .pass_ack(mutant.pass_ack),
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

    // clk_wr side, each writer on its own sequencer's request and parameters
    wpc_writer u_original_writer (
        .clk(clk_wr),
        .rst_n(wr_rst_n),
        .pass_req(original.pass_req),
        .preamble_words(original.pass_preamble_words),
        .data_words(original.pass_data_words),
        .prbs_seed(original.pass_prbs_seed),
        .codes(codes),
        .pass_ack(original.pass_ack),
        .wr_gate(original.wr_gate),
        .wr_nrz(original.wr_nrz),
        .wr_precomp(original.wr_precomp),
        .wr_overshoot(original.wr_overshoot)
    );

    wpc_writer_mutant u_mutant_writer (
        .clk(clk_wr),
        .rst_n(wr_rst_n),
        .pass_req(mutant.pass_req),
        .preamble_words(mutant.pass_preamble_words),
        .data_words(mutant.pass_data_words),
        .prbs_seed(mutant.pass_prbs_seed),
        .codes(codes),
        .pass_ack(mutant.pass_ack),
        .wr_gate(mutant.wr_gate),
        .wr_nrz(mutant.wr_nrz),
        .wr_precomp(mutant.wr_precomp),
        .wr_overshoot(mutant.wr_overshoot)
    );

    // each reset pin low until the first edge of its clock
    logic rd_started = 1'b0;
    logic wr_started = 1'b0;

    always_ff @(posedge clk_rd) begin
        rd_started <= 1'b1;
    end

    always_ff @(posedge clk_wr) begin
        wr_started <= 1'b1;
    end

    // bank read latency, as in the sequencer miter
    logic [2:0] read_history;

    always_ff @(posedge clk_rd or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_history <= '0;
        end else begin
            read_history <= {read_history[1:0], original.read_en};
        end
    end

    // seed hold, in the form that task rd_regs_hold proves for the register block with its
    // clock and reset free at every step
    logic [1:0] running_history;
    logic [14:0] seed_last;

    always_ff @(posedge clk_rd or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            running_history <= 2'b00;
        end else begin
            running_history <= {running_history[0], original.running};
        end
    end

    always_ff @(posedge clk_rd) begin
        seed_last <= prbs_seed;
    end

    always_comb begin
        if (!rd_started) begin
            assume (!rst_rd_n);
        end
        if (!wr_started) begin
            assume (!rst_wr_n);
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (read_valid[lane]) begin
                assume (read_history[2]);
            end
        end
`ifndef SEED_FREE
        if (running_history[1]) begin
            assume (prbs_seed == seed_last);
        end
`endif
    end

    // the task's script cuts both cycle counters, here to one free value, so LOAD, CLEAR and
    // DRAIN can end in any cycle. That only adds behaviour, and it brings a write pass within
    // reach of the bad task.
    always_comb begin
        assume (u_mutant.count == u_original.count);
    end

    // registers of all four copies, the base of the induction
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] WRITE_PASS = 3'd3;
    localparam logic [1:0] WAIT_LOW = 2'd0;
    localparam logic [1:0] WRITER_IDLE = 2'd1;
    localparam logic [1:0] PRIME = 2'd2;
    localparam logic [1:0] FIELD = 2'd3;
    localparam logic [1:0] PREAMBLE = 2'd0;

    `define SAME(name) assert (u_mutant.name == u_original.name)
    `define SAME_WRITER(name) assert (u_mutant_writer.name == u_original_writer.name)

    always_comb begin
        `SAME(state);
        `SAME(running);
        `SAME(iteration);
        `SAME(pass);
        `SAME(error_cause);
        `SAME(measure_only);
        `SAME(read_only);
        `SAME(ending);
        `SAME(pass_req);
        `SAME(end_req);
        `SAME(arm);
        `SAME(stop);
        `SAME(clear_missed);
        `SAME(pass_preamble_words);
        `SAME(pass_data_words);
        `SAME(end_done);
        `SAME(end_error);
        `SAME(sweep_phase);
        `SAME(sweep_shift);
        `SAME(sweep_ctx);
        `SAME(sweep_bin);
        `SAME(sweep_lane);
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
        `SAME(pipe_first);
        `SAME(pipe_shift);
        `SAME(pipe_lane);
        `SAME(bank_value);
        `SAME(engine_ctx);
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
        `SAME_WRITER(state);
        `SAME_WRITER(part);
        `SAME_WRITER(part_count);
        `SAME_WRITER(data_length);
        `SAME_WRITER(previous);
        `SAME_WRITER(current);
        `SAME_WRITER(current_in_field);
        `SAME_WRITER(u_request_sync.first_stage);
        `SAME_WRITER(u_request_sync.q);
    end

    // the mutant's seed is the last clk_rd cycle's, and while pass_req is high so is the
    // original's, which it loaded in the cycle before pass_req rose
    always_comb begin
        assert (u_mutant.pass_prbs_seed == seed_last);
        if (u_original.state != IDLE) begin
            assert (u_original.running);
        end
        if (u_original.state == WRITE_PASS) begin
            assert (running_history[0]);
        end
        if (u_original.pass_req) begin
            assert (u_original.state == WRITE_PASS);
            assert (running_history == 2'b11);
            assert (u_original.pass_prbs_seed == seed_last);
        end
    end

    // a writer loads the seed when its synchronized request is high, which can be after
    // pass_req has fallen and the seeds have parted. Such a load sees the low request at the
    // next edge or the one after and drops the pass while still in the preamble, so the
    // patterns differ only then.
    always_comb begin
        if (u_original_writer.state == PRIME) begin
            assert (u_original_writer.part == PREAMBLE);
            assert (u_original_writer.part_count >= 16'd4);
        end
        if (u_mutant_writer.prbs != u_original_writer.prbs) begin
            assert (u_original_writer.state == WAIT_LOW || u_original_writer.state == WRITER_IDLE
                    || (u_original_writer.state == PRIME && !u_original_writer.u_request_sync.first_stage)
                    || (u_original_writer.state == FIELD && !u_original_writer.request
                        && u_original_writer.part == PREAMBLE));
        end
    end

    // no clk_wr edge samples pass_req high with the seeds apart, so the writer miter's
    // assumption, that such an edge is followed by one that samples it low, always holds
    logic seeds_differed;

    always_ff @(posedge clk_wr) begin
        seeds_differed <= original.pass_req && original.pass_prbs_seed != mutant.pass_prbs_seed;
    end

    always_comb begin
        assert (!seeds_differed);
    end

    // outputs, with the sequencer miter's exceptions
    // the bank returns, the aligner's results and the codes are shared by both copies, which
    // holds because every sequencer output that reaches them is the same in both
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
        if (!original.pass_req) begin
            compared.pass_prbs_seed = original.pass_prbs_seed;
        end
        assert (compared == original);
    end

endmodule
