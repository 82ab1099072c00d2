// Random phase source
module sfs_random_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic [7:0]  west_tag,
  input  logic        store_valid,
  input  logic        start,
  input  logic        accept,
  output logic [23:0] phase_next
);

  logic [31:0] seed_first;
  logic [31:0] seed_second;
  logic [31:0] stepped;
  logic [31:0] stepped_next;
  logic [31:0] state_used;
  logic        phase_pass;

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
    seed_second <= xorshift(seed_first);
  end

  // Select seed or running state
  assign phase_pass = (west_tag[4:0] == 5'd0) && (west_tag[5] || !store_valid);
  assign state_used = start ? seed_first : stepped;

  // Step both candidates from registers, so that the west port only selects
  assign stepped_next = xorshift(stepped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped <= '0;
    end else if (accept && phase_pass) begin
      stepped <= start ? seed_second : stepped_next;
    end
  end

  // Take six bits per lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign phase_next[6*k +: 6] = (accept && phase_pass) ? state_used[8*k +: 6] : 6'd0;
  end

endmodule
