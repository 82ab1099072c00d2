// Target pixel reader of one slice
module sfs_target_reader #(
  parameter bit EAST = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          beat_valid,
  input  logic [13:0]   beat_number,
  input  logic          use_target,
  input  logic          front,
  input  logic          write_valid,
  input  logic          write_buffer,
  input  logic          write_half,
  input  logic [7:0]    write_addr,
  output logic [3:0]    ram_ce,
  output logic [3:0]    ram_we,
  output logic [31:0]   ram_addr,
  input  logic [1023:0] ram_rd,
  output logic          tgt_valid,
  output logic [7:0]    tgt_pixel
);

  logic         read_now;
  logic [7:0]   read_addr;
  logic         stage1_valid;
  logic [4:0]   stage1_index;
  logic         stage1_read;
  logic [1:0]   stage1_macro;
  logic         stage2_valid;
  logic [4:0]   stage2_index;
  logic         stage2_read;
  logic [1:0]   stage2_macro;
  logic         stage3_valid;
  logic [4:0]   stage3_index;
  logic         word_clk;
  logic [255:0] word;
  logic         pixel_valid;
  logic [7:0]   pixel;

  // Read a new word at slice columns 0 and 32
  assign read_now = beat_valid && use_target && (beat_number[4:0] == 5'd0);
  assign read_addr = {beat_number[12:6], beat_number[5]};

  // Macro pin registers
  // Every macro input comes straight from one of these registers. The front
  // buffer is only read and the back buffer only written, so a read and a
  // write never select the same macro.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic read_select;
    logic write_select;

    assign read_select = read_now && (front == m[1]) && (beat_number[13] == m[0]);
    assign write_select = write_valid && (write_buffer == m[1]) && (write_half == m[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[m] <= 1'b0;
        ram_we[m] <= 1'b0;
      end else begin
        ram_ce[m] <= read_select || write_select;
        ram_we[m] <= write_select;
      end
    end

    always_ff @(posedge clk) begin
      ram_addr[8*m +: 8] <= write_select ? write_addr : read_addr;
    end
  end

  // Follow the beat to the word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid && use_target;
      stage1_read <= read_now;
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= beat_number[4:0];
    stage1_macro <= {front, beat_number[13]};
    stage2_index <= stage1_index;
    stage2_macro <= stage1_macro;
    stage3_index <= stage2_index;
  end

  // Capture the word read from the macro
  sfs_clock_gate u_word_gate (
    .clk(clk),
    .enable(stage2_read),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= ram_rd[256*stage2_macro +: 256];
  end

  // Select the beat's pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel <= word[8*stage3_index +: 8];
  end

  // Add one register for the slices behind the transport register
  if (EAST) begin : g_east
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tgt_valid <= 1'b0;
      end else begin
        tgt_valid <= pixel_valid;
      end
    end

    always_ff @(posedge clk) begin
      tgt_pixel <= pixel;
    end
  end else begin : g_west
    assign tgt_valid = pixel_valid;
    assign tgt_pixel = pixel;
  end

endmodule
