// Slice four-state reset testbench
`timescale 1ps / 1ps
module slice_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;

  // The slice registers rst_n once and resets its logic on the next edge, so
  // every output is known after the second edge that samples rst_n low.
  localparam int FIRST_CHECKED_EDGE = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         sum_valid;
  wire  [15:0] sum_data;
  wire         stat_sat;
  wire  [2:0]  scan_out;
  int          edges = 0;
  int          samples = 0;
  int          unknowns = 0;

  // Run the core clock at 1.08 GHz
  always #463 clk = ~clk;

  // Hold every input idle
  sfs_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .slice_index(2'd0),
    .in_valid(1'b0),
    .in_data(32'd0),
    .in_exp(6'd0),
    .in_tag(8'd0),
    .in_phase(6'd0),
    .out_valid(out_valid),
    .out_data(out_data),
    .tgt_valid(1'b0),
    .tgt_pixel(8'd0),
    .cfg_valid(1'b0),
    .cfg_addr(4'd0),
    .cfg_data(16'd0),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .stat_sat(stat_sat),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(3'd0),
    .scan_out(scan_out)
  );

  // Report an unknown output
  task automatic check_known(input string name, input logic [31:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("four-state: %0s bit %0d is %b after edge %0d", name, b, value[b], edges);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    edges++;
  end

  // Sample the control outputs mid-cycle
  // out_data and sum_data carry meaning only with out_valid and sum_valid,
  // and scan_out is defined only in shift mode, so none of them is checked.
  always @(negedge clk) begin
    if (edges >= FIRST_CHECKED_EDGE) begin
      samples++;
      check_known("out_valid", out_valid, 1);
      check_known("sum_valid", sum_valid, 1);
      check_known("stat_sat", stat_sat, 1);
    end
  end

  initial begin
    $display("four-state: rst_n low for %0d cycles, checked from edge %0d", RESET_CYCLES, FIRST_CHECKED_EDGE);
    wait (edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: rst_n released after edge %0d", edges);
    wait (edges == RESET_CYCLES + IDLE_CYCLES);
    @(negedge clk);
    $display("four-state: %0d samples, %0d unknown output bits", samples, unknowns);
    if (unknowns != 0 || samples == 0) begin
      $fatal(1, "four-state: FAIL");
    end
    $display("four-state: PASS");
    $finish;
  end

endmodule
