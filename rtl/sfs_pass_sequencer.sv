// Pass sequencer
module sfs_pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        accept,
  input  logic [7:0]  west_tag,
  input  logic        idle_long,
  input  logic        pass_running,
  output logic        pass_full,
  output logic        store_valid,
  output logic [13:0] beat_number,
  output logic        field_start,
  output logic        pass_done,
  output logic [4:0]  pass_done_index,
  output logic        proto_err,
  output logic        gap_err,
  output logic        seq_err,
  output logic        store_invalid,
  output logic        subframe_done
);

  localparam logic [4:0] MEASURE_INDEX = 5'(sfs_pkg::MEASURE_PASS);
  localparam logic [13:0] SECOND_LAST_BEAT = 14'(sfs_pkg::PASS_BEATS - 2);

  logic [4:0] expected_index;
  logic       last_beat;
  logic       measure_beat;
  logic       out_of_order;

  assign last_beat = accept && !start && (beat_number == SECOND_LAST_BEAT);
  assign measure_beat = (west_tag[4:0] == MEASURE_INDEX);
  assign field_start = start && (west_tag[4:0] == 5'd0) && west_tag[5];
  assign out_of_order = (west_tag[4:0] > MEASURE_INDEX) || (pass_running && (west_tag[4:0] != expected_index));

  // Count beats of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_number <= '0;
      pass_full <= 1'b0;
      expected_index <= '0;
    end else if (accept) begin
      beat_number <= start ? 14'd0 : beat_number + 14'd1;
      pass_full <= last_beat;
      if (start) begin
        expected_index <= measure_beat ? 5'd0 : west_tag[4:0] + 5'd1;
      end
    end
  end

  // Set the store-valid flag after a whole measure pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (last_beat && measure_beat) begin
      store_valid <= 1'b1;
    end
  end

  // Report the finished pass to the gain unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      pass_done_index <= '0;
    end else begin
      pass_done <= last_beat;
      if (last_beat) begin
        pass_done_index <= west_tag[4:0];
      end
    end
  end

  // Status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_err <= 1'b0;
      gap_err <= 1'b0;
      seq_err <= 1'b0;
      store_invalid <= 1'b0;
      subframe_done <= 1'b0;
    end else begin
      proto_err <= start && pass_running && !pass_full;
      gap_err <= start && !idle_long;
      seq_err <= start && out_of_order;
      store_invalid <= start && !store_valid && !west_tag[5];
      subframe_done <= last_beat && measure_beat;
    end
  end

endmodule
