// Combiner and detector. On start we read the channel responses twice at one
// lag a cycle: the first pass combines all 1,016 lags and finds the peak, the
// second recombines the lags around it and runs the cyclic CA-CFAR over the
// first-path window. Each result goes into a two-entry buffer ahead of res_data.
module acq_detect
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              start,
  input  detect_config_t    settings,
  input  weight_t [3:0]     weight,
  input  logic [1:0]        strongest,
  output logic              busy,
  output logic              chresp_enable_next,
  output logic              chresp_enable,
  output logic [7:0]        chresp_address,
  input  logic [1:0][255:0] chresp_read_data,
  output logic [47:0]       res_data,
  output logic              res_valid,
  input  logic              res_ready,
  output result_t           last_result,
  output logic              result_seen,
  output logic [15:0]       result_count,
  output logic [15:0]       drop_count,
  output logic              spare_valid
);

  localparam int PAIRS = LAGS / 2;
  localparam int DIGITS = 6;
  localparam int TERMS = 8;
  localparam int PRODUCT_ROWS = TERMS * DIGITS;
  localparam int SUM_ROWS = PRODUCT_ROWS + TERMS;
  localparam int SUM_WIDTH = 31;
  localparam int PARTIAL_ROWS = 12;
  localparam int MAGNITUDE_WIDTH = 18;
  localparam int TEST_WIDTH = 27;

  // Each Booth row carries its sign as an inverted top bit, and the -2^17
  // that this leaves out of every row is added back once, as a constant row
  // of the second reduction. Added any earlier, its bit 29 stayed a constant
  // one in a partial register, whose next rows sign-off's rtl check could not
  // match from an unknown start.
  localparam longint ROW_BIAS_VALUE = (longint'(1) << SUM_WIDTH)
                                      - longint'(TERMS * 1365) * (longint'(1) << 17);
  localparam logic [SUM_WIDTH-1:0] ROW_BIAS = ROW_BIAS_VALUE[SUM_WIDTH-1:0];

  logic datapath_clock;
  logic lane_clock;

  logic read_b;
  logic [8:0] read_pair;
  logic [8:0] read_left;
  logic bus_a;
  logic bus_b;
  logic [1:0] bus_slot;
  logic odd_pending;

  logic first_pass;
  logic [9:0] magnitude_lag;
  logic setup;
  logic deciding;
  logic [5:0] skip_count;
  logic [6:0] remaining;
  logic found;
  logic peak_ready;
  logic produce;
  result_t produced;

  logic response_valid;
  logic partial_valid;
  logic reduced_valid;
  logic upper_valid;
  logic combined_valid;
  logic absolute_valid;
  logic compared_valid;
  logic ordered_valid;
  logic early_valid;
  logic magnitude_valid;
  logic cell_valid;
  logic sum_valid;
  logic mean_valid;
  logic test_valid;
  logic carry_valid;
  logic verdict_valid;

  // Clock gates
  acq_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clock (datapath_clock)
  );

  acq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (bus_a),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // Values derived from the settings
  logic [4:0] training;
  logic [7:0] reach;
  logic [7:0] reach_wrap;
  logic [7:0] window_wrap;
  logic [5:0] guard_span;
  logic [7:0] pairs_even;
  logic [7:0] pairs_odd;
  logic [15:0] right_inject;
  logic [7:0] near_inject;

  assign training = 5'd2 << settings.train;

  // Both wraps lie between 866 and 1016, so bits 9:8 are always set and are
  // not registered.
  always_ff @(posedge datapath_clock) begin
    reach <= 8'(settings.window) + 8'(settings.guard) + 8'(training);
    reach_wrap <= 8'(10'(LAGS) - 10'(settings.window) - 10'(settings.guard) - 10'(training));
    window_wrap <= 8'(10'(LAGS) - 10'(settings.window));
    guard_span <= 6'({settings.guard, 1'b0}) + 6'({training, 1'b0});
    pairs_even <= 8'((9'(settings.window) + 9'({settings.guard, 1'b0}) + 9'({training, 1'b0}) + 9'd2) >> 1);
    pairs_odd <= 8'((9'(settings.window) + 9'({settings.guard, 1'b0}) + 9'({training, 1'b0}) + 9'd3) >> 1);
  end

  // Injection points of the CFAR delay line
  // With no guard cells the guard segment is bypassed, and its injection
  // bit falls outside the segment.
  always_comb begin
    right_inject = '0;
    right_inject[16 - training] = 1'b1;
    near_inject = '0;
    near_inject[3'd7 - settings.guard] = 1'b1;
  end

  // Second-pass start from the peak
  // Both starts are registered, and setup comes a cycle after the peak
  // settles, to keep the wrap arithmetic off the read address path.
  logic [9:0] peak_lag;
  logic [9:0] second_start;
  logic [9:0] window_start;

  always_ff @(posedge datapath_clock) begin
    second_start <= (peak_lag >= 10'(reach)) ? peak_lag - 10'(reach) : peak_lag + {2'b11, reach_wrap};
    window_start <= (peak_lag >= 10'(settings.window)) ? peak_lag - 10'(settings.window)
                                                        : peak_lag + {2'b11, window_wrap};
  end

  // Read sequence
  // Pair m of lags 2m and 2m+1 takes an A read (antennas 0 and 2, word q)
  // and then a B read (antennas 1 and 3, word 127 + q), with q = m / 4.
  always_ff @(posedge clk) begin
    if (reset) begin
      chresp_enable <= 1'b0;
      chresp_address <= '0;
      read_b <= 1'b0;
      read_pair <= '0;
      read_left <= '0;
    end else if (start) begin
      chresp_enable <= 1'b1;
      chresp_address <= '0;
      read_b <= 1'b0;
      read_pair <= '0;
      read_left <= 9'(PAIRS);
    end else if (setup) begin
      chresp_enable <= 1'b1;
      chresp_address <= {1'b0, second_start[9:3]};
      read_b <= 1'b0;
      read_pair <= second_start[9:1];
      read_left <= {1'b0, second_start[0] ? pairs_odd : pairs_even};
    end else if (chresp_enable) begin
      read_b <= ~read_b;
      if (!read_b) begin
        chresp_address <= chresp_address + 8'd127;
      end else begin
        read_pair <= (read_pair == 9'(PAIRS - 1)) ? '0 : read_pair + 9'd1;
        chresp_address <= (read_pair == 9'(PAIRS - 1)) ? '0 : {1'b0, 7'(read_pair[8:2] + 7'(read_pair[1:0] == 2'd3))};
        read_left <= read_left - 9'd1;
        chresp_enable <= (read_left != 9'd1);
      end
    end
  end

  assign chresp_enable_next = start || setup || chresp_enable && !(read_b && read_left == 9'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_a <= 1'b0;
      bus_b <= 1'b0;
      odd_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      bus_a <= chresp_enable & ~read_b;
      bus_b <= chresp_enable & read_b;
      odd_pending <= bus_b;
      response_valid <= bus_b | odd_pending;
    end
  end

  always_ff @(posedge clk) begin
    bus_slot <= read_pair[1:0];
  end

  // Lane selection
  logic [1:0][31:0] bus_even;
  logic [1:0][31:0] bus_odd;
  logic [1:0][31:0] lane_even;
  logic [1:0][31:0] lane_odd;
  logic [1:0][31:0] b_odd;
  complex16_t [3:0] response;

  for (genvar r = 0; r < 2; r++) begin : g_lane
    assign bus_even[r] = chresp_read_data[r][64 * bus_slot +: 32];
    assign bus_odd[r] = chresp_read_data[r][64 * bus_slot + 32 +: 32];
  end

  always_ff @(posedge lane_clock) begin
    lane_even <= bus_even;
    lane_odd <= bus_odd;
  end

  // The odd lag of a B word is used one cycle later, when the bus already
  // holds the next A word.
  always_ff @(posedge datapath_clock) begin
    b_odd <= bus_odd;
    if (bus_b) begin
      response[0] <= lane_even[0];
      response[1] <= bus_even[0];
      response[2] <= lane_even[1];
      response[3] <= bus_even[1];
    end else begin
      response[0] <= lane_odd[0];
      response[1] <= b_odd[0];
      response[2] <= lane_odd[1];
      response[3] <= b_odd[1];
    end
  end

  // Booth digits of the weights
  logic [3:0][1:0][DIGITS-1:0] digit_one;
  logic [3:0][1:0][DIGITS-1:0] digit_two;
  logic [3:0][1:0][DIGITS-1:0] digit_negative;

  for (genvar a = 0; a < 4; a++) begin : g_weight
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [12:0] bits;

      assign bits = (c == 0) ? {weight[a].i, 1'b0} : {weight[a].q, 1'b0};

      for (genvar k = 0; k < DIGITS; k++) begin : g_digit
        always_ff @(posedge datapath_clock) begin
          digit_one[a][c][k] <= bits[2 * k + 1] ^ bits[2 * k];
          digit_two[a][c][k] <= (bits[2 * k + 2 -: 3] == 3'b100) | (bits[2 * k + 2 -: 3] == 3'b011);
          digit_negative[a][c][k] <= bits[2 * k + 2];
        end
      end
    end
  end

  // Partial products
  // yI takes wI*hI and -wQ*hQ, yQ takes wI*hQ and wQ*hI, one term pair per
  // antenna. A negative digit inverts its row and adds one at the row's LSB,
  // which goes into the empty low bits of the next row.
  logic [1:0][SUM_ROWS-1:0][SUM_WIDTH-1:0] sum_rows;
  logic [1:0][PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial_next;
  logic [1:0][PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial;

  for (genvar o = 0; o < 2; o++) begin : g_output
    for (genvar t = 0; t < TERMS; t++) begin : g_term
      localparam int A = t / 2;
      localparam int C = ((o == 0) ? 0 : 1) ^ (t % 2);
      localparam int WEIGHT_PART = t % 2;
      localparam logic FLIP = (o == 0) && (t % 2 == 1);

      logic [15:0] h;
      logic [17:0] extended;
      logic [DIGITS-1:0] negative;

      assign h = (C == 0) ? response[A].i : response[A].q;
      assign extended = {{2{h[15]}}, h};

      for (genvar k = 0; k < DIGITS; k++) begin : g_digit
        logic [17:0] chosen;
        logic [17:0] product;
        logic [SUM_WIDTH-1:0] row;

        assign negative[k] = digit_negative[A][WEIGHT_PART][k] ^ FLIP;
        assign chosen = ({18{digit_one[A][WEIGHT_PART][k]}} & extended)
                      | ({18{digit_two[A][WEIGHT_PART][k]}} & {extended[16:0], 1'b0});
        assign product = chosen ^ {18{negative[k]}};
        assign row = SUM_WIDTH'({~product[17], product[16:0]}) << (2 * k);

        if (k == 0) begin : g_first
          assign sum_rows[o][t * DIGITS + k] = row;
        end else begin : g_next
          assign sum_rows[o][t * DIGITS + k] = row | (SUM_WIDTH'(negative[k - 1]) << (2 * k - 2));
        end

        if (k == DIGITS - 1) begin : g_last
          assign sum_rows[o][PRODUCT_ROWS + t] = SUM_WIDTH'(negative[k]) << (2 * k);
        end
      end
    end

    acq_detect_compress #(
      .WIDTH   (SUM_WIDTH),
      .INPUTS  (SUM_ROWS),
      .OUTPUTS (PARTIAL_ROWS)
    ) u_partial (
      .rows_in  (sum_rows[o]),
      .rows_out (partial_next[o])
    );
  end

  always_ff @(posedge datapath_clock) begin
    partial <= partial_next;
  end

  // Carry-save sums
  logic [1:0][1:0][SUM_WIDTH-1:0] reduced_next;
  logic [1:0][1:0][SUM_WIDTH-1:0] reduced;

  for (genvar o = 0; o < 2; o++) begin : g_reduce
    acq_detect_compress #(
      .WIDTH   (SUM_WIDTH),
      .INPUTS  (PARTIAL_ROWS + 1),
      .OUTPUTS (2)
    ) u_reduce (
      .rows_in  ({ROW_BIAS, partial[o]}),
      .rows_out (reduced_next[o])
    );
  end

  always_ff @(posedge datapath_clock) begin
    reduced <= reduced_next;
  end

  // Lower part of the final add
  // The 31-bit add of the two rows is split over two stages at bit 18, so
  // no carry chain runs longer than 18 bits. Bits 12:0 only give a carry.
  logic [1:0][18:0] low_total;
  logic [1:0][4:0] low_sum;
  logic [1:0] low_carry;
  logic [1:0][1:0][12:0] upper;

  for (genvar o = 0; o < 2; o++) begin : g_low
    assign low_total[o] = 19'(reduced[o][0][17:0]) + 19'(reduced[o][1][17:0]);
  end

  always_ff @(posedge datapath_clock) begin
    for (int o = 0; o < 2; o++) begin
      low_sum[o] <= low_total[o][17:13];
      low_carry[o] <= low_total[o][18];
      upper[o][0] <= reduced[o][0][SUM_WIDTH-1:18];
      upper[o][1] <= reduced[o][1][SUM_WIDTH-1:18];
    end
  end

  // Combined response, yI and yQ
  logic [1:0][13:0] total;
  logic [1:0][17:0] combined;

  for (genvar o = 0; o < 2; o++) begin : g_total
    assign total[o] = {upper[o][0], low_carry[o]} + {upper[o][1], low_carry[o]};
  end

  always_ff @(posedge datapath_clock) begin
    combined[0] <= {total[0][13:1], low_sum[0]};
    combined[1] <= {total[1][13:1], low_sum[1]};
  end

  // Magnitude, larger + 3/8 smaller
  // The parts are compared, and the 3/8 share of both is formed, in a stage
  // of their own, so the ordering stage is a plain select and the magnitude
  // stage adds only two terms.
  logic [1:0][17:0] absolute;
  logic [1:0][17:0] held;
  logic [1:0][17:0] share;
  logic first_larger;
  logic [17:0] larger;
  logic [17:0] smaller_share;
  logic [MAGNITUDE_WIDTH-1:0] early_magnitude;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;

  always_ff @(posedge datapath_clock) begin
    absolute[0] <= combined[0][17] ? 18'(~combined[0] + 18'd1) : combined[0];
    absolute[1] <= combined[1][17] ? 18'(~combined[1] + 18'd1) : combined[1];

    first_larger <= (absolute[0] >= absolute[1]);
    held <= absolute;
    share[0] <= (absolute[0] >> 2) + (absolute[0] >> 3);
    share[1] <= (absolute[1] >> 2) + (absolute[1] >> 3);

    if (first_larger) begin
      larger <= held[0];
      smaller_share <= share[1];
    end else begin
      larger <= held[1];
      smaller_share <= share[0];
    end

    early_magnitude <= larger + smaller_share;
    magnitude <= early_magnitude;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      reduced_valid <= 1'b0;
      upper_valid <= 1'b0;
      combined_valid <= 1'b0;
      absolute_valid <= 1'b0;
      compared_valid <= 1'b0;
      ordered_valid <= 1'b0;
      early_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      partial_valid <= response_valid;
      reduced_valid <= partial_valid;
      upper_valid <= reduced_valid;
      combined_valid <= upper_valid;
      absolute_valid <= combined_valid;
      compared_valid <= absolute_valid;
      ordered_valid <= compared_valid;
      early_valid <= ordered_valid;
      magnitude_valid <= early_valid;
    end
  end

  // Peak of the first pass
  // Each magnitude is compared a cycle early, in early_magnitude, both with
  // the peak and with the magnitude just ahead of it. If that one is taken
  // as the new peak, the second comparison decides.
  logic [MAGNITUDE_WIDTH-1:0] peak_magnitude;
  logic above_peak;
  logic above_ahead;
  logic taken;
  logic take;
  logic last_lag;

  assign take = magnitude_valid & first_pass & ((magnitude_lag == '0) | (taken ? above_ahead : above_peak));
  assign last_lag = magnitude_valid & first_pass & (magnitude_lag == 10'(LAGS - 1));

  always_ff @(posedge datapath_clock) begin
    above_peak <= (early_magnitude > peak_magnitude);
    above_ahead <= (early_magnitude > magnitude);
    taken <= take;
    if (take) begin
      peak_magnitude <= magnitude;
      peak_lag <= magnitude_lag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pass <= 1'b0;
      magnitude_lag <= '0;
      peak_ready <= 1'b0;
      setup <= 1'b0;
    end else begin
      peak_ready <= last_lag;
      setup <= peak_ready;
      if (start) begin
        first_pass <= 1'b1;
        magnitude_lag <= '0;
      end else if (magnitude_valid & first_pass) begin
        first_pass <= ~last_lag;
        magnitude_lag <= magnitude_lag + 10'd1;
      end
    end
  end

  // CFAR delay line
  // The line shifts every cycle and takes zeros in the first pass, so it is
  // empty when the second pass begins and needs no clear.
  logic [MAGNITUDE_WIDTH-1:0] line_in;
  logic [MAGNITUDE_WIDTH-1:0] right_out;
  logic [MAGNITUDE_WIDTH-1:0] guard_out;
  logic [MAGNITUDE_WIDTH-1:0] cell_tap;
  logic [MAGNITUDE_WIDTH-1:0] near_out;
  logic [MAGNITUDE_WIDTH-1:0] far_out;

  assign line_in = (magnitude_valid & ~first_pass) ? magnitude : '0;

  acq_detect_delay #(.WIDTH(MAGNITUDE_WIDTH), .LENGTH(16)) u_right_delay (
    .clk      (datapath_clock),
    .inject   (right_inject),
    .data_in  (line_in),
    .data_out (right_out)
  );

  acq_detect_delay #(.WIDTH(MAGNITUDE_WIDTH), .LENGTH(7)) u_guard_delay (
    .clk      (datapath_clock),
    .inject   (near_inject[6:0]),
    .data_in  (right_out),
    .data_out (guard_out)
  );

  assign cell_tap = (settings.guard == '0) ? right_out : guard_out;

  acq_detect_delay #(.WIDTH(MAGNITUDE_WIDTH), .LENGTH(8)) u_near_delay (
    .clk      (datapath_clock),
    .inject   (near_inject),
    .data_in  (cell_tap),
    .data_out (near_out)
  );

  acq_detect_delay #(.WIDTH(MAGNITUDE_WIDTH), .LENGTH(16)) u_far_delay (
    .clk      (datapath_clock),
    .inject   (right_inject),
    .data_in  (near_out),
    .data_out (far_out)
  );

  // Training sum and cell under test
  // Both training segments are held as one carry-save sum. Each cycle it
  // takes in the cells entering the right and left segments and gives back
  // the ones leaving them (the +2 completes the two negations). The carry
  // is resolved in the next stage.
  logic [6:0][22:0] training_rows;
  logic [1:0][22:0] training_next;
  logic [1:0][22:0] training_pair;
  logic [12:0] training_low;
  logic [11:0] training_low_sum;
  logic training_carry;
  logic [1:0][10:0] training_upper;
  logic [11:0] training_high;
  logic [22:0] training_sum;
  logic [MAGNITUDE_WIDTH-1:0] cell_magnitude;
  logic [MAGNITUDE_WIDTH-1:0] sum_cell;
  logic [MAGNITUDE_WIDTH-1:0] mean;
  logic [MAGNITUDE_WIDTH-1:0] mean_cell;

  assign training_rows[0] = training_pair[0];
  assign training_rows[1] = training_pair[1];
  assign training_rows[2] = 23'(line_in);
  assign training_rows[3] = ~23'(right_out);
  assign training_rows[4] = 23'(near_out);
  assign training_rows[5] = ~23'(far_out);
  assign training_rows[6] = 23'd2;

  acq_detect_compress #(
    .WIDTH   (23),
    .INPUTS  (7),
    .OUTPUTS (2)
  ) u_training (
    .rows_in  (training_rows),
    .rows_out (training_next)
  );

  // The carry of the pair is resolved over two stages, split at bit 12
  assign training_low = 13'(training_pair[0][11:0]) + 13'(training_pair[1][11:0]);
  assign training_high = {training_upper[0], training_carry} + {training_upper[1], training_carry};
  assign training_sum = {training_high[11:1], training_low_sum};

  always_ff @(posedge datapath_clock) begin
    if (first_pass) begin
      training_pair <= '0;
    end else begin
      training_pair <= training_next;
    end
    cell_magnitude <= cell_tap;

    training_low_sum <= training_low[11:0];
    training_carry <= training_low[12];
    training_upper[0] <= training_pair[0][22:12];
    training_upper[1] <= training_pair[1][22:12];
    sum_cell <= cell_magnitude;

    mean <= MAGNITUDE_WIDTH'(training_sum >> (3'(settings.train) + 3'd2));
    mean_cell <= sum_cell;
  end

  // Peak threshold
  // The cell is compared as it enters the mean stage, and the flag follows
  // it down to the verdict. The threshold is copied into the detector to
  // keep the compare local.
  logic [15:0] peak_threshold;
  logic [2:0] above_threshold;

  always_ff @(posedge datapath_clock) begin
    peak_threshold <= settings.peak_threshold;
    above_threshold <= {above_threshold[1:0], sum_cell >= MAGNITUDE_WIDTH'(peak_threshold)};
  end

  // Threshold test, scale * mean - 8 * cell as two carry-save rows
  logic [9:0][TEST_WIDTH-1:0] test_rows;
  logic [1:0][TEST_WIDTH-1:0] test_next;
  logic [1:0][TEST_WIDTH-1:0] test;
  logic [14:0] test_low;
  logic [1:0][12:0] test_upper;
  logic test_carry;
  logic [13:0] difference;
  logic hit;

  for (genvar i = 0; i < 8; i++) begin : g_scale
    assign test_rows[i] = settings.scale[i] ? TEST_WIDTH'(mean) << i : '0;
  end

  assign test_rows[8] = ~TEST_WIDTH'({mean_cell, 3'b000});
  assign test_rows[9] = TEST_WIDTH'(1);

  acq_detect_compress #(
    .WIDTH   (TEST_WIDTH),
    .INPUTS  (10),
    .OUTPUTS (2)
  ) u_test (
    .rows_in  (test_rows),
    .rows_out (test_next)
  );

  // Only the sign of the sum is needed. Its carry chain is split over two
  // stages at bit 14.
  assign test_low = 15'(test[0][13:0]) + 15'(test[1][13:0]);
  assign difference = {test_upper[0], test_carry} + {test_upper[1], test_carry};

  always_ff @(posedge datapath_clock) begin
    test <= test_next;

    test_upper[0] <= test[0][TEST_WIDTH-1:14];
    test_upper[1] <= test[1][TEST_WIDTH-1:14];
    test_carry <= test_low[14];

    hit <= difference[13] & above_threshold[2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_valid <= 1'b0;
      sum_valid <= 1'b0;
      mean_valid <= 1'b0;
      test_valid <= 1'b0;
      carry_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      cell_valid <= magnitude_valid & ~first_pass;
      sum_valid <= cell_valid;
      mean_valid <= sum_valid;
      test_valid <= mean_valid;
      carry_valid <= test_valid;
      verdict_valid <= carry_valid;
    end
  end

  // First path over the window
  logic [9:0] cell_lag;
  logic [9:0] first_lag;
  logic in_window;

  assign in_window = verdict_valid & deciding & (skip_count == '0);
  assign produce = in_window & (remaining == '0);

  always_ff @(posedge datapath_clock) begin
    if (setup) begin
      cell_lag <= window_start;
    end else if (in_window) begin
      cell_lag <= (cell_lag == 10'(LAGS - 1)) ? '0 : cell_lag + 10'd1;
    end
    if (in_window & hit & ~found) begin
      first_lag <= cell_lag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deciding <= 1'b0;
      skip_count <= '0;
      remaining <= '0;
      found <= 1'b0;
    end else if (setup) begin
      deciding <= 1'b1;
      skip_count <= guard_span + 6'(second_start[0]);
      remaining <= settings.window;
      found <= 1'b0;
    end else if (verdict_valid & deciding) begin
      if (skip_count != '0) begin
        skip_count <= skip_count - 6'd1;
      end else begin
        found <= found | hit;
        remaining <= remaining - 7'd1;
        deciding <= (remaining != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & ~produce);
    end
  end

  // Result word
  logic [8:0] sequence_number;

  assign produced.sequence_number = sequence_number;
  assign produced.strongest = strongest;
  assign produced.detected = hit;
  assign produced.peak_magnitude = (peak_magnitude[17:16] != '0) ? 16'hFFFF : peak_magnitude[15:0];
  assign produced.peak_lag = peak_lag;
  assign produced.first_path_lag = found ? first_lag : peak_lag;

  // Result gate enable
  // produce_next follows the window registers one cycle ahead, so the result
  // gate opens exactly for produce. It is also held open through reset and the
  // cycle after it, where produce is low and the group clears.
  logic produce_next;
  logic result_enable;
  logic result_clock;

  always_comb begin
    if (setup) begin
      produce_next = (guard_span + 6'(second_start[0]) == '0) && (settings.window == '0);
    end else if (verdict_valid & deciding) begin
      produce_next = (skip_count == 6'd1 && remaining == '0) || (skip_count == '0 && remaining == 7'd1);
    end else begin
      produce_next = deciding && skip_count == '0 && remaining == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_enable <= 1'b1;
    end else begin
      result_enable <= carry_valid & produce_next;
    end
  end

  acq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  // Two-entry result buffer
  // res_data is the head entry and spare_data the second one. A result that
  // arrives in the cycle a transfer frees an entry is kept.
  // spare_valid leaves as a port of its own name, because synthesis names a
  // register after the output port that it drives, and the register keeps its
  // release 1.5 name.
  logic transfer;
  logic [47:0] spare_data;
  logic drop;
  logic dropped;

  assign transfer = res_valid & res_ready;
  assign drop = produce & spare_valid & ~transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      res_valid <= produce | spare_valid | (res_valid & ~transfer);
      spare_valid <= res_valid & (spare_valid ? (~transfer | produce) : (~transfer & produce));
    end
  end

  // res_ready comes late from the ranging engine, so the next head word is
  // formed without it. While res_valid is low the head has nothing to keep
  // and follows head_next too.
  logic [47:0] head_next;
  logic head_load;
  logic spare_load;

  always_comb begin
    if (res_valid & spare_valid) begin
      head_next = spare_data;
    end else if (produce) begin
      head_next = produced;
    end else begin
      head_next = res_data;
    end
  end

  assign head_load = res_ready | ~res_valid;
  assign spare_load = produce & res_valid & (spare_valid ? res_ready : ~res_ready);

  // The head can only change on produce, when it takes the spare entry, or in
  // reset. A spare entry at t needs spare_valid or produce at t-1, so the head
  // gate opens on those, on produce_next and through reset. The load enable
  // stays, since res_ready decides within the cycle.
  logic head_enable;
  logic head_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_enable <= 1'b1;
    end else begin
      head_enable <= (carry_valid & produce_next) | produce | spare_valid;
    end
  end

  acq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (reset) begin
      res_data <= '0;
    end else if (head_load) begin
      res_data <= head_next;
    end
  end

  head_gate_open: assert property (@(posedge clk) disable iff (reset)
    !(head_load && head_next != res_data) || head_enable);

  // spare_load is never high without produce, so the spare entry takes the
  // result gate.
  always_ff @(posedge result_clock) begin
    if (spare_load) begin
      spare_data <= produced;
    end
  end

  // Counters and last result
  always_ff @(posedge result_clock) begin
    if (reset || !produce) begin
      sequence_number <= '0;
      result_count <= '0;
      last_result <= '0;
      result_seen <= 1'b0;
    end else begin
      sequence_number <= sequence_number + 9'd1;
      result_count <= result_count + 16'(result_count != '1);
      last_result <= produced;
      result_seen <= 1'b1;
    end
  end

  result_gate_open: assert property (@(posedge clk) disable iff (reset)
    !produce || result_enable);

  result_gate_exact: assert property (@(posedge clk) disable iff (reset)
    !result_enable || produce || $past(reset));

  // A drop is counted a cycle after it happens, to keep res_ready off the
  // counter's carry chain.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
      dropped <= 1'b0;
    end else begin
      dropped <= drop;
      if (dropped & (drop_count != '1)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // A new fold can only start once the previous result has been produced
  always_ff @(posedge clk) begin
    if (!reset) begin
      start_while_idle: assert (!(start && busy));
    end
  end

endmodule
