// Subframe sequencer slice
module sfs_slice
  import sfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_index,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_exp,
  input  logic [7:0]  in_tag,
  input  logic [5:0]  in_phase,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        tgt_valid,
  input  logic [7:0]  tgt_pixel,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        sum_valid,
  output logic [15:0] sum_data,
  output logic        stat_sat,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  localparam int N = CORDIC_ITERATIONS;
  localparam int FLAG_WIDTH = NOISE_WINDOW ? 7 : 5;
  localparam int AMPLITUDE_WIDTH = 16;
  localparam int ROTATE_WIDTH = AMPLITUDE_WIDTH + 3;

  // Stage numbers of the section ends
  localparam int VECTOR_END = N + 1;
  localparam int GAIN_START = 38 - N;
  localparam int SELECT_END = 43 - N;

  logic                        reset_n_q;
  logic                        reset;
  logic                        config_valid;
  logic [3:0]                  config_address;
  logic [15:0]                 config_data;
  logic [44:0]                 valid;
  logic                        start_s0;
  logic [2:0]                  pixel_s0;
  logic                        read_request;
  logic [2:0]                  read_macro;
  logic [7:0]                  read_row;
  logic [15:0]                 init_gain;
  logic [15:0]                 gain;
  logic [15:0]                 scale;
  logic                        enable_input;
  logic                        enable_vector;
  logic                        enable_amplitude;
  logic                        enable_rotate;
  logic                        enable_memory;
  logic                        clk_input;
  logic                        clk_vector;
  logic                        clk_amplitude;
  logic                        clk_rotate;
  logic                        clk_memory;
  logic [7:0]                  tag_s0;
  logic [16:0]                 x_s1;
  logic signed [17:0]          y_s1;
  logic                        fold_s1;
  logic [FLAG_WIDTH-1:0]       flags_s1;
  logic                        first_s1;
  logic [2:0]                  pixel_s1;
  logic [5:0]                  random_phase_s1;
  logic [18:0]                 magnitude;
  logic [15:0]                 measured_phase;
  logic [FLAG_WIDTH-1:0]       flags_vector;
  logic                        start_vector;
  logic                        seed_vector;
  logic                        measure_vector;
  logic                        init_gain_vector;
  logic                        saturated_vector;
  logic [127:0]                store_word;
  logic signed [10:0]          target_error;
  logic [5:0]                  seed_phase;
  logic [8:0]                  root;
  logic [15:0]                 rotation_phase;
  logic [15:0]                 phase_select;
  logic                        saturated_select;
  logic [8:0]                  root_delayed;
  logic                        init_gain_late;
  logic [15:0]                 gain_value;
  logic [15:0]                 amplitude;
  logic                        gain_clamped;
  logic                        gain_saturated_select;
  logic [AMPLITUDE_WIDTH-1:0]  amplitude_select;
  logic                        write_valid;
  logic [13:0]                 write_position;
  logic [15:0]                 write_entry;
  logic                        error_saturated;
  logic                        error_saturated_select;
  logic                        saturated_rotate;
  logic signed [ROTATE_WIDTH-1:0] x_rotate;
  logic signed [ROTATE_WIDTH-1:0] y_rotate;
  logic                        flip_rotate;

  // Register the reset and the parameter bus at the ports
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    config_valid <= cfg_valid;
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  assign reset = !reset_n_q;

  // Beat control and parameters
  sfs_slice_control u_control (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .tag_s0(tag_s0[5:0]),
    .config_valid(config_valid && !reset),
    .config_address(config_address),
    .config_data(config_data),
    .valid(valid),
    .start_s0(start_s0),
    .pixel_s0(pixel_s0),
    .read_request(read_request),
    .read_macro(read_macro),
    .read_row(read_row),
    .init_gain(init_gain),
    .gain(gain),
    .scale(scale),
    .enable_input(enable_input),
    .enable_vector(enable_vector),
    .enable_amplitude(enable_amplitude),
    .enable_rotate(enable_rotate)
  );

  // Section clock gates
  sfs_clock_gate u_gate_input (
    .clk(clk),
    .enable(enable_input),
    .test_enable(scan_en),
    .gated_clk(clk_input)
  );

  sfs_clock_gate u_gate_vector (
    .clk(clk),
    .enable(enable_vector),
    .test_enable(scan_en),
    .gated_clk(clk_vector)
  );

  sfs_clock_gate u_gate_amplitude (
    .clk(clk),
    .enable(enable_amplitude),
    .test_enable(scan_en),
    .gated_clk(clk_amplitude)
  );

  sfs_clock_gate u_gate_rotate (
    .clk(clk),
    .enable(enable_rotate),
    .test_enable(scan_en),
    .gated_clk(clk_rotate)
  );

  sfs_clock_gate u_gate_memory (
    .clk(clk),
    .enable(enable_memory),
    .test_enable(scan_en),
    .gated_clk(clk_memory)
  );

  // Input registers, alignment and fold
  sfs_align u_align (
    .clk(clk_input),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_tag(in_tag),
    .in_phase(in_phase),
    .start_s0(start_s0),
    .pixel_s0(pixel_s0),
    .tag_s0(tag_s0),
    .x_s1(x_s1),
    .y_s1(y_s1),
    .fold_s1(fold_s1),
    .flags_s1(flags_s1),
    .first_s1(first_s1),
    .pixel_s1(pixel_s1),
    .random_phase_s1(random_phase_s1)
  );

  // Vectoring CORDIC with the beat flags beside it
  sfs_cordic_vectoring u_vectoring (
    .clk(clk_vector),
    .x_in(x_s1),
    .y_in(y_s1),
    .fold_in(fold_s1),
    .magnitude(magnitude),
    .phase(measured_phase)
  );

  sfs_delay_line #(
    .DEPTH(N),
    .WIDTH(FLAG_WIDTH)
  ) u_vector_flags (
    .clk(clk_vector),
    .d(flags_s1),
    .q(flags_vector)
  );

  assign start_vector = flags_vector[4];
  assign seed_vector = flags_vector[3];
  assign measure_vector = flags_vector[2];
  assign init_gain_vector = flags_vector[1];
  assign saturated_vector = flags_vector[0];

  // Store word, target pixel and seed phase beside the vectoring CORDIC
  sfs_target_error u_target_error (
    .clk(clk_vector),
    .first_s1(first_s1),
    .pixel_s1(pixel_s1),
    .random_phase_s1(random_phase_s1),
    .tgt_valid(tgt_valid),
    .tgt_pixel(tgt_pixel),
    .store_word(store_word),
    .target_error(target_error),
    .seed_phase(seed_phase)
  );

  // Target plus error and square root
  sfs_square_root u_square_root (
    .clk(clk_amplitude),
    .target_error(target_error),
    .root(root)
  );

  // Choose the rotation phase and carry it to the rotating CORDIC
  assign rotation_phase = seed_vector ? {seed_phase, 10'd0} : measured_phase;

  sfs_delay_line #(
    .DEPTH(SELECT_END - VECTOR_END),
    .WIDTH(17)
  ) u_phase_delay (
    .clk(clk_amplitude),
    .d({rotation_phase, saturated_vector}),
    .q({phase_select, saturated_select})
  );

  // Fixed delay where the word is narrowest
  sfs_delay_line #(
    .DEPTH(FIXED_DELAY),
    .WIDTH(9)
  ) u_fixed_delay (
    .clk(clk_amplitude),
    .d(root),
    .q(root_delayed)
  );

  // Gain multiply
  assign gain_value = init_gain_late ? init_gain : gain;

  sfs_multiply #(
    .A_WIDTH(9),
    .B_WIDTH(16),
    .ROWS(5),
    .SHIFT(8),
    .OUT_WIDTH(16)
  ) u_gain (
    .clk(clk_amplitude),
    .a(root_delayed),
    .b(gain_value),
    .product(amplitude),
    .clamped(gain_clamped)
  );

  // Carry the gain clamp through the select stages
  sfs_delay_line #(
    .DEPTH(3),
    .WIDTH(1)
  ) u_gain_flag (
    .clk(clk_amplitude),
    .d(gain_clamped),
    .q(gain_saturated_select)
  );

  // Amplitude select
  if (NOISE_WINDOW) begin : g_noise_window
    logic        start_late;
    logic [1:0]  color_late;
    logic [15:0] magnitude_late;
    logic [15:0] noise_factor;
    logic [15:0] noise_amplitude;

    sfs_delay_line #(
      .DEPTH(GAIN_START - VECTOR_END),
      .WIDTH(20)
    ) u_late_flags (
      .clk(clk_amplitude),
      .d({init_gain_vector, start_vector, flags_vector[6:5], magnitude[18:3]}),
      .q({init_gain_late, start_late, color_late, magnitude_late})
    );

    sfs_multiply #(
      .A_WIDTH(16),
      .B_WIDTH(16),
      .ROWS(4),
      .SHIFT(8),
      .OUT_WIDTH(16)
    ) u_noise (
      .clk(clk_amplitude),
      .a(magnitude_late),
      .b(noise_factor),
      .product(noise_amplitude),
      .clamped()
    );

    sfs_amplitude_select u_select (
      .clk(clk),
      .clk_amplitude(clk_amplitude),
      .reset(reset),
      .slice_index(slice_index),
      .config_valid(config_valid && !reset),
      .config_address(config_address),
      .config_data(config_data),
      .valid_late(valid[GAIN_START]),
      .start_late(start_late),
      .color_late(color_late),
      .amplitude(amplitude),
      .noise_amplitude(noise_amplitude),
      .noise_factor(noise_factor),
      .amplitude_out(amplitude_select)
    );
  end else begin : g_plain
    sfs_delay_line #(
      .DEPTH(GAIN_START - VECTOR_END),
      .WIDTH(1)
    ) u_late_flags (
      .clk(clk_amplitude),
      .d(init_gain_vector),
      .q(init_gain_late)
    );

    sfs_delay_line #(
      .DEPTH(3),
      .WIDTH(16)
    ) u_select_delay (
      .clk(clk_amplitude),
      .d(amplitude),
      .q(amplitude_select)
    );
  end

  // Intensity, pass sum and new error beside the square root
  sfs_intensity u_intensity (
    .clk(clk),
    .clk_amplitude(clk_amplitude),
    .reset(reset),
    .valid_square(valid[N+3]),
    .valid_sum(valid[N+4]),
    .valid_write(valid[N+5]),
    .magnitude(magnitude[18:3]),
    .start(start_vector),
    .measure(measure_vector),
    .target_error(target_error),
    .phase(measured_phase[15:10]),
    .scale(scale),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .write_valid(write_valid),
    .write_position(write_position),
    .write_entry(write_entry),
    .error_saturated(error_saturated)
  );

  sfs_delay_line #(
    .DEPTH(SELECT_END - (N + 6)),
    .WIDTH(1)
  ) u_error_flag (
    .clk(clk_amplitude),
    .d(error_saturated),
    .q(error_saturated_select)
  );

  // Error and phase store
  sfs_slice_store u_store (
    .clk(clk),
    .clk_memory(clk_memory),
    .reset(reset),
    .read_request(read_request),
    .read_macro(read_macro),
    .read_row(read_row),
    .write_valid(write_valid),
    .write_position(write_position),
    .write_entry(write_entry),
    .word(store_word),
    .enable_memory(enable_memory)
  );

  // Rotating CORDIC
  sfs_cordic_rotating #(
    .AMPLITUDE_WIDTH(AMPLITUDE_WIDTH)
  ) u_rotating (
    .clk(clk_rotate),
    .amplitude(amplitude_select),
    .phase(phase_select),
    .x_out(x_rotate),
    .y_out(y_rotate),
    .flip_out(flip_rotate)
  );

  sfs_delay_line #(
    .DEPTH(N),
    .WIDTH(1)
  ) u_rotate_flags (
    .clk(clk_rotate),
    .d(saturated_select || error_saturated_select || gain_saturated_select),
    .q(saturated_rotate)
  );

  // Unfold, round and register the output. The reset term keeps the data at
  // zero in the cycle where a reset removes the beat from out_valid.
  sfs_slice_output #(
    .WIDTH(ROTATE_WIDTH)
  ) u_output (
    .clk(clk_rotate),
    .valid_in(valid[43] && !reset),
    .x(x_rotate),
    .y(y_rotate),
    .flip(flip_rotate),
    .saturated_in(saturated_rotate),
    .out_data(out_data),
    .stat_sat(stat_sat)
  );

  assign out_valid = valid[44];

  // Chains are stitched by the flow
  assign scan_out = 3'b000;

endmodule
