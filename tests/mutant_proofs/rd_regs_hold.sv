module rd_regs_hold (
    input logic clk,
    input logic rst_n,
    input logic test_enable,
    input logic in_reset,
    input logic bridge_req,
    input logic bridge_write,
    input logic [7:0] bridge_addr,
    input logic [15:0] bridge_wdata,
    input logic busy,
    input logic [2:0] seq_state,
    input logic [1:0] seq_iteration,
    input logic [3:0] seq_pass,
    input logic [2:0] seq_error_cause,
    input logic sync_found,
    input logic [31:0] missed_count,
    input logic [31:0] data_cycles,
    input logic [31:0] data_word_count,
    input logic [3:0] loop_latency,
    input logic [7:0] phase_reference,
    input logic bank_read_valid,
    input logic [31:0] bank_read_data,
    input logic [31:0][6:0] codes,
    input logic seq_code_write_en,
    input logic [4:0] seq_code_index,
    input logic [6:0] seq_code_data
);

    typedef struct packed {
        logic [3:0] pass_count;
        logic [3:0] loop_gain;
        logic [7:0] preamble_words;
        logic [15:0] data_words;
        logic [14:0] prbs_seed;
        logic [15:0] sync_timeout;
        logic [5:0] loss_threshold;
        logic [5:0] overshoot_target;
        logic [31:0][7:0] targets;
    } parameters_t;

    parameters_t parameters;
    logic bridge_ack;
    logic [31:0] bridge_rdata;
    logic bridge_refused;
    logic bridge_started;
    logic command_start;
    logic command_measure;
    logic command_abort;
    logic command_read_only;
    logic bank_read_req;
    logic [11:0] bank_addr;
    logic code_write_en;
    logic [4:0] code_write_index;
    logic [6:0] code_write_data;

    wpc_rd_regs u_rd_regs (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .in_reset(in_reset),
        .bridge_req(bridge_req),
        .bridge_write(bridge_write),
        .bridge_addr(bridge_addr),
        .bridge_wdata(bridge_wdata),
        .bridge_ack(bridge_ack),
        .bridge_rdata(bridge_rdata),
        .bridge_refused(bridge_refused),
        .bridge_started(bridge_started),
        .busy(busy),
        .command_start(command_start),
        .command_measure(command_measure),
        .command_abort(command_abort),
        .command_read_only(command_read_only),
        .seq_state(seq_state),
        .seq_iteration(seq_iteration),
        .seq_pass(seq_pass),
        .seq_error_cause(seq_error_cause),
        .sync_found(sync_found),
        .missed_count(missed_count),
        .data_cycles(data_cycles),
        .data_word_count(data_word_count),
        .loop_latency(loop_latency),
        .phase_reference(phase_reference),
        .bank_read_req(bank_read_req),
        .bank_addr(bank_addr),
        .bank_read_valid(bank_read_valid),
        .bank_read_data(bank_read_data),
        .codes(codes),
        .seq_code_write_en(seq_code_write_en),
        .seq_code_index(seq_code_index),
        .seq_code_data(seq_code_data),
        .code_write_en(code_write_en),
        .code_write_index(code_write_index),
        .code_write_data(code_write_data),
        .pass_count(parameters.pass_count),
        .loop_gain(parameters.loop_gain),
        .preamble_words(parameters.preamble_words),
        .data_words(parameters.data_words),
        .prbs_seed(parameters.prbs_seed),
        .sync_timeout(parameters.sync_timeout),
        .loss_threshold(parameters.loss_threshold),
        .overshoot_target(parameters.overshoot_target),
        .targets(parameters.targets)
    );

    // scan_en is low in func and capture, and high only in shift
    always_comb begin
        assume (!test_enable);
    end

    // busy of the last two clk_rd cycles, cleared by a reset
    logic [1:0] busy_history;
    parameters_t parameters_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_history <= 2'b00;
        end else begin
            busy_history <= {busy_history[0], busy};
        end
    end

    always_ff @(posedge clk) begin
        parameters_last <= parameters;
    end

    // a parameter changes only two cycles after a write that busy did not refuse
    always_comb begin
        if (busy_history[1]) begin
            assert (parameters == parameters_last);
        end
    end

endmodule
