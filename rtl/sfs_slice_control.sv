// Slice control
module sfs_slice_control
  import sfs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [5:0]  tag_s0,
  input  logic        config_valid,
  input  logic [3:0]  config_address,
  input  logic [15:0] config_data,
  output logic [44:0] valid,
  output logic        start_s0,
  output logic [2:0]  pixel_s0,
  output logic        read_request,
  output logic [2:0]  read_macro,
  output logic [7:0]  read_row,
  output logic [15:0] init_gain,
  output logic [15:0] gain,
  output logic [15:0] scale,
  output logic        enable_input,
  output logic        enable_vector,
  output logic        enable_amplitude,
  output logic        enable_rotate
);

  localparam int N = CORDIC_ITERATIONS;

  logic [7:0]  idle_count;
  logic [4:0]  last_index;
  logic [13:0] last_position;
  logic [13:0] position;

  // Capture the lane valid with no logic in front. Every reader of valid[0]
  // gives reset priority, so a beat seen during reset is dropped.
  always_ff @(posedge clk) begin
    valid[0] <= in_valid;
  end

  // Move the valid flags with their beats
  always_ff @(posedge clk) begin
    if (reset) begin
      valid[44:1] <= '0;
    end else begin
      valid[44:1] <= valid[43:0];
    end
  end

  // Detect a pass start
  assign start_s0 = idle_count[7] || (tag_s0[4:0] != last_index) || (&last_position);
  assign position = start_s0 ? 14'd0 : last_position + 14'd1;
  assign pixel_s0 = position[2:0];

  // Count beats and idle cycles. Reset leaves the idle count saturated, so the
  // first beat after a reset starts a pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= 8'd128;
      last_index <= 5'd0;
      last_position <= 14'd0;
    end else if (valid[0]) begin
      idle_count <= 8'd0;
      last_index <= tag_s0[4:0];
      last_position <= position;
    end else if (!idle_count[7]) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  // Request the store word at the first pixel of each macro
  assign read_request = valid[0] && !tag_s0[5] && (position[2:0] == 3'd0);
  assign read_macro = position[5:3];
  assign read_row = position[13:6];

  // Write the parameter registers
  always_ff @(posedge clk) begin
    if (reset) begin
      init_gain <= 16'h0100;
      gain <= 16'h0000;
      scale <= 16'h0000;
    end else if (config_valid) begin
      case (config_address)
        4'd0: init_gain <= config_data;
        4'd1: gain <= config_data;
        4'd2: scale <= config_data;
        default: ;
      endcase
    end
  end

  // Enable each section while a beat enters or is held in it
  assign enable_input = in_valid || valid[0] || valid[1] || reset;
  assign enable_vector = (|valid[N+1:1]) || reset;
  assign enable_amplitude = (|valid[43-N:N+1]) || reset;
  assign enable_rotate = (|valid[44:43-N]) || reset;

endmodule
