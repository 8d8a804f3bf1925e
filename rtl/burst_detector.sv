// ----------------------------------------------------------------------------
// burst_detector.sv : drift-line energy sums and candidate posting
// ----------------------------------------------------------------------------

module burst_detector
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [2:0]            cfg_leak,
  input  logic [3:0]            cfg_energy_shift,
  input  logic [7:0]            cfg_threshold,

  // Beats from stream_input (shared with the writer)
  input  logic                  beat_valid,
  output logic                  detector_ready,
  input  logic [63:0]           beat_data,
  input  logic [6:0]            beat_index,
  input  logic                  beat_last,
  input  logic                  frame_abort,

  input  logic [FRAME_BITS-1:0] frame_current,
  input  logic                  frame_any,
  input  logic [31:0]           written_mask,

  // Previous-frame read port of the bank crossbar
  output logic                  det_rd_valid,
  input  logic                  det_rd_ready,
  output logic [4:0]            det_rd_slot,
  output logic [6:0]            det_rd_word,
  input  logic                  det_rd_data_valid,
  input  logic [63:0]           det_rd_data,

  // Candidates
  output logic                  cand_valid,
  output logic [8:0]            cand_bin,
  output logic [1:0]            cand_line,
  output logic [FRAME_BITS-1:0] cand_frame
);

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Largest of |I|, |Q| plus 3/8 of the smaller one, at most 176
  function automatic logic [7:0] magnitude(input logic [15:0] sample);
    logic [7:0] abs_i;
    logic [7:0] abs_q;
    logic [7:0] larger;
    logic [7:0] smaller;
    abs_i   = sample[7]  ? 8'(-sample[7:0])  : sample[7:0];
    abs_q   = sample[15] ? 8'(-sample[15:8]) : sample[15:8];
    larger  = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    return larger + (smaller >> 2) + (smaller >> 3);
  endfunction

  // Bin step of a line from frame u - 1 to frame u, slope q/8 bins a frame
  function automatic logic signed [1:0] line_shift(input int line, input logic [2:0] phase);
    logic signed [7:0] slope;
    logic signed [7:0] later;
    logic signed [7:0] earlier;
    case (line)
      0:       slope = -8'sd3;
      1:       slope = -8'sd1;
      2:       slope =  8'sd1;
      default: slope =  8'sd3;
    endcase
    later   = slope * signed'({5'd0, phase});
    earlier = later - slope;
    return 2'((later >>> 3) - (earlier >>> 3));
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] value);
    return value[8] ? 8'd255 : value[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    DRAIN = 2'd0,
    PRIME = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t                state_q;
  logic [1:0]            prime_count_q;

  // Frame of the newest beat taken
  logic [FRAME_BITS-1:0] frame_q;
  logic                  page_valid_q;
  logic                  frame_open_q;

  // Beat in work
  logic                  run_q;
  logic [1:0]            phase_q;
  logic [6:0]            work_index_q;
  logic [63:0]           work_data_q;
  logic [15:0]           work_sample_q;

  // Previous-frame fetch
  logic [11:0]           fetch_pointer_q;
  logic [2:0]            ahead_q;
  logic                  fetch_read_q;
  logic                  fetch_local_q;
  logic [1:0]            fetch_source_q;
  logic [2:0]            fetch_pipe_q;
  logic [1:0]            source_pipe_q [3];
  logic [31:0]           head_level    [2];
  logic                  land_q;
  logic [2:0]            landed_q;
  logic [2:0]            land_slot_q;
  logic [63:0]           fetch_data_q;
  logic [31:0]           level         [8];

  // Accumulator page reads
  logic [8:0]            page_pointer_q;
  logic [1:0]            page_pipe_q;
  logic [1:0]            page_slot_q   [2];
  logic [63:0]           page_capture_q;
  logic [63:0]           sum           [4];

  // Bin pipeline, stage n holds what stage n - 1 computed
  typedef struct packed {
    logic       tag;
    logic       page;
    logic [8:0] bin;
  } bin_info_t;

  logic [4:1]            stage_valid_q;
  bin_info_t             info1_q;
  bin_info_t             info2_q;
  bin_info_t             info3_q;
  bin_info_t             info4_q;
  logic [2:0]            frame_phase1_q;
  logic [2:0]            frame_phase2_q;
  logic [7:0]            own_level_q;
  logic [7:0]            near_level_q  [3];
  logic [14:0]           energy_q      [3];
  logic [7:0]            scaled_q      [4];
  logic [7:0]            previous_q    [4];
  logic [7:0]            leaked_q      [4];
  logic [7:0]            sum_new_q     [4];
  logic [3:0]            crossing_q;
  logic [31:0]           even_sums_q;

  // Candidate register
  logic                  cand_valid_q;
  logic                  cand_tag_q;
  logic [8:0]            cand_bin_q;
  logic [1:0]            cand_line_q;
  logic [FRAME_BITS-1:0] cand_frame_q;

  logic                  take;
  logic                  abort_frame;
  logic                  drained;
  logic                  frame_start;
  logic                  pointer_load;
  logic                  frame_clk;
  logic                  pointer_clk;
  logic                  work_clk;
  logic                  fetch_clk;
  logic                  capture_clk;
  logic                  even_clk;
  logic                  cand_clk;
  logic [4:1]            stage_clk;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // A beat is taken in the last bin of the previous one, once the words of
  // the previous frame up to its own last bin plus one have landed.
  assign detector_ready = (state_q == RUN) &
                          (~run_q | (phase_q == 2'd3)) &
                          ((landed_q >= 3'd2) | (beat_last & (landed_q != 3'd0)));
  assign take = beat_valid & detector_ready & ~frame_abort;

  // An abort concerns the pipeline only once beat 0 of the frame is in. Older
  // bins of the frame before it still finish and post.
  assign abort_frame = frame_abort & frame_open_q;

  assign drained = ~run_q & (stage_valid_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= DRAIN;
      prime_count_q <= '0;
    end else if (frame_abort) begin
      state_q       <= DRAIN;
      prime_count_q <= '0;
    end else begin
      case (state_q)
        DRAIN: begin
          if (drained) begin
            state_q <= PRIME;
          end
        end
        PRIME: begin
          prime_count_q <= prime_count_q + 2'd1;
          if (prime_count_q == 2'd2) begin
            state_q <= RUN;
          end
        end
        default: begin
          state_q <= RUN;
        end
      endcase
    end
  end

  // Frame of beat 0
  assign frame_start = take & (beat_index == 7'd0);

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q      <= '0;
      page_valid_q <= 1'b0;
    end else begin
      frame_q      <= frame_current;
      page_valid_q <= frame_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      run_q        <= 1'b0;
      phase_q      <= '0;
    end else begin
      if (frame_abort || (take && beat_last)) begin
        frame_open_q <= 1'b0;
      end else if (take && beat_index == 7'd0) begin
        frame_open_q <= 1'b1;
      end

      if (take) begin
        run_q   <= 1'b1;
        phase_q <= 2'd0;
      end else if (abort_frame || phase_q == 2'd3) begin
        run_q   <= 1'b0;
        phase_q <= 2'd0;
      end else if (run_q) begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  // The bin of the current phase, selected a cycle ahead so that the
  // magnitude starts from a register and not from the phase multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_sample_q <= '0;
    end else if (take) begin
      work_sample_q <= beat_data[15:0];
    end else if (abort_frame || phase_q == 2'd3) begin
      work_sample_q <= work_data_q[15:0];
    end else if (run_q) begin
      work_sample_q <= work_data_q[16*(phase_q + 2'd1) +: 16];
    end
  end

  // Each datapath register group has its own clock gate, opened only in the
  // cycles in which the group loads, in place of load multiplexers.
  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_index_q <= '0;
      work_data_q  <= '0;
    end else begin
      work_index_q <= beat_index;
      work_data_q  <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Previous-frame fetch
  // --------------------------------------------------------------------------

  // Words are fetched in order through the slot of the previous frame and on
  // into the frame being received, which the next frame needs first. Up to
  // seven words run ahead of the next beat, one for each free level slot.
  localparam logic [1:0] FROM_BANK  = 2'd0;
  localparam logic [1:0] FROM_ZERO  = 2'd1;
  localparam logic [1:0] FROM_HEAD0 = 2'd2;
  localparam logic [1:0] FROM_HEAD1 = 2'd3;

  // The frame before frame 0 was never written, so its words are taken as
  // zero without a bank access. The first two words of the frame being
  // received are kept as they pass, because the writer still fills that bank
  // with priority when the next frame asks for them.
  function automatic logic [1:0] word_source(input logic [11:0] pointer,
                                             input logic [4:0]  current_slot,
                                             input logic [4:0]  open_slot,
                                             input logic [31:0] mask);
    word_source = FROM_BANK;
    if (~mask[pointer[11:7]] && pointer[11:7] != current_slot) begin
      word_source = FROM_ZERO;
    end else if (pointer[11:7] == open_slot && pointer[6:1] == 6'd0) begin
      word_source = pointer[0] ? FROM_HEAD1 : FROM_HEAD0;
    end
  endfunction

  logic        fetch_issue;
  logic [11:0] fetch_pointer_next;
  logic [11:0] restart_pointer;
  logic [11:0] step_pointer;
  logic [2:0]  ahead_next;
  logic [2:0]  ahead_stay;
  logic [2:0]  ahead_step;
  logic [1:0]  source_next;
  logic [1:0]  source_stay;
  logic [1:0]  source_step;
  logic        fetch_more;
  logic        more_stay;
  logic        more_step;

  // Both outcomes of the grant are prepared, so det_rd_ready only selects
  assign restart_pointer = {frame_current[4:0] - 5'd1, 7'd0};
  assign step_pointer    = fetch_pointer_q + 12'd1;
  assign ahead_stay      = ahead_q - 3'(take);
  assign ahead_step      = ahead_q + 3'd1 - 3'(take);
  assign source_stay     = word_source(fetch_pointer_q, frame_current[4:0], frame_q[4:0], written_mask);
  assign source_step     = word_source(step_pointer, frame_current[4:0], frame_q[4:0], written_mask);
  assign more_stay       = (ahead_stay <= 3'd6);
  assign more_step       = (ahead_step <= 3'd6);

  assign fetch_issue = (fetch_read_q & det_rd_ready) | fetch_local_q;

  always_comb begin
    if (state_q == DRAIN) begin
      fetch_pointer_next = restart_pointer;
      ahead_next         = '0;
      source_next        = FROM_BANK;
      fetch_more         = 1'b0;
    end else if (fetch_issue) begin
      fetch_pointer_next = step_pointer;
      ahead_next         = ahead_step;
      source_next        = source_step;
      fetch_more         = more_step & ~frame_abort;
    end else begin
      fetch_pointer_next = fetch_pointer_q;
      ahead_next         = ahead_stay;
      source_next        = source_stay;
      fetch_more         = more_stay & ~frame_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_q          <= '0;
      fetch_read_q     <= 1'b0;
      fetch_local_q    <= 1'b0;
      fetch_source_q   <= FROM_BANK;
      fetch_pipe_q     <= '0;
      source_pipe_q[0] <= FROM_BANK;
      source_pipe_q[1] <= FROM_BANK;
      source_pipe_q[2] <= FROM_BANK;
      land_q           <= 1'b0;
      landed_q         <= '0;
      land_slot_q      <= '0;
    end else begin
      ahead_q          <= ahead_next;
      fetch_read_q     <= fetch_more & (source_next == FROM_BANK);
      fetch_local_q    <= fetch_more & (source_next != FROM_BANK);
      fetch_source_q   <= source_next;

      // Words still on their way at an abort are dropped
      if (frame_abort) begin
        fetch_pipe_q <= '0;
        land_q       <= 1'b0;
      end else begin
        fetch_pipe_q <= {fetch_pipe_q[1:0], fetch_issue};
        land_q       <= fetch_pipe_q[2];
      end
      source_pipe_q[0] <= fetch_source_q;
      source_pipe_q[1] <= source_pipe_q[0];
      source_pipe_q[2] <= source_pipe_q[1];

      if (state_q == DRAIN) begin
        landed_q    <= '0;
        land_slot_q <= '0;
      end else begin
        landed_q <= landed_q + 3'(land_q) - 3'(take);
        if (land_q) begin
          land_slot_q <= land_slot_q + 3'd1;
        end
      end
    end
  end

  // The pointer moves only in DRAIN and on an issued word. Its gate opens on
  // the registered requests rather than on the issue, which keeps the
  // crossbar's det_rd_ready off the enable.
  assign pointer_load = (state_q == DRAIN) | fetch_read_q | fetch_local_q;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer_q <= '0;
    end else begin
      fetch_pointer_q <= fetch_pointer_next;
    end
  end

  assign det_rd_valid = fetch_read_q;
  assign det_rd_slot  = fetch_pointer_q[11:7];
  assign det_rd_word  = fetch_pointer_q[6:0];

  // Input register, then the four bin levels of the word into its slot
  logic [1:0]  land_source_q;
  logic [31:0] land_level;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      land_level[8*i +: 8] = magnitude(fetch_data_q[16*i +: 16]);
    end
    if (land_source_q == FROM_HEAD0) begin
      land_level = head_level[0];
    end else if (land_source_q == FROM_HEAD1) begin
      land_level = head_level[1];
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_pipe_q[2]),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data_q  <= '0;
      land_source_q <= FROM_BANK;
    end else begin
      fetch_data_q  <= (det_rd_data_valid & (source_pipe_q[2] == FROM_BANK)) ? det_rd_data : '0;
      land_source_q <= source_pipe_q[2];
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_level
    logic level_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (land_q & (land_slot_q == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    logic [31:0] value_q;

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= land_level;
      end
    end

    assign level[slot] = value_q;
  end

  // --------------------------------------------------------------------------
  // Accumulator memory
  // --------------------------------------------------------------------------

  // Page words are read in order, two in each beat (at its even bins) and
  // three before the first beat after a reset or an abort. The read pointer
  // runs from the page of the previous frame on into the page of this one,
  // which the next frame reads.
  logic        stage4_even;
  logic        page_write;
  logic        page_read;
  logic        page_read_needed;
  logic        memory_enable;
  logic [8:0]  memory_address;
  logic [63:0] memory_rdata;

  assign stage4_even = stage_valid_q[4] & ~info4_q.bin[0];
  assign page_write  = stage_valid_q[4] & info4_q.bin[0];
  assign page_read   = (state_q == PRIME) | stage4_even;

  // No read of a page that holds no sums yet
  assign page_read_needed = (state_q == PRIME) ? frame_any :
                            ((page_pointer_q[8] == info4_q.tag) | info4_q.page);

  assign memory_enable  = page_write | (page_read & page_read_needed);
  assign memory_address = page_write ? {info4_q.tag, info4_q.bin[8:1]} : page_pointer_q;

  sram_512x64 u_accumulator (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (memory_enable),
    .write   (page_write),
    .addr    (memory_address),
    .wdata   ({sum_new_q[3], sum_new_q[2], sum_new_q[1], sum_new_q[0], even_sums_q}),
    .wmask   ({64{1'b1}}),
    .rdata   (memory_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_pointer_q <= '0;
      page_pipe_q    <= '0;
      page_slot_q[0] <= '0;
      page_slot_q[1] <= '0;
    end else begin
      if (state_q == DRAIN) begin
        page_pointer_q <= {~frame_current[0], 8'd0};
      end else if (page_read) begin
        page_pointer_q <= page_pointer_q + 9'd1;
      end
      page_pipe_q    <= {page_pipe_q[0], page_read};
      page_slot_q[0] <= page_pointer_q[1:0];
      page_slot_q[1] <= page_slot_q[0];
    end
  end

  // DOUT goes straight into the capture register
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (page_pipe_q[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_capture_q <= '0;
    end else begin
      page_capture_q <= memory_rdata;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_sum
    logic sum_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (page_pipe_q[1] & (page_slot_q[1] == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    logic [63:0] value_q;

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= page_capture_q;
      end
    end

    assign sum[slot] = value_q;
  end

  // --------------------------------------------------------------------------
  // Bin pipeline
  // --------------------------------------------------------------------------

  logic [8:0] bin;
  logic       stage_kill [4:1];

  assign bin = {work_index_q, phase_q};

  // Stage valid bits, cleared for the bins of an aborted frame
  assign stage_kill[1] = abort_frame & (info1_q.tag == frame_q[0]);
  assign stage_kill[2] = abort_frame & (info2_q.tag == frame_q[0]);
  assign stage_kill[3] = abort_frame & (info3_q.tag == frame_q[0]);
  assign stage_kill[4] = abort_frame & (info4_q.tag == frame_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[1] <= run_q & ~abort_frame;
      stage_valid_q[2] <= stage_valid_q[1] & ~stage_kill[1];
      stage_valid_q[3] <= stage_valid_q[2] & ~stage_kill[2];
      stage_valid_q[4] <= stage_valid_q[3] & ~stage_kill[3];
    end
  end

  // Stage 0: bin levels of this frame and of three bins of the previous one
  logic [7:0] near_level [3];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic [4:0] near_bin;
      logic       outside;
      near_bin      = bin[4:0] + 5'(d) - 5'd1;
      outside       = ((d == 0) & (bin == 9'd0)) | ((d == 2) & (bin == 9'd511));
      near_level[d] = outside ? 8'd0 : level[near_bin[4:2]][8*near_bin[1:0] +: 8];
    end
  end

  logic [7:0] own_level;

  assign own_level = magnitude(work_sample_q);

  // Levels of beats 0 and 1, which the next frame reads as its previous frame,
  // shifted in bin by bin
  for (genvar word = 0; word < 2; word++) begin : g_head
    logic head_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (run_q & (work_index_q == 7'(word))),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    logic [31:0] value_q;

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= {own_level, value_q[31:8]};
      end
    end

    assign head_level[word] = value_q;
  end

  // Stage registers load when the stage before holds a bin
  logic [4:1] stage_load;

  assign stage_load = {stage_valid_q[3:1], run_q};

  for (genvar n = 1; n <= 4; n++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      info1_q        <= '0;
      frame_phase1_q <= '0;
      own_level_q    <= '0;
      for (int d = 0; d < 3; d++) begin
        near_level_q[d] <= '0;
      end
    end else begin
      info1_q        <= {frame_q[0], page_valid_q, bin};
      frame_phase1_q <= frame_q[2:0];
      own_level_q    <= own_level;
      for (int d = 0; d < 3; d++) begin
        near_level_q[d] <= near_level[d];
      end
    end
  end

  // Stage 1: energy products
  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      info2_q        <= '0;
      frame_phase2_q <= '0;
      for (int d = 0; d < 3; d++) begin
        energy_q[d] <= '0;
      end
    end else begin
      info2_q        <= info1_q;
      frame_phase2_q <= frame_phase1_q;
      for (int d = 0; d < 3; d++) begin
        energy_q[d] <= 15'(own_level_q * near_level_q[d]);
      end
    end
  end

  // Stage 2: scaled energy, previous sum of each line and its leak
  logic [7:0] scaled      [3];
  logic [7:0] line_scaled [4];
  logic [7:0] previous    [4];
  logic [7:0] leaked      [4];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic [14:0] shifted;
      shifted   = energy_q[d] >> cfg_energy_shift;
      scaled[d] = (|shifted[14:8]) ? 8'd255 : shifted[7:0];
    end
    for (int c = 0; c < 4; c++) begin
      logic signed [1:0] step;
      logic        [1:0] pick;
      logic        [2:0] from_bin;
      logic              outside;
      step           = line_shift(c, frame_phase2_q);
      pick           = 2'(2'sd1 - step);
      from_bin       = info2_q.bin[2:0] + 3'(pick) - 3'd1;
      outside        = ((pick == 2'd0) & (info2_q.bin == 9'd0)) |
                       ((pick == 2'd2) & (info2_q.bin == 9'd511));
      line_scaled[c] = scaled[pick];
      previous[c]    = (outside | ~info2_q.page) ? 8'd0 :
                       sum[from_bin[2:1]][32*from_bin[0] + 8*c +: 8];
      leaked[c]      = previous[c] - (previous[c] >> cfg_leak);
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      info3_q <= '0;
      for (int c = 0; c < 4; c++) begin
        scaled_q[c]   <= '0;
        previous_q[c] <= '0;
        leaked_q[c]   <= '0;
      end
    end else begin
      info3_q <= info2_q;
      for (int c = 0; c < 4; c++) begin
        scaled_q[c]   <= line_scaled[c];
        previous_q[c] <= previous[c];
        leaked_q[c]   <= leaked[c];
      end
    end
  end

  // Stage 3: leaky sum with fast attack, threshold crossing
  logic [7:0] sum_new  [4];
  logic [3:0] crossing;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum_new[c]  = (scaled_q[c] > previous_q[c]) ?
                    saturate({1'b0, previous_q[c]} + {1'b0, scaled_q[c]}) :
                    saturate({1'b0, leaked_q[c]} + {1'b0, scaled_q[c]});
      crossing[c] = (previous_q[c] < cfg_threshold) & (sum_new[c] >= cfg_threshold);
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      info4_q    <= '0;
      crossing_q <= '0;
      for (int c = 0; c < 4; c++) begin
        sum_new_q[c] <= '0;
      end
    end else begin
      info4_q    <= info3_q;
      crossing_q <= crossing;
      for (int c = 0; c < 4; c++) begin
        sum_new_q[c] <= sum_new[c];
      end
    end
  end

  // Stage 4: sums to memory, even bin held for the pair write
  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (stage4_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sums_q <= '0;
    end else begin
      even_sums_q <= {sum_new_q[3], sum_new_q[2], sum_new_q[1], sum_new_q[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  // Largest sum among the crossing lines. Equal sums go to the line nearest
  // zero slope, so lines are visited in the order 1, 2, 0, 3.
  localparam logic [7:0] LINE_ORDER = {2'd3, 2'd0, 2'd2, 2'd1};

  logic       best_found;
  logic [1:0] best_line;
  logic [7:0] best_sum;

  always_comb begin
    best_found = 1'b0;
    best_line  = '0;
    best_sum   = '0;
    for (int n = 0; n < 4; n++) begin
      logic [1:0] c;
      c = LINE_ORDER[2*n +: 2];
      if (crossing_q[c] && (!best_found || sum_new_q[c] > best_sum)) begin
        best_found = 1'b1;
        best_line  = c;
        best_sum   = sum_new_q[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
    end else begin
      cand_valid_q <= stage_valid_q[4] & ~stage_kill[4] & best_found;
    end
  end

  // The frame before the newest one can still be in the pipeline
  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (stage_valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_tag_q   <= 1'b0;
      cand_bin_q   <= '0;
      cand_line_q  <= '0;
      cand_frame_q <= '0;
    end else begin
      cand_tag_q   <= info4_q.tag;
      cand_bin_q   <= info4_q.bin;
      cand_line_q  <= best_line;
      cand_frame_q <= (info4_q.tag == frame_q[0]) ? frame_q : frame_q - 16'd1;
    end
  end

  // A candidate of the frame being aborted is withheld in the abort cycle, so
  // the queue never sees one after it has dropped that frame.
  assign cand_valid = cand_valid_q & ~(abort_frame & (cand_tag_q == frame_q[0]));
  assign cand_bin   = cand_bin_q;
  assign cand_line  = cand_line_q;
  assign cand_frame = cand_frame_q;

endmodule
