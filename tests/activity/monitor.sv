// Per-fold activity of the workload, from register loads, clock gate enables and macro accesses
package activity_pkg;

  localparam int UNITS = 17;
  localparam int FOLD_UNIT = 0;
  localparam int FOLD_CONTROL_UNIT = 4;
  localparam int CORR_UNIT = 5;
  localparam int SEQUENCER_UNIT = 9;
  localparam int ESTIMATOR_UNIT = 10;
  localparam int DETECTOR_UNIT = 11;
  localparam int TRIM_UNIT = 12;
  localparam int INGEST_ADC_UNIT = 13;
  localparam int INGEST_CORE_UNIT = 14;
  localparam int REGS_BUS_UNIT = 15;
  localparam int REGS_CORE_UNIT = 16;

  // set by the state watchers, cleared by the monitor once a cycle
  bit changed [UNITS];

  function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Synchronizers are bound without a side, so their instance name gives the clock.
  function automatic string side_of_sync(string path);
    if (contains(path, "u_gap_acknowledge_sync") || contains(path, "u_read_pointer_sync")) begin
      return "adc";
    end
    if (contains(path, "u_config_acknowledge_sync") || contains(path, "u_status_request_sync")) begin
      return "bus";
    end
    return "core";
  endfunction

  function automatic int unit_of(string path, string side);
    string own_side;

    own_side = (side == "sync") ? side_of_sync(path) : side;
    for (int a = 0; a < 4; a++) begin
      if (contains(path, $sformatf("g_fold[%0d]", a))) begin
        return FOLD_UNIT + a;
      end
      if (contains(path, $sformatf("g_corr[%0d]", a))) begin
        return CORR_UNIT + a;
      end
    end
    if (contains(path, "u_fold_ctrl")) return FOLD_CONTROL_UNIT;
    if (contains(path, "u_corr_seq")) return SEQUENCER_UNIT;
    if (contains(path, "u_cophase")) return ESTIMATOR_UNIT;
    if (contains(path, "u_detect")) return DETECTOR_UNIT;
    if (contains(path, "u_dc_trim")) return TRIM_UNIT;
    if (contains(path, "u_ingest")) return (own_side == "adc") ? INGEST_ADC_UNIT : INGEST_CORE_UNIT;
    if (contains(path, "u_regs")) return (own_side == "bus") ? REGS_BUS_UNIT : REGS_CORE_UNIT;
    return -1;
  endfunction

endpackage

// Compares a module's registers at every falling edge of the clock they share.
module activity_state #(
  parameter int    WIDTH = 1,
  parameter string SIDE = "core"
) (
  input logic             clk,
  input logic [WIDTH-1:0] state
);

  int unit = -1;
  logic [WIDTH-1:0] previous;

  initial begin
    unit = activity_pkg::unit_of($sformatf("%m"), SIDE);
    if ($test$plusargs("activity_paths")) $display("ACTIVITY watch %m unit %0d", unit);
  end

  always @(negedge clk) begin
    if (unit >= 0 && state != previous) begin
      activity_pkg::changed[unit] = 1'b1;
    end
    previous = state;
  end

endmodule

