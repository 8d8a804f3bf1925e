// ----------------------------------------------------------------------------
// control_registers.sv : configuration, status, counters and interrupt
// ----------------------------------------------------------------------------

module control_registers
  import burst_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Request from the bridge, fields held while req is high
  input  logic                  req,
  input  logic [9:0]            req_addr,
  input  logic [31:0]           req_wdata,
  input  logic                  req_write,

  // Acknowledge to the bridge, response held while ack is high
  output logic                  ack,
  output logic [31:0]           ack_rdata,
  output logic                  ack_error,

  output logic                  irq_core,

  // Configuration
  output logic                  cfg_enable,
  output logic [2:0]            cfg_leak,
  output logic [3:0]            cfg_energy_shift,
  output logic [7:0]            cfg_threshold,
  output logic [5:0]            cfg_due_delay,
  output logic [2:0]            cfg_search_count,
  output logic [19:0]           cfg_corr_threshold,
  output logic [5:0]            cfg_payload_len8,
  output logic [4:0]            cfg_match_dist,
  output logic [11:0]           cfg_match_window,

  // Status
  input  logic [FRAME_BITS-1:0] frame_current,
  input  logic [15:0]           search_cycles,

  // Events, one-cycle pulses
  input  logic                  ev_malformed,
  input  logic                  ev_cand_posted,
  input  logic                  ev_cand_dropped,
  input  logic                  ev_cand_duplicate,
  input  logic                  ev_search_done,
  input  logic                  ev_winner_rejected,
  input  logic                  ev_burst_allocated,
  input  logic                  ev_burst_dropped,
  input  logic                  ev_message_sent
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_BUILD          = 10'h001;
  localparam logic [9:0] ADDR_CTRL           = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] ADDR_DETECT         = 10'h005;
  localparam logic [9:0] ADDR_SEARCH         = 10'h006;
  localparam logic [9:0] ADDR_CORR_THRESHOLD = 10'h007;
  localparam logic [9:0] ADDR_PAYLOAD        = 10'h008;
  localparam logic [9:0] ADDR_COMBINE        = 10'h009;
  localparam logic [9:0] ADDR_FRAME_COUNT    = 10'h00C;
  localparam logic [9:0] ADDR_SEARCH_CYCLES  = 10'h00D;
  localparam logic [9:0] ADDR_COUNT_FIRST    = 10'h010;
  localparam logic [9:0] ADDR_COUNT_LAST     = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;

  localparam int COUNTERS = 9;

  localparam logic [7:0] LANES_FIELD  = 8'(LANES);
  localparam logic [7:0] QUEUE_FIELD  = 8'(QUEUE_DEPTH);
  localparam logic [7:0] BURSTS_FIELD = 8'(BURSTS);

  localparam logic [31:0] BUILD_VALUE = {8'h00, BURSTS_FIELD, QUEUE_FIELD, 4'h0, LANES_FIELD[3:0]};

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  logic request_level;
  logic request_previous;
  logic access;
  logic write_strobe;

  // A request still high when reset ends reads as already taken
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (request_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_level;
    end
  end

  assign access       = request_level & ~request_previous;
  assign write_strobe = access & req_write;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        config_clk;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (write_strobe),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b1;
      irq_enable         <= 4'h0;
      cfg_leak           <= 3'd3;
      cfg_energy_shift   <= 4'd6;
      cfg_threshold      <= 8'd96;
      cfg_due_delay      <= 6'd28;
      cfg_search_count   <= 3'd3;
      cfg_corr_threshold <= 20'd12000;
      cfg_payload_len8   <= 6'd8;
      cfg_match_dist     <= 5'd3;
      cfg_match_window   <= 12'd1024;
    end else if (write_strobe) begin
      case (req_addr)
        ADDR_CTRL: begin
          cfg_enable <= req_wdata[0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= req_wdata[3:0];
        end
        ADDR_DETECT: begin
          cfg_leak         <= req_wdata[2:0];
          cfg_energy_shift <= req_wdata[7:4];
          cfg_threshold    <= req_wdata[15:8];
        end
        ADDR_SEARCH: begin
          cfg_due_delay    <= req_wdata[5:0];
          cfg_search_count <= req_wdata[10:8];
        end
        ADDR_CORR_THRESHOLD: begin
          cfg_corr_threshold <= req_wdata[19:0];
        end
        ADDR_PAYLOAD: begin
          cfg_payload_len8 <= req_wdata[5:0];
        end
        ADDR_COMBINE: begin
          cfg_match_dist   <= req_wdata[4:0];
          cfg_match_window <= req_wdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt status and line
  // --------------------------------------------------------------------------

  assign irq_events = {ev_burst_dropped, ev_cand_dropped, ev_malformed, ev_message_sent};

  // An event in the cycle of a clearing write leaves its bit set
  always_comb begin
    irq_clear       = 4'h0;
    irq_enable_next = irq_enable;
    if (write_strobe && (req_addr == ADDR_IRQ_STATUS)) begin
      irq_clear = req_wdata[3:0];
    end
    if (write_strobe && (req_addr == ADDR_IRQ_ENABLE)) begin
      irq_enable_next = req_wdata[3:0];
    end
  end

  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;

  // The line is a register because it crosses to pclk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'h0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_core   <= |(irq_status_next & irq_enable_next);
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic                counter_clk;
  logic [COUNTERS-1:0] count_events;
  logic [15:0]         event_count [COUNTERS];

  assign count_events = {
    ev_message_sent,
    ev_burst_dropped,
    ev_burst_allocated,
    ev_winner_rejected,
    ev_search_done,
    ev_cand_duplicate,
    ev_cand_dropped,
    ev_cand_posted,
    ev_malformed
  };

  clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (|count_events),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        event_count[i] <= 16'd0;
      end else if (count_events[i]) begin
        event_count[i] <= event_count[i] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;

  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    case (req_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_BUILD: begin
        read_data = BUILD_VALUE;
      end
      ADDR_CTRL: begin
        read_data[0] = cfg_enable;
      end
      ADDR_IRQ_STATUS: begin
        read_data[3:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[3:0] = irq_enable;
      end
      ADDR_DETECT: begin
        read_data[2:0]  = cfg_leak;
        read_data[7:4]  = cfg_energy_shift;
        read_data[15:8] = cfg_threshold;
      end
      ADDR_SEARCH: begin
        read_data[5:0]  = cfg_due_delay;
        read_data[10:8] = cfg_search_count;
      end
      ADDR_CORR_THRESHOLD: begin
        read_data[19:0] = cfg_corr_threshold;
      end
      ADDR_PAYLOAD: begin
        read_data[5:0] = cfg_payload_len8;
      end
      ADDR_COMBINE: begin
        read_data[4:0]   = cfg_match_dist;
        read_data[27:16] = cfg_match_window;
      end
      ADDR_FRAME_COUNT: begin
        read_data[15:0] = frame_current;
      end
      ADDR_SEARCH_CYCLES: begin
        read_data[15:0] = search_cycles;
      end
      default: begin
        if ((req_addr >= ADDR_COUNT_FIRST) && (req_addr <= ADDR_COUNT_LAST)) begin
          read_data[15:0] = event_count[req_addr[3:0]];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic response_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
    end else if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_data;
      ack_error <= read_error;
    end
  end

  // Acknowledge follows the request down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!request_level) begin
      ack <= 1'b0;
    end
  end

endmodule
