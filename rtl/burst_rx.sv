// ----------------------------------------------------------------------------
// burst_rx.sv : differential burst receiver slice, top level
// ----------------------------------------------------------------------------

module burst_rx
  import burst_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [4:0]  s_axis_tuser,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n    (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // Drops the bridge's request at once when the core is reset
  reset_sync u_core_reset_pclk (
    .clk      (pclk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_pclk_n)
  );

  // Chains are stitched by the scan flow
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic                  cfg_enable;
  logic [2:0]            cfg_leak;
  logic [3:0]            cfg_energy_shift;
  logic [7:0]            cfg_threshold;
  logic [5:0]            cfg_due_delay;
  logic [2:0]            cfg_search_count;
  logic [19:0]           cfg_corr_threshold;
  logic [5:0]            cfg_payload_len8;
  logic [4:0]            cfg_match_dist;
  logic [11:0]           cfg_match_window;

  logic [15:0]           search_cycles;
  logic                  ev_malformed;
  logic                  ev_cand_posted;
  logic                  ev_cand_dropped;
  logic                  ev_cand_duplicate;
  logic                  ev_search_done;
  logic                  ev_winner_rejected;
  logic                  ev_burst_allocated;
  logic                  ev_burst_dropped;
  logic                  ev_message_sent;

  // --------------------------------------------------------------------------
  // Input stream and spectrogram
  // --------------------------------------------------------------------------

  logic                  beat_valid;
  logic                  beat_ready;
  logic                  writer_beat_valid;
  logic                  detector_beat_valid;
  logic [63:0]           beat_data;
  logic [6:0]            beat_index;
  logic [4:0]            beat_exponent;
  logic                  beat_last;
  logic                  frame_abort;
  logic                  writer_ready;
  logic                  detector_ready;

  logic                  wr_valid;
  logic                  wr_ready;
  logic [4:0]            wr_slot;
  logic [6:0]            wr_word;
  logic [63:0]           wr_data;

  logic [FRAME_BITS-1:0] frame_current;
  logic [FRAME_BITS-1:0] frame_newest;
  logic                  frame_any;
  logic                  frame_full_window;
  logic                  frame_done;
  logic [32*5-1:0]       exponent_file;
  logic [31:0]           written_mask;

  logic                  sched_hold_valid;
  logic [FRAME_BITS-1:0] sched_hold_frame;
  logic                  track_hold_valid;
  logic [FRAME_BITS-1:0] track_hold_frame;

  // A beat goes to both units or to neither
  assign beat_ready          = writer_ready & detector_ready;
  assign writer_beat_valid   = beat_valid & detector_ready;
  assign detector_beat_valid = beat_valid & writer_ready;

  stream_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_exponent(beat_exponent),
    .beat_last    (beat_last),
    .frame_abort  (frame_abort),
    .ev_malformed (ev_malformed)
  );

  spectrogram_writer u_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (writer_beat_valid),
    .writer_ready     (writer_ready),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_exponent    (beat_exponent),
    .beat_last        (beat_last),
    .frame_abort      (frame_abort),
    .sched_hold_valid (sched_hold_valid),
    .sched_hold_frame (sched_hold_frame),
    .track_hold_valid (track_hold_valid),
    .track_hold_frame (track_hold_frame),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_slot          (wr_slot),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .frame_current    (frame_current),
    .frame_newest     (frame_newest),
    .frame_any        (frame_any),
    .frame_full_window(frame_full_window),
    .frame_done       (frame_done),
    .exponent_file    (exponent_file),
    .written_mask     (written_mask)
  );

  // --------------------------------------------------------------------------
  // Detector
  // --------------------------------------------------------------------------

  logic                  det_rd_valid;
  logic                  det_rd_ready;
  logic [4:0]            det_rd_slot;
  logic [6:0]            det_rd_word;
  logic                  det_rd_data_valid;
  logic [63:0]           det_rd_data;

  logic                  cand_valid;
  logic [8:0]            cand_bin;
  logic [1:0]            cand_line;
  logic [FRAME_BITS-1:0] cand_frame;

  burst_detector u_detector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_leak         (cfg_leak),
    .cfg_energy_shift (cfg_energy_shift),
    .cfg_threshold    (cfg_threshold),
    .beat_valid       (detector_beat_valid),
    .detector_ready   (detector_ready),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_last        (beat_last),
    .frame_abort      (frame_abort),
    .frame_current    (frame_current),
    .frame_any        (frame_any),
    .written_mask     (written_mask),
    .det_rd_valid     (det_rd_valid),
    .det_rd_ready     (det_rd_ready),
    .det_rd_slot      (det_rd_slot),
    .det_rd_word      (det_rd_word),
    .det_rd_data_valid(det_rd_data_valid),
    .det_rd_data      (det_rd_data),
    .cand_valid       (cand_valid),
    .cand_bin         (cand_bin),
    .cand_line        (cand_line),
    .cand_frame       (cand_frame)
  );

  // --------------------------------------------------------------------------
  // Bank crossbar
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      lane_rd_valid;
  logic [LANES*5-1:0]    lane_rd_slot;
  logic [LANES*7-1:0]    lane_rd_word;
  logic [LANES-1:0]      lane_rd_data_valid;
  logic [LANES*64-1:0]   lane_rd_data;

  logic                  cache_rd_valid;
  logic [4:0]            cache_rd_slot;
  logic [6:0]            cache_rd_word;
  logic                  cache_rd_data_valid;
  logic [63:0]           cache_rd_data;

  logic                  trk_rd_valid;
  logic                  trk_rd_ready;
  logic [4:0]            trk_rd_slot;
  logic [6:0]            trk_rd_word;
  logic                  trk_rd_data_valid;
  logic [63:0]           trk_rd_data;

  bank_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane_rd_valid      (lane_rd_valid),
    .lane_rd_slot       (lane_rd_slot),
    .lane_rd_word       (lane_rd_word),
    .lane_rd_data_valid (lane_rd_data_valid),
    .lane_rd_data       (lane_rd_data),
    .cache_rd_valid     (cache_rd_valid),
    .cache_rd_slot      (cache_rd_slot),
    .cache_rd_word      (cache_rd_word),
    .cache_rd_data_valid(cache_rd_data_valid),
    .cache_rd_data      (cache_rd_data),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_slot            (wr_slot),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .det_rd_valid       (det_rd_valid),
    .det_rd_ready       (det_rd_ready),
    .det_rd_slot        (det_rd_slot),
    .det_rd_word        (det_rd_word),
    .det_rd_data_valid  (det_rd_data_valid),
    .det_rd_data        (det_rd_data),
    .trk_rd_valid       (trk_rd_valid),
    .trk_rd_ready       (trk_rd_ready),
    .trk_rd_slot        (trk_rd_slot),
    .trk_rd_word        (trk_rd_word),
    .trk_rd_data_valid  (trk_rd_data_valid),
    .trk_rd_data        (trk_rd_data)
  );

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  logic                  next_valid;
  logic [3:0]            next_index;
  logic                  run_valid;
  logic [3:0]            run_index;
  logic                  run_cached;
  logic                  run_entry_valid;
  logic [4:0]            run_start_slot;
  logic signed [10:0]    run_start_bin;
  logic signed [6:0]     run_drift;

  logic                  done_ready;
  logic                  done_valid;
  logic [19:0]           done_mag;
  logic [7:0]            done_hypothesis;
  logic signed [15:0]    done_acc_i;
  logic signed [15:0]    done_acc_q;

  logic                  win_valid;
  logic                  win_ready;
  logic [FRAME_BITS-1:0] win_last_frame;
  logic signed [10:0]    win_start_bin;
  logic signed [6:0]     win_drift;
  logic [19:0]           win_mag;
  logic signed [15:0]    win_acc_i;
  logic signed [15:0]    win_acc_q;

  logic [BURSTS-1:0]     burst_active;
  logic [BURSTS*9-1:0]   burst_bins;
  logic [BURSTS-1:0]     burst_linger;
  logic [FRAME_BITS-1:0] linger_frame;

  candidate_queue u_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_due_delay     (cfg_due_delay),
    .cfg_search_count  (cfg_search_count),
    .cfg_corr_threshold(cfg_corr_threshold),
    .cand_valid        (cand_valid),
    .cand_bin          (cand_bin),
    .cand_line         (cand_line),
    .cand_frame        (cand_frame),
    .frame_abort       (frame_abort),
    .frame_current     (frame_current),
    .frame_newest      (frame_newest),
    .frame_any         (frame_any),
    .frame_full_window (frame_full_window),
    .burst_active      (burst_active),
    .burst_bins        (burst_bins),
    .burst_linger      (burst_linger),
    .linger_frame      (linger_frame),
    .sched_hold_valid  (sched_hold_valid),
    .sched_hold_frame  (sched_hold_frame),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_last_frame    (win_last_frame),
    .win_start_bin     (win_start_bin),
    .win_drift         (win_drift),
    .win_mag           (win_mag),
    .win_acc_i         (win_acc_i),
    .win_acc_q         (win_acc_q),
    .ev_cand_posted    (ev_cand_posted),
    .ev_cand_dropped   (ev_cand_dropped),
    .ev_cand_duplicate (ev_cand_duplicate),
    .ev_winner_rejected(ev_winner_rejected),
    .next_valid        (next_valid),
    .next_index        (next_index),
    .run_valid         (run_valid),
    .run_index         (run_index),
    .run_cached        (run_cached),
    .run_entry_valid   (run_entry_valid),
    .run_start_slot    (run_start_slot),
    .run_start_bin     (run_start_bin),
    .run_drift         (run_drift),
    .done_ready        (done_ready),
    .done_valid        (done_valid),
    .done_mag          (done_mag),
    .done_hypothesis   (done_hypothesis),
    .done_acc_i        (done_acc_i),
    .done_acc_q        (done_acc_q)
  );

  lane_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .exponent_file      (exponent_file),
    .written_mask       (written_mask),
    .lane_rd_valid      (lane_rd_valid),
    .lane_rd_slot       (lane_rd_slot),
    .lane_rd_word       (lane_rd_word),
    .lane_rd_data_valid (lane_rd_data_valid),
    .lane_rd_data       (lane_rd_data),
    .cache_rd_valid     (cache_rd_valid),
    .cache_rd_slot      (cache_rd_slot),
    .cache_rd_word      (cache_rd_word),
    .cache_rd_data_valid(cache_rd_data_valid),
    .cache_rd_data      (cache_rd_data),
    .next_valid         (next_valid),
    .next_index         (next_index),
    .run_valid          (run_valid),
    .run_index          (run_index),
    .run_cached         (run_cached),
    .run_entry_valid    (run_entry_valid),
    .run_start_slot     (run_start_slot),
    .run_start_bin      (run_start_bin),
    .run_drift          (run_drift),
    .done_ready         (done_ready),
    .done_valid         (done_valid),
    .done_mag           (done_mag),
    .done_hypothesis    (done_hypothesis),
    .done_acc_i         (done_acc_i),
    .done_acc_q         (done_acc_q),
    .search_cycles      (search_cycles),
    .ev_search_done     (ev_search_done)
  );

  // --------------------------------------------------------------------------
  // Tracking, combining and output
  // --------------------------------------------------------------------------

  logic [BURSTS-1:0]     complete_mask;
  logic [FRAME_BITS-1:0] complete_frame;
  logic [FRAME_BITS-1:0] processed_frame;
  logic                  complete_clear;
  logic [5:0]            complete_clear_entry;
  logic                  free_valid;
  logic [5:0]            free_entry;

  logic                  table_a_req;
  logic                  table_a_write;
  logic [5:0]            table_a_addr;
  logic [63:0]           table_a_wdata;
  logic [63:0]           table_a_wmask;
  logic                  table_a_grant;
  logic [63:0]           table_a_rdata;
  logic                  table_b_req;
  logic                  table_b_write;
  logic [5:0]            table_b_addr;
  logic [63:0]           table_b_wdata;
  logic [63:0]           table_b_wmask;
  logic                  table_b_grant;
  logic [63:0]           table_b_rdata;

  logic                  store_req;
  logic [1:0]            store_select;
  logic [8:0]            store_addr;
  logic                  store_grant;
  logic [4*64-1:0]       store_rdata;

  logic                  message_valid;
  logic                  message_ready;
  logic [63:0]           message_data;
  logic                  message_last;

  burst_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_payload_len8    (cfg_payload_len8),
    .win_valid           (win_valid),
    .win_ready           (win_ready),
    .win_last_frame      (win_last_frame),
    .win_start_bin       (win_start_bin),
    .win_drift           (win_drift),
    .win_mag             (win_mag),
    .win_acc_i           (win_acc_i),
    .win_acc_q           (win_acc_q),
    .frame_newest        (frame_newest),
    .frame_any           (frame_any),
    .exponent_file       (exponent_file),
    .written_mask        (written_mask),
    .trk_rd_valid        (trk_rd_valid),
    .trk_rd_ready        (trk_rd_ready),
    .trk_rd_slot         (trk_rd_slot),
    .trk_rd_word         (trk_rd_word),
    .trk_rd_data_valid   (trk_rd_data_valid),
    .trk_rd_data         (trk_rd_data),
    .burst_active        (burst_active),
    .burst_bins          (burst_bins),
    .burst_linger        (burst_linger),
    .linger_frame        (linger_frame),
    .track_hold_valid    (track_hold_valid),
    .track_hold_frame    (track_hold_frame),
    .complete_mask       (complete_mask),
    .complete_frame      (complete_frame),
    .processed_frame     (processed_frame),
    .complete_clear      (complete_clear),
    .complete_clear_entry(complete_clear_entry),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .table_a_req         (table_a_req),
    .table_a_write       (table_a_write),
    .table_a_addr        (table_a_addr),
    .table_a_wdata       (table_a_wdata),
    .table_a_wmask       (table_a_wmask),
    .table_a_grant       (table_a_grant),
    .table_a_rdata       (table_a_rdata),
    .table_b_req         (table_b_req),
    .table_b_write       (table_b_write),
    .table_b_addr        (table_b_addr),
    .table_b_wdata       (table_b_wdata),
    .table_b_wmask       (table_b_wmask),
    .table_b_grant       (table_b_grant),
    .table_b_rdata       (table_b_rdata),
    .store_req           (store_req),
    .store_select        (store_select),
    .store_addr          (store_addr),
    .store_grant         (store_grant),
    .store_rdata         (store_rdata),
    .ev_burst_allocated  (ev_burst_allocated),
    .ev_burst_dropped    (ev_burst_dropped)
  );

  copy_combiner u_combiner (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_payload_len8    (cfg_payload_len8),
    .cfg_match_dist      (cfg_match_dist),
    .cfg_match_window    (cfg_match_window),
    .complete_mask       (complete_mask),
    .complete_frame      (complete_frame),
    .processed_frame     (processed_frame),
    .complete_clear      (complete_clear),
    .complete_clear_entry(complete_clear_entry),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .table_a_req         (table_a_req),
    .table_a_write       (table_a_write),
    .table_a_addr        (table_a_addr),
    .table_a_wdata       (table_a_wdata),
    .table_a_wmask       (table_a_wmask),
    .table_a_grant       (table_a_grant),
    .table_a_rdata       (table_a_rdata),
    .table_b_req         (table_b_req),
    .table_b_write       (table_b_write),
    .table_b_addr        (table_b_addr),
    .table_b_wdata       (table_b_wdata),
    .table_b_wmask       (table_b_wmask),
    .table_b_grant       (table_b_grant),
    .table_b_rdata       (table_b_rdata[55:0]),
    .store_req           (store_req),
    .store_select        (store_select),
    .store_addr          (store_addr),
    .store_grant         (store_grant),
    .store_rdata         (store_rdata),
    .beat_valid          (message_valid),
    .beat_ready          (message_ready),
    .beat_data           (message_data),
    .beat_last           (message_last)
  );

  stream_output u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (message_valid),
    .beat_ready     (message_ready),
    .beat_data      (message_data),
    .beat_last      (message_last),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ev_message_sent(ev_message_sent)
  );

  // --------------------------------------------------------------------------
  // APB and registers
  // --------------------------------------------------------------------------

  logic        req;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_core;

  apb_bridge u_bridge (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_pclk_n(core_rst_pclk_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .apb_irq        (apb_irq),
    .req            (req),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .irq_core       (irq_core)
  );

  control_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_write         (req_write),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .irq_core          (irq_core),
    .cfg_enable        (cfg_enable),
    .cfg_leak          (cfg_leak),
    .cfg_energy_shift  (cfg_energy_shift),
    .cfg_threshold     (cfg_threshold),
    .cfg_due_delay     (cfg_due_delay),
    .cfg_search_count  (cfg_search_count),
    .cfg_corr_threshold(cfg_corr_threshold),
    .cfg_payload_len8  (cfg_payload_len8),
    .cfg_match_dist    (cfg_match_dist),
    .cfg_match_window  (cfg_match_window),
    .frame_current     (frame_current),
    .search_cycles     (search_cycles),
    .ev_malformed      (ev_malformed),
    .ev_cand_posted    (ev_cand_posted),
    .ev_cand_dropped   (ev_cand_dropped),
    .ev_cand_duplicate (ev_cand_duplicate),
    .ev_search_done    (ev_search_done),
    .ev_winner_rejected(ev_winner_rejected),
    .ev_burst_allocated(ev_burst_allocated),
    .ev_burst_dropped  (ev_burst_dropped),
    .ev_message_sent   (ev_message_sent)
  );

endmodule
