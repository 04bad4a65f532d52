// One 16x8 product of the estimator's complex multiplier, as rows reduced to two and a prefix adder
module acq_cophase_product #(
  parameter bit SIGNED_B = 1'b1
) (
  input  logic signed [15:0] a,
  input  logic [7:0]         b,
  output logic signed [23:0] product
);

  localparam int ROWS = SIGNED_B ? 9 : 8;

  logic [23:0] extended;
  logic [ROWS-1:0][23:0] rows;
  logic [1:0][23:0] sums;
  logic [31:0] total;

  assign extended = {{8{a[15]}}, a};

  // A signed b weighs its top bit negative, so that row is inverted and the one that completes its negation
  // takes a row of its own.
  for (genvar j = 0; j < 8; j++) begin : g_row
    if (SIGNED_B && j == 7) begin : g_negative
      assign rows[j] = b[j] ? ~(extended << j) : '0;
    end else begin : g_positive
      assign rows[j] = b[j] ? extended << j : '0;
    end
  end

  if (SIGNED_B) begin : g_correction
    assign rows[8] = 24'(b[7]);
  end

  acq_detect_compress #(
    .WIDTH   (24),
    .INPUTS  (ROWS),
    .OUTPUTS (2)
  ) u_compress (
    .rows_in  (rows),
    .rows_out (sums)
  );

  acq_prefix_adder #(
    .LEVELS (5)
  ) u_adder (
    .a   ({8'd0, sums[0]}),
    .b   ({8'd0, sums[1]}),
    .sum (total)
  );

  assign product = total[23:0];

endmodule
