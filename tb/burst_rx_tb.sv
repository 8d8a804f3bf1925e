// ----------------------------------------------------------------------------
// burst_rx_tb.sv : self-checking top-level testbench of burst_rx
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module burst_rx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register map
  localparam logic [11:0] REG_ID                    = 12'h000;
  localparam logic [11:0] REG_BUILD                 = 12'h004;
  localparam logic [11:0] REG_CTRL                  = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS            = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE            = 12'h010;
  localparam logic [11:0] REG_DETECT                = 12'h014;
  localparam logic [11:0] REG_SEARCH                = 12'h018;
  localparam logic [11:0] REG_CORR_THRESHOLD        = 12'h01C;
  localparam logic [11:0] REG_PAYLOAD               = 12'h020;
  localparam logic [11:0] REG_COMBINE               = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT           = 12'h030;
  localparam logic [11:0] REG_SEARCH_CYCLES         = 12'h034;
  localparam logic [11:0] REG_MALFORMED_COUNT       = 12'h040;
  localparam logic [11:0] REG_CAND_POSTED_COUNT     = 12'h044;
  localparam logic [11:0] REG_CAND_DROPPED_COUNT    = 12'h048;
  localparam logic [11:0] REG_CAND_DUPLICATE_COUNT  = 12'h04C;
  localparam logic [11:0] REG_SEARCHES_DONE         = 12'h050;
  localparam logic [11:0] REG_WINNER_REJECTED_COUNT = 12'h054;
  localparam logic [11:0] REG_BURST_ALLOCATED_COUNT = 12'h058;
  localparam logic [11:0] REG_BURST_DROPPED_COUNT   = 12'h05C;
  localparam logic [11:0] REG_MESSAGE_COUNT         = 12'h060;

  localparam int          REGISTERS                 = 21;
  localparam logic [31:0] ID_VALUE                  = 32'h4252_5801;

  // register access kinds
  localparam int          READ_ONLY                 = 0;
  localparam int          READ_WRITE                = 1;
  localparam int          WRITE_ONE_CLEAR           = 2;

  // interrupt bits
  localparam int          IRQ_MESSAGE               = 0;
  localparam int          IRQ_MALFORMED             = 1;
  localparam int          IRQ_CAND_DROPPED          = 2;
  localparam int          IRQ_BURST_DROPPED         = 3;

  // sizes
  localparam int          STIM_MAX                  = 65536;
  localparam int          EXPECT_MAX                = 16384;
  localparam int          FRAME_BEATS               = 128;
  localparam int          BINS                      = 512;

  // timing
  localparam real         PCLK_PERIOD_NS            = 20.0;
  localparam real         PCLK_START_NS             = 3.3;
  localparam int          APB_WAIT_LIMIT            = 200;
  localparam int          IDLE_LIMIT_CYCLES         = 120000;
  localparam int          WORKLOAD_CYCLE_LIMIT      = 50000;
  localparam int          OUTPUT_HOLD_CYCLES        = 6000;

  // minimum reset lengths
  localparam int          CORE_RESET_PCLK           = 4;
  localparam int          APB_RESET_PCLK            = 2;

  localparam int          ERRORS_SHOWN              = 25;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast  = 1'b0;
  logic [4:0]  s_axis_tuser  = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        pclk          = 1'b0;
  logic        presetn       = 1'b1;
  logic [11:0] apb_addr      = '0;
  logic        apb_sel       = 1'b0;
  logic        apb_enable    = 1'b0;
  logic        apb_write     = 1'b0;
  logic [31:0] apb_wdata     = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  burst_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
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

  real clk_period_ns = 8.51;

  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts off the clk grid and 20 ns is no multiple of 8.51 ns, so the
  // phase between the two clocks walks through every value during a run
  initial begin : apb_clock
    #(PCLK_START_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Error count and verdict
  // ==========================================================================

  int  error_count    = 0;
  bit  checks_on      = 1'b0;
  int  seed           = 1;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (error_count == ERRORS_SHOWN + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("checks done, no error");
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 5000.0;
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_bench();
  end

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return $urandom % limit;
  endfunction

  function automatic real random_ns(real limit);
    return real'($urandom % int'(limit * 1000.0)) / 1000.0;
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // ==========================================================================
  // Input stream driver
  // ==========================================================================

  // Inputs change only at falling edges of their clock, and the handshake of
  // the next rising edge is judged 1 ps after that. Outputs are registers, so
  // a handshake that is already off at the falling edge stays off, and the
  // 1 ps step is taken only when it is on: every extra time step costs
  // simulation time.

  logic [71:0] stim [STIM_MAX];
  int          stim_count       = 0;
  int          stim_next        = 0;
  bit          stim_run         = 1'b0;
  int          stim_gap_percent = 0;
  int          stim_gap_left    = 0;
  int          beats_accepted   = 0;
  bit          input_fire       = 1'b0;
  realtime     first_beat_ns    = 0.0;
  realtime     last_beat_ns     = 0.0;

  function automatic void present_beat(logic [71:0] beat);
    s_axis_tdata  = beat[63:0];
    s_axis_tuser  = beat[68:64];
    s_axis_tlast  = beat[69];
    s_axis_tvalid = 1'b1;
  endfunction

  // Data outside a valid beat is random, so that a sampled idle bus shows up
  function automatic void present_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {$urandom, $urandom};
    s_axis_tuser  = 5'($urandom);
    s_axis_tlast  = 1'($urandom);
  endfunction

  longint      clk_cycle        = 0;
  longint      last_fire_cycle  = -8;

  always @(negedge clk) begin : input_driver
    clk_cycle++;
    if (input_fire) begin
      if (clk_cycle - last_fire_cycle < 4 && checks_on)
        report_error($sformatf("input beats accepted %0d cycles apart", clk_cycle - last_fire_cycle));
      last_fire_cycle = clk_cycle;
      if (beats_accepted == 0)
        first_beat_ns = $realtime - clk_period_ns / 2.0;
      last_beat_ns = $realtime - clk_period_ns / 2.0;
      beats_accepted++;
      stim_next++;
      present_idle();
      if (stim_gap_percent > 0 && random_below(100) < stim_gap_percent)
        stim_gap_left = 1 + random_below(7);
    end
    input_fire = 1'b0;
    if (!stim_run) begin
      if (s_axis_tvalid)
        present_idle();
    end else if (!s_axis_tvalid) begin
      if (stim_gap_left > 0)
        stim_gap_left--;
      else if (stim_next < stim_count)
        present_beat(stim[stim_next]);
      else
        present_idle();
    end
    if (s_axis_tvalid && s_axis_tready && rst_n) begin
      #0.001;
      input_fire = s_axis_tvalid && s_axis_tready && rst_n;
    end
  end

  function automatic void stream_start(int gap_percent);
    input_fire       = 1'b0;
    stim_next        = 0;
    beats_accepted   = 0;
    stim_gap_left    = 0;
    stim_gap_percent = gap_percent;
    stim_run         = 1'b1;
  endfunction

  // Stops at once, also in the middle of a beat: only used around resets
  function automatic void stream_stop();
    stim_run   = 1'b0;
    input_fire = 1'b0;
    present_idle();
  endfunction

  task automatic wait_beats(int beats, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (beats_accepted < beats && waited < limit_cycles) begin
      wait_clk(8);
      waited += 8;
    end
    if (beats_accepted < beats)
      report_error($sformatf("%s: %0d of %0d beats accepted after %0d cycles", what, beats_accepted, beats, waited));
  endtask

  task automatic wait_stream_done(int limit_cycles, string what);
    int waited;
    int progress;
    waited   = 0;
    progress = beats_accepted;
    while (stim_next < stim_count) begin
      wait_clk(16);
      if (beats_accepted != progress) begin
        progress = beats_accepted;
        waited   = 0;
      end else begin
        waited += 16;
      end
      if (waited >= limit_cycles) begin
        report_error($sformatf("%s: input stalled, %0d of %0d beats accepted", what, beats_accepted, stim_count));
        break;
      end
    end
    stim_run = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus builders
  // ==========================================================================

  function automatic logic [15:0] bin_sample(int i_value, int q_value);
    logic [7:0] i_byte;
    logic [7:0] q_byte;
    i_byte = 8'(i_value);
    q_byte = 8'(q_value);
    return {q_byte, i_byte};
  endfunction

  // Frames of small random bins: their energy is zero at the default
  // ENERGY_SHIFT, so they post no candidate. tuser is random on every beat,
  // although only beat 0 carries the exponent.
  function automatic void add_quiet_frames(int frames);
    logic [63:0] data;
    for (int frame = 0; frame < frames; frame++) begin
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        for (int i = 0; i < 4; i++)
          data[16*i +: 16] = bin_sample(int'(random_below(7)) - 3, int'(random_below(7)) - 3);
        stim[stim_count] = {2'b00, beat == FRAME_BEATS - 1, 5'(random_below(32)), data};
        stim_count++;
      end
    end
  endfunction

  function automatic void add_zero_frames(int frames);
    for (int frame = 0; frame < frames; frame++)
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        stim[stim_count] = {2'b00, beat == FRAME_BEATS - 1, 5'd0, 64'd0};
        stim_count++;
      end
  endfunction

  // Tones of amplitude 100 on every fifth bin (0, 5, ..., 510: 103 bins)
  function automatic void add_tone_frames(int frames);
    logic [63:0] data;
    for (int frame = 0; frame < frames; frame++) begin
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        for (int i = 0; i < 4; i++)
          data[16*i +: 16] = ((4 * beat + i) % 5 == 0) ? bin_sample(100, 0) : bin_sample(0, 0);
        stim[stim_count] = {2'b00, beat == FRAME_BEATS - 1, 5'd0, data};
        stim_count++;
      end
    end
  endfunction

  // A frame ended by tlast on beat last_beat (< 127), or without tlast on beat
  // 127 followed by extra beats up to a tlast when last_beat is larger
  function automatic void add_malformed_frame(int last_beat);
    for (int beat = 0; beat <= last_beat; beat++) begin
      stim[stim_count] = {2'b00, beat == last_beat, 5'd0, 64'd0};
      stim_count++;
    end
  endfunction

  function automatic void add_random_beats(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      stim[stim_count] = {2'b00, random_below(48) == 0, 5'($urandom), $urandom, $urandom};
      stim_count++;
    end
  endfunction

  // ==========================================================================
  // Output stream monitor
  // ==========================================================================

  logic [67:0] received [EXPECT_MAX];
  realtime     received_ns [EXPECT_MAX];
  int          received_count       = 0;
  int          output_stall_percent = 0;
  bit          output_hold          = 1'b0;
  realtime     last_output_ns       = 0.0;
  bit          output_was_waiting   = 1'b0;
  logic [64:0] output_waiting_beat  = '0;
  int          core_reset_events    = 0;
  int          output_reset_seen    = 0;

  always @(negedge clk) begin : output_monitor
    m_axis_tready = !output_hold && ((output_stall_percent == 0) || (random_below(100) >= output_stall_percent));
    if (m_axis_tvalid || output_was_waiting)
      #0.001;
    if (checks_on && rst_n && output_reset_seen == core_reset_events && output_was_waiting) begin
      if (!m_axis_tvalid)
        report_error("m_axis_tvalid fell before its beat was accepted");
      else if ({m_axis_tlast, m_axis_tdata} != output_waiting_beat)
        report_error($sformatf("m_axis beat changed while not accepted: %017h, then %017h",
                               output_waiting_beat, {m_axis_tlast, m_axis_tdata}));
    end
    output_reset_seen   = core_reset_events;
    output_was_waiting  = rst_n && m_axis_tvalid && !m_axis_tready;
    output_waiting_beat = {m_axis_tlast, m_axis_tdata};
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (received_count < EXPECT_MAX) begin
        received[received_count]    = {3'b000, m_axis_tlast, m_axis_tdata};
        received_ns[received_count] = $realtime + clk_period_ns / 2.0;
      end
      received_count++;
      last_output_ns = $realtime + clk_period_ns / 2.0;
    end
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Each takes its 1 ps step only while its reset is low. An rst_n that falls
  // on the edge itself is judged 1 ps later by pulse_resets, and a presetn at
  // the next edge, since it stays low for two pclk cycles.
  always @(negedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      #0.001;
      if (checks_on && !rst_n) begin
        if (s_axis_tready)
          report_error("s_axis_tready is high while rst_n is low");
        if (m_axis_tvalid)
          report_error("m_axis_tvalid is high while rst_n is low");
      end
    end
  end

  always @(negedge pclk) begin : apb_reset_monitor
    if (!presetn) begin
      #0.001;
      if (checks_on && !presetn && apb_ready)
        report_error("apb_ready is high while presetn is low");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int apb_reset_events = 0;

  // Outputs are judged once both resets have acted
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_reset_events++;
    checks_on = checks_on || apb_reset_events > 0;
  endfunction

  // The APB master is reset with the bridge, so a transfer in flight ends
  function automatic void assert_apb_reset();
    presetn    = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_reset_events++;
    checks_on = checks_on || core_reset_events > 0;
  endfunction

  // Both pulses start together; the APB pulse starts apb_delay_ns later
  task automatic pulse_resets(bit core, bit apb, real core_ns, real apb_ns, real apb_delay_ns);
    fork
      if (core) begin
        assert_core_reset();

        // the reset is asynchronous, so the stream ports drop at once
        #0.001;
        if (checks_on && s_axis_tready)
          report_error("s_axis_tready still high 1 ps after rst_n fell");
        if (checks_on && m_axis_tvalid)
          report_error("m_axis_tvalid still high 1 ps after rst_n fell");
        #(core_ns - 0.001);
        rst_n = 1'b1;
      end
      if (apb) begin
        #(apb_delay_ns);
        assert_apb_reset();
        #(apb_ns);
        presetn = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_transfers = 0;

  // One transfer. With aligned clear the setup phase is driven at once, which
  // the reset tests use to start in the first cycle after a reset, and the
  // register test to run transfers back to back. completed stays clear when
  // presetn cut the transfer short.
  task automatic apb_transfer(input  logic [11:0] address,
                              input  bit          write,
                              input  logic [31:0] data,
                              output logic [31:0] read_data,
                              output bit          error_flag,
                              output bit          completed,
                              input  bit          aligned = 1'b1);
    int resets_seen;
    int waited;
    bit ready_seen;
    read_data   = '0;
    error_flag  = 1'b0;
    completed   = 1'b0;
    ready_seen  = 1'b0;
    if (aligned)
      @(negedge pclk);
    resets_seen = apb_reset_events;
    if (!presetn)
      return;

    // setup phase
    apb_addr   = address;
    apb_write  = write;
    apb_wdata  = data;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    if (apb_reset_events != resets_seen)
      return;

    // access phase
    apb_enable = 1'b1;
    waited     = 0;
    forever begin
      #0.001;
      if (apb_reset_events != resets_seen)
        break;
      if (apb_ready) begin
        read_data  = apb_rdata;
        error_flag = apb_slverr;
        ready_seen = 1'b1;
        break;
      end
      if (waited == APB_WAIT_LIMIT) begin
        if (checks_on)
          report_error($sformatf("APB %s of 0x%03h: no apb_ready within %0d pclk cycles",
                                 direction(write), address, APB_WAIT_LIMIT));
        break;
      end
      @(negedge pclk);
      waited++;
    end
    if (apb_reset_events != resets_seen)
      return;
    @(negedge pclk);
    if (apb_reset_events != resets_seen)
      return;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = $urandom;
    completed  = ready_seen;
    apb_transfers++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error_flag;
    bit completed;
    apb_transfer(address, 1'b0, '0, data, error_flag, completed);
    if (!completed)
      report_error($sformatf("APB read of 0x%03h did not complete", address));
    else if (error_flag)
      report_error($sformatf("APB read of 0x%03h ended with apb_slverr", address));
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error_flag;
    bit          completed;
    apb_transfer(address, 1'b1, data, ignored, error_flag, completed);
    if (!completed)
      report_error($sformatf("APB write of 0x%03h did not complete", address));
    else if (error_flag)
      report_error($sformatf("APB write of 0x%03h ended with apb_slverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Reads ID until the core answers without error, after a core reset
  task automatic wait_core_ready(string what);
    logic [31:0] data;
    bit          error_flag;
    bit          completed;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_transfer(REG_ID, 1'b0, '0, data, error_flag, completed);
      if (completed && !error_flag) begin
        if (data !== ID_VALUE)
          report_error($sformatf("%s: ID reads 0x%08h", what, data));
        return;
      end
      if (completed && data !== '0)
        report_error($sformatf("%s: an access during core reset returned data 0x%08h", what, data));
    end
    report_error($sformatf("%s: the core still answers with apb_slverr after 40 reads", what));
  endtask

  // ==========================================================================
  // Register table
  // ==========================================================================

  function automatic logic [11:0] register_address(int index);
    case (index)
      0:       return REG_ID;
      1:       return REG_BUILD;
      2:       return REG_CTRL;
      3:       return REG_IRQ_STATUS;
      4:       return REG_IRQ_ENABLE;
      5:       return REG_DETECT;
      6:       return REG_SEARCH;
      7:       return REG_CORR_THRESHOLD;
      8:       return REG_PAYLOAD;
      9:       return REG_COMBINE;
      10:      return REG_FRAME_COUNT;
      11:      return REG_SEARCH_CYCLES;
      12:      return REG_MALFORMED_COUNT;
      13:      return REG_CAND_POSTED_COUNT;
      14:      return REG_CAND_DROPPED_COUNT;
      15:      return REG_CAND_DUPLICATE_COUNT;
      16:      return REG_SEARCHES_DONE;
      17:      return REG_WINNER_REJECTED_COUNT;
      18:      return REG_BURST_ALLOCATED_COUNT;
      19:      return REG_BURST_DROPPED_COUNT;
      default: return REG_MESSAGE_COUNT;
    endcase
  endfunction

  function automatic int register_access(int index);
    case (index)
      2, 4, 5, 6, 7, 8, 9: return READ_WRITE;
      3:                   return WRITE_ONE_CLEAR;
      default:             return READ_ONLY;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      0:       return ID_VALUE;
      2:       return 32'h0000_0001;
      5:       return 32'h0000_6063;
      6:       return 32'h0000_031C;
      7:       return 32'h0000_2EE0;
      8:       return 32'h0000_0008;
      9:       return 32'h0400_0003;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      2:       return 32'h0000_0001;
      3:       return 32'h0000_000F;
      4:       return 32'h0000_000F;
      5:       return 32'h0000_FFF7;
      6:       return 32'h0000_073F;
      7:       return 32'h000F_FFFF;
      8:       return 32'h0000_003F;
      9:       return 32'h0FFF_001F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic string register_name(int index);
    case (index)
      0:       return "ID";
      1:       return "BUILD";
      2:       return "CTRL";
      3:       return "IRQ_STATUS";
      4:       return "IRQ_ENABLE";
      5:       return "DETECT";
      6:       return "SEARCH";
      7:       return "CORR_THRESHOLD";
      8:       return "PAYLOAD";
      9:       return "COMBINE";
      10:      return "FRAME_COUNT";
      11:      return "SEARCH_CYCLES";
      12:      return "MALFORMED_COUNT";
      13:      return "CAND_POSTED_COUNT";
      14:      return "CAND_DROPPED_COUNT";
      15:      return "CAND_DUPLICATE_COUNT";
      16:      return "SEARCHES_DONE";
      17:      return "WINNER_REJECTED_COUNT";
      18:      return "BURST_ALLOCATED_COUNT";
      19:      return "BURST_DROPPED_COUNT";
      default: return "MESSAGE_COUNT";
    endcase
  endfunction

  function automatic bit build_valid(logic [31:0] value);
    return (value[3:0] == 4 || value[3:0] == 6 || value[3:0] == 8) && value[7:4] == 0
           && value[15:8] == 16 && value[23:16] == 64 && value[31:24] == 0;
  endfunction

  logic [31:0] snapshot [REGISTERS];

  task automatic read_all_registers();
    for (int index = 0; index < REGISTERS; index++)
      apb_read(register_address(index), snapshot[index]);
  endtask

  task automatic check_reset_values(string what, bit frames_sent = 1'b0);
    read_all_registers();
    for (int index = 0; index < REGISTERS; index++) begin
      if (index == 10 && frames_sent) begin
        continue;
      end else if (index == 1) begin
        if (!build_valid(snapshot[index]))
          report_error($sformatf("%s: BUILD reads 0x%08h", what, snapshot[index]));
      end else if (snapshot[index] !== register_reset(index)) begin
        report_error($sformatf("%s: %s reads 0x%08h, reset value 0x%08h", what, register_name(index),
                               snapshot[index], register_reset(index)));
      end
    end
  endtask

  // Random transfers anywhere in the map, for random start states. Writes
  // stop once a reset begins, so that none can land after it.
  bit random_apb_stop       = 1'b0;
  bit random_apb_reads_only = 1'b0;

  task automatic random_apb_loop();
    logic [31:0] data;
    bit          error_flag;
    bit          completed;
    logic [11:0] address;
    forever begin
      @(negedge pclk);
      if (random_apb_stop)
        break;
      if (!presetn)
        continue;
      address = random_below(4) == 0 ? 12'($urandom) : register_address(random_below(REGISTERS));
      apb_transfer(address, !random_apb_reads_only && random_below(2) == 0, $urandom, data, error_flag, completed, 1'b0);
    end
  endtask

  // Transfers back to back, each setup phase in the cycle after the one that
  // completed the transfer before. The bridge then sees a new transfer while
  // the core still holds its acknowledge of the last one.
  task automatic back_to_back_transfers(int transfers);
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] held [REGISTERS];
    bit          write;
    bit          error_flag;
    bit          completed;
    int          index;
    int          writes;
    foreach (held[other])
      held[other] = register_reset(other);
    writes = 0;
    @(negedge pclk);
    for (int transfer = 0; transfer < transfers; transfer++) begin
      index   = int'(random_below(8));
      index   = index < 2 ? 2 * index : index + 2;
      write   = register_access(index) == READ_WRITE && random_below(2) == 0;
      written = $urandom;
      apb_transfer(register_address(index), write, written, data, error_flag, completed, 1'b0);
      if (!completed || error_flag) begin
        report_error($sformatf("back-to-back %s %0d of %s: completed %b, apb_slverr %b", direction(write), transfer,
                               register_name(index), completed, error_flag));
        return;
      end
      if (write) begin
        held[index] = written & register_mask(index);
        writes++;
      end else if (data !== held[index]) begin
        report_error($sformatf("back-to-back read %0d of %s: 0x%08h, expected 0x%08h", transfer, register_name(index),
                               data, held[index]));
      end
    end

    // defaults back, also back to back
    for (index = 0; index < REGISTERS; index++) begin
      if (register_access(index) != READ_WRITE)
        continue;
      apb_transfer(register_address(index), 1'b1, register_reset(index), data, error_flag, completed, 1'b0);
      if (!completed || error_flag)
        report_error($sformatf("back-to-back write of the reset value of %s: completed %b, apb_slverr %b",
                               register_name(index), completed, error_flag));
    end
    $display("%0d transfers back to back, %0d of them writes", transfers, writes);
  endtask

  // ==========================================================================
  // Start state and reset before a test
  // ==========================================================================

  // Random input and APB activity, then a reset of the given style:
  //   0  both resets together, each at its minimum length
  //   1  rst_n alone at its minimum length
  //   2  both resets together, each one to three times its minimum
  task automatic random_start_and_reset(int style, string what);
    stim_count = 0;
    add_random_beats(1024);
    stream_start(20);
    output_stall_percent  = 30;
    random_apb_stop       = 1'b0;
    random_apb_reads_only = 1'b0;
    fork
      random_apb_loop();
      begin
        wait_clk(100 + random_below(400));
        #(random_ns(PCLK_PERIOD_NS));
        random_apb_reads_only = 1'b1;
        random_apb_stop       = style != 1;
        fork
          // Random beats stay offered through rst_n and stop as it ends. This
          // branch starts first, because Verilator 5.046 loses the design's
          // negedge of rst_n when a process begins to wait on rst_n in the
          // time step in which another one drives it low.
          begin
            wait (rst_n == 1'b0);
            wait (rst_n == 1'b1);
            stream_stop();
          end

          case (style)
            0:       pulse_resets(1'b1, 1'b1, CORE_RESET_PCLK * PCLK_PERIOD_NS, APB_RESET_PCLK * PCLK_PERIOD_NS,
                                  random_ns((CORE_RESET_PCLK - APB_RESET_PCLK) * PCLK_PERIOD_NS));
            1:       pulse_resets(1'b1, 1'b0, CORE_RESET_PCLK * PCLK_PERIOD_NS, 0.0, 0.0);
            default: pulse_resets(1'b1, 1'b1, (1 + random_below(3)) * CORE_RESET_PCLK * PCLK_PERIOD_NS,
                                  (1 + random_below(3)) * APB_RESET_PCLK * PCLK_PERIOD_NS, 0.0);
          endcase

        join
        random_apb_stop = 1'b1;
      end
    join
    checks_on            = 1'b1;
    output_stall_percent = 0;
    wait_core_ready(what);
    received_count = 0;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] meta [32];
  logic [67:0] expected [EXPECT_MAX];
  int          expected_count = 0;

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit loaded);
    string base;
    base   = {"tests/cases/", name};
    loaded = 1'b0;
    foreach (meta[index])
      meta[index] = 32'hDEAD_BEEF;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".stim.hex"}) || !file_exists({base, ".expect.hex"})) begin
      report_error($sformatf("case %s: its files are missing from tests/cases", name));
      return;
    end
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] == 32'hDEAD_BEEF || meta[0] == 0 || meta[0] > STIM_MAX || meta[1] > EXPECT_MAX || meta[31] == 32'hDEAD_BEEF) begin
      report_error($sformatf("case %s: meta file unreadable or out of range (%0d stim beats, %0d expected beats)",
                             name, meta[0], meta[1]));
      return;
    end
    for (int index = 20; index < 32; index++)
      if (meta[index] != 0)
        report_error($sformatf("case %s: meta word %0d is 0x%08h, not zero", name, index, meta[index]));
    stim_count     = int'(meta[0]);
    expected_count = int'(meta[1]);
    stim[stim_count - 1] = {72{1'b1}};
    $readmemh({base, ".stim.hex"}, stim);
    if (stim[stim_count - 1][71:70] != 2'b00)
      report_error($sformatf("case %s: stim file shorter than %0d beats", name, stim_count));
    if (expected_count > 0) begin
      expected[expected_count - 1] = {68{1'b1}};
      $readmemh({base, ".expect.hex"}, expected);
      if (expected[expected_count - 1][67:65] != 3'b000)
        report_error($sformatf("case %s: expect file shorter than %0d beats", name, expected_count));
    end
    loaded = 1'b1;
  endtask

  // ==========================================================================
  // Output comparison
  // ==========================================================================

  int mismatches_shown = 0;

  function automatic void show_mismatch(string name, int beat, logic [67:0] want, logic [67:0] got, realtime at);
    mismatches_shown++;
    if (mismatches_shown <= 6)
      $display("  case %s beat %0d: expected %017h, got %017h (at %0.1f ns)", name, beat, want, got, at);
  endfunction

  // Messages in order, beat by beat
  function automatic int compare_in_order(string name);
    int wrong;
    wrong = 0;
    for (int beat = 0; beat < expected_count && beat < received_count; beat++)
      if (received[beat] !== expected[beat]) begin
        wrong++;
        show_mismatch(name, beat, expected[beat], received[beat], received_ns[beat]);
      end
    return wrong;
  endfunction

  // Messages in any order: each received message must equal one expected
  // message that no other received message has taken
  function automatic int compare_as_set(string name);
    int expected_start [$];
    int expected_length [$];
    int received_start [$];
    int received_length [$];
    bit taken [$];
    int start;
    int wrong;
    bit found;
    bit same;
    start = 0;
    for (int beat = 0; beat < expected_count; beat++)
      if (expected[beat][64] || beat == expected_count - 1) begin
        expected_start.push_back(start);
        expected_length.push_back(beat - start + 1);
        taken.push_back(1'b0);
        start = beat + 1;
      end
    start = 0;
    for (int beat = 0; beat < received_count && beat < EXPECT_MAX; beat++)
      if (received[beat][64] || beat == received_count - 1) begin
        received_start.push_back(start);
        received_length.push_back(beat - start + 1);
        start = beat + 1;
      end
    wrong = 0;
    foreach (received_start[message]) begin
      found = 1'b0;
      foreach (expected_start[candidate]) begin
        if (found || taken[candidate] || expected_length[candidate] != received_length[message])
          continue;
        same = 1'b1;
        for (int beat = 0; beat < received_length[message]; beat++)
          if (received[received_start[message] + beat] !== expected[expected_start[candidate] + beat])
            same = 1'b0;
        if (same) begin
          taken[candidate] = 1'b1;
          found            = 1'b1;
        end
      end
      if (!found) begin
        wrong++;
        mismatches_shown++;
        if (mismatches_shown <= 6)
          $display("  case %s: received message at beat %0d (header %017h, at %0.1f ns) equals no expected message",
                   name, received_start[message], received[received_start[message]], received_ns[received_start[message]]);
      end
    end
    return wrong;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  // meta word 8 + n against these registers
  function automatic int counter_register(int word);
    case (word)
      8:       return 12;
      9:       return 13;
      10:      return 14;
      11:      return 15;
      12:      return 16;
      13:      return 17;
      14:      return 18;
      15:      return 19;
      16:      return 20;
      default: return 10;
    endcase
  endfunction

  // Polls the counters until they equal the expected ones or stop changing
  task automatic check_counters(string name);
    logic [31:0] previous [REGISTERS];
    bit          settled;
    bit          unchanged;
    settled = 1'b0;
    for (int poll = 0; poll < 16 && !settled; poll++) begin
      read_all_registers();
      settled = 1'b1;
      for (int word = 8; word <= 17; word++)
        if (meta[word] != 32'hFFFF_FFFF && snapshot[counter_register(word)] != (meta[word] & 32'h0000_FFFF))
          settled = 1'b0;
      unchanged = poll > 0;
      for (int index = 10; index < REGISTERS; index++)
        if (index != 11 && previous[index] != snapshot[index])
          unchanged = 1'b0;
      if (!settled && unchanged)
        break;
      previous = snapshot;
      if (!settled)
        wait_clk(2000);
    end
    for (int word = 8; word <= 17; word++)
      if (meta[word] != 32'hFFFF_FFFF && snapshot[counter_register(word)] != (meta[word] & 32'h0000_FFFF))
        report_error($sformatf("case %s: %s is %0d, expected %0d", name, register_name(counter_register(word)),
                               snapshot[counter_register(word)], meta[word]));
  endtask

  // ==========================================================================
  // Interrupt checks
  // ==========================================================================

  // apb_irq follows IRQ_STATUS and IRQ_ENABLE within three pclk cycles
  task automatic expect_irq(bit level, string what);
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (apb_irq === level)
        return;
      wait_pclk(1);
    end
    if (apb_irq !== level)
      report_error($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, level));
  endtask

  // IRQ_STATUS against the counters in snapshot, then a clear of every bit
  task automatic check_irq_status(string what, logic [31:0] enabled);
    logic [31:0] status;
    logic [31:0] wanted;
    wanted = '0;
    wanted[IRQ_MESSAGE]       = snapshot[20] != 0;
    wanted[IRQ_MALFORMED]     = snapshot[12] != 0;
    wanted[IRQ_CAND_DROPPED]  = snapshot[14] != 0;
    wanted[IRQ_BURST_DROPPED] = snapshot[19] != 0;
    apb_read(REG_IRQ_STATUS, status);
    if (status !== wanted)
      report_error($sformatf("%s: IRQ_STATUS is 0x%08h, the counters give 0x%08h", what, status, wanted));
    expect_irq(|(status & enabled), what);
    apb_write_register(REG_IRQ_STATUS, 32'hF);
    apb_expect(REG_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after clearing"});
    expect_irq(1'b0, {what, ", after clearing"});
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================

  // m_axis_tready is held low for OUTPUT_HOLD_CYCLES from the first beat
  // offered, so that copies complete while the combiner waits on the output
  bit hold_done = 1'b0;

  task automatic hold_first_message();
    int resets;
    resets = core_reset_events;
    wait (m_axis_tvalid === 1'b1 || core_reset_events != resets);
    if (core_reset_events != resets)
      return;
    output_hold = 1'b1;
    wait_clk(OUTPUT_HOLD_CYCLES);
    output_hold = 1'b0;
    hold_done   = 1'b1;
  endtask

  int      figure_search_cycles = 0;
  int      figure_lanes         = 0;
  realtime workload_from_ns     = 0.0;
  realtime workload_to_ns       = 0.0;

  task automatic run_case(string name, int position, int stall_percent, bit workload, bit random_start = 1'b1);
    bit          loaded;
    bit          any_order;
    bit          back_to_back;
    int          waited;
    int          progress;
    int          wrong;
    int          messages;
    int          search_count;
    logic [31:0] data;
    string       notes;
    int          searches_polled;
    int          searches_early;
    int          early_beats;
    string       hold_name;
    bit          hold;

    // reset from a random state, then the case
    if (random_start)
      random_start_and_reset(position == 0 ? 0 : position % 3, {"case ", name});
    else
      wait_core_ready({"case ", name});
    check_reset_values({"case ", name, " after reset"});
    load_case(name, loaded);
    if (!loaded)
      return;
    any_order    = meta[18][0];
    back_to_back = meta[18][1] || workload;
    notes = "";
    if (any_order)
      notes = {notes, ", any order"};
    if (stall_percent > 0 && !back_to_back)
      notes = {notes, $sformatf(", %0d%% backpressure", stall_percent)};
    hold = $value$plusargs("hold=%s", hold_name) && hold_name == name;
    if (hold)
      notes = {notes, $sformatf(", m_axis_tready low for %0d cycles at the first message", OUTPUT_HOLD_CYCLES)};
    $display("case %s: %0d frames, %0d input beats, %0d output beats in %0d messages%s", name, meta[19], stim_count,
             expected_count, meta[7], notes);

    // configuration
    apb_write_register(REG_DETECT, meta[2]);
    apb_write_register(REG_SEARCH, meta[3]);
    apb_write_register(REG_CORR_THRESHOLD, meta[4]);
    apb_write_register(REG_PAYLOAD, meta[5]);
    apb_write_register(REG_COMBINE, meta[6]);
    apb_write_register(REG_IRQ_ENABLE, 32'hF);
    apb_expect(REG_DETECT, meta[2] & register_mask(5), {"case ", name});
    apb_expect(REG_SEARCH, meta[3] & register_mask(6), {"case ", name});
    apb_expect(REG_CORR_THRESHOLD, meta[4] & register_mask(7), {"case ", name});
    apb_expect(REG_PAYLOAD, meta[5] & register_mask(8), {"case ", name});
    apb_expect(REG_COMBINE, meta[6] & register_mask(9), {"case ", name});

    // stream in and out
    received_count       = 0;
    mismatches_shown     = 0;
    output_stall_percent = back_to_back ? 0 : stall_percent;
    stream_start(back_to_back ? 0 : stall_percent);
    hold_done = 1'b0;
    if (hold)
      fork
        hold_first_message();
      join_none
    waited          = 0;
    progress        = 0;
    searches_polled = 0;
    searches_early  = -1;
    while (stim_next < stim_count || received_count < expected_count) begin
      if (workload) begin
        apb_read(REG_SEARCHES_DONE, data);
        searches_polled = int'(data[15:0]);
        if (stim_next >= stim_count && searches_early < 0)
          searches_early = searches_polled;
      end
      wait_clk(64);
      if (beats_accepted + received_count != progress) begin
        progress = beats_accepted + received_count;
        waited   = 0;
      end else begin
        waited += 64;
      end
      if (waited >= IDLE_LIMIT_CYCLES) begin
        report_error($sformatf("case %s: no progress for %0d cycles, %0d of %0d beats accepted, %0d of %0d beats sent",
                               name, IDLE_LIMIT_CYCLES, beats_accepted, stim_count, received_count, expected_count));
        break;
      end
    end
    stim_run = 1'b0;
    if (hold && !hold_done)
      report_error($sformatf("case %s: the output hold did not take place", name));
    if (workload) begin
      workload_from_ns = first_beat_ns;
      workload_to_ns   = received_count > 0 ? last_output_ns : last_beat_ns;
      early_beats      = 0;
      for (int beat = 0; beat < received_count && beat < EXPECT_MAX; beat++)
        early_beats += received_ns[beat] < last_beat_ns;
      $display("workload: %0d searches and %0d output beats done before the last input beat", searches_early, early_beats);
    end

    // counters, which also leaves time for stray beats
    wait_clk(256);
    check_counters(name);
    if (received_count != expected_count)
      report_error($sformatf("case %s: %0d output beats, expected %0d", name, received_count, expected_count));

    // beats
    if (any_order) begin
      wrong = compare_as_set(name);
      if (wrong > 0)
        report_error($sformatf("case %s: %0d messages differ from the model", name, wrong));
    end else begin
      wrong = compare_in_order(name);
      if (wrong > 0)
        report_error($sformatf("case %s: %0d beats differ from the model", name, wrong));
    end
    messages = 0;
    for (int beat = 0; beat < received_count && beat < EXPECT_MAX; beat++)
      messages += received[beat][64];
    if (messages != int'(meta[7]))
      report_error($sformatf("case %s: %0d messages, expected %0d", name, messages, meta[7]));

    // searches per candidate
    search_count = meta[3][10:8] == 0 ? 1 : int'(meta[3][10:8]);
    $display("case %s: %0d searches for %0d candidates, SEARCH_COUNT %0d", name, snapshot[16], snapshot[13], search_count);
    if (snapshot[16] > search_count * snapshot[13])
      report_error($sformatf("case %s: %0d searches exceed %0d per candidate for %0d candidates", name, snapshot[16],
                             search_count, snapshot[13]));

    // SEARCH_CYCLES and the lane count
    apb_read(REG_BUILD, data);
    figure_lanes = int'(data[3:0]);
    apb_read(REG_SEARCH_CYCLES, data);
    figure_search_cycles = int'(data[15:0]);
    if (snapshot[16] > 0 && figure_lanes > 0
        && (figure_search_cycles < 6144 / figure_lanes + figure_lanes - 1 || figure_search_cycles > 6144 / figure_lanes + 64))
      report_error($sformatf("case %s: SEARCH_CYCLES is %0d at %0d lanes", name, figure_search_cycles, figure_lanes));

    check_irq_status({"case ", name}, 32'hF);
    $display("case %s: done, %0d errors so far", name, error_count);
  endtask

  // ==========================================================================
  // Runs of cases
  // ==========================================================================

  task automatic run_cases();
    string list;
    string name;
    int    stall_percent;
    int    position;
    int    start;
    if (!$value$plusargs("cases=%s", list))
      report_error("+cases= names no case");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    position = 0;
    start    = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > start) begin
          name = list.substr(start, index - 1);
          run_case(name, position, stall_percent, 1'b0);
          position++;
        end
        start = index + 1;
      end
    end
  endtask

  task automatic run_workload();
    string       name;
    int          cycles;
    if (!$value$plusargs("case=%s", name))
      name = "c13_workload";
    run_case(name, 0, 0, 1'b1);
    cycles = int'((workload_to_ns - workload_from_ns) / clk_period_ns) + 1;
    $display("FIGURE search_cycles %0d", figure_search_cycles);
    $display("FIGURE lanes %0d", figure_lanes);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE power_from_ns %0.1f", workload_from_ns);
    $display("FIGURE power_to_ns %0.1f", workload_to_ns);
    if (cycles >= WORKLOAD_CYCLE_LIMIT)
      report_error($sformatf("workload: %0d cycles from the first input beat to the last output beat, limit %0d",
                             cycles, WORKLOAD_CYCLE_LIMIT));
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Sends the loaded stimulus and waits for it to be taken
  task automatic send_stim(int gap_percent, string what);
    stream_start(gap_percent);
    wait_stream_done(4000, what);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] held [REGISTERS];
    logic [31:0] pattern;
    bit          error_flag;
    bit          completed;
    logic [11:0] address;
    realtime     event_ns;

    random_start_and_reset(0, "registers");
    check_reset_values("after reset");

    // read-back of every RW register, the others kept
    for (int index = 0; index < REGISTERS; index++)
      held[index] = register_reset(index);
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_access(index) != READ_WRITE)
        continue;
      for (int trial = 0; trial < 6; trial++) begin
        case (trial)
          0:       pattern = 32'hFFFF_FFFF;
          1:       pattern = 32'h0000_0000;
          2:       pattern = 32'hA5A5_A5A5;
          3:       pattern = 32'h5A5A_5A5A;
          default: pattern = $urandom;
        endcase
        apb_write_register(register_address(index), pattern);
        held[index] = pattern & register_mask(index);
        apb_expect(register_address(index), held[index], {register_name(index), " read-back"});
      end
      for (int other = 0; other < REGISTERS; other++)
        if (register_access(other) == READ_WRITE)
          apb_expect(register_address(other), held[other], {"after writes to ", register_name(index)});
    end
    expect_irq(1'b0, "IRQ_STATUS clear, IRQ_ENABLE written");

    // defaults back
    for (int index = 0; index < REGISTERS; index++)
      if (register_access(index) == READ_WRITE)
        apb_write_register(register_address(index), register_reset(index));

    back_to_back_transfers(64);
    check_reset_values("after transfers back to back");

    // writes to read-only registers
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_access(index) != READ_ONLY)
        continue;
      apb_transfer(register_address(index), 1'b1, ~register_reset(index), data, error_flag, completed);
      if (!completed || error_flag)
        report_error($sformatf("write to read-only %s: completed %b, apb_slverr %b", register_name(index), completed, error_flag));
    end
    check_reset_values("after writes to read-only registers");

    // unlisted addresses
    for (int trial = 0; trial < 16; trial++) begin
      case (trial)
        0:       address = 12'h028;
        1:       address = 12'h02C;
        2:       address = 12'h038;
        3:       address = 12'h03C;
        4:       address = 12'h064;
        5:       address = 12'h068;
        6:       address = 12'h100;
        7:       address = 12'h800;
        8:       address = 12'hFFC;
        9:       address = 12'h0FC;
        default: address = 12'h068 + 12'(4 * random_below(998));
      endcase
      apb_transfer(address, 1'b0, '0, data, error_flag, completed);
      if (!completed || !error_flag || data !== '0)
        report_error($sformatf("read of unlisted 0x%03h: completed %b, apb_slverr %b, data 0x%08h", address, completed, error_flag, data));
      apb_transfer(address, 1'b1, $urandom, data, error_flag, completed);
      if (!completed || !error_flag)
        report_error($sformatf("write to unlisted 0x%03h: completed %b, apb_slverr %b", address, completed, error_flag));
    end
    check_reset_values("after accesses to unlisted addresses");

    // address bits 1:0
    for (int low = 1; low < 4; low++)
      apb_expect(REG_ID | 12'(low), ID_VALUE, "ID at an unaligned address");
    written = $urandom;
    apb_write_register(REG_DETECT | 12'h3, written);
    apb_expect(REG_DETECT, written & register_mask(5), "DETECT written at an unaligned address");
    apb_write_register(REG_DETECT, register_reset(5));

    // CTRL.ENABLE holds the input stream
    apb_write_register(REG_CTRL, 32'h0);
    stim_count = 0;
    add_quiet_frames(1);
    stream_start(0);
    wait_clk(400);
    if (beats_accepted != 0)
      report_error($sformatf("CTRL.ENABLE clear: %0d beats accepted", beats_accepted));
    apb_write_register(REG_CTRL, 32'h1);
    wait_stream_done(400, "CTRL.ENABLE set again");
    wait_clk(32);
    apb_expect(REG_FRAME_COUNT, 32'd1, "one frame after CTRL.ENABLE");

    // After a zero frame, two tone frames post one candidate for each of 103
    // bins in the second: 16 enter the queue, 87 find it full. The quiet
    // frame before ran at ENERGY_SHIFT 6, so it left zero sums. DUE_DELAY 40
    // keeps every search after frame 0.
    apb_write_register(REG_DETECT, 32'h0000_0103);
    apb_write_register(REG_SEARCH, 32'h0000_0328);
    stim_count = 0;
    add_zero_frames(1);
    add_tone_frames(2);
    send_stim(0, "tone frames");
    wait_clk(600);
    apb_expect(REG_FRAME_COUNT, 32'd4, "after two tone frames");
    apb_expect(REG_CAND_POSTED_COUNT, 32'd16, "after two tone frames");
    apb_expect(REG_CAND_DROPPED_COUNT, 32'd87, "after two tone frames");
    apb_expect(REG_CAND_DUPLICATE_COUNT, 32'd0, "after two tone frames");
    apb_expect(REG_SEARCHES_DONE, 32'd0, "after two tone frames");
    apb_expect(REG_IRQ_STATUS, 32'h4, "CAND_DROPPED event");
    expect_irq(1'b0, "CAND_DROPPED with IRQ_ENABLE clear");
    apb_write_register(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "CAND_DROPPED enabled");
    apb_write_register(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 0");
    apb_write_register(REG_IRQ_STATUS, 32'hB);
    apb_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 1 to other bits");
    expect_irq(1'b1, "CAND_DROPPED still set");
    apb_write_register(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing CAND_DROPPED");
    expect_irq(1'b0, "CAND_DROPPED cleared");

    // malformed frames, interrupt enabled before the event
    apb_write_register(REG_DETECT, register_reset(5));
    apb_write_register(REG_IRQ_ENABLE, 32'h2);
    stim_count = 0;
    add_malformed_frame(9);
    send_stim(0, "early tlast");
    event_ns = last_beat_ns;
    while (!apb_irq && $realtime - event_ns < 400.0)
      wait_clk(1);
    if (!apb_irq)
      report_error("apb_irq did not rise within 400 ns of a malformed frame");
    else
      $display("apb_irq rose %0.1f ns after the last beat of a malformed frame", $realtime - event_ns);
    apb_expect(REG_MALFORMED_COUNT, 32'd1, "after a frame with early tlast");
    apb_expect(REG_IRQ_STATUS, 32'h2, "MALFORMED event");
    apb_write_register(REG_IRQ_STATUS, 32'h0);
    apb_write_register(REG_IRQ_STATUS, 32'hD);
    apb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after writing 1 to other bits than MALFORMED");
    apb_write_register(REG_IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "MALFORMED cleared");
    stim_count = 0;
    add_malformed_frame(132);
    add_quiet_frames(1);
    send_stim(0, "missing tlast");
    wait_clk(64);
    apb_expect(REG_MALFORMED_COUNT, 32'd2, "after a frame without tlast");
    apb_expect(REG_FRAME_COUNT, 32'd5, "a good frame after a frame without tlast");
    apb_expect(REG_IRQ_STATUS, 32'h2, "second MALFORMED event");
    expect_irq(1'b1, "MALFORMED enabled");

    // rst_n alone clears counters, status and configuration
    pulse_resets(1'b1, 1'b0, CORE_RESET_PCLK * PCLK_PERIOD_NS, 0.0, 0.0);
    wait_core_ready("registers, core reset");
    expect_irq(1'b0, "after rst_n");
    check_reset_values("after rst_n alone");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Non-default values of the RW registers, used to see a reset or a write
  function automatic logic [31:0] marked_value(int index, int variant);
    logic [31:0] value;
    value = (register_reset(index) ^ (32'h1234_5678 + 32'(variant) * 32'h0101_0101)) & register_mask(index);
    if (value == register_reset(index))
      value = (register_reset(index) ^ 32'h2) & register_mask(index);
    return value;
  endfunction

  // The RW registers whose change is harmless to a running stream
  function automatic int marked_register(int which);
    case (which % 5)
      0:       return 5;
      1:       return 7;
      2:       return 8;
      3:       return 9;
      default: return 6;
    endcase
  endfunction

  logic [31:0] model_registers [REGISTERS];

  task automatic mark_registers(int variant);
    for (int which = 0; which < 5; which++) begin
      model_registers[marked_register(which)] = marked_value(marked_register(which), variant + which);
      apb_write_register(register_address(marked_register(which)), model_registers[marked_register(which)]);
    end
  endtask

  task automatic expect_marked(string what);
    for (int which = 0; which < 5; which++)
      apb_expect(register_address(marked_register(which)), model_registers[marked_register(which)], what);
  endtask

  // Number of pclk cycles of a plain read, from setup to apb_ready
  int transfer_pclk = 0;

  task automatic measure_transfer();
    realtime start;
    logic [31:0] data;
    @(negedge pclk);
    start = $realtime;
    apb_read(REG_DETECT, data);
    transfer_pclk = int'(($realtime - start) / PCLK_PERIOD_NS) - 1;
    $display("a register read takes %0d pclk cycles", transfer_pclk);
  endtask

  // rst_n in every pclk phase of a read or a write to a marked register.
  // The transfer must complete; while the core is in reset it ends with
  // apb_slverr and zero data, otherwise a read returns the register.
  task automatic sweep_core_reset(bit write);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error_flag;
    bit          completed;
    real         offset;
    int          index;
    int          trials;
    int          errored;
    trials  = 0;
    errored = 0;
    for (int cycle = 0; cycle <= transfer_pclk + 1; cycle++) begin
      for (int phase = 0; phase < 3; phase++) begin
        index     = marked_register(cycle + phase);
        old_value = marked_value(index, cycle);
        new_value = marked_value(index, cycle + 7);
        apb_write_register(register_address(index), old_value);
        case (phase)
          0:       offset = -0.1;
          1:       offset = 0.1;
          default: offset = 2.0 + random_ns(16.0);
        endcase
        @(negedge pclk);
        fork
          apb_transfer(register_address(index), write, new_value, data, error_flag, completed, 1'b0);
          begin
            #(PCLK_PERIOD_NS / 2.0 + cycle * PCLK_PERIOD_NS + offset);
            pulse_resets(1'b1, 1'b0, CORE_RESET_PCLK * PCLK_PERIOD_NS, 0.0, 0.0);
          end
        join
        trials++;
        errored += error_flag;
        if (!completed)
          report_error($sformatf("rst_n in pclk cycle %0d of a %s: the transfer did not complete", cycle, direction(write)));
        else if (error_flag && data !== '0)
          report_error($sformatf("rst_n in pclk cycle %0d of a read: apb_slverr with data 0x%08h", cycle, data));
        else if (!error_flag && !write && data !== old_value)
          report_error($sformatf("rst_n in pclk cycle %0d of a read: data 0x%08h, expected 0x%08h", cycle, data, old_value));
        wait_core_ready("after rst_n in a transfer");
        apb_expect(register_address(index), register_reset(index), $sformatf("%s after rst_n in pclk cycle %0d of a %s",
                   register_name(index), cycle, direction(write)));
      end
    end
    $display("rst_n in every pclk phase of a %s: %0d transfers, %0d ended with apb_slverr", direction(write), trials, errored);
    if (errored == 0)
      report_error($sformatf("rst_n in every pclk phase of a %s: no transfer ended with apb_slverr", direction(write)));
  endtask

  // presetn in every pclk phase of a read or a write. No register changes but
  // the one written, and the first transfer after presetn completes.
  task automatic sweep_apb_reset(bit write);
    logic [31:0] data;
    logic [31:0] new_value;
    bit          error_flag;
    bit          completed;
    bit          write_completed;
    bit          write_error;
    real         offset;
    int          index;
    int          taken;
    int          trials;
    taken  = 0;
    trials = 0;
    for (int cycle = 0; cycle <= transfer_pclk + 1; cycle++) begin
      for (int phase = 0; phase < 3; phase++) begin
        mark_registers(cycle * 3 + phase);
        index     = marked_register(cycle + phase + 2);
        new_value = marked_value(index, cycle * 3 + phase + 11);
        case (phase)
          0:       offset = -0.1;
          1:       offset = 0.1;
          default: offset = 2.0 + random_ns(16.0);
        endcase
        @(negedge pclk);
        fork
          apb_transfer(register_address(index), write, new_value, data, error_flag, completed, 1'b0);
          begin
            #(PCLK_PERIOD_NS / 2.0 + cycle * PCLK_PERIOD_NS + offset);
            pulse_resets(1'b0, 1'b1, 0.0, APB_RESET_PCLK * PCLK_PERIOD_NS, 0.0);
          end
        join
        trials++;
        write_completed = completed;
        write_error     = error_flag;
        if (completed && error_flag)
          report_error($sformatf("presetn in pclk cycle %0d of a %s: apb_slverr", cycle, direction(write)));
        if (completed && !write && data !== model_registers[index])
          report_error($sformatf("presetn in pclk cycle %0d of a read: data 0x%08h, expected 0x%08h", cycle, data,
                                 model_registers[index]));

        // first transfer right after presetn, then the other registers
        if (!presetn)
          @(posedge presetn);
        apb_transfer(register_address(index), 1'b0, '0, data, error_flag, completed, 1'b0);
        if (!completed || error_flag)
          report_error($sformatf("first read after presetn: completed %b, apb_slverr %b", completed, error_flag));
        else if (write && data === new_value) begin
          taken++;
          model_registers[index] = new_value;
        end else if (write && write_completed && !write_error)
          report_error($sformatf("presetn in pclk cycle %0d after a completed write: %s is 0x%08h, written 0x%08h", cycle,
                                 register_name(index), data, new_value));
        else if (data !== model_registers[index])
          report_error($sformatf("presetn in pclk cycle %0d of a %s: %s is 0x%08h, expected 0x%08h%s", cycle,
                                 direction(write), register_name(index), data, model_registers[index],
                                 write ? $sformatf(" or 0x%08h", new_value) : ""));
        for (int which = 0; which < 5; which++)
          if (marked_register(which) != index)
            apb_expect(register_address(marked_register(which)), model_registers[marked_register(which)],
                       $sformatf("presetn in pclk cycle %0d of a transfer to %s", cycle, register_name(index)));
      end
    end
    if (write)
      $display("presetn in every pclk phase of a write: %0d transfers, %0d writes took effect", trials, taken);
    else
      $display("presetn in every pclk phase of a read: %0d transfers", trials);
  endtask

  // rst_n alone while frames stream and registers are read, then a fresh
  // frame offered in the first cycle after rst_n ends (held through the
  // reset, or raised as it ends)
  task automatic core_reset_in_traffic(int trial);
    logic [31:0] data;
    bit          error_flag;
    bit          completed;
    bit          done;
    bit          hold_beat;
    int          slverr_reads;
    int          good_reads;
    int          reset_pclk;
    mark_registers(trial);
    apb_write_register(REG_IRQ_ENABLE, 32'h2);
    stim_count = 0;
    add_malformed_frame(20);
    add_quiet_frames(8);
    stream_start(trial == 2 ? 30 : 0);
    wait_beats(24, 2000, "frames before rst_n");
    expect_irq(1'b1, "malformed frame before rst_n");
    hold_beat    = trial != 1;
    reset_pclk   = trial == 3 ? 12 : CORE_RESET_PCLK;
    done         = 1'b0;
    slverr_reads = 0;
    good_reads   = 0;
    fork
      begin
        while (!done) begin
          apb_transfer(REG_FRAME_COUNT, 1'b0, '0, data, error_flag, completed);
          if (!completed)
            report_error("read during rst_n did not complete");
          else if (error_flag && data !== '0)
            report_error($sformatf("read during rst_n: apb_slverr with data 0x%08h", data));
          else if (!error_flag && data > 8)
            report_error($sformatf("read during rst_n: FRAME_COUNT 0x%08h", data));
          slverr_reads += error_flag;
          good_reads   += !error_flag;
        end
      end
      begin
        wait_clk(500 + random_below(1200));
        #(random_ns(clk_period_ns));
        fork
          pulse_resets(1'b1, 1'b0, reset_pclk * PCLK_PERIOD_NS, 0.0, 0.0);
          begin
            #(0.5);
            stream_stop();
            stim_count = 0;
            add_quiet_frames(3);
            if (hold_beat) begin
              stream_start(0);
              present_beat(stim[0]);
            end
          end
        join
        if (!hold_beat) begin
          stream_start(0);
          present_beat(stim[0]);
        end
        wait_pclk(8);
        done = 1'b1;
      end
    join
    wait_stream_done(2000, "frames after rst_n");
    wait_clk(32);
    $display("rst_n of %0d pclk cycles in traffic: %0d reads with apb_slverr, %0d without", reset_pclk, slverr_reads, good_reads);
    if (trial == 3 && slverr_reads == 0)
      report_error("no read ended with apb_slverr during a rst_n of 12 pclk cycles");
    apb_expect(REG_FRAME_COUNT, 32'd3, "frames from the first cycle after rst_n");
    apb_expect(REG_MALFORMED_COUNT, 32'd0, "frames from the first cycle after rst_n");
    apb_expect(REG_IRQ_STATUS, 32'd0, "after rst_n");
    expect_irq(1'b0, "after rst_n");
    for (int which = 0; which < 5; which++)
      apb_expect(register_address(marked_register(which)), register_reset(marked_register(which)), "after rst_n alone");
  endtask

  // presetn alone while frames stream and a write is under way. The core
  // keeps running, and the first transfer after presetn completes.
  task automatic apb_reset_in_traffic(int trial);
    logic [31:0] data;
    logic [31:0] write_data;
    logic [31:0] frames_before;
    bit          error_flag;
    bit          write_error;
    bit          completed;
    bit          write_completed;
    int          index;
    logic [31:0] new_value;
    mark_registers(trial + 20);
    apb_write_register(REG_IRQ_ENABLE, 32'h2);
    apb_read(REG_FRAME_COUNT, frames_before);
    stim_count = 0;
    add_malformed_frame(20);
    add_quiet_frames(4);
    stream_start(0);
    wait_beats(24, 2000, "frames before presetn");
    wait_clk(200 + random_below(800));
    index     = marked_register(trial);
    new_value = marked_value(index, trial + 40);
    fork
      apb_transfer(register_address(index), 1'b1, new_value, write_data, write_error, write_completed);
      begin
        #(random_ns(6.0 * PCLK_PERIOD_NS));
        pulse_resets(1'b0, 1'b1, 0.0, APB_RESET_PCLK * PCLK_PERIOD_NS, 0.0);
        apb_transfer(register_address(index), 1'b0, '0, data, error_flag, completed, 1'b0);
        if (!completed || error_flag)
          report_error($sformatf("first read after presetn in traffic: completed %b, apb_slverr %b", completed, error_flag));
        else if (data !== new_value && data !== model_registers[index])
          report_error($sformatf("presetn in traffic: %s is 0x%08h, expected 0x%08h or 0x%08h", register_name(index),
                                 data, model_registers[index], new_value));
        else
          model_registers[index] = data;
      end
    join
    if (write_completed && !write_error && model_registers[index] !== new_value)
      report_error($sformatf("presetn in traffic: a completed write left %s at 0x%08h", register_name(index), model_registers[index]));
    expect_irq(1'b1, "IRQ_STATUS kept through presetn");
    wait_stream_done(2000, "frames during presetn");
    wait_clk(32);
    apb_expect(REG_FRAME_COUNT, frames_before + 4, "frames during presetn");
    expect_marked("after presetn alone");
    apb_write_register(REG_IRQ_STATUS, 32'hF);
    apb_write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  // rst_n alone while a message waits on m_axis_tready: the message is lost,
  // and the same case then runs again after a reset and matches
  task automatic core_reset_during_output(string name);
    bit          loaded;
    int          waited;
    int          progress;
    logic [31:0] data;
    random_start_and_reset(0, {"message in flight, case ", name});
    load_case(name, loaded);
    if (!loaded)
      return;
    apb_write_register(REG_DETECT, meta[2]);
    apb_write_register(REG_SEARCH, meta[3]);
    apb_write_register(REG_CORR_THRESHOLD, meta[4]);
    apb_write_register(REG_PAYLOAD, meta[5]);
    apb_write_register(REG_COMBINE, meta[6]);
    output_stall_percent = 100;
    received_count       = 0;
    stream_start(0);
    waited   = 0;
    progress = 0;
    while (!m_axis_tvalid && waited < 20000) begin
      wait_clk(16);
      waited   = beats_accepted != progress ? 0 : waited + 16;
      progress = beats_accepted;
    end
    if (!m_axis_tvalid) begin
      report_error($sformatf("case %s: no message offered with m_axis_tready low", name));
      return;
    end
    wait_clk(random_below(64));
    #(random_ns(clk_period_ns));
    fork
      pulse_resets(1'b1, 1'b0, CORE_RESET_PCLK * PCLK_PERIOD_NS, 0.0, 0.0);
      begin
        #(0.5);
        stream_stop();
      end
    join
    output_stall_percent = 0;
    wait_core_ready("after rst_n with a message in flight");
    wait_clk(2000);
    if (received_count != 0)
      report_error($sformatf("%0d output beats after rst_n dropped a waiting message", received_count));
    apb_read(REG_MESSAGE_COUNT, data);
    if (data !== '0)
      report_error($sformatf("MESSAGE_COUNT is %0d after rst_n", data));
    run_case(name, 1, 0, 1'b0);
  endtask

  // rst_n alone in the middle of a case, once a burst is tracked and
  // searches are still due, then the same case from that reset
  task automatic core_reset_in_case(string name, int frames);
    bit          loaded;
    logic [31:0] allocated;
    logic [31:0] searches;
    logic [31:0] messages;
    random_start_and_reset(1, {"rst_n in case ", name});
    load_case(name, loaded);
    if (!loaded)
      return;
    apb_write_register(REG_DETECT, meta[2]);
    apb_write_register(REG_SEARCH, meta[3]);
    apb_write_register(REG_CORR_THRESHOLD, meta[4]);
    apb_write_register(REG_PAYLOAD, meta[5]);
    apb_write_register(REG_COMBINE, meta[6]);
    stream_start(0);
    wait_beats(frames * FRAME_BEATS, 60000, {"rst_n in case ", name});
    apb_read(REG_BURST_ALLOCATED_COUNT, allocated);
    apb_read(REG_SEARCHES_DONE, searches);
    apb_read(REG_MESSAGE_COUNT, messages);
    $display("rst_n in case %s after %0d beats: %0d bursts allocated, %0d of %0d searches done, %0d messages",
             name, beats_accepted, allocated, searches, meta[12], messages);
    if (allocated == 0 || messages != 0 || meta[12] == 32'hFFFF_FFFF || searches >= meta[12])
      report_error($sformatf("rst_n in case %s: no burst is tracked while searches are due", name));
    #(random_ns(clk_period_ns));
    fork
      pulse_resets(1'b1, 1'b0, CORE_RESET_PCLK * PCLK_PERIOD_NS, 0.0, 0.0);
      begin
        #(0.5);
        stream_stop();
      end
    join
    run_case(name, 1, 0, 1'b0, 1'b0);
  endtask

  task automatic run_resets();
    string       name;
    bit          error_flag;
    bit          completed;
    logic [31:0] data;

    // both together at minimum length from a random start, then a transfer
    // in the first pclk cycle and a beat in the first clk cycle after them
    stim_count = 0;
    add_random_beats(1024);
    stream_start(20);
    random_apb_stop       = 1'b0;
    random_apb_reads_only = 1'b0;
    fork
      random_apb_loop();
      begin
        wait_clk(200 + random_below(200));
        #(random_ns(PCLK_PERIOD_NS));
        random_apb_stop = 1'b1;
        fork
          pulse_resets(1'b1, 1'b1, CORE_RESET_PCLK * PCLK_PERIOD_NS, APB_RESET_PCLK * PCLK_PERIOD_NS,
                       (CORE_RESET_PCLK - APB_RESET_PCLK) * PCLK_PERIOD_NS);
          begin
            #(0.5);
            stream_stop();
            received_count = 0;
            stim_count     = 0;
            add_quiet_frames(2);
            present_beat(stim[0]);
            stream_start(0);
          end
        join
      end
    join
    apb_transfer(REG_ID, 1'b0, '0, data, error_flag, completed, 1'b0);
    if (!completed || (error_flag && data !== '0) || (!error_flag && data !== ID_VALUE))
      report_error($sformatf("first read after both resets: completed %b, apb_slverr %b, data 0x%08h", completed, error_flag, data));
    wait_stream_done(2000, "frames after both resets");
    wait_core_ready("after both resets");
    wait_clk(32);
    apb_expect(REG_FRAME_COUNT, 32'd2, "frames from the first cycle after both resets");
    apb_expect(REG_MALFORMED_COUNT, 32'd0, "frames from the first cycle after both resets");
    if (received_count != 0)
      report_error($sformatf("%0d output beats after quiet frames", received_count));
    if (apb_irq !== 1'b0)
      report_error("apb_irq is set after reset");
    check_reset_values("after both resets", 1'b1);

    // each alone in traffic
    for (int trial = 0; trial < 4; trial++)
      core_reset_in_traffic(trial);
    for (int trial = 0; trial < 3; trial++)
      apb_reset_in_traffic(trial);

    // in each pclk cycle of a transfer
    measure_transfer();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    sweep_apb_reset(1'b1);
    sweep_apb_reset(1'b0);

    // both again from random activity, presetn first and longer
    random_start_and_reset(2, "both resets, longer");
    check_reset_values("after both resets, longer");
    if (received_count != 0)
      report_error($sformatf("%0d output beats during the reset tests", received_count));

    // output traffic
    if (!$value$plusargs("case=%s", name))
      name = "c01_single_centre";
    core_reset_during_output(name);

    // searching and tracking
    core_reset_in_case("c13_workload", 36);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string test;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    if (!$value$plusargs("test=%s", test))
      test = "cases";
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test, seed, clk_period_ns, PCLK_PERIOD_NS);
    case (test)
      "workload":  run_workload();
      "cases":     run_cases();
      "registers": run_registers();
      "resets":    run_resets();
      default:     report_error({"unknown test ", test});
    endcase
    $display("%0d APB transfers, %0d input beats in the last stream", apb_transfers, beats_accepted);
    finish_bench();
  end

endmodule
