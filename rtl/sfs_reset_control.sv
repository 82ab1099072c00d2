// Core reset distribution
module sfs_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       rst_core_n,
  output logic       rst_late_n,
  output logic [3:0] slice_rst_n
);

  logic       sync_rst_n;
  logic [2:0] release_delay;

  // Sample both edges of the reset
  sfs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(sync_rst_n)
  );

  // Bypass the synchronizer in scan mode
  assign rst_core_n = scan_mode ? rst_n : sync_rst_n;

  // Drive each slice from its own register
  // The keep attribute stops synthesis from merging the four copies, which are
  // placed next to their slices.
  for (genvar k = 0; k < 4; k++) begin : g_slice_reset
    logic slice_reset_q;

    (* keep *) always_ff @(posedge clk) begin
      slice_reset_q <= rst_core_n;
    end

    assign slice_rst_n[k] = slice_reset_q;
  end

  // Delay the release for the port-side logic
  // The slices leave reset two cycles after the top, so the west input
  // register and the loader are held three cycles longer to make the first
  // accepted beat reach all four lanes.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[1:0], 1'b1};
    end
  end

  assign rst_late_n = rst_core_n & release_delay[2];

endmodule
