module wpc_locator #(
  parameter int SUBPHASES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rd_valid,
  input  logic [23:0]     rd_sample,
  input  logic            flush,
  output logic [3:0]      pending,
  output logic            loc_valid,
  output logic [3:0]      first_found,
  output logic [3:0]      first_rising,
  output logic [3:0][5:0] first_pos,
  output logic [3:0]      last_found,
  output logic [3:0]      last_rising,
  output logic [3:0][5:0] last_pos,
  output logic [3:0][5:0] end_sample
);

  localparam int INDEX_WIDTH = (SUBPHASES > 4) ? 3 : ((SUBPHASES > 2) ? 2 : 1);
  localparam int POSITION_ENTRIES = 1 << (INDEX_WIDTH + 4);

  function automatic int floor_divide(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && (numerator < 0)) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  // catmull-rom weights scaled by 64, rounded half up
  function automatic logic [3:0][8:0][7:0] coefficient_table();
    logic [3:0][8:0][7:0] table_out;
    int cube;
    int weight;
    cube = SUBPHASES * SUBPHASES * SUBPHASES;
    for (int step = 0; step < 9; step++) begin
      for (int tap = 0; tap < 4; tap++) begin
        case (tap)
          0: weight = 32 * (-step * step * step + 2 * step * step * SUBPHASES - step * SUBPHASES * SUBPHASES);
          1: weight = 32 * (3 * step * step * step - 5 * step * step * SUBPHASES + 2 * cube);
          2: weight = 32 * (-3 * step * step * step + 4 * step * step * SUBPHASES + step * SUBPHASES * SUBPHASES);
          default: weight = 32 * (step * step * step - step * step * SUBPHASES);
        endcase
        table_out[tap][step] = 8'(floor_divide(2 * weight + cube, 2 * cube));
      end
    end
    return table_out;
  endfunction

  // position in 1/64 cell for {step, fraction}
  function automatic logic [POSITION_ENTRIES-1:0][5:0] position_table();
    logic [POSITION_ENTRIES-1:0][5:0] table_out;
    int position;
    for (int entry = 0; entry < POSITION_ENTRIES; entry++) begin
      position = (8 * entry + SUBPHASES) / (2 * SUBPHASES);
      if (position > 63) begin
        position = 63;
      end
      table_out[entry] = 6'(position);
    end
    return table_out;
  endfunction

  localparam logic [3:0][8:0][7:0] COEFFICIENT = coefficient_table();
  localparam logic [POSITION_ENTRIES-1:0][5:0] POSITION = position_table();

  function automatic int tap_weight(int tap, int step);
    return int'(signed'(COEFFICIENT[tap][step]));
  endfunction

  // stage 0: pin registers
  // a flush word of zero samples completes the windows of the words before it
  logic            input_valid;
  logic [3:0][5:0] input_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rd_valid || flush;
    end
  end

  always_ff @(posedge clk) begin
    input_sample <= rd_valid ? rd_sample : '0;
  end

  // stage 1: window of s[4m-1] to s[4m+5]
  // the look-ahead word resets to zero so that the first word sees s[-1] = 0
  logic              primed;
  logic              window_valid;
  logic [3:0][5:0]   lookahead_word;
  logic [3:0][5:0]   center_word;
  logic [5:0]        previous_sample;
  logic signed [5:0] window [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      window_valid <= 1'b0;
      lookahead_word <= '0;
    end else begin
      window_valid <= input_valid && primed;
      if (input_valid) begin
        primed <= 1'b1;
        lookahead_word <= input_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      center_word <= lookahead_word;
      previous_sample <= center_word[3];
    end
  end

  always_comb begin
    window[0] = previous_sample;
    for (int index = 0; index < 4; index++) begin
      window[index + 1] = center_word[index];
    end
    window[5] = lookahead_word[0];
    window[6] = lookahead_word[1];
  end

  // stage 2: tap products in pairs
  // the outer weights are never positive, so their pair is kept negated and subtracted
  logic               tap_valid;
  logic signed [12:0] inner_sum [4][1:SUBPHASES-1];
  logic signed [9:0]  outer_sum [4][1:SUBPHASES-1];
  logic signed [5:0]  tap_sample [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int step = 1; step < SUBPHASES; step++) begin
        inner_sum[lane][step] <= 13'(tap_weight(1, step) * window[lane + 1] + tap_weight(2, step) * window[lane + 2]);
        outer_sum[lane][step] <= 10'(-tap_weight(0, step) * window[lane] - tap_weight(3, step) * window[lane + 3]);
      end
    end
    for (int index = 0; index < 5; index++) begin
      tap_sample[index] <= window[index + 1];
    end
  end

  // stage 3: interpolated values
  logic               value_valid;
  logic signed [12:0] value [4][1:SUBPHASES-1];
  logic signed [5:0]  value_sample [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int step = 1; step < SUBPHASES; step++) begin
        value[lane][step] <= inner_sum[lane][step] - 13'(outer_sum[lane][step]);
      end
    end
    value_sample <= tap_sample;
  end

  // stage 4: first and last sign change and the values around them
  // kind 0 is the first crossing of a lane, kind 1 the last
  logic signed [12:0]     level [4][SUBPHASES+1];
  logic [SUBPHASES-1:0]   change [4];
  logic [SUBPHASES-1:0]   select [2][4];
  logic [12:0]            low_value [2][4];
  logic [12:0]            high_value [2][4];
  logic [INDEX_WIDTH-1:0] crossing_index [2][4];
  logic [11:0]            low_magnitude [2][4];
  logic [11:0]            high_magnitude [2][4];
  logic                   earlier;
  logic                   later;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level[lane][0] = {value_sample[lane][5], value_sample[lane], 6'd0};
      for (int step = 1; step < SUBPHASES; step++) begin
        level[lane][step] = value[lane][step];
      end
      level[lane][SUBPHASES] = {value_sample[lane + 1][5], value_sample[lane + 1], 6'd0};
      for (int step = 0; step < SUBPHASES; step++) begin
        change[lane][step] = level[lane][step][12] ^ level[lane][step + 1][12];
      end
    end

    // one-hot selects from the low and high ends
    for (int lane = 0; lane < 4; lane++) begin
      earlier = 1'b0;
      for (int step = 0; step < SUBPHASES; step++) begin
        select[0][lane][step] = change[lane][step] && !earlier;
        earlier = earlier || change[lane][step];
      end
      later = 1'b0;
      for (int step = SUBPHASES - 1; step >= 0; step--) begin
        select[1][lane][step] = change[lane][step] && !later;
        later = later || change[lane][step];
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        low_value[kind][lane] = '0;
        high_value[kind][lane] = '0;
        crossing_index[kind][lane] = '0;
        for (int step = 0; step < SUBPHASES; step++) begin
          low_value[kind][lane] = low_value[kind][lane] | (level[lane][step] & {13{select[kind][lane][step]}});
          high_value[kind][lane] = high_value[kind][lane] | (level[lane][step + 1] & {13{select[kind][lane][step]}});
          crossing_index[kind][lane] = crossing_index[kind][lane] | (INDEX_WIDTH'(step) & {INDEX_WIDTH{select[kind][lane][step]}});
        end
        low_magnitude[kind][lane] = low_value[kind][lane][11:0] ^ {12{low_value[kind][lane][12]}};
        high_magnitude[kind][lane] = high_value[kind][lane][11:0] ^ {12{high_value[kind][lane][12]}};
      end
    end
  end

  logic                   crossing_valid;
  logic                   crossing_found [2][4];
  logic                   crossing_rising [2][4];
  logic [INDEX_WIDTH-1:0] crossing_step [2][4];
  logic [11:0]            numerator [2][4];
  logic [12:0]            denominator [2][4];
  logic [3:0][5:0]        crossing_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= value_valid;
    end
  end

  // the ones' complement magnitudes are one short on the negative side, and exactly one
  // side of a crossing is negative, so the denominator always takes a carry in
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      crossing_found[0][lane] <= |change[lane];
      crossing_found[1][lane] <= |(change[lane] & ~select[0][lane]);
      for (int kind = 0; kind < 2; kind++) begin
        crossing_rising[kind][lane] <= low_value[kind][lane][12];
        crossing_step[kind][lane] <= crossing_index[kind][lane];
        numerator[kind][lane] <= low_magnitude[kind][lane] + 12'(low_value[kind][lane][12]);
        denominator[kind][lane] <= 13'(low_magnitude[kind][lane]) + 13'(high_magnitude[kind][lane]) + 13'd1;
      end
      crossing_end[lane] <= value_sample[lane + 1];
    end
  end

  // stages 5 and 6: restoring division, two quotient bits a stage
  function automatic logic [13:0] divide_step(logic [12:0] remainder, logic [12:0] divisor);
    logic [13:0] difference;
    difference = {remainder, 1'b0} - {1'b0, divisor};
    if (difference[13]) begin
      return {1'b0, remainder[11:0], 1'b0};
    end
    return {1'b1, difference[12:0]};
  endfunction

  logic [13:0] upper_first [2][4];
  logic [13:0] upper_second [2][4];
  logic [13:0] lower_first [2][4];
  logic [13:0] lower_second [2][4];

  logic                   upper_valid;
  logic                   upper_found [2][4];
  logic                   upper_rising [2][4];
  logic [INDEX_WIDTH-1:0] upper_step [2][4];
  logic [1:0]             upper_quotient [2][4];
  logic [12:0]            upper_remainder [2][4];
  logic [12:0]            upper_divisor [2][4];
  logic [3:0][5:0]        upper_end;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        upper_first[kind][lane] = divide_step(13'(numerator[kind][lane]), denominator[kind][lane]);
        upper_second[kind][lane] = divide_step(upper_first[kind][lane][12:0], denominator[kind][lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= crossing_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        upper_found[kind][lane] <= crossing_found[kind][lane];
        upper_rising[kind][lane] <= crossing_rising[kind][lane];
        upper_step[kind][lane] <= crossing_step[kind][lane];
        upper_quotient[kind][lane] <= {upper_first[kind][lane][13], upper_second[kind][lane][13]};
        upper_remainder[kind][lane] <= upper_second[kind][lane][12:0];
        upper_divisor[kind][lane] <= denominator[kind][lane];
      end
    end
    upper_end <= crossing_end;
  end

  logic                   fraction_valid;
  logic                   fraction_found [2][4];
  logic                   fraction_rising [2][4];
  logic [INDEX_WIDTH-1:0] fraction_step [2][4];
  logic [3:0]             fraction [2][4];
  logic [3:0][5:0]        fraction_end;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lower_first[kind][lane] = divide_step(upper_remainder[kind][lane], upper_divisor[kind][lane]);
        lower_second[kind][lane] = divide_step(lower_first[kind][lane][12:0], upper_divisor[kind][lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_valid <= 1'b0;
    end else begin
      fraction_valid <= upper_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        fraction_found[kind][lane] <= upper_found[kind][lane];
        fraction_rising[kind][lane] <= upper_rising[kind][lane];
        fraction_step[kind][lane] <= upper_step[kind][lane];
        fraction[kind][lane] <= {upper_quotient[kind][lane], lower_first[kind][lane][13], lower_second[kind][lane][13]};
      end
    end
    fraction_end <= upper_end;
  end

  // stage 7: positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_valid <= 1'b0;
    end else begin
      loc_valid <= fraction_valid;
    end
  end

  // words taken in and not yet delivered, the one waiting for its look-ahead included
  assign pending = 4'(primed) + 4'(input_valid) + 4'(window_valid) + 4'(tap_valid) + 4'(value_valid)
                 + 4'(crossing_valid) + 4'(upper_valid) + 4'(fraction_valid) + 4'(loc_valid);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      first_found[lane] <= fraction_found[0][lane];
      first_rising[lane] <= fraction_rising[0][lane];
      first_pos[lane] <= POSITION[{fraction_step[0][lane], fraction[0][lane]}];
      last_found[lane] <= fraction_found[1][lane];
      last_rising[lane] <= fraction_rising[1][lane];
      last_pos[lane] <= POSITION[{fraction_step[1][lane], fraction[1][lane]}];
    end
    end_sample <= fraction_end;
  end

endmodule
