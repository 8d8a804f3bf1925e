// ----------------------------------------------------------------------------
// burst_tracker.sv : burst table, payload tracking, soft-bit store
// ----------------------------------------------------------------------------

module burst_tracker
  import burst_rx_pkg::*;
  import phase_table_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [5:0]            cfg_payload_len8,

  // Winner from the scheduler
  input  logic                  win_valid,
  output logic                  win_ready,
  input  logic [FRAME_BITS-1:0] win_last_frame,
  input  logic signed [10:0]    win_start_bin,
  // Drift is -24 to +23, so its top bit only repeats the sign
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [6:0]     win_drift,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]           win_mag,
  input  logic signed [15:0]    win_acc_i,
  input  logic signed [15:0]    win_acc_q,

  // Frame state from the writer
  input  logic [FRAME_BITS-1:0] frame_newest,
  input  logic                  frame_any,
  input  logic [32*5-1:0]       exponent_file,
  input  logic [31:0]           written_mask,

  // Bank crossbar tracker port
  output logic                  trk_rd_valid,
  input  logic                  trk_rd_ready,
  output logic [4:0]            trk_rd_slot,
  output logic [6:0]            trk_rd_word,
  input  logic                  trk_rd_data_valid,
  input  logic [63:0]           trk_rd_data,

  // Active bursts and writer hold
  output logic [BURSTS-1:0]     burst_active,
  output logic [BURSTS*9-1:0]   burst_bins,
  output logic [BURSTS-1:0]     burst_linger,
  output logic [FRAME_BITS-1:0] linger_frame,
  output logic                  track_hold_valid,
  output logic [FRAME_BITS-1:0] track_hold_frame,

  // Completions and frees
  output logic [BURSTS-1:0]     complete_mask,
  output logic [FRAME_BITS-1:0] complete_frame,
  output logic [FRAME_BITS-1:0] processed_frame,
  input  logic                  complete_clear,
  input  logic [5:0]            complete_clear_entry,
  input  logic                  free_valid,
  input  logic [5:0]            free_entry,

  // Burst table access for the combiner
  input  logic                  table_a_req,
  input  logic                  table_a_write,
  input  logic [5:0]            table_a_addr,
  input  logic [63:0]           table_a_wdata,
  input  logic [63:0]           table_a_wmask,
  output logic                  table_a_grant,
  output logic [63:0]           table_a_rdata,
  input  logic                  table_b_req,
  input  logic                  table_b_write,
  input  logic [5:0]            table_b_addr,
  input  logic [63:0]           table_b_wdata,
  input  logic [63:0]           table_b_wmask,
  output logic                  table_b_grant,
  output logic [63:0]           table_b_rdata,

  // Soft-bit store reads for the combiner
  input  logic                  store_req,
  input  logic [1:0]            store_select,
  input  logic [8:0]            store_addr,
  output logic                  store_grant,
  output logic [4*64-1:0]       store_rdata,

  output logic                  ev_burst_allocated,
  output logic                  ev_burst_dropped
);

  // ==========================================================================
  // Table fields
  // ==========================================================================

  // Table A, active row. The start bin is held as b + 256 in 10 bits, which
  // covers b = -256 to 767. The whole bins of the path correction g are
  // added into it, and its fraction g mod 8 is kept in the fine field.
  localparam int A_BIN    = 0;
  localparam int A_DRIFT  = 10;
  localparam int A_PHASE  = 16;
  localparam int A_SYMBOL = 26;
  localparam int A_FRAME  = 34;
  localparam int A_REF_I  = 40;
  localparam int A_REF_Q  = 48;
  localparam int A_REF_E  = 56;
  localparam int A_FINE   = 61;

  // Table B, active row
  localparam int B_MATCH  = 0;
  localparam int B_SIGNAL = 32;
  localparam int B_NOISE  = 44;
  localparam int B_SHIFT  = 56;

  // Table A write masks
  localparam logic [63:0] FINE_MASK  = 64'h7 << A_FINE;
  localparam logic [63:0] START_MASK = ((64'd1 << A_PHASE) - 64'd1) | FINE_MASK;
  localparam logic [63:0] PHASE_MASK = 64'h3FF << A_PHASE;
  localparam logic [63:0] STEP_MASK  = ((64'd1 << (A_REF_E + 5)) - 64'd1) & ~((64'd1 << A_SYMBOL) - 64'd1);
  localparam logic [63:0] PATH_MASK  = (64'h3FF << A_BIN) | FINE_MASK;

  typedef enum logic [2:0] {
    IDLE,
    ALLOC_START,
    ALLOC_RUN,
    ALLOC_WRITE,
    SWEEP,
    DRAIN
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

  // Arithmetic right shift by a one-hot amount of 0 to 8
  function automatic logic signed [7:0] shift_select(input logic signed [7:0] value,
                                                     input logic [8:0] select);
    logic signed [7:0] shifted;
    logic signed [7:0] result;
    result = 8'sd0;
    for (int s = 0; s <= 8; s++) begin
      shifted = value >>> s;
      result  = result | ({8{select[s]}} & shifted);
    end
    return result;
  endfunction

  // Detector magnitude of a sample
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

  function automatic logic frame_older(input logic [15:0] first, input logic [15:0] second);
    return $signed(first - second) < 0;
  endfunction

  function automatic logic [15:0] frame_oldest(input logic [15:0] first, input logic [15:0] second);
    return frame_older(first, second) ? first : second;
  endfunction

  function automatic logic signed [7:0] saturate_soft(input logic signed [14:0] value);
    if (value > 15'sd127) begin
      return 8'sd127;
    end
    if (value < -15'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [14:0] saturate_product(input logic signed [17:0] value);
    if (value > 18'sd16383) begin
      return 15'sd16383;
    end
    if (value < -18'sd16383) begin
      return -15'sd16383;
    end
    return value[14:0];
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The idle flag repeats state == IDLE in a flop of its own, which keeps the
  // state decode off the winner and row decode paths
  state_t state;
  logic   idle;
  logic   read_recent;
  logic   gate_enable;
  logic   gated_clk;

  assign gate_enable = (state != IDLE) | read_recent | win_valid;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // ==========================================================================
  // Payload length
  // ==========================================================================

  logic [5:0] length8;
  logic [8:0] length;

  always_comb begin
    length8 = cfg_payload_len8;
    if (cfg_payload_len8 < 6'd4) begin
      length8 = 6'd4;
    end
    if (cfg_payload_len8 > 6'd32) begin
      length8 = 6'd32;
    end
  end

  assign length = {length8, 3'b000};

  // ==========================================================================
  // Burst state flags
  // ==========================================================================

  logic [BURSTS-1:0]     used;
  logic [BURSTS-1:0]     tracking;
  logic [BURSTS-1:0]     complete;
  logic [BURSTS-1:0]     linger;
  logic                  next_valid;
  logic [FRAME_BITS-1:0] next_frame;
  logic [FRAME_BITS-1:0] sweep_frame;
  logic [6:0]            cursor;
  logic [5:0]            min_step;

  logic                  free_found;
  logic [5:0]            free_index;

  assign free_found = ~&used;
  assign free_index = lowest_index(~used);

  assign complete_mask  = complete;
  assign complete_frame = sweep_frame;
  assign burst_linger   = linger;

  // ==========================================================================
  // Allocation registers
  // ==========================================================================

  logic [5:0]            alloc_entry;
  logic [FRAME_BITS-1:0] alloc_frame;
  logic                  alloc_ref_done;
  logic                  alloc_accept;
  logic [8:0]            search_count;
  logic                  search_compare;
  logic [6:0]            search_index;
  logic                  search_done;
  logic                  best_valid;
  logic signed [25:0]    best_value;
  logic [6:0]            best_offset;

  // A burst counts as active from the cycle its current bin holds the
  // winner's bin, two cycles after the winner is taken; the queue counts the
  // winner as queued until then, so that the duplicate check sees no gap
  logic [BURSTS-1:0] allocating;

  always_comb begin
    allocating = '0;
    if (state == ALLOC_RUN || state == ALLOC_WRITE) begin
      allocating[alloc_entry] = 1'b1;
    end
  end

  assign burst_active   = tracking | allocating;

  logic [4:0]            mag_msb;
  logic [3:0]            mag_shift;
  logic [9:0]            win_bin;

  assign win_bin = 10'(win_start_bin + 11'sd256);

  assign alloc_accept = idle & win_valid & free_found;

  // An entry is compared two counts after its first product, and the count
  // stops at 256 after the last entry.
  assign search_index = search_count[7:1] - 7'd1;

  always_comb begin
    mag_msb = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (win_mag[i]) begin
        mag_msb = 5'(i);
      end
    end
    mag_shift = (mag_msb > 5'd11) ? 4'(mag_msb - 5'd11) : 4'd0;
  end

  // ==========================================================================
  // Pipeline flags
  // ==========================================================================

  logic       read_valid;
  logic [5:0] read_entry;
  logic       row_valid;
  logic [5:0] row_entry;
  logic       request_valid;
  logic       request_sent;
  logic       side_sent;
  logic [2:0] transit_valid;
  logic [2:0] side_transit;
  logic       align_valid;
  logic [3:1] product_step;
  logic [3:0] rotate_step;
  logic [3:0] sum_step;
  logic       product_use_q;
  logic       product_use_b_q;
  logic       rotate_use_q;
  logic       rotate_use_sin;
  logic       search_first;
  logic       search_second;
  logic       finish_valid;
  logic       shape_valid;
  logic       update_valid;
  logic       phase_due;
  logic       measure_valid;
  logic       vote_valid;
  logic       path_due;

  logic       returning;
  logic       side_return;
  logic       request_done;
  logic       request_free;
  logic       request_leave;
  logic       side_leave;
  logic       vote_open;
  logic       side_needed;
  logic       side_left;
  logic [6:0] side_word;
  logic       row_take;
  logic       row_done;
  logic       pipeline_busy;

  logic [63:0] cursor_mask;
  logic [63:0] candidates;
  logic        candidate_found;
  logic [5:0]  candidate_entry;
  logic        table_a_busy;
  logic        table_a_open;
  logic        table_b_busy;
  logic        sweep_read;
  logic        issue;

  assign cursor_mask     = cursor[6] ? 64'd0 : ({64{1'b1}} << cursor[5:0]);
  assign candidates      = tracking & cursor_mask;
  assign candidate_found = |candidates;
  assign candidate_entry = lowest_index(candidates);

  // Data of the symbol in the request stage arrives three cycles after its
  // grant. A symbol whose path needs a bin of the neighbouring word reads
  // that word with a second grant, and the stage takes the next symbol in
  // the cycle that its last word returns. First grants are therefore at
  // least four cycles apart, so each engine below holds one symbol at a
  // time.
  assign returning    = transit_valid[2];
  assign side_return  = side_transit[2];
  assign request_done = (returning & ~side_needed) | side_return;
  assign request_free = ~request_valid | request_done;

  // A vote is open from the first grant of a symbol with a second word until
  // its path write is queued. Table A reads for the combiner wait meanwhile,
  // since the burst may complete before a late second word returns.
  assign vote_open = (request_valid & request_sent & side_needed) | measure_valid | vote_valid;

  // Capture register A holds a row until the request stage takes it, so only
  // one row is read at a time and no other read of table A may overtake it.
  assign sweep_read = (state == SWEEP) & candidate_found & ~read_valid & (~row_valid | row_done)
                    & ~table_a_req;
  assign issue      = sweep_read & ~table_a_busy;

  assign pipeline_busy = read_valid | row_valid | request_valid | align_valid | (|product_step)
                       | (|rotate_step) | (|sum_step) | finish_valid | shape_valid | update_valid
                       | phase_due | measure_valid | vote_valid | path_due;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        a_enable;
  logic        a_write;
  logic [5:0]  a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_wmask;
  logic [63:0] a_rdata;
  logic        b_enable;
  logic        b_write;
  logic [5:0]  b_addr;
  logic [63:0] b_wdata;
  logic [63:0] b_wmask;
  logic [63:0] b_rdata;
  logic [3:0]  store_enable;
  logic [3:0]  store_write;
  logic [8:0]  store_address [4];
  logic [63:0] store_wdata;
  logic [63:0] store_wmask;
  logic [63:0] store_dout [4];

  logic [63:0] capture_a;
  logic [63:0] capture_b;
  logic [63:0] capture_store [4];

  logic [63:0] start_row_a;
  logic [63:0] step_row_a;
  logic [63:0] phase_row_a;
  logic [63:0] path_row_a;
  logic [63:0] update_row_b;
  logic [63:0] update_mask_b;
  logic        update_table_b;
  logic        shift_read;
  logic [8:0]  update_store_addr;

  logic [5:0]  request_entry;
  logic        request_reference;
  logic [5:0]  derotated_entry;
  logic [5:0]  update_entry;
  logic [7:0]  update_symbol;
  logic        update_last;
  logic [7:0]  update_soft;
  logic [11:0] update_signal;
  logic [11:0] update_noise;
  logic [9:0]  update_phase;
  logic [5:0]  path_entry;
  logic [9:0]  path_start;
  logic [2:0]  path_fine;
  logic [5:0]  write_entry;
  logic [9:0]  write_start;
  logic [2:0]  write_fine;

  // The start row of a new burst is selected last, so that the winner's
  // valid, which arrives late, passes a single multiplexer. Of the earlier
  // users only a return step can coincide with it, and that keeps priority.
  // No path write is due while idle, since a sweep drains it and a new
  // burst's allocation waits for it.
  logic alloc_start_row;

  assign alloc_start_row = alloc_accept & ~returning;

  always_comb begin
    a_enable = 1'b0;
    a_write  = 1'b0;
    a_addr   = candidate_entry;
    a_wdata  = phase_row_a;
    a_wmask  = PHASE_MASK;
    if (state == ALLOC_WRITE) begin
      a_enable = 1'b1;
      a_write  = 1'b1;
      a_addr   = alloc_entry;
    end else if (returning) begin
      a_enable = 1'b1;
      a_write  = 1'b1;
      a_addr   = request_entry;
      a_wdata  = step_row_a;
      a_wmask  = STEP_MASK;
    end else if (phase_due) begin
      a_enable = 1'b1;
      a_write  = 1'b1;
      a_addr   = update_entry;
    end else if (path_due) begin
      a_enable = 1'b1;
      a_write  = 1'b1;
      a_addr   = write_entry;
      a_wdata  = path_row_a;
      a_wmask  = PATH_MASK;
    end else if (table_a_open) begin
      a_enable = 1'b1;
      a_write  = table_a_write;
      a_addr   = table_a_addr;
      a_wdata  = table_a_wdata;
      a_wmask  = table_a_wmask;
    end else if (sweep_read) begin
      a_enable = 1'b1;
    end

    // New burst row last
    if (alloc_start_row) begin
      a_enable = 1'b1;
      a_write  = 1'b1;
      a_addr   = free_index;
      a_wdata  = start_row_a;
      a_wmask  = START_MASK;
    end
  end

  // The shift and sums of a symbol are read from table B three cycles before
  // they are written back, so the two accesses of consecutive symbols never
  // meet.
  assign shift_read     = sum_step[3];
  assign update_table_b = update_valid & (update_symbol[7:5] == 3'd0);

  always_comb begin
    b_enable = 1'b0;
    b_write  = 1'b0;
    b_addr   = derotated_entry;
    b_wdata  = update_row_b;
    b_wmask  = update_mask_b;
    if (shift_read) begin
      b_enable = 1'b1;
    end else if (update_table_b) begin
      b_enable = 1'b1;
      b_write  = 1'b1;
      b_addr   = update_entry;
    end else if (table_b_req) begin
      b_enable = 1'b1;
      b_write  = table_b_write;
      b_addr   = table_b_addr;
      b_wdata  = table_b_wdata;
      b_wmask  = table_b_wmask;
    end

    // New burst row last, as on table A
    if (alloc_accept) begin
      b_enable               = 1'b1;
      b_write                = 1'b1;
      b_addr                 = free_index;
      b_wdata                = 64'd0;
      b_wdata[B_SHIFT +: 4]  = mag_shift;
      b_wmask                = {64{1'b1}};
    end
  end

  assign table_a_busy  = returning | phase_due | path_due | alloc_accept | (state == ALLOC_WRITE);
  assign table_b_busy  = shift_read | update_table_b | alloc_accept;
  assign table_a_open  = table_a_req & (table_a_write | ~(read_valid | row_valid | vote_open));
  assign table_a_grant = table_a_open & ~table_a_busy;
  assign table_b_grant = table_b_req & ~table_b_busy;

  assign update_store_addr = {update_entry[5:2], update_symbol[7:3]};
  assign store_wdata       = {8{update_soft}};
  assign store_wmask       = 64'hFF << {update_symbol[2:0], 3'b000};
  assign store_grant       = store_req & ~(update_valid & (update_entry[1:0] == store_select));

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_enable[s]  = 1'b0;
      store_write[s]   = 1'b0;
      store_address[s] = store_addr;
      if (update_valid & (update_entry[1:0] == 2'(s))) begin
        store_enable[s]  = 1'b1;
        store_write[s]   = 1'b1;
        store_address[s] = update_store_addr;
      end else if (store_req & (store_select == 2'(s))) begin
        store_enable[s]  = 1'b1;
      end
    end
  end

  sram_64x64 u_table_a (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a_enable),
    .write  (a_write),
    .addr   (a_addr),
    .wdata  (a_wdata),
    .wmask  (a_wmask),
    .rdata  (a_rdata)
  );

  sram_64x64 u_table_b (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (b_enable),
    .write  (b_write),
    .addr   (b_addr),
    .wdata  (b_wdata),
    .wmask  (b_wmask),
    .rdata  (b_rdata)
  );

  for (genvar s = 0; s < 4; s++) begin : g_store
    sram_512x64 u_store (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (store_enable[s]),
      .write  (store_write[s]),
      .addr   (store_address[s]),
      .wdata  (store_wdata),
      .wmask  (store_wmask),
      .rdata  (store_dout[s])
    );
  end

  // Capture registers, straight from DOUT. DOUT changes only on a read, so a
  // capture register keeps its word until the next read of its macro.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= 64'd0;
      capture_b <= 64'd0;
      for (int s = 0; s < 4; s++) begin
        capture_store[s] <= 64'd0;
      end
    end else begin
      capture_a <= a_rdata;
      capture_b <= b_rdata;
      for (int s = 0; s < 4; s++) begin
        capture_store[s] <= store_dout[s];
      end
    end
  end

  assign table_a_rdata = capture_a;
  assign table_b_rdata = capture_b;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_rdata[64*s +: 64] = capture_store[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_recent <= 1'b0;
    end else begin
      read_recent <= (a_enable & ~a_write) | (b_enable & ~b_write) | (|(store_enable & ~store_write));
    end
  end

  // ==========================================================================
  // Row decode
  // ==========================================================================

  // A new burst's reference read at frame N, bin k(31), takes the request
  // stage like a payload row. The row in capture register A and the winner
  // are decoded side by side, and the winner is chosen just ahead of the
  // request registers in the cycle that accepts it, while no row can be
  // waiting.
  localparam int ROW    = 0;
  localparam int WINNER = 1;

  logic               decode_alloc;
  logic [9:0]         decode_bin      [2];
  logic signed [5:0]  decode_drift    [2];
  logic [8:0]         decode_position [2];
  logic [9:0]         decode_phase    [2];
  logic [2:0]         decode_fine     [2];
  logic [7:0]         decode_symbol;
  logic [5:0]         decode_frame;
  logic [5:0]         row_frame;

  assign decode_alloc = idle;

  assign decode_bin[ROW]         = capture_a[A_BIN +: 10];
  assign decode_drift[ROW]       = capture_a[A_DRIFT +: 6];
  assign decode_position[ROW]    = 9'd32 + {1'b0, decode_symbol};
  assign decode_phase[ROW]       = capture_a[A_PHASE +: 10];
  assign decode_fine[ROW]        = capture_a[A_FINE +: 3];
  assign decode_bin[WINNER]      = win_bin;
  assign decode_drift[WINNER]    = win_drift[5:0];
  assign decode_position[WINNER] = 9'd31;
  assign decode_phase[WINNER]    = 10'd0;
  assign decode_fine[WINNER]     = 3'd0;

  assign decode_symbol = capture_a[A_SYMBOL +: 8];
  assign row_frame     = capture_a[A_FRAME +: 6];
  assign decode_frame  = decode_alloc ? win_last_frame[5:0] : row_frame;

  // Bin on the path, and phase table index m x (2w - 1) + ((phi + 4) >> 3)
  // mod 128. The rounding term 8 f + 32 is 8 (f + 4), and f + 4 is only
  // wiring, so the fine field adds no adder to the bin sum.
  logic signed [14:0] decode_motion      [2];
  logic signed [14:0] decode_offset      [2];
  logic signed [14:0] decode_sum         [2];
  logic signed [11:0] decode_rounded     [2];
  logic signed [11:0] bin_value          [2];
  logic               bin_in_range       [2];
  logic [8:0]         bin_clamp          [2];
  logic [6:0]         decode_phase_index [2];
  logic [6:0]         decode_rotation    [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      decode_motion[p]      = decode_drift[p] * $signed({1'b0, decode_position[p]});
      decode_offset[p]      = $signed({8'd0, decode_fine[p][2], ~decode_fine[p][2], decode_fine[p][1:0], 3'b000});
      decode_sum[p]         = decode_motion[p] + decode_offset[p];
      decode_rounded[p]     = 12'(decode_sum[p] >>> 6);
      bin_value[p]          = $signed({2'b00, decode_bin[p]}) - 12'sd256 + decode_rounded[p];
      bin_in_range[p]       = ~bin_value[p][11] & (bin_value[p][10:9] == 2'b00);
      bin_clamp[p]          = bin_value[p][8:0];
      if (bin_value[p][11]) begin
        bin_clamp[p] = 9'd0;
      end else if (bin_value[p][10:9] != 2'b00) begin
        bin_clamp[p] = 9'd511;
      end
      decode_phase_index[p] = 7'((decode_phase[p] + 10'd4) >> 3);
      decode_rotation[p]    = {decode_motion[p][5:0], 1'b0} - 7'(decode_drift[p]) + decode_phase_index[p];
    end
  end

  // Exponent of the sample's frame
  logic [4:0] decode_slot;
  logic [4:0] decode_exponent;
  logic       decode_written;

  assign decode_slot     = decode_frame[4:0];
  assign decode_exponent = exponent_file[5*decode_slot +: 5];
  assign decode_written  = written_mask[decode_slot];

  // Row status
  logic       row_at_frame;
  logic [5:0] row_step;
  logic       row_last;

  assign row_at_frame = row_frame == sweep_frame[5:0];
  assign row_step     = row_frame - sweep_frame[5:0];
  assign row_last     = ({1'b0, decode_symbol} + 9'd1) >= length;
  assign row_take     = row_valid & row_at_frame & request_free;
  assign row_done     = row_valid & (~row_at_frame | request_free);

  // ==========================================================================
  // Request stage
  // ==========================================================================

  logic [7:0]        request_symbol;
  logic [5:0]        request_frame;
  logic [9:0]        request_phase;
  logic [6:0]        request_rotation;
  logic              request_last;
  logic              request_read;
  logic [8:0]        request_bin;
  logic              request_new;
  logic [4:0]        request_exponent;
  logic signed [7:0] request_ref_i;
  logic signed [7:0] request_ref_q;
  logic [4:0]        request_ref_e;
  logic [9:0]        request_start;
  logic [2:0]        request_fine;
  logic [1:0]        request_quarter;
  logic              request_in_band;

  // Word of bin k, then its neighbour
  assign request_leave = request_valid & ~request_sent & (~request_read | trk_rd_ready);
  assign side_leave    = request_valid & request_sent & side_needed & ~side_sent & trk_rd_ready;

  assign trk_rd_valid = request_valid & request_read & (~request_sent | (side_needed & ~side_sent));
  assign trk_rd_slot  = request_frame[4:0];
  assign trk_rd_word  = request_sent ? side_word : request_bin[8:2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= 6'd0;
      row_entry  <= 6'd0;
    end else begin
      if (issue) begin
        read_entry <= candidate_entry;
      end
      if (read_valid) begin
        row_entry <= read_entry;
      end
    end
  end

  // Pipeline stages load through their own clock gates
  logic request_clk;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (row_take | alloc_accept),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  // A new burst has no reference yet, so its reference fields are zero
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_entry     <= 6'd0;
      request_reference <= 1'b0;
      request_symbol    <= 8'd0;
      request_frame     <= 6'd0;
      request_phase     <= 10'd0;
      request_rotation  <= 7'd0;
      request_last      <= 1'b0;
      request_read      <= 1'b0;
      request_bin       <= 9'd0;
      request_exponent  <= 5'd0;
      request_ref_i     <= 8'sd0;
      request_ref_q     <= 8'sd0;
      request_ref_e     <= 5'd0;
      request_start     <= 10'd0;
      request_fine      <= 3'd0;
      request_quarter   <= 2'd0;
      request_in_band   <= 1'b0;
    end else begin
      request_entry     <= decode_alloc ? free_index : row_entry;
      request_reference <= decode_alloc;
      request_frame     <= decode_frame;
      request_exponent  <= decode_exponent;
      if (decode_alloc) begin
        request_symbol   <= 8'd0;
        request_phase    <= decode_phase[WINNER];
        request_rotation <= decode_rotation[WINNER];
        request_last     <= 1'b0;
        request_read     <= bin_in_range[WINNER] & decode_written;
        request_bin      <= bin_clamp[WINNER];
        request_ref_i    <= 8'sd0;
        request_ref_q    <= 8'sd0;
        request_ref_e    <= 5'd0;
        request_start    <= decode_bin[WINNER];
        request_fine     <= decode_fine[WINNER];
        request_quarter  <= decode_sum[WINNER][5:4];
        request_in_band  <= bin_in_range[WINNER];
      end else begin
        request_symbol   <= decode_symbol;
        request_phase    <= decode_phase[ROW];
        request_rotation <= decode_rotation[ROW];
        request_last     <= row_last;
        request_read     <= bin_in_range[ROW] & decode_written;
        request_bin      <= bin_clamp[ROW];
        request_ref_i    <= capture_a[A_REF_I +: 8];
        request_ref_q    <= capture_a[A_REF_Q +: 8];
        request_ref_e    <= capture_a[A_REF_E +: 5];
        request_start    <= decode_bin[ROW];
        request_fine     <= decode_fine[ROW];
        request_quarter  <= decode_sum[ROW][5:4];
        request_in_band  <= bin_in_range[ROW];
      end
    end
  end

  // ==========================================================================
  // Alignment selects
  // ==========================================================================

  // The sample lane and both exponent shifts are set up in the cycle after
  // the request stage loads, at least three cycles before its data returns,
  // so that the returning sample passes only and-or selects.
  logic [4:0] align_common;
  logic [4:0] gap_new;
  logic [4:0] gap_ref;
  logic [3:0] shift_new;
  logic [3:0] sample_lane;
  logic [8:0] sample_shift;
  logic [3:0] reference_shift;

  assign align_common = (request_exponent > request_ref_e) ? request_exponent : request_ref_e;
  assign gap_new      = align_common - request_exponent;
  assign gap_ref      = align_common - request_ref_e;
  assign shift_new    = (gap_new > 5'd8) ? 4'd8 : gap_new[3:0];

  logic select_clk;

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (request_new),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  // Neighbouring word of an edge bin
  logic side_below;
  logic side_above;

  assign side_below = (request_bin[1:0] == 2'd0) & (request_bin != 9'd0);
  assign side_above = (request_bin[1:0] == 2'd3) & (request_bin != 9'd511);

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_lane     <= 4'd0;
      sample_shift    <= 9'd0;
      reference_shift <= 4'd0;
      side_needed     <= 1'b0;
      side_left       <= 1'b0;
      side_word       <= 7'd0;
    end else begin
      sample_lane     <= {4{request_read}} & (4'd1 << request_bin[1:0]);
      sample_shift    <= 9'd1 << shift_new;
      reference_shift <= (gap_ref > 5'd8) ? 4'd8 : gap_ref[3:0];
      side_needed     <= request_read & (side_below | side_above);
      side_left       <= ~request_bin[1];
      side_word       <= request_bin[1] ? request_bin[8:2] + 7'd1 : request_bin[8:2] - 7'd1;
    end
  end

  // ==========================================================================
  // Sample return and alignment
  // ==========================================================================

  logic [15:0]       sample;
  logic              sample_present;
  logic signed [7:0] new_i;
  logic signed [7:0] new_q;
  logic [4:0]        new_e;
  logic signed [7:0] shifted_new_i;
  logic signed [7:0] shifted_new_q;

  always_comb begin
    sample = 16'd0;
    for (int lane = 0; lane < 4; lane++) begin
      sample = sample | ({16{sample_lane[lane]}} & trk_rd_data[16*lane +: 16]);
    end
  end

  assign sample_present = request_read & trk_rd_data_valid;
  assign new_i          = {8{trk_rd_data_valid}} & sample[7:0];
  assign new_q          = {8{trk_rd_data_valid}} & sample[15:8];
  assign new_e          = sample_present ? request_exponent : 5'd0;

  assign shifted_new_i = shift_select(new_i, sample_shift);
  assign shifted_new_q = shift_select(new_q, sample_shift);

  // Start row of a new burst
  always_comb begin
    start_row_a                 = 64'd0;
    start_row_a[A_BIN +: 10]    = win_bin;
    start_row_a[A_DRIFT +: 6]   = win_drift[5:0];
  end

  // Table A step in the return cycle: symbol count, next frame and the new
  // reference
  always_comb begin
    step_row_a                  = 64'd0;
    step_row_a[A_SYMBOL +: 8]   = request_reference ? 8'd0 : request_symbol + 8'd1;
    step_row_a[A_FRAME +: 6]    = request_frame + 6'd1;
    step_row_a[A_REF_I +: 8]    = new_i;
    step_row_a[A_REF_Q +: 8]    = new_q;
    step_row_a[A_REF_E +: 5]    = new_e;
  end

  logic [5:0]        align_entry;
  logic [7:0]        align_symbol;
  logic [9:0]        align_phase;
  logic              align_last;
  logic [6:0]        align_rotation;
  logic signed [7:0] align_a_i;
  logic signed [7:0] align_a_q;
  logic signed [7:0] align_b_i;
  logic signed [7:0] align_b_q;

  logic align_clk;

  clock_gate u_align_gate (
    .clk        (clk),
    .enable     (returning & ~request_reference),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_entry    <= 6'd0;
      align_symbol   <= 8'd0;
      align_phase    <= 10'd0;
      align_last     <= 1'b0;
      align_rotation <= 7'd0;
      align_a_i      <= 8'sd0;
      align_a_q      <= 8'sd0;
      align_b_i      <= 8'sd0;
      align_b_q      <= 8'sd0;
    end else begin
      align_entry    <= request_entry;
      align_symbol   <= request_symbol;
      align_phase    <= request_phase;
      align_last     <= request_last;
      align_rotation <= request_rotation;
      align_a_i      <= shifted_new_i;
      align_a_q      <= shifted_new_q;
      align_b_i      <= request_ref_i >>> reference_shift;
      align_b_q      <= request_ref_q >>> reference_shift;
    end
  end

  // ==========================================================================
  // Path correction
  // ==========================================================================

  // Neighbour lanes
  logic [3:0]  left_select;
  logic [3:0]  right_select;
  logic [15:0] left_sample;
  logic [15:0] right_sample;

  assign left_select  = side_return ? 4'b1000 : {1'b0, sample_lane[3:1]};
  assign right_select = side_return ? 4'b0001 : {sample_lane[2:0], 1'b0};

  always_comb begin
    left_sample  = 16'd0;
    right_sample = 16'd0;
    for (int lane = 0; lane < 4; lane++) begin
      left_sample  = left_sample | ({16{left_select[lane]}} & trk_rd_data[16*lane +: 16]);
      right_sample = right_sample | ({16{right_select[lane]}} & trk_rd_data[16*lane +: 16]);
    end
  end

  // Samples of bins k - 1, k and k + 1 are held as their words return, their
  // magnitudes are registered in the next cycle and the vote follows in the
  // cycle after, so that neither the crossbar return path nor the path
  // fields' adders carry the magnitude arithmetic
  logic        held_clk;
  logic [15:0] held_left;
  logic [15:0] held_centre;
  logic [15:0] held_right;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (returning | side_return),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_left   <= 16'd0;
      held_centre <= 16'd0;
      held_right  <= 16'd0;
    end else begin
      if (returning) begin
        held_centre <= {new_q, new_i};
      end
      if (returning | side_left) begin
        held_left <= left_sample;
      end
      if (returning | ~side_left) begin
        held_right <= right_sample;
      end
    end
  end

  logic       measure_clk;
  logic [7:0] magnitude_left;
  logic [7:0] magnitude_centre;
  logic [7:0] magnitude_right;

  clock_gate u_measure_gate (
    .clk        (clk),
    .enable     (measure_valid),
    .test_enable(scan_en),
    .gated_clk  (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_left   <= 8'd0;
      magnitude_centre <= 8'd0;
      magnitude_right  <= 8'd0;
    end else begin
      magnitude_left   <= magnitude(held_left);
      magnitude_centre <= magnitude(held_centre);
      magnitude_right  <= magnitude(held_right);
    end
  end

  // Vote, two cycles after the last word
  logic       path_in_band;
  logic [1:0] path_quarter;
  logic       right_larger;
  logic       left_larger;
  logic       right_nearer;
  logic       left_nearer;
  logic       place_low;
  logic       place_high;
  logic       vote_up;
  logic       vote_down;

  assign right_larger = magnitude_right > magnitude_left;
  assign left_larger  = magnitude_left > magnitude_right;
  assign right_nearer = right_larger & (magnitude_right > magnitude_centre);
  assign left_nearer  = left_larger & (magnitude_left > magnitude_centre);
  assign place_low    = right_larger ? ~path_quarter[1] : (path_quarter == 2'd0);
  assign place_high   = left_larger ? path_quarter[1] : (path_quarter == 2'd3);
  assign vote_up      = path_in_band & (right_nearer | (~left_nearer & place_low));
  assign vote_down    = path_in_band & (left_nearer | (~right_nearer & place_high));

  // Path fields of the symbol, taken when its last word returns. The next
  // symbol's last word returns four cycles later at the earliest, after the
  // vote, which leaves its step in the write registers below.
  logic path_clk;

  clock_gate u_path_gate (
    .clk        (clk),
    .enable     (request_done),
    .test_enable(scan_en),
    .gated_clk  (path_clk)
  );

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_entry   <= 6'd0;
      path_start   <= 10'd0;
      path_fine    <= 3'd0;
      path_quarter <= 2'd0;
      path_in_band <= 1'b0;
    end else begin
      path_entry   <= request_entry;
      path_start   <= request_start;
      path_fine    <= request_fine;
      path_quarter <= request_quarter;
      path_in_band <= request_in_band;
    end
  end

  // Stepped path fields, held for the table A write
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (vote_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= 6'd0;
      write_start <= 10'd0;
      write_fine  <= 3'd0;
    end else begin
      write_entry <= path_entry;
      write_fine  <= path_fine + {vote_down, vote_down, vote_up | vote_down};
      write_start <= path_start;
      if (vote_up & (path_fine == 3'd7)) begin
        write_start <= path_start + 10'd1;
      end
      if (vote_down & (path_fine == 3'd0)) begin
        write_start <= path_start - 10'd1;
      end
    end
  end

  always_comb begin
    path_row_a                 = 64'd0;
    path_row_a[A_BIN +: 10]    = write_start;
    path_row_a[A_FINE +: 3]    = write_fine;
  end

  // ==========================================================================
  // Product and derotation engines
  // ==========================================================================

  // Each engine makes its four products on one multiplier, one per cycle:
  // aI bI, aQ bQ, aQ bI, aI bQ, then pQ S, pI C, pQ C, pI S. The derotation
  // takes pQ from the product register, which the next symbol overwrites only
  // after its third product, and keeps its own copy of pI.

  logic [3:0]         product_phase;
  logic signed [15:0] product;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic signed [7:0]  product_left;
  logic signed [7:0]  product_right;

  assign product_phase = {product_step, align_valid};
  assign product_left  = product_use_q ? align_a_q : align_a_i;
  assign product_right = product_use_b_q ? align_b_q : align_b_i;
  assign product       = product_left * product_right;

  logic [5:0]         rotate_entry;
  logic [7:0]         rotate_symbol;
  logic [9:0]         rotate_phase;
  logic               rotate_last;
  logic signed [16:0] rotate_i;
  logic signed [7:0]  rotate_cos;
  logic signed [7:0]  rotate_sin;
  logic               searching;
  logic signed [24:0] rotation;
  logic signed [24:0] rotation_held;
  logic signed [25:0] sum;

  assign searching = (state == ALLOC_RUN) & ~search_count[8];

  // One table lookup serves the symbols and the phase search
  logic [6:0]         table_index;
  logic signed [7:0]  table_cos;
  logic signed [7:0]  table_sin;

  always_comb begin
    table_index = align_rotation;
    if (state == ALLOC_START) begin
      table_index = 7'd0;
    end else if (searching) begin
      table_index = search_count[7:1] + 7'd1;
    end
  end

  assign table_cos = phase_cos(table_index);
  assign table_sin = phase_sin(table_index);

  logic signed [16:0] rotate_left;
  logic signed [7:0]  rotate_right;

  assign rotate_left  = rotate_use_q ? product_q : rotate_i;
  assign rotate_right = rotate_use_sin ? rotate_sin : rotate_cos;
  assign rotation     = rotate_left * rotate_right;

  logic [7:0]         derotated_symbol;
  logic [9:0]         derotated_phase;
  logic               derotated_last;
  logic signed [14:0] derotated_i;
  logic signed [14:0] derotated_q;

  // Soft bit, quadrature value and phase error
  logic [3:0]         shift;
  logic signed [14:0] shifted_i;
  logic signed [14:0] shifted_q;
  logic signed [7:0]  next_soft;
  logic signed [7:0]  next_quadrature;
  logic [6:0]         soft_magnitude;
  logic [6:0]         quadrature_magnitude;
  logic signed [7:0]  phase_error;
  logic signed [6:0]  phase_step;

  assign shift                = capture_b[B_SHIFT +: 4];
  assign shifted_i            = derotated_i >>> shift;
  assign shifted_q            = derotated_q >>> shift;
  assign next_soft            = saturate_soft(shifted_i);
  assign next_quadrature      = saturate_soft(shifted_q);
  assign soft_magnitude       = next_soft[7] ? 7'(-next_soft) : next_soft[6:0];
  assign quadrature_magnitude = next_quadrature[7] ? 7'(-next_quadrature) : next_quadrature[6:0];
  assign phase_error          = next_soft[7] ? -next_quadrature : next_quadrature;
  assign phase_step           = 7'(phase_error >>> 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i        <= 17'sd0;
      product_q        <= 17'sd0;
      rotate_i         <= 17'sd0;
      rotate_cos       <= 8'sd0;
      rotate_sin       <= 8'sd0;
      rotation_held    <= 25'sd0;
      sum              <= 26'sd0;
      derotated_i      <= 15'sd0;
      derotated_q      <= 15'sd0;
    end else begin
      // Differential product
      if (product_phase[0]) begin
        product_i <= 17'(product);
      end
      if (product_phase[1]) begin
        product_i <= product_i + 17'(product);
      end
      if (product_phase[2]) begin
        product_q <= 17'(product);
      end
      if (product_phase[3]) begin
        rotate_i      <= product_i;
        product_q     <= product_q - 17'(product);
        rotate_cos    <= table_cos;
        rotate_sin    <= table_sin;
      end

      // Phase search of a new burst: two cycles for each table entry
      if (alloc_accept) begin
        rotate_i  <= 17'(win_acc_i);
        product_q <= 17'(win_acc_q);
      end
      if (state == ALLOC_START) begin
        rotate_cos <= table_cos;
        rotate_sin <= table_sin;
      end
      if (searching & search_count[0]) begin
        rotate_cos <= table_cos;
        rotate_sin <= table_sin;
      end

      // Derotation, summed one cycle after each product. One register
      // holds the in-phase sum and then the quadrature sum.
      rotation_held <= rotation;
      if (sum_step[0] | sum_step[2] | search_first) begin
        sum <= 26'(rotation_held);
      end
      if (sum_step[1] | search_second) begin
        sum <= sum + 26'(rotation_held);
      end
      if (sum_step[2]) begin
        derotated_i <= saturate_product(18'((sum + 26'sd128) >>> 8));
      end
      if (sum_step[3]) begin
        sum <= sum - 26'(rotation_held);
      end
      if (finish_valid) begin
        derotated_q <= saturate_product(18'((sum + 26'sd128) >>> 8));
      end
    end
  end

  // Symbol fields that follow the engines
  logic rotate_clk;
  logic derotate_clk;
  logic update_clk;

  clock_gate u_rotate_gate (
    .clk        (clk),
    .enable     (product_phase[3]),
    .test_enable(scan_en),
    .gated_clk  (rotate_clk)
  );

  clock_gate u_derotate_gate (
    .clk        (clk),
    .enable     (rotate_step[3]),
    .test_enable(scan_en),
    .gated_clk  (derotate_clk)
  );

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (shape_valid),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_entry  <= 6'd0;
      rotate_symbol <= 8'd0;
      rotate_phase  <= 10'd0;
      rotate_last   <= 1'b0;
    end else begin
      rotate_entry  <= align_entry;
      rotate_symbol <= align_symbol;
      rotate_phase  <= align_phase;
      rotate_last   <= align_last;
    end
  end

  always_ff @(posedge derotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_entry  <= 6'd0;
      derotated_symbol <= 8'd0;
      derotated_phase  <= 10'd0;
      derotated_last   <= 1'b0;
    end else begin
      derotated_entry  <= rotate_entry;
      derotated_symbol <= rotate_symbol;
      derotated_phase  <= rotate_phase;
      derotated_last   <= rotate_last;
    end
  end

  // Write-back values, with the shift and sums just read from table B
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_entry  <= 6'd0;
      update_symbol <= 8'd0;
      update_last   <= 1'b0;
      update_soft   <= 8'd0;
      update_signal <= 12'd0;
      update_noise  <= 12'd0;
      update_phase  <= 10'd0;
    end else begin
      update_entry  <= derotated_entry;
      update_symbol <= derotated_symbol;
      update_last   <= derotated_last;
      update_soft   <= next_soft;
      update_signal <= capture_b[B_SIGNAL +: 12] + {5'd0, soft_magnitude};
      update_noise  <= capture_b[B_NOISE +: 12] + {5'd0, quadrature_magnitude};
      update_phase  <= derotated_phase + 10'(phase_step);
    end
  end

  always_comb begin
    update_row_b                   = 64'd0;
    update_row_b[B_MATCH +: 32]    = {32{update_soft[7]}};
    update_row_b[B_SIGNAL +: 12]   = update_signal;
    update_row_b[B_NOISE +: 12]    = update_noise;
    update_mask_b                  = 64'd0;
    update_mask_b[B_MATCH +: 32]   = 32'd1 << update_symbol[4:0];
    update_mask_b[B_SIGNAL +: 12]  = 12'hFFF;
    update_mask_b[B_NOISE +: 12]   = 12'hFFF;
  end

  always_comb begin
    phase_row_a                 = 64'd0;
    phase_row_a[A_PHASE +: 10]  = (state == ALLOC_WRITE) ? {best_offset, 3'b000} : update_phase;
  end

  // Best phase offset, lowest index among equals
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid  <= 1'b0;
      best_value  <= 26'sd0;
      best_offset <= 7'd0;
    end else begin
      if (state == ALLOC_START) begin
        best_valid <= 1'b0;
      end else if (search_compare) begin
        if (~best_valid | (sum > best_value)) begin
          best_valid  <= 1'b1;
          best_value  <= sum;
          best_offset <= search_index;
        end
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       sweep_ready;

  // Current bins, written the cycle after each read is set up. Each entry
  // has its own clock gate in place of a load multiplexer.
  for (genvar b = 0; b < BURSTS; b++) begin : g_bin
    logic       bin_clk;
    logic [8:0] current_bin;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (request_new & (request_entry == 6'(b))),
      .test_enable(scan_en),
      .gated_clk  (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_bin <= 9'd0;
      end else begin
        current_bin <= request_bin;
      end
    end

    assign burst_bins[9*b +: 9] = current_bin;
  end

  logic [FRAME_BITS-1:0] newest_gap;

  assign newest_gap  = next_frame - frame_newest;
  assign sweep_ready = next_valid & frame_any & (newest_gap[15] | (newest_gap == 16'd0))
                     & ~(|complete);
  assign win_ready   = idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      idle               <= 1'b1;
      cursor             <= 7'd0;
      min_step           <= 6'd63;
      alloc_ref_done     <= 1'b0;
      search_count       <= 9'd0;
      search_compare     <= 1'b0;
      search_done        <= 1'b0;
      read_valid         <= 1'b0;
      row_valid          <= 1'b0;
      request_new        <= 1'b0;
      request_valid      <= 1'b0;
      request_sent       <= 1'b0;
      side_sent          <= 1'b0;
      transit_valid      <= 3'd0;
      side_transit       <= 3'd0;
      align_valid        <= 1'b0;
      product_step       <= 3'd0;
      rotate_step        <= 4'd0;
      sum_step           <= 4'd0;
      product_use_q      <= 1'b0;
      product_use_b_q    <= 1'b0;
      rotate_use_q       <= 1'b0;
      rotate_use_sin     <= 1'b0;
      search_first       <= 1'b0;
      search_second      <= 1'b0;
      finish_valid       <= 1'b0;
      shape_valid        <= 1'b0;
      update_valid       <= 1'b0;
      phase_due          <= 1'b0;
      measure_valid      <= 1'b0;
      vote_valid         <= 1'b0;
      path_due           <= 1'b0;
      ev_burst_allocated <= 1'b0;
      ev_burst_dropped   <= 1'b0;
    end else begin
      ev_burst_allocated <= 1'b0;
      ev_burst_dropped   <= 1'b0;

      // Front
      read_valid <= issue;
      row_valid  <= read_valid | (row_valid & ~row_done);
      if (row_take | alloc_accept) begin
        request_valid <= 1'b1;
        request_sent  <= 1'b0;
        side_sent     <= 1'b0;
      end else begin
        if (request_done) begin
          request_valid <= 1'b0;
        end
        if (request_leave) begin
          request_sent <= 1'b1;
        end
        if (side_leave) begin
          side_sent <= 1'b1;
        end
      end
      transit_valid <= {transit_valid[1:0], request_leave};
      side_transit  <= {side_transit[1:0], side_leave};

      // Engines
      align_valid  <= returning & ~request_reference;
      product_step <= {product_step[2:1], align_valid};
      rotate_step  <= {rotate_step[2:0], product_step[3]};
      sum_step     <= rotate_step;

      // Operand selects of both multipliers, decoded a cycle early
      product_use_q   <= align_valid | product_step[1];
      product_use_b_q <= align_valid | product_step[2];
      rotate_use_q    <= product_step[3] | rotate_step[1] | (searching & ~search_count[0]);
      rotate_use_sin  <= product_step[3] | rotate_step[2] | (searching & ~search_count[0]);
      finish_valid    <= sum_step[3];
      shape_valid     <= finish_valid;
      update_valid    <= shape_valid;

      // The phase write waits one cycle when a return step has table A
      if (shape_valid & ~derotated_last) begin
        phase_due <= 1'b1;
      end else if (~returning) begin
        phase_due <= 1'b0;
      end

      // A path write waits at most for a return and a phase write, so it is
      // done before the next symbol's vote steps the write registers
      measure_valid <= request_done;
      vote_valid    <= measure_valid;
      if (vote_valid & (vote_up | vote_down)) begin
        path_due <= 1'b1;
      end else if (~returning & ~phase_due) begin
        path_due <= 1'b0;
      end

      // Sweep bookkeeping
      if (issue) begin
        cursor <= {1'b0, candidate_entry} + 7'd1;
      end
      if (row_valid & ~row_at_frame & (row_step < min_step)) begin
        min_step <= row_step;
      end
      if (row_take & ~row_last & (min_step > 6'd1)) begin
        min_step <= 6'd1;
      end
      request_new <= row_take | alloc_accept;

      // Reference sample of a new burst, written to table A on return
      if (returning & request_reference) begin
        alloc_ref_done <= 1'b1;
      end
      if (searching) begin
        search_count <= search_count + 9'd1;
      end
      search_first   <= searching & ~search_count[0];
      search_second  <= searching & search_count[0];
      search_compare <= search_second;
      if (search_compare & (search_index == 7'd127)) begin
        search_done <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (win_valid) begin
            if (free_found) begin
              state          <= ALLOC_START;
              idle           <= 1'b0;
              alloc_ref_done <= 1'b0;
              search_count   <= 9'd0;
              search_done    <= 1'b0;
            end else begin
              ev_burst_dropped <= 1'b1;
            end
          end else if (sweep_ready) begin
            state    <= SWEEP;
            idle     <= 1'b0;
            cursor   <= 7'd0;
            min_step <= 6'd63;
          end
        end

        ALLOC_START: begin
          state <= ALLOC_RUN;
        end

        // The reference's path write is done before ALLOC_WRITE, so that
        // none is due when the next start row takes table A
        ALLOC_RUN: begin
          if (search_done & alloc_ref_done & ~request_valid & ~measure_valid & ~vote_valid & ~path_due) begin
            state <= ALLOC_WRITE;
          end
        end

        ALLOC_WRITE: begin
          state              <= IDLE;
          idle               <= 1'b1;
          ev_burst_allocated <= 1'b1;
        end

        SWEEP: begin
          if (~candidate_found) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (~pipeline_busy) begin
            state <= IDLE;
            idle  <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          idle  <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Burst state
  // ==========================================================================

  // Load enables and clock gates. A clear is the grant of a combiner table
  // write, so the completion gate opens on the write requests instead, which
  // keeps the grant logic and the winner's valid behind it off the enable.
  logic completing;
  logic complete_load;
  logic tracking_load;
  logic linger_load;
  logic used_load;
  logic next_load;
  logic complete_clk;
  logic tracking_clk;
  logic linger_clk;
  logic used_clk;
  logic next_clk;

  assign completing    = update_valid & update_last;
  assign complete_load = completing | (table_a_req & table_a_write) | (table_b_req & table_b_write);
  assign tracking_load = completing | (state == ALLOC_WRITE);
  assign linger_load   = completing | (idle & (win_valid | sweep_ready));
  assign used_load     = (idle & win_valid) | free_valid;
  assign next_load     = (state == ALLOC_WRITE) | (state == DRAIN);

  clock_gate u_complete_gate (
    .clk        (clk),
    .enable     (complete_load),
    .test_enable(scan_en),
    .gated_clk  (complete_clk)
  );

  clock_gate u_tracking_gate (
    .clk        (clk),
    .enable     (tracking_load),
    .test_enable(scan_en),
    .gated_clk  (tracking_clk)
  );

  clock_gate u_linger_gate (
    .clk        (clk),
    .enable     (linger_load),
    .test_enable(scan_en),
    .gated_clk  (linger_clk)
  );

  clock_gate u_used_gate (
    .clk        (clk),
    .enable     (used_load),
    .test_enable(scan_en),
    .gated_clk  (used_clk)
  );

  clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_load),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  // Completion flags
  always_ff @(posedge complete_clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      if (completing) begin
        complete[update_entry] <= 1'b1;
      end
      if (complete_clear) begin
        complete[complete_clear_entry] <= 1'b0;
      end
    end
  end

  // Tracking flags
  always_ff @(posedge tracking_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= '0;
    end else begin
      if (completing) begin
        tracking[update_entry] <= 1'b0;
      end
      if (state == ALLOC_WRITE) begin
        tracking[alloc_entry] <= 1'b1;
      end
    end
  end

  // Linger flags and sweep frame
  always_ff @(posedge linger_clk or negedge rst_n) begin
    if (!rst_n) begin
      linger       <= '0;
      linger_frame <= '0;
      sweep_frame  <= '0;
    end else begin
      if (completing) begin
        linger[update_entry] <= 1'b1;
        linger_frame         <= sweep_frame;
      end
      if (state == IDLE) begin
        if (win_valid) begin
          if (free_found) begin
            linger[free_index] <= 1'b0;
          end
        end else if (sweep_ready) begin
          sweep_frame <= next_frame;

          // Every candidate of the lingering frame is posted before a
          // newer frame completes, so a sweep of a newer frame ends it
          if (frame_older(linger_frame, next_frame)) begin
            linger <= '0;
          end
        end
      end
    end
  end

  // Used flags and allocation
  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      used        <= '0;
      alloc_entry <= 6'd0;
      alloc_frame <= '0;
    end else begin
      if (free_valid) begin
        used[free_entry] <= 1'b0;
      end
      if (state == IDLE && win_valid && free_found) begin
        used[free_index] <= 1'b1;
        alloc_entry      <= free_index;
        alloc_frame      <= win_last_frame;
      end
    end
  end

  // Next frame to sweep
  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_frame <= '0;
    end else begin
      if (state == ALLOC_WRITE) begin
        next_valid <= 1'b1;
        next_frame <= next_valid ? frame_oldest(next_frame, alloc_frame + 16'd1)
                                 : alloc_frame + 16'd1;
      end
      if (state == DRAIN && ~pipeline_busy) begin
        next_valid <= |tracking;
        next_frame <= sweep_frame + {10'd0, min_step};
      end
    end
  end

  // ==========================================================================
  // Writer hold and processed frame
  // ==========================================================================

  logic                  hold_alloc;
  logic                  hold_first_valid;
  logic [FRAME_BITS-1:0] hold_first;
  logic                  hold_next_valid;
  logic [FRAME_BITS-1:0] hold_next;

  assign hold_alloc = (state == ALLOC_START) | (state == ALLOC_RUN) | (state == ALLOC_WRITE);

  always_comb begin
    hold_first_valid = next_valid | hold_alloc;
    hold_first       = next_frame;
    if (~next_valid | (hold_alloc & frame_older(alloc_frame, next_frame))) begin
      hold_first = alloc_frame;
    end
    hold_next_valid = hold_first_valid | win_valid;
    hold_next       = hold_first;
    if (~hold_first_valid | (win_valid & frame_older(win_last_frame, hold_first))) begin
      hold_next = win_last_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_hold_valid <= 1'b0;
      track_hold_frame <= '0;
    end else begin
      track_hold_valid <= hold_next_valid;
      track_hold_frame <= hold_next;
    end
  end

  assign processed_frame = next_valid ? next_frame - 16'd1 : frame_newest;

endmodule
