// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state output check after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         CLK_PERIOD_NS    = 8.51;
  localparam real         PCLK_PERIOD_NS   = 20.0;
  localparam real         PCLK_START_NS    = 3.3;

  // minimum reset lengths, 4 and 2 pclk cycles
  localparam real         CORE_RESET_NS    = 80.0;
  localparam real         APB_RESET_NS     = 40.0;

  localparam real         POWER_UP_NS      = 1.0;
  localparam real         CHECK_DELAY_NS   = 0.01;
  localparam int          IDLE_CYCLES      = 2000;
  localparam int          STALL_LIMIT      = 8000;
  localparam int          DRAIN_CYCLES     = 20000;
  localparam int          STALL_EVERY      = 7;
  localparam int          APB_WAIT_LIMIT   = 200;
  localparam longint      WATCHDOG_CYCLES  = 200000;

  localparam int          STIM_MAX         = 16384;
  localparam int          EXPECT_MAX       = 1024;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_DETECT       = 12'h014;
  localparam logic [11:0] REG_SEARCH       = 12'h018;
  localparam logic [11:0] REG_CORR         = 12'h01C;
  localparam logic [11:0] REG_PAYLOAD      = 12'h020;
  localparam logic [11:0] REG_COMBINE      = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h030;
  localparam logic [11:0] REG_SEARCHES     = 12'h050;
  localparam logic [11:0] REG_UNLISTED     = 12'h0FC;
  localparam logic [31:0] ID_VALUE         = 32'h4252_5801;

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
  logic        m_axis_tready = 1'b1;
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
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .apb_irq      (apb_irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  longint clk_cycle = 0;

  always @(posedge clk)
    clk_cycle++;

  // ==========================================================================
  // Output checker
  // ==========================================================================

  // m_axis_tdata and apb_rdata are judged only while their valid flag is
  // high, as AXI4-Stream and APB leave them open otherwise. Their idle
  // samples are counted apart.
  localparam int S_AXIS_TREADY = 0;
  localparam int M_AXIS_TVALID = 1;
  localparam int M_AXIS_TLAST  = 2;
  localparam int APB_READY     = 3;
  localparam int APB_SLVERR    = 4;
  localparam int APB_IRQ       = 5;
  localparam int M_AXIS_TDATA  = 6;
  localparam int APB_RDATA     = 7;
  localparam int SCAN_OUT      = 8;
  localparam int OUTPUTS       = 9;

  bit      checking = 1'b0;
  longint  edges      [OUTPUTS];
  longint  unknowns   [OUTPUTS];
  realtime first_x_ns [OUTPUTS];
  longint  idle_data_edges   = 0;
  longint  idle_data_unknown = 0;
  longint  idle_rdata_edges   = 0;
  longint  idle_rdata_unknown = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      edges[index]      = 0;
      unknowns[index]   = 0;
      first_x_ns[index] = -1.0;
    end
  end

  function automatic string output_name(int index);
    case (index)
      S_AXIS_TREADY: return "s_axis_tready";
      M_AXIS_TVALID: return "m_axis_tvalid";
      M_AXIS_TLAST:  return "m_axis_tlast";
      APB_READY:     return "apb_ready";
      APB_SLVERR:    return "apb_slverr";
      APB_IRQ:       return "apb_irq";
      M_AXIS_TDATA:  return "m_axis_tdata";
      APB_RDATA:     return "apb_rdata";
      SCAN_OUT:      return "scan_out";
      default:       return "?";
    endcase
  endfunction

  function automatic void judge(int index, bit unknown, string where);
    edges[index]++;
    if (!unknown)
      return;
    unknowns[index]++;
    if (first_x_ns[index] < 0.0) begin
      first_x_ns[index] = $realtime;
      $display("X/Z on %s at %0.3f ns (%s edge, clk cycle %0d)", output_name(index), $realtime, where, clk_cycle);
    end
  endfunction

  // Control outputs and scan_out at the edges of both clocks
  function automatic void judge_control(string where);
    judge(S_AXIS_TREADY, $isunknown(s_axis_tready), where);
    judge(M_AXIS_TVALID, $isunknown(m_axis_tvalid), where);
    judge(M_AXIS_TLAST,  $isunknown(m_axis_tlast),  where);
    judge(APB_READY,     $isunknown(apb_ready),     where);
    judge(APB_SLVERR,    $isunknown(apb_slverr),    where);
    judge(APB_IRQ,       $isunknown(apb_irq),       where);
    judge(SCAN_OUT,      $isunknown(scan_out),      where);
  endfunction

  // Values before the edge, as the receiving flip-flops take them
  always @(posedge clk) begin
    if (checking) begin
      judge_control("clk");
      if (m_axis_tvalid === 1'b1) begin
        judge(M_AXIS_TDATA, $isunknown(m_axis_tdata), "clk");
      end else begin
        idle_data_edges++;
        if ($isunknown(m_axis_tdata))
          idle_data_unknown++;
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      judge_control("pclk");
      if (apb_ready === 1'b1) begin
        judge(APB_RDATA, $isunknown(apb_rdata), "pclk");
      end else begin
        idle_rdata_edges++;
        if ($isunknown(apb_rdata))
          idle_rdata_unknown++;
      end
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_name = "c01_single_centre";
  logic [31:0] meta     [32];
  logic [71:0] stim     [STIM_MAX];
  logic [67:0] expected [EXPECT_MAX];
  int          stim_count     = 0;
  int          expected_count = 0;

  task automatic load_case(output bit loaded);
    string base;
    base   = {"tests/cases/", case_name};
    loaded = 1'b0;
    for (int index = 0; index < 32; index++)
      meta[index] = 32'hDEAD_BEEF;
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] == 32'hDEAD_BEEF || meta[0] == 0 || meta[0] > STIM_MAX || meta[1] > EXPECT_MAX) begin
      report_error($sformatf("case %s: meta file missing or out of range", case_name));
      return;
    end
    stim_count     = int'(meta[0]);
    expected_count = int'(meta[1]);
    stim[stim_count - 1] = {72{1'b1}};
    $readmemh({base, ".stim.hex"}, stim, 0, stim_count - 1);
    if (stim[stim_count - 1][71:70] != 2'b00) begin
      report_error($sformatf("case %s: stim file shorter than %0d beats", case_name, stim_count));
      return;
    end
    if (expected_count > 0) begin
      expected[expected_count - 1] = {68{1'b1}};
      $readmemh({base, ".expect.hex"}, expected, 0, expected_count - 1);
      if (expected[expected_count - 1][67:65] != 3'b000) begin
        report_error($sformatf("case %s: expect file shorter than %0d beats", case_name, expected_count));
        return;
      end
    end
    loaded = 1'b1;
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================

  bit stream_on   = 1'b0;
  bit beat_taken  = 1'b0;
  int stim_next   = 0;

  always @(posedge clk)
    beat_taken = s_axis_tvalid && (s_axis_tready === 1'b1);

  // Idle bus values are zero, so that only the design can bring in X
  always @(negedge clk) begin
    if (beat_taken)
      stim_next++;
    beat_taken = 1'b0;
    if (stream_on && stim_next < stim_count) begin
      s_axis_tdata  = stim[stim_next][63:0];
      s_axis_tuser  = stim[stim_next][68:64];
      s_axis_tlast  = stim[stim_next][69];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tdata  = '0;
      s_axis_tuser  = '0;
      s_axis_tlast  = 1'b0;
      s_axis_tvalid = 1'b0;
    end
  end

  // ==========================================================================
  // Output stream
  // ==========================================================================

  int received_count = 0;
  int messages       = 0;
  int mismatches     = 0;

  // Regular stalls exercise the skid register
  always @(negedge clk)
    m_axis_tready = (clk_cycle % STALL_EVERY) != 0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (received_count < expected_count && {3'b000, m_axis_tlast, m_axis_tdata} !== expected[received_count]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("output beat %0d: expected %017h, got %017h", received_count, expected[received_count],
                   {3'b000, m_axis_tlast, m_axis_tdata});
      end
      received_count++;
      if (m_axis_tlast === 1'b1)
        messages++;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input  logic [11:0] address,
                              input  bit          write,
                              input  logic [31:0] data,
                              output logic [31:0] read_data,
                              output logic        error_flag);
    int waited;
    @(negedge pclk);
    apb_addr   = address;
    apb_write  = write;
    apb_wdata  = data;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited     = 0;
    read_data  = 'x;
    error_flag = 1'bx;
    while (waited < APB_WAIT_LIMIT) begin
      @(posedge pclk);
      if (apb_ready === 1'b1) begin
        read_data  = apb_rdata;
        error_flag = apb_slverr;
        break;
      end
      waited++;
    end
    if (waited == APB_WAIT_LIMIT)
      report_error($sformatf("APB access to 0x%03h got no apb_ready in %0d pclk cycles", address, APB_WAIT_LIMIT));
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error_flag;
    apb_transfer(address, 1'b0, '0, data, error_flag);
    if (error_flag !== 1'b0)
      report_error($sformatf("APB read of 0x%03h: apb_slverr is %b", address, error_flag));
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error_flag;
    apb_transfer(address, 1'b1, data, ignored, error_flag);
    if (error_flag !== 1'b0)
      report_error($sformatf("APB write of 0x%03h: apb_slverr is %b", address, error_flag));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== wanted)
      report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, wanted));
  endtask

  // Reads ID from the release of rst_n until the core answers
  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error_flag;
    int          refused;
    refused = 0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_transfer(REG_ID, 1'b0, '0, data, error_flag);
      if (error_flag === 1'b0) begin
        if (data !== ID_VALUE)
          report_error($sformatf("ID reads 0x%08h", data));
        $display("core answers after %0d refused accesses", refused);
        return;
      end
      if (error_flag !== 1'b1 || data !== '0)
        report_error($sformatf("access during core reset: apb_slverr %b, data 0x%08h", error_flag, data));
      refused++;
    end
    report_error("the core still refuses accesses after 20 reads");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (clk_cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: run stopped after %0d clk cycles", clk_cycle);
      $display("RESET XCHECK FAIL");
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_case();
    bit          loaded;
    int          waited;
    int          progress;
    logic [31:0] data;
    logic        error_flag;
    bit          irq_seen;

    load_case(loaded);
    if (!loaded)
      return;
    $display("case %s: %0d frames, %0d input beats, %0d output beats", case_name, meta[19], stim_count,
             expected_count);

    // Configuration of the case
    apb_write_register(REG_DETECT,  meta[2]);
    apb_write_register(REG_SEARCH,  meta[3]);
    apb_write_register(REG_CORR,    meta[4]);
    apb_write_register(REG_PAYLOAD, meta[5]);
    apb_write_register(REG_COMBINE, meta[6]);
    apb_write_register(REG_IRQ_ENABLE, 32'h0000_000F);
    apb_expect(REG_SEARCH, meta[3] & 32'h0000_073F);

    // Idle core with no input
    wait_clk(IDLE_CYCLES);
    apb_expect(REG_FRAME_COUNT, 32'd0);

    // Stream of frames
    stim_next = 0;
    stream_on = 1'b1;
    waited    = 0;
    progress  = 0;
    while (stim_next < stim_count && waited < STALL_LIMIT) begin
      wait_clk(64);
      waited   = stim_next == progress ? waited + 64 : 0;
      progress = stim_next;
    end
    stream_on = 1'b0;
    if (stim_next < stim_count)
      report_error($sformatf("input stalled after %0d of %0d beats", stim_next, stim_count));

    // Output drain
    irq_seen = 1'b0;
    waited   = 0;
    while (received_count < expected_count && waited < DRAIN_CYCLES) begin
      wait_clk(64);
      waited += 64;
      if (apb_irq === 1'b1)
        irq_seen = 1'b1;
    end
    wait_clk(256);
    if (apb_irq === 1'b1)
      irq_seen = 1'b1;

    // The run must have reached the searches and sent its messages
    apb_read(REG_SEARCHES, data);
    $display("searches done %0d, output beats %0d of %0d, messages %0d", data[15:0], received_count,
             expected_count, messages);
    if (data[15:0] == 0)
      report_error("no search completed, so the run is too short to judge");
    if (received_count != expected_count)
      report_error($sformatf("%0d output beats, expected %0d", received_count, expected_count));
    if (mismatches != 0)
      report_error($sformatf("%0d output beats differ from the case", mismatches));
    if (expected_count > 0 && !irq_seen)
      report_error("apb_irq never rose for the messages");

    // Interrupt clear and an unlisted address
    apb_write_register(REG_IRQ_STATUS, 32'h0000_000F);
    apb_transfer(REG_UNLISTED, 1'b0, '0, data, error_flag);
    if (error_flag !== 1'b1 || data !== '0)
      report_error("unlisted address not refused");
    wait_clk(16);
  endtask

  int power_up_unknown;

  initial begin : sequence_main
    if ($value$plusargs("case=%s", case_name))
      $display("case from plusargs: %s", case_name);

    // Power-up with every flop and memory word unknown. The resets fall
    // before the first clock edge, because Icarus resolves some X in case
    // defaults while the clocks run, and a register without reset could then
    // hold a known value through the reset.
    #(POWER_UP_NS);
    power_up_unknown = $isunknown(s_axis_tready) + $isunknown(m_axis_tvalid) + $isunknown(m_axis_tlast)
                     + $isunknown(apb_ready) + $isunknown(apb_slverr) + $isunknown(apb_irq);
    $display("before reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, apb_ready %b, apb_slverr %b,",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_ready, apb_slverr, " apb_irq %b", apb_irq);
    if (power_up_unknown == 0)
      report_error("every control output is known before reset, so the start is not four-state");

    // Both resets at their minimum lengths. Checks start with the assertion,
    // because a register without reset can clear itself in the first cycles
    // after release and would pass a later start.
    rst_n   = 1'b0;
    presetn = 1'b0;
    $display("resets asserted at %0.3f ns", $realtime);
    #(CHECK_DELAY_NS);
    checking = 1'b1;
    #(APB_RESET_NS - CHECK_DELAY_NS);
    presetn = 1'b1;
    #(CORE_RESET_NS - APB_RESET_NS);
    rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    wait_core_ready();
    run_case();
    checking = 1'b0;

    // Results
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_x_ns[index] < 0.0)
        $display("%-14s edges %8d  x/z %8d", output_name(index), edges[index], unknowns[index]);
      else
        $display("%-14s edges %8d  x/z %8d  first at %0.3f ns", output_name(index), edges[index], unknowns[index],
                 first_x_ns[index]);
      if (unknowns[index] != 0)
        errors++;
      if (edges[index] == 0) begin
        $display("%s was never sampled", output_name(index));
        errors++;
      end
    end
    $display("m_axis_tdata idle edges %0d, x/z %0d (not judged)", idle_data_edges, idle_data_unknown);
    $display("apb_rdata idle edges %0d, x/z %0d (not judged)", idle_rdata_edges, idle_rdata_unknown);
    $display("run ended at %0.3f ns, clk cycle %0d", $realtime, clk_cycle);

    if (errors == 0) begin
      $display("RESET XCHECK PASS");
      $finish;
    end
    $display("RESET XCHECK FAIL");
    $fatal(1, "%0d errors", errors);
  end

endmodule
