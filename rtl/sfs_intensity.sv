// Intensity, pass sum and new error
module sfs_intensity
  import sfs_pkg::*;
(
  input  logic               clk,
  input  logic               clk_amplitude,
  input  logic               reset,
  input  logic               valid_square,
  input  logic               valid_sum,
  input  logic               valid_write,
  input  logic [15:0]        magnitude,
  input  logic               start,
  input  logic               measure,
  input  logic signed [10:0] target_error,
  input  logic [5:0]         phase,
  input  logic [15:0]        scale,
  output logic               sum_valid,
  output logic [15:0]        sum_data,
  output logic               write_valid,
  output logic [13:0]        write_position,
  output logic [15:0]        write_entry,
  output logic               error_saturated
);

  logic [15:0]        intensity;
  logic               start_square;
  logic               measure_write;
  logic signed [10:0] target_error_write;
  logic [5:0]         phase_write;
  logic [13:0]        position;
  logic [29:0]        accumulator;
  logic               last_beat;
  logic               send_upper;
  logic [13:0]        sum_upper;
  logic [11:0]        normalized;
  logic signed [13:0] difference;
  logic               error_clamped;
  logic [9:0]         error_new;

  // Square the magnitude
  sfs_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .ROWS(4),
    .SHIFT(16),
    .OUT_WIDTH(16)
  ) u_square (
    .clk(clk_amplitude),
    .a(magnitude),
    .b(magnitude),
    .product(intensity),
    .clamped()
  );

  // Carry the pass start to the sum and the error terms to the write
  sfs_delay_line #(
    .DEPTH(2),
    .WIDTH(1)
  ) u_start_delay (
    .clk(clk_amplitude),
    .d(start),
    .q(start_square)
  );

  sfs_delay_line #(
    .DEPTH(4),
    .WIDTH(18)
  ) u_error_delay (
    .clk(clk_amplitude),
    .d({measure, target_error, phase}),
    .q({measure_write, target_error_write, phase_write})
  );

  // Count the beats of the pass and add their intensity
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 14'd0;
      accumulator <= 30'd0;
    end else if (valid_square) begin
      if (start_square) begin
        position <= 14'd0;
        accumulator <= 30'(intensity);
      end else begin
        position <= position + 14'd1;
        accumulator <= accumulator + 30'(intensity);
      end
    end
  end

  // Send the sum in two words after the last beat of a full pass. The upper
  // half is kept aside because the next pass may restart the accumulator.
  assign last_beat = valid_sum && (&position);

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_data <= 16'd0;
      send_upper <= 1'b0;
      sum_upper <= 14'd0;
    end else begin
      sum_valid <= last_beat || send_upper;
      send_upper <= last_beat;
      if (last_beat) begin
        sum_data <= accumulator[15:0];
        sum_upper <= accumulator[29:16];
      end else if (send_upper) begin
        sum_data <= {2'b00, sum_upper};
      end else begin
        sum_data <= 16'd0;
      end
    end
  end

  // Normalize the intensity
  sfs_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .ROWS(4),
    .SHIFT(12),
    .OUT_WIDTH(12)
  ) u_normalize (
    .clk(clk_amplitude),
    .a(intensity),
    .b(scale),
    .product(normalized),
    .clamped()
  );

  always_ff @(posedge clk_amplitude) begin
    write_position <= position;
  end

  // Form the new error
  assign difference = 14'(target_error_write) - $signed({2'b00, normalized});
  assign error_clamped = (difference > 14'sd511) || (difference < -14'sd512);
  assign error_new = (difference > 14'sd511) ? 10'h1FF : ((difference < -14'sd512) ? 10'h200 : difference[9:0]);

  // Hand the entry to the store in a measure pass
  assign write_valid = valid_write && measure_write;
  assign write_entry = {error_new, phase_write};

  always_ff @(posedge clk_amplitude) begin
    error_saturated <= measure_write && error_clamped;
  end

endmodule
