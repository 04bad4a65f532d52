// Unit weight of one rho by a 12-step CORDIC
//
// The vector (x, y) is first scaled one bit a cycle until its larger magnitude
// has exactly 18 bits, then moved into the right half-plane. Each of the 12
// steps then turns (x, y) toward the real axis and (ux, uy) the other way in
// two cycles, shifting in the first and adding in the second, and the last
// state rounds (ux, uy) to 12 bits on a circle of 2047.
module acq_cophase_cordic
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        vector_clock,
  input  logic        reset,
  input  logic        start,
  input  logic [29:0] rho_real,
  input  logic [29:0] rho_imag,
  output logic        running_next,
  output logic        finishing,
  output logic        done,
  output weight_t     weight
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_NORMALIZE,
    STATE_ROTATE,
    STATE_ROUND,
    STATE_DONE
  } state_t;

  localparam logic [15:0] UNIT_START = 16'd9944;

  state_t     state;
  state_t     state_next;
  logic [3:0] step;
  logic       adding;

  logic [29:0] x;
  logic [29:0] y;
  logic        sticky_x;
  logic        sticky_y;
  logic        flip;
  logic        zero;
  logic [15:0] ux;
  logic [15:0] uy;

  // magnitude tests against 2^18 and 2^17
  function automatic logic above_range(logic [29:0] v, logic sticky);
    logic positive_big;
    logic negative_big;
    logic negative_edge;
    positive_big = !v[29] && (|v[28:18]);
    negative_big = v[29] && !(&v[28:18]);
    negative_edge = (&v[29:18]) && (v[17:0] == '0) && !sticky;
    return positive_big || negative_big || negative_edge;
  endfunction

  function automatic logic below_range(logic [29:0] v);
    return (v[29:17] == '0) || ((&v[29:17]) && (v[16:0] != '0));
  endfunction

  function automatic logic [15:0] round_unit(logic [15:0] u);
    logic [16:0] biased;
    logic [13:0] scaled;
    biased = {u[15], u} + 17'd4;
    scaled = biased[16:3];
    if ($signed(scaled) > 14'sd2047) begin
      return 16'd2047;
    end
    if ($signed(scaled) < -14'sd2047) begin
      return -16'sd2047;
    end
    return {{2{scaled[13]}}, scaled};
  endfunction

  logic too_big;
  logic too_small;
  logic is_zero;

  assign too_big = above_range(x, sticky_x) || above_range(y, sticky_y);
  assign is_zero = (x == '0) && (y == '0);
  assign too_small = below_range(x) && below_range(y) && !is_zero;

  // sequencing
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_LOAD: begin
        state_next = STATE_NORMALIZE;
      end
      STATE_NORMALIZE: begin
        if (is_zero) begin
          state_next = STATE_DONE;
        end else if (!too_big && !too_small) begin
          state_next = STATE_ROTATE;
        end
      end
      STATE_ROTATE: begin
        if (step == 4'd11 && adding) begin
          state_next = STATE_ROUND;
        end
      end
      STATE_ROUND: begin
        state_next = STATE_DONE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      step <= '0;
      adding <= 1'b0;
    end else begin
      state <= state_next;
      if (state == STATE_ROTATE) begin
        adding <= !adding;
      end else begin
        adding <= 1'b0;
      end
      if (state != STATE_ROTATE) begin
        step <= '0;
      end else if (adding) begin
        step <= step + 4'd1;
      end
    end
  end

  assign running_next = state_next != STATE_IDLE;
  assign finishing = state_next == STATE_DONE;
  assign done = state == STATE_DONE;

  // one step of both rotations
  // The shifted operands are registered, already inverted for a difference, so that the step count and
  // its shifters are out of the adders' cycle. A difference adds the inverted operand, and its carry in
  // rides on an extra low bit that is set in both operands.
  logic        upward;
  logic        carry_x;
  logic        carry_y;
  logic [20:0] addend_x;
  logic [20:0] addend_y;
  logic [15:0] addend_ux;
  logic [15:0] addend_uy;
  logic [20:0] shifted_x;
  logic [20:0] shifted_y;
  logic [15:0] shifted_ux;
  logic [15:0] shifted_uy;

  assign upward = !y[29];
  assign shifted_x = $signed(x[20:0]) >>> step;
  assign shifted_y = $signed(y[20:0]) >>> step;
  assign shifted_ux = $signed(ux) >>> step;
  assign shifted_uy = $signed(uy) >>> step;

  always_ff @(posedge vector_clock) begin
    carry_x <= !upward;
    carry_y <= upward;
    addend_x <= upward ? shifted_y : ~shifted_y;
    addend_y <= upward ? ~shifted_x : shifted_x;
    addend_ux <= upward ? ~shifted_uy : shifted_uy;
    addend_uy <= upward ? shifted_ux : ~shifted_ux;
  end

  logic [31:0] sum_x;
  logic [31:0] sum_y;
  logic [31:0] sum_ux;
  logic [31:0] sum_uy;

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_turn_x (
    .a   ({10'd0, x[20:0], carry_x}),
    .b   ({10'd0, addend_x, carry_x}),
    .sum (sum_x)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_turn_y (
    .a   ({10'd0, y[20:0], carry_y}),
    .b   ({10'd0, addend_y, carry_y}),
    .sum (sum_y)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_turn_ux (
    .a   ({15'd0, ux, carry_y}),
    .b   ({15'd0, addend_ux, carry_y}),
    .sum (sum_ux)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_turn_uy (
    .a   ({15'd0, uy, carry_x}),
    .b   ({15'd0, addend_uy, carry_x}),
    .sum (sum_uy)
  );

  // vector being turned
  always_ff @(posedge vector_clock) begin
    case (state)
      STATE_LOAD: begin
        x <= rho_real;
        y <= rho_imag;
        sticky_x <= 1'b0;
        sticky_y <= 1'b0;
        flip <= 1'b0;
        zero <= 1'b0;
      end
      STATE_NORMALIZE: begin
        if (is_zero) begin
          zero <= 1'b1;
        end else if (too_big) begin
          x <= {x[29], x[29:1]};
          y <= {y[29], y[29:1]};
          sticky_x <= sticky_x || x[0];
          sticky_y <= sticky_y || y[0];
        end else if (too_small) begin
          x <= {x[28:0], 1'b0};
          y <= {y[28:0], 1'b0};
        end else if (x[29]) begin
          x <= -x;
          y <= -y;
          flip <= 1'b1;
        end
      end
      STATE_ROTATE: begin
        if (adding) begin
          x <= 30'($signed(sum_x[21:1]));
          y <= 30'($signed(sum_y[21:1]));
        end
      end
      default: begin
      end
    endcase
  end

  // unit vector turned the other way
  always_ff @(posedge vector_clock) begin
    case (state)
      STATE_ROTATE: begin
        if (adding) begin
          ux <= sum_ux[16:1];
          uy <= sum_uy[16:1];
        end
      end
      STATE_ROUND: begin
        ux <= round_unit(ux);
        uy <= round_unit(uy);
      end
      STATE_DONE: begin
      end
      default: begin
        ux <= UNIT_START;
        uy <= '0;
      end
    endcase
  end

  // result, valid while done is high
  always_comb begin
    if (zero) begin
      weight.i = 12'd2047;
      weight.q = '0;
    end else if (flip) begin
      weight.i = -ux[11:0];
      weight.q = -uy[11:0];
    end else begin
      weight.i = ux[11:0];
      weight.q = uy[11:0];
    end
  end

endmodule
