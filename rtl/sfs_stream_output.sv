// East output register and tag delay line
module sfs_stream_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [7:0]   beat_tag,
  input  logic [5:0]   out_exp,
  input  logic [3:0]   slice_out_valid,
  input  logic [127:0] slice_out_data,
  input  logic [3:0]   stat_sat,
  output logic         east_valid,
  output logic [127:0] east_data,
  output logic [5:0]   east_exp,
  output logic [7:0]   east_tag,
  output logic [2:0]   sat_samples
);

  // Stages between the west input register and the east output register
  localparam int LINE_STAGES = 46;

  logic [LINE_STAGES-1:0] valid_line;
  logic [7:0]             tag_line [LINE_STAGES];
  logic [5:0]             line_busy;
  logic                   line_clk;
  logic [1:0]             transport_valid;
  logic [63:0]            transport_data;
  logic [3:0]             lane_valid;
  logic [127:0]           lane_data;
  logic [3:0]             stat_sat_q;

  // Delay the valid flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LINE_STAGES-2:0], beat_valid};
    end
  end

  // Run the tag line only while it holds a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= '0;
    end else if (beat_valid) begin
      line_busy <= 6'(LINE_STAGES);
    end else if (line_busy != 6'd0) begin
      line_busy <= line_busy - 6'd1;
    end
  end

  sfs_clock_gate u_line_gate (
    .clk(clk),
    .enable(beat_valid || (line_busy != 6'd0) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    tag_line[0] <= beat_tag;
    for (int i = 1; i < LINE_STAGES; i++) begin
      tag_line[i] <= tag_line[i-1];
    end
  end

  // Transport register of the west slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= slice_out_valid[1:0];
    end
  end

  always_ff @(posedge clk) begin
    transport_data <= slice_out_data[63:0];
  end

  assign lane_valid = {slice_out_valid[3:2], transport_valid};
  assign lane_data = {slice_out_data[127:64], transport_data};

  // East output register, zero between beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_exp <= '0;
      east_tag <= '0;
      east_data <= '0;
    end else begin
      east_valid <= valid_line[LINE_STAGES-1];
      east_exp <= valid_line[LINE_STAGES-1] ? out_exp : 6'd0;
      east_tag <= valid_line[LINE_STAGES-1] ? tag_line[LINE_STAGES-1] : 8'd0;
      for (int k = 0; k < 4; k++) begin
        east_data[32*k +: 32] <= lane_valid[k] ? lane_data[32*k +: 32] : 32'd0;
      end
    end
  end

  // Count saturated samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_sat_q <= '0;
      sat_samples <= '0;
    end else begin
      stat_sat_q <= stat_sat;
      sat_samples <= 3'(stat_sat_q[0]) + 3'(stat_sat_q[1]) + 3'(stat_sat_q[2]) + 3'(stat_sat_q[3]);
    end
  end

endmodule
