// Four-state model of an ASAP7 integrated clock gate; run.sh gives it each ICG cell name
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // The latch is open while CLK is low. An unknown CLK leaves the latch unknown unless the new
  // enable equals the held one.
  always_latch begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
