// Check of the clock gate model against the latch_posedge_precontrol behaviour of the kit cell
`timescale 1ns/1ps
module clock_gate_tb;

  reg  clk = 1'b0;
  reg  enable = 1'b0;
  reg  test_enable = 1'b0;
  wire gated_clock;
  int  errors = 0;

  ICG_CELL dut (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  task automatic expect_value(input logic value, input string what);
    if (gated_clock !== value) begin
      $display("%s: GCLK is %b, expected %b at %0t", what, gated_clock, value, $time);
      errors++;
    end
  endtask

  // one clock period of 10 ns, with the output checked in each phase
  task automatic pulse(input logic high_value, input string what);
    #1 expect_value(1'b0, {what, ", low phase"});
    #4 clk = 1'b1;
    #1 expect_value(high_value, {what, ", high phase"});
    #4 clk = 1'b0;
  endtask

  initial begin
    // closed
    pulse(1'b0, "closed");

    // enable taken in the low phase
    enable = 1'b1;
    pulse(1'b1, "enabled");

    // enable dropped in the high phase keeps the pulse whole
    #5 clk = 1'b1;
    #1 enable = 1'b0;
    #1 expect_value(1'b1, "enable dropped while high");
    #3 clk = 1'b0;
    pulse(1'b0, "after the drop");

    // enable raised in the high phase gives no runt
    #5 clk = 1'b1;
    #1 enable = 1'b1;
    #1 expect_value(1'b0, "enable raised while high");
    #3 clk = 1'b0;
    pulse(1'b1, "after the rise");

    // test enable alone opens the gate
    enable = 1'b0;
    test_enable = 1'b1;
    pulse(1'b1, "test enable");
    test_enable = 1'b0;
    pulse(1'b0, "both low");

    // unknowns
    enable = 1'bx;
    pulse(1'bx, "unknown enable");
    enable = 1'b0;
    pulse(1'b0, "enable known again");
    clk = 1'bx;
    #1 enable = 1'b1;
    #1 clk = 1'b1;
    #1 expect_value(1'bx, "unknown clock with a new enable");
    #1 clk = 1'b0;
    pulse(1'b1, "clock known again");

    if (errors == 0) begin
      $display("CLOCK GATE PASS");
    end else begin
      $display("CLOCK GATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
