// Co-phasing estimator
//
// Two complex multipliers build the antenna correlation matrix R in a pass of
// five slots per lag and add into 16 accumulators held in rotating rings, so
// each lane only reads its ring's tail and writes the head. After the last lag
// a search pass finds the strongest antenna and further passes shift R down to
// 16 bits. Each of the three iterations then forms rho = R' w one antenna row
// at a time on the same multipliers and turns every rho into a unit weight.
// A disabled antenna in antenna_enable, the mask of the fold being estimated,
// has its lags zeroed as they are registered and its weight cleared after
// every iteration.
module acq_cophase
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             fold_start,
  input  logic             lag_valid,
  input  logic [9:0]       lag_index,
  input  logic [3:0][31:0] lag_data,
  input  logic             corr_done,
  input  logic [3:0]       antenna_enable,
  output logic             busy,
  output logic             done,
  output weight_t [3:0]    weight,
  output logic [1:0]       strongest
);

  typedef enum logic [2:0] {
    PASS_CLEAR,
    PASS_BUILD,
    PASS_SEARCH,
    PASS_SCALE,
    PASS_ROW
  } pass_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_BUILD,
    PHASE_SEARCH,
    PHASE_LOAD,
    PHASE_UPDATE,
    PHASE_ROW,
    PHASE_FINISH
  } phase_t;

  // Entry of slot s on multiplier u is bits 10u+2s+1:10u+2s.
  // Matrix entry (first, second) that multiplier 0 and 1 handle in each slot.
  // Multiplier 0 takes all energies, in antenna order, so the search needs one
  // comparator and strict "greater" keeps the lowest index on ties. The two
  // entries of a slot never share an antenna.
  localparam logic [19:0] FIRST = {2'd0, 2'd1, 2'd0, 2'd1, 2'd2, 2'd3, 2'd2, 2'd1, 2'd0, 2'd0};
  localparam logic [19:0] SECOND = {2'd2, 2'd3, 2'd3, 2'd2, 2'd3, 2'd3, 2'd2, 2'd1, 2'd0, 2'd1};

  // port registers
  // lag_valid comes straight from a flop of the sequencer, so it drives the
  // lag gate itself and the lags load without an enable.
  complex16_t lag [4];
  logic       lag_clock;

  acq_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_valid),
    .test_enable (test_enable),
    .gated_clock (lag_clock)
  );

  always_ff @(posedge lag_clock) begin
    for (int a = 0; a < 4; a++) begin
      lag[a] <= antenna_enable[a] ? lag_data[a] : '0;
    end
  end

  // phase sequencing
  phase_t     phase;
  phase_t     phase_next;
  logic       corr_seen;
  logic [1:0] row;
  logic [1:0] iteration;
  logic       scale_needed;
  logic       cordic_done;

  logic       pass_start;
  pass_t      start_kind;
  logic       pass_active;
  logic       pass_active_next;
  pass_t      pass_kind;
  pass_t      pass_kind_next;
  logic [4:0] slot;
  logic [4:0] slot_next;
  logic       pipeline_idle;

  always_comb begin
    phase_next = phase;
    pass_start = 1'b0;
    start_kind = PASS_CLEAR;
    if (fold_start) begin
      phase_next = PHASE_BUILD;
      pass_start = 1'b1;
    end else begin
      case (phase)
        PHASE_BUILD: begin
          if (lag_valid) begin
            pass_start = 1'b1;
            start_kind = PASS_BUILD;
          end else if (corr_seen && pipeline_idle) begin
            phase_next = PHASE_SEARCH;
            pass_start = 1'b1;
            start_kind = PASS_SEARCH;
          end
        end
        PHASE_SEARCH: begin
          if (!pass_active) begin
            if (scale_needed) begin
              pass_start = 1'b1;
              start_kind = PASS_SCALE;
            end else begin
              phase_next = PHASE_LOAD;
            end
          end
        end
        PHASE_LOAD: begin
          phase_next = PHASE_ROW;
          pass_start = 1'b1;
          start_kind = PASS_ROW;
        end
        PHASE_ROW: begin
          if (cordic_done) begin
            if (row == 2'd3) begin
              phase_next = PHASE_UPDATE;
            end else begin
              pass_start = 1'b1;
              start_kind = PASS_ROW;
            end
          end
        end
        PHASE_UPDATE: begin
          if (iteration == 2'd2) begin
            phase_next = PHASE_FINISH;
          end else begin
            phase_next = PHASE_ROW;
            pass_start = 1'b1;
            start_kind = PASS_ROW;
          end
        end
        PHASE_FINISH: begin
          phase_next = PHASE_IDLE;
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      corr_seen <= 1'b0;
      row <= '0;
      iteration <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      phase <= phase_next;
      corr_seen <= !fold_start && (corr_seen || corr_done);
      busy <= fold_start || (busy && !done);
      done <= phase == PHASE_FINISH;
      if (phase == PHASE_LOAD || phase == PHASE_UPDATE) begin
        row <= '0;
      end else if (phase == PHASE_ROW && cordic_done) begin
        row <= row + 2'd1;
      end
      if (phase == PHASE_LOAD) begin
        iteration <= '0;
      end else if (phase == PHASE_UPDATE) begin
        iteration <= iteration + 2'd1;
      end
    end
  end

  // pass of five slots and the multiplier pipeline behind it
  logic operand_build;
  logic product_build;
  logic reduced_build;
  logic sum_build;
  logic operand_row;
  logic product_row;
  logic reduced_row;
  logic sum_row;
  logic operand_first;
  logic product_first;
  logic reduced_first;
  logic sum_first;
  logic operand_last;
  logic product_last;
  logic reduced_last;
  logic sum_last;
  logic cordic_start;

  always_comb begin
    pass_active_next = pass_start || (pass_active && !slot[4]);
    pass_kind_next = pass_start ? start_kind : pass_kind;
    slot_next = pass_start ? 5'b00001 : {slot[3:0], 1'b0};
  end

  assign pipeline_idle = !pass_active && !operand_build && !product_build && !reduced_build && !sum_build;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      pass_kind <= PASS_CLEAR;
      slot <= '0;
      operand_build <= 1'b0;
      product_build <= 1'b0;
      reduced_build <= 1'b0;
      sum_build <= 1'b0;
      operand_row <= 1'b0;
      product_row <= 1'b0;
      reduced_row <= 1'b0;
      sum_row <= 1'b0;
      operand_first <= 1'b0;
      product_first <= 1'b0;
      reduced_first <= 1'b0;
      sum_first <= 1'b0;
      operand_last <= 1'b0;
      product_last <= 1'b0;
      reduced_last <= 1'b0;
      sum_last <= 1'b0;
      cordic_start <= 1'b0;
    end else begin
      pass_active <= pass_active_next;
      pass_kind <= pass_kind_next;
      slot <= slot_next;
      operand_build <= pass_active && pass_kind == PASS_BUILD && !fold_start;
      product_build <= operand_build && !fold_start;
      reduced_build <= product_build && !fold_start;
      sum_build <= reduced_build && !fold_start;
      operand_row <= pass_active && pass_kind == PASS_ROW;
      product_row <= operand_row;
      reduced_row <= product_row;
      sum_row <= reduced_row;
      operand_first <= slot[0];
      product_first <= operand_first;
      reduced_first <= product_first;
      sum_first <= reduced_first;
      operand_last <= slot[4];
      product_last <= operand_last;
      reduced_last <= product_last;
      sum_last <= reduced_last;
      cordic_start <= sum_row && sum_last;
    end
  end

  // clock gates
  logic ring_enable;
  logic data_enable;
  logic queue_enable;
  logic current_enable;
  logic output_enable;
  logic output_load;
  logic search_enable;
  logic vector_enable;
  logic cordic_running_next;
  logic ring_clock;
  logic data_clock;
  logic queue_clock;
  logic current_clock;
  logic output_clock;
  logic search_clock;
  logic vector_clock;
  logic cordic_finishing;

  // ring base and addend selects, one-hot and registered like the enable
  logic take_tail;
  logic take_half;
  logic take_sum;
  logic take_imag_tail;
  logic take_imag_half;
  logic rotate_next;

  logic build_next;

  assign rotate_next = pass_active_next && pass_kind_next != PASS_BUILD;
  assign build_next = reduced_build && !fold_start;

  // The multipliers, pair and rho need the clock only while a pass or its
  // pipeline flags are under way, and in the cycle after sum_last of a row,
  // where rho takes the last pair. Between passes they hold. The stale words
  // that move on at the next pass are ignored by the build flags and replaced
  // at pair_first.
  logic data_window_next;

  assign data_window_next = pass_active_next || pass_active
                         || operand_build || operand_row
                         || product_build || product_row
                         || reduced_build || reduced_row
                         || sum_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_enable <= 1'b0;
      data_enable <= 1'b0;
      queue_enable <= 1'b0;
      current_enable <= 1'b0;
      output_enable <= 1'b1;
      output_load <= 1'b0;
      search_enable <= 1'b0;
      vector_enable <= 1'b0;
      take_tail <= 1'b0;
      take_half <= 1'b0;
      take_sum <= 1'b0;
      take_imag_tail <= 1'b0;
      take_imag_half <= 1'b0;
    end else begin
      ring_enable <= build_next || rotate_next;
      data_enable <= phase_next != PHASE_IDLE && data_window_next;
      queue_enable <= cordic_finishing;
      current_enable <= phase_next == PHASE_LOAD || phase_next == PHASE_UPDATE;
      output_enable <= phase_next == PHASE_FINISH;
      output_load <= phase_next == PHASE_FINISH;
      search_enable <= pass_active_next && pass_kind_next == PASS_SEARCH;
      vector_enable <= cordic_running_next;
      take_sum <= build_next;
      take_tail <= rotate_next && (pass_kind_next == PASS_SEARCH || pass_kind_next == PASS_ROW);
      take_half <= rotate_next && pass_kind_next == PASS_SCALE;
      take_imag_tail <= rotate_next && pass_kind_next != PASS_CLEAR
                     && !(pass_kind_next == PASS_SCALE && slot_next[0]);
      take_imag_half <= rotate_next && pass_kind_next == PASS_SCALE && slot_next[0];
    end
  end

  acq_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (test_enable),
    .gated_clock (ring_clock)
  );

  acq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  acq_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gated_clock (queue_clock)
  );

  acq_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (test_enable),
    .gated_clock (current_clock)
  );

  acq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  acq_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (test_enable),
    .gated_clock (search_clock)
  );

  acq_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (test_enable),
    .gated_clock (vector_clock)
  );

  // accumulator ring tails
  logic [42:0] ring_a_real;
  logic [42:0] ring_a_imag;
  logic [42:0] ring_b_real;
  logic [42:0] ring_b_imag;
  weight_t     current [4];
  logic [11:0] current_conjugate [4];

  // operand selection
  complex16_t entry [2];
  complex16_t operand_a [2];
  complex16_t operand_b [2];

  assign entry[0].i = ring_a_real[15:0];
  assign entry[0].q = slot[0] ? ring_a_imag[15:0] : 16'd0;
  assign entry[1].i = ring_b_real[15:0];
  assign entry[1].q = ring_b_imag[15:0];

  // A row product R'[row][other] w[other] comes out of conj(a) b either as
  // conj(entry) w or, for an entry stored above the diagonal, as w entry with
  // a = conj(w). Negating a weight is safe, since it never reaches -2048, and
  // it is done as the weight is loaded to keep the adder out of the operand path.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      complex16_t first_lag;
      complex16_t second_lag;
      complex16_t partner;
      logic [15:0] partner_conjugate;
      logic [3:0] partner_select;
      logic       in_row;
      logic       conjugate;

      first_lag = '0;
      second_lag = '0;
      partner_select = '0;
      in_row = 1'b0;
      conjugate = 1'b0;
      for (int s = 0; s < 5; s++) begin
        logic [1:0] other;
        first_lag |= {32{slot[s]}} & lag[FIRST[10*u+2*s+:2]];
        second_lag |= {32{slot[s]}} & lag[SECOND[10*u+2*s+:2]];
        other = (row == FIRST[10*u+2*s+:2]) ? SECOND[10*u+2*s+:2] : FIRST[10*u+2*s+:2];
        if (row == FIRST[10*u+2*s+:2] || row == SECOND[10*u+2*s+:2]) begin
          in_row |= slot[s];
          partner_select[other] |= slot[s];
        end
        if (row == FIRST[10*u+2*s+:2] && FIRST[10*u+2*s+:2] != SECOND[10*u+2*s+:2]) begin
          conjugate |= slot[s];
        end
      end

      partner = '0;
      partner_conjugate = '0;
      for (int b = 0; b < 4; b++) begin
        partner.i |= {16{partner_select[b]}} & 16'($signed(current[b].i));
        partner.q |= {16{partner_select[b]}} & 16'($signed(current[b].q));
        partner_conjugate |= {16{partner_select[b]}} & 16'($signed(current_conjugate[b]));
      end

      operand_a[u] = '0;
      operand_b[u] = '0;
      if (pass_active && pass_kind == PASS_BUILD) begin
        operand_a[u] = first_lag;
        operand_b[u] = second_lag;
      end
      if (pass_active && pass_kind == PASS_ROW && in_row) begin
        if (conjugate) begin
          operand_a[u].i = partner.i;
          operand_a[u].q = partner_conjugate;
          operand_b[u] = entry[u];
        end else begin
          operand_a[u] = entry[u];
          operand_b[u] = partner;
        end
      end
    end
  end

  // multipliers
  logic signed [32:0] sum_real [2];
  logic signed [32:0] sum_imag [2];

  for (genvar u = 0; u < 2; u++) begin : g_multiplier
    acq_cophase_multiplier u_multiplier (
      .clk       (data_clock),
      .operand_a (operand_a[u]),
      .operand_b (operand_b[u]),
      .real_part (sum_real[u]),
      .imag_part (sum_imag[u])
    );
  end

  // ring update, lanes A real, A imaginary, B real, B imaginary
  acq_cophase_ring #(
    .DEPTH (5)
  ) u_ring_a_real (
    .clk       (ring_clock),
    .take_sum  (take_sum),
    .take_tail (take_tail),
    .take_half (take_half),
    .addend    (sum_real[0]),
    .tail      (ring_a_real)
  );

  acq_cophase_ring #(
    .DEPTH (1)
  ) u_ring_a_imag (
    .clk       (ring_clock),
    .take_sum  (take_sum),
    .take_tail (take_imag_tail),
    .take_half (take_imag_half),
    .addend    (sum_imag[0]),
    .tail      (ring_a_imag)
  );

  acq_cophase_ring #(
    .DEPTH (5)
  ) u_ring_b_real (
    .clk       (ring_clock),
    .take_sum  (take_sum),
    .take_tail (take_tail),
    .take_half (take_half),
    .addend    (sum_real[1]),
    .tail      (ring_b_real)
  );

  acq_cophase_ring #(
    .DEPTH (5)
  ) u_ring_b_imag (
    .clk       (ring_clock),
    .take_sum  (take_sum),
    .take_tail (take_tail),
    .take_half (take_half),
    .addend    (sum_imag[1]),
    .tail      (ring_b_imag)
  );

  // strongest antenna and scaling, energies pass the lane A tail in slots 1 to 4
  // The search starts from the lowest enabled antenna. A disabled antenna's
  // energy is 0, so it never wins against a strictly greater comparison.
  logic [42:0] maximum;
  logic [1:0]  best;
  logic [1:0]  first_enabled;
  logic        energy_slot;
  logic        too_wide;

  always_comb begin
    first_enabled = '0;
    for (int a = 3; a >= 0; a--) begin
      if (antenna_enable[a]) begin
        first_enabled = 2'(a);
      end
    end
  end

  assign energy_slot = pass_active && (pass_kind == PASS_SEARCH || pass_kind == PASS_SCALE)
                    && !slot[0];
  assign too_wide = (pass_kind == PASS_SEARCH) ? ring_a_real[42:15] != '0
                                               : ring_a_real[42:16] != '0;

  // The search gate opens for every slot of a search pass, so the comparison
  // stays as the load enable.
  always_ff @(posedge search_clock) begin
    if (energy_slot && pass_kind == PASS_SEARCH && (slot[1] || ring_a_real > maximum)) begin
      maximum <= ring_a_real;
      best <= slot[1] ? first_enabled : {slot[3] || slot[4], slot[2] || slot[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      scale_needed <= 1'b0;
    end else if (energy_slot && too_wide) begin
      scale_needed <= 1'b1;
    end
  end

  // row result
  // The two lanes are added a cycle ahead of the accumulation. The CORDIC takes rho two cycles after
  // cordic_start, so the extra cycle needs no other control delayed.
  logic        pair_first;
  logic [29:0] pair_real;
  logic [29:0] pair_imag;
  logic [31:0] pair_real_next;
  logic [31:0] pair_imag_next;
  logic [31:0] rho_real_next;
  logic [31:0] rho_imag_next;
  logic [29:0] rho_real;
  logic [29:0] rho_imag;

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_pair_real (
    .a   ({2'd0, sum_real[0][29:0]}),
    .b   ({2'd0, sum_real[1][29:0]}),
    .sum (pair_real_next)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_pair_imag (
    .a   ({2'd0, sum_imag[0][29:0]}),
    .b   ({2'd0, sum_imag[1][29:0]}),
    .sum (pair_imag_next)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_rho_real (
    .a   ({2'd0, rho_real}),
    .b   ({2'd0, pair_real}),
    .sum (rho_real_next)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_rho_imag (
    .a   ({2'd0, rho_imag}),
    .b   ({2'd0, pair_imag}),
    .sum (rho_imag_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_first <= 1'b0;
    end else begin
      pair_first <= sum_first;
    end
  end

  always_ff @(posedge data_clock) begin
    pair_real <= pair_real_next[29:0];
    pair_imag <= pair_imag_next[29:0];
    rho_real <= pair_first ? pair_real : rho_real_next[29:0];
    rho_imag <= pair_first ? pair_imag : rho_imag_next[29:0];
  end

  weight_t unit_weight;

  acq_cophase_cordic u_cordic (
    .clk          (clk),
    .vector_clock (vector_clock),
    .reset        (reset),
    .start        (cordic_start),
    .rho_real     (rho_real),
    .rho_imag     (rho_imag),
    .running_next (cordic_running_next),
    .finishing    (cordic_finishing),
    .done         (cordic_done),
    .weight       (unit_weight)
  );

  // New weights queue up here until the iteration ends. The first set puts
  // 1.0 on the strongest antenna. A disabled antenna's weight is cleared
  // here, because unit(0, 0) is 1.0.
  weight_t next [4];

  always_ff @(posedge queue_clock) begin
    next[3] <= unit_weight;
    for (int a = 0; a < 3; a++) begin
      next[a] <= next[a+1];
    end
  end

  always_ff @(posedge current_clock) begin
    for (int a = 0; a < 4; a++) begin
      if (phase == PHASE_LOAD) begin
        current[a].i <= (best == 2'(a)) ? 12'd2047 : 12'd0;
        current[a].q <= '0;
        current_conjugate[a] <= '0;
      end else if (antenna_enable[a]) begin
        current[a] <= next[a];
        current_conjugate[a] <= -next[a].q;
      end else begin
        current[a] <= '0;
        current_conjugate[a] <= '0;
      end
    end
  end

  // outputs, held until the next fold's estimate ends
  // The output gate stays open through reset and one cycle after it, and
  // output_load is low in those cycles, so the outputs clear instead of
  // loading the unreset current weights.
  always_ff @(posedge output_clock) begin
    if (!output_load) begin
      for (int a = 0; a < 4; a++) begin
        weight[a] <= '0;
      end
      strongest <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        weight[a] <= current[a];
      end
      strongest <= best;
    end
  end

  // iteration length, for the assertion only
  logic [10:0] iteration_cycles;

  always_ff @(posedge clk) begin
    if (reset || phase == PHASE_LOAD || phase == PHASE_UPDATE) begin
      iteration_cycles <= '0;
    end else if (phase == PHASE_ROW) begin
      iteration_cycles <= iteration_cycles + 11'd1;
    end
  end

  iteration_in_symbol: assert property (@(posedge clk) disable iff (reset)
    iteration_cycles < 11'd1017);

  lag_spacing: assert property (@(posedge clk) disable iff (reset)
    !(lag_valid && (phase != PHASE_BUILD || (pass_active && !slot[4]))));

endmodule
