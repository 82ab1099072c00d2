// Stored error, target pixel and seed phase
module sfs_target_error
  import sfs_pkg::*;
(
  input  logic               clk,
  input  logic               first_s1,
  input  logic [2:0]         pixel_s1,
  input  logic [5:0]         random_phase_s1,
  input  logic               tgt_valid,
  input  logic [7:0]         tgt_pixel,
  input  logic [127:0]       store_word,
  output logic signed [10:0] target_error,
  output logic [5:0]         seed_phase
);

  localparam int N = CORDIC_ITERATIONS;

  logic               first_s3;
  logic [2:0]         pixel_s3;
  logic [15:0]        store_entry [8];
  logic [5:0]         random_phase_s3;
  logic [15:0]        entry_s4;
  logic               target_valid_s4;
  logic [7:0]         target_pixel_s4;
  logic [7:0]         target_s4;
  logic signed [10:0] target_error_s5;
  logic [5:0]         seed_phase_s5;

  // Wait for the store word
  sfs_delay_line #(
    .DEPTH(2),
    .WIDTH(10)
  ) u_select_delay (
    .clk(clk),
    .d({first_s1, pixel_s1, random_phase_s1}),
    .q({first_s3, pixel_s3, random_phase_s3})
  );

  // Split the word into its eight entries
  for (genvar p = 0; p < 8; p++) begin : g_entry
    assign store_entry[p] = store_word[16*p +: 16];
  end

  // Pick the pixel's entry, or zero error and the random phase in a first
  // subframe. The target pixel port is registered in the same stage.
  always_ff @(posedge clk) begin
    if (first_s3) begin
      entry_s4 <= {10'd0, random_phase_s3};
    end else begin
      entry_s4 <= store_entry[pixel_s3];
    end
    target_valid_s4 <= tgt_valid;
    target_pixel_s4 <= tgt_pixel;
  end

  // Add target and stored error
  assign target_s4 = target_valid_s4 ? target_pixel_s4 : 8'd0;

  always_ff @(posedge clk) begin
    target_error_s5 <= $signed({3'b000, target_s4}) + $signed({entry_s4[15], entry_s4[15:6]});
    seed_phase_s5 <= entry_s4[5:0];
  end

  // Meet the beat at the end of the vectoring CORDIC
  sfs_delay_line #(
    .DEPTH(N - 4),
    .WIDTH(17)
  ) u_join_delay (
    .clk(clk),
    .d({target_error_s5, seed_phase_s5}),
    .q({target_error, seed_phase})
  );

endmodule
