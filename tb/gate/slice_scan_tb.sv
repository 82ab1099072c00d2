// Slice scan shift testbench
`timescale 1ps / 1ps
module slice_scan_tb;

  logic       clk = 1'b0;
  logic [2:0] scan_in;
  wire  [2:0] scan_out;

  // Run the shift clock at 100 MHz
  always #5000 clk = ~clk;

  // Hold shift mode with the reset released
  // Every functional reset is synchronous and enters through D, which the
  // scan multiplexer deselects, so the reset level does not change shifting.
  sfs_slice u_slice (
    .clk(clk),
    .rst_n(1'b1),
    .slice_index(2'd0),
    .in_valid(1'b0),
    .in_data(32'd0),
    .in_exp(6'd0),
    .in_tag(8'd0),
    .in_phase(6'd0),
    .out_valid(),
    .out_data(),
    .tgt_valid(1'b0),
    .tgt_pixel(8'd0),
    .cfg_valid(1'b0),
    .cfg_addr(4'd0),
    .cfg_data(16'd0),
    .sum_valid(),
    .sum_data(),
    .stat_sat(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(
    .CHAINS(3)
  ) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
