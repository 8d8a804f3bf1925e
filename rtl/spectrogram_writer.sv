// ----------------------------------------------------------------------------
// spectrogram_writer.sv : frame storage, exponent file and written mask
// ----------------------------------------------------------------------------

module spectrogram_writer
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Beats from stream_input (shared with the detector)
  input  logic                  beat_valid,
  output logic                  writer_ready,
  input  logic [63:0]           beat_data,
  input  logic [6:0]            beat_index,
  input  logic [4:0]            beat_exponent,
  input  logic                  beat_last,
  input  logic                  frame_abort,

  // Hold: frame f may start only while f - 32 < hold_frame (mod 2^16)
  input  logic                  sched_hold_valid,
  input  logic [FRAME_BITS-1:0] sched_hold_frame,
  input  logic                  track_hold_valid,
  input  logic [FRAME_BITS-1:0] track_hold_frame,

  // Bank write port
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [4:0]            wr_slot,
  output logic [6:0]            wr_word,
  output logic [63:0]           wr_data,

  // Frame state
  output logic [FRAME_BITS-1:0] frame_current,
  output logic [FRAME_BITS-1:0] frame_newest,
  output logic                  frame_any,
  output logic                  frame_full_window,
  output logic                  frame_done,
  output logic [32*5-1:0]       exponent_file,
  output logic [31:0]           written_mask
);

  logic [63:0]           fifo_data_q  [2];
  logic [6:0]            fifo_word_q  [2];
  logic [1:0]            fifo_last_q;
  logic                  read_ptr_q;
  logic                  write_ptr_q;
  logic [1:0]            count_q;

  logic [FRAME_BITS-1:0] current_q;
  logic [FRAME_BITS-1:0] newest_q;
  logic                  any_q;
  logic                  full_window_q;
  logic                  done_q;
  logic                  hold_ok_q;
  logic [4:0]            exponent_q   [WINDOW];
  logic [31:0]           mask_q;

  logic                  push;
  logic                  pop;
  logic                  complete;
  logic                  head_last;
  logic                  first_beat;
  logic [FRAME_BITS-1:0] current_next;
  logic [FRAME_BITS-1:0] overwritten;
  logic [FRAME_BITS-1:0] sched_distance;
  logic [FRAME_BITS-1:0] track_distance;
  logic                  hold_ok_next;

  // --------------------------------------------------------------------------
  // Beat intake
  // --------------------------------------------------------------------------

  // Beat 0 waits for an empty queue, so that frame_current already names the
  // new frame when it is accepted, and for the hold.
  assign first_beat   = (beat_index == 7'd0);
  assign writer_ready = (count_q != 2'd2) & (~first_beat | ((count_q == 2'd0) & hold_ok_q));

  assign push = beat_valid & writer_ready & ~frame_abort;
  assign pop  = wr_valid & wr_ready & ~frame_abort;

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q  <= 1'b0;
      write_ptr_q <= 1'b0;
      count_q     <= '0;
    end else if (frame_abort) begin
      read_ptr_q  <= 1'b0;
      write_ptr_q <= 1'b0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_q + 2'(push) - 2'(pop);
    end
  end

  // One clock gate per queue word
  for (genvar i = 0; i < 2; i++) begin : g_word
    logic        word_clk;
    logic [63:0] data_q;
    logic [6:0]  index_q;
    logic        last_q;

    clock_gate u_word_gate (
      .clk        (clk),
      .enable     (push & (write_ptr_q == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q  <= '0;
        index_q <= '0;
        last_q  <= 1'b0;
      end else begin
        data_q  <= beat_data;
        index_q <= beat_index;
        last_q  <= beat_last;
      end
    end

    assign fifo_data_q[i] = data_q;
    assign fifo_word_q[i] = index_q;
    assign fifo_last_q[i] = last_q;
  end

  assign wr_valid = (count_q != 2'd0);
  assign wr_slot  = current_q[4:0];
  assign wr_word  = fifo_word_q[read_ptr_q];
  assign wr_data  = fifo_data_q[read_ptr_q];

  // --------------------------------------------------------------------------
  // Frame numbers
  // --------------------------------------------------------------------------

  assign complete     = pop & fifo_last_q[read_ptr_q];
  assign current_next = complete ? current_q + 16'd1 : current_q;

  // Last word of a frame waiting at the head of the queue. The gates below
  // open on it rather than on complete, keeping the bank-ready term, which
  // comes late through the crossbar, off their early clock.
  assign head_last = wr_valid & fifo_last_q[read_ptr_q];

  // newest_q stays on the free clock: its reset value is all ones, which a
  // gated copy would not take in a simulation that starts with reset low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '1;
      done_q   <= 1'b0;
    end else begin
      done_q <= complete;
      if (complete) begin
        newest_q <= current_q;
      end
    end
  end

  // Frame numbers move only when a frame completes
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (head_last),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q     <= '0;
      any_q         <= 1'b0;
      full_window_q <= 1'b0;
    end else if (complete) begin
      current_q <= current_next;
      any_q     <= 1'b1;
      if (current_q[4:0] == 5'd31) begin
        full_window_q <= 1'b1;
      end
    end
  end

  assign frame_current     = current_q;
  assign frame_newest      = newest_q;
  assign frame_any         = any_q;
  assign frame_full_window = full_window_q;
  assign frame_done        = done_q;

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------

  // Judged one cycle ahead on the next frame number to keep the subtracters
  // off the ready path. A hold raised in the cycle of beat 0 comes too late.
  assign overwritten    = current_next - 16'(WINDOW);
  assign sched_distance = overwritten - sched_hold_frame;
  assign track_distance = overwritten - track_hold_frame;
  assign hold_ok_next   = ~(sched_hold_valid & ~sched_distance[FRAME_BITS-1]) &
                          ~(track_hold_valid & ~track_distance[FRAME_BITS-1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_ok_q <= 1'b0;
    end else begin
      hold_ok_q <= hold_ok_next;
    end
  end

  // --------------------------------------------------------------------------
  // Exponent file and written mask
  // --------------------------------------------------------------------------

  logic file_clk;

  clock_gate u_file_gate (
    .clk        (clk),
    .enable     ((push & first_beat) | head_last),
    .test_enable(scan_en),
    .gated_clk  (file_clk)
  );

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < WINDOW; s++) begin
        exponent_q[s] <= '0;
      end
      mask_q <= '0;
    end else begin
      if (push && first_beat) begin
        exponent_q[current_q[4:0]] <= beat_exponent;
        mask_q[current_q[4:0]]     <= 1'b0;
      end
      if (complete) begin
        mask_q[current_q[4:0]] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      exponent_file[5*s +: 5] = exponent_q[s];
    end
  end

  assign written_mask = mask_q;

endmodule
