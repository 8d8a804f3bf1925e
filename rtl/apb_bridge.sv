// ----------------------------------------------------------------------------
// apb_bridge.sv : APB3 slave with request handshake to the core
// ----------------------------------------------------------------------------

module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // APB3 slave
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // Request to the core, fields held while req is high
  output logic        req,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,

  // Acknowledge from the core, response held while ack is high
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    CONFIRM = 2'd2,
    RELEASE = 2'd3
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [1:0] confirm_count;

  // --------------------------------------------------------------------------
  // Synchronisers
  // --------------------------------------------------------------------------

  logic core_released;
  logic request_released;
  logic core_running;
  logic ack_seen;

  // Both copies must show the core out of reset. The core's own reset
  // tracks a stopped clk, while the pclk copy stays low for at least one
  // pclk edge however short the rst_n pulse was.
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (core_rst_n),
    .q    (core_released)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_request_reset_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (core_rst_pclk_n),
    .q    (request_released)
  );

  assign core_running = core_released & request_released;

  // After presetn the acknowledge counts as high until it is seen low
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (ack),
    .q    (ack_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (irq_core),
    .q    (apb_irq)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic access_waiting;
  logic start;
  logic refuse;
  logic capture;
  logic confirmed;

  // The cycle that completes a transfer still shows it selected
  assign access_waiting = apb_sel & ~(apb_enable & apb_ready);

  assign start   = (state == IDLE) & access_waiting & core_running;
  assign capture = (state == REQUEST) & core_running & ack_seen;

  assign refuse = ((state == IDLE) & access_waiting & ~core_running)
                | ((state == REQUEST) & ~core_running)
                | ((state == CONFIRM) & ~core_running);

  // A core reset can clear the held response while it is captured. The
  // response waits until the reset flag, sampled one cycle after the
  // capture, has passed through its synchroniser.
  assign confirmed = (state == CONFIRM) & core_running & (confirm_count == 2'd2);

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (refuse) begin
          next_state = RELEASE;
        end else if (capture) begin
          next_state = CONFIRM;
        end
      end
      CONFIRM: begin
        if (refuse || confirmed) begin
          next_state = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_seen) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = RELEASE;
      end
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state         <= RELEASE;
      confirm_count <= 2'd0;
    end else begin
      state <= next_state;
      if (state == CONFIRM) begin
        confirm_count <= confirm_count + 2'd1;
      end else begin
        confirm_count <= 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request level
  // --------------------------------------------------------------------------

  // The core's reset drops the request at once, and it is never raised
  // again for the same transfer
  logic request_rst_n;

  assign request_rst_n = apb_rst_n & core_rst_pclk_n;

  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      req <= 1'b0;
    end else begin
      req <= start | (req & (next_state == REQUEST));
    end
  end

  // --------------------------------------------------------------------------
  // Held request fields
  // --------------------------------------------------------------------------

  // presetn never clears these, so that a request the core has already
  // seen keeps its address, data and direction.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (pclk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge core_rst_pclk_n) begin
    if (!core_rst_pclk_n) begin
      req_addr  <= 10'd0;
      req_wdata <= 32'd0;
      req_write <= 1'b0;
    end else if (start) begin
      req_addr  <= apb_addr[11:2];
      req_wdata <= apb_wdata;
      req_write <= apb_write;
    end
  end

  // --------------------------------------------------------------------------
  // APB response
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_ready  <= 1'b0;
      apb_rdata  <= 32'd0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= refuse | confirmed;
      if (refuse) begin
        apb_rdata  <= 32'd0;
        apb_slverr <= 1'b1;
      end else if (capture) begin
        apb_rdata  <= ack_rdata;
        apb_slverr <= ack_error;
      end
    end
  end

endmodule
