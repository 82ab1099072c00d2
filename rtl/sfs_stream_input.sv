// West input register and pass starts
module sfs_stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic [5:0]   west_exp,
  input  logic [7:0]   west_tag,
  input  logic         store_valid,
  input  logic         pass_full,
  input  logic [23:0]  beat_phase,
  output logic         start,
  output logic         seed_start,
  output logic         continue_pass,
  output logic [4:0]   pass_index,
  output logic         pass_running,
  output logic         idle_long,
  output logic         idle_48,
  output logic [3:0]   lane_valid,
  output logic [127:0] lane_data,
  output logic [23:0]  lane_exp,
  output logic [31:0]  lane_tag,
  output logic [23:0]  lane_phase,
  output logic         beat_valid,
  output logic [7:0]   beat_tag,
  output logic         beat_dropped
);

  logic [7:0]  idle_count;
  logic [4:0]  previous_index;
  logic        have_previous;
  logic        accept;
  logic        index_match;
  logic        seed_index;
  logic        forced_start;
  logic        index_start;
  logic        running_on;
  logic [7:0]  effective_tag;
  logic [31:0] west_lane_data [2];
  logic [5:0]  west_exp_q;
  logic [7:0]  west_tag_q;
  logic [63:0] east_data_q;
  logic        transport_valid;
  logic [63:0] transport_data;
  logic [5:0]  transport_exp;
  logic [7:0]  transport_tag;
  logic [11:0] transport_phase;

  // Combine the registered terms of the decision
  // The port then passes only the index compare and two gates. A running pass
  // always has a previous beat, so a beat that continues it carries its index.
  assign forced_start = rst_n && (idle_long || pass_full);
  assign index_start = rst_n && have_previous;
  assign running_on = rst_n && pass_running && !idle_long && !pass_full;

  // Decide start and acceptance
  assign index_match = (west_tag[4:0] == previous_index);
  assign start = west_valid && (forced_start || (index_start && !index_match));
  assign continue_pass = west_valid && running_on && index_match;
  assign accept = start || continue_pass;
  assign pass_index = previous_index;

  // Decide the start of a seed pass without the index compare
  // For index 0 the index changes exactly when the previous index is not 0.
  assign seed_index = (west_tag[4:0] == 5'd0);
  assign seed_start = west_valid && seed_index && (forced_start || (index_start && (previous_index != 5'd0)));

  // Idle flags
  assign idle_long = idle_count[7];
  assign idle_48 = (idle_count >= 8'd48);

  // Count idle cycles and remember the last index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      previous_index <= '0;
      have_previous <= 1'b0;
      pass_running <= 1'b0;
    end else begin
      if (west_valid) begin
        idle_count <= '0;
        previous_index <= west_tag[4:0];
        have_previous <= 1'b1;
      end else if (!idle_long) begin
        idle_count <= idle_count + 8'd1;
      end
      if (start) begin
        pass_running <= 1'b1;
      end
    end
  end

  // Force the first-subframe bit while the store is not valid
  assign effective_tag = {west_tag[7:6], west_tag[5] | !store_valid, west_tag[4:0]};

  // West input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    west_lane_data[0] <= west_data[31:0];
    west_lane_data[1] <= west_data[63:32];
    west_exp_q <= west_exp;
    west_tag_q <= effective_tag;
    beat_tag <= west_tag;
    east_data_q <= west_data[127:64];
  end

  // Count every beat that is not accepted, reset or not
  always_ff @(posedge clk) begin
    beat_dropped <= west_valid && !accept;
  end

  // Transport register of the east lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_data <= east_data_q;
    transport_exp <= west_exp_q;
    transport_tag <= west_tag_q;
    transport_phase <= beat_phase[23:12];
  end

  // Lanes as the slices see them
  assign lane_valid = {transport_valid, transport_valid, beat_valid, beat_valid};
  assign lane_data = {transport_data, west_lane_data[1], west_lane_data[0]};
  assign lane_exp = {transport_exp, transport_exp, west_exp_q, west_exp_q};
  assign lane_tag = {transport_tag, transport_tag, west_tag_q, west_tag_q};
  assign lane_phase = {transport_phase, beat_phase[11:0]};

endmodule
