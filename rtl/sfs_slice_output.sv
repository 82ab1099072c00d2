// Quadrant unfold, rounding and output register
module sfs_slice_output #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    valid_in,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  input  logic                    flip,
  input  logic                    saturated_in,
  output logic [31:0]             out_data,
  output logic                    stat_sat
);

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        clamped_i;
  logic        clamped_q;

  // Negate, add one half and halve in one adder, using -x + 1 = ~x + 2
  function automatic logic [16:0] round_component(
    input logic signed [WIDTH-1:0] value,
    input logic                    negate
  );
    logic signed [WIDTH:0] extended;
    logic signed [WIDTH:0] rounded;
    logic signed [WIDTH-1:0] halved;
    extended = (WIDTH + 1)'(value);
    if (negate) begin
      rounded = ~extended + (WIDTH + 1)'(2);
    end else begin
      rounded = extended + (WIDTH + 1)'(1);
    end
    halved = rounded[WIDTH:1];
    if (halved[WIDTH-1:15] == {(WIDTH - 15){halved[WIDTH-1]}}) begin
      round_component = {1'b0, halved[15:0]};
    end else if (halved[WIDTH-1]) begin
      round_component = {1'b1, 16'h8000};
    end else begin
      round_component = {1'b1, 16'h7FFF};
    end
  endfunction

  assign {clamped_i, sample_i} = round_component(x, flip);
  assign {clamped_q, sample_q} = round_component(y, flip);

  // Zero the data between beats
  always_ff @(posedge clk) begin
    out_data <= valid_in ? {sample_q, sample_i} : 32'd0;
    stat_sat <= valid_in && (saturated_in || clamped_i || clamped_q);
  end

endmodule
