// Subframe sequencer top-level testbench

module sfs_top_tb;

  import sfs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic [127:0] west_data = '0;
  logic [5:0] west_exp = '0;
  logic [7:0] west_tag = '0;
  logic east_valid;
  logic [127:0] east_data;
  logic [5:0] east_exp;
  logic [7:0] east_tag;
  logic tgt_tvalid = 1'b0;
  logic tgt_tready;
  logic [63:0] tgt_tdata = '0;
  logic tgt_tlast = 1'b0;
  logic [1:0] tgt_tuser = '0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sfs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_exp(west_exp),
    .west_tag(west_tag),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_exp(east_exp),
    .east_tag(east_tag),
    .tgt_tvalid(tgt_tvalid),
    .tgt_tready(tgt_tready),
    .tgt_tdata(tgt_tdata),
    .tgt_tlast(tgt_tlast),
    .tgt_tuser(tgt_tuser),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options and results
  string test_name = "workload";
  real period_ns = 0.9259;
  bit rev_b = 1'b0;
  int debug_beats = 0;
  int errors = 0;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_HOT = 1;
  localparam int MODE_SMALL = 2;
  localparam int MODE_ZERO = 3;
  localparam int MODE_SATURATED = 4;
  localparam int MODE_THREE_SATURATED = 5;

  localparam real STATUS_MARGIN = 160.0;
  localparam real QUIET_NS = 170.0;
  localparam real COUNT_SYNC_NS = 35.0;
  localparam int CFG_IDLE = 48;

  // One transfer round trip is allowed 12 pclk cycles, the age limit of every
  // other value that the APB side reads from the core.
  localparam real CFG_ROUND_NS = 120.0;
  localparam real NEVER = 1.0e18;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0.1f ns, edge %0d] %s", $realtime, edge_now, message);
    if (errors >= 25) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.0 + ($urandom % 9000) / 1000.0);
    forever #5.0 pclk = ~pclk;
  end

  // Core configuration as taken by the core
  int cfg_init_gain = 256;
  int cfg_out_exp = 0;
  logic [31:0] cfg_seed = 32'd1;
  bit cfg_nw_enable = 1'b0;
  int cfg_nw_factor = 256;
  int cfg_nw_band = 0;
  logic [31:0] cfg_window [3];
  bit data_unknown = 1'b0;

  // Configuration pending flag
  int cfg_rounds = 2;
  bit cfg_open = 1'b1;
  real cfg_take_after = 0.0;
  real cfg_settle_after = NEVER;
  real cfg_take_first = NEVER;
  real cfg_quiet_from = NEVER;
  real cfg_settled_time = 0.0;
  real cfg_write_time = 0.0;
  string cfg_write_name = "none";
  bit state_pending_known = 1'b0;
  bit state_pending_value = 1'b0;

  // APB register file model
  logic [31:0] reg_ctrl;
  logic [31:0] reg_irq_enable;
  logic [31:0] reg_init_gain;
  logic [31:0] reg_out_exp;
  logic [31:0] reg_seed;
  logic [31:0] reg_nw_factor;
  logic [31:0] reg_nw_band;
  logic [31:0] reg_window [3];
  real irq_quiet_from = 0.0;
  real apb_done_time = 0.0;
  int presetn_low_cycles = 0;
  logic [2:0] presetn_at_edge = 3'b000;
  longint pclk_edge = 0;
  longint presetn_high_edge = 0;
  longint presetn_low_edge = 0;
  bit apb_checks_on = 1'b0;
  real presetn_fall = 0.0;
  real presetn_rise = -NEVER;

  // Sequencer
  longint edge_now = 0;
  longint checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
  bit have_prev = 1'b0;
  int prev_index = 0;
  int idle_count = 0;
  bit in_pass = 1'b0;
  int pass_index = 0;
  int pass_beats = 0;
  bit pass_first = 1'b0;
  bit pass_unspecified = 1'b0;
  int pass_ordinal = -1;
  bit gain_changed_pending = 1'b0;
  logic [31:0] rng = 32'd1;
  longint lane_sum [4];
  bit store_valid = 1'b0;
  int gain_reg = 0;
  int scale_reg = 0;
  longint isum_reg = 0;
  real state_change_time = 0.0;
  real gain_change_time = 0.0;
  real count_change_time = 0.0;

  // Error and phase store
  shortint store_error [256][256];
  byte store_phase [256][256];
  bit store_known [256][256];
  int word_error [4][8];
  int word_phase [4][8];
  bit word_known [4][8];

  // Target buffers and loader
  byte unsigned image [2][256][256];
  int front = 0;
  bit front_valid = 1'b0;
  int front_color = 0;
  longint front_sum = 0;
  bit back_complete = 1'b0;
  int back_color = 0;
  longint back_sum = 0;
  int mismatches = 0;
  bit target_in_use = 1'b0;
  int load_beat = 0;
  bit load_skip = 1'b0;
  longint tready_free_low [$];
  longint tready_free_high [$];

  // Core reset tracking
  bit reset_asserted = 1'b0;
  bit core_in_reset = 1'b0;
  longint reset_assert_edge = -1000;
  longint release_edge = -1000;
  real reset_assert_time = 0.0;

  // Expected east beats
  typedef struct {
    longint in_edge;
    longint out_edge;
    logic [127:0] data;
    logic [5:0] exponent;
    logic [7:0] tag;
    bit check_data;
    bit check_exp;
    int sat_low;
    int sat_high;
    int ordinal;
  } expect_t;

  expect_t expected [$];
  longint latency_queue [$];
  longint latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
  longint latency_max = 0;
  longint first_edge_of [int];
  longint last_east_of [int];
  logic [31:0] pass_crc [int];
  logic [31:0] crc_table [256];
  bit collect_crc = 1'b0;
  int beats_checked = 0;
  int beats_open = 0;

  // Counters and status
  longint drop_low = 0;
  longint drop_high = 0;
  longint sat_low = 0;
  longint sat_high = 0;
  real status_clear [STATUS_BITS];
  real status_must [STATUS_BITS];
  real status_last [STATUS_BITS];

  // Stimulus generators
  logic [31:0] stim_state = 32'h2545F491;
  logic [31:0] gap_state = 32'h1F2E3D4C;

  // ---------------------------------------------------------------
  // Status model

  function automatic void status_event(int index, real early, real late);
    if (reset_asserted && !core_in_reset)
      fail("bench: a status event just before a core reset acts, which the documents leave open");
    if (early > status_clear[index] && late < status_must[index])
      status_must[index] = late;
    if (late > status_last[index])
      status_last[index] = late;
  endfunction

  function automatic logic [31:0] status_must_mask(real now);
    logic [31:0] mask;
    mask = '0;
    for (int b = 0; b < STATUS_BITS; b++)
      if (status_must[b] + STATUS_MARGIN <= now)
        mask[b] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] status_may_mask();
    logic [31:0] mask;
    mask = '0;
    for (int b = 0; b < STATUS_BITS; b++)
      if (status_last[b] + STATUS_MARGIN > status_clear[b] || status_must[b] < NEVER)
        mask[b] = 1'b1;
    return mask;
  endfunction

  function automatic void status_cleared(logic [31:0] mask, real when);
    for (int b = 0; b < STATUS_BITS; b++)
      if (mask[b]) begin
        status_clear[b] = when;
        status_must[b] = NEVER;
      end
  endfunction

  function automatic string status_names(logic [31:0] mask);
    string names [STATUS_BITS] = '{"PROTO_ERR", "GAP_ERR", "SEQ_ERR", "NO_TARGET", "STORE_INVALID",
                                   "GAIN_HOLD", "IMAGE_ERR", "IMAGE_DROPPED", "SUBFRAME_DONE",
                                   "CORE_RESET"};
    string text;
    text = "";
    for (int b = 0; b < STATUS_BITS; b++)
      if (mask[b])
        text = {text, " ", names[b]};
    if (mask >> STATUS_BITS != 0)
      text = {text, " reserved bits"};
    if (text == "")
      text = " none";
    return text;
  endfunction

  function automatic void event_now(int index);
    status_event(index, $realtime, $realtime + 4 * period_ns);
  endfunction

  // ---------------------------------------------------------------
  // Counters on the synchronized APB reset

  function automatic int count_phase();
    real now;
    now = $realtime;
    if (presetn !== 1'b1)
      return (now < presetn_fall + COUNT_SYNC_NS) ? 1 : 2;
    if (now < presetn_rise + COUNT_SYNC_NS)
      return 3;
    return 0;
  endfunction

  function automatic void count_add(inout longint low, inout longint high, input int certain, input int possible);
    case (count_phase())
      0: begin
        low = low + certain;
        high = high + certain + possible;
      end
      1: begin
        low = 0;
        high = high + certain + possible;
      end
      2: begin
        low = 0;
        high = 0;
      end
      default: high = high + certain + possible;
    endcase
    if (certain + possible > 0)
      count_change_time = $realtime;
  endfunction

  // ---------------------------------------------------------------
  // Configuration transfer and STATE.CFG_PENDING

  // Start a transfer for a write that completes at when. A write while a
  // transfer is in flight needs a second one after it.
  function automatic void config_write(string name, real when);
    cfg_rounds = (cfg_rounds > 0) ? 2 : 1;
    cfg_open = 1'b0;
    cfg_take_after = when;
    cfg_settle_after = when;
    cfg_take_first = NEVER;
    cfg_quiet_from = NEVER;
    cfg_write_name = name;
    cfg_write_time = when;
  endfunction

  // The resend after either reset may or may not show in the flag, so leave it
  // open. A transfer that meets a core reset may need one round more.
  function automatic void config_core_reset();
    cfg_rounds = (cfg_rounds > 0) ? 3 : 2;
    cfg_open = 1'b1;
    cfg_quiet_from = NEVER;
  endfunction

  function automatic void config_apb_reset_start();
    cfg_rounds = 2;
    cfg_open = 1'b1;
    cfg_settle_after = NEVER;
    cfg_quiet_from = NEVER;
  endfunction

  // The register file leaves reset by the third pclk edge after presetn rises
  function automatic void config_apb_reset_end();
    cfg_settle_after = $realtime + 30.0;
    cfg_quiet_from = NEVER;
  endfunction

  // Count handshake rounds while the core may take the configuration.
  // Every round is allowed 12 pclk cycles of idle west stream, and any west
  // beat restarts the round, because the take waits for 48 idle cycles.
  function automatic void config_cycle();
    real now;
    now = $realtime;
    if (cfg_rounds == 0)
      return;
    if (core_in_reset || idle_count < CFG_IDLE) begin
      cfg_quiet_from = NEVER;
      return;
    end
    if (now >= cfg_take_after && cfg_take_first == NEVER)
      cfg_take_first = now;
    if (now < cfg_settle_after)
      return;
    if (cfg_quiet_from == NEVER)
      cfg_quiet_from = now;
    if (now >= cfg_quiet_from + CFG_ROUND_NS) begin
      cfg_rounds--;
      cfg_quiet_from = now;
      if (cfg_rounds == 0) begin
        cfg_open = 1'b0;
        cfg_settled_time = now;
      end
    end
  endfunction

  // Expected CFG_PENDING for a read that completes at when
  function automatic bit config_pending(real when, output bit known, output string reason);
    known = 1'b1;
    if (cfg_rounds == 0) begin
      reason = $sformatf("no transfer outstanding since %0.1f ns", cfg_settled_time);
      return 1'b0;
    end
    if (!cfg_open && when < cfg_take_first) begin
      reason = $sformatf("%s written at %0.1f ns and the west stream not idle for %0d cycles since",
                         cfg_write_name, cfg_write_time, CFG_IDLE);
      return 1'b1;
    end
    known = 1'b0;
    reason = "transfer may be complete";
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // Core reset

  function automatic void enter_core_reset();
    expect_t kept [$];

    // Keep the beat that leaves on this edge, and let every beat in flight count as saturated or not
    foreach (expected[i])
      if (expected[i].out_edge <= edge_now)
        kept.push_back(expected[i]);
      else
        count_add(sat_low, sat_high, 0, expected[i].sat_high);
    expected = kept;
    latency_queue.delete();

    in_pass = 1'b0;
    have_prev = 1'b0;
    gain_reg = 0;
    scale_reg = 0;
    gain_changed_pending = 1'b0;
    store_valid = 1'b0;
    isum_reg = 0;
    front_valid = 1'b0;
    back_complete = 1'b0;
    target_in_use = 1'b0;
    mismatches = 0;
    load_beat = 0;
    load_skip = 1'b0;
    back_sum = 0;
    foreach (store_known[r, c])
      store_known[r][c] = 1'b0;
    reset_assert_time = $realtime;
    state_change_time = $realtime;
    gain_change_time = $realtime;
    config_core_reset();
    if (checks_from > edge_now + 16)
      checks_from = edge_now + 16;
  endfunction

  function automatic void leave_core_reset();
    idle_count = 0;
    status_event(ST_CORE_RESET, reset_assert_time, $realtime + 16 * period_ns);
    state_change_time = $realtime;
    gain_change_time = $realtime;
  endfunction

  // The core runs on for two edges and is reset on the third edge that samples rst_n low
  function automatic void track_core_reset();
    if (rst_n !== 1'b1) begin
      if (!reset_asserted) begin
        reset_asserted = 1'b1;
        reset_assert_edge = edge_now;
      end
      if (!core_in_reset && edge_now == reset_assert_edge + 2) begin
        core_in_reset = 1'b1;
        enter_core_reset();
      end
    end else if (reset_asserted) begin
      if (!core_in_reset)
        fail("bench: rst_n high again before the core reset acted");
      reset_asserted = 1'b0;
      core_in_reset = 1'b0;
      release_edge = edge_now;
      leave_core_reset();
    end
  endfunction

  // ---------------------------------------------------------------
  // Target buffers

  function automatic void tready_free(longint low, longint high);
    tready_free_low.push_back(low);
    tready_free_high.push_back(high);
  endfunction

  // Color 3 never matches, so a field of color 3 runs on target 0
  function automatic void field_start(int color);
    if (color != 3 && back_complete && back_color == color) begin
      front = 1 - front;
      front_valid = 1'b1;
      front_color = color;
      front_sum = back_sum;
      back_complete = 1'b0;
      back_sum = 0;
      mismatches = 0;
      load_beat = 0;
      target_in_use = 1'b1;
      tready_free(edge_now + 1, edge_now + 6);
      state_change_time = $realtime;
      return;
    end

    if (back_complete) begin
      mismatches++;
      if (mismatches == 3) begin
        back_complete = 1'b0;
        back_sum = 0;
        mismatches = 0;
        load_beat = 0;
        event_now(ST_IMAGE_DROPPED);
        tready_free(edge_now + 1, edge_now + 6);
        state_change_time = $realtime;
      end
    end
    if (color != 3 && front_valid && front_color == color)
      target_in_use = 1'b1;
    else begin
      target_in_use = 1'b0;
      event_now(ST_NO_TARGET);
    end
  endfunction

  function automatic void loader_beat(logic [63:0] data, logic last, logic [1:0] user);
    int row;
    int base;
    int back;

    if (load_skip) begin
      if (last) begin
        load_skip = 1'b0;
        load_beat = 0;
      end
      return;
    end
    back = 1 - front;
    row = load_beat / 32;
    base = 8 * (load_beat % 32);
    if (load_beat == 0)
      back_sum = 0;
    for (int p = 0; p < 8; p++) begin
      image[back][row][base + p] = data[8 * p +: 8];
      back_sum = back_sum + data[8 * p +: 8];
    end

    if (load_beat == IMAGE_BEATS - 1) begin
      load_beat = 0;
      if (last) begin
        back_complete = 1'b1;
        back_color = user;
        mismatches = 0;
        state_change_time = $realtime;
      end else begin
        load_skip = 1'b1;
        event_now(ST_IMAGE_ERR);
      end
    end else if (last) begin
      load_beat = 0;
      event_now(ST_IMAGE_ERR);
    end else
      load_beat++;
  endfunction

  // ---------------------------------------------------------------
  // Passes and beats

  function automatic void begin_pass(int index, bit first_rx, int color, bit idle_rule);
    bit had_pass;
    int next_index;

    had_pass = in_pass;
    if (had_pass && pass_beats < PASS_BEATS)
      event_now(ST_PROTO_ERR);
    if (!idle_rule)
      event_now(ST_GAP_ERR);
    if (index > MEASURE_PASS)
      event_now(ST_SEQ_ERR);
    else if (had_pass) begin
      next_index = (pass_index == MEASURE_PASS) ? 0 : pass_index + 1;
      if (index != next_index)
        event_now(ST_SEQ_ERR);
    end

    pass_unspecified = !idle_rule && gain_changed_pending;
    gain_changed_pending = 1'b0;
    pass_first = first_rx || !store_valid;
    if (!first_rx && !store_valid)
      status_event(ST_STORE_INVALID, $realtime, $realtime + 64 * period_ns);

    if (index == 0 && first_rx)
      field_start(color);
    if (index == 0 && pass_first)
      rng = (cfg_seed == 0) ? 32'd1 : cfg_seed;

    in_pass = 1'b1;
    pass_index = index;
    pass_beats = 0;
    for (int k = 0; k < 4; k++)
      lane_sum[k] = 0;
    pass_ordinal++;
    first_edge_of[pass_ordinal] = edge_now;
  endfunction

  function automatic void pass_complete();
    longint isum;
    longint tsum;
    int new_gain;
    int new_scale;

    if (pass_index == MEASURE_PASS) begin
      store_valid = 1'b1;
      state_change_time = $realtime;
      event_now(ST_SUBFRAME_DONE);
    end

    isum = lane_sum[0] + lane_sum[1] + lane_sum[2] + lane_sum[3];
    isum_reg = isum;
    if (pass_index >= 1) begin
      tsum = target_in_use ? front_sum : 0;
      if (isum == 0 || tsum == 0)
        status_event(ST_GAIN_HOLD, $realtime, $realtime + 140 * period_ns);
      else begin
        new_gain = gain_reg;
        new_scale = scale_reg;
        gain_update(isum, tsum, new_gain, new_scale);
        if (new_gain != gain_reg || new_scale != scale_reg)
          gain_changed_pending = 1'b1;
        gain_reg = new_gain;
        scale_reg = new_scale;
      end
    end
    gain_change_time = $realtime;
    note($sformatf("model: pass %0d complete, intensity sum %0d, target sum %0d, GAIN %0d, SCALE %0d",
                   pass_index, isum, target_in_use ? front_sum : 0, gain_reg, scale_reg));
  endfunction

  function automatic void process_beat(logic [127:0] data, logic [5:0] exponent, logic [7:0] tag);
    lane_in_t lane;
    lane_out_t result;
    expect_t entry;
    int row;
    int slice_column;
    int column;
    int color;
    int saturated;
    bit known;
    bit lane_known;
    logic [31:0] window;

    row = pass_beats / 64;
    slice_column = pass_beats % 64;
    color = tag[7:6];
    saturated = 0;
    known = !data_unknown && !pass_unspecified;
    if (pass_index == 0 && pass_first)
      rng = xorshift(rng);

    for (int k = 0; k < 4; k++) begin
      column = 4 * slice_column + k;
      lane.mant_i = int'($signed(data[32 * k +: 16]));
      lane.mant_q = int'($signed(data[32 * k + 16 +: 16]));
      lane.exponent = int'($signed(exponent));
      lane.target = target_in_use ? int'(image[front][row][column]) : 0;
      if (pass_first) begin
        lane.error = 0;
        lane_known = 1'b1;
      end else begin
        lane.error = int'(store_error[row][column]);
        lane_known = store_known[row][column];
      end
      if (!pass_first)
        lane.phase6 = int'(store_phase[row][column]);
      else if (pass_index == 0)
        lane.phase6 = int'(rng[8 * k +: 6]);
      else
        lane.phase6 = 0;
      lane.index = pass_index;
      lane.gain = (pass_first && pass_index <= 1) ? cfg_init_gain : gain_reg;
      lane.scale = scale_reg;
      lane.window_on = rev_b && cfg_nw_enable && color != 3;
      window = (color == 3) ? 32'd0 : cfg_window[color];
      lane.x0 = int'(window[7:0]);
      lane.x1 = int'(window[15:8]);
      lane.y0 = int'(window[23:16]);
      lane.y1 = int'(window[31:24]);
      lane.factor = cfg_nw_factor;
      lane.band = cfg_nw_band;
      lane.column = column;
      lane.row = row;
      result = lane_model(lane);
      if (debug_beats > 0)
        $display("DEBUG pass %0d beat %0d lane %0d: m=(%0d,%0d) e=%0d t=%0d err=%0d p6=%0d g=%0d s=%0d -> I=%0d Q=%0d int=%0d",
                 pass_index, pass_beats, k, lane.mant_i, lane.mant_q, lane.exponent, lane.target, lane.error, lane.phase6,
                 lane.gain, lane.scale, result.out_i, result.out_q, result.intensity);

      entry.data[32 * k +: 32] = {result.out_q[15:0], result.out_i[15:0]};
      lane_sum[k] = lane_sum[k] + result.intensity;
      if (result.saturated)
        saturated++;
      if (!lane_known)
        known = 1'b0;

      if (pass_index == MEASURE_PASS) begin
        word_error[k][slice_column % 8] = result.error_new;
        word_phase[k][slice_column % 8] = result.phase_top;
        word_known[k][slice_column % 8] = lane_known && !data_unknown && !pass_unspecified;
        if (slice_column % 8 == 7)
          for (int p = 0; p < 8; p++) begin
            column = 4 * (slice_column - 7 + p) + k;
            store_error[row][column] = shortint'(word_error[k][p]);
            store_phase[row][column] = byte'(word_phase[k][p]);
            store_known[row][column] = word_known[k][p];
          end
      end
    end

    if (!known && !data_unknown && !pass_unspecified)
      fail("bench: a checked beat reads a store entry that the model does not know");

    entry.in_edge = edge_now;
    entry.out_edge = edge_now + LATENCY;
    entry.exponent = cfg_out_exp[5:0];
    entry.tag = tag;
    entry.check_data = known;
    entry.check_exp = !data_unknown;
    entry.sat_low = known ? saturated : 0;
    entry.sat_high = known ? saturated : 4;
    entry.ordinal = pass_ordinal;
    expected.push_back(entry);
    latency_queue.push_back(edge_now);

    pass_beats++;
    if (debug_beats > 0)
      debug_beats--;
    if (pass_beats == PASS_BEATS)
      pass_complete();
  endfunction

  function automatic void sequencer_beat(logic [127:0] data, logic [5:0] exponent, logic [7:0] tag);
    int index;
    bit idle_rule;
    bit start;

    index = tag[4:0];
    idle_rule = idle_count >= MIN_GAP;
    start = idle_rule || (have_prev && index != prev_index) || (in_pass && pass_beats == PASS_BEATS);
    have_prev = 1'b1;
    prev_index = index;
    idle_count = 0;

    if (!start && !in_pass) begin
      count_add(drop_low, drop_high, 1, 0);
      return;
    end
    if (start)
      begin_pass(index, tag[5], tag[7:6], idle_rule);
    process_beat(data, exponent, tag);
  endfunction

  // ---------------------------------------------------------------
  // Per-cycle model, sampled a quarter period after the falling edge

  function automatic void west_input();
    if (west_valid !== 1'b1) begin
      if (!core_in_reset && edge_now >= release_edge + 5)
        idle_count++;
      else
        idle_count = 0;
      return;
    end

    if (core_in_reset || edge_now <= release_edge + 4) begin
      count_add(drop_low, drop_high, 1, 0);
      idle_count = 0;
      return;
    end
    sequencer_beat(west_data, west_exp, west_tag);
  endfunction

  function automatic void axi_input();
    if (tgt_tvalid !== 1'b1 || tgt_tready !== 1'b1)
      return;
    if (core_in_reset || edge_now <= release_edge + 5 || back_complete)
      return;
    loader_beat(tgt_tdata, tgt_tlast, tgt_tuser);
  endfunction

  function automatic bit tready_is_free();
    while (tready_free_high.size() > 0 && tready_free_high[0] < edge_now) begin
      void'(tready_free_low.pop_front());
      void'(tready_free_high.pop_front());
    end
    foreach (tready_free_low[i])
      if (edge_now >= tready_free_low[i] && edge_now <= tready_free_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void tready_output();
    logic expect_ready;
    if (edge_now < checks_from || tready_is_free())
      return;
    if (core_in_reset || edge_now <= release_edge + 5)
      expect_ready = 1'b0;
    else
      expect_ready = !back_complete;
    if (tgt_tready !== expect_ready)
      fail($sformatf("tgt_tready is %b, expected %b", tgt_tready, expect_ready));
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] data);
    for (int b = 0; b < 16; b++)
      crc = crc_table[(crc ^ data[8 * b +: 8]) & 8'hFF] ^ (crc >> 8);
    return crc;
  endfunction

  function automatic void east_output();
    expect_t head;
    bit matched;
    longint latency;

    if (edge_now < checks_from)
      return;
    while (expected.size() > 0 && expected[0].out_edge < edge_now) begin
      fail($sformatf("missing east beat of west edge %0d", expected[0].in_edge));
      void'(expected.pop_front());
    end
    matched = 1'b0;
    if (expected.size() > 0 && expected[0].out_edge == edge_now) begin
      head = expected.pop_front();
      matched = 1'b1;
    end

    if (east_valid === 1'b1) begin
      if (latency_queue.size() > 0) begin
        latency = edge_now - latency_queue.pop_front();
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      if (!matched) begin
        fail("unexpected east beat");
        return;
      end
      if (east_tag !== head.tag)
        fail($sformatf("east_tag %h, expected %h (west edge %0d)", east_tag, head.tag, head.in_edge));
      if (head.check_exp && east_exp !== head.exponent)
        fail($sformatf("east_exp %0d, expected %0d (west edge %0d)", east_exp, head.exponent, head.in_edge));
      if (head.check_data)
        beats_checked++;
      else
        beats_open++;
      if (head.check_data && east_data !== head.data)
        fail($sformatf("east_data %h, expected %h (west edge %0d, pass %0d, beat %0d)",
                       east_data, head.data, head.in_edge, head.tag[4:0],
                       head.in_edge - first_edge_of[head.ordinal]));
      if (core_in_reset)
        count_add(sat_low, sat_high, 0, head.sat_high);
      else
        count_add(sat_low, sat_high, head.sat_low, head.sat_high - head.sat_low);
      if (collect_crc) begin
        if (!pass_crc.exists(head.ordinal))
          pass_crc[head.ordinal] = 32'hFFFF_FFFF;
        pass_crc[head.ordinal] = crc_beat(pass_crc[head.ordinal], east_data);
      end
      last_east_of[head.ordinal] = edge_now;
    end else begin
      if (east_valid !== 1'b0)
        fail("east_valid is unknown");
      if (matched)
        fail($sformatf("missing east beat of west edge %0d", head.in_edge));
      if (east_data !== '0 || east_exp !== '0 || east_tag !== '0)
        fail("east_data, east_exp or east_tag not zero while east_valid is low");
    end
  endfunction

  function automatic void core_cycle();
    edge_now++;
    count_add(drop_low, drop_high, 0, 0);
    count_add(sat_low, sat_high, 0, 0);
    tready_output();
    track_core_reset();
    west_input();
    config_cycle();
    axi_input();
    east_output();
  endfunction

  always @(negedge clk) begin
    #(period_ns / 4.0);
    core_cycle();
  end

  // ---------------------------------------------------------------
  // APB monitor, sampled one nanosecond before the rising edge

  always @(negedge presetn) presetn_fall = $realtime;
  always @(posedge presetn) presetn_rise = $realtime;

  // Record presetn as each rising pclk edge samples it, newest in bit 0
  always @(posedge pclk) begin
    pclk_edge++;
    if (presetn !== 1'b1)
      presetn_low_edge = pclk_edge;
    else if (!presetn_at_edge[0])
      presetn_high_edge = pclk_edge;
    presetn_at_edge = {presetn_at_edge[1:0], presetn === 1'b1};
  end

  function automatic void apb_monitor();
    logic [31:0] must;
    logic [31:0] may;
    logic [31:0] enable;
    real now;

    now = $realtime;
    if (presetn !== 1'b1)
      presetn_low_cycles++;
    else
      presetn_low_cycles = 0;
    if (!apb_checks_on)
      return;

    if (!(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) && apb_prdata !== '0)
      fail($sformatf("apb_prdata %h outside a read completion", apb_prdata));
    // The register file is reset on the second edge after every edge that
    // samples presetn low, so from the third low edge up to edge r0 + 1.
    if (!presetn_at_edge[2] && apb_pready !== 1'b0)
      fail("apb_pready not low from the third pclk edge of presetn to edge r0 + 1");

    // A synchronous reset behind a two-stage synchronizer clears irq by the fourth cycle
    if (presetn_low_cycles >= 4) begin
      if (irq !== 1'b0)
        fail("irq not low during presetn");
      return;
    end
    if (presetn !== 1'b1 || now - irq_quiet_from < 25.0)
      return;
    enable = reg_irq_enable;
    must = status_must_mask(now);
    may = status_may_mask();
    if ((must & enable) != 0) begin
      if (irq !== 1'b1)
        fail($sformatf("irq low with STATUS %h and IRQ_ENABLE %h", must, enable));
    end else if (((must | may) & enable) == 0) begin
      if (irq !== 1'b0)
        fail($sformatf("irq high with STATUS %h (possible %h) and IRQ_ENABLE %h", must, may, enable));
    end
  endfunction

  always @(negedge pclk) begin
    #4.0;
    apb_monitor();
  end

  // ---------------------------------------------------------------
  // Register file model

  function automatic void registers_reset();
    reg_ctrl = '0;
    reg_irq_enable = '0;
    reg_init_gain = 32'h0000_0100;
    reg_out_exp = '0;
    reg_seed = 32'd1;
    reg_nw_factor = rev_b ? 32'h0000_0100 : '0;
    reg_nw_band = '0;
    for (int c = 0; c < 3; c++)
      reg_window[c] = rev_b ? WINDOW_RESET : '0;
  endfunction

  function automatic void take_config();
    cfg_init_gain = int'(reg_init_gain[15:0]);
    cfg_out_exp = int'(reg_out_exp[5:0]);
    cfg_seed = reg_seed;
    cfg_nw_enable = reg_ctrl[0];
    cfg_nw_factor = int'(reg_nw_factor[15:0]);
    cfg_nw_band = int'(reg_nw_band[2:0]);
    for (int c = 0; c < 3; c++)
      cfg_window[c] = reg_window[c];
    data_unknown = 1'b0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old[8 * b +: 8] = data[8 * b +: 8];
    return old;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_ENABLE, REG_INIT_GAIN, REG_OUT_EXP, REG_RNG_SEED,
      REG_STATE, REG_DROP_COUNT, REG_SAT_COUNT, REG_GAIN, REG_SCALE, REG_ISUM, REG_NW_FACTOR,
      REG_NW_BAND, REG_NW_WIN_RED, REG_NW_WIN_GREEN, REG_NW_WIN_BLUE:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Apply a completed write and return the expected pslverr
  function automatic bit register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, real when);
    logic [31:0] cleared;
    case ({address[11:2], 2'b00})
      REG_ID, REG_STATE, REG_DROP_COUNT, REG_SAT_COUNT, REG_GAIN, REG_SCALE, REG_ISUM:
        return 1;
      REG_CTRL: begin
        if (rev_b)
          reg_ctrl = merge(reg_ctrl, data, strobe) & 32'h1;
        config_write("CTRL", when);
      end
      REG_STATUS: begin
        cleared = merge('0, data, strobe) & 32'h3FF;
        status_cleared(cleared, when);
        irq_quiet_from = when;
      end
      REG_IRQ_ENABLE: begin
        reg_irq_enable = merge(reg_irq_enable, data, strobe) & 32'h3FF;
        irq_quiet_from = when;
      end
      REG_INIT_GAIN: begin
        reg_init_gain = merge(reg_init_gain, data, strobe) & 32'hFFFF;
        config_write("INIT_GAIN", when);
      end
      REG_OUT_EXP: begin
        reg_out_exp = merge(reg_out_exp, data, strobe) & 32'h3F;
        config_write("OUT_EXP", when);
      end
      REG_RNG_SEED: begin
        reg_seed = merge(reg_seed, data, strobe);
        config_write("RNG_SEED", when);
      end
      REG_NW_FACTOR, REG_NW_BAND, REG_NW_WIN_RED, REG_NW_WIN_GREEN, REG_NW_WIN_BLUE: begin
        // Revision A ignores the write, which starts no configuration transfer
        if (!rev_b)
          return 0;
        config_write("a noise-window register", when);
        case ({address[11:2], 2'b00})
          REG_NW_FACTOR: reg_nw_factor = merge(reg_nw_factor, data, strobe) & 32'hFFFF;
          REG_NW_BAND: reg_nw_band = merge(reg_nw_band, data, strobe) & 32'h7;
          REG_NW_WIN_RED: reg_window[0] = merge(reg_window[0], data, strobe);
          REG_NW_WIN_GREEN: reg_window[1] = merge(reg_window[1], data, strobe);
          default: reg_window[2] = merge(reg_window[2], data, strobe);
        endcase
      end
      default:
        return 1;
    endcase
    return 0;
  endfunction

  function automatic logic [31:0] expected_state(output logic [31:0] mask);
    logic [31:0] value;
    value = '0;
    mask = 32'hFFFF_FFFF;
    value[0] = core_in_reset;
    mask[1] = 1'b0;
    value[2] = store_valid;
    value[3] = front_valid;
    value[5:4] = front_color[1:0];
    if (!front_valid)
      mask[5:4] = 2'b00;
    value[6] = back_complete;
    value[8:7] = back_color[1:0];
    if (!back_complete)
      mask[8:7] = 2'b00;
    return value;
  endfunction

  // Compare one completed read with the model
  function automatic void register_read(logic [11:0] address, logic [31:0] data, bit slave_error, real when);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] must;
    logic [31:0] may;
    bit check;
    bit pending;
    bit pending_known;
    string reason;
    string name;

    check = 1'b1;
    mask = 32'hFFFF_FFFF;
    value = '0;
    name = $sformatf("register %h", address);
    if (!is_mapped(address)) begin
      if (slave_error !== 1'b1)
        fail($sformatf("read of unmapped address %h without pslverr", address));
      if (data !== '0)
        fail($sformatf("read of unmapped address %h returned %h", address, data));
      return;
    end
    if (slave_error !== 1'b0)
      fail($sformatf("read of %h returned pslverr", address));

    case ({address[11:2], 2'b00})
      REG_ID: value = rev_b ? ID_REV_B : ID_REV_A;
      REG_CTRL: value = reg_ctrl;
      REG_STATUS: begin
        must = status_must_mask(when);
        may = status_may_mask();
        if ((data & must) != must || (data & ~(must | may)) != 0)
          fail($sformatf("STATUS %h, expected %h with %h open (missing:%s, unexpected:%s)", data, must,
                         may & ~must, status_names(must & ~data), status_names(data & ~(must | may))));
        return;
      end
      REG_IRQ_ENABLE: value = reg_irq_enable;
      REG_INIT_GAIN: value = reg_init_gain;
      REG_OUT_EXP: value = reg_out_exp;
      REG_RNG_SEED: value = reg_seed;
      REG_STATE: begin
        // Bit 1 is not part of the snapshot, so it is judged on every read
        pending = config_pending(when, pending_known, reason);
        state_pending_known = pending_known;
        state_pending_value = pending;
        if (pending_known && data[1] !== pending)
          fail($sformatf("STATE.CFG_PENDING reads %b, expected %b (%s)", data[1], pending, reason));
        value = expected_state(mask);
        check = when - state_change_time >= QUIET_NS;
      end
      REG_DROP_COUNT, REG_SAT_COUNT: begin
        if (when - count_change_time < QUIET_NS)
          return;
        if (address[3:2] == 2'b00) begin
          if (data < drop_low || data > drop_high)
            fail($sformatf("DROP_COUNT %0d, expected %0d to %0d", data, drop_low, drop_high));
        end else if (data < sat_low || data > sat_high)
          fail($sformatf("SAT_COUNT %0d, expected %0d to %0d", data, sat_low, sat_high));
        return;
      end
      REG_GAIN: begin
        value = gain_reg;
        check = when - gain_change_time >= QUIET_NS + 140 * period_ns;
      end
      REG_SCALE: begin
        value = scale_reg;
        check = when - gain_change_time >= QUIET_NS + 140 * period_ns;
      end
      REG_ISUM: begin
        value = isum_reg[31:0];
        check = when - gain_change_time >= QUIET_NS + 140 * period_ns;
      end
      REG_NW_FACTOR: value = reg_nw_factor;
      REG_NW_BAND: value = reg_nw_band;
      REG_NW_WIN_RED: value = reg_window[0];
      REG_NW_WIN_GREEN: value = reg_window[1];
      default: value = reg_window[2];
    endcase
    if (check && (data & mask) !== (value & mask))
      fail($sformatf("%s read %h, expected %h (mask %h)", name, data, value, mask));
  endfunction

  // ---------------------------------------------------------------
  // Stimulus
  //
  // Each interface has one driver process that executes queued commands.
  // Tests only queue and wait, because Verilator inlines every task call and
  // the bench would otherwise take many minutes to compile.

  typedef struct {
    bit idle;
    int cycles;
    int index;
    bit first;
    int color;
    int mode;
    bit gaps;
    bit now;
    int start_beat;
  } west_command_t;

  typedef struct {
    int kind;
    int seed;
    int color;
    int beats;
    int last_at;
    logic [63:0] data;
    bit last;
    bit now;
  } axi_command_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit start_now;
    bit check;
  } apb_command_t;

  localparam int AXI_IMAGE = 0;
  localparam int AXI_BEAT = 1;
  localparam int AXI_IDLE = 2;

  west_command_t west_queue [$];
  axi_command_t axi_queue [$];
  apb_command_t apb_queue [$];
  int west_issued = 0;
  int west_done = 0;
  int axi_issued = 0;
  int axi_done = 0;
  int apb_issued = 0;
  int apb_done = 0;
  event west_kick;
  event west_finished;
  event axi_kick;
  event axi_finished;
  event apb_kick;
  event apb_finished;
  logic [31:0] apb_result_data;
  bit apb_result_error;

  function automatic logic [127:0] next_samples(int mode);
    logic [127:0] data;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    data = '0;
    if (mode == MODE_ZERO)
      return data;
    for (int k = 0; k < 4; k++) begin
      stim_state = xorshift(stim_state);
      if (mode == MODE_SATURATED || mode == MODE_THREE_SATURATED) begin
        // Force one mantissa to a magnitude of at least 2^14, which the
        // alignment clamps at every exponent from 3 up
        value_i = stim_state[15:0];
        value_q = stim_state[31:16];
        if (stim_state[16])
          value_i[14] = ~value_i[15];
        else
          value_q[14] = ~value_q[15];
        if (mode == MODE_THREE_SATURATED && k == 3) begin
          value_i = '0;
          value_q = '0;
        end
      end else begin
        value_i = $signed(stim_state[15:0]) >>> (mode == MODE_SMALL ? 6 : 1);
        value_q = $signed(stim_state[31:16]) >>> (mode == MODE_SMALL ? 6 : 1);
      end
      data[32 * k +: 32] = {value_q, value_i};
    end
    return data;
  endfunction

  function automatic logic [5:0] row_exponent(int mode, int row);
    int value;
    case (mode)
      MODE_HOT: value = (row % 4) + 3;
      MODE_NORMAL: value = (row % 5) - 2;
      MODE_SATURATED, MODE_THREE_SATURATED: value = (row % 29) + 3;
      default: value = 0;
    endcase
    return value[5:0];
  endfunction

  // West driver
  initial begin : west_driver
    west_command_t command;
    int length;
    forever begin
      while (west_queue.size() == 0)
        @(west_kick);
      command = west_queue[0];
      if (command.idle) begin
        repeat (command.cycles) begin
          @(negedge clk);
          west_valid = 1'b0;
          west_data = {$urandom, $urandom, $urandom, $urandom};
          west_exp = 6'($urandom);
          west_tag = 8'($urandom);
        end
      end else begin
        for (int n = command.start_beat; n < command.start_beat + command.cycles; n++) begin
          if (!(command.now && n == command.start_beat))
            @(negedge clk);
          west_valid = 1'b1;
          west_data = next_samples(command.mode);
          west_exp = row_exponent(command.mode, (n / 64) % 256);
          west_tag = {command.color[1:0], command.first, command.index[4:0]};
          if (command.gaps && n != command.start_beat + command.cycles - 1) begin
            gap_state = xorshift(gap_state);
            if (gap_state[3:0] == 4'd0) begin
              length = (gap_state[15:12] == 4'd0) ? 127 : 1 + int'(gap_state[11:4]) % 127;
              repeat (length) begin
                @(negedge clk);
                west_valid = 1'b0;
                west_data = {$urandom, $urandom, $urandom, $urandom};
              end
            end
          end
        end
      end
      void'(west_queue.pop_front());
      west_done++;
      -> west_finished;
    end
  end

  task automatic west_submit(west_command_t command);
    int ticket;
    west_queue.push_back(command);
    west_issued++;
    ticket = west_issued;
    -> west_kick;
    while (west_done < ticket)
      @(west_finished);
  endtask

  task automatic west_idle(int cycles);
    west_command_t command;
    command = '{idle: 1'b1, cycles: cycles, default: 0};
    west_submit(command);
  endtask

  task automatic send_pass(int index, bit first, int color, int beats, int mode = MODE_NORMAL,
                           bit gaps = 1'b0, bit now = 1'b0, int start_beat = 0);
    west_command_t command;
    command = '{idle: 1'b0, cycles: beats, index: index, first: first, color: color, mode: mode,
                gaps: gaps, now: now, start_beat: start_beat};
    west_submit(command);
  endtask

  // AXI driver; the color rides on the last beat only, other beats carry a random tuser
  initial begin : axi_driver
    axi_command_t command;
    forever begin
      while (axi_queue.size() == 0)
        @(axi_kick);
      command = axi_queue[0];
      if (command.kind == AXI_IDLE) begin
        repeat (command.beats) begin
          @(negedge clk);
          tgt_tvalid = 1'b0;
          tgt_tdata = {$urandom, $urandom};
          tgt_tlast = 1'($urandom);
          tgt_tuser = 2'($urandom);
        end
      end else begin
        for (int b = 0; b < command.beats; b++) begin
          if (!(command.now && b == 0))
            @(negedge clk);
          tgt_tvalid = 1'b1;
          if (command.kind == AXI_BEAT) begin
            tgt_tdata = command.data;
            tgt_tlast = command.last;
            tgt_tuser = command.color[1:0];
          end else begin
            tgt_tdata = image_word(command.seed, b);
            tgt_tlast = (b == command.last_at);
            tgt_tuser = (b == command.last_at) ? command.color[1:0] : 2'($urandom);
          end
          while (tgt_tready !== 1'b1)
            @(negedge clk);
        end
        if (command.kind == AXI_IMAGE) begin
          @(negedge clk);
          tgt_tvalid = 1'b0;
        end
      end
      void'(axi_queue.pop_front());
      axi_done++;
      -> axi_finished;
    end
  end

  task automatic axi_submit(axi_command_t command);
    int ticket;
    axi_queue.push_back(command);
    axi_issued++;
    ticket = axi_issued;
    -> axi_kick;
    while (axi_done < ticket)
      @(axi_finished);
  endtask

  // Hold one beat until it is transferred; the caller idles the bus afterwards
  task automatic axi_beat(logic [63:0] data, bit last, logic [1:0] user, bit now = 1'b0);
    axi_command_t command;
    command = '{kind: AXI_BEAT, beats: 1, data: data, last: last, color: user, now: now, default: 0};
    axi_submit(command);
  endtask

  task automatic axi_idle(int cycles = 1);
    axi_command_t command;
    command = '{kind: AXI_IDLE, beats: cycles, default: 0};
    axi_submit(command);
  endtask

  task automatic axi_image(int seed, int color, int beats = IMAGE_BEATS, int last_at = IMAGE_BEATS - 1,
                           bit now = 1'b0);
    axi_command_t command;
    command = '{kind: AXI_IMAGE, seed: seed, color: color, beats: beats, last_at: last_at, now: now,
                default: 0};
    axi_submit(command);
  endtask

  // APB driver
  initial begin : apb_driver
    apb_command_t command;
    longint setup_edge;
    int expected_waits;
    int waits;
    bit slave_error;
    forever begin
      while (apb_queue.size() == 0)
        @(apb_kick);
      command = apb_queue[0];
      if (!command.start_now)
        @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = command.write;
      apb_paddr = command.address;
      apb_pwdata = command.data;
      apb_pstrb = command.strobe;
      setup_edge = pclk_edge + 1;
      @(negedge pclk);
      apb_penable = 1'b1;

      // An access set up on edge r0 completes with two wait states, every other with one
      expected_waits = (presetn_high_edge == setup_edge) ? 2 : 1;
      waits = 0;
      forever begin
        #4.0;
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > expected_waits + 2)
          break;
        @(negedge pclk);
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_done_time = $realtime + 1.0;
      if (presetn_low_edge >= setup_edge)
        fail("bench: an APB access set up while presetn is low or in progress when it falls");
      if (waits != expected_waits)
        fail($sformatf("APB access to %h completed after %0d wait states, expected %0d", command.address,
                       waits, expected_waits));
      if (command.write && command.check) begin
        slave_error = register_write(command.address, command.data, command.strobe, apb_done_time);
        if (apb_result_error !== slave_error)
          fail($sformatf("write of %h to %h: pslverr %b, expected %b", command.data, command.address,
                         apb_result_error, slave_error));
      end else if (command.check)
        register_read(command.address, apb_result_data, apb_result_error, apb_done_time);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'($urandom);
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      apb_pstrb = 4'($urandom);
      void'(apb_queue.pop_front());
      apb_done++;
      -> apb_finished;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            bit start_now, bit check);
    apb_command_t command;
    int ticket;
    command = '{write: write, address: address, data: data, strobe: strobe, start_now: start_now,
                check: check};
    apb_queue.push_back(command);
    apb_issued++;
    ticket = apb_issued;
    -> apb_kick;
    while (apb_done < ticket)
      @(apb_finished);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit start_now = 1'b0);
    apb_access(1'b1, address, data, strobe, start_now, 1'b1);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit start_now = 1'b0);
    apb_access(1'b0, address, $urandom, 4'($urandom), start_now, 1'b1);
    data = apb_result_data;
  endtask

  task automatic apb_check(logic [11:0] address);
    apb_access(1'b0, address, $urandom, 4'($urandom), 1'b0, 1'b1);
  endtask

  task automatic pclk_wait(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Read STATE where the model fixes CFG_PENDING to the given value
  task automatic check_pending(bit value, string point);
    apb_check(REG_STATE);
    if (!state_pending_known || state_pending_value != value)
      fail($sformatf("bench: STATE.CFG_PENDING not fixed to %b %s", value, point));
    else
      note($sformatf("STATE.CFG_PENDING %b %s", apb_result_data[1], point));
  endtask

  // Register checks that the tests repeat, run by one process
  localparam int SERVICE_QUIET = 0;
  localparam int SERVICE_SYNC = 1;
  localparam int SERVICE_REGISTERS = 2;
  localparam int SERVICE_STATUS = 3;

  typedef struct {
    int kind;
    logic [31:0] required;
    logic [31:0] clear_mask;
  } service_command_t;

  service_command_t service_queue [$];
  int service_issued = 0;
  int service_done = 0;
  event service_kick;
  event service_finished;

  initial begin : service
    service_command_t command;
    logic [31:0] state;
    logic [31:0] must;
    real latest;
    int tries;
    forever begin
      while (service_queue.size() == 0)
        @(service_kick);
      command = service_queue[0];

      // Wait until every snapshot value has settled
      if (command.kind != SERVICE_SYNC) begin
        latest = state_change_time;
        if (gain_change_time + 140 * period_ns > latest)
          latest = gain_change_time + 140 * period_ns;
        if (count_change_time > latest)
          latest = count_change_time;
        for (int b = 0; b < STATUS_BITS; b++)
          if (status_last[b] > latest && status_last[b] < NEVER)
            latest = status_last[b];
        if ($realtime < latest + QUIET_NS)
          #(latest + QUIET_NS - $realtime);
        @(negedge pclk);
      end

      case (command.kind)
        SERVICE_SYNC: begin
          pclk_wait(16);
          tries = 0;
          forever begin
            apb_read(REG_STATE, state);
            if (!state[1])
              break;
            tries++;
            if (tries > 200) begin
              fail("STATE.CFG_PENDING never cleared");
              break;
            end
          end
          take_config();
        end
        SERVICE_REGISTERS: begin
          apb_check(REG_STATUS);
          apb_check(REG_STATE);
          apb_check(REG_DROP_COUNT);
          apb_check(REG_SAT_COUNT);
          apb_check(REG_GAIN);
          apb_check(REG_SCALE);
          apb_check(REG_ISUM);
        end
        SERVICE_STATUS: begin
          must = status_must_mask($realtime);
          if ((must & command.required) != command.required)
            fail($sformatf("bench: status bits %h were expected from the stimulus",
                           command.required & ~must));
          apb_check(REG_STATUS);
          if (command.clear_mask != 0)
            apb_write(REG_STATUS, command.clear_mask);
        end
        default: ;
      endcase
      void'(service_queue.pop_front());
      service_done++;
      -> service_finished;
    end
  end

  task automatic service_submit(int kind, logic [31:0] required = '0, logic [31:0] clear_mask = '0);
    service_command_t command;
    int ticket;
    command = '{kind: kind, required: required, clear_mask: clear_mask};
    service_queue.push_back(command);
    service_issued++;
    ticket = service_issued;
    -> service_kick;
    while (service_done < ticket)
      @(service_finished);
  endtask

  task automatic wait_quiet();
    service_submit(SERVICE_QUIET);
  endtask

  // Wait for the core to take the configuration, then use it in the model
  task automatic sync_config();
    service_submit(SERVICE_SYNC);
  endtask

  task automatic check_registers();
    service_submit(SERVICE_REGISTERS);
  endtask

  // Check that the listed events really happened, then clear the given bits
  task automatic expect_status(logic [31:0] required, logic [31:0] clear_mask = 32'h3FF);
    service_submit(SERVICE_STATUS, required, clear_mask);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    registers_reset();
    config_apb_reset_start();
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    registers_reset();
    config_apb_reset_end();
    status_cleared(32'h3FF, $realtime + 30.0);
    irq_quiet_from = $realtime + 30.0;
  endtask

  task automatic drain();
    west_idle(LATENCY + 20);
  endtask

  // ---------------------------------------------------------------
  // Start of every run

  task automatic startup();
    logic [31:0] id;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    config_apb_reset_end();
    repeat (3) @(negedge pclk);
    apb_checks_on = 1'b1;

    apb_access(1'b0, REG_ID, '0, 4'h0, 1'b0, 1'b0);
    id = apb_result_data;
    if (id == ID_REV_B)
      rev_b = 1'b1;
    else if (id != ID_REV_A) begin
      fail($sformatf("ID reads %h", id));
      $finish;
    end
    note($sformatf("revision %s", rev_b ? "B" : "A"));
    registers_reset();
    take_config();
    status_cleared(32'h3FF, presetn_rise + 30.0);
    irq_quiet_from = presetn_rise + 30.0;

    while (edge_now < 48)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sync_config();
  endtask

  // ---------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int fd;
    logic [35:0] crc_expected [44];
    int crc_errors;

    apb_write(REG_OUT_EXP, 3);
    apb_write(REG_RNG_SEED, 32'h0123_4567);
    apb_write(REG_INIT_GAIN, 32'h100);
    sync_config();

    note("loading the workload image");
    axi_image(0, 0);
    west_idle(200);

    collect_crc = 1'b1;
    stim_state = 32'h2545F491;
    for (int subframe = 0; subframe < 2; subframe++)
      for (int pass = 0; pass < 22; pass++) begin
        send_pass(pass, subframe == 0, 0, PASS_BEATS);
        west_idle(MIN_GAP);
        note($sformatf("subframe %0d pass %0d sent", subframe, pass));
      end
    drain();

    for (int i = 0; i < 44; i++)
      crc_expected[i] = 36'hF_0000_0000;
    fd = $fopen("tests/cases/workload_crc.hex", "r");
    if (fd == 0)
      fail("expected CRC file missing: tests/cases/workload_crc.hex");
    else begin
      $fclose(fd);
      $readmemh("tests/cases/workload_crc.hex", crc_expected);
      crc_errors = 0;
      for (int i = 0; i < 44; i++) begin
        if (crc_expected[i][35:32] != 4'h0) begin
          fail($sformatf("expected CRC file has no line for pass %0d", i));
          crc_errors++;
        end else if (!pass_crc.exists(i) || ~pass_crc[i] != crc_expected[i][31:0]) begin
          fail($sformatf("pass %0d CRC %h, expected %h", i, pass_crc.exists(i) ? ~pass_crc[i] : 0,
                         crc_expected[i][31:0]));
          crc_errors++;
        end
      end
      note($sformatf("CRC of 44 passes compared, %0d mismatches", crc_errors));
    end

    if (first_edge_of.exists(22) && last_east_of.exists(43))
      $display("FIGURE subframe_cycles %0d", last_east_of[43] - first_edge_of[22] + 1);
    else
      fail("second subframe not seen at the east port");
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);

    expect_status((1 << ST_SUBFRAME_DONE));
    check_registers();
  endtask

  task automatic test_reset_core_measure();
    apb_write(REG_IRQ_ENABLE, 1 << ST_SEQ_ERR);
    apb_write(REG_INIT_GAIN, 32'h0180);
    apb_write(REG_OUT_EXP, 5);
    apb_write(REG_RNG_SEED, 32'h9E37_79B9);
    sync_config();
    axi_image(11, 0);
    west_idle(200);
    apb_write(REG_STATUS, 32'h3FF);

    note("measure pass, core reset at beat 5000");
    send_pass(21, 1'b1, 0, 5000);
    west_idle(2);
    @(negedge clk);
    rst_n = 1'b0;
    west_valid = 1'b0;
    repeat (8) begin
      @(negedge clk);
      west_valid = 1'b0;
    end
    rst_n = 1'b1;

    fork
      axi_image(12, 0, IMAGE_BEATS, IMAGE_BEATS - 1, 1'b1);
      begin
        send_pass(21, 1'b1, 0, PASS_BEATS - 5000, MODE_NORMAL, 1'b0, 1'b1, 5000);
        west_idle(MIN_GAP);
      end
    join
    if (!back_complete)
      fail("bench: reloaded image not complete before the field start");

    note("field start after the reset, then a forced first-subframe measure pass");
    send_pass(0, 1'b1, 0, PASS_BEATS);
    west_idle(MIN_GAP);
    expect_status((1 << ST_CORE_RESET), 32'h0);
    send_pass(21, 1'b0, 0, PASS_BEATS);
    west_idle(MIN_GAP);
    note("seed pass from the new store");
    send_pass(0, 1'b0, 0, 2048);
    drain();
    expect_status((1 << ST_CORE_RESET) | (1 << ST_STORE_INVALID) | (1 << ST_SUBFRAME_DONE) | (1 << ST_SEQ_ERR));
    check_registers();
    if (drop_low != PASS_BEATS - 5000)
      fail($sformatf("bench: %0d beats dropped in the model", drop_low));
  endtask

  task automatic test_reset_core_iteration();
    apb_write(REG_IRQ_ENABLE, 1 << ST_SEQ_ERR);
    sync_config();
    axi_image(21, 1);
    west_idle(200);
    send_pass(0, 1'b1, 1, 1024);
    west_idle(MIN_GAP);
    // Beats 700 and 701 still join the pass, and the reset acts on beat 702
    note("iteration pass, core reset with beats going on");
    send_pass(1, 1'b1, 1, 700);
    fork
      core_reset_pulse(8);
      send_pass(1, 1'b1, 1, 8, MODE_NORMAL, 1'b0, 1'b0, 700);
    join

    // Indices change at k0+5 and k0+6, so only the beat of k0+5 makes the beat of k0+6 a pass start.
    // Index 3 does not follow index 9 of the dropped beat, which must not set SEQ_ERR.
    fork
      axi_image(22, 1, IMAGE_BEATS, IMAGE_BEATS - 1, 1'b1);
      begin
        send_pass(1, 1'b1, 1, 5, MODE_NORMAL, 1'b0, 1'b1);
        send_pass(9, 1'b1, 1, 1);
        send_pass(3, 1'b1, 1, 9000);
        west_idle(MIN_GAP);
      end
    join
    if (first_edge_of[pass_ordinal] != release_edge + 6)
      fail("bench: pass after the reset did not start at k0+6 in the model");
    expect_status((1 << ST_CORE_RESET) | (1 << ST_PROTO_ERR) | (1 << ST_GAP_ERR), 32'h0);

    note("field start with the image loaded after the reset");
    send_pass(0, 1'b1, 1, 512);
    west_idle(200);
    expect_status((1 << ST_CORE_RESET) | (1 << ST_PROTO_ERR) | (1 << ST_SEQ_ERR));
    check_registers();

    note("second core reset, then a pass start by the idle rule");
    core_reset_pulse(8);
    west_idle(60);
    send_pass(0, 1'b1, 1, 1);
    west_idle(140);
    send_pass(0, 1'b1, 1, 256);
    drain();
    expect_status((1 << ST_CORE_RESET) | (1 << ST_NO_TARGET));
    check_registers();
    apb_check(REG_STATE);

    note("first beat at k0+132, which is dropped, and after another reset at k0+133, which starts a pass");
    core_reset_pulse(8);
    west_idle(131);
    send_pass(0, 1'b1, 1, 1);
    fork
      core_reset_pulse(8);
      west_idle(9);
    join
    west_idle(132);
    send_pass(0, 1'b1, 1, 256);
    drain();
    expect_status((1 << ST_CORE_RESET) | (1 << ST_NO_TARGET));
    check_registers();
  endtask

  task automatic program_nondefault();
    apb_write(REG_INIT_GAIN, 32'h0140);
    apb_write(REG_OUT_EXP, 2);
    apb_write(REG_RNG_SEED, 32'h1357_9BDF);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_NW_FACTOR, 32'h0200);
    apb_write(REG_NW_BAND, 32'h3);
    apb_write(REG_NW_WIN_RED, 32'h4010_8020);
    apb_write(REG_NW_WIN_GREEN, 32'h2000_4010);
    apb_write(REG_NW_WIN_BLUE, 32'h3008_C060);
  endtask

  task automatic read_config_registers();
    apb_check(REG_CTRL);
    apb_check(REG_IRQ_ENABLE);
    apb_check(REG_INIT_GAIN);
    apb_check(REG_OUT_EXP);
    apb_check(REG_RNG_SEED);
    apb_check(REG_NW_FACTOR);
    apb_check(REG_NW_BAND);
    apb_check(REG_NW_WIN_RED);
    apb_check(REG_NW_WIN_GREEN);
    apb_check(REG_NW_WIN_BLUE);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;

    apb_write(REG_IRQ_ENABLE, 32'h3FF);
    program_nondefault();
    sync_config();

    note("core reset with dropped beats, so that DROP_COUNT is not zero");
    core_reset_pulse(8);
    west_idle(10);
    send_pass(4, 1'b1, 0, 20);
    west_idle(200);
    sync_config();
    axi_image(31, 0);
    west_idle(200);

    note("presetn in mid traffic");
    fork
      begin
        send_pass(0, 1'b1, 0, 1024, MODE_HOT);
        send_pass(0, 1'b1, 0, 4096, MODE_NORMAL, 1'b0, 1'b0, 1024);
        west_idle(MIN_GAP);
      end
      begin
        repeat (1400) @(negedge clk);
        apb_check(REG_SAT_COUNT);
        if (sat_low == 0)
          fail("bench: hot beats gave no saturated sample");
        repeat (400) @(negedge clk);
        apb_reset_pulse(4);
        apb_read(REG_INIT_GAIN, data, 1'b1);
        read_config_registers();
      end
    join
    check_registers();
    sync_config();
    note("pass on the reset configuration");
    send_pass(0, 1'b1, 0, 512);
    west_idle(200);

    note("presetn in mid configuration transfer");
    apb_write(REG_OUT_EXP, 6);
    apb_write(REG_INIT_GAIN, 32'h00A0);
    pclk_wait(1);
    apb_reset_pulse(4);
    apb_read(REG_OUT_EXP, data, 1'b1);
    read_config_registers();
    sync_config();
    send_pass(0, 1'b1, 0, 256);
    drain();
    check_registers();
    apb_check(REG_STATUS);

    // A reset of 16 cycles is longer than the 12 cycles a snapshot may lag, so
    // the first read after it must show the cleared counters.
    note("presetn after saturated samples, counters read in the first access");
    for (int setup = 0; setup < 3; setup++) begin
      send_pass(0, 1'b1, 0, 256, MODE_HOT);
      drain();
      wait_quiet();
      if (sat_low == 0)
        fail("bench: hot beats gave no saturated sample");
      apb_check(REG_SAT_COUNT);
      apb_reset_pulse(16);
      pclk_wait(setup);
      apb_read(REG_SAT_COUNT, data, 1'b1);
      apb_check(REG_DROP_COUNT);
      sync_config();
    end
  endtask

  task automatic scramble(int cycles);
    int beats;
    data_unknown = 1'b1;
    fork
      begin
        while (edge_now < cycles) begin
          beats = 1 + $urandom % 300;
          send_pass($urandom % 32, 1'($urandom), $urandom % 3, beats,
                    ($urandom % 4 == 0) ? MODE_HOT : MODE_NORMAL);
          west_idle($urandom % 200);
        end
      end
      begin
        while (edge_now < cycles) begin
          repeat (1 + $urandom % 100)
            axi_beat({$urandom, $urandom}, ($urandom % 64) == 0, 2'($urandom));
          axi_idle($urandom % 50);
        end
      end
      begin
        while (edge_now < cycles) begin
          case ($urandom % 6)
            0: apb_write(REG_INIT_GAIN, $urandom);
            1: apb_write(REG_OUT_EXP, $urandom);
            2: apb_write(REG_RNG_SEED, $urandom);
            3: apb_write(REG_NW_WIN_RED + 4 * ($urandom % 3), $urandom);
            4: apb_write(REG_CTRL, $urandom);
            default: apb_write(REG_NW_BAND, $urandom);
          endcase
          pclk_wait($urandom % 8);
        end
      end
    join
    west_idle(200);
  endtask

  task automatic short_check_pass(int color);
    send_pass(0, 1'b1, color, 16);
    west_idle(LATENCY + 8);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;

    note("random traffic for a scrambled start state");
    scramble(edge_now + 3000);
    apb_write(REG_STATUS, 32'h3FF);

    note("core reset alone");
    fork
      core_reset_pulse(8);
      west_idle(9);
    join
    fork
      begin
        send_pass(5, 1'b1, 0, 3, MODE_NORMAL, 1'b0, 1'b1);
        west_idle(1);
      end
      begin
        axi_beat(image_word(3, 0), 1'b0, 2'd0, 1'b1);
        axi_idle(1);
      end
    join
    sync_config();
    short_check_pass(0);

    note("presetn alone");
    apb_reset_pulse(4);
    apb_read(REG_ID, data, 1'b1);
    read_config_registers();
    sync_config();
    short_check_pass(0);

    note("both resets together");
    fork
      apb_reset_pulse(4);
      core_reset_pulse(8);
    join
    apb_read(REG_RNG_SEED, data, 1'b1);
    sync_config();
    short_check_pass(1);
    check_registers();

    note("core reset swept across a configuration transfer");
    apb_write(REG_IRQ_ENABLE, 1 << ST_SEQ_ERR);
    for (int delay = 0; delay < 128; delay++) begin
      apb_write(REG_OUT_EXP, 1 + delay % 63);
      apb_write(REG_INIT_GAIN, 32'h0100 + delay);
      repeat (delay) @(negedge clk);
      core_reset_pulse(8);
      sync_config();
      short_check_pass(delay % 3);
    end

    // Check that no first pass after a core reset raised SEQ_ERR
    expect_status((1 << ST_CORE_RESET));

    note("presetn swept across a configuration transfer");
    for (int delay = 0; delay < 12; delay++) begin
      apb_write(REG_OUT_EXP, 40 + delay);
      repeat (delay) @(negedge pclk);
      apb_reset_pulse(4);
      apb_read(REG_OUT_EXP, data, 1'b1);
      sync_config();
      short_check_pass(delay % 3);
    end
    check_registers();

    note("full pass after the resets");
    apb_write(REG_OUT_EXP, 4);
    apb_write(REG_INIT_GAIN, 32'h0120);
    sync_config();
    axi_image(41, 2);
    west_idle(200);
    send_pass(0, 1'b1, 2, PASS_BEATS);
    drain();
    check_registers();
    apb_check(REG_STATE);
  endtask

  task automatic field(int color, int beats = 128, int index = 0);
    send_pass(index, 1'b1, color, beats);
    west_idle(MIN_GAP + 20);
  endtask

  task automatic test_targets();
    note("field before any image");
    west_idle(200);
    field(0);
    expect_status((1 << ST_NO_TARGET));
    apb_check(REG_STATE);

    note("red and green images back to back");
    fork
      begin
        axi_image(51, 0);
        axi_image(52, 1, IMAGE_BEATS - 1, -1);
      end
      begin
        wait (back_complete);
        west_idle(300);
        wait_quiet();
        apb_check(REG_STATE);
        field(0, 256);
      end
    join
    note("green image completes one cycle before its field");
    west_idle(199);
    axi_beat(image_word(52, IMAGE_BEATS - 1), 1'b1, 2'd1, 1'b1);
    fork
      axi_idle(1);
      send_pass(0, 1'b1, 1, 256);
    join
    west_idle(MIN_GAP);
    if (!target_in_use || front_color != 1)
      fail("bench: green image not taken by the model");
    expect_status(0);

    note("blue image completes in the cycle its field starts");
    axi_image(53, 2, IMAGE_BEATS - 1, -1);
    west_idle(200);
    fork
      begin
        axi_beat(image_word(53, IMAGE_BEATS - 1), 1'b1, 2'd2, 1'b1);
        axi_idle(1);
      end
      send_pass(0, 1'b1, 2, 256, MODE_NORMAL, 1'b0, 1'b1);
    join
    west_idle(MIN_GAP + 20);
    wait_quiet();
    apb_check(REG_STATE);
    field(0);
    field(1);
    field(2);
    if (!target_in_use || front_color != 2)
      fail("bench: late blue image not taken at the third field start");
    expect_status((1 << ST_NO_TARGET));
    apb_check(REG_STATE);

    note("image of color 3, discarded after three field starts");
    axi_image(54, 3);
    west_idle(200);
    field(0);
    field(1);
    apb_check(REG_STATE);
    field(2);
    expect_status((1 << ST_NO_TARGET) | (1 << ST_IMAGE_DROPPED));
    apb_check(REG_STATE);

    note("image of color 3 meets fields of color 3, which never take it");
    axi_image(61, 3);
    west_idle(200);
    field(3);
    field(3);
    apb_check(REG_STATE);
    field(3);
    expect_status((1 << ST_NO_TARGET) | (1 << ST_IMAGE_DROPPED));
    apb_check(REG_STATE);

    // The beat after each early tlast is beat 0, so image 56 follows with no gap
    note("early tlast, a lone beat with tlast, then the next image");
    axi_image(55, 0, 100, 99);
    axi_beat(image_word(55, 100), 1'b1, 2'd0);
    axi_image(56, 0);
    west_idle(50);
    field(0, 512);
    expect_status((1 << ST_IMAGE_ERR));

    note("missing tlast");
    axi_image(57, 1, IMAGE_BEATS, -1);
    repeat (4)
      axi_beat(image_word(57, 0), 1'b0, 2'd1);
    axi_beat(image_word(57, 1), 1'b1, 2'd1);
    axi_idle(3);
    axi_image(58, 1);
    west_idle(50);
    field(1, 256);
    expect_status((1 << ST_IMAGE_ERR));

    note("full pass on the green image while blue loads");
    fork
      axi_image(59, 2);
      begin
        send_pass(1, 1'b1, 1, PASS_BEATS);
        west_idle(200);
      end
    join
    check_registers();

    note("field after a core reset");
    core_reset_pulse(8);
    west_idle(10);
    sync_config();
    apb_check(REG_STATE);
    field(2);
    axi_image(60, 2);
    west_idle(50);
    field(2, 512);
    expect_status((1 << ST_NO_TARGET) | (1 << ST_CORE_RESET));
    check_registers();
  endtask

  task automatic test_colors();
    logic [31:0] state;

    apb_write(REG_INIT_GAIN, 32'h00E0);
    apb_write(REG_OUT_EXP, 1);
    apb_write(REG_RNG_SEED, 32'h2468_ACE1);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_NW_FACTOR, 32'h0180);
    apb_write(REG_NW_BAND, 32'h2);
    apb_write(REG_NW_WIN_RED, 32'hC800_B464);
    apb_write(REG_NW_WIN_GREEN, 32'h0C03_6116);
    apb_write(REG_NW_WIN_BLUE, 32'h1E0A_FA81);
    sync_config();
    axi_image(71, 0);
    west_idle(200);

    note("red field, first subframe");
    send_pass(0, 1'b1, 0, 512);
    west_idle(MIN_GAP);
    fork
      axi_image(72, 1);
      begin
        send_pass(21, 1'b1, 0, PASS_BEATS);
        west_idle(MIN_GAP);
        note("red field, last measure pass");
        send_pass(21, 1'b0, 0, PASS_BEATS);
        west_idle(MIN_GAP);
      end
      begin
        repeat (PASS_BEATS + 3000) @(negedge clk);
        apb_write(REG_INIT_GAIN, 32'h0090);
        pclk_wait(20);
        apb_read(REG_STATE, state);
        if (!state[1])
          fail("STATE.CFG_PENDING low while the stream gives the core no idle time");
      end
    join

    // The core takes the new INIT_GAIN in the same gap as the gain update
    take_config();
    note("green field, first subframe");
    send_pass(0, 1'b1, 1, 1024);
    west_idle(MIN_GAP);
    send_pass(1, 1'b1, 1, 1024);
    west_idle(MIN_GAP);
    send_pass(2, 1'b1, 1, 1024);
    west_idle(MIN_GAP);

    // Run past row 127 so that the front buffer's second half is read, then
    // repeat the index after exactly the minimum gap, so that only the idle
    // rule restarts the slices on row 0 of the store.
    note("green pass repeated after 128 idle cycles, reading the store");
    send_pass(3, 1'b0, 1, 8448);
    west_idle(MIN_GAP);
    send_pass(3, 1'b0, 1, 256);
    drain();
    expect_status((1 << ST_SUBFRAME_DONE) | (1 << ST_SEQ_ERR) | (1 << ST_PROTO_ERR));
    check_registers();
    sync_config();
  endtask

  task automatic test_protocol();
    logic [31:0] data;

    apb_write(REG_IRQ_ENABLE, 32'h3FF);
    apb_write(REG_STATUS, 32'h3FF);
    axi_image(81, 0);
    west_idle(200);

    note("short pass, then a gap of 127 cycles");
    send_pass(0, 1'b1, 0, 200);
    west_idle(127);
    send_pass(1, 1'b1, 0, 300);
    west_idle(MIN_GAP);
    expect_status((1 << ST_GAP_ERR) | (1 << ST_PROTO_ERR), 32'h0);

    note("clear PROTO_ERR alone, then a write with byte 1 disabled");
    apb_write(REG_STATUS, 32'h0000_0301, 4'b0001);
    apb_check(REG_STATUS);
    apb_write(REG_STATUS, 32'h0000_0300, 4'b0001);
    apb_check(REG_STATUS);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0004);
    pclk_wait(3);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0002);
    pclk_wait(3);
    apb_write(REG_STATUS, 32'h3FF);
    pclk_wait(3);
    apb_write(REG_IRQ_ENABLE, 32'h3FF);

    note("index 31, then 0, which does not follow it");
    send_pass(31, 1'b1, 0, 300);
    west_idle(MIN_GAP);
    expect_status((1 << ST_SEQ_ERR) | (1 << ST_PROTO_ERR));
    send_pass(0, 1'b1, 0, 300);
    west_idle(MIN_GAP);
    expect_status((1 << ST_SEQ_ERR) | (1 << ST_PROTO_ERR));

    note("index above 21, then out of order");
    send_pass(25, 1'b1, 0, 300);
    west_idle(MIN_GAP);
    expect_status((1 << ST_SEQ_ERR) | (1 << ST_PROTO_ERR));
    send_pass(7, 1'b1, 0, 300);
    west_idle(MIN_GAP);
    expect_status((1 << ST_SEQ_ERR) | (1 << ST_PROTO_ERR));

    note("idle of 127 inside a pass, then 128");
    send_pass(8, 1'b1, 0, 100);
    west_idle(127);
    send_pass(8, 1'b1, 0, 100, MODE_NORMAL, 1'b0, 1'b0, 100);
    west_idle(128);
    send_pass(8, 1'b1, 0, 100);
    west_idle(MIN_GAP);
    expect_status((1 << ST_SEQ_ERR) | (1 << ST_PROTO_ERR));

    note("pass without the first-subframe bit while the store is invalid");
    send_pass(9, 1'b0, 0, 100);
    west_idle(MIN_GAP);
    expect_status((1 << ST_STORE_INVALID) | (1 << ST_PROTO_ERR));

    note("indices in order across the wrap from 21 to 0");
    for (int index = 10; index < 24; index++) begin
      send_pass(index % 22, 1'b1, 0, 40);
      west_idle(MIN_GAP);
    end
    expect_status((1 << ST_PROTO_ERR));

    note("full pass with random gaps and no intensity");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0020);
    send_pass(1, 1'b1, 0, PASS_BEATS, MODE_SMALL, 1'b1);
    send_pass(1, 1'b1, 0, 200);
    west_idle(MIN_GAP);
    send_pass(2, 1'b1, 0, 300);
    drain();
    expect_status((1 << ST_GAIN_HOLD) | (1 << ST_GAP_ERR) | (1 << ST_SEQ_ERR));
    check_registers();
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_read(REG_IRQ_ENABLE, data);
  endtask

  task automatic test_registers();
    logic [11:0] writable [10];
    logic [11:0] read_only [7];
    logic [11:0] unmapped [10];
    logic [31:0] data;

    writable = '{REG_CTRL, REG_IRQ_ENABLE, REG_INIT_GAIN, REG_OUT_EXP, REG_RNG_SEED, REG_NW_FACTOR,
                 REG_NW_BAND, REG_NW_WIN_RED, REG_NW_WIN_GREEN, REG_NW_WIN_BLUE};
    read_only = '{REG_ID, REG_STATE, REG_DROP_COUNT, REG_SAT_COUNT, REG_GAIN, REG_SCALE, REG_ISUM};
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h07C, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

    note("reset values");
    read_config_registers();
    check_registers();
    apb_check(REG_ID);

    note("read and write with byte strobes");
    foreach (writable[i]) begin
      apb_write(writable[i], 32'hFFFF_FFFF);
      apb_check(writable[i]);
      apb_write(writable[i], 32'h0);
      apb_check(writable[i]);
      apb_write(writable[i], 32'hA5C3_5A3C, 4'b0001);
      apb_check(writable[i]);
      apb_write(writable[i], 32'h1234_5678, 4'b0110);
      apb_check(writable[i]);
      apb_write(writable[i], 32'h8765_4321, 4'b1000);
      apb_check(writable[i]);
    end

    note("address bits 1:0 ignored");
    apb_write(REG_INIT_GAIN | 12'h3, 32'h0000_0155);
    apb_check(REG_INIT_GAIN | 12'h1);
    apb_check(REG_INIT_GAIN | 12'h2);

    note("read-only registers and unmapped addresses");
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF);
      apb_check(read_only[i]);
    end
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_check(unmapped[i]);
    end
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_STATUS);

    note("configuration write while a transfer is in flight");
    axi_image(91, 1);
    apb_write(REG_OUT_EXP, 9);
    apb_write(REG_OUT_EXP, 17);
    apb_write(REG_INIT_GAIN, 32'h00C8);
    sync_config();
    west_idle(200);
    send_pass(0, 1'b1, 1, 256);
    west_idle(MIN_GAP);

    // Rewrite the values in force, so that only the flag can change
    note("configuration pending flag");
    check_pending(1'b0, "with no transfer outstanding");
    apb_write(REG_IRQ_ENABLE, reg_irq_enable);
    check_pending(1'b0, "after an IRQ_ENABLE write");

    // A pass keeps the core from taking a transfer, so the flag stays as it is set
    fork
      begin
        send_pass(1, 1'b1, 1, 2048);
        west_idle(MIN_GAP);
      end
      begin
        repeat (100) @(negedge clk);
        apb_write(REG_IRQ_ENABLE, reg_irq_enable);
        check_pending(1'b0, "after an IRQ_ENABLE write during a pass");
        apb_write(REG_STATUS, 32'h0);
        check_pending(1'b0, "after a STATUS write during a pass");
        apb_write(REG_NW_BAND, reg_nw_band);
        check_pending(rev_b, "after an NW_BAND write during a pass");
        apb_write(REG_OUT_EXP, reg_out_exp);
        check_pending(1'b1, "after an OUT_EXP write during a pass");
        apb_write(REG_IRQ_ENABLE, reg_irq_enable);
        check_pending(1'b1, "after an IRQ_ENABLE write with a transfer pending");
        apb_write(REG_STATUS, 32'h0);
        check_pending(1'b1, "after a STATUS write with a transfer pending");
      end
    join
    wait (cfg_rounds == 0);
    check_pending(1'b0, "once the transfer has had its time");
    apb_write(REG_IRQ_ENABLE, reg_irq_enable);
    check_pending(1'b0, "after an IRQ_ENABLE write once the transfer is complete");

    note("largest gain and noise factor, so that every clamp acts");
    apb_write(REG_INIT_GAIN, 32'hFFFF);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_NW_FACTOR, 32'hFFFF);
    apb_write(REG_NW_BAND, 32'h0);
    apb_write(REG_NW_WIN_GREEN, 32'h0800_3010);
    sync_config();
    send_pass(0, 1'b1, 1, 1024, MODE_HOT);
    drain();
    read_config_registers();
    check_registers();
    apb_check(REG_STATE);
    if (sat_low < 1000)
      fail("bench: the clamp pass saturated too few samples");
  endtask

  task automatic window_case(int color, logic [31:0] window, int band, int factor, bit enable,
                             logic [31:0] other);
    apb_write(REG_CTRL, enable);
    apb_write(REG_NW_FACTOR, factor);
    apb_write(REG_NW_BAND, band);
    for (int c = 0; c < 3; c++)
      apb_write(REG_NW_WIN_RED + 4 * c, (c == color) ? window : other);
    read_config_registers();
    sync_config();
    west_idle(20);
    send_pass(0, 1'b1, color, 2048);
    west_idle(MIN_GAP);
  endtask

  task automatic test_noise_window();
    axi_image(101, 0);
    west_idle(200);

    note("red windows with edges at every column residue");
    window_case(0, 32'h1404_4609, 2, 32'h0180, 1'b1, 32'h1F00_FF00);
    window_case(0, 32'h0900_830C, 3, 32'h0040, 1'b1, 32'h0000_0000);
    window_case(0, 32'h1010_0807, 0, 32'h0300, 1'b1, 32'hFF00_FF00);
    window_case(0, 32'h1404_4609, 2, 32'h0180, 1'b0, 32'h1F00_FF00);

    note("green window with a band across slices");
    axi_image(102, 1);
    window_case(1, 32'h0C03_6116, 4, 32'h0100, 1'b1, 32'h1404_4609);

    note("blue windows, widest band and an empty window");
    axi_image(103, 2);
    window_case(2, 32'h1E0A_FA81, 7, 32'h00C0, 1'b1, 32'h0C03_6116);
    window_case(2, 32'h1E0A_64C8, 1, 32'h0280, 1'b1, 32'h0C03_6116);
    window_case(3, 32'h1E0A_FA81, 5, 32'h0200, 1'b1, 32'h0C03_6116);
    expect_status((1 << ST_PROTO_ERR) | (1 << ST_NO_TARGET));
    check_registers();
  endtask

  // Read SAT_COUNT once the count has settled and compare it with the model
  task automatic check_saturation_count(string point);
    logic [31:0] count;

    wait_quiet();
    if (sat_low != sat_high)
      fail("bench: the model leaves SAT_COUNT open");
    apb_access(1'b0, REG_SAT_COUNT, $urandom, 4'($urandom), 1'b0, 1'b0);
    count = apb_result_data;
    if (apb_done_time - count_change_time < QUIET_NS)
      fail("bench: SAT_COUNT read before the count settled");
    if (apb_result_error !== 1'b0)
      fail("read of SAT_COUNT returned pslverr");
    if (count !== sat_low[31:0])
      fail($sformatf("SAT_COUNT %h after %s, expected %h (bits %h differ)", count, point, sat_low[31:0],
                     count ^ sat_low[31:0]));
    else
      note($sformatf("SAT_COUNT %h after %s", count, point));
  endtask

  // Cross 2^21 saturated samples, so that bit 21 of SAT_COUNT rises
  task automatic test_saturation();
    int index;
    bit first;

    axi_image(111, 0);
    west_idle(200);
    check_saturation_count("reset");

    // The last beat of the first pass leaves lane 3 unsaturated, so that the
    // count reads 0xFFFF and every low bit is seen high.
    stim_state = 32'h6C07_8965;
    send_pass(0, 1'b1, 0, PASS_BEATS - 1, MODE_SATURATED);
    send_pass(0, 1'b1, 0, 1, MODE_THREE_SATURATED, 1'b0, 1'b0, PASS_BEATS - 1);
    drain();
    check_saturation_count("pass 0 of subframe 0");
    if (sat_low != 65535)
      fail($sformatf("bench: first pass saturated %0d samples in the model", sat_low));

    // Send 31 full passes, then a short one past 2^21
    for (int pass = 1; pass < 33; pass++) begin
      index = pass % 22;
      first = pass < 22;
      if (pass < 32)
        send_pass(index, first, 0, PASS_BEATS, MODE_SATURATED);
      else
        send_pass(index, first, 0, 1024, MODE_SATURATED);
      drain();
      check_saturation_count($sformatf("pass %0d of subframe %0d", index, first ? 0 : 1));
    end

    if (sat_low < (1 << 21) + 4000)
      fail($sformatf("bench: only %0d saturated samples in the model", sat_low));
    expect_status((1 << ST_SUBFRAME_DONE));
    check_registers();
  endtask

  // ---------------------------------------------------------------
  // Main sequence

  task automatic finish_run();
    repeat (LATENCY + 20) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d expected east beats never came out", expected.size()));
    note($sformatf("%0d passes, %0d east beats compared, %0d with open data, %0d errors",
                   pass_ordinal + 1, beats_checked, beats_open, errors));
    note($sformatf("model counts: DROP_COUNT %0d to %0d, SAT_COUNT %0d to %0d",
                   drop_low, drop_high, sat_low, sat_high));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("debug=%d", debug_beats));
    for (int b = 0; b < 256; b++) begin
      crc_table[b] = b;
      for (int i = 0; i < 8; i++)
        crc_table[b] = crc_table[b][0] ? (crc_table[b] >> 1) ^ 32'hEDB8_8320 : crc_table[b] >> 1;
    end
    for (int b = 0; b < STATUS_BITS; b++) begin
      status_clear[b] = 0.0;
      status_must[b] = NEVER;
      status_last[b] = -NEVER;
    end
    for (int c = 0; c < 3; c++)
      cfg_window[c] = WINDOW_RESET;
    registers_reset();

    limit_ns = (test_name == "workload" || test_name == "saturation") ? 900000.0 : 400000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    note($sformatf("run %s, clk period %0.4f ns", test_name, period_ns));
    startup();
    case (test_name)
      "workload": test_workload();
      "reset_core_measure": test_reset_core_measure();
      "reset_core_iteration": test_reset_core_iteration();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "targets": test_targets();
      "colors": test_colors();
      "protocol": test_protocol();
      "registers": test_registers();
      "noise_window": test_noise_window();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
