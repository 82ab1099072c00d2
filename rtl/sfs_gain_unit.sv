// Intensity sum and gain unit
module sfs_gain_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  sum_valid,
  input  logic [63:0] sum_data,
  input  logic        pass_done,
  input  logic [4:0]  pass_done_index,
  input  logic [23:0] tsum,
  output logic [15:0] gain,
  output logic [15:0] scale,
  output logic [31:0] isum,
  output logic        gain_ready,
  output logic        gain_hold
);

  typedef enum logic [2:0] {
    IDLE,
    ADD,
    CHECK,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  sum_valid_q;
  logic [63:0] sum_data_q;
  logic [3:0]  half_seen;
  logic [3:0]  have_sum;
  logic [15:0] low_half [4];
  logic [29:0] slice_sum [4];
  logic [31:0] pair_sum [2];
  logic        want_update;
  logic [23:0] tsum_q;
  logic [5:0]  count;
  logic        gain_saturated;
  logic        scale_saturated;
  logic [23:0] gain_remainder;
  logic [31:0] gain_dividend;
  logic [24:0] gain_shifted;
  logic [25:0] gain_difference;
  logic        gain_bit;
  logic [1:0]  quotient_pair;
  logic [31:0] scale_remainder;
  logic [15:0] scale_dividend;
  logic [32:0] scale_shifted;
  logic [33:0] scale_difference;
  logic [15:0] scale_quotient;
  logic [17:0] root_remainder;
  logic [19:0] root_shifted;
  logic [20:0] root_difference;
  logic [15:0] root;

  // Capture the slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= '0;
    end else begin
      sum_valid_q <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_data_q <= sum_data;
  end

  // Collect each slice's sum, low half first
  for (genvar k = 0; k < 4; k++) begin : g_collect
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_seen[k] <= 1'b0;
        have_sum[k] <= 1'b0;
      end else if (sum_valid_q[k]) begin
        half_seen[k] <= !half_seen[k];
        have_sum[k] <= half_seen[k];
      end else if (state == IDLE && (&have_sum)) begin
        have_sum[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid_q[k]) begin
        if (half_seen[k]) begin
          slice_sum[k] <= {sum_data_q[16*k +: 14], low_half[k]};
        end else begin
          low_half[k] <= sum_data_q[16*k +: 16];
        end
      end
    end
  end

  // Note which passes update the gain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_update <= 1'b0;
    end else if (pass_done) begin
      want_update <= (pass_done_index != 5'd0);
    end
  end

  // Divider step for the gain
  assign gain_shifted = {gain_remainder, gain_dividend[31]};
  assign gain_difference = {1'b0, gain_shifted} - {2'b00, tsum_q};
  assign gain_bit = gain_saturated || !gain_difference[25];

  // Divider step for the scale
  assign scale_shifted = {scale_remainder, scale_dividend[15]};
  assign scale_difference = {1'b0, scale_shifted} - {2'b00, isum};

  // Square root step on two quotient bits
  assign root_shifted = {root_remainder, quotient_pair};
  assign root_difference = {1'b0, root_shifted} - {3'b000, root, 2'b01};

  // Sequence the update
  // The root takes two quotient bits every second cycle while the divider
  // still runs, so both finish one cycle apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      isum <= '0;
      gain <= '0;
      scale <= '0;
      gain_ready <= 1'b0;
      gain_hold <= 1'b0;
    end else begin
      gain_ready <= 1'b0;
      gain_hold <= 1'b0;
      case (state)
        IDLE: begin
          if (&have_sum) begin
            state <= ADD;
          end
        end
        ADD: begin
          isum <= pair_sum[0] + pair_sum[1];
          state <= CHECK;
        end
        CHECK: begin
          count <= '0;
          if (!want_update) begin
            state <= IDLE;
          end else if (isum == 32'd0 || tsum_q == 24'd0) begin
            gain_hold <= 1'b1;
            state <= IDLE;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          count <= count + 6'd1;
          if (count == 6'd32) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          gain <= root;
          scale <= scale_saturated ? 16'hFFFF : scale_quotient;
          gain_ready <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        pair_sum[0] <= 32'(slice_sum[0]) + 32'(slice_sum[1]);
        pair_sum[1] <= 32'(slice_sum[2]) + 32'(slice_sum[3]);
        tsum_q <= tsum;
      end
      CHECK: begin
        gain_saturated <= ({8'd0, isum[31:16]} >= tsum_q);
        scale_saturated <= ({12'd0, tsum_q[23:4]} >= isum);
        gain_remainder <= {8'd0, isum[31:16]};
        gain_dividend <= {isum[15:0], 16'd0};
        scale_remainder <= {12'd0, tsum_q[23:4]};
        scale_dividend <= {tsum_q[3:0], 12'd0};
        root_remainder <= '0;
        root <= '0;
      end
      RUN: begin
        if (count < 6'd32) begin
          if (!gain_difference[25]) begin
            gain_remainder <= gain_difference[23:0];
          end else begin
            gain_remainder <= gain_shifted[23:0];
          end
          gain_dividend <= {gain_dividend[30:0], 1'b0};
          quotient_pair <= {quotient_pair[0], gain_bit};
        end
        if (count < 6'd16) begin
          if (!scale_difference[33]) begin
            scale_remainder <= scale_difference[31:0];
          end else begin
            scale_remainder <= scale_shifted[31:0];
          end
          scale_quotient <= {scale_quotient[14:0], !scale_difference[33]};
          scale_dividend <= {scale_dividend[14:0], 1'b0};
        end
        if (count != 6'd0 && !count[0]) begin
          if (!root_difference[20]) begin
            root_remainder <= root_difference[17:0];
            root <= {root[14:0], 1'b1};
          end else begin
            root_remainder <= root_shifted[17:0];
            root <= {root[14:0], 1'b0};
          end
        end
      end
      default: begin
      end
    endcase
  end

endmodule
