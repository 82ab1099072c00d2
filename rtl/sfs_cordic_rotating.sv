// Rotating CORDIC
module sfs_cordic_rotating
  import sfs_pkg::*;
#(
  parameter int AMPLITUDE_WIDTH = 13,
  localparam int WIDTH = AMPLITUDE_WIDTH + 3
) (
  input  logic                       clk,
  input  logic [AMPLITUDE_WIDTH-1:0] amplitude,
  input  logic [15:0]                phase,
  output logic signed [WIDTH-1:0]    x_out,
  output logic signed [WIDTH-1:0]    y_out,
  output logic                       flip_out
);

  localparam int N = CORDIC_ITERATIONS;

  logic signed [WIDTH-1:0] x [N+1];
  logic signed [WIDTH-1:0] y [N+1];
  logic signed [15:0]      z [N];
  logic                    flip;

  // Fold the phase into -1/4 to +1/4 turn. Subtracting half a turn from a
  // phase whose top bits differ only copies bit 14 into bit 15.
  assign flip = phase[15] ^ phase[14];
  assign z[0] = {phase[14], phase[14:0]};
  assign x[0] = WIDTH'(amplitude);
  assign y[0] = '0;

  // Run one iteration per stage
  for (genvar i = 0; i < N - 1; i++) begin : g_stage
    sfs_rotating_stage #(
      .SHIFT(i),
      .WIDTH(WIDTH)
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

  // Drop z in the last stage, whose residual angle is never used
  sfs_rotating_stage #(
    .SHIFT(N - 1),
    .WIDTH(WIDTH)
  ) u_last_stage (
    .clk(clk),
    .x_in(x[N-1]),
    .y_in(y[N-1]),
    .z_in(z[N-1]),
    .x_out(x[N]),
    .y_out(y[N]),
    .z_out()
  );

  // Carry the fold beside the stages
  sfs_delay_line #(
    .DEPTH(N),
    .WIDTH(1)
  ) u_flip_delay (
    .clk(clk),
    .d(flip),
    .q(flip_out)
  );

  assign x_out = x[N];
  assign y_out = y[N];

endmodule
