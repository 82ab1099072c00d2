// Subframe sequencer reference model

package sfs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Pipeline and stream sizes
  localparam int ITERATIONS = 16;
  localparam int PASS_BEATS = 16384;
  localparam int LATENCY = 48;
  localparam int MIN_GAP = 128;
  localparam int IMAGE_BEATS = 8192;
  localparam int MEASURE_PASS = 21;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_INIT_GAIN = 12'h010;
  localparam logic [11:0] REG_OUT_EXP = 12'h014;
  localparam logic [11:0] REG_RNG_SEED = 12'h018;
  localparam logic [11:0] REG_STATE = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h020;
  localparam logic [11:0] REG_SAT_COUNT = 12'h024;
  localparam logic [11:0] REG_GAIN = 12'h028;
  localparam logic [11:0] REG_SCALE = 12'h02C;
  localparam logic [11:0] REG_ISUM = 12'h030;
  localparam logic [11:0] REG_NW_FACTOR = 12'h040;
  localparam logic [11:0] REG_NW_BAND = 12'h044;
  localparam logic [11:0] REG_NW_WIN_RED = 12'h048;
  localparam logic [11:0] REG_NW_WIN_GREEN = 12'h04C;
  localparam logic [11:0] REG_NW_WIN_BLUE = 12'h050;

  localparam logic [31:0] ID_REV_A = 32'h53465341;
  localparam logic [31:0] ID_REV_B = 32'h53465342;
  localparam logic [31:0] WINDOW_RESET = 32'hFF00FF00;

  // Status bits
  localparam int ST_PROTO_ERR = 0;
  localparam int ST_GAP_ERR = 1;
  localparam int ST_SEQ_ERR = 2;
  localparam int ST_NO_TARGET = 3;
  localparam int ST_STORE_INVALID = 4;
  localparam int ST_GAIN_HOLD = 5;
  localparam int ST_IMAGE_ERR = 6;
  localparam int ST_IMAGE_DROPPED = 7;
  localparam int ST_SUBFRAME_DONE = 8;
  localparam int ST_CORE_RESET = 9;
  localparam int STATUS_BITS = 10;

  // Arctangent table in 2^-16 turns
  localparam int ARCTAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                 41, 20, 10, 5, 3, 1, 1, 0};

  typedef struct {
    int mant_i;
    int mant_q;
    int exponent;
    int target;
    int error;
    int index;
    int phase6;
    int gain;
    int scale;
    bit window_on;
    int x0;
    int x1;
    int y0;
    int y1;
    int factor;
    int band;
    int column;
    int row;
  } lane_in_t;

  typedef struct {
    int out_i;
    int out_q;
    int intensity;
    int error_new;
    int phase_top;
    bit saturated;
  } lane_out_t;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int b = 24; b >= 0; b--) begin
      trial = root | (longint'(1) << b);
      if (trial * trial <= value)
        root = trial;
    end
    return root;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high, inout bit saturated);
    if (value > high) begin
      saturated = 1;
      return high;
    end
    if (value < low) begin
      saturated = 1;
      return low;
    end
    return value;
  endfunction

  function automatic longint apply_exponent(int mantissa, int exponent);
    if (exponent >= 0)
      return longint'(mantissa) <<< exponent;
    return longint'(mantissa) >>> (-exponent);
  endfunction

  function automatic lane_out_t lane_model(lane_in_t in);
    lane_out_t result;
    bit sat;
    bit unused;
    bit flip;
    longint vi;
    longint vq;
    longint product;
    int x;
    int y;
    int z;
    int xn;
    int yn;
    int m16;
    int sum;
    int root;
    int amplitude;
    int selected;
    int distance;
    int noise;
    int phase;
    int angle;
    int normalized;
    int error_new;

    sat = 0;
    unused = 0;

    // Align and fold
    vi = clamp(apply_exponent(in.mant_i, in.exponent), -131071, 131071, sat);
    vq = clamp(apply_exponent(in.mant_q, in.exponent), -131071, 131071, sat);
    if (vi < 0) begin
      x = int'(-vi);
      y = int'(-vq);
      z = 32768;
    end else begin
      x = int'(vi);
      y = int'(vq);
      z = 0;
    end

    // Vectoring CORDIC
    for (int i = 0; i < ITERATIONS; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        yn = y - (x >>> i);
        z = (z + ARCTAN[i]) & 65535;
      end else begin
        xn = x - (y >>> i);
        yn = y + (x >>> i);
        z = (z - ARCTAN[i]) & 65535;
      end
      x = xn;
      y = yn;
    end

    // Intensity
    m16 = x >> 3;
    if (m16 > 65535)
      m16 = 65535;
    result.intensity = int'((longint'(m16) * m16) >> 16);

    // Target plus error, root and gain
    sum = in.target + in.error;
    if (sum < 0)
      sum = 0;
    root = int'(isqrt(256 * sum));
    amplitude = int'(clamp((longint'(root) * in.gain) >> 8, 0, 65535, sat));

    // Noise window blend
    selected = amplitude;
    if (in.window_on) begin
      distance = 0;
      if (in.x0 - in.column > distance)
        distance = in.x0 - in.column;
      if (in.column - in.x1 > distance)
        distance = in.column - in.x1;
      if (in.y0 - in.row > distance)
        distance = in.y0 - in.row;
      if (in.row - in.y1 > distance)
        distance = in.row - in.y1;
      product = (longint'(m16) * in.factor) >> 8;
      noise = product > 65535 ? 65535 : int'(product);
      if (distance >= (1 << in.band))
        selected = noise;
      else if (distance > 0)
        selected = amplitude + (((noise - amplitude) * distance) >>> in.band);
    end

    // Rotation phase
    if (in.index == 0)
      phase = (in.phase6 << 10) & 65535;
    else
      phase = z;
    flip = ((phase >> 14) == 1) || ((phase >> 14) == 2);
    angle = flip ? ((phase - 32768) & 65535) : phase;
    if (angle >= 32768)
      angle = angle - 65536;

    // Rotating CORDIC
    x = selected;
    y = 0;
    for (int i = 0; i < ITERATIONS; i++) begin
      if (angle >= 0) begin
        xn = x - (y >>> i);
        yn = y + (x >>> i);
        angle = angle - ARCTAN[i];
      end else begin
        xn = x + (y >>> i);
        yn = y - (x >>> i);
        angle = angle + ARCTAN[i];
      end
      x = xn;
      y = yn;
    end
    if (flip) begin
      x = -x;
      y = -y;
    end
    result.out_i = int'(clamp((x + 1) >>> 1, -32768, 32767, sat));
    result.out_q = int'(clamp((y + 1) >>> 1, -32768, 32767, sat));

    // New error, used by the measure pass only
    product = (longint'(result.intensity) * in.scale) >> 12;
    normalized = product > 4095 ? 4095 : int'(product);
    if (in.index == MEASURE_PASS)
      error_new = int'(clamp(in.error + in.target - normalized, -512, 511, sat));
    else
      error_new = int'(clamp(in.error + in.target - normalized, -512, 511, unused));
    result.error_new = error_new;
    result.phase_top = (z >> 10) & 63;
    result.saturated = sat;
    return result;
  endfunction

  // Gain unit after a pass with index 1 or more
  function automatic void gain_update(longint isum, longint tsum, inout int gain, inout int scale);
    longint quotient;
    quotient = (isum << 16) / tsum;
    if (quotient > 64'hFFFF_FFFF)
      quotient = 64'hFFFF_FFFF;
    gain = int'(isqrt(quotient));
    quotient = (tsum << 12) / isum;
    scale = quotient > 65535 ? 65535 : int'(quotient);
  endfunction

  // Target images used by the tests; seed 0 is the workload image
  function automatic logic [7:0] image_pixel(int seed, int row, int column);
    int value;
    value = 7 * row + 3 * column + ((row ^ column) & 31);
    if (seed != 0)
      value = value + seed * (29 + 5 * (row % 7) + (column % 3)) + ((row * column) >> (seed % 5));
    return value[7:0];
  endfunction

  function automatic logic [63:0] image_word(int seed, int beat);
    logic [63:0] word;
    for (int p = 0; p < 8; p++)
      word[8 * p +: 8] = image_pixel(seed, beat / 32, 8 * (beat % 32) + p);
    return word;
  endfunction

endpackage
