// Parameter broadcast to the slices
module sfs_cfg_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle_48,
  input  logic        cfg_offer,
  output logic        cfg_take,
  input  logic [15:0] cfg_init_gain,
  input  logic [5:0]  cfg_out_exp,
  input  logic [31:0] cfg_rng_seed,
  input  logic        cfg_nw_enable,
  input  logic [15:0] cfg_nw_factor,
  input  logic [2:0]  cfg_nw_band,
  input  logic [31:0] cfg_win_red,
  input  logic [31:0] cfg_win_green,
  input  logic [31:0] cfg_win_blue,
  input  logic        gain_ready,
  input  logic [15:0] gain,
  input  logic [15:0] scale,
  output logic        cfg_pending,
  output logic [5:0]  out_exp,
  output logic [31:0] rng_seed,
  output logic        bus_valid,
  output logic [3:0]  bus_addr,
  output logic [15:0] bus_data
);

  // Revision A sends INIT_GAIN alone, revision B also its window words
  localparam logic [3:0] LAST_CONFIG_WORD = sfs_pkg::NOISE_WINDOW ? 4'd9 : 4'd0;

  logic        taken;
  logic        gain_pending;
  logic        config_pending;
  logic        sending;
  logic        sending_gain;
  logic [3:0]  word_index;
  logic        last_word;
  logic [15:0] init_gain;
  logic [3:0]  config_addr;
  logic [15:0] config_data;

  // Take an offer once the lanes have drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_take <= 1'b0;
      taken <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      cfg_take <= cfg_offer && !taken && !cfg_take && idle_48 && !sending && !gain_pending && !config_pending;
      taken <= cfg_take || (taken && cfg_offer);
      cfg_pending <= cfg_offer && !taken && !cfg_take;
    end
  end

  // Copy the configuration in the take cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_gain <= 16'h0100;
      out_exp <= '0;
      rng_seed <= 32'd1;
    end else if (cfg_take) begin
      init_gain <= cfg_init_gain;
      out_exp <= cfg_out_exp;
      rng_seed <= cfg_rng_seed;
    end
  end

  if (sfs_pkg::NOISE_WINDOW) begin : g_window
    logic        nw_enable;
    logic [15:0] nw_factor;
    logic [2:0]  nw_band;
    logic [31:0] window [3];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nw_enable <= 1'b0;
        nw_factor <= 16'h0100;
        nw_band <= '0;
        window[0] <= 32'hFF00FF00;
        window[1] <= 32'hFF00FF00;
        window[2] <= 32'hFF00FF00;
      end else if (cfg_take) begin
        nw_enable <= cfg_nw_enable;
        nw_factor <= cfg_nw_factor;
        nw_band <= cfg_nw_band;
        window[0] <= cfg_win_red;
        window[1] <= cfg_win_green;
        window[2] <= cfg_win_blue;
      end
    end

    // Select the configuration word
    always_comb begin
      config_addr = (word_index == 4'd0) ? 4'd0 : word_index + 4'd2;
      case (word_index)
        4'd1: config_data = {15'd0, nw_enable};
        4'd2: config_data = nw_factor;
        4'd3: config_data = {13'd0, nw_band};
        4'd4: config_data = window[0][15:0];
        4'd5: config_data = window[0][31:16];
        4'd6: config_data = window[1][15:0];
        4'd7: config_data = window[1][31:16];
        4'd8: config_data = window[2][15:0];
        4'd9: config_data = window[2][31:16];
        default: config_data = init_gain;
      endcase
    end
  end else begin : g_no_window
    assign config_addr = 4'd0;
    assign config_data = init_gain;
  end

  // Queue the two kinds of transfer
  // A new gain waits for a configuration burst already under way, and goes
  // first when both are waiting.
  assign last_word = sending_gain ? (word_index == 4'd1) : (word_index == LAST_CONFIG_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_pending <= 1'b0;
      config_pending <= 1'b0;
      sending <= 1'b0;
      sending_gain <= 1'b0;
      word_index <= '0;
      bus_valid <= 1'b0;
    end else begin
      if (gain_ready) begin
        gain_pending <= 1'b1;
      end
      if (cfg_take) begin
        config_pending <= 1'b1;
      end
      bus_valid <= sending;
      if (sending) begin
        word_index <= word_index + 4'd1;
        if (last_word) begin
          sending <= 1'b0;
        end
      end else if (gain_pending) begin
        sending <= 1'b1;
        sending_gain <= 1'b1;
        word_index <= '0;
        gain_pending <= 1'b0;
      end else if (config_pending) begin
        sending <= 1'b1;
        sending_gain <= 1'b0;
        word_index <= '0;
        config_pending <= 1'b0;
      end
    end
  end

  // Drive the bus from registers
  always_ff @(posedge clk) begin
    if (sending_gain) begin
      bus_addr <= (word_index == 4'd0) ? 4'd1 : 4'd2;
      bus_data <= (word_index == 4'd0) ? gain : scale;
    end else begin
      bus_addr <= config_addr;
      bus_data <= config_data;
    end
  end

endmodule
