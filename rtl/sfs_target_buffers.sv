// Target buffer flags and swap
module sfs_target_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_start,
  input  logic [1:0]  field_color,
  input  logic        image_done,
  input  logic [1:0]  image_color,
  input  logic        tsum_write,
  input  logic        tsum_buffer,
  input  logic [23:0] tsum_value,
  output logic        front,
  output logic        use_target,
  output logic        back_complete,
  output logic        front_valid,
  output logic [1:0]  front_color,
  output logic [1:0]  back_color,
  output logic [23:0] tsum_in_use,
  output logic        no_target,
  output logic        image_dropped
);

  logic [1:0]  complete;
  logic [1:0]  color [2];
  logic        color_shown;
  logic [23:0] tsum [2];
  logic [1:0]  mismatch_count;
  logic        back;
  logic        take_back;
  logic        keep_front;
  logic        mismatch;
  logic        discard;

  assign back = !front;
  assign back_complete = complete[back];
  assign front_valid = complete[front];
  assign front_color = color[front];
  assign back_color = color[back];

  // Decide the field's image from the flags before this edge
  // Color 3 never matches, so it runs on target 0
  assign color_shown = (field_color != 2'd3);
  assign take_back = back_complete && color_shown && (color[back] == field_color);
  assign keep_front = !take_back && front_valid && color_shown && (color[front] == field_color);
  assign mismatch = field_start && back_complete && !take_back;
  assign discard = mismatch && (mismatch_count == 2'd2);

  // Swap, keep or go without a target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= 1'b0;
      use_target <= 1'b0;
    end else if (field_start) begin
      if (take_back) begin
        front <= back;
      end
      use_target <= take_back || keep_front;
    end
  end

  // Complete flags and colors
  // The old front becomes the back buffer at a swap and is emptied, so the
  // loader can fill it and it is never read again before it is complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      color[0] <= '0;
      color[1] <= '0;
    end else begin
      if (image_done) begin
        complete[back] <= 1'b1;
        color[back] <= image_color;
      end
      if (field_start && take_back) begin
        complete[front] <= 1'b0;
      end
      if (discard) begin
        complete[back] <= 1'b0;
      end
    end
  end

  // Count field starts that pass over a waiting image
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_count <= '0;
    end else if (image_done || discard || (field_start && take_back)) begin
      mismatch_count <= '0;
    end else if (mismatch) begin
      mismatch_count <= mismatch_count + 2'd1;
    end
  end

  // Keep each image's pixel sum
  always_ff @(posedge clk) begin
    if (tsum_write) begin
      tsum[tsum_buffer] <= tsum_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tsum_in_use <= '0;
    end else begin
      tsum_in_use <= use_target ? tsum[front] : 24'd0;
    end
  end

  // Status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_target <= 1'b0;
      image_dropped <= 1'b0;
    end else begin
      no_target <= field_start && !take_back && !keep_front;
      image_dropped <= discard;
    end
  end

endmodule
