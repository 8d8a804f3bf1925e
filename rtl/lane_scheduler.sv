// ----------------------------------------------------------------------------
// lane_scheduler.sv : search sequencing, start cache and lane results
// ----------------------------------------------------------------------------

module lane_scheduler
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Frame state from spectrogram_writer
  input  logic [32*5-1:0]       exponent_file,
  input  logic [31:0]           written_mask,

  // Lane reads through bank_crossbar
  output logic [LANES-1:0]      lane_rd_valid,
  output logic [LANES*5-1:0]    lane_rd_slot,
  output logic [LANES*7-1:0]    lane_rd_word,
  input  logic [LANES-1:0]      lane_rd_data_valid,
  input  logic [LANES*64-1:0]   lane_rd_data,

  // Start cache loads through bank_crossbar
  output logic                  cache_rd_valid,
  output logic [4:0]            cache_rd_slot,
  output logic [6:0]            cache_rd_word,
  input  logic                  cache_rd_data_valid,
  input  logic [63:0]           cache_rd_data,

  // Search selection from candidate_queue
  input  logic                  next_valid,
  input  logic [3:0]            next_index,
  output logic                  run_valid,
  output logic [3:0]            run_index,
  output logic                  run_cached,
  input  logic                  run_entry_valid,
  input  logic [4:0]            run_start_slot,
  input  logic signed [10:0]    run_start_bin,
  input  logic signed [6:0]     run_drift,

  // Search result to candidate_queue
  input  logic                  done_ready,
  output logic                  done_valid,
  output logic [19:0]           done_mag,
  output logic [7:0]            done_hypothesis,
  output logic signed [15:0]    done_acc_i,
  output logic signed [15:0]    done_acc_q,

  // Status
  output logic [15:0]           search_cycles,
  output logic                  ev_search_done
);

  localparam int SWEEP_CYCLES = HYPOTHESES * WINDOW / LANES;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PLAN,
    PREPARE,
    RUN,
    REPORT
  } state_t;

  state_t state;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [4:0]         window_slot;
  logic [4:0]         window_slot_next;
  logic signed [10:0] search_start_bin;
  logic signed [6:0]  search_drift;
  logic [4:0]         cached_exponent [2];
  logic [1:0]         cached_written;
  logic [15:0]        cycle;
  logic [7:0]         result_count;
  logic               mag_valid;
  logic [19:0]        best_mag;
  logic [7:0]         best_hypothesis;
  logic signed [15:0] best_acc_i;
  logic signed [15:0] best_acc_q;

  assign window_slot_next = window_slot + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      run_valid          <= 1'b0;
      run_index          <= 4'd0;
      run_cached         <= 1'b0;
      cycle              <= 16'd0;
      done_valid         <= 1'b0;
    end else begin
      done_valid <= 1'b0;

      if (state == RUN || state == REPORT) begin
        if (cycle != 16'hFFFF) begin
          cycle <= cycle + 16'd1;
        end
      end

      case (state)
        IDLE: begin
          if (next_valid) begin
            run_valid <= 1'b1;
            run_index <= next_index;
            state     <= FETCH;
          end
        end

        // The start bin from candidate_queue settles one cycle after the
        // entry is chosen, so it is taken in PLAN
        FETCH: begin
          if (run_entry_valid) begin
            state <= PLAN;
          end else begin
            run_valid <= 1'b0;
            state     <= IDLE;
          end
        end

        PLAN: begin
          state <= PREPARE;
        end

        PREPARE: begin
          cycle <= 16'd0;
          state <= RUN;
        end

        RUN: begin
          if (cycle == 16'd6) begin
            run_cached <= 1'b1;
          end
          if (mag_valid && result_count == 8'(HYPOTHESES - 1)) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          if (done_ready) begin
            done_valid <= 1'b1;
            run_valid  <= 1'b0;
            run_cached <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Search setup and cycle count
  logic search_load;
  logic search_clk;

  assign search_load = (state == FETCH) | (state == PLAN) | (state == REPORT);

  clock_gate u_search_gate (
    .clk        (clk),
    .enable     (search_load),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slot        <= 5'd0;
      search_start_bin   <= 11'sd0;
      search_drift       <= 7'sd0;
      cached_exponent[0] <= 5'd0;
      cached_exponent[1] <= 5'd0;
      cached_written     <= 2'b00;
      search_cycles      <= 16'd0;
    end else begin
      if (state == FETCH && run_entry_valid) begin
        window_slot  <= run_start_slot;
        search_drift <= run_drift;
      end

      // Window frames 0 and 1 are read from the start cache, so their
      // exponents and mask bits are taken now, before the writer may reuse
      // their slots
      if (state == PLAN) begin
        search_start_bin   <= run_start_bin;
        cached_written[0]  <= written_mask[window_slot];
        cached_written[1]  <= written_mask[window_slot_next];
        cached_exponent[0] <= written_mask[window_slot] ? exponent_file[5*window_slot +: 5] : 5'd0;
        cached_exponent[1] <= written_mask[window_slot_next] ? exponent_file[5*window_slot_next +: 5] : 5'd0;
      end

      if (state == REPORT && done_ready) begin
        search_cycles <= cycle + 16'd1;
      end
    end
  end

  // The best hypothesis holds from the last result until the next search
  assign done_mag        = best_mag;
  assign done_hypothesis = best_hypothesis;
  assign done_acc_i      = best_acc_i;
  assign done_acc_q      = best_acc_q;
  assign ev_search_done  = done_valid;

  // ==========================================================================
  // Start cache
  // ==========================================================================

  // Load n reads word n[0] of the start bins' words in window frame n[1]. A
  // start bin at the head of its word needs only one word per frame.
  logic [8:0] load_word  [4];
  logic [3:0] load_valid;
  logic [4:0] load_slot  [4];
  logic       load_single;

  assign load_single = search_start_bin[1:0] == 2'd0;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      load_word[n] = search_start_bin[10:2] + 9'(n % 2);
      if (n < 2) begin
        load_slot[n]  = window_slot;
        load_valid[n] = cached_written[0];
      end else begin
        load_slot[n]  = window_slot_next;
        load_valid[n] = cached_written[1];
      end
      if (load_word[n][8:7] != 2'b00 || (n % 2 == 1 && load_single)) begin
        load_valid[n] = 1'b0;
      end
    end
  end

  logic [1:0] load_next;
  logic       load_issue;
  logic       load_clk;

  assign load_next  = (state == PREPARE) ? 2'd0 : cycle[1:0] + 2'd1;
  assign load_issue = (state == PREPARE) | ((state == RUN) & (cycle < 16'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_rd_valid <= 1'b0;
    end else if (load_issue) begin
      cache_rd_valid <= load_valid[load_next];
    end else begin
      cache_rd_valid <= 1'b0;
    end
  end

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load_issue),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_rd_slot <= 5'd0;
      cache_rd_word <= 7'd0;
    end else begin
      cache_rd_slot <= load_slot[load_next];
      cache_rd_word <= load_word[load_next][6:0];
    end
  end

  // Load n returns in cycle n + 3 and fills the start bins that it holds
  logic [1:0]  return_load;
  logic [2:0]  bin_offset  [4];
  logic [7:0]  fill_enable;
  logic [1:0]  fill_lane   [8];
  logic [15:0] cache_bins  [8];
  logic        cache_clk;

  assign return_load = cycle[1:0] - 2'd3;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bin_offset[s] = {1'b0, search_start_bin[1:0]} + 3'(s);
    end
    for (int s = 0; s < 8; s++) begin
      fill_enable[s] = return_load == {1'(s / 4), bin_offset[s % 4][2]};
      fill_lane[s]   = bin_offset[s % 4][1:0];
    end
  end

  clock_gate u_cache_gate (
    .clk        (clk),
    .enable     (cache_rd_data_valid),
    .test_enable(scan_en),
    .gated_clk  (cache_clk)
  );

  always_ff @(posedge cache_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        cache_bins[s] <= 16'd0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (fill_enable[s]) begin
          cache_bins[s] <= cache_rd_data[16*fill_lane[s] +: 16];
        end
      end
    end
  end

  logic [127:0] cache_samples;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cache_samples[16*s +: 16] = cache_bins[s];
    end
  end

  // ==========================================================================
  // Window frame sequence
  // ==========================================================================

  // Lane 0 takes window frame 0 in cycle 2 and selects its bin in cycle 6,
  // after loads 0 and 1 have returned, and frame 1 in cycle 7, after loads 2
  // and 3. Frames 0 and 1 come from the start cache, so no lane reads a bank
  // before cycle 5 and the cache loads of cycles 0 to 3 never meet a lane read.
  logic        sweep_active;
  logic [12:0] sweep_count;
  logic [4:0]  sweep_frame;
  logic [4:0]  sweep_slot;
  logic        sweep_written;
  logic [4:0]  sweep_exponent;
  logic [4:0]  exponent_prev;
  logic [3:0]  sweep_shift;
  logic [3:0]  sweep_shift_prev;
  logic [4:0]  exponent_gap;

  assign sweep_frame = sweep_count[4:0];
  assign sweep_slot  = window_slot + sweep_frame;

  always_comb begin
    if (sweep_frame == 5'd0) begin
      sweep_written  = cached_written[0];
      sweep_exponent = cached_exponent[0];
    end else if (sweep_frame == 5'd1) begin
      sweep_written  = cached_written[1];
      sweep_exponent = cached_exponent[1];
    end else begin
      sweep_written  = written_mask[sweep_slot];
      sweep_exponent = sweep_written ? exponent_file[5*sweep_slot +: 5] : 5'd0;
    end

    sweep_shift      = 4'd0;
    sweep_shift_prev = 4'd0;
    if (sweep_exponent >= exponent_prev) begin
      exponent_gap = sweep_exponent - exponent_prev;
      if (exponent_gap > 5'd8) begin
        sweep_shift_prev = 4'd8;
      end else begin
        sweep_shift_prev = exponent_gap[3:0];
      end
    end else begin
      exponent_gap = exponent_prev - sweep_exponent;
      if (exponent_gap > 5'd8) begin
        sweep_shift = 4'd8;
      end else begin
        sweep_shift = exponent_gap[3:0];
      end
    end
  end

  // Lane l sees entry l at its address stage, entry l + 4 at bin select and
  // entry l + 5 at exponent alignment
  localparam int CHAIN       = LANES + 5;
  localparam int BUNDLE_BITS = 21;

  logic [BUNDLE_BITS-1:0] chain [CHAIN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b0;
      sweep_count   <= 13'd0;
      exponent_prev <= 5'd0;
      for (int c = 0; c < CHAIN; c++) begin
        chain[c] <= '0;
      end
    end else begin
      if (state == RUN && cycle == 16'd0) begin
        sweep_active <= 1'b1;
        sweep_count  <= 13'd0;
      end else if (sweep_active) begin
        sweep_count <= sweep_count + 13'd1;
        if (sweep_count == 13'(SWEEP_CYCLES - 1)) begin
          sweep_active <= 1'b0;
        end
      end

      if (sweep_active) begin
        exponent_prev <= sweep_exponent;
      end

      chain[0] <= {sweep_active,
                   sweep_frame,
                   sweep_slot,
                   sweep_written,
                   sweep_shift,
                   sweep_shift_prev,
                   sweep_count[12:5] == 8'd0};
      for (int c = 1; c < CHAIN; c++) begin
        chain[c] <= chain[c-1];
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]   lane_result_valid;
  logic signed [19:0] lane_result_i [LANES];
  logic signed [19:0] lane_result_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hypothesis_lane #(
      .INDEX(l)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .frame_active     (chain[l][20]),
      .frame_index      (chain[l][19:15]),
      .frame_slot       (chain[l][14:10]),
      .frame_written    (chain[l][9]),
      .frame_first_round(chain[l][0]),
      .word_index       (chain[l+4][19:15]),
      .align_shift      (chain[l+5][8:5]),
      .align_shift_prev (chain[l+5][4:1]),
      .search_start_bin (search_start_bin),
      .search_drift     (search_drift),
      .cache_samples    (cache_samples),
      .rd_valid         (lane_rd_valid[l]),
      .rd_slot          (lane_rd_slot[5*l +: 5]),
      .rd_word          (lane_rd_word[7*l +: 7]),
      .rd_data_valid    (lane_rd_data_valid[l]),
      .rd_data          (lane_rd_data[64*l +: 64]),
      .result_valid     (lane_result_valid[l]),
      .result_acc_i     (lane_result_i[l]),
      .result_acc_q     (lane_result_q[l])
    );
  end

  // ==========================================================================
  // Magnitude and best hypothesis
  // ==========================================================================

  // Lanes finish one at a time and in hypothesis order, so one shared
  // magnitude pipeline serves them all and ties keep the lower h
  logic               capture_valid;
  logic signed [19:0] capture_i;
  logic signed [19:0] capture_q;
  logic signed [19:0] capture_i_next;
  logic signed [19:0] capture_q_next;

  always_comb begin
    capture_i_next = 20'sd0;
    capture_q_next = 20'sd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_result_valid[l]) begin
        capture_i_next = capture_i_next | lane_result_i[l];
        capture_q_next = capture_q_next | lane_result_q[l];
      end
    end
  end

  logic               absolute_valid;
  logic [19:0]        absolute_i;
  logic [19:0]        absolute_q;
  logic signed [15:0] absolute_acc_i;
  logic signed [15:0] absolute_acc_q;

  logic               order_valid;
  logic [19:0]        order_max;
  logic [19:0]        order_min;
  logic signed [15:0] order_acc_i;
  logic signed [15:0] order_acc_q;

  logic [19:0]        mag;
  logic               best_update;
  logic signed [15:0] mag_acc_i;
  logic signed [15:0] mag_acc_q;

  assign best_update = mag_valid & ((result_count == 8'd0) | (mag > best_mag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      absolute_valid <= 1'b0;
      order_valid    <= 1'b0;
      mag_valid      <= 1'b0;
    end else begin
      capture_valid  <= |lane_result_valid;
      absolute_valid <= capture_valid;
      order_valid    <= absolute_valid;
      mag_valid      <= order_valid;
    end
  end

  // Each stage is clocked only while it or the stage before holds a result.
  // A stage's data are zero whenever its valid is low, so the cycles left
  // out would only have loaded zero over zero.
  logic capture_clk;
  logic absolute_clk;
  logic order_clk;
  logic mag_clk;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     ((|lane_result_valid) | capture_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  clock_gate u_absolute_gate (
    .clk        (clk),
    .enable     (capture_valid | absolute_valid),
    .test_enable(scan_en),
    .gated_clk  (absolute_clk)
  );

  clock_gate u_order_gate (
    .clk        (clk),
    .enable     (absolute_valid | order_valid),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  clock_gate u_mag_gate (
    .clk        (clk),
    .enable     (order_valid | mag_valid),
    .test_enable(scan_en),
    .gated_clk  (mag_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= 20'sd0;
      capture_q <= 20'sd0;
    end else begin
      capture_i <= capture_i_next;
      capture_q <= capture_q_next;
    end
  end

  always_ff @(posedge absolute_clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_i     <= 20'd0;
      absolute_q     <= 20'd0;
      absolute_acc_i <= 16'sd0;
      absolute_acc_q <= 16'sd0;
    end else begin
      absolute_i     <= capture_i[19] ? -capture_i : capture_i;
      absolute_q     <= capture_q[19] ? -capture_q : capture_q;
      absolute_acc_i <= 16'(capture_i >>> 4);
      absolute_acc_q <= 16'(capture_q >>> 4);
    end
  end

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_max   <= 20'd0;
      order_min   <= 20'd0;
      order_acc_i <= 16'sd0;
      order_acc_q <= 16'sd0;
    end else begin
      if (absolute_i >= absolute_q) begin
        order_max <= absolute_i;
        order_min <= absolute_q;
      end else begin
        order_max <= absolute_q;
        order_min <= absolute_i;
      end
      order_acc_i <= absolute_acc_i;
      order_acc_q <= absolute_acc_q;
    end
  end

  always_ff @(posedge mag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag       <= 20'd0;
      mag_acc_i <= 16'sd0;
      mag_acc_q <= 16'sd0;
    end else begin
      mag       <= order_max + (order_min >> 2) + (order_min >> 3);
      mag_acc_i <= order_acc_i;
      mag_acc_q <= order_acc_q;
    end
  end

  // Result count and best hypothesis
  logic result_load;
  logic result_clk;

  assign result_load = mag_valid | (state == PREPARE);

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count    <= 8'd0;
      best_mag        <= 20'd0;
      best_hypothesis <= 8'd0;
      best_acc_i      <= 16'sd0;
      best_acc_q      <= 16'sd0;
    end else begin
      if (state == PREPARE) begin
        result_count <= 8'd0;
      end else if (mag_valid) begin
        result_count <= result_count + 8'd1;
      end

      if (best_update) begin
        best_mag        <= mag;
        best_hypothesis <= result_count;
        best_acc_i      <= mag_acc_i;
        best_acc_q      <= mag_acc_q;
      end
    end
  end

endmodule
