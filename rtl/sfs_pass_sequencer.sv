// Pass sequencer
module sfs_pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        seed_start,
  input  logic        continue_pass,
  input  logic [7:0]  west_tag,
  input  logic [4:0]  pass_index,
  input  logic        idle_long,
  input  logic        pass_running,
  output logic        pass_full,
  output logic        store_valid,
  output logic [13:0] beat_number,
  output logic        field_start,
  output logic        pass_done,
  output logic        proto_err,
  output logic        gap_err,
  output logic        seq_err,
  output logic        store_invalid,
  output logic        subframe_done
);

  localparam logic [4:0] MEASURE_INDEX = 5'(sfs_pkg::MEASURE_PASS);
  localparam logic [13:0] SECOND_LAST_BEAT = 14'(sfs_pkg::PASS_BEATS - 2);

  logic [13:0] beat_count;
  logic        start_q;
  logic        continue_q;
  logic [5:0]  expected_index;
  logic        measure_pass;
  logic        last_beat;
  logic        out_of_order;

  // Keep the beat-number compare as its own net
  // Synthesis would otherwise fold the port's index compare into its deep
  // cone, and the port's late arrival would then pass every level of it.
  (* keep *) logic near_end;

  // Count beats of the pass
  // The counter takes each beat one cycle late, so the port drives two flags
  // instead of the counter's 14 bits. beat_number is the number of the beat in
  // the west input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      start_q <= 1'b0;
      continue_q <= 1'b0;
    end else begin
      beat_count <= beat_number;
      start_q <= start;
      continue_q <= continue_pass;
    end
  end

  assign beat_number = start_q ? 14'd0 : (continue_q ? beat_count + 14'd1 : beat_count);

  // Derive pass flags from the running pass
  // A beat that continues a pass carries the index of the last beat received,
  // so the flags of the pass's last beat need no compare on the port.
  assign near_end = (beat_number == SECOND_LAST_BEAT);
  assign measure_pass = (pass_index == MEASURE_INDEX);
  // Form the successor in six bits
  // After index 31 the successor is 32, which no index matches.
  assign expected_index = measure_pass ? 6'd0 : {1'b0, pass_index} + 6'd1;
  assign last_beat = continue_pass && near_end;

  // Flags of a pass start
  assign field_start = seed_start && west_tag[5];
  assign out_of_order = (west_tag[4:0] > MEASURE_INDEX) || (pass_running && ({1'b0, west_tag[4:0]} != expected_index));

  // Note a full pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_full <= 1'b0;
    end else if (start) begin
      pass_full <= 1'b0;
    end else if (continue_pass) begin
      pass_full <= near_end;
    end
  end

  // Set the store-valid flag after a whole measure pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (last_beat && measure_pass) begin
      store_valid <= 1'b1;
    end
  end

  // Report the finished pass to the gain unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= last_beat;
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
      subframe_done <= last_beat && measure_pass;
    end
  end

endmodule
