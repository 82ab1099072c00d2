// Saturating event counter
module sfs_saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [2:0]  increment_q;
  logic [15:0] low;
  logic [15:0] low_q;
  logic [15:0] high;
  logic        carry;
  logic        saturated;
  logic [16:0] low_sum;
  logic        overflow;

  assign low_sum = {1'b0, low} + {14'd0, increment_q};

  // Detect the step past 2^32 - 1
  // The owed carry can be left out, because an increment of at most 4 never
  // wraps the low half in two consecutive cycles.
  assign overflow = (high == 16'hFFFF) && low_sum[16];

  // Add to the low half and pass its carry to the high half one cycle later
  // A 32-bit carry does not fit the clk period in one stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      low <= '0;
      low_q <= '0;
      high <= '0;
      carry <= 1'b0;
      saturated <= 1'b0;
    end else begin
      increment_q <= increment;
      low_q <= low;
      if (overflow) begin
        saturated <= 1'b1;
      end
      if (!saturated) begin
        low <= low_sum[15:0];
        high <= high + {15'd0, carry};
        carry <= low_sum[16];
      end
    end
  end

  // Pair the high half with the previous low half
  // Together they give the exact count of the previous cycle, with no adder.
  assign count = saturated ? '1 : {high, low_q};

endmodule
