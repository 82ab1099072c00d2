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
  logic [31:0] slice_wide [4];
  logic [31:0] first_sum;
  logic [31:0] first_majority;
  logic [31:0] partial_majority;
  logic [31:0] first_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [16:0] partial_low;
  logic [15:0] sum_high [2];
  logic [15:0] sum_low;
  logic        sum_low_carry;
  logic        want_update;
  logic [23:0] tsum_q;
  logic [5:0]  count;
  logic        gain_saturated;
  logic        scale_saturated;
  logic [24:0] gain_remainder;
  logic [31:0] gain_dividend;
  logic [25:0] gain_shifted;
  logic [25:0] gain_operand;
  logic [25:0] gain_next;
  logic        gain_bit;
  logic [1:0]  quotient_pair;
  logic [32:0] scale_remainder;
  logic [15:0] scale_dividend;
  logic [33:0] scale_shifted;
  logic [33:0] scale_operand;
  logic [17:0] scale_low_next;
  logic [16:0] scale_high_next;
  logic [16:0] scale_low;
  logic        scale_carry;
  logic [15:0] scale_quotient;
  logic [17:0] root_remainder;
  logic [19:0] root_shifted;
  logic [18:0] root_upper;
  logic [18:0] root_upper_borrow;
  logic [18:0] root_upper_selected;
  logic [1:0]  root_low;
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

  for (genvar k = 0; k < 4; k++) begin : g_widen
    assign slice_wide[k] = 32'(slice_sum[k]);
  end

  // Note which passes update the gain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_update <= 1'b0;
    end else if (pass_done) begin
      want_update <= (pass_done_index != 5'd0);
    end
  end

  // Add the four slice sums in carry-save form
  // The IDLE cycle compresses the four sums to two and adds their low halves,
  // and ADD adds the high halves, so neither cycle carries a 32-bit chain.
  assign first_sum = slice_wide[0] ^ slice_wide[1] ^ slice_wide[2];
  assign first_majority = (slice_wide[0] & slice_wide[1]) | (slice_wide[0] & slice_wide[2]) |
                          (slice_wide[1] & slice_wide[2]);
  assign first_carry = {first_majority[30:0], 1'b0};
  assign partial_sum = first_sum ^ first_carry ^ slice_wide[3];
  assign partial_majority = (first_sum & first_carry) | (first_sum & slice_wide[3]) |
                            (first_carry & slice_wide[3]);
  assign partial_carry = {partial_majority[30:0], 1'b0};
  assign partial_low = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};

  // Non-restoring divider step for the gain
  // The remainder's sign from the previous step picks add or subtract, so the
  // new remainder goes straight to its register with no select behind the
  // carry chain. The quotient bit is the new sign, as in restoring division.
  assign gain_shifted = {gain_remainder, gain_dividend[31]};
  assign gain_operand = gain_remainder[24] ? {2'b00, tsum_q} : ~{2'b00, tsum_q};
  assign gain_next = gain_shifted + gain_operand + 26'(!gain_remainder[24]);
  assign gain_bit = gain_saturated || !gain_next[25];

  // Non-restoring divider step for the scale, over two cycles
  // The scale needs 16 steps in the 32 cycles of the run, so each step adds
  // its low 17 bits in an even cycle and its high 17 bits in the odd one.
  assign scale_shifted = {scale_remainder, scale_dividend[15]};
  assign scale_operand = scale_remainder[32] ? {2'b00, isum} : ~{2'b00, isum};
  assign scale_low_next = {1'b0, scale_shifted[16:0]} + {1'b0, scale_operand[16:0]} +
                          18'(!scale_remainder[32]);
  assign scale_high_next = scale_shifted[33:17] + scale_operand[33:17] + 17'(scale_carry);

  // Square root step on two quotient bits
  // The odd cycle before each step subtracts the root from the remainder for
  // either borrow, and the step then picks one by the two new quotient bits.
  assign root_shifted = {root_remainder, quotient_pair};
  assign root_low = quotient_pair - 2'b01;
  assign root_upper_selected = (quotient_pair == 2'b00) ? root_upper_borrow : root_upper;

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
          isum <= {sum_high[0] + sum_high[1] + 16'(sum_low_carry), sum_low};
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
        sum_high[0] <= partial_sum[31:16];
        sum_high[1] <= partial_carry[31:16];
        sum_low <= partial_low[15:0];
        sum_low_carry <= partial_low[16];
        tsum_q <= tsum;
      end
      CHECK: begin
        gain_saturated <= ({8'd0, isum[31:16]} >= tsum_q);
        scale_saturated <= ({12'd0, tsum_q[23:4]} >= isum);
        gain_remainder <= {9'd0, isum[31:16]};
        gain_dividend <= {isum[15:0], 16'd0};
        scale_remainder <= {13'd0, tsum_q[23:4]};
        scale_dividend <= {tsum_q[3:0], 12'd0};
        root_remainder <= '0;
        root <= '0;
      end
      RUN: begin
        if (count < 6'd32) begin
          gain_remainder <= gain_next[24:0];
          gain_dividend <= {gain_dividend[30:0], 1'b0};
          quotient_pair <= {quotient_pair[0], gain_bit};
        end

        // Scale step, low half then high half
        if (count < 6'd32 && !count[0]) begin
          scale_low <= scale_low_next[16:0];
          scale_carry <= scale_low_next[17];
        end
        if (count < 6'd32 && count[0]) begin
          scale_remainder <= {scale_high_next[15:0], scale_low};
          scale_quotient <= {scale_quotient[14:0], !scale_high_next[16]};
          scale_dividend <= {scale_dividend[14:0], 1'b0};
        end

        // Root step, differences first
        if (count < 6'd32 && count[0]) begin
          root_upper <= {1'b0, root_remainder} - {3'b000, root};
          root_upper_borrow <= {1'b0, root_remainder} + ~{3'b000, root};
        end
        if (count != 6'd0 && !count[0]) begin
          if (!root_upper_selected[18]) begin
            root_remainder <= {root_upper_selected[15:0], root_low};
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
