// Top scan shift testbench
`timescale 1ps / 1ps
module top_scan_tb;

  logic        shift_clk = 1'b0;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Run clk and pclk from one 100 MHz shift clock
  always #5000 shift_clk = ~shift_clk;

  // Hold shift mode with both resets released
  // Every functional reset is synchronous and enters through D, which the
  // scan multiplexer deselects, so the reset levels do not change shifting.
  sfs_top u_top (
    .clk(shift_clk),
    .rst_n(1'b1),
    .west_valid(1'b0),
    .west_data(128'd0),
    .west_exp(6'd0),
    .west_tag(8'd0),
    .east_valid(),
    .east_data(),
    .east_exp(),
    .east_tag(),
    .tgt_tvalid(1'b0),
    .tgt_tready(),
    .tgt_tdata(64'd0),
    .tgt_tlast(1'b0),
    .tgt_tuser(2'd0),
    .pclk(shift_clk),
    .presetn(1'b1),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(
    .CHAINS(16)
  ) u_checker (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
