// ----------------------------------------------------------------------------
// bank_crossbar.sv : spectrogram banks, port arbitration, read pipelines
// ----------------------------------------------------------------------------

module bank_crossbar
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Lane reads, highest priority, distinct banks by construction
  input  logic [LANES-1:0]      lane_rd_valid,
  input  logic [LANES*5-1:0]    lane_rd_slot,
  input  logic [LANES*7-1:0]    lane_rd_word,
  output logic [LANES-1:0]      lane_rd_data_valid,
  output logic [LANES*64-1:0]   lane_rd_data,

  // Start cache loads, same priority as the lanes, never together with them
  input  logic                  cache_rd_valid,
  input  logic [4:0]            cache_rd_slot,
  input  logic [6:0]            cache_rd_word,
  output logic                  cache_rd_data_valid,
  output logic [63:0]           cache_rd_data,

  // Writer
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [4:0]            wr_slot,
  input  logic [6:0]            wr_word,
  input  logic [63:0]           wr_data,

  // Detector reads
  input  logic                  det_rd_valid,
  output logic                  det_rd_ready,
  input  logic [4:0]            det_rd_slot,
  input  logic [6:0]            det_rd_word,
  output logic                  det_rd_data_valid,
  output logic [63:0]           det_rd_data,

  // Tracker reads, lowest priority
  input  logic                  trk_rd_valid,
  output logic                  trk_rd_ready,
  input  logic [4:0]            trk_rd_slot,
  input  logic [6:0]            trk_rd_word,
  output logic                  trk_rd_data_valid,
  output logic [63:0]           trk_rd_data
);

  // Requesters of the highest class: the lanes, then the start cache. A
  // cache load goes only in a cycle without lane reads, so that its word can
  // come back through the multiplexer of lane 0.
  localparam int FIRST = LANES + 1;

  logic [4:0]        first_slot   [FIRST];
  logic [6:0]        first_word   [FIRST];
  logic [FIRST-1:0]  first_valid;

  logic [FIRST-1:0]  first_grant  [BANKS];
  logic [BANKS-1:0]  first_busy;
  logic [BANKS-1:0]  wr_grant;
  logic [BANKS-1:0]  det_grant;
  logic [BANKS-1:0]  trk_grant;
  logic [FIRST-1:0]  first_granted;

  logic [63:0]       transport    [BANKS];

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_valid[l] = lane_rd_valid[l];
      first_slot[l]  = lane_rd_slot[5*l +: 5];
      first_word[l]  = lane_rd_word[7*l +: 7];
    end
    first_valid[LANES] = cache_rd_valid & ~(|lane_rd_valid);
    first_slot[LANES]  = cache_rd_slot;
    first_word[LANES]  = cache_rd_word;
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Lanes never meet on a bank, so the fixed order among them only decides a
  // request that breaks that rule.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [FIRST-1:0] hit;
      logic             wr_hit;
      logic             det_hit;
      logic             trk_hit;

      for (int r = 0; r < FIRST; r++) begin
        hit[r] = first_valid[r] & (first_slot[r][2:0] == 3'(b));
      end
      first_grant[b] = hit & ~(hit - FIRST'(1));
      first_busy[b]  = |hit;

      wr_hit  = wr_valid & (wr_slot[2:0] == 3'(b));
      det_hit = det_rd_valid & (det_rd_slot[2:0] == 3'(b));
      trk_hit = trk_rd_valid & (trk_rd_slot[2:0] == 3'(b));

      wr_grant[b]  = wr_hit & ~first_busy[b];
      det_grant[b] = det_hit & ~first_busy[b] & ~wr_hit;
      trk_grant[b] = trk_hit & ~first_busy[b] & ~wr_hit & ~det_hit;
    end
  end

  always_comb begin
    first_granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_granted = first_granted | first_grant[b];
    end
  end

  assign wr_ready     = ~first_busy[wr_slot[2:0]];
  assign det_rd_ready = ~first_busy[det_rd_slot[2:0]] &
                        ~(wr_valid & (wr_slot[2:0] == det_rd_slot[2:0]));
  assign trk_rd_ready = ~first_busy[trk_rd_slot[2:0]] &
                        ~(wr_valid & (wr_slot[2:0] == trk_rd_slot[2:0])) &
                        ~(det_rd_valid & (det_rd_slot[2:0] == trk_rd_slot[2:0]));

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        access;
    logic [8:0]  address;
    logic [63:0] rdata;
    logic        read_q;
    logic        read_q2;
    logic        pipe_clk;
    logic [63:0] capture_q;
    logic [63:0] transport_q;

    // Address select
    always_comb begin
      address = '0;
      for (int r = 0; r < FIRST; r++) begin
        address = address | ({9{first_grant[b][r]}} & {first_slot[r][4:3], first_word[r]});
      end
      address = address | ({9{wr_grant[b]}}  & {wr_slot[4:3], wr_word});
      address = address | ({9{det_grant[b]}} & {det_rd_slot[4:3], det_rd_word});
      address = address | ({9{trk_grant[b]}} & {trk_rd_slot[4:3], trk_rd_word});
    end

    assign access = first_busy[b] | wr_grant[b] | det_grant[b] | trk_grant[b];

    sram_512x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (access),
      .write   (wr_grant[b]),
      .addr    (address),
      .wdata   (wr_data),
      .wmask   ({64{1'b1}}),
      .rdata   (rdata)
    );

    // Read pipeline clock runs for two cycles after each read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q  <= 1'b0;
        read_q2 <= 1'b0;
      end else begin
        read_q  <= access & ~wr_grant[b];
        read_q2 <= read_q;
      end
    end

    clock_gate u_pipe_gate (
      .clk         (clk),
      .enable      (read_q | read_q2),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk)
    );

    // DOUT goes straight into the capture register, which sits at the pins
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q   <= '0;
        transport_q <= '0;
      end else begin
        capture_q   <= rdata;
        transport_q <= capture_q;
      end
    end

    assign transport[b] = transport_q;
  end

  // --------------------------------------------------------------------------
  // Return pipelines and rotation multiplexer
  // --------------------------------------------------------------------------

  // Each requester carries its bank number for three cycles and picks its
  // word from the transport registers in the third. Ports are the lanes, the
  // detector and the tracker, with the cache on the port of lane 0.
  localparam int PORTS  = LANES + 2;
  localparam int DET    = LANES;
  localparam int TRK    = LANES + 1;

  logic [2:0]       port_bank    [PORTS];
  logic [2:0]       bank_q       [3][PORTS];
  logic [63:0]      port_data    [PORTS];
  logic [LANES-1:0] lane_valid_q [3];
  logic [2:0]       cache_valid_q;
  logic [2:0]       det_valid_q;
  logic [2:0]       trk_valid_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      port_bank[l] = first_slot[l][2:0];
    end
    if (first_granted[LANES]) begin
      port_bank[0] = cache_rd_slot[2:0];
    end
    port_bank[DET] = det_rd_slot[2:0];
    port_bank[TRK] = trk_rd_slot[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        lane_valid_q[s] <= '0;
        for (int r = 0; r < PORTS; r++) begin
          bank_q[s][r] <= '0;
        end
      end
      cache_valid_q <= '0;
      det_valid_q   <= '0;
      trk_valid_q   <= '0;
    end else begin
      lane_valid_q[0] <= first_granted[LANES-1:0];
      lane_valid_q[1] <= lane_valid_q[0];
      lane_valid_q[2] <= lane_valid_q[1];
      cache_valid_q   <= {cache_valid_q[1:0], first_granted[LANES]};
      det_valid_q     <= {det_valid_q[1:0], |det_grant};
      trk_valid_q     <= {trk_valid_q[1:0], |trk_grant};
      for (int r = 0; r < PORTS; r++) begin
        bank_q[0][r] <= port_bank[r];
        bank_q[1][r] <= bank_q[0][r];
        bank_q[2][r] <= bank_q[1][r];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      port_data[r] = transport[bank_q[2][r]];
    end
  end

  // Outputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rd_data_valid[l]    = lane_valid_q[2][l];
      lane_rd_data[64*l +: 64] = port_data[l];
    end
  end

  assign cache_rd_data_valid = cache_valid_q[2];
  assign cache_rd_data       = port_data[0];
  assign det_rd_data_valid   = det_valid_q[2];
  assign det_rd_data         = port_data[DET];
  assign trk_rd_data_valid   = trk_valid_q[2];
  assign trk_rd_data         = port_data[TRK];

endmodule
