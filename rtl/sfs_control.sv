// Control block
module sfs_control (
  // APB side, pclk domain
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  // core side, clk domain
  input  logic        clk,
  input  logic        core_rst_n,      // synchronized core reset from sfs_top (second synchronizer stage), active low
  output logic        count_rst_n,     // presetn synchronized into clk, active low; resets DROP_COUNT, SAT_COUNT and the clk side of both crossings
  output logic        cfg_offer,       // clk domain: a configuration transfer is offered (synchronized request level)
  input  logic        cfg_take,        // clk domain, one-cycle pulse from the core: it copies the cfg_* outputs in this cycle
  output logic [15:0] cfg_init_gain,   // held stable while cfg_offer is high (qualified crossing)
  output logic [5:0]  cfg_out_exp,
  output logic [31:0] cfg_rng_seed,
  output logic        cfg_nw_enable,
  output logic [15:0] cfg_nw_factor,
  output logic [2:0]  cfg_nw_band,
  output logic [31:0] cfg_win_red,
  output logic [31:0] cfg_win_green,
  output logic [31:0] cfg_win_blue,
  input  logic [9:0]  status_event,    // clk domain one-cycle pulses, bit order of STATUS
  input  logic [8:0]  core_state,      // clk domain levels, bit order of STATE[8:0] (bit 0 is ignored: control derives "core in reset" and the CORE_RESET event itself from core_rst_n)
  input  logic        beat_dropped,    // clk domain: one west beat dropped this cycle
  input  logic [2:0]  sat_samples,     // clk domain: saturated samples this cycle, 0 to 4
  input  logic [15:0] core_gain,       // clk domain levels
  input  logic [15:0] core_scale,
  input  logic [31:0] core_isum,
  input  logic        scan_en,
  input  logic        scan_mode
);

  logic        apb_reset_sync;
  logic        apb_rst_n;
  logic        count_reset_sync;

  logic        nw_enable;
  logic [15:0] init_gain;
  logic [5:0]  out_exp;
  logic [31:0] rng_seed;
  logic [15:0] nw_factor;
  logic [2:0]  nw_band;
  logic [31:0] win_red;
  logic [31:0] win_green;
  logic [31:0] win_blue;
  logic        config_write;
  logic        config_pending;

  logic [9:0]  event_set;
  logic [8:0]  state_seen;
  logic [31:0] drop_count_seen;
  logic [31:0] sat_count_seen;
  logic [15:0] gain_seen;
  logic [15:0] scale_seen;
  logic [31:0] isum_seen;

  logic [31:0] drop_count;
  logic [31:0] sat_count;

  // Synchronize presetn into pclk
  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_apb_reset_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(presetn),
    .q(apb_reset_sync)
  );

  assign apb_rst_n = scan_mode ? presetn : apb_reset_sync;

  // Synchronize presetn into clk
  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_count_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(presetn),
    .q(count_reset_sync)
  );

  assign count_rst_n = scan_mode ? presetn : count_reset_sync;

  // Register file
  sfs_apb_registers u_registers (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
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
    .nw_enable(nw_enable),
    .init_gain(init_gain),
    .out_exp(out_exp),
    .rng_seed(rng_seed),
    .nw_factor(nw_factor),
    .nw_band(nw_band),
    .win_red(win_red),
    .win_green(win_green),
    .win_blue(win_blue),
    .config_write(config_write),
    .config_pending(config_pending),
    .event_set(event_set),
    .state_seen(state_seen),
    .drop_count(drop_count_seen),
    .sat_count(sat_count_seen),
    .gain(gain_seen),
    .scale(scale_seen),
    .isum(isum_seen)
  );

  // Configuration to the core
  sfs_config_crossing u_config_crossing (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .config_write(config_write),
    .nw_enable(nw_enable),
    .init_gain(init_gain),
    .out_exp(out_exp),
    .rng_seed(rng_seed),
    .nw_factor(nw_factor),
    .nw_band(nw_band),
    .win_red(win_red),
    .win_green(win_green),
    .win_blue(win_blue),
    .config_pending(config_pending),
    .clk(clk),
    .count_rst_n(count_rst_n),
    .core_rst_n(core_rst_n),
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
    .cfg_win_blue(cfg_win_blue)
  );

  // Status snapshot to the register file
  sfs_status_crossing u_status_crossing (
    .clk(clk),
    .count_rst_n(count_rst_n),
    .core_rst_n(core_rst_n),
    .status_event(status_event),
    .core_state(core_state),
    .drop_count(drop_count),
    .sat_count(sat_count),
    .core_gain(core_gain),
    .core_scale(core_scale),
    .core_isum(core_isum),
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .event_set(event_set),
    .state_seen(state_seen),
    .drop_count_seen(drop_count_seen),
    .sat_count_seen(sat_count_seen),
    .gain_seen(gain_seen),
    .scale_seen(scale_seen),
    .isum_seen(isum_seen)
  );

  // Count dropped beats and saturated samples
  sfs_saturating_counter u_drop_counter (
    .clk(clk),
    .rst_n(count_rst_n),
    .increment({2'b00, beat_dropped}),
    .count(drop_count)
  );

  sfs_saturating_counter u_sat_counter (
    .clk(clk),
    .rst_n(count_rst_n),
    .increment(sat_samples),
    .count(sat_count)
  );

endmodule
