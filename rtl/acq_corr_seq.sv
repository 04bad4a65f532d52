// Correlator sequencer, common to the four antennas
//
// A fold is correlated in 8 phases of ceil(127/COLUMNS) passes. Each pass reads
// COLUMNS + 127 samples of its phase from the finished fold bank: the first
// COLUMNS fill the window, and with each later one the columns take one code
// tap. While a pass runs, the results of the one before it drain column by
// column into the channel-response RAMs by read-modify-write and go to the
// estimator as lags.
module acq_corr_seq #(
  parameter int COLUMNS = 13
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic [253:0]      code,
  output logic              busy,
  output logic              done,
  output logic              clock_enable,
  output logic              fold_read_enable,
  output logic [7:0]        fold_read_address,
  output logic [1:0]        sample_slot,
  output logic              window_shift,
  output logic [1:0]        tap,
  output logic              accumulate,
  output logic              pass_end,
  output logic [4:0]        drain_column,
  input  logic [3:0][31:0]  drain_data,
  output logic              chresp_enable_next,
  output logic [1:0]        chresp_enable,
  output logic [1:0]        chresp_write,
  output logic [1:0][7:0]   chresp_address,
  output logic [1:0][255:0] chresp_write_data,
  input  logic [1:0][255:0] chresp_read_data,
  output logic              lag_valid,
  output logic [9:0]        lag_index,
  output logic [3:0][31:0]  lag_data
);

  localparam int LAST_BASE = 127 - COLUMNS;

  // pass counters
  logic       running;
  logic       tapping;
  logic [6:0] count;
  logic [6:0] sample_index;
  logic [6:0] pass_base;
  logic [2:0] phase;
  logic       load_done;
  logic       pass_done;
  logic       phase_done;
  logic [6:0] next_count;
  logic [6:0] next_base;

  assign load_done = !tapping && count == 7'(COLUMNS - 1);
  assign pass_done = tapping && count == 7'd126;
  assign phase_done = pass_base >= 7'(LAST_BASE);
  assign next_count = (load_done || pass_done) ? 7'd0 : count + 7'd1;
  assign next_base = phase_done ? 7'd0 : pass_base + 7'(COLUMNS);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      tapping <= 1'b0;
      count <= '0;
      sample_index <= '0;
      pass_base <= '0;
      phase <= '0;
    end else if (start) begin
      running <= 1'b1;
      tapping <= 1'b0;
      count <= '0;
      sample_index <= '0;
      pass_base <= '0;
      phase <= '0;
    end else if (running) begin
      count <= next_count;
      if (load_done) begin
        tapping <= 1'b1;
      end else if (pass_done) begin
        tapping <= 1'b0;
      end

      if (pass_done) begin
        sample_index <= next_base;
        pass_base <= next_base;
        if (phase_done) begin
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            running <= 1'b0;
          end
        end
      end else if (sample_index == 7'd126) begin
        sample_index <= '0;
      end else begin
        sample_index <= sample_index + 7'd1;
      end
    end
  end

  // fold read, sample g_p[m] = f[8m + p] is in word 2m + p/4, slot p mod 4
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_read_enable <= 1'b0;
      fold_read_address <= '0;
      read_slot <= '0;
    end else begin
      fold_read_enable <= running;
      fold_read_address <= {sample_index, phase[2]};
      read_slot <= phase[1:0];
    end
  end

  // The group of 16 chips for the next count is selected one-hot a cycle
  // ahead, to keep the loads of the count low.
  logic [7:0]   group_select;
  logic [255:0] code_padded;
  logic [31:0]  code_group;

  always_ff @(posedge clk) begin
    group_select <= 8'b1 << next_count[6:4];
  end

  assign code_padded = {2'b00, code};

  always_comb begin
    code_group = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_select[g]) begin
        code_group = code_group | code_padded[32*g +: 32];
      end
    end
  end

  // Window controls lead the fold data by one cycle and taps lead their use by
  // two, which is the depth of the registered fanout in each antenna. The
  // columns run one cycle past the last tap to settle their split sums.
  logic       tap_active;
  logic       settle_active;
  logic [2:0] pass_end_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_shift <= 1'b0;
      sample_slot <= '0;
      tap <= '0;
      accumulate <= 1'b0;
      tap_active <= 1'b0;
      settle_active <= 1'b0;
      clock_enable <= 1'b0;
      pass_end_delay <= '0;
      pass_end <= 1'b0;
    end else begin
      window_shift <= fold_read_enable;
      sample_slot <= read_slot;
      tap <= tapping ? code_group[{count[3:0], 1'b0} +: 2] : 2'b00;
      accumulate <= !(tapping && count == 7'd0);
      tap_active <= tapping;
      settle_active <= tap_active;
      clock_enable <= tapping || tap_active || settle_active;
      pass_end_delay <= {pass_end_delay[1:0], pass_done};
      pass_end <= pass_end_delay[2];
    end
  end

  // drain of the finished pass, five cycles a column:
  // read word of antenna a' = 0, read a' = 1, write a' = 0, write a' = 1, idle
  logic       draining;
  logic [2:0] drain_step;
  logic [6:0] drain_lag;
  logic [2:0] drain_phase;
  logic       drain_last_column;
  logic       column_done;

  assign drain_last_column = drain_column == 5'(COLUMNS - 1) || drain_lag == 7'd126;
  assign column_done = draining && drain_step == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_step <= '0;
      drain_column <= '0;
      drain_lag <= '0;
      drain_phase <= '0;
    end else begin
      if (pass_done) begin
        drain_lag <= pass_base;
        drain_phase <= phase;
      end

      if (pass_end) begin
        draining <= 1'b1;
        drain_step <= '0;
        drain_column <= '0;
      end else if (column_done) begin
        drain_step <= '0;
        if (drain_last_column) begin
          draining <= 1'b0;
        end else begin
          drain_column <= drain_column + 5'd1;
          drain_lag <= drain_lag + 7'd1;
        end
      end else if (draining) begin
        drain_step <= drain_step + 3'd1;
      end
    end
  end

  // channel-response port, the same word address in both RAMs
  logic       port_enable;
  logic       port_write;
  logic [7:0] port_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else begin
      port_enable <= draining && drain_step != 3'd4;
      port_write <= draining && drain_step[2:1] == 2'b01;
      port_address <= drain_step[0] ? {1'b0, drain_lag} + 8'd127 : {1'b0, drain_lag};
    end
  end

  assign chresp_enable_next = draining && drain_step != 3'd4;
  assign chresp_enable = {2{port_enable}};
  assign chresp_write = {2{port_write}};
  assign chresp_address = {2{port_address}};

  // merge the drained lag into the word just read, with the selects kept
  // apart for each RAM to halve their loads
  logic [1:0]       merge_upper;
  logic [1:0][7:0]  phase_lane;
  logic [1:0][31:0] lane;

  for (genvar r = 0; r < 2; r++) begin : g_merge
    (* keep *) always_ff @(posedge clk) begin
      merge_upper[r] <= drain_step == 3'd2;
      phase_lane[r] <= 8'b1 << drain_phase;
    end

    assign lane[r] = merge_upper[r] ? drain_data[2*r+1] : drain_data[2*r];

    for (genvar p = 0; p < 8; p++) begin : g_phase
      always_ff @(posedge clk) begin
        chresp_write_data[r][32*p +: 32] <= phase_lane[r][p] ? lane[r] : chresp_read_data[r][32*p +: 32];
      end
    end
  end

  // lags to the estimator, tau = 8q + p
  assign lag_data = drain_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      lag_valid <= 1'b0;
      lag_index <= '0;
    end else begin
      lag_valid <= draining && drain_step == 3'd1;
      lag_index <= {drain_lag, drain_phase};
    end
  end

  // The drain of every pass but the last ends while the counters still run,
  // so a drain that ends with the counters stopped is the fold's last one.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= column_done && drain_last_column && !running;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // checks
  logic              write_upper;
  logic [10:0]       lag_count;
  logic [1:0][10:0]  write_count;

  always_ff @(posedge clk) begin
    write_upper <= merge_upper[0];
    if (reset || start) begin
      lag_count <= '0;
      write_count <= '0;
    end else begin
      lag_count <= lag_count + 11'(lag_valid);
      write_count[0] <= write_count[0] + 11'(chresp_write[0]);
      write_count[1] <= write_count[1] + 11'(chresp_write[1]);
    end
  end

  assert property (@(posedge clk) disable iff (reset) !start || !busy);

  assert property (@(posedge clk) disable iff (reset) !pass_done || !draining);

  assert property (@(posedge clk) disable iff (reset)
    !lag_valid || !($past(lag_valid, 1) || $past(lag_valid, 2) || $past(lag_valid, 3) || $past(lag_valid, 4)));

  for (genvar r = 0; r < 2; r++) begin : g_write_range
    assert property (@(posedge clk) disable iff (reset)
      !chresp_write[r] ||
        (write_upper ? chresp_address[r] >= 8'd127 && chresp_address[r] <= 8'd253
                     : chresp_address[r] <= 8'd126));
  end

  assert property (@(posedge clk) disable iff (reset)
    !done || lag_count == 11'd1016 && write_count[0] == 11'd2032 && write_count[1] == 11'd2032);

endmodule
