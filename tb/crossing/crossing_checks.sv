// -----------------------------------------------------------------------------
// crossing_checks.sv   clk_core to divided-clock crossing order checks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module crossing_checks (
  input logic        clk_core,
  input logic        clk_div2,
  input logic        clk_div4,
  input logic        scan_mode,
  input logic        core_rst,
  input logic [72:0] beat,
  input logic        arrive,
  input logic        adv_next,
  input logic        fft_busy,
  input logic        div2_q,
  input logic        div4_q,
  input logic        cluster_rst_q,
  input logic        sync_pulse
);

  localparam int REPORT_LIMIT = 20;

  // ---------------------------------------------------------------------------
  // Divided clocks in the order of silicon
  // ---------------------------------------------------------------------------

  // In zero-delay RTL the divided clocks are flop outputs, so they rise one
  // delta after the clk_core registers have taken their new values. With
  // +silicon_order the multiplexer cell model drives them from the divider's
  // next state instead, so that they rise in the same step as clk_core and
  // every register on both sides samples the values from before the edge.
  bit   silicon_order;
  logic next_div2;
  logic next_div4;
  logic upcoming_div2;
  logic upcoming_div4;
  logic early_div2;
  logic early_div4;

  assign next_div2 = (cluster_rst_q && sync_pulse) || !div2_q;
  assign next_div4 = (cluster_rst_q && sync_pulse) ? 1'b0 : (div2_q ? div4_q : !div4_q);

  always_latch begin
    if (!clk_core) begin
      upcoming_div2 = next_div2;
      upcoming_div4 = next_div4;
    end
  end

  always_comb begin
    early_div2 = scan_mode ? clk_core : (clk_core ? upcoming_div2 : div2_q);
    early_div4 = scan_mode ? clk_core : (clk_core ? upcoming_div4 : div4_q);
  end

  initial silicon_order = $test$plusargs("silicon_order");

  // ---------------------------------------------------------------------------
  // Values before each clk_core edge
  // ---------------------------------------------------------------------------

  logic [72:0] beat_before;
  logic        arrive_before;
  logic        adv_next_before;
  logic        fft_busy_before;
  logic        core_rst_before;
  bit          armed;

  always @(posedge clk_core) begin
    beat_before     <= beat;
    arrive_before   <= arrive;
    adv_next_before <= adv_next;
    fft_busy_before <= fft_busy;
    core_rst_before <= core_rst;
  end

  // Registers start in any state, so nothing is judged before the first
  // release of core_rst
  always @(posedge clk_core)
    if (core_rst_before && !core_rst)
      armed <= 1'b1;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  typedef enum int {
    BEAT, ARRIVE, ADV_NEXT, FFT_BUSY, RESET_DIV2, RESET_DIV4, CROSSINGS
  } crossing_t;

  string names [CROSSINGS] = '{
    "u_out.pair_data_q/pair_last_q/pair_tuser_q -> clk_div2",
    "u_out.pair_valid_q -> clk_div2",
    "u_fft.adv_next -> clk_div4",
    "u_fft.fft_busy_q -> clk_div4",
    "core_rst -> u_div2_rst_sync (synchronizer)",
    "core_rst -> u_div4_rst_sync (synchronizer)"
  };
  bit  judged [CROSSINGS] = '{1, 1, 1, 1, 0, 0};

  longint edges   [CROSSINGS];
  longint changed [CROSSINGS];
  longint in_reset [CROSSINGS];
  realtime first_change [CROSSINGS];
  int     reported = 0;
  longint probe_before = 0;
  longint probe_after  = 0;

  initial
    for (int index = 0; index < CROSSINGS; index++) begin
      edges[index]        = 0;
      changed[index]      = 0;
      in_reset[index]     = 0;
      first_change[index] = -1.0;
    end

  // A change caused by core_rst is counted apart: the divided side is reset
  // by div2_rst or div4_rst a few of its cycles later.
  function automatic void judge(crossing_t index, bit differs, bit by_reset);
    edges[index]++;
    if (!differs)
      return;
    if (by_reset) begin
      in_reset[index]++;
      return;
    end
    changed[index]++;
    if (first_change[index] < 0.0)
      first_change[index] = $realtime;
    if (judged[index] && reported < REPORT_LIMIT) begin
      $display("CROSSING ERROR at %0.3f ns: %s changed at a shared clk_core edge", $realtime,
               names[index]);
      reported++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shared edges
  // ---------------------------------------------------------------------------

  // clk_div2 rises where div2_q goes from 0 to 1. A divided-clock process
  // that already sees it at 1 runs after the clk_core update.
  always @(posedge clk_div2) begin
    if (armed && !scan_mode) begin
      if (div2_q)
        probe_after++;
      else
        probe_before++;
      if (!silicon_order) begin
        judge(BEAT, beat !== beat_before, 1'b0);
        judge(ARRIVE, arrive !== arrive_before, core_rst_before);
        judge(RESET_DIV2, core_rst !== core_rst_before, 1'b0);
      end
    end
  end

  always @(posedge clk_div4) begin
    if (armed && !scan_mode && !silicon_order) begin
      judge(ADV_NEXT, adv_next !== adv_next_before, core_rst_before);
      judge(FFT_BUSY, fft_busy !== fft_busy_before, core_rst_before);
      judge(RESET_DIV4, core_rst !== core_rst_before, 1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    $display("ORDER %s divided-clock edges before the clk_core update %0d after %0d",
             silicon_order ? "silicon" : "zero-delay", probe_before, probe_after);
    for (int index = 0; index < CROSSINGS; index++)
      $display("CROSSING %-48s edges %8d changed %6d in_reset %4d judged %0d first %0.3f",
               names[index], edges[index], changed[index], in_reset[index], judged[index],
               first_change[index]);
  end

endmodule

bind ilheus_ifft_tb crossing_checks u_crossing_checks (
  .clk_core      (dut.clk_core),
  .clk_div2      (dut.clk_div2),
  .clk_div4      (dut.clk_div4),
  .scan_mode     (dut.scan_mode),
  .core_rst      (dut.core_rst),
  .beat          (dut.u_out.beat_in),
  .arrive        (dut.u_out.arrive),
  .adv_next      (dut.adv_next),
  .fft_busy      (dut.fft_busy),
  .div2_q        (dut.u_clock_reset.div2_q),
  .div4_q        (dut.u_clock_reset.div4_q),
  .cluster_rst_q (dut.u_clock_reset.cluster_rst_q),
  .sync_pulse    (dut.u_clock_reset.sync_pulse)
);
