// Subframe sequencer top level
module sfs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic [5:0]   west_exp,
  input  logic [7:0]   west_tag,
  output logic         east_valid,
  output logic [127:0] east_data,
  output logic [5:0]   east_exp,
  output logic [7:0]   east_tag,
  input  logic         tgt_tvalid,
  output logic         tgt_tready,
  input  logic [63:0]  tgt_tdata,
  input  logic         tgt_tlast,
  input  logic [1:0]   tgt_tuser,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic       rst_core_n;
  logic       rst_late_n;
  logic [3:0] slice_rst_n;

  // Configuration crossing
  logic        cfg_offer;
  logic        cfg_take;
  logic [15:0] cfg_init_gain;
  logic [5:0]  cfg_out_exp;
  logic [31:0] cfg_rng_seed;
  logic        cfg_nw_enable;
  logic [15:0] cfg_nw_factor;
  logic [2:0]  cfg_nw_band;
  logic [31:0] cfg_win_red;
  logic [31:0] cfg_win_green;
  logic [31:0] cfg_win_blue;
  logic        cfg_pending;
  logic [5:0]  out_exp;
  logic [31:0] rng_seed;
  logic        bus_valid;
  logic [3:0]  bus_addr;
  logic [15:0] bus_data;

  // West stream and pass sequencer
  logic         start;
  logic         seed_start;
  logic         continue_pass;
  logic [4:0]   pass_index;
  logic         pass_running;
  logic         idle_long;
  logic         idle_48;
  logic [23:0]  beat_phase;
  logic [3:0]   lane_valid;
  logic [127:0] lane_data;
  logic [23:0]  lane_exp;
  logic [31:0]  lane_tag;
  logic [23:0]  lane_phase;
  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic         beat_dropped;
  logic         pass_full;
  logic         store_valid;
  logic [13:0]  beat_number;
  logic         field_start;
  logic         pass_done;

  // Target image
  logic          front;
  logic          use_target;
  logic          back_complete;
  logic          front_valid;
  logic [1:0]    front_color;
  logic [1:0]    back_color;
  logic [23:0]   tsum_in_use;
  logic          image_done;
  logic [1:0]    image_color;
  logic          write_valid;
  logic          write_buffer;
  logic          write_half;
  logic [7:0]    write_addr;
  logic [1023:0] write_data;
  logic          tsum_write;
  logic          tsum_buffer;
  logic [23:0]   tsum_value;
  logic [3:0]    tgt_valid;
  logic [31:0]   tgt_pixel;

  // Slice outputs and gain
  logic [3:0]   slice_out_valid;
  logic [127:0] slice_out_data;
  logic [3:0]   sum_valid;
  logic [63:0]  sum_data;
  logic [3:0]   stat_sat;
  logic [2:0]   sat_samples;
  logic [15:0]  gain;
  logic [15:0]  scale;
  logic [31:0]  isum;
  logic         gain_ready;

  // Status
  logic       proto_err;
  logic       gap_err;
  logic       seq_err;
  logic       no_target;
  logic       store_invalid;
  logic       gain_hold;
  logic       image_err;
  logic       image_dropped;
  logic       subframe_done;
  logic [9:0] status_event;
  logic [8:0] core_state;

  sfs_reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_late_n(rst_late_n),
    .slice_rst_n(slice_rst_n)
  );

  sfs_stream_input u_input (
    .clk(clk),
    .rst_n(rst_late_n),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_exp(west_exp),
    .west_tag(west_tag),
    .store_valid(store_valid),
    .pass_full(pass_full),
    .beat_phase(beat_phase),
    .start(start),
    .seed_start(seed_start),
    .continue_pass(continue_pass),
    .pass_index(pass_index),
    .pass_running(pass_running),
    .idle_long(idle_long),
    .idle_48(idle_48),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_exp(lane_exp),
    .lane_tag(lane_tag),
    .lane_phase(lane_phase),
    .beat_valid(beat_valid),
    .beat_tag(beat_tag),
    .beat_dropped(beat_dropped)
  );

  sfs_random_phase u_random (
    .clk(clk),
    .rst_n(rst_core_n),
    .seed(rng_seed),
    .west_tag(west_tag),
    .store_valid(store_valid),
    .seed_start(seed_start),
    .continue_pass(continue_pass),
    .pass_index(pass_index),
    .beat_phase(beat_phase)
  );

  sfs_pass_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_core_n),
    .start(start),
    .seed_start(seed_start),
    .continue_pass(continue_pass),
    .west_tag(west_tag),
    .pass_index(pass_index),
    .idle_long(idle_long),
    .pass_running(pass_running),
    .pass_full(pass_full),
    .store_valid(store_valid),
    .beat_number(beat_number),
    .field_start(field_start),
    .pass_done(pass_done),
    .proto_err(proto_err),
    .gap_err(gap_err),
    .seq_err(seq_err),
    .store_invalid(store_invalid),
    .subframe_done(subframe_done)
  );

  sfs_target_loader u_loader (
    .clk(clk),
    .rst_n(rst_late_n),
    .scan_en(scan_en),
    .tgt_tvalid(tgt_tvalid),
    .tgt_tready(tgt_tready),
    .tgt_tdata(tgt_tdata),
    .tgt_tlast(tgt_tlast),
    .tgt_tuser(tgt_tuser),
    .back_complete(back_complete),
    .back(!front),
    .image_done(image_done),
    .image_color(image_color),
    .image_err(image_err),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_half(write_half),
    .write_addr(write_addr),
    .write_data(write_data),
    .tsum_write(tsum_write),
    .tsum_buffer(tsum_buffer),
    .tsum_value(tsum_value)
  );

  sfs_target_buffers u_buffers (
    .clk(clk),
    .rst_n(rst_core_n),
    .field_start(field_start),
    .field_color(west_tag[7:6]),
    .image_done(image_done),
    .image_color(image_color),
    .tsum_write(tsum_write),
    .tsum_buffer(tsum_buffer),
    .tsum_value(tsum_value),
    .front(front),
    .use_target(use_target),
    .back_complete(back_complete),
    .front_valid(front_valid),
    .front_color(front_color),
    .back_color(back_color),
    .tsum_in_use(tsum_in_use),
    .no_target(no_target),
    .image_dropped(image_dropped)
  );

  sfs_target_memory u_target (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_number(beat_number),
    .use_target(use_target),
    .front(front),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_half(write_half),
    .write_addr(write_addr),
    .write_data(write_data),
    .tgt_valid(tgt_valid),
    .tgt_pixel(tgt_pixel)
  );

  // The gain unit reads the index with pass_done, when it is still the index
  // of the finished pass
  sfs_gain_unit u_gain (
    .clk(clk),
    .rst_n(rst_core_n),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .pass_done(pass_done),
    .pass_done_index(pass_index),
    .tsum(tsum_in_use),
    .gain(gain),
    .scale(scale),
    .isum(isum),
    .gain_ready(gain_ready),
    .gain_hold(gain_hold)
  );

  sfs_cfg_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_core_n),
    .idle_48(idle_48),
    .cfg_offer(cfg_offer),
    .cfg_take(cfg_take),
    .cfg_init_gain(cfg_init_gain),
    .cfg_out_exp(cfg_out_exp),
    .cfg_rng_seed(cfg_rng_seed),
    .cfg_nw_enable(cfg_nw_enable),
    .cfg_nw_factor(cfg_nw_factor),
    .cfg_nw_band(cfg_nw_band),
    .cfg_win_red(cfg_win_red),
    .cfg_win_green(cfg_win_green),
    .cfg_win_blue(cfg_win_blue),
    .gain_ready(gain_ready),
    .gain(gain),
    .scale(scale),
    .cfg_pending(cfg_pending),
    .out_exp(out_exp),
    .rng_seed(rng_seed),
    .bus_valid(bus_valid),
    .bus_addr(bus_addr),
    .bus_data(bus_data)
  );

  sfs_stream_output u_output (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_tag(beat_tag),
    .out_exp(out_exp),
    .slice_out_valid(slice_out_valid),
    .slice_out_data(slice_out_data),
    .stat_sat(stat_sat),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_exp(east_exp),
    .east_tag(east_tag),
    .sat_samples(sat_samples)
  );

  // Slices
  sfs_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .slice_index(2'd0),
    .in_valid(lane_valid[0]),
    .in_data(lane_data[31:0]),
    .in_exp(lane_exp[5:0]),
    .in_tag(lane_tag[7:0]),
    .in_phase(lane_phase[5:0]),
    .out_valid(slice_out_valid[0]),
    .out_data(slice_out_data[31:0]),
    .tgt_valid(tgt_valid[0]),
    .tgt_pixel(tgt_pixel[7:0]),
    .cfg_valid(bus_valid),
    .cfg_addr(bus_addr),
    .cfg_data(bus_data),
    .sum_valid(sum_valid[0]),
    .sum_data(sum_data[15:0]),
    .stat_sat(stat_sat[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0])
  );

  sfs_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .slice_index(2'd1),
    .in_valid(lane_valid[1]),
    .in_data(lane_data[63:32]),
    .in_exp(lane_exp[11:6]),
    .in_tag(lane_tag[15:8]),
    .in_phase(lane_phase[11:6]),
    .out_valid(slice_out_valid[1]),
    .out_data(slice_out_data[63:32]),
    .tgt_valid(tgt_valid[1]),
    .tgt_pixel(tgt_pixel[15:8]),
    .cfg_valid(bus_valid),
    .cfg_addr(bus_addr),
    .cfg_data(bus_data),
    .sum_valid(sum_valid[1]),
    .sum_data(sum_data[31:16]),
    .stat_sat(stat_sat[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3])
  );

  sfs_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .slice_index(2'd2),
    .in_valid(lane_valid[2]),
    .in_data(lane_data[95:64]),
    .in_exp(lane_exp[17:12]),
    .in_tag(lane_tag[23:16]),
    .in_phase(lane_phase[17:12]),
    .out_valid(slice_out_valid[2]),
    .out_data(slice_out_data[95:64]),
    .tgt_valid(tgt_valid[2]),
    .tgt_pixel(tgt_pixel[23:16]),
    .cfg_valid(bus_valid),
    .cfg_addr(bus_addr),
    .cfg_data(bus_data),
    .sum_valid(sum_valid[2]),
    .sum_data(sum_data[47:32]),
    .stat_sat(stat_sat[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6])
  );

  sfs_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .slice_index(2'd3),
    .in_valid(lane_valid[3]),
    .in_data(lane_data[127:96]),
    .in_exp(lane_exp[23:18]),
    .in_tag(lane_tag[31:24]),
    .in_phase(lane_phase[23:18]),
    .out_valid(slice_out_valid[3]),
    .out_data(slice_out_data[127:96]),
    .tgt_valid(tgt_valid[3]),
    .tgt_pixel(tgt_pixel[31:24]),
    .cfg_valid(bus_valid),
    .cfg_addr(bus_addr),
    .cfg_data(bus_data),
    .sum_valid(sum_valid[3]),
    .sum_data(sum_data[63:48]),
    .stat_sat(stat_sat[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9])
  );

  // Top chains are stitched by the flow
  assign scan_out[15:12] = 4'd0;

  // Status to the register file
  assign status_event = {1'b0, subframe_done, image_dropped, image_err, gain_hold, store_invalid, no_target, seq_err, gap_err, proto_err};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_state <= '0;
    end else begin
      core_state <= {back_color, back_complete, front_color, front_valid, store_valid, cfg_pending, 1'b0};
    end
  end

  sfs_control u_control (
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
    .clk(clk),
    .core_rst_n(rst_core_n),
    .count_rst_n(),
    .cfg_offer(cfg_offer),
    .cfg_take(cfg_take),
    .cfg_init_gain(cfg_init_gain),
    .cfg_out_exp(cfg_out_exp),
    .cfg_rng_seed(cfg_rng_seed),
    .cfg_nw_enable(cfg_nw_enable),
    .cfg_nw_factor(cfg_nw_factor),
    .cfg_nw_band(cfg_nw_band),
    .cfg_win_red(cfg_win_red),
    .cfg_win_green(cfg_win_green),
    .cfg_win_blue(cfg_win_blue),
    .status_event(status_event),
    .core_state(core_state),
    .beat_dropped(beat_dropped),
    .sat_samples(sat_samples),
    .core_gain(gain),
    .core_scale(scale),
    .core_isum(isum),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

endmodule
