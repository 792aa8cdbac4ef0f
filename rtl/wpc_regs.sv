module wpc_regs (
    input  logic clk,
    input  logic rst_n,

    input  logic reg_req,
    input  logic reg_write,
    input  logic [7:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic reg_ack,
    output logic [31:0] reg_rdata,
    output logic stat_busy,
    output logic stat_done,
    output logic stat_error,

    output logic bridge_req,
    output logic bridge_write,
    output logic [7:0] bridge_addr,
    output logic [15:0] bridge_wdata,
    input  logic bridge_ack,
    input  logic [31:0] bridge_rdata,
    input  logic bridge_refused,
    input  logic bridge_started,

    input  logic end_req,
    input  logic end_done,
    input  logic end_error,
    output logic end_ack,
    input  logic running,

    input  logic rd_in_reset,
    input  logic wr_in_reset,
    output logic rd_reset_seen,
    output logic wr_reset_seen
);

    localparam logic [31:0] IDENT = 32'h5750_4301;

    logic ack_seen;
    logic ack_confirmed;
    logic [2:0] settle;
    logic end_seen;
    logic running_seen;
    logic running_last;

    logic busy;
    logic done;
    logic error;
    logic access_error;
    logic follow_running;
    logic [1:0] int_enable;

    logic rd_address;
    logic accept;
    logic local_done;
    logic refuse_now;
    logic bridge_start;
    logic bridge_abandon;
    logic bridge_done;
    logic refused;
    logic start_accepted;
    logic end_taken;
    logic rd_fault;
    logic status_write;
    logic [31:0] local_rdata;

    // crossings from clk_rd and clk_wr
    wpc_sync u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(bridge_ack),
        .q(ack_seen)
    );

    wpc_sync u_end_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(end_req),
        .q(end_seen)
    );

    wpc_sync u_running_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(running),
        .q(running_seen)
    );

    wpc_sync u_rd_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(rd_in_reset),
        .q(rd_reset_seen)
    );

    wpc_sync u_wr_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(wr_in_reset),
        .q(wr_reset_seen)
    );

    // access decode, once the synchronizers and busy hold real values after a reset
    assign rd_address = reg_addr[7:4] != 4'h0 && reg_addr < 8'h60;
    assign accept = reg_req && !reg_ack && !bridge_req && settle[2];
    assign local_done = accept && !rd_address;
    assign refuse_now = accept && rd_address && rd_reset_seen;
    assign bridge_start = accept && rd_address && !rd_reset_seen && !ack_seen;

    // the acknowledge is taken one cycle after it is seen, so that a clk_rd reset
    // which fell before it was seen reaches rd_reset_seen first and refuses the access
    assign bridge_abandon = bridge_req && rd_reset_seen;
    assign bridge_done = bridge_req && ack_confirmed && !rd_reset_seen;
    assign refused = refuse_now || bridge_abandon || (bridge_done && bridge_refused);
    assign start_accepted = bridge_done && bridge_started;

    // a clk_rd reset also drops end_req, and the flag wins so that done and error are never both set
    assign end_taken = end_seen && !end_ack && !rd_reset_seen;
    assign rd_fault = busy && rd_reset_seen;
    assign status_write = local_done && reg_write && reg_addr == 8'h01;

    always_comb begin
        case (reg_addr)
            8'h00: local_rdata = IDENT;
            8'h01: local_rdata = {26'd0, wr_reset_seen, rd_reset_seen, access_error, error, done, busy};
            8'h02: local_rdata = {30'd0, int_enable};
            default: local_rdata = 32'd0;
        endcase
    end

    // register port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (reg_ack) begin
            if (!reg_req) begin
                reg_ack <= 1'b0;
                reg_rdata <= 32'd0;
            end
        end else if (local_done) begin
            reg_ack <= 1'b1;
            reg_rdata <= reg_write ? 32'd0 : local_rdata;
        end else if (refuse_now || bridge_abandon) begin
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
        end else if (bridge_done) begin
            reg_ack <= 1'b1;
            reg_rdata <= bridge_rdata;
        end
    end

    // bridge request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 3'b000;
            bridge_req <= 1'b0;
            ack_confirmed <= 1'b0;
        end else begin
            settle <= {settle[1:0], 1'b1};
            if (bridge_start) begin
                bridge_req <= 1'b1;
            end else if (bridge_abandon || bridge_done) begin
                bridge_req <= 1'b0;
            end
            ack_confirmed <= bridge_req && ack_seen && !ack_confirmed && !rd_reset_seen;
        end
    end

    // held for clk_rd, so no reset
    always_ff @(posedge clk) begin
        if (bridge_start) begin
            bridge_write <= reg_write;
            bridge_addr <= reg_addr;
            bridge_wdata <= reg_wdata[15:0];
        end
    end

    // end of calibration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_ack <= 1'b0;
        end else if (end_taken) begin
            end_ack <= 1'b1;
        end else if (!end_seen) begin
            end_ack <= 1'b0;
        end
    end

    // status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            access_error <= 1'b0;
            follow_running <= 1'b1;
            running_last <= 1'b0;
        end else begin
            running_last <= running_seen;

            // after a clk_reg reset busy is rebuilt from the running level; it falls one
            // cycle late so that a clk_rd reset seen at the same time still sets error;
            // a command in flight can raise the level before clk_reg accepts it, so busy holds
            // while an access is in flight and stops following once a clk_rd reset refuses one
            if (rd_fault || end_taken) begin
                busy <= 1'b0;
            end else if (start_accepted) begin
                busy <= 1'b1;
            end else if (follow_running && !bridge_req) begin
                busy <= running_seen || running_last;
            end

            if (rd_fault || end_taken || start_accepted || bridge_abandon) begin
                follow_running <= 1'b0;
            end

            if (end_taken) begin
                done <= end_done;
            end else if (start_accepted) begin
                done <= 1'b0;
            end else if (status_write && reg_wdata[1]) begin
                done <= 1'b0;
            end

            if (rd_fault) begin
                error <= 1'b1;
            end else if (end_taken) begin
                error <= end_error;
            end else if (start_accepted) begin
                error <= 1'b0;
            end else if (status_write && reg_wdata[2]) begin
                error <= 1'b0;
            end

            if (refused) begin
                access_error <= 1'b1;
            end else if (status_write && reg_wdata[3]) begin
                access_error <= 1'b0;
            end
        end
    end

    // interrupt enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            int_enable <= 2'b11;
        end else if (local_done && reg_write && reg_addr == 8'h02) begin
            int_enable <= reg_wdata[1:0];
        end
    end

    // status pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_busy <= 1'b0;
            stat_done <= 1'b0;
            stat_error <= 1'b0;
        end else begin
            stat_busy <= busy;
            stat_done <= done && int_enable[0];
            stat_error <= error && int_enable[1];
        end
    end

endmodule
