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
  logic [23:0] tsum [2];
  logic [1:0]  mismatch_count;
  logic        back;
  logic        take_back;
  logic        use_field;

  // Keep the register-only terms as their own nets
  // field_color arrives late from the west port. Synthesis would otherwise
  // merge the color compare and the flag updates behind it, and the port
  // would then pass every level of that cone.
  (* keep *) logic [2:0] take_back_by_color;
  (* keep *) logic [2:0] use_by_color;
  (* keep *) logic [1:0] complete_held;
  (* keep *) logic [1:0] complete_swapped;
  (* keep *) logic [1:0] complete_missed;
  (* keep *) logic [1:0] count_held;
  (* keep *) logic [1:0] count_missed;
  (* keep *) logic       drop_ready;

  assign back = !front;
  assign back_complete = complete[back];
  assign front_valid = complete[front];
  assign front_color = color[front];
  assign back_color = color[back];

  // Decide for each field color from the flags before this edge
  for (genvar c = 0; c < 3; c++) begin : g_color
    assign take_back_by_color[c] = back_complete && (color[back] == 2'(c));
    assign use_by_color[c] = take_back_by_color[c] || (front_valid && (color[front] == 2'(c)));
  end

  // Form the next flags and count for each outcome
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    assign complete_held[i] = (image_done && back == 1'(i)) || complete[i];
    assign complete_swapped[i] = (front != 1'(i)) && complete_held[i];
    assign complete_missed[i] = !(back == 1'(i) && drop_ready) && complete_held[i];
  end

  assign drop_ready = back_complete && (mismatch_count == 2'd2);
  assign count_held = image_done ? 2'd0 : mismatch_count;
  assign count_missed = (image_done || drop_ready) ? 2'd0 :
                        (back_complete ? mismatch_count + 2'd1 : mismatch_count);

  // Select by the field color
  // Color 3 never matches, so it runs on target 0
  always_comb begin
    take_back = 1'b0;
    use_field = 1'b0;
    if (field_color != 2'd3) begin
      take_back = take_back_by_color[field_color];
      use_field = use_by_color[field_color];
    end
  end

  // Swap, keep or go without a target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= 1'b0;
      use_target <= 1'b0;
    end else if (field_start) begin
      if (take_back) begin
        front <= back;
      end
      use_target <= use_field;
    end
  end

  // Complete flags and colors
  // The old front becomes the back buffer at a swap and is emptied, so the
  // loader can fill it and it is never read again before it is complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else if (!field_start) begin
      complete <= complete_held;
    end else if (take_back) begin
      complete <= complete_swapped;
    end else begin
      complete <= complete_missed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color[0] <= '0;
      color[1] <= '0;
    end else if (image_done) begin
      color[back] <= image_color;
    end
  end

  // Count field starts that pass over a waiting image
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_count <= '0;
    end else if (!field_start) begin
      mismatch_count <= count_held;
    end else if (take_back) begin
      mismatch_count <= '0;
    end else begin
      mismatch_count <= count_missed;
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
      no_target <= field_start && !use_field;
      image_dropped <= field_start && !take_back && drop_ready;
    end
  end

endmodule
