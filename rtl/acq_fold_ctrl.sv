// Fold control: pops trimmed ADC words, pairs them into fold updates and ends
// each fold after 16 symbols. Words are popped at most two in three cycles, so
// updates stay three cycles apart and the FIFO still drains faster than it
// fills. The configuration is taken at a fold boundary, or at once while the
// fold in progress holds no sample, and a gap drains the FIFO before the fold
// is aborted and the gap acknowledged.
module acq_fold_ctrl
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             stream_reset,
  input  logic             test_enable,
  input  logic             word_valid,
  output logic             word_ready,
  input  logic             gap_pending,
  output logic             gap_done,
  input  logic             trimmed_valid,
  input  logic [95:0]      trimmed_data,
  input  acq_config_t      config_pending,
  input  logic             config_new,
  input  logic             config_offer,
  output logic             config_take,
  output trim_t [3:0]      trim,
  output acq_config_t      config_process,
  output logic             enabled,
  output logic             update_read_next,
  output logic             update_valid,
  output logic             update_first,
  output logic [7:0]       update_address,
  output logic [3:0][47:0] update_samples,
  output logic             fold_bank,
  output logic             fold_done,
  input  logic             process_busy,
  output logic [15:0]      abort_count
);

  localparam logic [7:0] LAST_WORD = 8'(SYMBOL_WORDS - 1);
  localparam logic [3:0] LAST_SYMBOL = 4'(FOLD_SYMBOLS - 1);

  acq_config_t active;

  logic        pop;
  logic        pop_used;
  logic        pair_second;
  logic        fold_has_sample;
  logic        take_request;

  logic        trimmed_used;
  logic        trimmed_second;
  logic        pair_complete;
  logic [7:0]  word_count;
  logic [3:0]  symbol_count;
  logic        fold_complete;

  logic        finishing;
  logic [1:0]  finish_count;
  logic        finish_now;
  logic        fold_kept;

  logic        gap_acknowledged;
  logic        gap_drained;
  logic        abort;

  // Only the enable is cleared by reset. The other fields are data for a
  // fold, and no fold can start before a take has loaded all of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      active.enable <= 1'b0;
    end else if (config_take) begin
      active.enable <= config_pending.enable;
    end
  end

  // A take needs config_new, which can only be high after config_new or
  // config_offer a cycle earlier. The gate opens on either, and the load enable
  // stays, since a pending set can wait a whole fold for its take.
  logic active_enable;
  logic active_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_enable <= 1'b0;
    end else begin
      active_enable <= config_new | config_offer;
    end
  end

  acq_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (test_enable),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (config_take) begin
      active.antenna_enable <= config_pending.antenna_enable;
      active.trim <= config_pending.trim;
      active.code <= config_pending.code;
      active.detect <= config_pending.detect;
    end
  end

  active_gate_open: assert property (@(posedge clk) disable iff (reset)
    !config_take || active_enable);

  assign trim = active.trim;
  assign enabled = active.enable;

  // A take waits for a cycle without a pop, so the word being popped and the
  // word being trimmed always see the same active set.
  assign config_take = config_new & ~stream_reset & (finish_now | (~finishing & ~fold_has_sample & ~word_ready));

  // pop stage
  assign pop = word_valid & word_ready;
  assign pop_used = pop & active.enable;
  assign take_request = config_new & ~config_take & ~fold_has_sample & ~pop_used;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= ~(pop_used & pair_second) & ~fold_complete & ~(finishing & ~finish_now) & ~take_request;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_reset | gap_drained) begin
      pair_second <= 1'b0;
    end else if (pop_used) begin
      pair_second <= ~pair_second;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_reset | gap_drained | finish_now) begin
      fold_has_sample <= 1'b0;
    end else if (pop_used) begin
      fold_has_sample <= 1'b1;
    end
  end

  // trimmed stage
  assign trimmed_used = trimmed_valid & active.enable;
  assign pair_complete = trimmed_used & trimmed_second;
  assign fold_complete = pair_complete & (word_count == LAST_WORD) & (symbol_count == LAST_SYMBOL);

  always_ff @(posedge clk) begin
    trimmed_second <= pair_second;
  end

  always_ff @(posedge clk) begin
    if (stream_reset | gap_drained) begin
      word_count <= '0;
      symbol_count <= '0;
    end else if (pair_complete) begin
      if (word_count == LAST_WORD) begin
        word_count <= '0;
        symbol_count <= symbol_count + 1'b1;
      end else begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // fold updates
  assign update_read_next = pair_complete & (symbol_count != '0);

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pair_complete;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= word_count;
    update_first <= symbol_count == '0;
  end

  // The sample gates open exactly in the cycles that load each half of
  // update_samples, so the halves need no load enable. A take never meets a
  // pop, so pop_used already sees the active enable of the next cycle.
  logic low_sample_enable;
  logic high_sample_enable;
  logic low_sample_clock;
  logic high_sample_clock;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      low_sample_enable <= 1'b0;
      high_sample_enable <= 1'b0;
    end else begin
      low_sample_enable <= pop_used & ~pair_second;
      high_sample_enable <= pop_used & pair_second;
    end
  end

  acq_clock_gate u_low_sample_gate (
    .clk         (clk),
    .enable      (low_sample_enable),
    .test_enable (test_enable),
    .gated_clock (low_sample_clock)
  );

  acq_clock_gate u_high_sample_gate (
    .clk         (clk),
    .enable      (high_sample_enable),
    .test_enable (test_enable),
    .gated_clock (high_sample_clock)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    always_ff @(posedge low_sample_clock) begin
      update_samples[a][23:0] <= trimmed_data[24*a +: 24];
    end

    always_ff @(posedge high_sample_clock) begin
      update_samples[a][47:24] <= trimmed_data[24*a +: 24];
    end
  end

  low_sample_exact: assert property (@(posedge clk) disable iff (stream_reset)
    low_sample_enable == (trimmed_used & ~trimmed_second));

  high_sample_exact: assert property (@(posedge clk) disable iff (stream_reset)
    high_sample_enable == pair_complete);

  // fold end, three cycles after the last update at the earliest
  assign finish_now = finishing & (finish_count == '0) & ~stream_reset;
  assign fold_kept = finish_now & ~process_busy;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      finishing <= 1'b0;
      finish_count <= '0;
    end else if (fold_complete) begin
      finishing <= 1'b1;
      finish_count <= 2'd2;
    end else if (finish_now) begin
      finishing <= 1'b0;
    end else if (finishing) begin
      finish_count <= finish_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      fold_done <= 1'b0;
    end else begin
      fold_done <= fold_kept;
    end
  end

  // The bank survives a reset of the sample stream alone, because the
  // correlator may still be reading the finished one.
  always_ff @(posedge clk) begin
    if (reset) begin
      fold_bank <= 1'b0;
    end else if (fold_kept) begin
      fold_bank <= ~fold_bank;
    end
  end

  // A kept fold ends in the cycle after finish_count reaches one. The gate
  // opens then, and the load enable stays, because a busy process or a stream
  // reset can still drop that end.
  logic process_enable;
  logic process_clock;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      process_enable <= 1'b0;
    end else begin
      process_enable <= finishing & (finish_count == 2'd1);
    end
  end

  acq_clock_gate u_process_gate (
    .clk         (clk),
    .enable      (process_enable),
    .test_enable (test_enable),
    .gated_clock (process_clock)
  );

  always_ff @(posedge process_clock) begin
    if (fold_kept) begin
      config_process <= active;
    end
  end

  process_gate_open: assert property (@(posedge clk) disable iff (stream_reset)
    !fold_kept || process_enable);

  // gap: drain, abort, acknowledge once
  assign gap_drained = gap_pending & ~gap_acknowledged & ~finishing & ~word_valid & ~trimmed_valid & ~stream_reset;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      gap_done <= 1'b0;
    end else begin
      gap_done <= gap_drained;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      gap_acknowledged <= 1'b0;
    end else if (gap_drained) begin
      gap_acknowledged <= 1'b1;
    end else if (~gap_pending) begin
      gap_acknowledged <= 1'b0;
    end
  end

  // aborted folds
  assign abort = (finish_now & process_busy) | (gap_drained & fold_has_sample);

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_count <= '0;
    end else if (abort & (abort_count != '1)) begin
      abort_count <= abort_count + 1'b1;
    end
  end

endmodule
