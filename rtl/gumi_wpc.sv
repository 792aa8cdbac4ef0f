module gumi_wpc #(
    parameter int SUBPHASES = 7
) (
    input  logic [23:0] rd_sample,
    input  logic rd_valid,
    input  logic clk_rd,
    input  logic clk_wr,
    output logic wr_gate,
    output logic [3:0] wr_nrz,
    output logic [15:0] wr_precomp,
    output logic [11:0] wr_overshoot,

    input  logic clk_reg,
    input  logic scan_clk,
    input  logic rst_reg_n,
    input  logic rst_rd_n,
    input  logic rst_wr_n,
    input  logic reg_req,
    input  logic reg_write,
    input  logic [7:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic reg_ack,
    output logic [31:0] reg_rdata,
    output logic stat_busy,
    output logic stat_done,
    output logic stat_error,
    input  logic scan_en,
    input  logic test_mode,
    input  logic test_occ_sel,
    input  logic [7:0] scan_in,
    output logic [7:0] scan_out
);

    logic clk_rd_occ;
    logic clk_wr_occ;
    logic clk_reg_core;
    logic rd_rst_n;
    logic wr_rst_n;
    logic reg_rst_n;

    // locator to aligner
    logic loc_valid;
    logic [3:0] loc_pending;
    logic loc_flush;
    logic [3:0] first_found;
    logic [3:0] first_rising;
    logic [3:0][5:0] first_pos;
    logic [3:0] last_found;
    logic [3:0] last_rising;
    logic [3:0][5:0] last_pos;
    logic [3:0][5:0] end_sample;

    // aligner and tracker
    logic err_valid;
    logic [11:0] err_sum;
    logic err_first;
    logic [7:0] phase_reference;
    logic acc_first;
    logic pass_done;
    logic pass_error;
    logic [1:0] pass_error_cause;
    logic sync_found;
    logic [31:0] missed_count;
    logic [31:0] data_cycles;
    logic [31:0] data_word_count;
    logic [3:0] loop_latency;

    // histogram banks
    logic [3:0] upd_valid;
    logic [3:0][4:0] upd_ctx;
    logic [3:0][3:0] upd_shift_bin;
    logic [3:0][2:0] upd_peak_bin;
    logic clear_en;
    logic [8:0] clear_addr;
    logic read_en;
    logic [8:0] read_addr;
    logic [3:0] read_valid;
    logic [3:0][31:0] shift_data;
    logic [3:0][31:0] peak_data;

    // sequencer control
    logic arm;
    logic stop;
    logic clear_missed;
    logic command_start;
    logic command_measure;
    logic command_abort;
    logic command_read_only;
    logic running;
    logic [2:0] seq_state;
    logic [1:0] seq_iteration;
    logic [3:0] seq_pass;
    logic [2:0] seq_error_cause;
    logic bank_read_req;
    logic [11:0] bank_addr;
    logic bank_read_valid;
    logic [31:0] bank_read_data;

    // configuration
    logic [3:0] pass_count;
    logic [3:0] loop_gain;
    logic [7:0] preamble_words;
    logic [15:0] data_words;
    logic [14:0] prbs_seed;
    logic [15:0] sync_timeout;
    logic [5:0] loss_threshold;
    logic [5:0] overshoot_target;
    logic [31:0][7:0] targets;

    // code table
    logic [31:0][6:0] codes;
    logic seq_code_write_en;
    logic [4:0] seq_code_index;
    logic [6:0] seq_code_data;
    logic code_write_en;
    logic [4:0] code_write_index;
    logic [6:0] code_write_data;

    // write pass
    logic pass_req;
    logic [7:0] pass_preamble_words;
    logic [15:0] pass_data_words;
    logic [14:0] pass_prbs_seed;
    logic pass_ack;

    // register bridge
    logic bridge_req;
    logic bridge_write;
    logic [7:0] bridge_addr;
    logic [15:0] bridge_wdata;
    logic bridge_ack;
    logic [31:0] bridge_rdata;
    logic bridge_refused;
    logic bridge_started;

    // end of calibration
    logic end_req;
    logic end_done;
    logic end_error;
    logic end_ack;

    // in-reset flags and their acknowledges
    logic rd_in_reset;
    logic rd_reset_seen_reg;
    logic wr_in_reset_rd;
    logic wr_reset_seen_rd;
    logic wr_in_reset_reg;
    logic wr_reset_seen_reg;

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    // clocks
    wpc_occ u_occ_rd (
        .clk_fast(clk_rd),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .select(~test_occ_sel),
        .clk_out(clk_rd_occ)
    );

    wpc_occ u_occ_wr (
        .clk_fast(clk_wr),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .select(test_occ_sel),
        .clk_out(clk_wr_occ)
    );

    wpc_clock_mux u_reg_clock_mux (
        .clk0(clk_reg),
        .clk1(scan_clk),
        .select(test_mode),
        .clk_out(clk_reg_core)
    );

    // resets
    wpc_reset_sync u_rd_reset_sync (
        .clk(clk_rd_occ),
        .rst_n(rst_rd_n),
        .test_mode(test_mode),
        .rst_sync_n(rd_rst_n)
    );

    wpc_reset_sync u_wr_reset_sync (
        .clk(clk_wr_occ),
        .rst_n(rst_wr_n),
        .test_mode(test_mode),
        .rst_sync_n(wr_rst_n)
    );

    wpc_reset_sync u_reg_reset_sync (
        .clk(clk_reg_core),
        .rst_n(rst_reg_n),
        .test_mode(test_mode),
        .rst_sync_n(reg_rst_n)
    );

    wpc_reset_flag u_rd_reset_flag (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .acknowledge(rd_reset_seen_reg),
        .in_reset(rd_in_reset)
    );

    wpc_reset_flag u_wr_reset_flag_rd (
        .clk(clk_wr_occ),
        .rst_n(wr_rst_n),
        .acknowledge(wr_reset_seen_rd),
        .in_reset(wr_in_reset_rd)
    );

    wpc_reset_flag u_wr_reset_flag_reg (
        .clk(clk_wr_occ),
        .rst_n(wr_rst_n),
        .acknowledge(wr_reset_seen_reg),
        .in_reset(wr_in_reset_reg)
    );

    // read path
    wpc_locator #(
        .SUBPHASES(SUBPHASES)
    ) u_locator (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .rd_valid(rd_valid),
        .rd_sample(rd_sample),
        .flush(loc_flush),
        .pending(loc_pending),
        .loc_valid(loc_valid),
        .first_found(first_found),
        .first_rising(first_rising),
        .first_pos(first_pos),
        .last_found(last_found),
        .last_rising(last_rising),
        .last_pos(last_pos),
        .end_sample(end_sample)
    );

    wpc_aligner u_aligner (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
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
        .loc_flush(loc_flush),
        .stop(stop),
        .clear_missed(clear_missed),
        .prbs_seed(prbs_seed),
        .data_words(data_words),
        .sync_timeout(sync_timeout),
        .loss_threshold(loss_threshold),
        .targets(targets),
        .reference(phase_reference),
        .acc_first(acc_first),
        .err_valid(err_valid),
        .err_sum(err_sum),
        .err_first(err_first),
        .upd_valid(upd_valid),
        .upd_ctx(upd_ctx),
        .upd_shift_bin(upd_shift_bin),
        .upd_peak_bin(upd_peak_bin),
        .pass_done(pass_done),
        .pass_error(pass_error),
        .pass_error_cause(pass_error_cause),
        .sync_found(sync_found),
        .missed_count(missed_count),
        .data_cycles(data_cycles),
        .data_word_count(data_word_count),
        .loop_latency(loop_latency)
    );

    wpc_phase_track u_phase_track (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .clear(arm),
        .err_valid(err_valid),
        .err_sum(err_sum),
        .err_first(err_first),
        .loop_gain(loop_gain),
        .reference(phase_reference),
        .acc_first(acc_first)
    );

    // histogram banks, one per lane
    wpc_hist_bank u_bank_0 (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .upd_valid(upd_valid[0]),
        .upd_ctx(upd_ctx[0]),
        .upd_shift_bin(upd_shift_bin[0]),
        .upd_peak_bin(upd_peak_bin[0]),
        .clear_en(clear_en),
        .clear_addr(clear_addr),
        .read_en(read_en),
        .read_addr(read_addr),
        .read_valid(read_valid[0]),
        .shift_data(shift_data[0]),
        .peak_data(peak_data[0])
    );

    wpc_hist_bank u_bank_1 (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .upd_valid(upd_valid[1]),
        .upd_ctx(upd_ctx[1]),
        .upd_shift_bin(upd_shift_bin[1]),
        .upd_peak_bin(upd_peak_bin[1]),
        .clear_en(clear_en),
        .clear_addr(clear_addr),
        .read_en(read_en),
        .read_addr(read_addr),
        .read_valid(read_valid[1]),
        .shift_data(shift_data[1]),
        .peak_data(peak_data[1])
    );

    wpc_hist_bank u_bank_2 (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .upd_valid(upd_valid[2]),
        .upd_ctx(upd_ctx[2]),
        .upd_shift_bin(upd_shift_bin[2]),
        .upd_peak_bin(upd_peak_bin[2]),
        .clear_en(clear_en),
        .clear_addr(clear_addr),
        .read_en(read_en),
        .read_addr(read_addr),
        .read_valid(read_valid[2]),
        .shift_data(shift_data[2]),
        .peak_data(peak_data[2])
    );

    wpc_hist_bank u_bank_3 (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .upd_valid(upd_valid[3]),
        .upd_ctx(upd_ctx[3]),
        .upd_shift_bin(upd_shift_bin[3]),
        .upd_peak_bin(upd_peak_bin[3]),
        .clear_en(clear_en),
        .clear_addr(clear_addr),
        .read_en(read_en),
        .read_addr(read_addr),
        .read_valid(read_valid[3]),
        .shift_data(shift_data[3]),
        .peak_data(peak_data[3])
    );

    // calibration control
    wpc_sequencer u_sequencer (
        .clk(clk_rd_occ),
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
        .code_write_en(seq_code_write_en),
        .code_write_index(seq_code_index),
        .code_write_data(seq_code_data),
        .clear_en(clear_en),
        .clear_addr(clear_addr),
        .read_en(read_en),
        .read_addr(read_addr),
        .read_valid(read_valid),
        .shift_data(shift_data),
        .peak_data(peak_data),
        .arm(arm),
        .stop(stop),
        .clear_missed(clear_missed),
        .pass_done(pass_done),
        .pass_error(pass_error),
        .pass_error_cause(pass_error_cause),
        .pass_req(pass_req),
        .pass_preamble_words(pass_preamble_words),
        .pass_data_words(pass_data_words),
        .pass_prbs_seed(pass_prbs_seed),
        .pass_ack(pass_ack),
        .wr_in_reset(wr_in_reset_rd),
        .wr_reset_seen(wr_reset_seen_rd),
        .end_req(end_req),
        .end_done(end_done),
        .end_error(end_error),
        .end_ack(end_ack),
        .running(running),
        .state(seq_state),
        .iteration(seq_iteration),
        .pass(seq_pass),
        .error_cause(seq_error_cause),
        .host_read_req(bank_read_req),
        .host_read_addr(bank_addr),
        .host_read_valid(bank_read_valid),
        .host_read_data(bank_read_data)
    );

    wpc_code_table u_code_table (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .test_enable(scan_en),
        .write_en(code_write_en),
        .write_index(code_write_index),
        .write_data(code_write_data),
        .codes(codes)
    );

    // registers
    wpc_rd_regs u_rd_regs (
        .clk(clk_rd_occ),
        .rst_n(rd_rst_n),
        .test_enable(scan_en),
        .in_reset(rd_in_reset),
        .bridge_req(bridge_req),
        .bridge_write(bridge_write),
        .bridge_addr(bridge_addr),
        .bridge_wdata(bridge_wdata),
        .bridge_ack(bridge_ack),
        .bridge_rdata(bridge_rdata),
        .bridge_refused(bridge_refused),
        .bridge_started(bridge_started),
        .busy(running),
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
        .pass_count(pass_count),
        .loop_gain(loop_gain),
        .preamble_words(preamble_words),
        .data_words(data_words),
        .prbs_seed(prbs_seed),
        .sync_timeout(sync_timeout),
        .loss_threshold(loss_threshold),
        .overshoot_target(overshoot_target),
        .targets(targets)
    );

    wpc_regs u_regs (
        .clk(clk_reg_core),
        .rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .stat_busy(stat_busy),
        .stat_done(stat_done),
        .stat_error(stat_error),
        .bridge_req(bridge_req),
        .bridge_write(bridge_write),
        .bridge_addr(bridge_addr),
        .bridge_wdata(bridge_wdata),
        .bridge_ack(bridge_ack),
        .bridge_rdata(bridge_rdata),
        .bridge_refused(bridge_refused),
        .bridge_started(bridge_started),
        .end_req(end_req),
        .end_done(end_done),
        .end_error(end_error),
        .end_ack(end_ack),
        .running(running),
        .rd_in_reset(rd_in_reset),
        .wr_in_reset(wr_in_reset_reg),
        .rd_reset_seen(rd_reset_seen_reg),
        .wr_reset_seen(wr_reset_seen_reg)
    );

    // writer
    wpc_writer u_writer (
        .clk(clk_wr_occ),
        .rst_n(wr_rst_n),
        .pass_req(pass_req),
        .preamble_words(pass_preamble_words),
        .data_words(pass_data_words),
        .prbs_seed(pass_prbs_seed),
        .codes(codes),
        .pass_ack(pass_ack),
        .wr_gate(wr_gate),
        .wr_nrz(wr_nrz),
        .wr_precomp(wr_precomp),
        .wr_overshoot(wr_overshoot)
    );

endmodule
