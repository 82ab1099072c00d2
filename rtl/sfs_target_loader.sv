// Target image loader
module sfs_target_loader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tgt_tvalid,
  output logic          tgt_tready,
  input  logic [63:0]   tgt_tdata,
  input  logic          tgt_tlast,
  input  logic [1:0]    tgt_tuser,
  input  logic          back_complete,
  input  logic          back,
  output logic          image_done,
  output logic [1:0]    image_color,
  output logic          image_err,
  output logic          write_valid,
  output logic          write_buffer,
  output logic          write_half,
  output logic [7:0]    write_addr,
  output logic [1023:0] write_data,
  output logic          tsum_write,
  output logic          tsum_buffer,
  output logic [23:0]   tsum_value
);

  localparam logic [12:0] LAST_BEAT = 13'd8191;

  logic        handshake;
  logic [12:0] beat_count;
  logic        at_last;
  logic        skipping;
  logic        early_last;
  logic        missing_last;
  logic        capture_clk;
  logic        assembly_clk;
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_word_end;
  logic        capture_first;
  logic        capture_last;
  logic        capture_half;
  logic [7:0]  capture_addr;
  logic        capture_buffer;
  logic [10:0] beat_sum;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic        sum_buffer;

  assign handshake = tgt_tvalid && tgt_tready;
  assign image_done = handshake && tgt_tlast && at_last && !skipping;
  assign image_color = tgt_tuser;
  assign early_last = handshake && tgt_tlast && !at_last && !skipping;
  assign missing_last = handshake && !tgt_tlast && at_last && !skipping;

  // Count image beats
  // After an 8,192nd beat without tgt_tlast the loader skips to the next
  // tgt_tlast, since the sender has lost its place in the image.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      at_last <= 1'b0;
      skipping <= 1'b0;
    end else if (handshake) begin
      if (skipping) begin
        skipping <= !tgt_tlast;
        beat_count <= '0;
        at_last <= 1'b0;
      end else if (tgt_tlast || at_last) begin
        skipping <= missing_last;
        beat_count <= '0;
        at_last <= 1'b0;
      end else begin
        beat_count <= beat_count + 13'd1;
        at_last <= (beat_count == LAST_BEAT - 13'd1);
      end
    end
  end

  // Hold off while a complete image waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tgt_tready <= 1'b0;
    end else begin
      tgt_tready <= !back_complete && !image_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_err <= 1'b0;
    end else begin
      image_err <= early_last || missing_last;
    end
  end

  // Capture the beat
  sfs_clock_gate u_capture_gate (
    .clk(clk),
    .enable(handshake || !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= tgt_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= handshake && !skipping;
    end
  end

  always_ff @(posedge clk) begin
    capture_word_end <= (beat_count[3:0] == 4'd15);
    capture_first <= (beat_count == 13'd0);
    capture_last <= image_done;
    capture_half <= beat_count[12];
    capture_addr <= {beat_count[11:5], beat_count[4]};
    capture_buffer <= back;
  end

  // Shift two pixels a beat into each slice's word
  sfs_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(capture_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(assembly_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_ff @(posedge assembly_clk) begin
      write_data[256*k +: 256] <= {capture_data[8*(k+4) +: 8], capture_data[8*k +: 8], write_data[256*k+16 +: 240]};
    end
  end

  // Request the macro write beside the last shift
  // The word is written by the macro on the edge after the shift, before the
  // next beat can move it.
  assign write_valid = capture_valid && capture_word_end;
  assign write_buffer = capture_buffer;
  assign write_half = capture_half;
  assign write_addr = capture_addr;

  // Add up the image
  always_ff @(posedge clk) begin
    beat_sum <= 11'(capture_data[7:0]) + 11'(capture_data[15:8]) + 11'(capture_data[23:16]) + 11'(capture_data[31:24])
              + 11'(capture_data[39:32]) + 11'(capture_data[47:40]) + 11'(capture_data[55:48]) + 11'(capture_data[63:56]);
    sum_first <= capture_first;
    sum_last <= capture_last;
    sum_buffer <= capture_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      tsum_write <= 1'b0;
    end else begin
      sum_valid <= capture_valid;
      tsum_write <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      tsum_value <= (sum_first ? 24'd0 : tsum_value) + 24'(beat_sum);
    end
    tsum_buffer <= sum_buffer;
  end

endmodule
