// ----------------------------------------------------------------------------
// hypothesis_lane.sv : path correlation of one hypothesis at a time
// ----------------------------------------------------------------------------

module hypothesis_lane
  import burst_rx_pkg::*;
  import phase_table_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Window frame at the address stage
  input  logic                frame_active,
  input  logic [4:0]          frame_index,
  input  logic [4:0]          frame_slot,
  input  logic                frame_written,
  input  logic                frame_first_round,

  // Same window frame four cycles later, at bin select
  input  logic [4:0]          word_index,

  // And five cycles later, at exponent alignment
  input  logic [3:0]          align_shift,
  input  logic [3:0]          align_shift_prev,

  // Search constants
  input  logic signed [10:0]  search_start_bin,
  input  logic signed [6:0]   search_drift,
  input  logic [127:0]        cache_samples,

  // Bank read
  output logic                rd_valid,
  output logic [4:0]          rd_slot,
  output logic [6:0]          rd_word,
  input  logic                rd_data_valid,
  input  logic [63:0]         rd_data,

  // Accumulator of the finished hypothesis
  output logic                result_valid,
  output logic signed [19:0]  result_acc_i,
  output logic signed [19:0]  result_acc_q
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic lane_clk;
  logic lane_enable;

  logic request_valid;
  logic delay1_valid;
  logic delay2_valid;
  logic delay3_valid;
  logic select_valid;
  logic align_valid;
  logic product_valid;
  logic rotate_valid;
  logic scale_valid;
  logic sign_valid;

  // Runs until the last result flag has been cleared again
  assign lane_enable = frame_active
                     | request_valid
                     | delay1_valid
                     | delay2_valid
                     | delay3_valid
                     | select_valid
                     | align_valid
                     | product_valid
                     | rotate_valid
                     | scale_valid
                     | sign_valid
                     | result_valid;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // ==========================================================================
  // Path address
  // ==========================================================================

  localparam logic [31:0] FRAME_SIGN = PREAMBLE ^ {PREAMBLE[30:0], 1'b0};

  logic [7:0]         hypothesis;
  logic signed [10:0] bin;
  logic [5:0]         fraction;
  logic signed [6:0]  drift;

  logic [7:0]         hypothesis_next;
  logic signed [10:0] bin_next;
  logic [5:0]         fraction_next;
  logic signed [7:0]  step;
  logic               in_range;

  assign drift = search_drift + $signed({1'b0, hypothesis[7:2]});

  always_comb begin
    hypothesis_next = hypothesis;
    step            = $signed({2'b00, fraction}) + 8'(drift);

    if (frame_index == 5'd0) begin
      if (frame_first_round) begin
        hypothesis_next = 8'(INDEX);
      end else begin
        hypothesis_next = hypothesis + 8'(LANES);
      end
      bin_next      = search_start_bin + $signed({9'd0, hypothesis_next[1:0]});
      fraction_next = 6'd32;
    end else begin
      bin_next      = bin + 11'($signed(step[7:6]));
      fraction_next = step[5:0];
    end
  end

  assign in_range = bin_next[10:9] == 2'b00;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis <= 8'd0;
      bin        <= 11'sd0;
      fraction   <= 6'd0;
    end else begin
      hypothesis <= hypothesis_next;
      bin        <= bin_next;
      fraction   <= fraction_next;
    end
  end

  // ==========================================================================
  // Bank request
  // ==========================================================================

  logic       request_zero;
  logic [1:0] request_lane;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      rd_valid      <= 1'b0;
      rd_slot       <= 5'd0;
      rd_word       <= 7'd0;
      request_zero  <= 1'b0;
      request_lane  <= 2'd0;
    end else begin
      request_valid <= frame_active;
      rd_valid      <= frame_active & (frame_index[4:1] != 4'd0) & frame_written & in_range;
      rd_slot       <= frame_slot;
      rd_word       <= bin_next[8:2];
      request_zero  <= ~(frame_written & in_range);
      request_lane  <= bin_next[1:0];
    end
  end

  // ==========================================================================
  // Wait for the bank word
  // ==========================================================================

  logic [2:0] request_control;
  logic [2:0] delay1_control;
  logic [2:0] delay2_control;
  logic [2:0] delay3_control;

  assign request_control = {request_zero, request_lane};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid   <= 1'b0;
      delay2_valid   <= 1'b0;
      delay3_valid   <= 1'b0;
      delay1_control <= 3'd0;
      delay2_control <= 3'd0;
      delay3_control <= 3'd0;
    end else begin
      delay1_valid   <= request_valid;
      delay2_valid   <= delay1_valid;
      delay3_valid   <= delay2_valid;
      delay1_control <= request_control;
      delay2_control <= delay1_control;
      delay3_control <= delay2_control;
    end
  end

  logic       word_zero;
  logic [1:0] word_lane;
  logic       word_cached;
  logic       word_load;
  logic       word_last;
  logic       word_sign;

  assign {word_zero, word_lane} = delay3_control;

  assign word_cached = word_index[4:1] == 4'd0;
  assign word_load   = word_index == 5'd1;
  assign word_last   = word_index == 5'd31;
  assign word_sign   = FRAME_SIGN[word_index];

  // ==========================================================================
  // Bin select
  // ==========================================================================

  logic [15:0] bank_sample;
  logic [15:0] cache_sample;
  logic [2:0]  cache_index;
  logic [15:0] sample;

  always_comb begin
    case (word_lane)
      2'd0:    bank_sample = rd_data[15:0];
      2'd1:    bank_sample = rd_data[31:16];
      2'd2:    bank_sample = rd_data[47:32];
      default: bank_sample = rd_data[63:48];
    endcase
  end

  // A hypothesis stays on its start bin over window frames 0 and 1, and the
  // address stage keeps this hypothesis for four more frames, so its own
  // start bin offset picks the cache entry.
  assign cache_index  = {word_index[0], hypothesis[1:0]};
  assign cache_sample = cache_samples[16*cache_index +: 16];

  // Unread bins and unwritten frames read as zero
  always_comb begin
    if (word_cached) begin
      sample = word_zero ? 16'd0 : cache_sample;
    end else begin
      sample = rd_data_valid ? bank_sample : 16'd0;
    end
  end

  // Lane input register. The bank word comes straight from the rotation
  // multiplexer, so only the bin select is placed ahead of this register.
  logic [15:0] select_sample;
  logic [15:0] select_sample_prev;
  logic        select_load;
  logic        select_restart;
  logic        select_last;
  logic        select_sign;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid       <= 1'b0;
      select_sample      <= 16'd0;
      select_sample_prev <= 16'd0;
      select_load        <= 1'b0;
      select_restart     <= 1'b0;
      select_last        <= 1'b0;
      select_sign        <= 1'b0;
    end else begin
      select_valid       <= delay3_valid;
      select_sample      <= sample;
      select_sample_prev <= select_sample;
      select_load        <= word_load;
      select_restart     <= word_cached;
      select_last        <= word_last;
      select_sign        <= word_sign;
    end
  end

  // ==========================================================================
  // Exponent alignment
  // ==========================================================================

  // Derotation phase r = m (2w - 1) mod 128 is tracked here instead of being
  // piped from the address stage. That stage starts the next hypothesis before
  // the last frames of this one arrive, so its drift is copied at frame 1.
  logic [5:0] drift_late;
  logic [6:0] align_phase;
  logic       align_restart;
  logic       align_last;
  logic       align_sign;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_late  <= 6'd0;
      align_phase <= 7'd0;
    end else if (select_valid) begin
      if (select_load) begin
        drift_late  <= drift[5:0];
        align_phase <= drift;
      end else begin
        align_phase <= align_phase + {drift_late, 1'b0};
      end
    end
  end

  // The product a conj(b) takes three real products, exact in integers:
  //   pI = bI (aI + aQ) - aQ (bI - bQ),  pQ = bI (aI + aQ) - aI (bI + bQ)
  // Their operand sums are formed here, after the alignment shifts.
  logic signed [7:0] new_i;
  logic signed [7:0] new_q;
  logic signed [7:0] prev_i;
  logic signed [7:0] prev_q;

  assign new_i  = $signed(select_sample[7:0]) >>> align_shift;
  assign new_q  = $signed(select_sample[15:8]) >>> align_shift;
  assign prev_i = $signed(select_sample_prev[7:0]) >>> align_shift_prev;
  assign prev_q = $signed(select_sample_prev[15:8]) >>> align_shift_prev;

  logic signed [7:0] aligned_i;
  logic signed [7:0] aligned_q;
  logic signed [7:0] aligned_prev_i;
  logic signed [8:0] aligned_sum;
  logic signed [8:0] aligned_prev_sum;
  logic signed [8:0] aligned_prev_difference;

  // Window frame 0 forms no product. Its term is loaded into the accumulator
  // and replaced at frame 1, after the previous result has been taken.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid             <= 1'b0;
      aligned_i               <= 8'sd0;
      aligned_q               <= 8'sd0;
      aligned_prev_i          <= 8'sd0;
      aligned_sum             <= 9'sd0;
      aligned_prev_sum        <= 9'sd0;
      aligned_prev_difference <= 9'sd0;
      align_restart           <= 1'b0;
      align_last              <= 1'b0;
      align_sign              <= 1'b0;
    end else begin
      align_valid             <= select_valid;
      aligned_i               <= new_i;
      aligned_q               <= new_q;
      aligned_prev_i          <= prev_i;
      aligned_sum             <= 9'(new_i) + 9'(new_q);
      aligned_prev_sum        <= 9'(prev_i) + 9'(prev_q);
      aligned_prev_difference <= 9'(prev_i) - 9'(prev_q);
      align_restart           <= select_restart;
      align_last              <= select_last;
      align_sign              <= select_sign;
    end
  end

  // ==========================================================================
  // Differential product
  // ==========================================================================

  logic signed [16:0] partial_common;
  logic signed [16:0] partial_i;
  logic signed [16:0] partial_q;

  assign partial_common = aligned_prev_i * aligned_sum;
  assign partial_i      = aligned_q * aligned_prev_difference;
  assign partial_q      = aligned_i * aligned_prev_sum;

  // pI + pQ feeds the derotation. It lies within -32,767 to 32,768, so it
  // fits 17 bits like pI and pQ.
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic signed [16:0] product_sum;
  logic signed [7:0]  product_cos;
  logic signed [8:0]  product_cos_sin;
  logic signed [8:0]  product_cos_minus_sin;
  logic               product_restart;
  logic               product_last;
  logic               product_sign;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid         <= 1'b0;
      product_i             <= 17'sd0;
      product_q             <= 17'sd0;
      product_sum           <= 17'sd0;
      product_cos           <= 8'sd0;
      product_cos_sin       <= 9'sd0;
      product_cos_minus_sin <= 9'sd0;
      product_restart       <= 1'b0;
      product_last          <= 1'b0;
      product_sign          <= 1'b0;
    end else begin
      product_valid         <= align_valid;
      product_i             <= partial_common - partial_i;
      product_q             <= partial_common - partial_q;
      product_sum           <= (partial_common <<< 1) - partial_i - partial_q;
      product_cos           <= phase_cos(align_phase);
      product_cos_sin       <= 9'(phase_cos(align_phase)) + 9'(phase_sin(align_phase));
      product_cos_minus_sin <= 9'(phase_cos(align_phase)) - 9'(phase_sin(align_phase));
      product_restart       <= align_restart;
      product_last          <= align_last;
      product_sign          <= align_sign;
    end
  end

  // ==========================================================================
  // Derotation
  // ==========================================================================

  // Three real products again, with the table's C + S and C - S:
  //   dI = C (pI + pQ) - pQ (C - S),  dQ = C (pI + pQ) - pI (C + S)
  logic signed [22:0] rotate_common_next;
  logic signed [23:0] rotate_i_next;
  logic signed [23:0] rotate_q_next;

  assign rotate_common_next = product_cos * product_sum;
  assign rotate_i_next      = product_q * product_cos_minus_sin;
  assign rotate_q_next      = product_i * product_cos_sin;

  logic signed [22:0] rotate_common;
  logic signed [23:0] rotate_i;
  logic signed [23:0] rotate_q;
  logic               rotate_restart;
  logic               rotate_last;
  logic               rotate_sign;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid   <= 1'b0;
      rotate_common  <= 23'sd0;
      rotate_i       <= 24'sd0;
      rotate_q       <= 24'sd0;
      rotate_restart <= 1'b0;
      rotate_last    <= 1'b0;
      rotate_sign    <= 1'b0;
    end else begin
      rotate_valid   <= product_valid;
      rotate_common  <= rotate_common_next;
      rotate_i       <= rotate_i_next;
      rotate_q       <= rotate_q_next;
      rotate_restart <= product_restart;
      rotate_last    <= product_last;
      rotate_sign    <= product_sign;
    end
  end

  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic signed [14:0] limited_i;
  logic signed [14:0] limited_q;

  assign rounded_i = 24'(rotate_common) - rotate_i + 24'sd128;
  assign rounded_q = 24'(rotate_common) - rotate_q + 24'sd128;
  assign shifted_i = 16'(rounded_i >>> 8);
  assign shifted_q = 16'(rounded_q >>> 8);

  always_comb begin
    if (shifted_i > 16'sd16383) begin
      limited_i = 15'sd16383;
    end else if (shifted_i < -16'sd16383) begin
      limited_i = -15'sd16383;
    end else begin
      limited_i = shifted_i[14:0];
    end
  end

  always_comb begin
    if (shifted_q > 16'sd16383) begin
      limited_q = 15'sd16383;
    end else if (shifted_q < -16'sd16383) begin
      limited_q = -15'sd16383;
    end else begin
      limited_q = shifted_q[14:0];
    end
  end

  logic signed [14:0] scale_i;
  logic signed [14:0] scale_q;
  logic               scale_restart;
  logic               scale_last;
  logic               scale_sign;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid   <= 1'b0;
      scale_i       <= 15'sd0;
      scale_q       <= 15'sd0;
      scale_restart <= 1'b0;
      scale_last    <= 1'b0;
      scale_sign    <= 1'b0;
    end else begin
      scale_valid   <= rotate_valid;
      scale_i       <= limited_i;
      scale_q       <= limited_q;
      scale_restart <= rotate_restart;
      scale_last    <= rotate_last;
      scale_sign    <= rotate_sign;
    end
  end

  // ==========================================================================
  // Preamble sign
  // ==========================================================================

  logic signed [14:0] term_i;
  logic signed [14:0] term_q;
  logic               sign_restart;
  logic               sign_last;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid   <= 1'b0;
      term_i       <= 15'sd0;
      term_q       <= 15'sd0;
      sign_restart <= 1'b0;
      sign_last    <= 1'b0;
    end else begin
      sign_valid   <= scale_valid;
      term_i       <= scale_sign ? -scale_i : scale_i;
      term_q       <= scale_sign ? -scale_q : scale_q;
      sign_restart <= scale_restart;
      sign_last    <= scale_last;
    end
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_acc_i <= 20'sd0;
      result_acc_q <= 20'sd0;
    end else if (sign_valid) begin
      if (sign_restart) begin
        result_acc_i <= 20'(term_i);
        result_acc_q <= 20'(term_q);
      end else begin
        result_acc_i <= result_acc_i + 20'(term_i);
        result_acc_q <= result_acc_q + 20'(term_q);
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sign_valid & sign_last;
    end
  end

endmodule
