// Status snapshot to the APB clock
module sfs_status_crossing (
  input  logic        clk,
  input  logic        count_rst_n,
  input  logic        core_rst_n,
  input  logic [9:0]  status_event,
  input  logic [8:0]  core_state,
  input  logic [31:0] drop_count,
  input  logic [31:0] sat_count,
  input  logic [15:0] core_gain,
  input  logic [15:0] core_scale,
  input  logic [31:0] core_isum,
  input  logic        pclk,
  input  logic        apb_rst_n,
  output logic [9:0]  event_set,
  output logic [8:0]  state_seen,
  output logic [31:0] drop_count_seen,
  output logic [31:0] sat_count_seen,
  output logic [15:0] gain_seen,
  output logic [15:0] scale_seen,
  output logic [31:0] isum_seen
);

  logic        request;
  logic        acknowledge_seen;
  logic        copy;

  logic        request_seen;
  logic        acknowledge;
  logic        capture;
  logic [9:0]  event_now;
  logic [9:0]  event_pending;
  logic [9:0]  event_hold;
  logic [8:0]  state_hold;
  logic [31:0] drop_count_hold;
  logic [31:0] sat_count_hold;
  logic [15:0] gain_hold;
  logic [15:0] scale_hold;
  logic [31:0] isum_hold;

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

  assign capture = request_seen && !acknowledge;

  // Take CORE_RESET and STATE[0] from the core reset itself
  assign event_now = {!core_rst_n, status_event[8:0]};

  // Collect events between captures
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      acknowledge <= 1'b0;
      event_pending <= '0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      event_pending <= capture ? '0 : (event_pending | event_now);
    end
  end

  // Capture the snapshot
  always_ff @(posedge clk) begin
    if (capture) begin
      event_hold <= event_pending | event_now;
      state_hold <= {core_state[8:2], 1'b0, !core_rst_n};
      drop_count_hold <= drop_count;
      sat_count_hold <= sat_count;
      gain_hold <= core_gain;
      scale_hold <= core_scale;
      isum_hold <= core_isum;
    end
  end

  // Synchronize the acknowledge into pclk
  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign copy = request && acknowledge_seen;

  // Request a new snapshot as soon as the previous handshake has closed
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (copy) begin
      request <= 1'b0;
    end
  end

  // Copy the snapshot into the readable registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state_seen <= '0;
      drop_count_seen <= '0;
      sat_count_seen <= '0;
      gain_seen <= '0;
      scale_seen <= '0;
      isum_seen <= '0;
    end else if (copy) begin
      state_seen <= state_hold;
      drop_count_seen <= drop_count_hold;
      sat_count_seen <= sat_count_hold;
      gain_seen <= gain_hold;
      scale_seen <= scale_hold;
      isum_seen <= isum_hold;
    end
  end

  assign event_set = copy ? event_hold : '0;

endmodule
