// Register delay line
module sfs_delay_line #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH == 0) begin : g_wire
    assign q = d;
  end else begin : g_registers
    logic [WIDTH-1:0] stage [DEPTH];

    // Shift by one stage
    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int k = 1; k < DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end

    assign q = stage[DEPTH-1];
  end

endmodule
