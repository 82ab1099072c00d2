// APB register file
module sfs_apb_registers (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        nw_enable,
  output logic [15:0] init_gain,
  output logic [5:0]  out_exp,
  output logic [31:0] rng_seed,
  output logic [15:0] nw_factor,
  output logic [2:0]  nw_band,
  output logic [31:0] win_red,
  output logic [31:0] win_green,
  output logic [31:0] win_blue,
  output logic        config_write,
  input  logic        config_pending,
  input  logic [9:0]  event_set,
  input  logic [8:0]  state_seen,
  input  logic [31:0] drop_count,
  input  logic [31:0] sat_count,
  input  logic [15:0] gain,
  input  logic [15:0] scale,
  input  logic [31:0] isum
);

  localparam logic [31:0] ID_VALUE = sfs_pkg::NOISE_WINDOW ? 32'h5346_5342 : 32'h5346_5341;

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_INIT_GAIN    = 10'h004;
  localparam logic [9:0] ADDR_OUT_EXP      = 10'h005;
  localparam logic [9:0] ADDR_RNG_SEED     = 10'h006;
  localparam logic [9:0] ADDR_STATE        = 10'h007;
  localparam logic [9:0] ADDR_DROP_COUNT   = 10'h008;
  localparam logic [9:0] ADDR_SAT_COUNT    = 10'h009;
  localparam logic [9:0] ADDR_GAIN         = 10'h00A;
  localparam logic [9:0] ADDR_SCALE        = 10'h00B;
  localparam logic [9:0] ADDR_ISUM         = 10'h00C;
  localparam logic [9:0] ADDR_NW_FACTOR    = 10'h010;
  localparam logic [9:0] ADDR_NW_BAND      = 10'h011;
  localparam logic [9:0] ADDR_NW_WIN_RED   = 10'h012;
  localparam logic [9:0] ADDR_NW_WIN_GREEN = 10'h013;
  localparam logic [9:0] ADDR_NW_WIN_BLUE  = 10'h014;

  logic [9:0]  word;
  logic        access;
  logic        write_access;
  logic        mapped;
  logic        read_only;
  logic        config_address;
  logic        error;
  logic        write_enable;
  logic [31:0] write_mask;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic [9:0]  status;
  logic [9:0]  status_clear;
  logic [9:0]  irq_enable;
  logic        register_clk;

  assign word = apb_paddr[11:2];

  // Decode the first cycle of the access phase
  assign access = apb_psel && apb_penable && !apb_pready;
  assign write_access = access && apb_pwrite;

  assign mapped = (word <= ADDR_ISUM) || ((word >= ADDR_NW_FACTOR) && (word <= ADDR_NW_WIN_BLUE));

  always_comb begin
    case (word)
      ADDR_ID,
      ADDR_STATE,
      ADDR_DROP_COUNT,
      ADDR_SAT_COUNT,
      ADDR_GAIN,
      ADDR_SCALE,
      ADDR_ISUM: read_only = 1'b1;
      default: read_only = 1'b0;
    endcase
  end

  // Revision B registers take no write in revision A, so they start no transfer there
  always_comb begin
    case (word)
      ADDR_CTRL,
      ADDR_INIT_GAIN,
      ADDR_OUT_EXP,
      ADDR_RNG_SEED: config_address = 1'b1;
      ADDR_NW_FACTOR,
      ADDR_NW_BAND,
      ADDR_NW_WIN_RED,
      ADDR_NW_WIN_GREEN,
      ADDR_NW_WIN_BLUE: config_address = sfs_pkg::NOISE_WINDOW;
      default: config_address = 1'b0;
    endcase
  end

  assign error = !mapped || (apb_pwrite && read_only);
  assign write_enable = write_access && !error;
  assign config_write = write_enable && config_address;

  // Select the read value
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = nw_enable;
      ADDR_STATUS: read_value[9:0] = status;
      ADDR_IRQ_ENABLE: read_value[9:0] = irq_enable;
      ADDR_INIT_GAIN: read_value[15:0] = init_gain;
      ADDR_OUT_EXP: read_value[5:0] = out_exp;
      ADDR_RNG_SEED: read_value = rng_seed;
      ADDR_STATE: read_value[8:0] = {state_seen[8:2], config_pending, state_seen[0]};
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_SAT_COUNT: read_value = sat_count;
      ADDR_GAIN: read_value[15:0] = gain;
      ADDR_SCALE: read_value[15:0] = scale;
      ADDR_ISUM: read_value = isum;
      ADDR_NW_FACTOR: read_value[15:0] = nw_factor;
      ADDR_NW_BAND: read_value[2:0] = nw_band;
      ADDR_NW_WIN_RED: read_value = win_red;
      ADDR_NW_WIN_GREEN: read_value = win_green;
      ADDR_NW_WIN_BLUE: read_value = win_blue;
      default: read_value = '0;
    endcase
  end

  // Merge the write data by byte strobe
  assign write_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign write_value = (read_value & ~write_mask) | (apb_pwdata & write_mask);

  // Gate the writable registers
  sfs_clock_gate u_register_gate (
    .clk(pclk),
    .enable(write_access || !rst_n),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      init_gain <= 16'h0100;
      out_exp <= '0;
      rng_seed <= 32'd1;
    end else if (write_enable) begin
      case (word)
        ADDR_IRQ_ENABLE: irq_enable <= write_value[9:0];
        ADDR_INIT_GAIN: init_gain <= write_value[15:0];
        ADDR_OUT_EXP: out_exp <= write_value[5:0];
        ADDR_RNG_SEED: rng_seed <= write_value;
        default: ;
      endcase
    end
  end

  // Noise-window registers
  if (sfs_pkg::NOISE_WINDOW) begin : g_noise_window
    always_ff @(posedge register_clk) begin
      if (!rst_n) begin
        nw_enable <= 1'b0;
        nw_factor <= 16'h0100;
        nw_band <= '0;
        win_red <= 32'hFF00_FF00;
        win_green <= 32'hFF00_FF00;
        win_blue <= 32'hFF00_FF00;
      end else if (write_enable) begin
        case (word)
          ADDR_CTRL: nw_enable <= write_value[0];
          ADDR_NW_FACTOR: nw_factor <= write_value[15:0];
          ADDR_NW_BAND: nw_band <= write_value[2:0];
          ADDR_NW_WIN_RED: win_red <= write_value;
          ADDR_NW_WIN_GREEN: win_green <= write_value;
          ADDR_NW_WIN_BLUE: win_blue <= write_value;
          default: ;
        endcase
      end
    end
  end else begin : g_no_noise_window
    assign nw_enable = 1'b0;
    assign nw_factor = '0;
    assign nw_band = '0;
    assign win_red = '0;
    assign win_green = '0;
    assign win_blue = '0;
  end

  // Update STATUS
  assign status_clear = (write_enable && (word == ADDR_STATUS)) ? (apb_pwdata[9:0] & write_mask[9:0]) : '0;

  // An event wins over a clear of the same bit in the same cycle
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | event_set;
    end
  end

  // Complete the access in its second cycle
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      irq <= 1'b0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && error;
      apb_prdata <= (access && !apb_pwrite && !error) ? read_value : '0;
      irq <= |(status & irq_enable);
    end
  end

endmodule
