// Noise-window amplitude select
module sfs_amplitude_select (
  input  logic        clk,
  input  logic        clk_amplitude,
  input  logic        reset,
  input  logic [1:0]  slice_index,
  input  logic        config_valid,
  input  logic [3:0]  config_address,
  input  logic [15:0] config_data,
  input  logic        valid_late,
  input  logic        start_late,
  input  logic [1:0]  color_late,
  input  logic [15:0] amplitude,
  input  logic [15:0] noise_amplitude,
  output logic [15:0] noise_factor,
  output logic [15:0] amplitude_out
);

  logic               noise_enable;
  logic [2:0]         noise_band;
  logic [7:0]         window_x0 [3];
  logic [7:0]         window_x1 [3];
  logic [7:0]         window_y0 [3];
  logic [7:0]         window_y1 [3];
  logic [1:0]         window_color;
  logic [1:0]         index;
  logic [13:0]        position;
  logic [1:0]         color;
  logic [7:0]         column;
  logic [7:0]         row;
  logic [7:0]         x0;
  logic [7:0]         x1;
  logic [7:0]         y0;
  logic [7:0]         y1;
  logic [7:0]         distance_x;
  logic [7:0]         distance_y;
  logic               window_mode;
  logic [7:0]         distance;
  logic [15:0]        amplitude_blend;
  logic [15:0]        noise_blend;
  logic signed [16:0] difference;
  logic [6:0]         weight;
  logic               keep_target;
  logic               use_noise;
  logic [15:0]        amplitude_weighted;
  logic [15:0]        noise_weighted;
  logic signed [24:0] product;
  logic               keep_target_weighted;
  logic               use_noise_weighted;
  logic signed [24:0] offset;
  logic [15:0]        blend;

  // Distance of a coordinate outside the range [low, high]
  function automatic logic [7:0] outside_distance(
    input logic [7:0] value,
    input logic [7:0] low,
    input logic [7:0] high
  );
    logic signed [8:0] below;
    logic signed [8:0] above;
    logic [7:0]        below_clamped;
    logic [7:0]        above_clamped;
    below = $signed({1'b0, low}) - $signed({1'b0, value});
    above = $signed({1'b0, value}) - $signed({1'b0, high});
    below_clamped = below[8] ? 8'd0 : below[7:0];
    above_clamped = above[8] ? 8'd0 : above[7:0];
    outside_distance = (below_clamped > above_clamped) ? below_clamped : above_clamped;
  endfunction

  // Write the noise-window registers
  assign window_color = 2'((config_address - 4'd6) >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      noise_enable <= 1'b0;
      noise_factor <= 16'h0100;
      noise_band <= 3'd0;
      for (int c = 0; c < 3; c++) begin
        window_x0[c] <= 8'd0;
        window_x1[c] <= 8'd255;
        window_y0[c] <= 8'd0;
        window_y1[c] <= 8'd255;
      end
    end else if (config_valid) begin
      case (config_address)
        4'd3: noise_enable <= config_data[0];
        4'd4: noise_factor <= config_data;
        4'd5: noise_band <= config_data[2:0];
        4'd6, 4'd8, 4'd10: begin
          window_x0[window_color] <= config_data[7:0];
          window_x1[window_color] <= config_data[15:8];
        end
        4'd7, 4'd9, 4'd11: begin
          window_y0[window_color] <= config_data[7:0];
          window_y1[window_color] <= config_data[15:8];
        end
        default: ;
      endcase
    end
  end

  // Register the slice number
  always_ff @(posedge clk) begin
    index <= slice_index;
  end

  // Count the beats of the pass one stage ahead of the window check
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 14'd0;
    end else if (valid_late) begin
      if (start_late) begin
        position <= 14'd0;
      end else begin
        position <= position + 14'd1;
      end
    end
  end

  always_ff @(posedge clk_amplitude) begin
    color <= color_late;
  end

  // Choose the window of the beat's color
  assign column = {position[5:0], index};
  assign row = position[13:6];

  always_comb begin
    case (color)
      2'd0: begin
        x0 = window_x0[0];
        x1 = window_x1[0];
        y0 = window_y0[0];
        y1 = window_y1[0];
      end
      2'd1: begin
        x0 = window_x0[1];
        x1 = window_x1[1];
        y0 = window_y0[1];
        y1 = window_y1[1];
      end
      default: begin
        x0 = window_x0[2];
        x1 = window_x1[2];
        y0 = window_y0[2];
        y1 = window_y1[2];
      end
    endcase
  end

  // Measure the distance outside the window on each axis
  always_ff @(posedge clk_amplitude) begin
    distance_x <= outside_distance(column, x0, x1);
    distance_y <= outside_distance(row, y0, y1);
    window_mode <= noise_enable && (color != 2'd3);
  end

  // Classify the beat and form the blend difference
  assign distance = (distance_x > distance_y) ? distance_x : distance_y;

  always_ff @(posedge clk_amplitude) begin
    amplitude_blend <= amplitude;
    noise_blend <= noise_amplitude;
    difference <= $signed({1'b0, noise_amplitude}) - $signed({1'b0, amplitude});
    weight <= distance[6:0];
    keep_target <= !window_mode || (distance == 8'd0);
    use_noise <= (distance >> noise_band) != 8'd0;
  end

  // Weight the difference by the distance
  always_ff @(posedge clk_amplitude) begin
    amplitude_weighted <= amplitude_blend;
    noise_weighted <= noise_blend;
    product <= difference * $signed({1'b0, weight});
    keep_target_weighted <= keep_target;
    use_noise_weighted <= use_noise;
  end

  // Blend across the band
  assign offset = product >>> noise_band;
  assign blend = 16'(25'(amplitude_weighted) + offset);

  always_ff @(posedge clk_amplitude) begin
    if (keep_target_weighted) begin
      amplitude_out <= 16'(amplitude_weighted);
    end else if (use_noise_weighted) begin
      amplitude_out <= noise_weighted;
    end else begin
      amplitude_out <= blend;
    end
  end

endmodule
