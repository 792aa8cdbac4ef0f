module wpc_sequencer (
    input  logic clk,
    input  logic rst_n,

    input  logic command_start,
    input  logic command_measure,
    input  logic command_abort,
    input  logic command_read_only,

    input  logic [3:0] pass_count,
    input  logic [7:0] preamble_words,
    input  logic [15:0] data_words,
    input  logic [14:0] prbs_seed,
    input  logic [5:0] overshoot_target,
    input  logic [31:0][7:0] targets,

    input  logic [31:0][6:0] codes,
    output logic code_write_en,
    output logic [4:0] code_write_index,
    output logic [6:0] code_write_data,

    output logic clear_en,
    output logic [8:0] clear_addr,
    output logic read_en,
    output logic [8:0] read_addr,
    input  logic [3:0] read_valid,
    input  logic [3:0][31:0] shift_data,
    input  logic [3:0][31:0] peak_data,

    output logic arm,
    output logic stop,
    output logic clear_missed,
    input  logic pass_done,
    input  logic pass_error,
    input  logic [1:0] pass_error_cause,

    output logic pass_req,
    output logic [7:0] pass_preamble_words,
    output logic [15:0] pass_data_words,
    output logic [14:0] pass_prbs_seed,
    input  logic pass_ack,
    input  logic wr_in_reset,
    output logic wr_reset_seen,

    output logic end_req,
    output logic end_done,
    output logic end_error,
    input  logic end_ack,
    output logic running,

    output logic [2:0] state,
    output logic [1:0] iteration,
    output logic [3:0] pass,
    output logic [2:0] error_cause,

    input  logic host_read_req,
    input  logic [11:0] host_read_addr,
    output logic host_read_valid,
    output logic [31:0] host_read_data
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] LOAD = 3'd1;
    localparam logic [2:0] CLEAR = 3'd2;
    localparam logic [2:0] WRITE_PASS = 3'd3;
    localparam logic [2:0] READ_PASS = 3'd4;
    localparam logic [2:0] DRAIN = 3'd5;
    localparam logic [2:0] SUM = 3'd6;
    localparam logic [2:0] FINISH = 3'd7;

    localparam logic [1:0] COLLECT = 2'd0;
    localparam logic [1:0] MULTIPLY = 2'd1;
    localparam logic [1:0] DECIDE = 2'd2;
    localparam logic [1:0] SWEPT = 2'd3;

    localparam logic [2:0] OP_NONE = 3'd0;
    localparam logic [2:0] OP_ADD = 3'd1;
    localparam logic [2:0] OP_BIN_END = 3'd2;
    localparam logic [2:0] OP_MULTIPLY = 3'd3;
    localparam logic [2:0] OP_SIGN = 3'd4;
    localparam logic [2:0] OP_DECIDE = 3'd5;

    logic ack_seen;
    logic end_ack_seen;

    logic [9:0] count;
    logic measure_only;
    logic read_only;
    logic ending;
    logic abort_now;
    logic drain_done;
    logic more_passes;

    logic [3:0] precomp_keep;
    logic [3:0] precomp_trial;
    logic [2:0] overshoot_keep;
    logic [2:0] overshoot_trial;
    logic [4:0] code_index;
    logic [6:0] code_entry;
    logic [6:0] load_code;
    logic [6:0] step_code;

    logic host_pending;
    logic [2:0] host_select;
    logic summing;
    logic returned;
    logic [1:0] bank_lane;
    logic bank_peak;
    logic [31:0] bank_word;

    logic [1:0] sweep_phase;
    logic sweep_shift;
    logic [4:0] sweep_ctx;
    logic [3:0] sweep_bin;
    logic [2:0] sweep_lane;
    logic [3:0] sweep_step;
    logic last_bin;
    logic [2:0] sweep_op;

    logic [4:0][2:0] pipe_op;
    logic [4:0] pipe_first;
    logic [4:0] pipe_shift;
    logic [3:0][1:0] pipe_lane;

    logic [31:0] bank_value;
    logic [2:0] engine_op;
    logic engine_first;
    logic engine_shift;
    logic [4:0] engine_ctx;
    logic [46:0] total;
    logic signed [47:0] acc;
    logic [8:0] weight;
    logic [7:0] ctx_target;
    logic [47:0] adder_a;
    logic [47:0] adder_b;
    logic adder_carry;
    logic [47:0] adder_sum;
    logic overshoot_low;
    logic step_write;
    logic shift_late;
    logic sum_last;

    // crossings from clk_wr and clk_reg
    wpc_sync u_pass_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(pass_ack),
        .q(ack_seen)
    );

    wpc_sync u_wr_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(wr_in_reset),
        .q(wr_reset_seen)
    );

    wpc_sync u_end_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(end_ack),
        .q(end_ack_seen)
    );

    assign abort_now = command_abort && !ending && state != IDLE && state != FINISH;
    assign drain_done = count[2:0] == 3'd7;
    assign more_passes = pass != pass_count - 4'd1;

    // trial bits of this iteration
    assign precomp_trial = 4'b1000 >> iteration;
    assign precomp_keep = ~(4'b1111 >> iteration);
    assign overshoot_trial = 3'b100 >> iteration;
    assign overshoot_keep = ~(3'b111 >> iteration);

    assign code_index = state == LOAD ? count[4:0] : engine_ctx;
    assign code_entry = codes[code_index];

    assign load_code[3:0] = (code_entry[3:0] & precomp_keep) | precomp_trial;
    assign load_code[6:4] = (code_entry[6:4] & overshoot_keep) | overshoot_trial;

    // the precomp trial bit stays when W <= 0, the overshoot trial bit when P < 0
    assign shift_late = !acc[47] && acc != 48'sd0;
    assign step_code[3:0] = shift_late ? code_entry[3:0] & ~precomp_trial : code_entry[3:0];
    assign step_code[6:4] = overshoot_low ? code_entry[6:4] : code_entry[6:4] & ~overshoot_trial;

    assign step_write = state == SUM && engine_op == OP_DECIDE && engine_shift;
    assign sum_last = step_write && engine_ctx == 5'h1F;

    // table writes leave through flops and the table registers them again, so an entry
    // changes two cycles later than the state decides. No entry is read within 32 cycles
    // of its write, and a pass starts at least 520 cycles after the last one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_write_en <= 1'b0;
        end else begin
            code_write_en <= state == LOAD || step_write;
        end
    end

    always_ff @(posedge clk) begin
        code_write_index <= code_index;
        code_write_data <= state == LOAD ? load_code : step_code;
    end

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            running <= 1'b0;
            count <= 10'd0;
            iteration <= 2'd0;
            pass <= 4'd0;
            error_cause <= 3'd0;
            measure_only <= 1'b0;
            read_only <= 1'b0;
            ending <= 1'b0;
            pass_req <= 1'b0;
            end_req <= 1'b0;
            arm <= 1'b0;
            stop <= 1'b0;
            clear_missed <= 1'b0;
        end else begin
            arm <= 1'b0;
            stop <= 1'b0;
            clear_missed <= 1'b0;

            if (abort_now) begin
                error_cause <= 3'd4;
                ending <= 1'b1;
                pass_req <= 1'b0;
                stop <= state == READ_PASS;
                count <= 10'd0;
                state <= DRAIN;
            end else begin
                case (state)
                    IDLE: begin
                        if (command_start || command_measure) begin
                            running <= 1'b1;
                            clear_missed <= 1'b1;
                            iteration <= 2'd0;
                            pass <= 4'd0;
                            error_cause <= 3'd0;
                            ending <= 1'b0;
                            measure_only <= !command_start;
                            read_only <= command_read_only;
                            count <= 10'd0;
                            state <= command_start ? LOAD : CLEAR;
                        end
                    end

                    LOAD: begin
                        count <= count + 10'd1;
                        if (count[4:0] == 5'h1F) begin
                            count <= 10'd0;
                            state <= CLEAR;
                        end
                    end

                    // 512 words, then the write stage of the banks empties
                    CLEAR: begin
                        count <= count + 10'd1;
                        if (count == 10'd519) begin
                            count <= 10'd0;
                            pass <= 4'd0;
                            if (read_only) begin
                                arm <= 1'b1;
                                state <= READ_PASS;
                            end else begin
                                state <= WRITE_PASS;
                            end
                        end
                    end

                    WRITE_PASS: begin
                        if (wr_reset_seen) begin
                            error_cause <= 3'd3;
                            ending <= 1'b1;
                            pass_req <= 1'b0;
                            count <= 10'd0;
                            state <= DRAIN;
                        end else if (!pass_req) begin
                            if (!ack_seen) begin
                                pass_req <= 1'b1;
                            end
                        end else if (ack_seen) begin
                            pass_req <= 1'b0;
                            arm <= 1'b1;
                            state <= READ_PASS;
                        end
                    end

                    READ_PASS: begin
                        if (pass_error) begin
                            error_cause <= {1'b0, pass_error_cause};
                            ending <= 1'b1;
                            count <= 10'd0;
                            state <= DRAIN;
                        end else if (pass_done) begin
                            if (!more_passes) begin
                                count <= 10'd0;
                                state <= DRAIN;
                            end else begin
                                pass <= pass + 4'd1;
                                if (read_only) begin
                                    arm <= 1'b1;
                                end else begin
                                    state <= WRITE_PASS;
                                end
                            end
                        end
                    end

                    DRAIN: begin
                        count <= count + 10'd1;
                        if (drain_done) begin
                            count <= 10'd0;
                            state <= ending || measure_only ? FINISH : SUM;
                        end
                    end

                    SUM: begin
                        if (sum_last) begin
                            if (iteration == 2'd3) begin
                                state <= FINISH;
                            end else begin
                                iteration <= iteration + 2'd1;
                                state <= LOAD;
                            end
                        end
                    end

                    FINISH: begin
                        if (!end_req) begin
                            if (!end_ack_seen) begin
                                end_req <= 1'b1;
                            end
                        end else if (end_ack_seen) begin
                            end_req <= 1'b0;
                            running <= 1'b0;
                            state <= IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // held for clk_wr and clk_reg, so no reset
    always_ff @(posedge clk) begin
        if (state == WRITE_PASS && !pass_req) begin
            pass_preamble_words <= preamble_words;
            pass_data_words <= data_words;
            pass_prbs_seed <= prbs_seed;
        end
        if (state == DRAIN || state == SUM) begin
            end_done <= !ending;
            end_error <= ending;
        end
    end

    // sweep order, per context: peak bins then shift bins, each bin read once per lane,
    // then nine shift-and-add steps and the decision
    assign last_bin = sweep_shift ? sweep_bin == 4'hF : sweep_bin == 4'h7;

    always_comb begin
        case (sweep_phase)
            COLLECT: sweep_op = sweep_lane[2] ? OP_BIN_END : OP_ADD;
            MULTIPLY: sweep_op = sweep_step == 4'd8 ? OP_SIGN : OP_MULTIPLY;
            DECIDE: sweep_op = OP_DECIDE;
            default: sweep_op = OP_NONE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_phase <= COLLECT;
            sweep_shift <= 1'b0;
            sweep_ctx <= 5'd0;
            sweep_bin <= 4'd0;
            sweep_lane <= 3'd0;
            sweep_step <= 4'd0;
        end else if (state != SUM) begin
            sweep_phase <= COLLECT;
            sweep_shift <= 1'b0;
            sweep_ctx <= 5'd0;
            sweep_bin <= 4'd0;
            sweep_lane <= 3'd0;
            sweep_step <= 4'd0;
        end else begin
            case (sweep_phase)
                COLLECT: begin
                    if (sweep_lane == 3'd4) begin
                        sweep_lane <= 3'd0;
                        sweep_bin <= sweep_bin + 4'd1;
                    end else if (sweep_lane == 3'd3 && last_bin) begin
                        sweep_lane <= 3'd0;
                        sweep_bin <= 4'd0;
                        sweep_step <= 4'd0;
                        sweep_phase <= MULTIPLY;
                    end else begin
                        sweep_lane <= sweep_lane + 3'd1;
                    end
                end

                MULTIPLY: begin
                    sweep_step <= sweep_step + 4'd1;
                    if (sweep_step == 4'd8) begin
                        sweep_phase <= DECIDE;
                    end
                end

                DECIDE: begin
                    sweep_shift <= !sweep_shift;
                    sweep_phase <= COLLECT;
                    if (sweep_shift) begin
                        sweep_ctx <= sweep_ctx + 5'd1;
                        if (sweep_ctx == 5'h1F) begin
                            sweep_phase <= SWEPT;
                        end
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // bank port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_en <= 1'b0;
            clear_addr <= 9'd0;
            read_en <= 1'b0;
            read_addr <= 9'd0;
            host_pending <= 1'b0;
            host_select <= 3'd0;
            summing <= 1'b0;
        end else begin
            summing <= state == SUM;
            clear_en <= state == CLEAR && !count[9] && !abort_now;
            clear_addr <= count[8:0];

            if (state == SUM && sweep_op == OP_ADD && !abort_now) begin
                read_en <= 1'b1;
                read_addr <= sweep_shift ? {sweep_ctx, sweep_bin} : {1'b0, sweep_ctx, sweep_bin[2:0]};
            end else if (state == IDLE && host_read_req) begin
                read_en <= 1'b1;
                read_addr <= host_read_addr[8:0];
            end else begin
                read_en <= 1'b0;
            end

            if (state == IDLE && host_read_req) begin
                host_pending <= 1'b1;
                host_select <= host_read_addr[11:9];
            end else if (returned) begin
                host_pending <= 1'b0;
            end
        end
    end

    // bank word: [11:10] of BANK_ADDR select the lane and [9] the peak bank; the select
    // may lag the state by a cycle, because no sum read returns before the fourth cycle
    // of SUM and host reads are issued only while idle
    assign returned = &read_valid;
    assign bank_lane = summing ? pipe_lane[3] : host_select[2:1];
    assign bank_peak = summing ? !pipe_shift[3] : host_select[0];
    assign bank_word = bank_peak ? peak_data[bank_lane] : shift_data[bank_lane];
    assign host_read_valid = host_pending && returned;
    assign host_read_data = bank_word;

    // operations follow their reads through the banks' three-cycle latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_op <= '0;
        end else begin
            pipe_op[0] <= state == SUM ? sweep_op : OP_NONE;
            pipe_op[4:1] <= pipe_op[3:0];
        end
    end

    always_ff @(posedge clk) begin
        pipe_first[0] <= sweep_lane == 3'd0 && sweep_bin == 4'd0;
        pipe_shift[0] <= sweep_shift;
        pipe_lane[0] <= sweep_lane[1:0];
        pipe_first[4:1] <= pipe_first[3:0];
        pipe_shift[4:1] <= pipe_shift[3:0];
        pipe_lane[3:1] <= pipe_lane[2:0];
        bank_value <= bank_word;
    end

    assign engine_op = pipe_op[4];
    assign engine_first = pipe_first[4];
    assign engine_shift = pipe_shift[4];

    // one adder serves every step: for N bins with running totals S(0..N-1) and last
    // weight w, sum(C * weight) = w * S(N-1) - 4 * sum(S(0..N-2)), so each bin end
    // subtracts 4S and the single product is nine shift-and-add steps, sign bit last
    always_comb begin
        adder_a = acc;
        adder_b = 48'd0;
        adder_carry = 1'b0;
        case (engine_op)
            OP_ADD: begin
                adder_a = {1'b0, total};
                adder_b = {16'd0, bank_value};
            end
            OP_BIN_END: begin
                adder_b = ~{total[45:0], 2'b00};
                adder_carry = 1'b1;
            end
            OP_MULTIPLY: begin
                adder_b = weight[0] ? {1'b0, total} : 48'd0;
            end
            OP_SIGN: begin
                adder_b = weight[0] ? ~{1'b0, total} : 48'd0;
                adder_carry = weight[0];
            end
            default: begin
            end
        endcase
    end

    assign adder_sum = adder_a + adder_b + 48'(adder_carry);

    assign ctx_target = targets[engine_ctx];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_ctx <= 5'd0;
        end else if (state != SUM) begin
            engine_ctx <= 5'd0;
        end else if (step_write) begin
            engine_ctx <= engine_ctx + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        case (engine_op)
            OP_ADD: begin
                if (engine_first) begin
                    total <= 47'(bank_value);
                    acc <= 48'sd0;
                    weight <= engine_shift ? 9'd30 - {ctx_target[7], ctx_target} : 9'd30 - {3'd0, overshoot_target};
                end else begin
                    total <= adder_sum[46:0];
                end
            end
            OP_BIN_END: begin
                acc <= adder_sum;
            end
            OP_MULTIPLY: begin
                acc <= adder_sum;
                total <= {total[45:0], 1'b0};
                weight <= {1'b0, weight[8:1]};
            end
            OP_SIGN: begin
                acc <= adder_sum;
            end
            OP_DECIDE: begin
                if (!engine_shift) begin
                    overshoot_low <= acc[47];
                end
            end
            default: begin
            end
        endcase
    end

endmodule
