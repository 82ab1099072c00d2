// Vectoring CORDIC
module sfs_cordic_vectoring
  import sfs_pkg::*;
(
  input  logic               clk,
  input  logic [16:0]        x_in,
  input  logic signed [17:0] y_in,
  input  logic               fold_in,
  output logic [18:0]        magnitude,
  output logic [15:0]        phase
);

  localparam int N = CORDIC_ITERATIONS;

  logic [18:0]        x [N+1];
  logic signed [19:0] y [N];
  logic [15:0]        z [N+1];

  // Start from the folded sample
  assign x[0] = {2'b00, x_in};
  assign y[0] = {{2{y_in[17]}}, y_in};
  assign z[0] = {fold_in, 15'd0};

  // Run one iteration per stage
  for (genvar i = 0; i < N - 1; i++) begin : g_stage
    sfs_vectoring_stage #(
      .SHIFT(i)
    ) u_stage (
      .clk(clk),
      .x_in(x[i]),
      .y_in(y[i]),
      .z_in(z[i]),
      .x_out(x[i+1]),
      .y_out(y[i+1]),
      .z_out(z[i+1])
    );
  end

  // Drop y in the last stage, where only x and z are used
  sfs_vectoring_stage #(
    .SHIFT(N - 1)
  ) u_last_stage (
    .clk(clk),
    .x_in(x[N-1]),
    .y_in(y[N-1]),
    .z_in(z[N-1]),
    .x_out(x[N]),
    .y_out(),
    .z_out(z[N])
  );

  assign magnitude = x[N];
  assign phase = z[N];

endmodule
