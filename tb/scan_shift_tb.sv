// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift test of the burst_rx netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Chains and pattern
  // ==========================================================================

  // CHAIN_LENGTH, CHAIN_INVERTED, CHAIN_RESET_OUT, CHAIN_LONGEST and
  // TRACE_FAULTS come from the netlist trace of scripts/scan_shift.sh
  `include "scan_chains.svh"

  localparam int  CHAINS     = 16;
  localparam int  PCLK_CHAIN = 15;
  localparam time PERIOD     = 40ns;
  localparam int  PATTERN    = CHAIN_LONGEST + 64;
  localparam int  SHIFTS     = PATTERN + CHAIN_LONGEST;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;

  burst_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (5'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (12'd0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     (32'd0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run in phase at the shift period, so the bench can sample
  // every chain on the falling edge of clk
  always begin
    #(PERIOD / 2);
    clk = ~clk;
    pclk = ~pclk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] pattern [SHIFTS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                reset_mismatches [CHAINS];
  int unsigned       seed;

  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Sample scan_out[chain] after a number of shifts from reset
  task automatic check(int chain, int shift);
    int  length;
    int  bit_index;
    bit  expected;
    length = CHAIN_LENGTH[32*chain +: 32];
    if (shift < length) begin
      expected = CHAIN_RESET_OUT[CHAIN_LONGEST*chain + shift];
      if (scan_out[chain] !== expected) begin
        reset_mismatches[chain]++;
      end
    end else if (shift - length < PATTERN) begin
      bit_index = shift - length;
      expected = pattern[bit_index][chain] ^ CHAIN_INVERTED[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          $display("chain %0d: first mismatch on pattern bit %0d, scan_out %b, expected %b",
                   chain, bit_index, scan_out[chain], expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    bit failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (seed == 0) begin
      seed = 1;
    end
    for (int shift = 0; shift < SHIFTS; shift++) begin
      seed = xorshift(seed);
      pattern[shift] = seed[CHAINS-1:0];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      reset_mismatches[chain] = 0;
    end

    // Reset with the clocks running, released on a falling edge
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // The reset state leaves first, then the pattern
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, shift);
      end
      scan_in = pattern[shift];
      @(negedge clk);
    end

    // Results
    failed = TRACE_FAULTS != 0;
    $display("chain  clock  length  compared  mismatches  reset mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %s   %6d  %8d  %10d  %16d", chain, chain == PCLK_CHAIN ? "pclk" : "clk ",
               CHAIN_LENGTH[32*chain +: 32], compared[chain], mismatches[chain], reset_mismatches[chain]);
      if (CHAIN_LENGTH[32*chain +: 32] == 0 || compared[chain] != PATTERN) begin
        failed = 1'b1;
      end
      if (mismatches[chain] != 0 || reset_mismatches[chain] != 0) begin
        failed = 1'b1;
      end
    end
    if (TRACE_FAULTS != 0) begin
      $display("%0d faults in the chain trace", TRACE_FAULTS);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
