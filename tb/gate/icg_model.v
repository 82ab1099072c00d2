// Clock gate model
module icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch the enable while the clock is low
  // An unknown clock level with a changing enable leaves the latch unknown.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
