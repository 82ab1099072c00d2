// Vectoring CORDIC stage
module sfs_vectoring_stage
  import sfs_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic               clk,
  input  logic [18:0]        x_in,
  input  logic signed [19:0] y_in,
  input  logic [15:0]        z_in,
  output logic [18:0]        x_out,
  output logic signed [19:0] y_out,
  output logic [15:0]        z_out
);

  localparam logic [15:0] ANGLE = atan_step(SHIFT);

  logic signed [19:0] x_wide;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic [15:0]        z_next;
  logic               turn_down;

  // Shift both components
  assign x_wide = $signed({1'b0, x_in});
  assign x_shifted = x_wide >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  // Rotate towards the x axis
  assign turn_down = !y_in[19];
  assign x_next = turn_down ? x_wide + y_shifted : x_wide - y_shifted;
  assign y_next = turn_down ? y_in - x_shifted : y_in + x_shifted;
  assign z_next = turn_down ? z_in + ANGLE : z_in - ANGLE;

  // The magnitude only grows from a folded start, so x stays positive
  always_ff @(posedge clk) begin
    x_out <= x_next[18:0];
    y_out <= y_next;
    z_out <= z_next;
  end

endmodule
