module wpc_writer (
  input  logic clk,
  input  logic rst_n,
  input  logic pass_req,
  input  logic [7:0] preamble_words,
  input  logic [15:0] data_words,
  input  logic [14:0] prbs_seed,
  input  logic [31:0][6:0] codes,
  output logic pass_ack,
  output logic wr_gate,
  output logic [3:0] wr_nrz,
  output logic [15:0] wr_precomp,
  output logic [11:0] wr_overshoot
);

  localparam logic [15:0] SYNC_MARK = 16'hF2D3;

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    PRIME,
    FIELD
  } state_t;

  typedef enum logic [1:0] {
    PREAMBLE,
    MARK,
    DATA,
    AFTER
  } part_t;

  logic request;

  // reset high, so a request that is still high after a writer reset is not taken for a new one
  wpc_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pass_req),
    .q(request)
  );

  state_t state;
  part_t part;
  logic [15:0] part_count;
  logic [15:0] data_length;
  logic [14:0] prbs;
  logic [3:0] prbs_bits;
  logic [3:0] generated;
  logic [1:0] mark_index;
  logic [3:0] mark_nibble;
  logic generated_in_field;

  // pattern one word ahead of the output
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      prbs_bits[t] = prbs[14 - t] ^ prbs[13 - t];
    end
    mark_index = part_count[1:0] - 2'd1;
    mark_nibble = SYNC_MARK[4 * mark_index +: 4];
    case (part)
      PREAMBLE: begin
        generated = 4'b0011;
      end
      MARK: begin
        generated = {mark_nibble[0], mark_nibble[1], mark_nibble[2], mark_nibble[3]};
      end
      default: begin
        generated = prbs_bits;
      end
    endcase
    generated_in_field = part != AFTER;
  end

  // contexts and codes of the current word
  logic [2:0] previous;
  logic [3:0] current;
  logic current_in_field;
  logic [8:0] stream;
  logic writing;
  logic [3:0][6:0] code;

  assign stream = {generated[1:0], current, previous};
  assign writing = state == FIELD && request && current_in_field;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_code
    logic transition;
    logic [4:0] ctx;

    assign transition = stream[3 + bit_index] ^ stream[2 + bit_index];
    assign ctx = {stream[3 + bit_index], stream[bit_index], stream[1 + bit_index], stream[4 + bit_index], stream[5 + bit_index]};
    assign code[bit_index] = writing && transition ? codes[ctx] : 7'd0;
  end

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gate <= 1'b0;
      wr_nrz <= '0;
      wr_precomp <= '0;
      wr_overshoot <= '0;
    end else begin
      wr_gate <= writing;
      wr_nrz <= writing ? current : 4'b0000;
      wr_precomp <= {code[3][3:0], code[2][3:0], code[1][3:0], code[0][3:0]};
      wr_overshoot <= {code[3][6:4], code[2][6:4], code[1][6:4], code[0][6:4]};
    end
  end

  // pass handshake and pattern generator
  logic step;

  assign step = request && (state == PRIME || (state == FIELD && current_in_field));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      pass_ack <= 1'b0;
      part <= PREAMBLE;
      part_count <= '0;
      data_length <= '0;
      prbs <= '0;
      previous <= '0;
      current <= '0;
      current_in_field <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request) begin
            state <= IDLE;
            pass_ack <= 1'b0;
          end
        end
        IDLE: begin
          // the request has been seen high, so the held parameters are stable
          if (request) begin
            state <= PRIME;
            part <= PREAMBLE;
            part_count <= preamble_words < 8'd4 ? 16'd4 : 16'(preamble_words);
            data_length <= data_words < 16'd2 ? 16'd2 : data_words;
            prbs <= prbs_seed == 15'd0 ? 15'h7FFF : prbs_seed;
            previous <= '0;
            current <= '0;
            current_in_field <= 1'b0;
          end
        end
        PRIME: begin
          if (!request) begin
            state <= IDLE;
          end else begin
            state <= FIELD;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end else if (!current_in_field) begin
            state <= WAIT_LOW;
            pass_ack <= 1'b1;
          end
        end
      endcase

      if (step) begin
        previous <= current[3:1];
        current <= generated;
        current_in_field <= generated_in_field;
        case (part)
          PREAMBLE: begin
            if (part_count == 16'd1) begin
              part <= MARK;
              part_count <= 16'd4;
            end else begin
              part_count <= part_count - 16'd1;
            end
          end
          MARK: begin
            if (part_count == 16'd1) begin
              part <= DATA;
              part_count <= data_length;
            end else begin
              part_count <= part_count - 16'd1;
            end
          end
          DATA: begin
            prbs <= {prbs[10:0], prbs_bits[0], prbs_bits[1], prbs_bits[2], prbs_bits[3]};
            if (part_count == 16'd1) begin
              part <= AFTER;
            end else begin
              part_count <= part_count - 16'd1;
            end
          end
          default: begin
            prbs <= {prbs[10:0], prbs_bits[0], prbs_bits[1], prbs_bits[2], prbs_bits[3]};
          end
        endcase
      end
    end
  end

endmodule