// The rings hold unpacked arrays, which a concatenation cannot take.
module activity_ring #(
  parameter int DEPTH = 5
) (
  input logic        clk,
  input logic [42:0] entries [DEPTH],
  input logic [11:0] pending
);

  int unit = -1;
  logic [42:0] previous [DEPTH];
  logic [11:0] pending_previous;

  initial begin
    unit = activity_pkg::unit_of($sformatf("%m"), "core");
    if ($test$plusargs("activity_paths")) $display("ACTIVITY watch %m unit %0d", unit);
  end

  always @(negedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (unit >= 0 && entries[i] != previous[i]) begin
        activity_pkg::changed[unit] = 1'b1;
      end
      previous[i] = entries[i];
    end
    if (unit >= 0 && pending != pending_previous) begin
      activity_pkg::changed[unit] = 1'b1;
    end
    pending_previous = pending;
  end

endmodule

// register lists by module, from each always_ff
`define WATCH(TARGET, NAME, SIDE_NAME, CLOCK, REGISTERS) \
  bind TARGET activity_state #(.WIDTH($bits(REGISTERS)), .SIDE(SIDE_NAME)) NAME (.clk(CLOCK), .state(REGISTERS));

`WATCH(acq_fold, u_activity, "core", clk,
  {add_valid, add_bank, add_address, add_samples, add_select, write_valid, write_bank, write_address, write_data, read_select, read_data})

`WATCH(acq_fold_ctrl, u_activity, "core", clk,
  {active, word_ready, pair_second, fold_has_sample, trimmed_second, word_count, symbol_count, update_valid, update_address,
   update_first, update_samples, finishing, finish_count, fold_done, fold_bank, config_process, gap_done, gap_acknowledged, abort_count})

`WATCH(acq_dc_trim, u_activity, "core", clk, {out_valid, out_data})

`WATCH(acq_ingest, u_activity_adc, "adc", clk_adc, {port_data, port_valid, written, gap_stopped, gap_request})
`WATCH(acq_ingest, u_activity_core, "core", clk_core, {gap_acknowledge})
`WATCH(acq_async_fifo, u_activity_write, "adc", write_clk, {write_pointer, write_pointer_gray, storage, write_reset_delayed, write_flushed})
`WATCH(acq_async_fifo, u_activity_read, "core", read_clk, {read_pointer, read_pointer_gray, read_address, read_reset_delayed, read_flushed})
`WATCH(acq_sync, u_activity, "sync", clk, {sync_stage})

`WATCH(acq_regs, u_activity_bus, "bus", hclk,
  {write_pending, write_word, config_registers, config_request, config_changed, hreadyout, status_acknowledge, status_registers, hrdata})
`WATCH(acq_regs, u_activity_core, "core", clk_core,
  {config_acknowledge, config_pending, config_settle, config_new, status_request, status_snapshot})

`WATCH(acq_corr, u_activity, "core", clk,
  {column_enable, window_enable, result_enable, tap_broadcast, accumulate_broadcast, slot_select, drain_select, drain_data})

// The columns have only gated clocks, and every one of their loads falls on an edge of one of them.
// $bits cannot take names inside g_part, so the width is written out (20 + 32 + 2 x 21).
bind acq_corr_column activity_state #(.WIDTH(94), .SIDE("core")) u_activity (
  .clk   (window_clock | column_clock | result_clock),
  .state ({sample, result, g_part[0].tap_nonzero, g_part[0].tap_negate, g_part[0].continue_sum, g_part[0].carry, g_part[0].low,
           g_part[0].high, g_part[1].tap_nonzero, g_part[1].tap_negate, g_part[1].continue_sum, g_part[1].carry, g_part[1].low,
           g_part[1].high})
);

`WATCH(acq_corr_seq, u_activity, "core", clk,
  {running, tapping, count, sample_index, pass_base, phase, fold_read_enable, fold_read_address, read_slot, group_select, window_shift,
   sample_slot, tap, accumulate, tap_active, settle_active, clock_enable, pass_end_delay, pass_end, draining, drain_step, drain_column,
   drain_lag, drain_phase, port_enable, port_write, port_address, merge_upper, phase_lane, chresp_write_data, lag_valid, lag_index, busy,
   done, write_upper, lag_count, write_count})

// iteration_cycles feeds an assertion only and is left out, because synthesis removes it.
`WATCH(acq_cophase, u_activity, "core", clk,
  {lag[0], lag[1], lag[2], lag[3], phase, corr_seen, row, iteration, busy, done, pass_active, pass_kind, slot,
   operand_build, product_build, reduced_build, sum_build, operand_row, product_row, reduced_row, sum_row,
   operand_first, product_first, reduced_first, sum_first, operand_last, product_last, reduced_last, sum_last, cordic_start,
   ring_enable, data_enable, queue_enable, current_enable, output_enable, output_load,
   take_tail, take_half, take_sum, take_imag_tail, take_imag_half, scale_needed, pair_first,
   maximum, best, pair_real, pair_imag, rho_real, rho_imag, next[0], next[1], next[2], next[3],
   current[0], current[1], current[2], current[3], current_conjugate[0], current_conjugate[1], current_conjugate[2], current_conjugate[3],
   weight, strongest})

