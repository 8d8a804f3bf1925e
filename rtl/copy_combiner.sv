// ----------------------------------------------------------------------------
// copy_combiner.sv : copy matching, SNR weighting, message beats
// ----------------------------------------------------------------------------

module copy_combiner
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [5:0]            cfg_payload_len8,
  input  logic [4:0]            cfg_match_dist,
  input  logic [11:0]           cfg_match_window,

  // Completions and frees
  input  logic [BURSTS-1:0]     complete_mask,
  input  logic [FRAME_BITS-1:0] complete_frame,
  input  logic [FRAME_BITS-1:0] processed_frame,
  output logic                  complete_clear,
  output logic [5:0]            complete_clear_entry,
  output logic                  free_valid,
  output logic [5:0]            free_entry,

  // Burst table and soft-bit store
  output logic                  table_a_req,
  output logic                  table_a_write,
  output logic [5:0]            table_a_addr,
  output logic [63:0]           table_a_wdata,
  output logic [63:0]           table_a_wmask,
  input  logic                  table_a_grant,
  // Bits 9, 16, 17 and 44 to 60 of a completed row are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           table_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  table_b_req,
  output logic                  table_b_write,
  output logic [5:0]            table_b_addr,
  output logic [63:0]           table_b_wdata,
  output logic [63:0]           table_b_wmask,
  input  logic                  table_b_grant,
  input  logic [55:0]           table_b_rdata,
  output logic                  store_req,
  output logic [1:0]            store_select,
  output logic [8:0]            store_addr,
  input  logic                  store_grant,
  input  logic [4*64-1:0]       store_rdata,

  // Message beats
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [63:0]           beat_data,
  output logic                  beat_last
);

  // ==========================================================================
  // Table fields of a completed burst
  // ==========================================================================

  // The start bin is held as b + 256 in 10 bits, with the whole bins of the
  // path correction g added, and g mod 8 in the fine field
  localparam int A_BIN    = 0;
  localparam int A_DRIFT  = 10;
  localparam int A_COUNT  = 18;
  localparam int A_LINK1  = 20;
  localparam int A_LINK2  = 26;
  localparam int A_WEIGHT = 32;
  localparam int A_FINE   = 61;

  localparam int B_MATCH  = 0;
  localparam int B_SIGNAL = 32;
  localparam int B_NOISE  = 44;
  localparam int B_FRAME  = 32;

  typedef enum logic [5:0] {
    IDLE,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_TAKE,
    LOAD_WEIGHT,
    MATCH_NEXT,
    MATCH_READ,
    MATCH_WAIT,
    MATCH_TAKE,
    MATCH_COMPARE,
    JOIN_READ,
    JOIN_WAIT,
    JOIN_TAKE,
    JOIN_WRITE,
    HEAD_WRITE_A,
    HEAD_WRITE_B,
    TIMEOUT_NEXT,
    TIMEOUT_READ,
    TIMEOUT_WAIT,
    TIMEOUT_TAKE,
    TIMEOUT_CHECK,
    SEND_READ_A,
    SEND_WAIT_A,
    SEND_TAKE_A,
    SEND_READ_B,
    SEND_WAIT_B,
    SEND_TAKE_B,
    SEND_HEADER,
    COPY_READ,
    COPY_WAIT,
    COPY_ADD,
    BEAT_PUSH,
    FREE
  } state_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Balanced tree, lower half first
  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [31:0] any1;
    logic [15:0] any2;
    logic [7:0]  any3;
    logic [3:0]  any4;
    logic        lower5;
    logic [0:0]  index1 [32];
    logic [1:0]  index2 [16];
    logic [2:0]  index3 [8];
    logic [3:0]  index4 [4];
    logic [4:0]  index5 [2];
    for (int i = 0; i < 32; i++) begin
      any1[i]   = bits[2*i] | bits[2*i+1];
      index1[i] = ~bits[2*i];
    end
    for (int i = 0; i < 16; i++) begin
      any2[i]   = any1[2*i] | any1[2*i+1];
      index2[i] = any1[2*i] ? {1'b0, index1[2*i]} : {1'b1, index1[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      any3[i]   = any2[2*i] | any2[2*i+1];
      index3[i] = any2[2*i] ? {1'b0, index2[2*i]} : {1'b1, index2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      any4[i]   = any3[2*i] | any3[2*i+1];
      index4[i] = any3[2*i] ? {1'b0, index3[2*i]} : {1'b1, index3[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      index5[i] = any4[2*i] ? {1'b0, index4[2*i]} : {1'b1, index4[2*i+1]};
    end
    lower5 = any4[0] | any4[1];
    return lower5 ? {1'b0, index5[0]} : {1'b1, index5[1]};
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // Twice log2 in half-octave steps
  function automatic logic [4:0] half_octaves(input logic [11:0] value);
    logic [4:0] result;
    result = {4'd0, value[0]};
    for (int i = 1; i < 12; i++) begin
      if (value[i]) begin
        result = 5'(2 * i) + {4'd0, value[i-1]};
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] combined_soft(input logic signed [13:0] sum);
    logic signed [13:0] rounded;
    rounded = (sum + 14'sd4) >>> 3;
    if (rounded > 14'sd127) begin
      return 8'd127;
    end
    if (rounded < -14'sd127) begin
      return 8'h81;
    end
    return rounded[7:0];
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  state_t state;
  logic   gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (state != IDLE),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [BURSTS-1:0]     head;
  logic [5:0]            completion;
  logic [6:0]            cursor;
  logic [5:0]            read_entry;
  logic                  from_timeout;
  logic [FRAME_BITS-1:0] scan_frame;
  logic [11:0]           scan_window;
  logic [1:0]            copy;
  logic [1:0]            weight_bit;
  logic [5:0]            beat;
  logic [1:0]            free_step;

  logic [63:0]           cursor_mask;
  logic [63:0]           candidates;
  logic                  candidate_found;
  logic [5:0]            candidate_entry;
  logic                  scan_due;

  assign cursor_mask     = cursor[6] ? 64'd0 : ({64{1'b1}} << cursor[5:0]);
  assign candidates      = head & cursor_mask;
  assign candidate_found = |candidates;
  assign candidate_entry = lowest_index(candidates);
  assign scan_due        = (|head) & ((processed_frame != scan_frame) | (cfg_match_window != scan_window));

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  logic [31:0]           completion_match;
  logic [4:0]            signal_level;
  logic [4:0]            noise_level;
  logic [3:0]            weight;

  logic [5:0]            found_distance;
  logic [FRAME_BITS-1:0] found_frame;
  logic                  best_valid;
  logic [5:0]            best_entry;
  logic [5:0]            best_distance;
  logic [FRAME_BITS-1:0] best_frame;

  logic [63:0]           join_row;
  logic [1:0]            join_count;

  logic [5:0]            message_head;
  logic [1:0]            message_count;
  logic [5:0]            message_link1;
  logic [5:0]            message_link2;
  logic [3:0]            message_weight [3];
  logic [8:0]            message_bin;
  logic [2:0]            message_fine;
  logic signed [5:0]     message_drift;
  logic [5:0]            message_length8;
  logic signed [13:0]    accumulator [8];

  logic [5:0]            length8;

  always_comb begin
    length8 = cfg_payload_len8;
    if (cfg_payload_len8 < 6'd4) begin
      length8 = 6'd4;
    end
    if (cfg_payload_len8 > 6'd32) begin
      length8 = 6'd32;
    end
  end

  // ==========================================================================
  // Match test and time-out
  // ==========================================================================

  logic [FRAME_BITS-1:0] window_gap;
  logic                  in_window;
  logic                  close_enough;
  logic                  better;
  logic [FRAME_BITS-1:0] age;
  logic                  timed_out;
  logic signed [6:0]     weight_gap;
  logic [3:0]            next_weight;

  // The tracker starts no sweep while a completion is pending, so its
  // completion frame stays valid for the whole match.
  assign window_gap   = complete_frame - found_frame;
  assign in_window    = ~window_gap[15] & (window_gap <= {4'd0, cfg_match_window});
  assign close_enough = found_distance <= {1'b0, cfg_match_dist};
  assign better       = ~best_valid | (found_distance < best_distance)
                      | ((found_distance == best_distance) & ($signed(found_frame - best_frame) < 0));
  assign age          = scan_frame - found_frame;
  assign timed_out    = ~age[15] & (age > {4'd0, scan_window});
  assign weight_gap   = $signed({2'b00, signal_level}) - $signed({2'b00, noise_level});

  always_comb begin
    next_weight = weight_gap[3:0];
    if (weight_gap < 7'sd1) begin
      next_weight = 4'd1;
    end
    if (weight_gap > 7'sd15) begin
      next_weight = 4'd15;
    end
  end

  // ==========================================================================
  // Message header and copies
  // ==========================================================================

  logic [5:0]  copy_entry;
  logic [3:0]  copy_weight;
  logic [63:0] copy_word;
  logic [5:0]  weight_sum;
  logic signed [7:0] path_step;
  logic [8:0]  head_bin;
  logic [63:0] header;
  logic [63:0] payload;

  always_comb begin
    copy_entry  = message_head;
    copy_weight = message_weight[0];
    if (copy == 2'd1) begin
      copy_entry  = message_link1;
      copy_weight = message_weight[1];
    end else if (copy == 2'd2) begin
      copy_entry  = message_link2;
      copy_weight = message_weight[2];
    end
  end

  always_comb begin
    weight_sum = {2'b00, message_weight[0]};
    if (message_count >= 2'd2) begin
      weight_sum = weight_sum + {2'b00, message_weight[1]};
    end
    if (message_count == 2'd3) begin
      weight_sum = weight_sum + {2'b00, message_weight[2]};
    end
  end

  // Bin of payload symbol 0 on the final path, floor((32 m + 8 f + 32) / 64)
  // above the start bin, formed in eighths of a bin
  assign path_step = ($signed({message_drift, 2'b00}) + $signed({5'd0, message_fine}) + 8'sd4) >>> 3;
  assign head_bin  = message_bin + 9'(path_step);

  always_comb begin
    header        = 64'd0;
    header[31:0]  = completion_match;
    header[40:32] = head_bin;
    header[47:41] = 7'(message_drift);
    header[49:48] = message_count;
    header[55:50] = weight_sum;
    header[61:56] = message_length8;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      payload[8*k +: 8] = combined_soft(accumulator[k]);
    end
  end

  // Beats straight from the header and the accumulators, which hold still
  // until the beat is taken
  assign beat_data = (state == SEND_HEADER) ? header : payload;
  assign beat_last = (state == BEAT_PUSH) & ((beat + 6'd1) == message_length8);

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  always_comb begin
    table_a_req   = 1'b0;
    table_a_write = 1'b0;
    table_a_addr  = message_head;
    table_a_wdata = 64'd0;
    table_a_wmask = 64'd0;
    table_b_req   = 1'b0;
    table_b_write = 1'b0;
    table_b_addr  = read_entry;
    table_b_wdata = 64'd0;
    table_b_wmask = 64'd0;
    store_req     = 1'b0;
    store_select  = copy_entry[1:0];
    store_addr    = {copy_entry[5:2], beat[4:0]};

    case (state)
      LOAD_READ: begin
        table_b_req  = 1'b1;
        table_b_addr = completion;
      end
      MATCH_READ, TIMEOUT_READ: begin
        table_b_req = 1'b1;
      end
      JOIN_READ: begin
        table_a_req  = 1'b1;
        table_a_addr = best_entry;
      end
      JOIN_WRITE: begin
        table_a_req   = 1'b1;
        table_a_write = 1'b1;
        table_a_addr  = best_entry;
        table_a_wdata = join_row;
        table_a_wmask[A_COUNT +: 2] = 2'b11;
        if (join_count == 2'd1) begin
          table_a_wmask[A_LINK1 +: 6]      = 6'h3F;
          table_a_wmask[A_WEIGHT + 4 +: 4] = 4'hF;
        end else begin
          table_a_wmask[A_LINK2 +: 6]      = 6'h3F;
          table_a_wmask[A_WEIGHT + 8 +: 4] = 4'hF;
        end
      end
      HEAD_WRITE_A: begin
        table_a_req   = 1'b1;
        table_a_write = 1'b1;
        table_a_addr  = completion;
        table_a_wdata[A_COUNT +: 2]  = 2'd1;
        table_a_wdata[A_WEIGHT +: 4] = weight;
        table_a_wmask[A_COUNT +: 2]  = 2'b11;
        table_a_wmask[A_WEIGHT +: 4] = 4'hF;
      end
      HEAD_WRITE_B: begin
        table_b_req   = 1'b1;
        table_b_write = 1'b1;
        table_b_addr  = completion;
        table_b_wdata[B_FRAME +: 16] = complete_frame;
        table_b_wmask[B_FRAME +: 16] = 16'hFFFF;
      end
      SEND_READ_A: begin
        table_a_req = 1'b1;
      end
      SEND_READ_B: begin
        table_b_req  = 1'b1;
        table_b_addr = message_head;
      end
      COPY_READ: begin
        store_req = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    join_row                          = 64'd0;
    join_row[A_COUNT +: 2]            = join_count + 2'd1;
    join_row[A_LINK1 +: 6]            = completion;
    join_row[A_LINK2 +: 6]            = completion;
    join_row[A_WEIGHT + 4 +: 4]       = weight;
    join_row[A_WEIGHT + 8 +: 4]       = weight;
  end

  assign beat_valid           = (state == SEND_HEADER) | (state == BEAT_PUSH);
  assign complete_clear       = ((state == JOIN_WRITE) & table_a_grant)
                              | ((state == HEAD_WRITE_B) & table_b_grant);
  assign complete_clear_entry = completion;
  assign free_valid           = (state == FREE);

  always_comb begin
    free_entry = message_head;
    if (free_step == 2'd1) begin
      free_entry = message_link1;
    end else if (free_step == 2'd2) begin
      free_entry = message_link2;
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_match <= 32'd0;
      signal_level     <= 5'd0;
      noise_level      <= 5'd0;
      weight           <= 4'd0;
      found_distance   <= 6'd0;
      found_frame      <= '0;
      best_valid       <= 1'b0;
      best_entry       <= 6'd0;
      best_distance    <= 6'd0;
      best_frame       <= '0;
      join_count       <= 2'd0;
      message_head     <= 6'd0;
    end else begin
      case (state)
        LOAD_TAKE: begin
          completion_match <= table_b_rdata[B_MATCH +: 32];
          signal_level     <= half_octaves(table_b_rdata[B_SIGNAL +: 12]);
          noise_level      <= half_octaves(table_b_rdata[B_NOISE +: 12]);
          best_valid       <= 1'b0;
        end
        LOAD_WEIGHT: begin
          weight <= next_weight;
        end
        MATCH_TAKE: begin
          found_distance <= count_ones(completion_match ^ table_b_rdata[B_MATCH +: 32]);
          found_frame    <= table_b_rdata[B_FRAME +: 16];
        end
        MATCH_COMPARE: begin
          if (in_window & close_enough & better) begin
            best_valid    <= 1'b1;
            best_entry    <= read_entry;
            best_distance <= found_distance;
            best_frame    <= found_frame;
          end
        end
        JOIN_TAKE: begin
          join_count <= table_a_rdata[A_COUNT +: 2];
        end
        TIMEOUT_TAKE: begin
          found_frame <= table_b_rdata[B_FRAME +: 16];
        end
        TIMEOUT_CHECK: begin
          if (timed_out) begin
            message_head <= read_entry;
          end
        end
        // The head's match field is held for the header, because table B
        // may be read again before the header is taken.
        SEND_TAKE_B: begin
          completion_match <= table_b_rdata[B_MATCH +: 32];
        end
        default: begin
        end
      endcase

      if ((state == JOIN_WRITE) & table_a_grant & (join_count == 2'd2)) begin
        message_head <= best_entry;
      end
    end
  end

  // Message fields and sums load through their own clock gates
  logic message_clk;
  logic accumulate;
  logic sum_clk;

  clock_gate u_message_gate (
    .clk        (clk),
    .enable     (state == SEND_TAKE_A),
    .test_enable(scan_en),
    .gated_clk  (message_clk)
  );

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_count   <= 2'd0;
      message_link1   <= 6'd0;
      message_link2   <= 6'd0;
      for (int i = 0; i < 3; i++) begin
        message_weight[i] <= 4'd0;
      end
      message_bin     <= 9'd0;
      message_fine    <= 3'd0;
      message_drift   <= 6'sd0;
      message_length8 <= 6'd0;
    end else begin
      message_count     <= table_a_rdata[A_COUNT +: 2];
      message_link1     <= table_a_rdata[A_LINK1 +: 6];
      message_link2     <= table_a_rdata[A_LINK2 +: 6];
      message_weight[0] <= table_a_rdata[A_WEIGHT +: 4];
      message_weight[1] <= table_a_rdata[A_WEIGHT + 4 +: 4];
      message_weight[2] <= table_a_rdata[A_WEIGHT + 8 +: 4];
      // b mod 512 is the held b + 256 with bit 8 inverted
      message_bin       <= {~table_a_rdata[A_BIN + 8], table_a_rdata[A_BIN +: 8]};
      message_fine      <= table_a_rdata[A_FINE +: 3];
      message_drift     <= table_a_rdata[A_DRIFT +: 6];
      message_length8   <= length8;
    end
  end

  // Store lane and weight of the copy, taken in the wait cycle so that the
  // sums select their word through registered enables
  logic       add_clk;
  logic [3:0] add_lane;
  logic [3:0] add_weight;

  clock_gate u_add_gate (
    .clk        (clk),
    .enable     (state == COPY_WAIT),
    .test_enable(scan_en),
    .gated_clk  (add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_lane   <= 4'd0;
      add_weight <= 4'd0;
    end else begin
      add_lane   <= 4'd1 << copy_entry[1:0];
      add_weight <= copy_weight;
    end
  end

  always_comb begin
    copy_word = 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      copy_word = copy_word | ({64{add_lane[lane]}} & store_rdata[64*lane +: 64]);
    end
  end

  // Weighted sum by shift and add, one weight bit a cycle. The store capture
  // register holds the word, because nothing else reads the store meanwhile.
  // The sums clear at the header and when a beat is taken.
  assign accumulate = (state == COPY_ADD) & add_weight[weight_bit];

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (accumulate | (state == SEND_TAKE_B) | ((state == BEAT_PUSH) & beat_ready)),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= 14'sd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= accumulate ? accumulator[k] + (14'($signed(copy_word[8*k +: 8])) <<< weight_bit)
                                     : 14'sd0;
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // The whole control block, state included, is clocked only outside IDLE
  // and in the cycle that leaves it. In IDLE with no completion and no scan
  // due none of its registers can change.
  logic control_load;
  logic control_clk;

  assign control_load = (state != IDLE) | (|complete_mask) | scan_due;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_load),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      head         <= '0;
      completion   <= 6'd0;
      cursor       <= 7'd0;
      read_entry   <= 6'd0;
      from_timeout <= 1'b0;
      scan_frame   <= '0;
      scan_window  <= 12'd0;
      copy         <= 2'd0;
      weight_bit   <= 2'd0;
      beat         <= 6'd0;
      free_step    <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (|complete_mask) begin
            state      <= LOAD_READ;
            completion <= lowest_index(complete_mask);
          end else if (scan_due) begin
            state          <= TIMEOUT_NEXT;
            cursor         <= 7'd0;
            scan_frame     <= processed_frame;
            scan_window    <= cfg_match_window;
          end
        end

        // Completed burst: match field and SNR weight
        LOAD_READ: begin
          if (table_b_grant) begin
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          state <= LOAD_TAKE;
        end
        LOAD_TAKE: begin
          state <= LOAD_WEIGHT;
        end
        LOAD_WEIGHT: begin
          state  <= MATCH_NEXT;
          cursor <= 7'd0;
        end

        // Nearest pending head
        MATCH_NEXT: begin
          if (candidate_found) begin
            state      <= MATCH_READ;
            read_entry <= candidate_entry;
          end else if (best_valid) begin
            state <= JOIN_READ;
          end else begin
            state <= HEAD_WRITE_A;
          end
        end
        MATCH_READ: begin
          if (table_b_grant) begin
            state <= MATCH_WAIT;
          end
        end
        MATCH_WAIT: begin
          state <= MATCH_TAKE;
        end
        MATCH_TAKE: begin
          state <= MATCH_COMPARE;
        end
        MATCH_COMPARE: begin
          state  <= MATCH_NEXT;
          cursor <= {1'b0, read_entry} + 7'd1;
        end

        // Join the nearest message
        JOIN_READ: begin
          if (table_a_grant) begin
            state <= JOIN_WAIT;
          end
        end
        JOIN_WAIT: begin
          state <= JOIN_TAKE;
        end
        JOIN_TAKE: begin
          state <= JOIN_WRITE;
        end
        JOIN_WRITE: begin
          if (table_a_grant) begin
            if (join_count == 2'd2) begin
              state        <= SEND_READ_A;
              from_timeout <= 1'b0;
            end else begin
              state <= IDLE;
            end
          end
        end

        // Start a new message
        HEAD_WRITE_A: begin
          if (table_a_grant) begin
            state <= HEAD_WRITE_B;
          end
        end
        HEAD_WRITE_B: begin
          if (table_b_grant) begin
            state            <= IDLE;
            head[completion] <= 1'b1;
          end
        end

        // Time-out scan over pending heads
        TIMEOUT_NEXT: begin
          if (candidate_found) begin
            state      <= TIMEOUT_READ;
            read_entry <= candidate_entry;
          end else begin
            state <= IDLE;
          end
        end
        TIMEOUT_READ: begin
          if (table_b_grant) begin
            state <= TIMEOUT_WAIT;
          end
        end
        TIMEOUT_WAIT: begin
          state <= TIMEOUT_TAKE;
        end
        TIMEOUT_TAKE: begin
          state <= TIMEOUT_CHECK;
        end
        TIMEOUT_CHECK: begin
          cursor <= {1'b0, read_entry} + 7'd1;
          if (timed_out) begin
            state        <= SEND_READ_A;
            from_timeout <= 1'b1;
          end else begin
            state <= TIMEOUT_NEXT;
          end
        end

        // Header
        SEND_READ_A: begin
          if (table_a_grant) begin
            state <= SEND_WAIT_A;
          end
        end
        SEND_WAIT_A: begin
          state <= SEND_TAKE_A;
        end
        SEND_TAKE_A: begin
          state <= SEND_READ_B;
        end
        SEND_READ_B: begin
          if (table_b_grant) begin
            state <= SEND_WAIT_B;
          end
        end
        SEND_WAIT_B: begin
          state <= SEND_TAKE_B;
        end
        SEND_TAKE_B: begin
          state <= SEND_HEADER;
          copy  <= 2'd0;
          beat  <= 6'd0;
        end
        SEND_HEADER: begin
          if (beat_ready) begin
            state <= COPY_READ;
          end
        end

        // Payload beats, one copy at a time
        COPY_READ: begin
          if (store_grant) begin
            state <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          state      <= COPY_ADD;
          weight_bit <= 2'd0;
        end
        COPY_ADD: begin
          weight_bit <= weight_bit + 2'd1;
          if (weight_bit == 2'd3) begin
            if ((copy + 2'd1) == message_count) begin
              state <= BEAT_PUSH;
            end else begin
              state <= COPY_READ;
              copy  <= copy + 2'd1;
            end
          end
        end
        BEAT_PUSH: begin
          if (beat_ready) begin
            copy <= 2'd0;
            if (beat_last) begin
              state     <= FREE;
              free_step <= 2'd0;
            end else begin
              state <= COPY_READ;
              beat  <= beat + 6'd1;
            end
          end
        end

        // Release the copies
        FREE: begin
          free_step <= free_step + 2'd1;
          if ((free_step + 2'd1) == message_count) begin
            head[message_head] <= 1'b0;
            state              <= from_timeout ? TIMEOUT_NEXT : IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
