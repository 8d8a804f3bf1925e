// ----------------------------------------------------------------------------
// stream_output.sv : AXI4-Stream master for message beats
// ----------------------------------------------------------------------------

module stream_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beats from the combiner
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // AXI4-Stream master
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        ev_message_sent
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        beat_taken;
  logic        output_free;

  // The combiner sees only the skid flag, so m_axis_tready ends at these
  // registers.
  assign beat_ready  = ~skid_valid;
  assign beat_taken  = beat_valid & ~skid_valid;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid   <= 1'b0;
      m_axis_tdata    <= 64'd0;
      m_axis_tlast    <= 1'b0;
      skid_valid      <= 1'b0;
      ev_message_sent <= 1'b0;
    end else begin
      ev_message_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;

      if (output_free) begin
        m_axis_tvalid <= skid_valid | beat_taken;
        m_axis_tdata  <= skid_valid ? skid_data : beat_data;
        m_axis_tlast  <= skid_valid ? skid_last : beat_last;
        skid_valid    <= 1'b0;
      end else if (beat_taken) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Skid register, loaded by a beat taken during a stall. The gate opens on
  // registered terms alone and the stall is tested at the data, since
  // m_axis_tready arrives late and already sets the block's worst path.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (m_axis_tvalid & ~skid_valid),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 64'd0;
      skid_last <= 1'b0;
    end else if (beat_taken && !output_free) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
