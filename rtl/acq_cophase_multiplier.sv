// Complex multiplier of the estimator, conj(a) * b over three register stages
module acq_cophase_multiplier
  import acq_pkg::*;
(
  input  logic               clk,
  input  complex16_t         operand_a,
  input  complex16_t         operand_b,
  output logic signed [32:0] real_part,
  output logic signed [32:0] imag_part
);

  // operands
  complex16_t a;
  complex16_t b;

  always_ff @(posedge clk) begin
    a <= operand_a;
    b <= operand_b;
  end

  // A 16x16 product does not fit one cycle at SS, so each product is formed as
  // two 16x8 halves on the upper and lower byte of b. As mapped by synthesis the
  // halves still missed by 77 ps after placement, so they are built as rows with
  // a prefix adder.
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  logic [3:0][15:0] factor_a;
  logic [3:0][15:0] factor_b;
  logic [3:0][23:0] high_next;
  logic [3:0][23:0] low_next;

  assign factor_a = {a.q, a.i, a.q, a.i};
  assign factor_b = {b.i, b.q, b.q, b.i};

  for (genvar p = 0; p < 4; p++) begin : g_product
    acq_cophase_product #(
      .SIGNED_B (1'b1)
    ) u_high (
      .a       (factor_a[p]),
      .b       (factor_b[p][15:8]),
      .product (high_next[p])
    );

    acq_cophase_product #(
      .SIGNED_B (1'b0)
    ) u_low (
      .a       (factor_a[p]),
      .b       (factor_b[p][7:0]),
      .product (low_next[p])
    );
  end

  always_ff @(posedge clk) begin
    ii_high <= high_next[0];
    ii_low  <= low_next[0];
    qq_high <= high_next[1];
    qq_low  <= low_next[1];
    iq_high <= high_next[2];
    iq_low  <= low_next[2];
    qi_high <= high_next[3];
    qi_low  <= low_next[3];
  end

  // real and imaginary sums
  always_ff @(posedge clk) begin
    real_part <= (33'(ii_high) <<< 8) + 33'(ii_low) + (33'(qq_high) <<< 8) + 33'(qq_low);
    imag_part <= (33'(iq_high) <<< 8) + 33'(iq_low) - (33'(qi_high) <<< 8) - 33'(qi_low);
  end

endmodule
