// Two-stage unsigned multiply, scale and clamp
module sfs_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int ROWS = 4,
  parameter int SHIFT = 16,
  parameter int OUT_WIDTH = 16
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] product,
  output logic                 clamped
);

  localparam int GROUPS = (A_WIDTH + ROWS - 1) / ROWS;
  localparam int PADDED_WIDTH = GROUPS * ROWS;
  localparam int PARTIAL_WIDTH = ROWS + B_WIDTH;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SCALED_WIDTH = FULL_WIDTH - SHIFT;

  logic [PADDED_WIDTH-1:0]  a_padded;
  logic [PARTIAL_WIDTH-1:0] partial [GROUPS];
  logic [FULL_WIDTH-1:0]    full;
  logic [SCALED_WIDTH-1:0]  scaled;

  assign a_padded = PADDED_WIDTH'(a);

  // Sum each group of partial-product rows
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= PARTIAL_WIDTH'(a_padded[g*ROWS +: ROWS]) * PARTIAL_WIDTH'(b);
    end
  end

  // Add the group sums and drop the fraction
  always_comb begin
    full = '0;
    for (int g = 0; g < GROUPS; g++) begin
      full = full + (FULL_WIDTH'(partial[g]) << (g * ROWS));
    end
  end

  assign scaled = full[FULL_WIDTH-1:SHIFT];

  // Clamp only where the scaled product can exceed the output
  if (SCALED_WIDTH > OUT_WIDTH) begin : g_clamp
    always_ff @(posedge clk) begin
      product <= (|scaled[SCALED_WIDTH-1:OUT_WIDTH]) ? '1 : scaled[OUT_WIDTH-1:0];
      clamped <= |scaled[SCALED_WIDTH-1:OUT_WIDTH];
    end
  end else begin : g_fit
    always_ff @(posedge clk) begin
      product <= OUT_WIDTH'(scaled);
      clamped <= 1'b0;
    end
  end

endmodule
