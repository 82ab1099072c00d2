// Random phase source
module sfs_random_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic [7:0]  west_tag,
  input  logic        store_valid,
  input  logic        seed_start,
  input  logic        continue_pass,
  input  logic [4:0]  pass_index,
  output logic [23:0] beat_phase
);

  logic [31:0] seed_first;
  logic [31:0] seed_first_q;
  logic [31:0] seed_second_q;
  logic [31:0] stepped;
  logic [31:0] state;
  logic        first_subframe;
  logic        load_q;
  logic        advance_q;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Step the seed ahead of the pass
  // A zero seed would lock the generator at zero, so it is replaced by 1.
  always_ff @(posedge clk) begin
    seed_first <= xorshift((seed == 32'd0) ? 32'd1 : seed);
  end

  // Keep the seed as it stood when the beat was on the port
  always_ff @(posedge clk) begin
    seed_first_q <= seed_first;
    seed_second_q <= xorshift(seed_first_q);
  end

  // Note loads and steps of a phase pass
  // The port drives these two flags only. The state and the lane phases are
  // formed from them one cycle later, while the beat is in the west input
  // register.
  assign first_subframe = west_tag[5] || !store_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      load_q <= seed_start && first_subframe;
      advance_q <= continue_pass && (pass_index == 5'd0) && first_subframe;
    end
  end

  // Apply the last beat's update to the state
  assign state = load_q ? seed_second_q : (advance_q ? xorshift(stepped) : stepped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped <= '0;
    end else begin
      stepped <= state;
    end
  end

  // Take six bits per lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign beat_phase[6*k +: 6] = load_q ? seed_first_q[8*k +: 6] : (advance_q ? stepped[8*k +: 6] : 6'd0);
  end

endmodule
