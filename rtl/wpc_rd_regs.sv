module wpc_rd_regs (
    input  logic clk,
    input  logic rst_n,
    input  logic test_enable,
    input  logic in_reset,

    input  logic bridge_req,
    input  logic bridge_write,
    input  logic [7:0] bridge_addr,
    input  logic [15:0] bridge_wdata,
    output logic bridge_ack,
    output logic [31:0] bridge_rdata,
    output logic bridge_refused,
    output logic bridge_started,

    input  logic busy,
    output logic command_start,
    output logic command_measure,
    output logic command_abort,
    output logic command_read_only,

    input  logic [2:0] seq_state,
    input  logic [1:0] seq_iteration,
    input  logic [3:0] seq_pass,
    input  logic [2:0] seq_error_cause,
    input  logic sync_found,
    input  logic [31:0] missed_count,
    input  logic [31:0] data_cycles,
    input  logic [31:0] data_word_count,
    input  logic [3:0] loop_latency,
    input  logic [7:0] phase_reference,

    output logic bank_read_req,
    output logic [11:0] bank_addr,
    input  logic bank_read_valid,
    input  logic [31:0] bank_read_data,

    input  logic [31:0][6:0] codes,
    input  logic seq_code_write_en,
    input  logic [4:0] seq_code_index,
    input  logic [6:0] seq_code_data,
    output logic code_write_en,
    output logic [4:0] code_write_index,
    output logic [6:0] code_write_data,

    output logic [3:0] pass_count,
    output logic [3:0] loop_gain,
    output logic [7:0] preamble_words,
    output logic [15:0] data_words,
    output logic [14:0] prbs_seed,
    output logic [15:0] sync_timeout,
    output logic [5:0] loss_threshold,
    output logic [5:0] overshoot_target,
    output logic [31:0][7:0] targets
);

    localparam int PASS_CONFIG = 0;
    localparam int PREAMBLE_WORDS = 1;
    localparam int DATA_WORDS = 2;
    localparam int PRBS_SEED = 3;
    localparam int SYNC_TIMEOUT = 4;
    localparam int LOSS_THRESHOLD = 5;
    localparam int OVERSHOOT_TARGET = 6;
    localparam int BANK_ADDR = 7;

    logic request;
    logic armed;
    logic waiting;
    logic access;

    logic is_control;
    logic is_bank_data;
    logic is_code;
    logic is_target;
    logic abort_write;
    logic refused;
    logic accepted_write;
    logic start;
    logic bank_start;
    logic [31:0] read_value;

    logic pending_start;
    logic pending_abort;
    logic pending_bank_read;
    logic pending_target;
    logic pending_code;

    logic [7:0] config_write;
    logic [7:0] config_clk;
    logic [31:0] target_write;

    logic [7:0] pass_config_reg;
    logic [7:0] preamble_reg;
    logic [15:0] data_words_reg;
    logic [14:0] seed_reg;
    logic [15:0] sync_timeout_reg;
    logic [5:0] loss_threshold_reg;
    logic [5:0] overshoot_target_reg;
    logic [11:0] bank_addr_reg;

    wpc_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(bridge_req),
        .q(request)
    );

    // after a reset a request is taken only once the in-reset flag has cleared and the
    // request has been seen low; a request raised before clk_reg saw the flag is refused
    // there, so it must never be carried out here
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (in_reset) begin
            armed <= 1'b0;
        end else if (!request) begin
            armed <= 1'b1;
        end
    end

    assign access = request && armed && !bridge_ack && !waiting;

    // decode and refusal
    assign is_control = bridge_addr == 8'h10;
    assign is_bank_data = bridge_addr == 8'h1F;
    assign is_code = bridge_addr[7:5] == 3'b001;
    assign is_target = bridge_addr[7:5] == 3'b010;
    assign abort_write = is_control && bridge_wdata[2];
    assign refused = busy && (bridge_write ? !abort_write : is_bank_data);
    assign accepted_write = access && bridge_write && !refused;
    assign start = accepted_write && is_control && !busy && (bridge_wdata[0] || bridge_wdata[1]);
    assign bank_start = access && !bridge_write && is_bank_data && !refused;

    // writes, commands and bank reads are carried out a cycle after the decision, from
    // flops, so that busy reaches none of the wide enables. The bridge inputs are still
    // held then, since clk_reg changes them only after bridge_ack has fallen again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_start <= 1'b0;
            pending_abort <= 1'b0;
            pending_bank_read <= 1'b0;
            pending_target <= 1'b0;
            pending_code <= 1'b0;
            config_write <= 8'd0;
        end else begin
            pending_start <= start;
            pending_abort <= accepted_write && abort_write;
            pending_bank_read <= bank_start;
            pending_target <= accepted_write && is_target;
            pending_code <= accepted_write && is_code;
            config_write[PASS_CONFIG] <= accepted_write && bridge_addr == 8'h11;
            config_write[PREAMBLE_WORDS] <= accepted_write && bridge_addr == 8'h12;
            config_write[DATA_WORDS] <= accepted_write && bridge_addr == 8'h13;
            config_write[PRBS_SEED] <= accepted_write && bridge_addr == 8'h14;
            config_write[SYNC_TIMEOUT] <= accepted_write && bridge_addr == 8'h15;
            config_write[LOSS_THRESHOLD] <= accepted_write && bridge_addr == 8'h16;
            config_write[OVERSHOOT_TARGET] <= accepted_write && bridge_addr == 8'h17;
            config_write[BANK_ADDR] <= accepted_write && bridge_addr == 8'h1E;
        end
    end

    // commands
    assign command_start = pending_start && bridge_wdata[0];
    assign command_measure = pending_start && !bridge_wdata[0];
    assign command_abort = pending_abort;
    assign command_read_only = bridge_wdata[3];
    assign bank_read_req = pending_bank_read;

    always_comb begin
        read_value = 32'd0;
        case (bridge_addr)
            8'h11: read_value = {24'd0, pass_config_reg};
            8'h12: read_value = {24'd0, preamble_reg};
            8'h13: read_value = {16'd0, data_words_reg};
            8'h14: read_value = {17'd0, seed_reg};
            8'h15: read_value = {16'd0, sync_timeout_reg};
            8'h16: read_value = {26'd0, loss_threshold_reg};
            8'h17: read_value = {26'd0, overshoot_target_reg};
            8'h18: read_value = {8'd0, 1'b0, seq_error_cause, 3'd0, sync_found, 4'd0, seq_pass, 2'd0, seq_iteration, 1'b0, seq_state};
            8'h19: read_value = missed_count;
            8'h1A: read_value = data_cycles;
            8'h1B: read_value = data_word_count;
            8'h1C: read_value = {28'd0, loop_latency};
            8'h1D: read_value = {24'd0, phase_reference};
            8'h1E: read_value = {20'd0, bank_addr_reg};
            default: begin
                if (is_code) begin
                    read_value = {25'd0, codes[bridge_addr[4:0]]};
                end else if (is_target) begin
                    read_value = {24'd0, targets[bridge_addr[4:0]]};
                end
            end
        endcase
    end

    // acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_ack <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if ((access && !bank_start) || (waiting && bank_read_valid)) begin
                bridge_ack <= 1'b1;
            end else if (!request) begin
                bridge_ack <= 1'b0;
            end

            if (bank_start) begin
                waiting <= 1'b1;
            end else if (bank_read_valid) begin
                waiting <= 1'b0;
            end
        end
    end

    // held for clk_reg, so no reset
    always_ff @(posedge clk) begin
        if (access && !bank_start) begin
            bridge_refused <= refused;
            bridge_started <= start;
        end else if (waiting && bank_read_valid) begin
            bridge_refused <= 1'b0;
            bridge_started <= 1'b0;
        end
    end

    // read_value of BANK_DATA is zero, which a refused bank read returns; one that is
    // not refused overwrites it before the acknowledge, so busy reaches no pin here
    always_ff @(posedge clk) begin
        if (access) begin
            bridge_rdata <= bridge_write ? 32'd0 : read_value;
        end else if (waiting && bank_read_valid) begin
            bridge_rdata <= bank_read_data;
        end
    end

    // code table port, shared with the sequencer, which writes only while busy
    assign code_write_en = seq_code_write_en || pending_code;
    assign code_write_index = seq_code_write_en ? seq_code_index : bridge_addr[4:0];
    assign code_write_data = seq_code_write_en ? seq_code_data : bridge_wdata[6:0];

    // configuration registers, one clock gate each
    for (genvar index = 0; index < 8; index++) begin : g_config_gate
        wpc_clock_gate u_clock_gate (
            .clk(clk),
            .enable(config_write[index]),
            .test_enable(test_enable),
            .gated_clk(config_clk[index])
        );
    end

    always_ff @(posedge config_clk[PASS_CONFIG] or negedge rst_n) begin
        if (!rst_n) begin
            pass_config_reg <= 8'h41;
        end else begin
            pass_config_reg <= bridge_wdata[7:0];
        end
    end

    always_ff @(posedge config_clk[PREAMBLE_WORDS] or negedge rst_n) begin
        if (!rst_n) begin
            preamble_reg <= 8'd16;
        end else begin
            preamble_reg <= bridge_wdata[7:0];
        end
    end

    always_ff @(posedge config_clk[DATA_WORDS] or negedge rst_n) begin
        if (!rst_n) begin
            data_words_reg <= 16'd256;
        end else begin
            data_words_reg <= bridge_wdata[15:0];
        end
    end

    always_ff @(posedge config_clk[PRBS_SEED] or negedge rst_n) begin
        if (!rst_n) begin
            seed_reg <= 15'h7FFF;
        end else begin
            seed_reg <= bridge_wdata[14:0];
        end
    end

    always_ff @(posedge config_clk[SYNC_TIMEOUT] or negedge rst_n) begin
        if (!rst_n) begin
            sync_timeout_reg <= 16'hFFFF;
        end else begin
            sync_timeout_reg <= bridge_wdata[15:0];
        end
    end

    always_ff @(posedge config_clk[LOSS_THRESHOLD] or negedge rst_n) begin
        if (!rst_n) begin
            loss_threshold_reg <= 6'd16;
        end else begin
            loss_threshold_reg <= bridge_wdata[5:0];
        end
    end

    always_ff @(posedge config_clk[OVERSHOOT_TARGET] or negedge rst_n) begin
        if (!rst_n) begin
            overshoot_target_reg <= 6'd16;
        end else begin
            overshoot_target_reg <= bridge_wdata[5:0];
        end
    end

    always_ff @(posedge config_clk[BANK_ADDR] or negedge rst_n) begin
        if (!rst_n) begin
            bank_addr_reg <= 12'd0;
        end else begin
            bank_addr_reg <= bridge_wdata[11:0];
        end
    end

    // targets, one clock gate per entry
    for (genvar entry = 0; entry < 32; entry++) begin : g_target
        logic entry_clk;
        logic [7:0] target;

        assign target_write[entry] = pending_target && bridge_addr[4:0] == 5'(entry);

        wpc_clock_gate u_clock_gate (
            .clk(clk),
            .enable(target_write[entry]),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                target <= 8'd0;
            end else begin
                target <= bridge_wdata[7:0];
            end
        end

        assign targets[entry] = target;
    end

    // values below the minimum run at the minimum
    assign pass_count = pass_config_reg[3:0] == 4'd0 ? 4'd1 : pass_config_reg[3:0];
    assign loop_gain = pass_config_reg[7:4];
    assign preamble_words = preamble_reg < 8'd4 ? 8'd4 : preamble_reg;
    assign data_words = data_words_reg < 16'd2 ? 16'd2 : data_words_reg;
    assign prbs_seed = seed_reg == 15'd0 ? 15'h7FFF : seed_reg;
    assign sync_timeout = sync_timeout_reg;
    assign loss_threshold = loss_threshold_reg;
    assign overshoot_target = overshoot_target_reg;
    assign bank_addr = bank_addr_reg;

endmodule
