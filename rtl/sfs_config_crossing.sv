// Configuration crossing to the core clock
module sfs_config_crossing (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        config_write,
  input  logic        nw_enable,
  input  logic [15:0] init_gain,
  input  logic [5:0]  out_exp,
  input  logic [31:0] rng_seed,
  input  logic [15:0] nw_factor,
  input  logic [2:0]  nw_band,
  input  logic [31:0] win_red,
  input  logic [31:0] win_green,
  input  logic [31:0] win_blue,
  output logic        config_pending,
  input  logic        clk,
  input  logic        count_rst_n,
  input  logic        core_rst_n,
  output logic        cfg_offer,
  input  logic        cfg_take,
  output logic [15:0] cfg_init_gain,
  output logic [5:0]  cfg_out_exp,
  output logic [31:0] cfg_rng_seed,
  output logic        cfg_nw_enable,
  output logic [15:0] cfg_nw_factor,
  output logic [2:0]  cfg_nw_band,
  output logic [31:0] cfg_win_red,
  output logic [31:0] cfg_win_green,
  output logic [31:0] cfg_win_blue
);

  logic dirty;
  logic request;
  logic acknowledge_seen;
  logic config_lost_seen;
  logic start;

  logic request_seen;
  logic acknowledge;
  logic config_lost;
  logic take;

  // Synchronize the acknowledge and the lost flag into pclk
  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_config_lost_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(config_lost),
    .q(config_lost_seen)
  );

  // Start a transfer once the previous acknowledge has fallen
  assign start = !request && !acknowledge_seen && (dirty || config_lost_seen);

  // A write in the cycle of a start keeps dirty set, so a second transfer carries it
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      dirty <= 1'b1;
      request <= 1'b0;
    end else begin
      dirty <= config_write || (dirty && !start);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  assign config_pending = dirty || config_lost_seen || (request && !acknowledge_seen);

  // Hold the configuration while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      cfg_nw_enable <= nw_enable;
      cfg_init_gain <= init_gain;
      cfg_out_exp <= out_exp;
      cfg_rng_seed <= rng_seed;
      cfg_nw_factor <= nw_factor;
      cfg_nw_band <= nw_band;
      cfg_win_red <= win_red;
      cfg_win_green <= win_green;
      cfg_win_blue <= win_blue;
    end
  end

  // Synchronize the request into clk
  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(count_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Offer the configuration until the core takes it
  assign cfg_offer = request_seen && !acknowledge && core_rst_n;
  assign take = cfg_offer && cfg_take;

  // The handshake runs on count_rst_n, so a core reset leaves it in place. The
  // offer is withdrawn while the core is in reset and returns when it leaves.
  // The lost flag is set during the reset and cleared only by a take, so a
  // transfer that the core had taken before its reset is followed by another.
  // A presetn reaches this side through count_rst_n within three clk cycles,
  // well before the pclk side drops the request, so the offer is gone first.
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      acknowledge <= 1'b0;
      config_lost <= 1'b1;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      config_lost <= !core_rst_n || (config_lost && !take);
    end
  end

endmodule
