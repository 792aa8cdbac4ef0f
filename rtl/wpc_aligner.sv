module wpc_aligner (
  input  logic clk,
  input  logic rst_n,
  input  logic loc_valid,
  input  logic [3:0] loc_pending,
  input  logic [3:0] first_found,
  input  logic [3:0] first_rising,
  input  logic [3:0][5:0] first_pos,
  input  logic [3:0] last_found,
  input  logic [3:0] last_rising,
  input  logic [3:0][5:0] last_pos,
  input  logic [3:0][5:0] end_sample,
  input  logic arm,
  input  logic stop,
  input  logic clear_missed,
  input  logic [14:0] prbs_seed,
  input  logic [15:0] data_words,
  input  logic [15:0] sync_timeout,
  input  logic [5:0] loss_threshold,
  input  logic [31:0][7:0] targets,
  input  logic [7:0] reference,
  input  logic acc_first,
  output logic loc_flush,
  output logic err_valid,
  output logic [11:0] err_sum,
  output logic err_first,
  output logic [3:0] upd_valid,
  output logic [3:0][4:0] upd_ctx,
  output logic [3:0][3:0] upd_shift_bin,
  output logic [3:0][2:0] upd_peak_bin,
  output logic pass_done,
  output logic pass_error,
  output logic [1:0] pass_error_cause,
  output logic sync_found,
  output logic [31:0] missed_count,
  output logic [31:0] data_cycles,
  output logic [31:0] data_word_count,
  output logic [3:0] loop_latency
);

  localparam logic [15:0] SYNC_MARK = 16'hF2D3;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    COLLECT,
    DRAIN
  } state_t;

  state_t state;

  // held word and the last crossing of the word before it
  logic [3:0] held_first_found;
  logic [3:0] held_first_rising;
  logic [3:0][5:0] held_first_pos;
  logic [3:0] held_last_found;
  logic [3:0] held_last_rising;
  logic [3:0][5:0] held_last_pos;
  logic [3:0][5:0] held_end_sample;
  logic before_found;
  logic before_rising;
  logic [5:0] before_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first_found <= '0;
      held_first_rising <= '0;
      held_first_pos <= '0;
      held_last_found <= '0;
      held_last_rising <= '0;
      held_last_pos <= '0;
      held_end_sample <= '0;
      before_found <= 1'b0;
      before_rising <= 1'b0;
      before_pos <= '0;
    end else if (loc_valid) begin
      held_first_found <= first_found;
      held_first_rising <= first_rising;
      held_first_pos <= first_pos;
      held_last_found <= last_found;
      held_last_rising <= last_rising;
      held_last_pos <= last_pos;
      held_end_sample <= end_sample;
      before_found <= held_last_found[3] | held_first_found[3];
      before_rising <= held_last_found[3] ? held_last_rising[3] : held_first_rising[3];
      before_pos <= held_last_found[3] ? held_last_pos[3] : held_first_pos[3];
    end
  end

  // sync search on the incoming word
  logic [3:0] incoming_bit;
  logic [18:0] window;
  logic [14:0] history;
  logic [2:0] history_words;
  logic [3:0] mark_hit;
  logic [3:0] mark_allowed;
  logic found;
  logic [1:0] found_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_search
    assign incoming_bit[lane] = ~end_sample[lane][5];
    assign mark_hit[lane] = window[18 - lane -: 16] == SYNC_MARK;
  end

  assign window = {history, incoming_bit[0], incoming_bit[1], incoming_bit[2], incoming_bit[3]};

  // a mark must lie wholly in words that arrived after the arm
  always_comb begin
    mark_allowed[2:0] = history_words >= 3'd4 ? mark_hit[2:0] : 3'b000;
    mark_allowed[3] = history_words >= 3'd3 && mark_hit[3];
    found = state == SEARCH && loc_valid && mark_allowed != 4'b0000;
    found_lane = 2'd3;
    for (int lane = 3; lane >= 0; lane--) begin
      if (mark_allowed[lane]) begin
        found_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      history_words <= '0;
    end else begin
      if (loc_valid) begin
        history <= window[14:0];
      end
      if (arm) begin
        history_words <= '0;
      end else if (loc_valid && state == SEARCH && history_words != 3'd4) begin
        history_words <= history_words + 3'd1;
      end
    end
  end

  // pattern regeneration
  logic [14:0] seed;
  logic [2:0] seed_bits;
  logic [14:0] prbs;
  logic [3:0] prbs_bits;
  logic [3:0] expected_held;
  logic [2:0] expected_before;
  logic [3:0] sync_held;
  logic [2:0] sync_before;
  logic [14:0] sync_prbs;

  always_comb begin
    seed = prbs_seed == 15'd0 ? 15'h7FFF : prbs_seed;
    for (int t = 0; t < 4; t++) begin
      prbs_bits[t] = prbs[14 - t] ^ prbs[13 - t];
    end
    for (int t = 0; t < 3; t++) begin
      seed_bits[t] = seed[14 - t] ^ seed[13 - t];
    end

    // the mark ends in lane found_lane, data bit 0 follows it
    case (found_lane)
      2'd0: begin
        sync_held = {seed_bits[2:0], SYNC_MARK[0]};
        sync_before = {SYNC_MARK[1], SYNC_MARK[2], SYNC_MARK[3]};
        sync_prbs = {seed[11:0], seed_bits[0], seed_bits[1], seed_bits[2]};
      end
      2'd1: begin
        sync_held = {seed_bits[1:0], SYNC_MARK[0], SYNC_MARK[1]};
        sync_before = {SYNC_MARK[2], SYNC_MARK[3], SYNC_MARK[4]};
        sync_prbs = {seed[12:0], seed_bits[0], seed_bits[1]};
      end
      2'd2: begin
        sync_held = {seed_bits[0], SYNC_MARK[0], SYNC_MARK[1], SYNC_MARK[2]};
        sync_before = {SYNC_MARK[3], SYNC_MARK[4], SYNC_MARK[5]};
        sync_prbs = {seed[13:0], seed_bits[0]};
      end
      default: begin
        sync_held = {SYNC_MARK[0], SYNC_MARK[1], SYNC_MARK[2], SYNC_MARK[3]};
        sync_before = {SYNC_MARK[4], SYNC_MARK[5], SYNC_MARK[6]};
        sync_prbs = seed;
      end
    endcase
  end

  // measured bits of the held word
  logic advance;
  logic [2:0] first_lane;
  logic [17:0] remaining;
  logic [2:0] available;
  logic [2:0] limit;
  logic [2:0] measured_count;
  logic [3:0] measured;
  logic last_word;
  logic [17:0] measured_total;

  always_comb begin
    advance = state == COLLECT && loc_valid;
    available = 3'd4 - first_lane;
    limit = remaining < 18'd4 ? remaining[2:0] : 3'd4;
    measured_count = available < limit ? available : limit;
    for (int lane = 0; lane < 4; lane++) begin
      measured[lane] = 3'(lane) >= first_lane && 3'(lane) - first_lane < limit;
    end
    last_word = remaining <= 18'(available);
    measured_total = {(data_words < 16'd2 ? 16'd2 : data_words), 2'b00} - 18'd2;
  end

  // of two candidates a <= b, a is as near to 32 + ref as b when a + b >= 2 (32 + ref)
  function automatic logic earlier_nearer(input logic [7:0] a, input logic [7:0] b, input logic [7:0] ref_value);
    logic [8:0] sum;
    sum = {a[7], a} + {b[7], b};
    return $signed(sum) >= $signed({ref_value, 1'b0});
  endfunction

  // candidate choice
  logic [8:0] expected;
  logic [3:0] polarity;
  logic [3:0] transition;
  logic [3:0][4:0] ctx;
  logic [3:0][7:0] target;
  logic [3:0] held_bit;
  logic [3:0] matched;
  logic [3:0] missed;
  logic [3:0][8:0] shift;
  logic [3:0][2:0] peak_bin;

  assign expected = {prbs_bits[1:0], expected_held, expected_before};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic previous_found;
    logic previous_rising;
    logic [5:0] previous_pos;
    logic next_found;
    logic next_rising;
    logic [5:0] next_pos;
    logic [3:0] valid;
    logic [3:0][7:0] delta;
    logic [5:0] nearer;
    logic [3:0] pick;
    logic [7:0] delta_chosen;
    logic [3:0] peak_quarter;

    if (lane == 0) begin : g_word_before
      assign previous_found = before_found;
      assign previous_rising = before_rising;
      assign previous_pos = before_pos;
    end else begin : g_lane_before
      assign previous_found = held_last_found[lane - 1] | held_first_found[lane - 1];
      assign previous_rising = held_last_found[lane - 1] ? held_last_rising[lane - 1] : held_first_rising[lane - 1];
      assign previous_pos = held_last_found[lane - 1] ? held_last_pos[lane - 1] : held_first_pos[lane - 1];
    end

    if (lane == 3) begin : g_word_after
      assign next_found = first_found[0];
      assign next_rising = first_rising[0];
      assign next_pos = first_pos[0];
    end else begin : g_lane_after
      assign next_found = held_first_found[lane + 1];
      assign next_rising = held_first_rising[lane + 1];
      assign next_pos = held_first_pos[lane + 1];
    end

    always_comb begin
      polarity[lane] = expected[3 + lane];
      transition[lane] = expected[3 + lane] ^ expected[2 + lane];
      ctx[lane] = {expected[3 + lane], expected[lane], expected[1 + lane], expected[4 + lane], expected[5 + lane]};
      target[lane] = targets[ctx[lane]];
      held_bit[lane] = ~held_end_sample[lane][5];

      // candidates in time order, as relative position less 32
      valid[0] = previous_found && previous_rising == polarity[lane];
      valid[1] = held_first_found[lane] && held_first_rising[lane] == polarity[lane];
      valid[2] = held_last_found[lane] && held_last_rising[lane] == polarity[lane];
      valid[3] = next_found && next_rising == polarity[lane];
      delta[0] = 8'(previous_pos) - 8'd96;
      delta[1] = 8'(held_first_pos[lane]) - 8'd32;
      delta[2] = 8'(held_last_pos[lane]) - 8'd32;
      delta[3] = 8'(next_pos) + 8'd32;

      // pairwise: the earlier wins ties
      nearer[0] = earlier_nearer(delta[0], delta[1], reference);
      nearer[1] = earlier_nearer(delta[0], delta[2], reference);
      nearer[2] = earlier_nearer(delta[0], delta[3], reference);
      nearer[3] = earlier_nearer(delta[1], delta[2], reference);
      nearer[4] = earlier_nearer(delta[1], delta[3], reference);
      nearer[5] = earlier_nearer(delta[2], delta[3], reference);
      pick[0] = valid[0] && (!valid[1] || nearer[0]) && (!valid[2] || nearer[1]) && (!valid[3] || nearer[2]);
      pick[1] = valid[1] && (!valid[0] || !nearer[0]) && (!valid[2] || nearer[3]) && (!valid[3] || nearer[4]);
      pick[2] = valid[2] && (!valid[0] || !nearer[1]) && (!valid[1] || !nearer[3]) && (!valid[3] || nearer[5]);
      pick[3] = valid[3] && (!valid[0] || !nearer[2]) && (!valid[1] || !nearer[4]) && (!valid[2] || !nearer[5]);

      delta_chosen = ({8{pick[0]}} & delta[0]) | ({8{pick[1]}} & delta[1]) | ({8{pick[2]}} & delta[2]) | ({8{pick[3]}} & delta[3]);
      shift[lane] = {delta_chosen[7], delta_chosen} - {reference[7], reference};

      matched[lane] = measured[lane] && transition[lane] && valid != 4'b0000;
      missed[lane] = measured[lane] && transition[lane] && valid == 4'b0000;

      peak_quarter = 4'((held_end_sample[lane][5] ? 6'd0 - held_end_sample[lane] : held_end_sample[lane]) >> 2);
      peak_bin[lane] = peak_quarter[3] ? 3'd7 : peak_quarter[2:0];
    end
  end

  // sync loss over runs of 16 collected words
  logic [3:0] mismatch;
  logic [2:0] mismatch_count;
  logic [6:0] loss_count;
  logic [6:0] loss_next;
  logic [3:0] run_words;
  logic lost;
  logic collected;
  logic stage8_valid_next;

  always_comb begin
    mismatch = measured & (held_bit ^ expected_held);
    mismatch_count = 3'(mismatch[0]) + 3'(mismatch[1]) + 3'(mismatch[2]) + 3'(mismatch[3]);
    loss_next = loss_count + 7'(mismatch_count);
    collected = advance && measured != 4'b0000;
    lost = collected && loss_threshold != 6'd0 && loss_next >= 7'(loss_threshold);
    stage8_valid_next = advance && !lost && !stop && !arm;
  end

  // pass control
  logic [15:0] search_timer;
  logic first_pending;
  logic stage9_last;
  logic pass_done_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_timer <= '0;
      sync_found <= 1'b0;
      prbs <= '0;
      expected_held <= '0;
      expected_before <= '0;
      first_lane <= '0;
      remaining <= '0;
      loss_count <= '0;
      run_words <= '0;
      first_pending <= 1'b0;
      pass_error <= 1'b0;
      pass_error_cause <= '0;
    end else begin
      pass_error <= 1'b0;
      if (stop) begin
        state <= IDLE;
      end else if (arm) begin
        state <= SEARCH;
        search_timer <= sync_timeout;
        sync_found <= 1'b0;
        loss_count <= '0;
        run_words <= '0;
        first_pending <= 1'b1;
        pass_error_cause <= '0;
      end else begin
        case (state)
          SEARCH: begin
            if (found) begin
              state <= COLLECT;
              sync_found <= 1'b1;
              prbs <= sync_prbs;
              expected_held <= sync_held;
              expected_before <= sync_before;
              first_lane <= 3'(found_lane) + 3'd1;
              remaining <= measured_total;
            end else if (search_timer == 16'd1) begin
              state <= IDLE;
              pass_error <= 1'b1;
              pass_error_cause <= 2'd1;
            end else if (search_timer != 16'd0) begin
              search_timer <= search_timer - 16'd1;
            end
          end
          COLLECT: begin
            if (lost) begin
              state <= IDLE;
              pass_error <= 1'b1;
              pass_error_cause <= 2'd2;
            end else if (advance) begin
              prbs <= {prbs[10:0], prbs_bits[0], prbs_bits[1], prbs_bits[2], prbs_bits[3]};
              expected_held <= prbs_bits;
              expected_before <= expected_held[3:1];
              first_lane <= '0;
              remaining <= remaining - 18'(measured_count);
              if (matched != 4'b0000) begin
                first_pending <= 1'b0;
              end
              if (collected) begin
                run_words <= run_words + 4'd1;
                loss_count <= run_words == 4'd15 ? 7'd0 : loss_next;
              end
              if (last_word) begin
                state <= DRAIN;
              end
            end
          end
          DRAIN: begin
            if (pass_done_next) begin
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // once the words that hold the last data bit's middle sample are in, flush words
  // stand in for those that would follow, so the pass ends without them
  logic [18:0] last_position;
  logic [16:0] words_after;
  logic [16:0] words_needed;

  always_comb begin
    last_position = 19'(first_lane) + 19'(remaining) - 19'd1;
    words_after = last_position[18:2];
    words_needed = words_after + 17'(last_position[1:0] != 2'd0);
    loc_flush = state == COLLECT && 17'(loc_pending) >= words_needed && 17'(loc_pending) <= words_after + 17'd1;
  end

  // stage 8 register
  logic stage8_valid;
  logic stage8_first;
  logic stage8_last;
  logic [3:0] stage8_matched;
  logic [3:0] stage8_missed;
  logic [3:0][8:0] stage8_shift;
  logic [3:0][4:0] stage8_ctx;
  logic [3:0][7:0] stage8_target;
  logic [3:0][2:0] stage8_peak_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage8_first <= 1'b0;
      stage8_last <= 1'b0;
      stage8_matched <= '0;
      stage8_missed <= '0;
      stage8_shift <= '0;
      stage8_ctx <= '0;
      stage8_target <= '0;
      stage8_peak_bin <= '0;
    end else begin
      stage8_valid <= stage8_valid_next;
      stage8_first <= first_pending && matched != 4'b0000;
      stage8_last <= last_word;
      stage8_matched <= matched;
      stage8_missed <= missed;
      stage8_shift <= shift;
      stage8_ctx <= ctx;
      stage8_target <= target;
      stage8_peak_bin <= peak_bin;
    end
  end

  // stage 9: bins and the word's error sum
  logic [3:0][3:0] shift_bin;
  logic [3:0][11:0] error;
  logic [11:0] error_sum;
  logic [2:0] missed_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_bin
    logic [7:0] quarter;

    always_comb begin
      quarter = 8'(({stage8_shift[lane][8], stage8_shift[lane]} + 10'd32) >> 2);
      if (quarter[7]) begin
        shift_bin[lane] = 4'd0;
      end else if (quarter[6:4] != 3'd0) begin
        shift_bin[lane] = 4'd15;
      end else begin
        shift_bin[lane] = quarter[3:0];
      end
      if (stage8_matched[lane]) begin
        error[lane] = {{3{stage8_shift[lane][8]}}, stage8_shift[lane]} - {{4{stage8_target[lane][7]}}, stage8_target[lane]};
      end else begin
        error[lane] = '0;
      end
    end
  end

  always_comb begin
    error_sum = error[0] + error[1] + error[2] + error[3];
    missed_word = 3'(stage8_missed[0]) + 3'(stage8_missed[1]) + 3'(stage8_missed[2]) + 3'(stage8_missed[3]);
    pass_done_next = stage9_last && !stop && !arm;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_ctx <= '0;
      upd_shift_bin <= '0;
      upd_peak_bin <= '0;
      err_valid <= 1'b0;
      err_sum <= '0;
      err_first <= 1'b0;
      stage9_last <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      upd_valid <= stage8_valid && !stop && !arm ? stage8_matched : 4'b0000;
      upd_ctx <= stage8_ctx;
      upd_shift_bin <= shift_bin;
      upd_peak_bin <= stage8_peak_bin;
      err_valid <= stage8_valid && !stop && !arm;
      err_sum <= error_sum;
      err_first <= stage8_valid && stage8_first && !stop && !arm;
      stage9_last <= stage8_valid && stage8_last && !stop && !arm;
      pass_done <= pass_done_next;
    end
  end

  // counters
  logic latency_running;
  logic [3:0] latency_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= '0;
      data_cycles <= '0;
      data_word_count <= '0;
      latency_running <= 1'b0;
      latency_count <= '0;
      loop_latency <= '0;
    end else begin
      if (clear_missed) begin
        missed_count <= '0;
      end else if (stage8_valid) begin
        missed_count <= missed_count + 32'(missed_word);
      end

      if (arm) begin
        data_cycles <= '0;
        data_word_count <= '0;
      end else begin
        if (state == COLLECT) begin
          data_cycles <= data_cycles + 32'd1;
        end
        if (collected && stage8_valid_next) begin
          data_word_count <= data_word_count + 32'd1;
        end
      end

      // cycles from the first matched word in stage 8 to the accumulator that holds it
      if (arm) begin
        latency_running <= 1'b0;
        latency_count <= '0;
        loop_latency <= '0;
      end else if (stage8_valid_next && first_pending && matched != 4'b0000) begin
        latency_running <= 1'b1;
        latency_count <= 4'd1;
      end else if (latency_running) begin
        if (acc_first) begin
          latency_running <= 1'b0;
          loop_latency <= latency_count;
        end else if (latency_count != 4'd15) begin
          latency_count <= latency_count + 4'd1;
        end
      end
    end
  end

endmodule