`WATCH(acq_cophase_cordic, u_activity, "core", clk,
  {state, step, adding, carry_x, carry_y, addend_x, addend_y, addend_ux, addend_uy, x, y, sticky_x, sticky_y, flip, zero, ux, uy})

`WATCH(acq_cophase_multiplier, u_activity, "core", clk,
  {a, b, ii, qq, iq, qi_negative, real_rows, imag_rows, real_part, imag_part})

bind acq_cophase_ring activity_ring #(.DEPTH(DEPTH)) u_activity (
  .clk     (clk),
  .entries (entries),
  .pending ({pending_high, pending_carry})
);

`WATCH(acq_detect, u_activity, "core", clk,
  {reach, reach_wrap, window_wrap, guard_span, pairs_even, pairs_odd, second_start, window_start, b_odd, response,
   digit_one, digit_two, digit_negative, partial, reduced, low_sum, low_carry, upper, combined, absolute, first_larger, held, share,
   larger, smaller_share, early_magnitude, magnitude, above_peak, above_ahead, taken, peak_magnitude, peak_lag, training_pair,
   cell_magnitude, training_low_sum, training_carry, training_upper, sum_cell, mean, mean_cell, peak_threshold, above_threshold,
   test, test_upper, test_carry, hit, cell_lag, first_lag,
   chresp_enable, chresp_address, read_b, read_pair, read_left, bus_a, bus_b, odd_pending, response_valid, bus_slot,
   partial_valid, reduced_valid, upper_valid, combined_valid, absolute_valid, compared_valid, ordered_valid, early_valid,
   magnitude_valid, first_pass, magnitude_lag, peak_ready, setup, cell_valid, sum_valid, mean_valid, test_valid, carry_valid,
   verdict_valid, deciding, skip_count, remaining, found, busy, res_valid, spare_valid, res_data, spare_data, sequence_number,
   result_count, drop_count, dropped, last_result, result_seen, lane_even, lane_odd})

`WATCH(acq_detect_delay, u_activity, "core", clk, {stage})

