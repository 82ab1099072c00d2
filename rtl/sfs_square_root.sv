// Target plus error, clamp and square root
module sfs_square_root (
  input  logic               clk,
  input  logic signed [10:0] target_error,
  output logic [8:0]         root
);

  logic [9:0]  radicand;
  logic [20:0] step1;
  logic [20:0] step2;
  logic [20:0] step3;
  logic [20:0] step4;
  logic [20:0] step5;
  logic [20:0] step6;
  logic [20:0] step7;
  logic [20:0] step8;
  logic [20:0] step9;
  logic [5:0]  remainder_upper;
  logic [4:0]  root_upper;

  // Take one result bit of a restoring square root. Returns the new
  // remainder in bits 20:9 and the new partial root in bits 8:0.
  function automatic logic [20:0] root_step(
    input logic [11:0] remainder,
    input logic [8:0]  partial,
    input logic [1:0]  pair
  );
    logic [11:0] extended;
    logic [11:0] trial;
    logic [12:0] difference;
    extended = {remainder[9:0], pair};
    trial = {1'b0, partial, 2'b01};
    difference = {1'b0, extended} - {1'b0, trial};
    if (difference[12]) begin
      root_step = {extended, partial[7:0], 1'b0};
    end else begin
      root_step = {difference[11:0], partial[7:0], 1'b1};
    end
  endfunction

  // Clamp the sum at zero
  assign radicand = target_error[10] ? 10'd0 : target_error[9:0];

  // Resolve the upper five bits of sqrt(256 a). After k bits the remainder is
  // at most twice the partial root, so it is cut to k + 1 bits.
  assign step1 = root_step(12'd0, 9'd0, radicand[9:8]);
  assign step2 = root_step({10'd0, step1[10:9]}, step1[8:0], radicand[7:6]);
  assign step3 = root_step({9'd0, step2[11:9]}, step2[8:0], radicand[5:4]);
  assign step4 = root_step({8'd0, step3[12:9]}, step3[8:0], radicand[3:2]);
  assign step5 = root_step({7'd0, step4[13:9]}, step4[8:0], radicand[1:0]);

  always_ff @(posedge clk) begin
    remainder_upper <= step5[14:9];
    root_upper <= step5[4:0];
  end

  // Resolve the lower four bits from the zero fraction
  assign step6 = root_step({6'd0, remainder_upper}, {4'd0, root_upper}, 2'b00);
  assign step7 = root_step({5'd0, step6[15:9]}, step6[8:0], 2'b00);
  assign step8 = root_step({4'd0, step7[16:9]}, step7[8:0], 2'b00);
  assign step9 = root_step({3'd0, step8[17:9]}, step8[8:0], 2'b00);

  always_ff @(posedge clk) begin
    root <= step9[8:0];
  end

endmodule
