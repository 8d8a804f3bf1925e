// ----------------------------------------------------------------------------
// candidate_queue.sv : queued candidates, search order and winners
// ----------------------------------------------------------------------------

module candidate_queue
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration
  input  logic [5:0]            cfg_due_delay,
  input  logic [2:0]            cfg_search_count,
  input  logic [19:0]           cfg_corr_threshold,

  // Candidates from burst_detector
  input  logic                  cand_valid,
  input  logic [8:0]            cand_bin,
  input  logic [1:0]            cand_line,
  input  logic [FRAME_BITS-1:0] cand_frame,
  input  logic                  frame_abort,
  input  logic [FRAME_BITS-1:0] frame_current,

  // Frame state from spectrogram_writer
  // Queued frames lie close to the newest one, so its low byte is enough
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FRAME_BITS-1:0] frame_newest,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  frame_any,
  input  logic                  frame_full_window,

  // Active and completed bursts from burst_tracker
  input  logic [BURSTS-1:0]     burst_active,
  input  logic [BURSTS*9-1:0]   burst_bins,
  input  logic [BURSTS-1:0]     burst_linger,
  input  logic [FRAME_BITS-1:0] linger_frame,

  // Writer hold
  output logic                  sched_hold_valid,
  output logic [FRAME_BITS-1:0] sched_hold_frame,

  // Winner to burst_tracker
  output logic                  win_valid,
  input  logic                  win_ready,
  output logic [FRAME_BITS-1:0] win_last_frame,
  output logic signed [10:0]    win_start_bin,
  output logic signed [6:0]     win_drift,
  output logic [19:0]           win_mag,
  output logic signed [15:0]    win_acc_i,
  output logic signed [15:0]    win_acc_q,

  // Events
  output logic                  ev_cand_posted,
  output logic                  ev_cand_dropped,
  output logic                  ev_cand_duplicate,
  output logic                  ev_winner_rejected,

  // Search selection to lane_scheduler
  output logic                  next_valid,
  output logic [3:0]            next_index,
  input  logic                  run_valid,
  input  logic [3:0]            run_index,
  input  logic                  run_cached,
  output logic                  run_entry_valid,
  output logic [4:0]            run_start_slot,
  output logic signed [10:0]    run_start_bin,
  output logic signed [6:0]     run_drift,

  // Search result from lane_scheduler
  output logic                  done_ready,
  input  logic                  done_valid,
  input  logic [19:0]           done_mag,
  input  logic [7:0]            done_hypothesis,
  input  logic signed [15:0]    done_acc_i,
  input  logic signed [15:0]    done_acc_q
);

  localparam int DEPTH = QUEUE_DEPTH;

  // Start bin of hypothesis 0, est - 1 with est = k_c - floor((q w_c + 4) / 8)
  function automatic logic signed [10:0] first_bin(input logic [8:0]        bin,
                                                   input logic [1:0]        line,
                                                   input logic signed [6:0] crossing);
    logic signed [8:0] scaled;
    case (line)
      2'd0:    scaled = -9'sd3 * 9'(crossing);
      2'd1:    scaled = -9'(crossing);
      2'd2:    scaled = 9'(crossing);
      default: scaled = 9'sd3 * 9'(crossing);
    endcase
    scaled = scaled + 9'sd4;
    return $signed({2'b00, bin}) - 11'(scaled >>> 3) - 11'sd1;
  endfunction

  // Window frame of the crossing, w_c = t - (N - 31)
  function automatic logic signed [6:0] crossing(input logic [6:0] posted,
                                                 input logic [6:0] frame);
    return $signed(posted - frame + 7'd31);
  endfunction

  // Drift of hypothesis 0
  localparam logic signed [6:0] FIRST_DRIFT = -7'(DRIFTS / 2);

  // A candidate at bin k of frame t follows a queued one (k_q, line, t_q)
  // when |k - k_q - floor((q d + 4) / 8)| <= 2 + floor(d / 2), d = t - t_q
  // limited to 0 to 127. Both bounds are tested in eighths of a bin, where
  // the floors drop out and each test is the sign of one sum:
  //   (q + 4) d - 4 (d mod 2) + 20 - 8 (k - k_q) >= 0
  //   8 (k - k_q) + (4 - q) d - 4 (d mod 2) + 19 >= 0
  function automatic logic follows(input logic [8:0] bin,
                                   input logic [6:0] span,
                                   input logic [8:0] other_bin,
                                   input logic [1:0] other_line);
    logic signed [14:0] distance;
    logic signed [14:0] span_once;
    logic signed [14:0] span_twice;
    logic signed [14:0] span_four;
    logic signed [14:0] margin;
    logic signed [14:0] above;
    logic signed [14:0] below;
    distance   = $signed({3'd0, bin, 3'd0}) - $signed({3'd0, other_bin, 3'd0});
    span_once  = $signed({8'd0, span});
    span_twice = $signed({7'd0, span, 1'b0});
    span_four  = $signed({6'd0, span, 2'b00});
    margin     = span[0] ? 15'sd16 : 15'sd20;
    above      = span_once
               + (other_line[0] ? span_twice : 15'sd0)
               + (other_line[1] ? span_four : 15'sd0)
               + margin
               - distance;
    below      = distance
               + span_once
               + (other_line[0] ? 15'sd0 : span_twice)
               + (other_line[1] ? 15'sd0 : span_four)
               + margin
               - 15'sd1;
    return (above >= 15'sd0) && (below >= 15'sd0);
  endfunction

  // Frame distance d of the rule above
  function automatic logic [6:0] frame_span(input logic [7:0] frame,
                                            input logic [7:0] other_frame);
    logic [7:0] gap;
    gap = frame - other_frame;
    return gap[7] ? 7'd0 : gap[6:0];
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Frames are kept as their low eight bits. Every queued N lies within a few
  // frames of frame_current because the writer hold stops new frames, so the
  // full number is rebuilt from frame_current where it is needed. For the same
  // reason a new candidate is at most 70 frames younger than a queued one, and
  // the 8-bit difference of their frames gives d exactly.
  logic [DEPTH-1:0] entry_valid;
  logic [8:0]       entry_bin    [DEPTH];
  logic [1:0]       entry_line   [DEPTH];
  logic [7:0]       entry_posted [DEPTH];
  logic [7:0]       entry_frame  [DEPTH];
  logic [2:0]       entry_search [DEPTH];

  // Best hypothesis so far, age counts the searches run after its own
  logic [DEPTH-1:0]   entry_found;
  logic [19:0]        entry_mag        [DEPTH];
  logic [7:0]         entry_hypothesis [DEPTH];
  logic [2:0]         entry_age        [DEPTH];
  logic signed [15:0] entry_acc_i      [DEPTH];
  logic signed [15:0] entry_acc_q      [DEPTH];

  logic [2:0] search_count;

  assign search_count = (cfg_search_count == 3'd0) ? 3'd1 : cfg_search_count;

  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_running;

  // A candidate leaves the queue after its last search, but its winner still
  // counts as queued until the cycle after the tracker takes it, when the
  // burst's current bin is set, so that its later candidates stay duplicates
  // without a gap.
  logic       win_check;
  logic       win_taken;
  logic [8:0] win_bin;
  logic [1:0] win_line;
  logic [7:0] win_posted;
  logic       win_pending;
  logic [7:0] run_posted;

  assign win_pending = win_check | win_valid | win_taken;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_last[e]    = ({1'b0, entry_search[e]} + 4'd1) >= {1'b0, search_count};
      entry_running[e] = run_valid & (run_index == 4'(e));
    end
  end

  // ==========================================================================
  // Posting
  // ==========================================================================

  // Bins within 2 lie in the same group of four or in the neighbouring group
  // on the side of the candidate's position, so each burst needs two equality
  // tests against shared group numbers. The side group and the lane masks
  // are formed from the incoming candidate, a stage ahead of the tests.
  logic       post_valid;
  logic [8:0] post_bin;
  logic [6:0] post_group;
  logic [6:0] post_group_side;
  logic       post_side_exists;
  logic [3:0] post_near_same;
  logic [3:0] post_near_side;

  logic [6:0] cand_group;
  logic [6:0] cand_group_side;
  logic       cand_side_exists;
  logic [3:0] cand_near_same;
  logic [3:0] cand_near_side;

  assign post_group = post_bin[8:2];
  assign cand_group = cand_bin[8:2];

  always_comb begin
    case (cand_bin[1:0])
      2'd0:    cand_near_same = 4'b0111;
      2'd1:    cand_near_same = 4'b1111;
      2'd2:    cand_near_same = 4'b1111;
      default: cand_near_same = 4'b1110;
    endcase
    case (cand_bin[1:0])
      2'd0:    cand_near_side = 4'b1100;
      2'd1:    cand_near_side = 4'b1000;
      2'd2:    cand_near_side = 4'b0001;
      default: cand_near_side = 4'b0011;
    endcase
    if (cand_bin[1]) begin
      cand_group_side  = cand_group + 7'd1;
      cand_side_exists = cand_group != 7'd127;
    end else begin
      cand_group_side  = cand_group - 7'd1;
      cand_side_exists = cand_group != 7'd0;
    end
  end

  function automatic logic near(input logic [8:0] other);
    return ((other[8:2] == post_group) & post_near_same[other[1:0]])
         | ((other[8:2] == post_group_side) & post_side_exists & post_near_side[other[1:0]]);
  endfunction

  // Frame numbers only ever step by one, so their low bit shows a change
  logic frame_seen;
  logic frame_change;

  assign frame_change = frame_current[0] != frame_seen;

  // Stage 1: registered candidate, with its frame distance d to every queued
  // candidate, the winner and the candidate ahead of it. An entry that is
  // free now can only be filled by the candidate in stage 2, and the winner
  // only by the running search, so their distances are taken from those.
  logic [6:0]            post_span      [DEPTH];
  logic [6:0]            post_span_win;
  logic [6:0]            post_span_prev;
  logic [1:0]            post_line;
  logic [FRAME_BITS-1:0] post_frame;
  logic                  post_current;
  logic                  post_current_now;
  logic                  cand_current;

  assign cand_current     = cand_frame == frame_current;
  assign post_current_now = post_current & ~frame_change;

  // Stage 2: duplicate checks and first search done
  logic                  check_valid;
  logic [8:0]            check_bin;
  logic [1:0]            check_line;
  logic [7:0]            check_posted;
  logic [FRAME_BITS-1:0] check_frame;
  logic [2:0]            check_search;
  logic [DEPTH:0]        check_near_queue;
  logic                  check_near_burst;
  logic                  check_near_prev;
  logic                  check_skipped;
  logic                  check_current;
  logic                  entered;

  // Queue tests stay one bit per entry, plus one for the winner, and are
  // combined in stage 3. A burst that completed in frame F still counts for
  // the candidates of frame F, and all lingering bursts share that frame.
  logic [DEPTH:0] near_queue;
  logic           near_burst;
  logic           near_prev;
  logic           linger_covered;

  assign linger_covered = post_frame == linger_frame;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      near_queue[e] = entry_valid[e] & follows(post_bin, post_span[e], entry_bin[e], entry_line[e]);
    end
    near_queue[DEPTH] = win_pending & follows(post_bin, post_span_win, win_bin, win_line);
    near_burst = 1'b0;
    for (int b = 0; b < BURSTS; b++) begin
      near_burst = near_burst | ((burst_active[b] | (burst_linger[b] & linger_covered)) & near(burst_bins[9*b +: 9]));
    end
    near_prev = check_valid & follows(post_bin, post_span_prev, check_bin, check_line);
  end

  // Searches whose window would start before frame 0 are skipped
  logic signed [9:0] early_searches;
  logic [2:0]        first_search;
  logic              all_skipped;

  always_comb begin
    early_searches = 10'sd31 - $signed({2'b00, post_frame[7:0]}) - $signed({4'd0, cfg_due_delay});
    first_search   = 3'd0;
    all_skipped    = 1'b0;
    if (!frame_full_window && early_searches > 10'sd0) begin
      if (early_searches >= $signed({7'd0, search_count})) begin
        all_skipped = 1'b1;
      end else begin
        first_search = early_searches[2:0];
      end
    end
  end

  // Stage 3: decision
  logic       check_alive;
  logic       check_duplicate;
  logic       check_enter;
  logic [3:0] free_index;
  logic       queue_full;

  assign check_alive     = check_valid & ~check_skipped;
  assign check_duplicate = (|check_near_queue) | check_near_burst | (check_near_prev & entered);
  assign queue_full      = &entry_valid;
  assign check_enter     = check_alive & ~check_duplicate & ~queue_full;

  always_comb begin
    free_index = 4'd0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = 4'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen        <= 1'b0;
      post_valid        <= 1'b0;
      post_bin          <= 9'd0;
      post_group_side   <= 7'd0;
      post_side_exists  <= 1'b0;
      post_near_same    <= 4'd0;
      post_near_side    <= 4'd0;
      for (int e = 0; e < DEPTH; e++) begin
        post_span[e] <= 7'd0;
      end
      post_span_win     <= 7'd0;
      post_span_prev    <= 7'd0;
      post_line         <= 2'd0;
      post_frame        <= '0;
      post_current      <= 1'b0;
      check_valid       <= 1'b0;
      check_bin         <= 9'd0;
      check_line        <= 2'd0;
      check_posted      <= 8'd0;
      check_frame       <= '0;
      check_search      <= 3'd0;
      check_near_queue  <= '0;
      check_near_burst  <= 1'b0;
      check_near_prev   <= 1'b0;
      check_skipped     <= 1'b0;
      check_current     <= 1'b0;
      entered           <= 1'b0;
      ev_cand_posted    <= 1'b0;
      ev_cand_dropped   <= 1'b0;
      ev_cand_duplicate <= 1'b0;
    end else begin
      frame_seen <= frame_current[0];

      post_valid       <= cand_valid;
      post_bin         <= cand_bin;
      post_group_side  <= cand_group_side;
      post_side_exists <= cand_side_exists;
      post_near_same   <= cand_near_same;
      post_near_side   <= cand_near_side;
      for (int e = 0; e < DEPTH; e++) begin
        post_span[e] <= frame_span(cand_frame[7:0], entry_valid[e] ? entry_posted[e] : check_posted);
      end
      post_span_win    <= frame_span(cand_frame[7:0], (win_check | win_valid) ? win_posted : run_posted);
      post_span_prev   <= frame_span(cand_frame[7:0], post_frame[7:0]);
      post_line        <= cand_line;
      post_frame       <= cand_frame;
      post_current     <= cand_current;

      check_valid      <= post_valid;
      check_bin        <= post_bin;
      check_line       <= post_line;
      check_posted     <= post_frame[7:0];
      check_frame      <= post_frame + FRAME_BITS'(cfg_due_delay) + FRAME_BITS'(first_search);
      check_search     <= first_search;
      check_near_queue <= near_queue;
      check_near_burst <= near_burst;
      check_near_prev  <= near_prev;
      check_skipped    <= all_skipped;
      check_current    <= post_current_now;

      entered           <= check_enter;
      ev_cand_posted    <= check_enter;
      ev_cand_dropped   <= check_alive & ~check_duplicate & queue_full;
      ev_cand_duplicate <= check_alive & check_duplicate;
    end
  end

  // ==========================================================================
  // Entry scan
  // ==========================================================================

  // One entry a cycle is read for the search order and the writer hold, so a
  // round takes 16 cycles, short against a frame of 512 cycles
  logic [3:0]            scan_index;
  logic [FRAME_BITS-1:0] hold_base;
  logic [FRAME_BITS-1:0] round_base;
  logic [7:0]            scan_frame;
  logic                  scan_ready;
  logic [7:0]            scan_hold_step;

  assign scan_frame = entry_frame[scan_index];
  assign scan_ready = frame_any & ((frame_newest[7:0] - scan_frame) < 8'h80);

  always_comb begin
    scan_hold_step = 8'd0;
    if (entry_running[scan_index] && run_cached) begin
      scan_hold_step = entry_last[scan_index] ? 8'd2 : 8'd1;
    end
  end

  // Stage 1: entry read, keys in unsigned order
  logic        read_last;
  logic        read_valid;
  logic        read_eligible;
  logic [3:0]  read_index;
  logic [16:0] read_order_key;
  logic [7:0]  read_hold_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index     <= 4'd0;
      read_last      <= 1'b0;
      read_valid     <= 1'b0;
      read_eligible  <= 1'b0;
      read_index     <= 4'd0;
      read_order_key <= 17'd0;
      read_hold_key  <= 8'd0;
    end else begin
      scan_index     <= scan_index + 4'd1;
      read_last      <= scan_index == 4'd15;
      read_valid     <= entry_valid[scan_index];
      read_eligible  <= entry_valid[scan_index] & scan_ready & ~entry_running[scan_index];
      read_index     <= scan_index;
      read_order_key <= {scan_frame - frame_newest[7:0] + 8'h80, entry_bin[scan_index]};
      read_hold_key  <= (scan_frame - hold_base[7:0] + scan_hold_step) ^ 8'h80;
    end
  end

  // Frame bases, taken at the last entry of a round
  logic round_clk;

  clock_gate u_round_gate (
    .clk        (clk),
    .enable     (scan_index == 4'd15),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_base  <= '0;
      round_base <= '0;
    end else begin
      hold_base  <= frame_current;
      round_base <= hold_base;
    end
  end

  // Stage 2: running minimum, published after the last entry of a round.
  // A search order is published only if no frame completed, no search ran
  // and no ready candidate entered while the round was read.
  logic                  order_found;
  logic [16:0]           order_key;
  logic [3:0]            order_index;
  logic                  order_dirty_now;
  logic                  order_dirty_round;
  logic                  order_dirty_last;
  logic                  take_order;
  logic                  newest_seen;
  logic                  enter_ready;

  logic                  hold_found;
  logic [7:0]            hold_key;
  logic                  take_hold;
  logic                  hold_dirty_round;
  logic                  hold_dirty_last;

  assign enter_ready     = frame_any & ((frame_newest[7:0] - check_frame[7:0]) < 8'h80);
  assign order_dirty_now = (frame_newest[0] != newest_seen)
                         | run_valid
                         | done_valid
                         | (check_enter & enter_ready);
  assign take_order      = read_eligible & (~order_found | (read_order_key < order_key));
  assign take_hold       = read_valid & (~hold_found | (read_hold_key < hold_key));

  // Stage 3: hold frame of the round
  logic                  publish_pending;
  logic                  publish_dirty;
  logic                  publish_found;
  logic [7:0]            publish_key;
  logic [FRAME_BITS-1:0] publish_base;
  logic                  apply_pending;
  logic                  apply_dirty;
  logic                  apply_found;
  logic [FRAME_BITS-1:0] apply_frame;
  logic signed [7:0]     publish_offset;
  logic [FRAME_BITS-1:0] enter_hold_frame;

  assign publish_offset   = $signed(publish_key ^ 8'h80);
  assign enter_hold_frame = check_frame - FRAME_BITS'(WINDOW - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_seen       <= 1'b1;
      order_found       <= 1'b0;
      order_dirty_round <= 1'b0;
      order_dirty_last  <= 1'b0;
      next_valid        <= 1'b0;
      hold_found        <= 1'b0;
      hold_key          <= 8'd0;
      hold_dirty_round  <= 1'b0;
      hold_dirty_last   <= 1'b0;
      publish_pending   <= 1'b0;
      publish_dirty     <= 1'b0;
    end else begin
      newest_seen     <= frame_newest[0];

      // Dirty flags of the round being read and of the round before it
      if (scan_index == 4'd15) begin
        order_dirty_last  <= order_dirty_round | order_dirty_now;
        order_dirty_round <= 1'b0;
        hold_dirty_last   <= hold_dirty_round | check_enter;
        hold_dirty_round  <= 1'b0;
      end else begin
        order_dirty_round <= order_dirty_round | order_dirty_now;
        hold_dirty_round  <= hold_dirty_round | check_enter;
      end

      if (order_dirty_now) begin
        next_valid <= 1'b0;
      end

      if (read_last) begin
        next_valid      <= ~(order_dirty_last | order_dirty_round | order_dirty_now) & (order_found | take_order);
        order_found     <= 1'b0;
        publish_pending <= 1'b1;
        publish_dirty   <= hold_dirty_last | hold_dirty_round | check_enter;
        hold_found      <= 1'b0;
      end else begin
        if (take_order) begin
          order_found <= 1'b1;
        end
        if (take_hold) begin
          hold_found <= 1'b1;
          hold_key   <= read_hold_key;
        end
        if (apply_pending) begin
          publish_pending <= 1'b0;
        end
        if (check_enter) begin
          publish_dirty <= 1'b1;
        end
      end
    end
  end

  // Running minimum, clocked only while an eligible entry is read
  logic order_clk;

  clock_gate u_order_gate (
    .clk        (clk),
    .enable     (read_eligible & ~read_last),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_key   <= 17'd0;
      order_index <= 4'd0;
    end else if (take_order) begin
      order_key   <= read_order_key;
      order_index <= read_index;
    end
  end

  // Round results
  logic publish_clk;

  clock_gate u_publish_gate (
    .clk        (clk),
    .enable     (read_last),
    .test_enable(scan_en),
    .gated_clk  (publish_clk)
  );

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index    <= 4'd0;
      publish_found <= 1'b0;
      publish_key   <= 8'd0;
      publish_base  <= '0;
    end else begin
      next_index    <= take_order ? read_index : order_index;
      publish_found <= hold_found | take_hold;
      publish_key   <= take_hold ? read_hold_key : hold_key;
      publish_base  <= round_base;
    end
  end

  // Stage 4: a round moves the hold to newer frames only if no candidate
  // entered meanwhile. A new candidate lowers the hold at once, ahead of any
  // round result in the same cycle. The gate opens on every checked
  // candidate, which keeps the entry decision off its early clock.
  logic apply_clk;

  clock_gate u_apply_gate (
    .clk        (clk),
    .enable     (publish_pending | apply_pending | check_valid),
    .test_enable(scan_en),
    .gated_clk  (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending    <= 1'b0;
      apply_dirty      <= 1'b0;
      apply_found      <= 1'b0;
      apply_frame      <= '0;
      sched_hold_valid <= 1'b0;
      sched_hold_frame <= '0;
    end else begin
      if (publish_pending && !apply_pending) begin
        apply_pending <= 1'b1;
        apply_dirty   <= publish_dirty | check_enter;
        apply_found   <= publish_found;
        apply_frame   <= publish_base + FRAME_BITS'(publish_offset) - FRAME_BITS'(WINDOW - 1);
      end else if (check_enter) begin
        apply_dirty <= 1'b1;
      end

      if (check_enter) begin
        if (!sched_hold_valid || $signed(enter_hold_frame - sched_hold_frame) < 0) begin
          sched_hold_valid <= 1'b1;
          sched_hold_frame <= enter_hold_frame;
        end
      end else if (apply_pending) begin
        apply_pending <= 1'b0;
        if (!apply_dirty) begin
          sched_hold_valid <= apply_found;
          sched_hold_frame <= apply_frame;
        end else if (apply_found && (!sched_hold_valid || $signed(apply_frame - sched_hold_frame) < 0)) begin
          sched_hold_valid <= 1'b1;
          sched_hold_frame <= apply_frame;
        end
      end
    end
  end

  // ==========================================================================
  // Running entry
  // ==========================================================================

  // The running entry is copied into registers a cycle late, so that the
  // entry select stays off the result paths. An entry changes only with a
  // result of its own or while it is free, and a run lasts far longer than a
  // cycle, so the copy is current whenever a result arrives.
  logic                  run_found;
  logic [2:0]            run_search;
  logic [8:0]            run_bin;
  logic [1:0]            run_line;
  logic [7:0]            run_frame;
  logic [2:0]            run_age;
  logic [19:0]           run_mag;
  logic [7:0]            run_hypothesis;
  logic signed [15:0]    run_acc_i;
  logic signed [15:0]    run_acc_q;
  logic signed [6:0]     run_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_found      <= 1'b0;
      run_search     <= 3'd0;
      run_bin        <= 9'd0;
      run_line       <= 2'd0;
      run_posted     <= 8'd0;
      run_frame      <= 8'd0;
      run_age        <= 3'd0;
      run_mag        <= 20'd0;
      run_hypothesis <= 8'd0;
      run_acc_i      <= 16'sd0;
      run_acc_q      <= 16'sd0;
      run_crossing   <= 7'sd0;
    end else begin
      run_found      <= entry_found[run_index];
      run_search     <= entry_search[run_index];
      run_bin        <= entry_bin[run_index];
      run_line       <= entry_line[run_index];
      run_posted     <= entry_posted[run_index];
      run_frame      <= entry_frame[run_index];
      run_age        <= entry_age[run_index];
      run_mag        <= entry_mag[run_index];
      run_hypothesis <= entry_hypothesis[run_index];
      run_acc_i      <= entry_acc_i[run_index];
      run_acc_q      <= entry_acc_q[run_index];
      run_crossing   <= crossing(entry_posted[run_index][6:0], entry_frame[run_index][6:0]);
    end
  end

  // Window start S = N - 31 lies in slot N + 1. The start bin settles in the
  // second cycle of a run, when lane_scheduler takes it.
  assign run_entry_valid = entry_valid[run_index];
  assign run_start_slot  = entry_frame[run_index][4:0] + 5'd1;
  assign run_start_bin   = first_bin(run_bin, run_line, run_crossing);
  assign run_drift       = FIRST_DRIFT;

  // Ties keep the earlier search
  logic done_better;
  logic done_last;

  assign done_better = ~run_found | (done_mag > run_mag);
  assign done_last   = ({1'b0, run_search} + 4'd1) >= {1'b0, search_count};

  // ==========================================================================
  // Entry update
  // ==========================================================================

  // Candidates of a discarded frame that were posted before the abort are
  // still on their way through the two posting stages. They are decided as
  // usual and their entries are removed two and three cycles after the abort,
  // once the last of them has entered. The detector withholds candidates of
  // the frame from the abort cycle on, and the next attempt of the frame
  // posts much later.
  logic [2:0] abort_delay;
  logic       discard;

  assign discard = abort_delay[1] | abort_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_delay <= 3'd0;
    end else begin
      abort_delay <= {abort_delay[1:0], frame_abort};
    end
  end

  // An entry loads when a candidate enters it or a result of its search
  // arrives, and frame changes and discards may clear its flags. The gate
  // opens on every checked candidate rather than on the entry decision, to
  // keep that deep path off the gate's early clock.
  logic [DEPTH-1:0] entry_enter;
  logic [DEPTH-1:0] entry_done;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_enter[e] = check_enter & (free_index == 4'(e));
      entry_done[e]  = done_valid & (run_index == 4'(e));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic       stored_valid;
    logic       stored_current;
    logic       stored_found;
    logic [8:0] stored_bin;
    logic [1:0] stored_line;
    logic [7:0] stored_posted;
    logic [7:0] stored_frame;
    logic [2:0] stored_search;
    logic [2:0] stored_age;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (check_valid | entry_done[e] | frame_change | discard),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid   <= 1'b0;
        stored_current <= 1'b0;
        stored_found   <= 1'b0;
        stored_bin     <= 9'd0;
        stored_line    <= 2'd0;
        stored_posted  <= 8'd0;
        stored_frame   <= 8'd0;
        stored_search  <= 3'd0;
        stored_age     <= 3'd0;
      end else begin
        if (frame_change) begin
          stored_current <= 1'b0;
        end

        // Entries of a discarded frame leave without an event
        if (discard && stored_current && !entry_running[e]) begin
          stored_valid <= 1'b0;
        end

        if (entry_enter[e]) begin
          stored_valid   <= 1'b1;
          stored_current <= check_current & ~frame_change;
          stored_found   <= 1'b0;
          stored_bin     <= check_bin;
          stored_line    <= check_line;
          stored_posted  <= check_posted;
          stored_frame   <= check_frame[7:0];
          stored_search  <= check_search;
        end

        if (entry_done[e]) begin
          if (done_last) begin
            stored_valid <= 1'b0;
          end else begin
            stored_frame  <= run_frame + 8'd1;
            stored_search <= run_search + 3'd1;
            if (done_better) begin
              stored_found <= 1'b1;
              stored_age   <= 3'd0;
            end else begin
              stored_age <= run_age + 3'd1;
            end
          end
        end
      end
    end

    assign entry_valid[e]  = stored_valid;
    assign entry_found[e]  = stored_found;
    assign entry_bin[e]    = stored_bin;
    assign entry_line[e]   = stored_line;
    assign entry_posted[e] = stored_posted;
    assign entry_frame[e]  = stored_frame;
    assign entry_search[e] = stored_search;
    assign entry_age[e]    = stored_age;
  end

  // Best hypothesis storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_best
    logic               best_clk;
    logic               best_enable;
    logic [19:0]        best_mag;
    logic [7:0]         best_hypothesis;
    logic signed [15:0] best_acc_i;
    logic signed [15:0] best_acc_q;

    assign best_enable = done_valid & done_better & (run_index == 4'(e));

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (best_enable),
      .test_enable(scan_en),
      .gated_clk  (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_mag        <= 20'd0;
        best_hypothesis <= 8'd0;
        best_acc_i      <= 16'sd0;
        best_acc_q      <= 16'sd0;
      end else begin
        best_mag        <= done_mag;
        best_hypothesis <= done_hypothesis;
        best_acc_i      <= done_acc_i;
        best_acc_q      <= done_acc_q;
      end
    end

    assign entry_mag[e]        = best_mag;
    assign entry_hypothesis[e] = best_hypothesis;
    assign entry_acc_i[e]      = best_acc_i;
    assign entry_acc_q[e]      = best_acc_q;
  end

  // ==========================================================================
  // Winner
  // ==========================================================================

  logic [7:0]        win_frame;
  logic [7:0]        win_hypothesis;
  logic signed [6:0] win_crossing;
  logic [7:0]        win_frame_offset;

  assign done_ready       = ~win_check & ~win_valid;
  assign win_frame_offset = win_frame - frame_current[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_check          <= 1'b0;
      win_valid          <= 1'b0;
      win_taken          <= 1'b0;
      ev_winner_rejected <= 1'b0;
    end else begin
      ev_winner_rejected <= 1'b0;
      win_taken          <= win_valid & win_ready;

      if (win_valid && win_ready) begin
        win_valid <= 1'b0;
      end

      if (win_check) begin
        win_check <= 1'b0;
        if (win_mag >= cfg_corr_threshold) begin
          win_valid <= 1'b1;
        end else begin
          ev_winner_rejected <= 1'b1;
        end
      end

      if (done_valid && done_last) begin
        win_check <= 1'b1;
      end
    end
  end

  // Best search of a candidate after its last one
  logic result_clk;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (done_valid & done_last),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_frame      <= 8'd0;
      win_hypothesis <= 8'd0;
      win_bin        <= 9'd0;
      win_line       <= 2'd0;
      win_posted     <= 8'd0;
      win_crossing   <= 7'sd0;
      win_mag        <= 20'd0;
      win_acc_i      <= 16'sd0;
      win_acc_q      <= 16'sd0;
    end else begin
      win_bin    <= run_bin;
      win_line   <= run_line;
      win_posted <= run_posted;
      if (done_better) begin
        win_frame      <= run_frame;
        win_crossing   <= run_crossing;
        win_hypothesis <= done_hypothesis;
        win_mag        <= done_mag;
        win_acc_i      <= done_acc_i;
        win_acc_q      <= done_acc_q;
      end else begin
        win_frame      <= run_frame - {5'd0, run_age} - 8'd1;
        win_crossing   <= run_crossing + $signed({4'd0, run_age}) + 7'sd1;
        win_hypothesis <= run_hypothesis;
        win_mag        <= run_mag;
        win_acc_i      <= run_acc_i;
        win_acc_q      <= run_acc_q;
      end
    end
  end

  // The winner's bin and drift follow from its hypothesis and search
  logic winner_clk;

  clock_gate u_winner_gate (
    .clk        (clk),
    .enable     (win_check),
    .test_enable(scan_en),
    .gated_clk  (winner_clk)
  );

  always_ff @(posedge winner_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_last_frame <= '0;
      win_start_bin  <= 11'sd0;
      win_drift      <= 7'sd0;
    end else begin
      win_last_frame <= frame_current + FRAME_BITS'($signed(win_frame_offset));
      win_start_bin  <= first_bin(win_bin, win_line, win_crossing) + $signed({9'd0, win_hypothesis[1:0]});
      win_drift      <= FIRST_DRIFT + $signed({1'b0, win_hypothesis[7:2]});
    end
  end

endmodule