`define DUT activity_top.bench.dut

module activity_monitor;

  import activity_pkg::*;

  localparam int FOLDS = 8;
  localparam int MACROS = 10;
  localparam int GATES = 19;
  localparam int GROUPS = 17;

  // counters, one row each
  typedef enum int {
    ROW_UNIT = 0,
    ROW_GATE = ROW_UNIT + UNITS,
    ROW_ACCESS = ROW_GATE + GATES,
    ROW_READ = ROW_ACCESS + MACROS,
    ROW_WRITE = ROW_READ + MACROS,
    ROW_IDLE_ADDRESS = ROW_WRITE + MACROS,
    ROW_IDLE_DATA = ROW_IDLE_ADDRESS + MACROS,
    ROW_CORR_ACCESS = ROW_IDLE_DATA + MACROS,
    ROW_DETECT_ACCESS = ROW_CORR_ACCESS + 2,
    ROW_OPERAND = ROW_DETECT_ACCESS + 2,
    ROW_PRODUCT = ROW_OPERAND + 3,
    ROW_USED = ROW_PRODUCT + 3,
    ROW_BUSY = ROW_USED + 3,
    ROW_DONE = ROW_BUSY + 3,
    ROW_RESULT = ROW_DONE + 2,
    ROW_GROUP = ROW_RESULT + 1,
    ROW_CYCLE = ROW_GROUP + GROUPS,
    COUNTERS = ROW_CYCLE + 3
  } counter_t;

  int count [FOLDS][COUNTERS];
  int first [FOLDS][COUNTERS];
  int last [FOLDS][COUNTERS];
  longint bits [FOLDS][COUNTERS];
  bit role_collect [FOLDS][MACROS];

  initial begin
    for (int f = 0; f < FOLDS; f++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        count[f][c] = 0;
        first[f][c] = -1;
        last[f][c] = -1;
        bits[f][c] = 0;
      end
    end
  end

  function automatic void tally(int fold, int offset, int counter, int toggled = 0);
    if (fold < 0 || fold >= FOLDS) begin
      return;
    end
    count[fold][counter]++;
    bits[fold][counter] += toggled;
    if (first[fold][counter] < 0) begin
      first[fold][counter] = offset;
    end
    last[fold][counter] = offset;
  endfunction

  // probes
  logic core_clock;
  logic adc_clock;
  logic bus_clock;
  logic fold_done;
  logic fold_bank;
  logic corr_busy;

  assign core_clock = `DUT.core_clock;
  assign adc_clock = `DUT.adc_clock;
  assign bus_clock = `DUT.bus_clock;
  assign fold_done = `DUT.fold_done;
  assign fold_bank = `DUT.fold_bank;
  assign corr_busy = `DUT.corr_busy;

  logic [MACROS-1:0]        ram_enable;
  logic [MACROS-1:0]        ram_write;
  logic [MACROS-1:0][7:0]   ram_address;
  logic [MACROS-1:0][255:0] ram_data;

  for (genvar a = 0; a < 4; a++) begin : g_fold_ram
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign ram_enable[2*a+b] = `DUT.g_fold[a].u_fold.g_bank[b].u_ram.enable;
      assign ram_write[2*a+b] = `DUT.g_fold[a].u_fold.g_bank[b].u_ram.write_enable;
      assign ram_address[2*a+b] = `DUT.g_fold[a].u_fold.g_bank[b].u_ram.address;
      assign ram_data[2*a+b] = {128'd0, `DUT.g_fold[a].u_fold.g_bank[b].u_ram.write_data};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_chresp_ram
    assign ram_enable[8+b] = `DUT.g_chresp[b].u_chresp_ram.enable;
    assign ram_write[8+b] = `DUT.g_chresp[b].u_chresp_ram.write_enable;
    assign ram_address[8+b] = `DUT.g_chresp[b].u_chresp_ram.address;
    assign ram_data[8+b] = `DUT.g_chresp[b].u_chresp_ram.write_data;
  end

  logic [GATES-1:0] gate_enable;

  for (genvar a = 0; a < 4; a++) begin : g_corr_gate
    assign gate_enable[3*a] = `DUT.g_corr[a].u_corr.u_column_gate.enable;
    assign gate_enable[3*a+1] = `DUT.g_corr[a].u_corr.u_window_gate.enable;
    assign gate_enable[3*a+2] = `DUT.g_corr[a].u_corr.u_result_gate.enable;
  end

  assign gate_enable[12] = `DUT.u_cophase.u_ring_gate.enable;
  assign gate_enable[13] = `DUT.u_cophase.u_data_gate.enable;
  assign gate_enable[14] = `DUT.u_cophase.u_queue_gate.enable;
  assign gate_enable[15] = `DUT.u_cophase.u_current_gate.enable;
  assign gate_enable[16] = `DUT.u_cophase.u_output_gate.enable;
  assign gate_enable[17] = `DUT.u_detect.u_datapath_gate.enable;
  assign gate_enable[18] = `DUT.u_detect.u_lane_gate.enable;

  // multiplier operands and the products after them
  logic [2:0][1023:0] operand_state;
  logic [2:0][1023:0] product_state;
  logic [2:0]        result_used;

  for (genvar u = 0; u < 2; u++) begin : g_multiplier
    assign operand_state[u] = {960'd0, `DUT.u_cophase.g_multiplier[u].u_multiplier.a, `DUT.u_cophase.g_multiplier[u].u_multiplier.b};
    assign product_state[u] = {760'd0, `DUT.u_cophase.g_multiplier[u].u_multiplier.ii, `DUT.u_cophase.g_multiplier[u].u_multiplier.qq,
                               `DUT.u_cophase.g_multiplier[u].u_multiplier.iq, `DUT.u_cophase.g_multiplier[u].u_multiplier.qi_negative};
    assign result_used[u] = `DUT.u_cophase.sum_build | `DUT.u_cophase.sum_row;
  end

  // The detector's Booth rows take the response and the weight digits, and its partial register is their product.
  assign operand_state[2] = 1024'({`DUT.u_detect.response, `DUT.u_detect.digit_one, `DUT.u_detect.digit_two, `DUT.u_detect.digit_negative});
  assign product_state[2] = 1024'(`DUT.u_detect.partial);
  assign result_used[2] = `DUT.u_detect.response_valid;

  logic [2:0] busy;
  logic [1:0] done;

  assign busy = {`DUT.detect_busy, `DUT.estimate_busy, `DUT.corr_busy};
  assign done = {`DUT.estimate_done, `DUT.corr_done};

  // wide registers that load on every clock
  logic [GROUPS-1:0][1023:0] group_state;

  for (genvar a = 0; a < 4; a++) begin : g_fold_group
    assign group_state[a] = 1024'(`DUT.g_fold[a].u_fold.write_data);
    assign group_state[4+a] = 1024'({`DUT.g_fold[a].u_fold.add_address, `DUT.g_fold[a].u_fold.add_samples});
    assign group_state[8+a] = 1024'(`DUT.g_fold[a].u_fold.read_data);
  end

  assign group_state[12] = 1024'(`DUT.u_fold_ctrl.update_samples);
  assign group_state[13] = 1024'(`DUT.u_corr_seq.chresp_write_data);
  assign group_state[14] = 1024'(`DUT.u_regs.status_snapshot);
  assign group_state[15] = 1024'({`DUT.u_cophase.lag[0], `DUT.u_cophase.lag[1], `DUT.u_cophase.lag[2], `DUT.u_cophase.lag[3]});
  assign group_state[16] = 1024'(`DUT.u_dc_trim.out_data);

  logic [GROUPS-1:0][1023:0] group_previous;
  logic [GROUPS-1:0]         group_flag;
  int                        group_bits [GROUPS];

  always @(negedge core_clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_flag[g] = group_state[g] != group_previous[g];
      group_bits[g] = $countones(group_state[g] ^ group_previous[g]);
    end
    group_previous = group_state;
  end

  // falling-edge compare of the multiplier registers
  logic [2:0][1023:0] operand_previous;
  logic [2:0][1023:0] product_previous;
  logic [2:0]         operand_flag;
  logic [2:0]         product_flag;

  always @(negedge core_clock) begin
    for (int m = 0; m < 3; m++) begin
      operand_flag[m] = operand_state[m] != operand_previous[m];
      product_flag[m] = product_state[m] != product_previous[m];
    end
    operand_previous = operand_state;
    product_previous = product_state;
  end

  // core clock
  int fold = -1;
  int offset = 0;
  int last_fold = -1;
  int last_offset = 0;
  int fold_starts = 0;
  logic [MACROS-1:0][7:0]   address_previous;
  logic [MACROS-1:0][255:0] data_previous;

  always @(posedge core_clock) begin
    // loads at the previous edge
    for (int u = 0; u < UNITS; u++) begin
      if (u != INGEST_ADC_UNIT && u != REGS_BUS_UNIT) begin
        if (changed[u]) begin
          tally(last_fold, last_offset, ROW_UNIT + u);
        end
        changed[u] = 1'b0;
      end
    end
    for (int m = 0; m < 3; m++) begin
      if (operand_flag[m]) tally(last_fold, last_offset, ROW_OPERAND + m);
      if (product_flag[m]) tally(last_fold, last_offset, ROW_PRODUCT + m);
    end
    operand_flag = '0;
    product_flag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_flag[g]) tally(last_fold, last_offset, ROW_GROUP + g, group_bits[g]);
    end
    group_flag = '0;

    // this cycle
    if (fold_done) begin
      fold++;
      offset = 0;
      fold_starts++;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 2; b++) begin
          if (fold >= 0 && fold < FOLDS) role_collect[fold][2*a+b] = (fold_bank == b[0]);
        end
      end
    end else begin
      offset++;
    end

    tally(fold, offset, ROW_CYCLE);
    for (int g = 0; g < GATES; g++) begin
      if (gate_enable[g]) tally(fold, offset, ROW_GATE + g);
    end
    for (int r = 0; r < MACROS; r++) begin
      if (ram_enable[r]) begin
        tally(fold, offset, ROW_ACCESS + r);
        tally(fold, offset, ram_write[r] ? ROW_WRITE + r : ROW_READ + r);
      end else begin
        if (ram_address[r] != address_previous[r]) begin
          tally(fold, offset, ROW_IDLE_ADDRESS + r, $countones(ram_address[r] ^ address_previous[r]));
        end
        if (ram_data[r] != data_previous[r]) begin
          tally(fold, offset, ROW_IDLE_DATA + r, $countones(ram_data[r] ^ data_previous[r]));
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (ram_enable[8+b]) tally(fold, offset, corr_busy ? ROW_CORR_ACCESS + b : ROW_DETECT_ACCESS + b);
    end
    for (int m = 0; m < 3; m++) begin
      if (result_used[m]) tally(fold, offset, ROW_USED + m);
      if (busy[m]) tally(fold, offset, ROW_BUSY + m);
    end
    for (int d = 0; d < 2; d++) begin
      if (done[d]) tally(fold, offset, ROW_DONE + d);
    end
    if (`DUT.res_valid & `DUT.res_ready) tally(fold, offset, ROW_RESULT);

    address_previous = ram_address;
    data_previous = ram_data;
    last_fold = fold;
    last_offset = offset;
  end

  // ADC and bus clocks count their own cycles within the core clock's folds
  int adc_offset = 0;
  int adc_last = -1;
  int adc_fold = -1;

  always @(posedge adc_clock) begin
    if (changed[INGEST_ADC_UNIT]) tally(adc_fold, adc_offset, ROW_UNIT + INGEST_ADC_UNIT);
    changed[INGEST_ADC_UNIT] = 1'b0;
    adc_offset = (fold != adc_last) ? 0 : adc_offset + 1;
    adc_fold = fold;
    adc_last = fold;
    tally(fold, adc_offset, ROW_CYCLE + 1);
  end

  int bus_offset = 0;
  int bus_last = -1;
  int bus_fold = -1;

  always @(posedge bus_clock) begin
    if (changed[REGS_BUS_UNIT]) tally(bus_fold, bus_offset, ROW_UNIT + REGS_BUS_UNIT);
    changed[REGS_BUS_UNIT] = 1'b0;
    bus_offset = (fold != bus_last) ? 0 : bus_offset + 1;
    bus_fold = fold;
    bus_last = fold;
    tally(fold, bus_offset, ROW_CYCLE + 2);
  end

  // report
  string unit_name [UNITS] = '{
    "fold accumulator 0", "fold accumulator 1", "fold accumulator 2", "fold accumulator 3", "fold control",
    "correlator 0", "correlator 1", "correlator 2", "correlator 3", "sequencer",
    "estimator", "detector", "trim", "ingest, clk_adc side", "ingest, core side",
    "registers, hclk side", "registers, core side"};
  string gate_name [GATES] = '{
    "u_corr[0].u_column_gate", "u_corr[0].u_window_gate", "u_corr[0].u_result_gate",
    "u_corr[1].u_column_gate", "u_corr[1].u_window_gate", "u_corr[1].u_result_gate",
    "u_corr[2].u_column_gate", "u_corr[2].u_window_gate", "u_corr[2].u_result_gate",
    "u_corr[3].u_column_gate", "u_corr[3].u_window_gate", "u_corr[3].u_result_gate",
    "u_cophase.u_ring_gate", "u_cophase.u_data_gate", "u_cophase.u_queue_gate",
    "u_cophase.u_current_gate", "u_cophase.u_output_gate",
    "u_detect.u_datapath_gate", "u_detect.u_lane_gate"};
  string macro_name [MACROS] = '{
    "g_fold[0].g_bank[0]", "g_fold[0].g_bank[1]", "g_fold[1].g_bank[0]", "g_fold[1].g_bank[1]",
    "g_fold[2].g_bank[0]", "g_fold[2].g_bank[1]", "g_fold[3].g_bank[0]", "g_fold[3].g_bank[1]",
    "g_chresp[0]", "g_chresp[1]"};
  string group_name [GROUPS] = '{
    "g_fold[0] write_data", "g_fold[1] write_data", "g_fold[2] write_data", "g_fold[3] write_data",
    "g_fold[0] add stage", "g_fold[1] add stage", "g_fold[2] add stage", "g_fold[3] add stage",
    "g_fold[0] read_data", "g_fold[1] read_data", "g_fold[2] read_data", "g_fold[3] read_data",
    "u_fold_ctrl update_samples", "u_corr_seq chresp_write_data", "u_regs status_snapshot",
    "u_cophase lag", "u_dc_trim out_data"};
  string multiplier_name [3] = '{"u_cophase multiplier 0", "u_cophase multiplier 1", "u_detect Booth rows"};
  string busy_name [3] = '{"corr_busy", "estimate_busy", "detect_busy"};
  string done_name [2] = '{"corr_done", "estimate_done"};

  int steady_first = 1;
  int steady_last = 0;

  // mean, min and max of a counter over the steady folds of one role, with its widest window
  function automatic string row(int counter, int role = -1, int macro = 0);
    int folds = 0;
    longint total = 0;
    longint bit_total = 0;
    int low = 0;
    int high = 0;
    int window_first = -1;
    int window_last = -1;

    for (int f = steady_first; f <= steady_last; f++) begin
      if (role >= 0 && role_collect[f][macro] != role[0]) continue;
      if (folds == 0 || count[f][counter] < low) low = count[f][counter];
      if (folds == 0 || count[f][counter] > high) high = count[f][counter];
      folds++;
      total += count[f][counter];
      bit_total += bits[f][counter];
      if (first[f][counter] >= 0 && (window_first < 0 || first[f][counter] < window_first)) window_first = first[f][counter];
      if (last[f][counter] > window_last) window_last = last[f][counter];
    end
    if (folds == 0) return "no fold";
    return $sformatf("%9.1f %7d %7d %8d %8d %10.1f", real'(total) / folds, low, high, window_first, window_last,
                     real'(bit_total) / folds);
  endfunction

  final begin
    string header;

    steady_last = fold - 1;
    header = $sformatf("%-32s %9s %7s %7s %8s %8s %10s", "", "mean", "min", "max", "first", "last", "bits");
    $display("ACTIVITY fold starts %0d, steady folds %0d to %0d (fold k runs from its fold_done to the next)",
             fold_starts, steady_first, steady_last);
    for (int f = 0; f <= fold && f < FOLDS; f++) begin
      $display("ACTIVITY fold %0d length: %0d clk_core, %0d clk_adc, %0d hclk cycles", f,
               count[f][ROW_CYCLE], count[f][ROW_CYCLE + 1], count[f][ROW_CYCLE + 2]);
    end

    $display("\nCycles in which a register of the unit loads a new value");
    $display("%s", header);
    $display("%-32s %s", "clk_core cycles", row(ROW_CYCLE));
    for (int u = 0; u < UNITS; u++) begin
      if (u == INGEST_ADC_UNIT) $display("%-32s %s", "clk_adc cycles", row(ROW_CYCLE + 1));
      if (u == REGS_BUS_UNIT) $display("%-32s %s", "hclk cycles", row(ROW_CYCLE + 2));
      $display("%-32s %s", unit_name[u], row(ROW_UNIT + u));
    end

    $display("\nCycles in which a wide register changes (bits: mean bit toggles per fold)");
    $display("%s", header);
    for (int g = 0; g < GROUPS; g++) $display("%-32s %s", group_name[g], row(ROW_GROUP + g));

    $display("\nBusy, done and result cycles");
    $display("%s", header);
    for (int b = 0; b < 3; b++) $display("%-32s %s", busy_name[b], row(ROW_BUSY + b));
    for (int d = 0; d < 2; d++) $display("%-32s %s", done_name[d], row(ROW_DONE + d));
    $display("%-32s %s", "res_valid and res_ready", row(ROW_RESULT));

    $display("\nCycles with the clock gate enable high");
    $display("%s", header);
    for (int g = 0; g < GATES; g++) $display("%-32s %s", gate_name[g], row(ROW_GATE + g));

    $display("\nMacro accesses by bank role (bits: mean bit toggles per fold)");
    $display("%s", header);
    for (int r = 0; r < 8; r++) begin
      for (int role = 1; role >= 0; role--) begin
        string tag;

        tag = role ? "collecting" : "correlated";
        $display("%-32s %s", {macro_name[r], " ", tag, " enable"}, row(ROW_ACCESS + r, role, r));
        $display("%-32s %s", {macro_name[r], " ", tag, " read"}, row(ROW_READ + r, role, r));
        $display("%-32s %s", {macro_name[r], " ", tag, " write"}, row(ROW_WRITE + r, role, r));
        $display("%-32s %s", {macro_name[r], " ", tag, " idle address"}, row(ROW_IDLE_ADDRESS + r, role, r));
        $display("%-32s %s", {macro_name[r], " ", tag, " idle data"}, row(ROW_IDLE_DATA + r, role, r));
      end
    end
    for (int r = 8; r < MACROS; r++) begin
      $display("%-32s %s", {macro_name[r], " enable"}, row(ROW_ACCESS + r));
      $display("%-32s %s", {macro_name[r], " correlator"}, row(ROW_CORR_ACCESS + r - 8));
      $display("%-32s %s", {macro_name[r], " detector"}, row(ROW_DETECT_ACCESS + r - 8));
      $display("%-32s %s", {macro_name[r], " read"}, row(ROW_READ + r));
      $display("%-32s %s", {macro_name[r], " write"}, row(ROW_WRITE + r));
      $display("%-32s %s", {macro_name[r], " idle address"}, row(ROW_IDLE_ADDRESS + r));
      $display("%-32s %s", {macro_name[r], " idle data"}, row(ROW_IDLE_DATA + r));
    end

    $display("\nMultipliers: operand and product register changes against results used");
    $display("%s", header);
    for (int m = 0; m < 3; m++) begin
      $display("%-32s %s", {multiplier_name[m], " operands"}, row(ROW_OPERAND + m));
      $display("%-32s %s", {multiplier_name[m], " products"}, row(ROW_PRODUCT + m));
      $display("%-32s %s", {multiplier_name[m], " used"}, row(ROW_USED + m));
    end
  end

endmodule
