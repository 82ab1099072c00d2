// Subframe sequencer package
package sfs_pkg;

  // Sizing parameter, accepted from 12 to 16
  localparam int CORDIC_ITERATIONS = 16;

  // Revision switch
`ifdef SFS_REV_B
  localparam bit NOISE_WINDOW = 1'b1;
`else
  localparam bit NOISE_WINDOW = 1'b0;
`endif

  // Fixed delay that makes the slice 45 stages deep
  localparam int FIXED_DELAY = 35 - 2 * CORDIC_ITERATIONS;

  localparam int PASS_BEATS = 16384;
  localparam int MIN_PASS_GAP = 128;
  localparam int MEASURE_PASS = 21;

  // Arctangent of 2^-i in units of 2^-16 of a turn
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0: atan_step = 16'd8192;
      1: atan_step = 16'd4836;
      2: atan_step = 16'd2555;
      3: atan_step = 16'd1297;
      4: atan_step = 16'd651;
      5: atan_step = 16'd326;
      6: atan_step = 16'd163;
      7: atan_step = 16'd81;
      8: atan_step = 16'd41;
      9: atan_step = 16'd20;
      10: atan_step = 16'd10;
      11: atan_step = 16'd5;
      12: atan_step = 16'd3;
      13: atan_step = 16'd1;
      14: atan_step = 16'd1;
      default: atan_step = 16'd0;
    endcase
  endfunction

endpackage
