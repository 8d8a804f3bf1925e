// ----------------------------------------------------------------------------
// stream_input.sv : input stream slave and frame check
// ----------------------------------------------------------------------------

module stream_input
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_enable,

  // AXI4-Stream slave
  input  logic [63:0]           s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,
  input  logic [4:0]            s_axis_tuser,

  // Beats to writer and detector, taken when both are ready
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [63:0]           beat_data,
  output logic [6:0]            beat_index,
  output logic [4:0]            beat_exponent,
  output logic                  beat_last,

  // Frame check
  output logic                  frame_abort,
  output logic                  ev_malformed
);

  localparam logic [6:0] LAST_BEAT = 7'(BEATS_PER_FRAME - 1);

  logic        ready_q;
  logic [1:0]  gap_q;
  logic [6:0]  position_q;
  logic        discard_q;
  logic        hold_valid_q;
  logic [63:0] hold_data_q;
  logic [6:0]  hold_index_q;
  logic [4:0]  exponent_q;
  logic        abort_q;
  logic        malformed_q;

  logic        accept;
  logic        forward;
  logic        early_last;
  logic        missing_last;
  logic        good_beat;
  logic [1:0]  gap_next;
  logic        hold_valid_next;

  // --------------------------------------------------------------------------
  // Frame check
  // --------------------------------------------------------------------------

  assign accept       = s_axis_tvalid & ready_q;
  assign forward      = hold_valid_q & beat_ready;
  assign early_last   = ~discard_q & s_axis_tlast & (position_q != LAST_BEAT);
  assign missing_last = ~discard_q & ~s_axis_tlast & (position_q == LAST_BEAT);
  assign good_beat    = accept & ~discard_q & ~early_last & ~missing_last;

  // Position, discard flag and holding register change only on accepted
  // beats. The gate opens on ready_q rather than accept, keeping the late
  // s_axis_tvalid off the gate's early clock.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (ready_q),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      discard_q  <= 1'b0;
    end else if (accept) begin
      if (discard_q) begin
        discard_q <= ~s_axis_tlast;
      end else if (early_last) begin
        position_q <= '0;
      end else if (missing_last) begin
        position_q <= '0;
        discard_q  <= 1'b1;
      end else begin
        position_q <= position_q + 7'd1;
      end
    end
  end

  // The abort is raised only when part of the frame was forwarded, because a
  // frame that ends on beat 0 left nothing downstream to undo.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_q     <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      abort_q     <= accept & (missing_last | (early_last & (position_q != 7'd0)));
      malformed_q <= accept & (missing_last | early_last);
    end
  end

  assign frame_abort  = abort_q;
  assign ev_malformed = malformed_q;

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_valid_next;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data_q  <= '0;
      hold_index_q <= '0;
      exponent_q   <= '0;
    end else begin
      if (good_beat) begin
        hold_data_q  <= s_axis_tdata;
        hold_index_q <= position_q;
      end
      if (good_beat && position_q == 7'd0) begin
        exponent_q <= s_axis_tuser;
      end
    end
  end

  assign hold_valid_next = good_beat | (hold_valid_q & ~forward);

  assign beat_valid    = hold_valid_q;
  assign beat_data     = hold_data_q;
  assign beat_index    = hold_index_q;
  assign beat_exponent = exponent_q;
  assign beat_last     = (hold_index_q == LAST_BEAT);

  // --------------------------------------------------------------------------
  // Ready and beat spacing
  // --------------------------------------------------------------------------

  // One beat in four cycles: ready stays low for three cycles after a beat,
  // and until the holding register has been passed on.
  assign gap_next = accept ? 2'd3 : (gap_q == 2'd0 ? 2'd0 : gap_q - 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q   <= '0;
      ready_q <= 1'b0;
    end else begin
      gap_q   <= gap_next;
      ready_q <= cfg_enable & (gap_next == 2'd0) & ~hold_valid_next;
    end
  end

  assign s_axis_tready = ready_q;

endmodule
