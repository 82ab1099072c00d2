// Input registers, alignment and quadrant fold
module sfs_align
  import sfs_pkg::*;
#(
  localparam int FLAG_WIDTH = NOISE_WINDOW ? 7 : 5
) (
  input  logic                  clk,
  input  logic [31:0]           in_data,
  input  logic [5:0]            in_exp,
  input  logic [7:0]            in_tag,
  input  logic [5:0]            in_phase,
  input  logic                  start_s0,
  input  logic [2:0]            pixel_s0,
  output logic [7:0]            tag_s0,
  output logic [16:0]           x_s1,
  output logic signed [17:0]    y_s1,
  output logic                  fold_s1,
  output logic [FLAG_WIDTH-1:0] flags_s1,
  output logic                  first_s1,
  output logic [2:0]            pixel_s1,
  output logic [5:0]            random_phase_s1
);

  logic [31:0]        data_s0;
  logic [5:0]         exponent_s0;
  logic [5:0]         phase_s0;
  logic [18:0]        aligned_i;
  logic [18:0]        aligned_q;
  logic signed [17:0] value_i;
  logic signed [17:0] value_q;
  logic               fold;
  logic               saturated;
  logic               seed;
  logic               measure;
  logic               use_init_gain;
  logic [FLAG_WIDTH-1:0] flags;

  // Shift left by e, or right by -e as a shift by one and then by ~e, so no
  // adder sits in front of the shifters. Left shifts of 18 or more overflow
  // for every mantissa but zero.
  function automatic logic [18:0] align_component(
    input logic [15:0] mantissa,
    input logic [5:0]  exponent
  );
    logic signed [32:0] left;
    logic signed [15:0] right;
    logic               large_shift;
    logic               positive_overflow;
    logic               negative_overflow;
    left = $signed({{17{mantissa[15]}}, mantissa}) <<< exponent[4:0];
    right = ($signed(mantissa) >>> 1) >>> (~exponent[4:0]);
    large_shift = exponent[4] && (|exponent[3:1]);
    positive_overflow = !mantissa[15] && (large_shift ? (|mantissa) : (|left[32:17]));
    negative_overflow = mantissa[15] && (large_shift || !(&left[32:17]) || !(|left[16:0]));
    if (exponent[5]) begin
      align_component = {1'b0, 18'(right)};
    end else if (positive_overflow) begin
      align_component = {1'b1, 18'sd131071};
    end else if (negative_overflow) begin
      align_component = {1'b1, -18'sd131071};
    end else begin
      align_component = {1'b0, left[17:0]};
    end
  endfunction

  // Register the lane inputs
  always_ff @(posedge clk) begin
    data_s0 <= in_data;
    exponent_s0 <= in_exp;
    tag_s0 <= in_tag;
    phase_s0 <= in_phase;
  end

  // Align and clamp I and Q
  assign aligned_i = align_component(data_s0[15:0], exponent_s0);
  assign aligned_q = align_component(data_s0[31:16], exponent_s0);
  assign value_i = aligned_i[17:0];
  assign value_q = aligned_q[17:0];
  assign saturated = aligned_i[18] || aligned_q[18];
  assign fold = value_i[17];

  // Decode the pass tag
  assign seed = (tag_s0[4:0] == 5'd0);
  assign measure = (tag_s0[4:0] == 5'(MEASURE_PASS));
  assign use_init_gain = tag_s0[5] && (tag_s0[4:1] == 4'd0);

  // Gather the beat flags
  assign flags[4:0] = {start_s0, seed, measure, use_init_gain, saturated};

  // Carry the color for the noise window
  if (NOISE_WINDOW) begin : g_color
    assign flags[6:5] = tag_s0[7:6];
  end

  // Fold into the right half-plane
  always_ff @(posedge clk) begin
    x_s1 <= fold ? 17'(-value_i) : 17'(value_i);
    y_s1 <= fold ? -value_q : value_q;
    fold_s1 <= fold;
    flags_s1 <= flags;
    first_s1 <= tag_s0[5];
    pixel_s1 <= pixel_s0;
    random_phase_s1 <= phase_s0;
  end

endmodule
