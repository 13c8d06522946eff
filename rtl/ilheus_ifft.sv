// -----------------------------------------------------------------------------
// ilheus_ifft.sv   Downlink multi-carrier IFFT block top level
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ilheus_ifft #(
  parameter int IFFT_WIDTH = 14
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         clk_ul,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         ul_rst_n,
  input  logic         sync_in,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         ul_in_valid,
  input  logic [255:0] ul_in_data,
  output logic         ul_out_valid,
  output logic [255:0] ul_out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_div2;
  logic       clk_div4;
  logic       core_rst;
  logic       div2_rst;
  logic       div4_rst;
  logic       ring_rst;
  logic       ul_rst;
  logic [1:0] core_phase;
  logic       phase_locked;
  logic       sync_error;
  logic       sync_error_clear;

  ifft_clock_reset u_clock_reset (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .clk_ul           (clk_ul),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .ul_rst_n         (ul_rst_n),
    .sync_in          (sync_in),
    .scan_mode        (scan_mode),
    .sync_error_clear (sync_error_clear),
    .clk_div2         (clk_div2),
    .clk_div4         (clk_div4),
    .core_rst         (core_rst),
    .div2_rst         (div2_rst),
    .div4_rst         (div4_rst),
    .ring_rst         (ring_rst),
    .ul_rst           (ul_rst),
    .core_phase       (core_phase),
    .phase_locked     (phase_locked),
    .sync_error       (sync_error)
  );

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  logic                   run;
  logic                   commit_req;
  logic                   commit_ack;
  logic [`DESC_WIDTH-1:0] desc_flat;
  logic                   tw_req;
  logic [7:0]             tw_addr;
  logic [63:0]            tw_data;

  logic twiddle_collision;
  logic ifft_saturation;
  logic rotator_saturation;
  logic symbol_lost;
  logic packet_dropped;
  logic short_symbol;
  logic long_symbol;
  logic filler_started;

  logic twiddle_collision_clear;
  logic ifft_saturation_clear;
  logic rotator_saturation_clear;
  logic symbol_lost_clear;
  logic packet_dropped_clear;
  logic short_symbol_clear;
  logic long_symbol_clear;
  logic filler_started_clear;

  ifft_ring_node u_ring (
    .clk_ring                 (clk_ring),
    .ring_rst                 (ring_rst),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data),
    .run                      (run),
    .commit_req               (commit_req),
    .commit_ack               (commit_ack),
    .desc_flat                (desc_flat),
    .tw_req                   (tw_req),
    .tw_addr                  (tw_addr),
    .tw_data                  (tw_data),
    .sync_error               (sync_error),
    .twiddle_collision        (twiddle_collision),
    .ifft_saturation          (ifft_saturation),
    .rotator_saturation       (rotator_saturation),
    .symbol_lost              (symbol_lost),
    .packet_dropped           (packet_dropped),
    .short_symbol             (short_symbol),
    .long_symbol              (long_symbol),
    .filler_started           (filler_started),
    .sync_error_clear         (sync_error_clear),
    .twiddle_collision_clear  (twiddle_collision_clear),
    .ifft_saturation_clear    (ifft_saturation_clear),
    .rotator_saturation_clear (rotator_saturation_clear),
    .symbol_lost_clear        (symbol_lost_clear),
    .packet_dropped_clear     (packet_dropped_clear),
    .short_symbol_clear       (short_symbol_clear),
    .long_symbol_clear        (long_symbol_clear),
    .filler_started_clear     (filler_started_clear)
  );

  // ---------------------------------------------------------------------------
  // Ring levels into the core domains
  // ---------------------------------------------------------------------------

  logic run_div4;
  logic run_core;
  logic twiddle_collision_clear_core;
  logic ifft_saturation_clear_core;
  logic rotator_saturation_clear_core;
  logic symbol_lost_clear_div4;
  logic packet_dropped_clear_div4;
  logic short_symbol_clear_div4;
  logic long_symbol_clear_div4;
  logic filler_started_clear_div4;

  ifft_sync_bit u_run_div4_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (run),
    .q   (run_div4)
  );

  ifft_sync_bit u_run_core_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (run),
    .q   (run_core)
  );

  ifft_sync_bit u_twiddle_collision_clear_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (twiddle_collision_clear),
    .q   (twiddle_collision_clear_core)
  );

  ifft_sync_bit u_ifft_saturation_clear_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (ifft_saturation_clear),
    .q   (ifft_saturation_clear_core)
  );

  ifft_sync_bit u_rotator_saturation_clear_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (rotator_saturation_clear),
    .q   (rotator_saturation_clear_core)
  );

  ifft_sync_bit u_symbol_lost_clear_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (symbol_lost_clear),
    .q   (symbol_lost_clear_div4)
  );

  ifft_sync_bit u_packet_dropped_clear_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (packet_dropped_clear),
    .q   (packet_dropped_clear_div4)
  );

  ifft_sync_bit u_short_symbol_clear_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (short_symbol_clear),
    .q   (short_symbol_clear_div4)
  );

  ifft_sync_bit u_long_symbol_clear_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (long_symbol_clear),
    .q   (long_symbol_clear_div4)
  );

  ifft_sync_bit u_filler_started_clear_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (filler_started_clear),
    .q   (filler_started_clear_div4)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic                  cmd_valid;
  logic                  cmd_ready;
  logic                  cmd_more;
  logic [`CMD_WIDTH-1:0] cmd;
  logic [15:0]           flush_timeout;

  ifft_scheduler u_scheduler (
    .clk_div4      (clk_div4),
    .div4_rst      (div4_rst),
    .scan_en       (scan_en),
    .desc_flat     (desc_flat),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .run_div4      (run_div4),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd           (cmd),
    .cmd_more      (cmd_more),
    .flush_timeout (flush_timeout)
  );

  // ---------------------------------------------------------------------------
  // Loader
  // ---------------------------------------------------------------------------

  logic                  wr_en;
  logic [2:0]            wr_macro;
  logic [7:0]            wr_addr;
  logic [127:0]          wr_data;
  logic                  load_done;
  logic [`CMD_WIDTH-1:0] load_cmd;
  logic                  load_half;
  logic [1:0]            half_free;
  logic                  beat_seen;

  ifft_loader u_loader (
    .clk_div4             (clk_div4),
    .div4_rst             (div4_rst),
    .scan_en              (scan_en),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd                  (cmd),
    .cmd_more             (cmd_more),
    .wr_en                (wr_en),
    .wr_macro             (wr_macro),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .load_done            (load_done),
    .load_cmd             (load_cmd),
    .load_half            (load_half),
    .half_free            (half_free),
    .beat_seen            (beat_seen),
    .symbol_lost          (symbol_lost),
    .packet_dropped       (packet_dropped),
    .short_symbol         (short_symbol),
    .long_symbol          (long_symbol),
    .symbol_lost_clear    (symbol_lost_clear_div4),
    .packet_dropped_clear (packet_dropped_clear_div4),
    .short_symbol_clear   (short_symbol_clear_div4),
    .long_symbol_clear    (long_symbol_clear_div4)
  );

  // ---------------------------------------------------------------------------
  // Grid and feeder
  // ---------------------------------------------------------------------------

  logic                  fft_busy;
  logic                  ifft_advance;
  logic                  adv_next;
  logic                  feed_ready;
  logic [31:0]           feed_sample;
  logic                  feed_first;
  logic [`CMD_WIDTH-1:0] feed_cmd;

  ifft_grid #(
    .IFFT_WIDTH (IFFT_WIDTH)
  ) u_grid (
    .clk_core      (clk_core),
    .clk_div4      (clk_div4),
    .core_rst      (core_rst),
    .div4_rst      (div4_rst),
    .scan_en       (scan_en),
    .core_phase    (core_phase),
    .wr_en         (wr_en),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .load_done     (load_done),
    .load_cmd      (load_cmd),
    .load_half     (load_half),
    .half_free     (half_free),
    .run_div4      (run_div4),
    .flush_timeout (flush_timeout),
    .beat_seen     (beat_seen),
    .fft_busy      (fft_busy),
    .ifft_advance  (ifft_advance),
    .adv_next      (adv_next),
    .feed_ready    (feed_ready),
    .feed_sample   (feed_sample),
    .feed_first    (feed_first),
    .feed_cmd      (feed_cmd),
    .filler_started       (filler_started),
    .filler_started_clear (filler_started_clear_div4)
  );

  // ---------------------------------------------------------------------------
  // IFFT
  // ---------------------------------------------------------------------------

  logic                    out_space;
  logic                    y_valid;
  logic [2*IFFT_WIDTH-1:0] y_sample;
  logic                    y_first;
  logic                    y_last;
  logic [`CMD_WIDTH-1:0]   y_cmd;

  ifft_fft #(
    .IFFT_WIDTH (IFFT_WIDTH)
  ) u_fft (
    .clk_core                (clk_core),
    .core_rst                (core_rst),
    .scan_en                 (scan_en),
    .core_phase              (core_phase),
    .phase_locked            (phase_locked),
    .feed_ready              (feed_ready),
    .feed_sample             (feed_sample),
    .feed_first              (feed_first),
    .feed_cmd                (feed_cmd),
    .out_space               (out_space),
    .run_core                (run_core),
    .tw_req                  (tw_req),
    .ring_rst                (ring_rst),
    .tw_addr                 (tw_addr),
    .tw_data                 (tw_data),
    .adv_next                (adv_next),
    .ifft_advance            (ifft_advance),
    .fft_busy                (fft_busy),
    .y_valid                 (y_valid),
    .y_sample                (y_sample),
    .y_first                 (y_first),
    .y_last                  (y_last),
    .y_cmd                   (y_cmd),
    .ifft_saturation         (ifft_saturation),
    .twiddle_collision       (twiddle_collision),
    .ifft_saturation_clear   (ifft_saturation_clear_core),
    .twiddle_collision_clear (twiddle_collision_clear_core)
  );

  // ---------------------------------------------------------------------------
  // CP insertion
  // ---------------------------------------------------------------------------

  logic                  out_advance;
  logic                  cp_valid;
  logic [31:0]           cp_sample;
  logic                  cp_first;
  logic                  cp_last;
  logic [`CMD_WIDTH-1:0] cp_cmd;

  ifft_cp_insert #(
    .IFFT_WIDTH (IFFT_WIDTH)
  ) u_cp (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .core_phase  (core_phase),
    .y_valid     (y_valid),
    .y_sample    (y_sample),
    .y_first     (y_first),
    .y_last      (y_last),
    .y_cmd       (y_cmd),
    .out_space   (out_space),
    .out_advance (out_advance),
    .cp_valid    (cp_valid),
    .cp_sample   (cp_sample),
    .cp_first    (cp_first),
    .cp_last     (cp_last),
    .cp_cmd      (cp_cmd)
  );

  // ---------------------------------------------------------------------------
  // Rotator
  // ---------------------------------------------------------------------------

  logic        rot_valid;
  logic [31:0] rot_sample;
  logic        rot_last;
  logic [7:0]  rot_tuser;

  ifft_rotator u_rotator (
    .clk_core                 (clk_core),
    .core_rst                 (core_rst),
    .scan_en                  (scan_en),
    .out_advance              (out_advance),
    .cp_valid                 (cp_valid),
    .cp_sample                (cp_sample),
    .cp_first                 (cp_first),
    .cp_last                  (cp_last),
    .cp_cmd                   (cp_cmd),
    .rot_valid                (rot_valid),
    .rot_sample               (rot_sample),
    .rot_last                 (rot_last),
    .rot_tuser                (rot_tuser),
    .rotator_saturation       (rotator_saturation),
    .rotator_saturation_clear (rotator_saturation_clear_core)
  );

  // ---------------------------------------------------------------------------
  // Output serializer
  // ---------------------------------------------------------------------------

  ifft_out_serializer u_out (
    .clk_core      (clk_core),
    .clk_div2      (clk_div2),
    .core_rst      (core_rst),
    .div2_rst      (div2_rst),
    .core_phase    (core_phase),
    .phase_locked  (phase_locked),
    .rot_valid     (rot_valid),
    .rot_sample    (rot_sample),
    .rot_last      (rot_last),
    .rot_tuser     (rot_tuser),
    .out_advance   (out_advance),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // ---------------------------------------------------------------------------
  // Uplink pipeline
  // ---------------------------------------------------------------------------

  ifft_uplink_pipe u_uplink (
    .clk_ul       (clk_ul),
    .ul_rst       (ul_rst),
    .ul_in_valid  (ul_in_valid),
    .ul_in_data   (ul_in_data),
    .ul_out_valid (ul_out_valid),
    .ul_out_data  (ul_out_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout flow, which drives these ports.
  assign scan_out = 16'd0;

endmodule
