// Rotating CORDIC stage
module sfs_rotating_stage
  import sfs_pkg::*;
#(
  parameter int SHIFT = 0,
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic signed [15:0]      z_in,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out,
  output logic signed [15:0]      z_out
);

  localparam logic [15:0] ANGLE = atan_step(SHIFT);

  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic signed [15:0]      z_next;
  logic                    turn_up;

  // Shift both components
  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  // Rotate towards the residual angle
  assign turn_up = !z_in[15];
  assign x_next = turn_up ? x_in - y_shifted : x_in + y_shifted;
  assign y_next = turn_up ? y_in + x_shifted : y_in - x_shifted;
  assign z_next = turn_up ? z_in - $signed(ANGLE) : z_in + $signed(ANGLE);

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    z_out <= z_next;
  end

endmodule
