// -----------------------------------------------------------------------------
// ifft_fft.sv   Streaming radix-2^2 IFFT, 2,048 and 4,096 points
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ifft_fft #(
  parameter int IFFT_WIDTH = 16
) (
  input  logic                    clk_core,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic [1:0]              core_phase,
  input  logic                    phase_locked,
  input  logic                    feed_ready,
  input  logic [31:0]             feed_sample,
  input  logic                    feed_first,
  input  logic [`CMD_WIDTH-1:0]   feed_cmd,
  input  logic                    out_space,
  input  logic                    run_core,
  input  logic                    tw_req,
  input  logic                    ring_rst,
  input  logic [7:0]              tw_addr,
  input  logic [63:0]             tw_data,
  output logic                    adv_next,
  output logic                    ifft_advance,
  output logic                    fft_busy,
  output logic                    y_valid,
  output logic [2*IFFT_WIDTH-1:0] y_sample,
  output logic                    y_first,
  output logic                    y_last,
  output logic [`CMD_WIDTH-1:0]   y_cmd,
  output logic                    ifft_saturation,
  output logic                    twiddle_collision,
  input  logic                    ifft_saturation_clear,
  input  logic                    twiddle_collision_clear
);

  localparam int W           = IFFT_WIDTH;
  localparam int SAMPLE_BITS = 2 * IFFT_WIDTH;

  // ---------------------------------------------------------------------------
  // Element lags
  // ---------------------------------------------------------------------------

  // In an advancing cycle n the register after a step holds stream element
  // n - LAG. A stage of delay D adds D + 1, a multiplier adds 3.
  localparam int LAG_IN  = 2;
  localparam int LAG_S1  = LAG_IN + 2;
  localparam int LAG_S2  = LAG_S1 + 3;
  localparam int LAG_M2  = LAG_S2 + 3;
  localparam int LAG_S3  = LAG_M2 + 5;
  localparam int LAG_S4  = LAG_S3 + 9;
  localparam int LAG_M3  = LAG_S4 + 3;
  localparam int LAG_S5  = LAG_M3 + 17;
  localparam int LAG_S6  = LAG_S5 + 33;
  localparam int LAG_M4  = LAG_S6 + 3;
  localparam int LAG_S7  = LAG_M4 + 65;
  localparam int LAG_S8  = LAG_S7 + 129;
  localparam int LAG_M5  = LAG_S8 + 3;
  localparam int LAG_S9  = LAG_M5 + 257;
  localparam int LAG_S10 = LAG_S9 + 513;
  localparam int LAG_M6  = LAG_S10 + 3;
  localparam int LAG_S11 = LAG_M6 + 1025;
  localparam int LAG_S12 = LAG_S11 + 2049;

  localparam logic [12:0] OUT_COUNT_START = 13'((8192 - (LAG_S12 - 1) % 8192) % 8192);

  // ---------------------------------------------------------------------------
  // Advance
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      adv_next     <= 1'b0;
      ifft_advance <= 1'b0;
    end else begin
      if (core_phase == 2'd2) begin
        adv_next <= phase_locked & feed_ready & out_space;
      end
      if (core_phase == 2'd3) begin
        ifft_advance <= adv_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The gates also open during reset so that the gated registers take it.
  // The delay-line SRAMs of pairs 3 to 6 have gates of their own with the
  // same inputs, inside their wrappers, so that each gate can stand beside
  // its macro.
  logic gate_enable;
  logic clk_control;
  logic clk_pair1;
  logic clk_pair2;
  logic clk_pair3;
  logic clk_pair4;
  logic clk_pair5;
  logic clk_pair6;

  assign gate_enable = ifft_advance | core_rst;

  ifft_clock_gate u_cg_control (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  ifft_clock_gate u_cg_pair1 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair1)
  );

  ifft_clock_gate u_cg_pair2 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair2)
  );

  ifft_clock_gate u_cg_pair3 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair3)
  );

  ifft_clock_gate u_cg_pair4 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair4)
  );

  ifft_clock_gate u_cg_pair5 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair5)
  );

  ifft_clock_gate u_cg_pair6 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair6)
  );

  // ---------------------------------------------------------------------------
  // Input and segment table
  // ---------------------------------------------------------------------------

  // Every symbol starts on a multiple of 2,048 elements, so the stream is cut
  // into segments of 2,048. An entry holds {real, half, size, scaling[11:0]}
  // of one segment, and four entries cover the whole pipeline.
  logic [SAMPLE_BITS-1:0] feed_1_q;
  logic [SAMPLE_BITS-1:0] feed_2_q;
  logic [12:0]            feed_count_q;
  logic [14:0]            segment_q [4];
  logic [3:0]             alive_q;
  logic [`CMD_WIDTH-1:0]  cmd_q [4];
  logic                   pending_half_q;
  logic [13:0]            symbol_entry_q;
  logic [59:0]            segment_table;
  logic [1:0]             feed_segment;
  logic                   segment_start;
  logic [14:0]            new_entry;

  always_ff @(posedge clk_control) begin
    feed_1_q <= {feed_sample[16+W-1:16], feed_sample[W-1:0]};
    feed_2_q <= feed_1_q;
  end

  assign feed_segment  = feed_count_q[12:11];
  assign segment_start = feed_count_q[10:0] == 11'd0;

  always_comb begin
    if (feed_first) begin
      new_entry = {~feed_cmd[`CMD_FILLER], 1'b0, feed_cmd[`CMD_SIZE], feed_cmd[`CMD_SCALING]};
    end else if (pending_half_q) begin
      new_entry = {symbol_entry_q[13], 1'b1, symbol_entry_q[12:0]};
    end else begin
      new_entry = '0;
    end
  end

  always_ff @(posedge clk_control) begin
    if (segment_start && feed_first) begin
      cmd_q[feed_segment] <= feed_cmd;
    end
  end

  // ---------------------------------------------------------------------------
  // Output control
  // ---------------------------------------------------------------------------

  logic [12:0] out_count_q;
  logic [2:0]  out_entry;
  logic        out_real_q;
  logic        out_first_q;
  logic        out_last_q;
  logic        out_end_q;
  logic [1:0]  out_segment_q;
  logic [1:0]  out_symbol_segment_q;

  // {real, half, size} of the element about to reach y
  assign out_entry = segment_q[out_count_q[12:11]][14:12];

  always_ff @(posedge clk_control) begin
    if (core_rst) begin
      out_count_q   <= OUT_COUNT_START;
      out_real_q    <= 1'b0;
      out_first_q   <= 1'b0;
      out_last_q    <= 1'b0;
      out_end_q     <= 1'b0;
      out_segment_q <= '0;
    end else begin
      out_count_q   <= out_count_q + 13'd1;
      out_real_q    <= out_entry[2];
      out_first_q   <= out_count_q[10:0] == 11'd0 && !out_entry[1];
      out_last_q    <= out_count_q[10:0] == 11'h7FF && out_entry[1] == out_entry[0];
      out_end_q     <= out_count_q[10:0] == 11'h7FF;
      out_segment_q <= out_count_q[12:11];
    end
  end

  // The command of a 4,096-point symbol sits with its first segment
  always_ff @(posedge clk_control) begin
    out_symbol_segment_q <= out_count_q[12:11] - {1'b0, out_entry[1]};
  end

  // A segment stays alive from its first element in to its last element out.
  always_ff @(posedge clk_control) begin
    if (core_rst) begin
      feed_count_q   <= '0;
      pending_half_q <= 1'b0;
      symbol_entry_q <= '0;
      alive_q        <= '0;
      for (int index = 0; index < 4; index++) begin
        segment_q[index] <= '0;
      end
    end else begin
      feed_count_q <= feed_count_q + 13'd1;
      if (out_end_q) begin
        alive_q[out_segment_q] <= 1'b0;
      end
      if (segment_start) begin
        segment_q[feed_segment] <= new_entry;
        alive_q[feed_segment]   <= new_entry[14];
        pending_half_q          <= feed_first & feed_cmd[`CMD_SIZE];
        if (feed_first) begin
          symbol_entry_q <= {new_entry[14], new_entry[12:0]};
        end
      end
    end
  end

  // While a segment is in the pipeline, the twiddle RAM (u_twiddle_w4096)
  // takes no new table. The grid's flush timer reads the same state in
  // clk_div4 (u_grid.fft_busy_q) through fft_busy_q, which is written only
  // at the edge that ends core_phase 0 and so never at a shared clk_div4
  // edge, the edge that ends core_phase 3 (DR-16: alive_q changed there, and
  // a zero-delay simulation gave the clk_div4 register the new value where
  // silicon gives the old).
  logic fft_alive;
  logic fft_busy_q;

  assign fft_alive = |alive_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fft_busy_q <= 1'b0;
    end else if (core_phase == 2'd0) begin
      fft_busy_q <= fft_alive;
    end
  end

  assign fft_busy = fft_busy_q;

  for (genvar index = 0; index < 4; index++) begin : g_table
    assign segment_table[15*index +: 15] = segment_q[index];
  end

  // ---------------------------------------------------------------------------
  // Pair 1: stages 1 and 2
  // ---------------------------------------------------------------------------

  logic [SAMPLE_BITS-1:0] s1_out;
  logic [SAMPLE_BITS-1:0] s1_delay_in;
  logic [SAMPLE_BITS-1:0] s1_delay_out;
  logic                   s1_saturated;
  logic [SAMPLE_BITS-1:0] s2_out;
  logic [SAMPLE_BITS-1:0] s2_delay_in;
  logic [SAMPLE_BITS-1:0] s2_delay_out;
  logic                   s2_saturated;

  ifft_fft_stage #(.WIDTH(W), .STAGE(1), .LAG(LAG_IN)) u_stage1 (
    .clk           (clk_pair1),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (feed_2_q),
    .delay_out     (s1_delay_out),
    .delay_in      (s1_delay_in),
    .out_sample    (s1_out),
    .saturated     (s1_saturated)
  );

  ifft_fft_delay_flops #(.SAMPLE_BITS(SAMPLE_BITS), .DELAY(1)) u_delay1 (
    .clk       (clk_pair1),
    .delay_in  (s1_delay_in),
    .delay_out (s1_delay_out)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(2), .LAG(LAG_S1)) u_stage2 (
    .clk           (clk_pair1),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (s1_out),
    .delay_out     (s2_delay_out),
    .delay_in      (s2_delay_in),
    .out_sample    (s2_out),
    .saturated     (s2_saturated)
  );

  ifft_fft_delay_flops #(.SAMPLE_BITS(SAMPLE_BITS), .DELAY(2)) u_delay2 (
    .clk       (clk_pair1),
    .delay_in  (s2_delay_in),
    .delay_out (s2_delay_out)
  );

  // ---------------------------------------------------------------------------
  // Pair 2: W16 multiplier, stages 3 and 4
  // ---------------------------------------------------------------------------

  logic [15:0]            w16_cos;
  logic [15:0]            w16_sin;
  logic                   w16_real;
  logic [SAMPLE_BITS-1:0] m2_out;
  logic                   m2_saturated;
  logic [SAMPLE_BITS-1:0] s3_out;
  logic [SAMPLE_BITS-1:0] s3_delay_in;
  logic [SAMPLE_BITS-1:0] s3_delay_out;
  logic                   s3_saturated;
  logic [SAMPLE_BITS-1:0] s4_out;
  logic [SAMPLE_BITS-1:0] s4_delay_in;
  logic [SAMPLE_BITS-1:0] s4_delay_out;
  logic                   s4_saturated;

  ifft_fft_twiddle #(.PAIR(2), .LAG(LAG_S2)) u_twiddle_w16 (
    .clk           (clk_pair2),
    .rst           (core_rst),
    .segment_table (segment_table),
    .twiddle_cos   (w16_cos),
    .twiddle_sin   (w16_sin),
    .twiddle_real  (w16_real)
  );

  ifft_fft_multiplier #(.WIDTH(W)) u_multiplier_w16 (
    .clk          (clk_pair2),
    .in_sample    (s2_out),
    .twiddle_cos  (w16_cos),
    .twiddle_sin  (w16_sin),
    .twiddle_real (w16_real),
    .out_sample   (m2_out),
    .saturated    (m2_saturated)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(3), .LAG(LAG_M2)) u_stage3 (
    .clk           (clk_pair2),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (m2_out),
    .delay_out     (s3_delay_out),
    .delay_in      (s3_delay_in),
    .out_sample    (s3_out),
    .saturated     (s3_saturated)
  );

  ifft_fft_delay_flops #(.SAMPLE_BITS(SAMPLE_BITS), .DELAY(4)) u_delay3 (
    .clk       (clk_pair2),
    .delay_in  (s3_delay_in),
    .delay_out (s3_delay_out)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(4), .LAG(LAG_S3)) u_stage4 (
    .clk           (clk_pair2),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (s3_out),
    .delay_out     (s4_delay_out),
    .delay_in      (s4_delay_in),
    .out_sample    (s4_out),
    .saturated     (s4_saturated)
  );

  ifft_fft_delay_flops #(.SAMPLE_BITS(SAMPLE_BITS), .DELAY(8)) u_delay4 (
    .clk       (clk_pair2),
    .delay_in  (s4_delay_in),
    .delay_out (s4_delay_out)
  );

  // ---------------------------------------------------------------------------
  // Pair 3: W64 multiplier, stages 5 and 6
  // ---------------------------------------------------------------------------

  logic [15:0]            w64_cos;
  logic [15:0]            w64_sin;
  logic                   w64_real;
  logic [SAMPLE_BITS-1:0] m3_out;
  logic                   m3_saturated;
  logic [SAMPLE_BITS-1:0] s5_out;
  logic [SAMPLE_BITS-1:0] s5_delay_in;
  logic [SAMPLE_BITS-1:0] s5_delay_out;
  logic                   s5_saturated;
  logic [SAMPLE_BITS-1:0] s6_out;
  logic [SAMPLE_BITS-1:0] s6_delay_in;
  logic [SAMPLE_BITS-1:0] s6_delay_out;
  logic                   s6_saturated;
  logic                   d6_write_enable;
  logic [4:0]             d6_write_address;
  logic [31:0]            d6_write_word;
  logic                   d6_read_enable;
  logic [4:0]             d6_read_address;
  logic [31:0]            d6_read_word;
  logic [13:0]            d6_read_unused;

  ifft_fft_twiddle #(.PAIR(3), .LAG(LAG_S4)) u_twiddle_w64 (
    .clk           (clk_pair3),
    .rst           (core_rst),
    .segment_table (segment_table),
    .twiddle_cos   (w64_cos),
    .twiddle_sin   (w64_sin),
    .twiddle_real  (w64_real)
  );

  ifft_fft_multiplier #(.WIDTH(W)) u_multiplier_w64 (
    .clk          (clk_pair3),
    .in_sample    (s4_out),
    .twiddle_cos  (w64_cos),
    .twiddle_sin  (w64_sin),
    .twiddle_real (w64_real),
    .out_sample   (m3_out),
    .saturated    (m3_saturated)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(5), .LAG(LAG_M3)) u_stage5 (
    .clk           (clk_pair3),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (m3_out),
    .delay_out     (s5_delay_out),
    .delay_in      (s5_delay_in),
    .out_sample    (s5_out),
    .saturated     (s5_saturated)
  );

  ifft_fft_delay_flops #(.SAMPLE_BITS(SAMPLE_BITS), .DELAY(16)) u_delay5 (
    .clk       (clk_pair3),
    .delay_in  (s5_delay_in),
    .delay_out (s5_delay_out)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(6), .LAG(LAG_S5)) u_stage6 (
    .clk           (clk_pair3),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (s5_out),
    .delay_out     (s6_delay_out),
    .delay_in      (s6_delay_in),
    .out_sample    (s6_out),
    .saturated     (s6_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (32),
    .LANES       (1),
    .SINGLE_PORT (1'b0)
  ) u_delay6 (
    .clk               (clk_pair3),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s6_delay_in),
    .delay_out         (s6_delay_out),
    .mem_write_enable  (d6_write_enable),
    .mem_write_address (d6_write_address),
    .mem_write_word    (d6_write_word),
    .mem_read_enable   (d6_read_enable),
    .mem_read_address  (d6_read_address),
    .mem_read_word     (d6_read_word)
  );

  ifft_sram_2p #(.DEPTH(32), .WIDTH(46), .GATED(1'b1)) u_sram_d6 (
    .clock_enable  (gate_enable),
    .test_enable   (scan_en),
    .write_clk     (clk_core),
    .write_enable  (d6_write_enable),
    .write_address (d6_write_address),
    .write_data    ({14'd0, d6_write_word}),
    .read_clk      (clk_core),
    .read_enable   (d6_read_enable),
    .read_address  (d6_read_address),
    .read_data     ({d6_read_unused, d6_read_word})
  );

  // ---------------------------------------------------------------------------
  // Pair 4: W256 multiplier, stages 7 and 8
  // ---------------------------------------------------------------------------

  logic [15:0]            w256_cos;
  logic [15:0]            w256_sin;
  logic                   w256_real;
  logic [SAMPLE_BITS-1:0] m4_out;
  logic                   m4_saturated;
  logic [SAMPLE_BITS-1:0] s7_out;
  logic [SAMPLE_BITS-1:0] s7_delay_in;
  logic [SAMPLE_BITS-1:0] s7_delay_out;
  logic                   s7_saturated;
  logic [SAMPLE_BITS-1:0] s8_out;
  logic [SAMPLE_BITS-1:0] s8_delay_in;
  logic [SAMPLE_BITS-1:0] s8_delay_out;
  logic                   s8_saturated;
  logic                   d7_write_enable;
  logic [5:0]             d7_write_address;
  logic [31:0]            d7_write_word;
  logic                   d7_read_enable;
  logic [5:0]             d7_read_address;
  logic [31:0]            d7_read_word;
  logic [31:0]            d7_read_unused;
  logic                   d8_write_enable;
  logic [5:0]             d8_write_address;
  logic [63:0]            d8_write_word;
  logic                   d8_read_enable;
  logic [5:0]             d8_read_address;
  logic [63:0]            d8_read_word;

  ifft_fft_twiddle #(.PAIR(4), .LAG(LAG_S6)) u_twiddle_w256 (
    .clk           (clk_pair4),
    .rst           (core_rst),
    .segment_table (segment_table),
    .twiddle_cos   (w256_cos),
    .twiddle_sin   (w256_sin),
    .twiddle_real  (w256_real)
  );

  ifft_fft_multiplier #(.WIDTH(W)) u_multiplier_w256 (
    .clk          (clk_pair4),
    .in_sample    (s6_out),
    .twiddle_cos  (w256_cos),
    .twiddle_sin  (w256_sin),
    .twiddle_real (w256_real),
    .out_sample   (m4_out),
    .saturated    (m4_saturated)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(7), .LAG(LAG_M4)) u_stage7 (
    .clk           (clk_pair4),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (m4_out),
    .delay_out     (s7_delay_out),
    .delay_in      (s7_delay_in),
    .out_sample    (s7_out),
    .saturated     (s7_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (64),
    .LANES       (1),
    .SINGLE_PORT (1'b0)
  ) u_delay7 (
    .clk               (clk_pair4),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s7_delay_in),
    .delay_out         (s7_delay_out),
    .mem_write_enable  (d7_write_enable),
    .mem_write_address (d7_write_address),
    .mem_write_word    (d7_write_word),
    .mem_read_enable   (d7_read_enable),
    .mem_read_address  (d7_read_address),
    .mem_read_word     (d7_read_word)
  );

  ifft_sram_2p #(.DEPTH(64), .WIDTH(64), .GATED(1'b1)) u_sram_d7 (
    .clock_enable  (gate_enable),
    .test_enable   (scan_en),
    .write_clk     (clk_core),
    .write_enable  (d7_write_enable),
    .write_address (d7_write_address),
    .write_data    ({32'd0, d7_write_word}),
    .read_clk      (clk_core),
    .read_enable   (d7_read_enable),
    .read_address  (d7_read_address),
    .read_data     ({d7_read_unused, d7_read_word})
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(8), .LAG(LAG_S7)) u_stage8 (
    .clk           (clk_pair4),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (s7_out),
    .delay_out     (s8_delay_out),
    .delay_in      (s8_delay_in),
    .out_sample    (s8_out),
    .saturated     (s8_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (128),
    .LANES       (2),
    .SINGLE_PORT (1'b0)
  ) u_delay8 (
    .clk               (clk_pair4),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s8_delay_in),
    .delay_out         (s8_delay_out),
    .mem_write_enable  (d8_write_enable),
    .mem_write_address (d8_write_address),
    .mem_write_word    (d8_write_word),
    .mem_read_enable   (d8_read_enable),
    .mem_read_address  (d8_read_address),
    .mem_read_word     (d8_read_word)
  );

  ifft_sram_2p #(.DEPTH(64), .WIDTH(64), .GATED(1'b1)) u_sram_d8 (
    .clock_enable  (gate_enable),
    .test_enable   (scan_en),
    .write_clk     (clk_core),
    .write_enable  (d8_write_enable),
    .write_address (d8_write_address),
    .write_data    (d8_write_word),
    .read_clk      (clk_core),
    .read_enable   (d8_read_enable),
    .read_address  (d8_read_address),
    .read_data     (d8_read_word)
  );

  // ---------------------------------------------------------------------------
  // Pair 5: W1024 multiplier, stages 9 and 10
  // ---------------------------------------------------------------------------

  logic [15:0]            w1024_cos;
  logic [15:0]            w1024_sin;
  logic                   w1024_real;
  logic [SAMPLE_BITS-1:0] m5_out;
  logic                   m5_saturated;
  logic [SAMPLE_BITS-1:0] s9_out;
  logic [SAMPLE_BITS-1:0] s9_delay_in;
  logic [SAMPLE_BITS-1:0] s9_delay_out;
  logic                   s9_saturated;
  logic [SAMPLE_BITS-1:0] s10_out;
  logic [SAMPLE_BITS-1:0] s10_delay_in;
  logic [SAMPLE_BITS-1:0] s10_delay_out;
  logic                   s10_saturated;
  logic                   d9_write_enable;
  logic [6:0]             d9_write_address;
  logic [63:0]            d9_write_word;
  logic                   d9_read_enable;
  logic [6:0]             d9_read_address;
  logic [63:0]            d9_read_word;
  logic                   d10_write_enable;
  logic [7:0]             d10_write_address;
  logic [63:0]            d10_write_word;
  logic                   d10_read_enable;
  logic [7:0]             d10_read_address;
  logic [63:0]            d10_read_word;

  ifft_fft_twiddle #(.PAIR(5), .LAG(LAG_S8)) u_twiddle_w1024 (
    .clk           (clk_pair5),
    .rst           (core_rst),
    .segment_table (segment_table),
    .twiddle_cos   (w1024_cos),
    .twiddle_sin   (w1024_sin),
    .twiddle_real  (w1024_real)
  );

  ifft_fft_multiplier #(.WIDTH(W)) u_multiplier_w1024 (
    .clk          (clk_pair5),
    .in_sample    (s8_out),
    .twiddle_cos  (w1024_cos),
    .twiddle_sin  (w1024_sin),
    .twiddle_real (w1024_real),
    .out_sample   (m5_out),
    .saturated    (m5_saturated)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(9), .LAG(LAG_M5)) u_stage9 (
    .clk           (clk_pair5),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (m5_out),
    .delay_out     (s9_delay_out),
    .delay_in      (s9_delay_in),
    .out_sample    (s9_out),
    .saturated     (s9_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (256),
    .LANES       (2),
    .SINGLE_PORT (1'b1)
  ) u_delay9 (
    .clk               (clk_pair5),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s9_delay_in),
    .delay_out         (s9_delay_out),
    .mem_write_enable  (d9_write_enable),
    .mem_write_address (d9_write_address),
    .mem_write_word    (d9_write_word),
    .mem_read_enable   (d9_read_enable),
    .mem_read_address  (d9_read_address),
    .mem_read_word     (d9_read_word)
  );

  ifft_sram_1p #(.DEPTH(128), .WIDTH(64), .GATED(1'b1)) u_sram_d9 (
    .clk          (clk_core),
    .clock_enable (gate_enable),
    .test_enable  (scan_en),
    .enable       (d9_write_enable | d9_read_enable),
    .write_enable (d9_write_enable),
    .address      (d9_write_enable ? d9_write_address : d9_read_address),
    .write_data   (d9_write_word),
    .read_data    (d9_read_word)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(10), .LAG(LAG_S9)) u_stage10 (
    .clk           (clk_pair5),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (s9_out),
    .delay_out     (s10_delay_out),
    .delay_in      (s10_delay_in),
    .out_sample    (s10_out),
    .saturated     (s10_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (512),
    .LANES       (2),
    .SINGLE_PORT (1'b1)
  ) u_delay10 (
    .clk               (clk_pair5),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s10_delay_in),
    .delay_out         (s10_delay_out),
    .mem_write_enable  (d10_write_enable),
    .mem_write_address (d10_write_address),
    .mem_write_word    (d10_write_word),
    .mem_read_enable   (d10_read_enable),
    .mem_read_address  (d10_read_address),
    .mem_read_word     (d10_read_word)
  );

  ifft_sram_1p #(.DEPTH(256), .WIDTH(64), .GATED(1'b1)) u_sram_d10 (
    .clk          (clk_core),
    .clock_enable (gate_enable),
    .test_enable  (scan_en),
    .enable       (d10_write_enable | d10_read_enable),
    .write_enable (d10_write_enable),
    .address      (d10_write_enable ? d10_write_address : d10_read_address),
    .write_data   (d10_write_word),
    .read_data    (d10_read_word)
  );

  // ---------------------------------------------------------------------------
  // Pair 6: W4096 / W2048 multiplier, stages 11 and 12
  // ---------------------------------------------------------------------------

  logic [15:0]            w4096_cos;
  logic [15:0]            w4096_sin;
  logic                   w4096_real;
  logic                   tw_enable;
  logic                   tw_write_enable;
  logic [7:0]             tw_address;
  logic [63:0]            tw_write_word;
  logic [63:0]            tw_read_word;
  logic [SAMPLE_BITS-1:0] m6_out;
  logic                   m6_saturated;
  logic [SAMPLE_BITS-1:0] s11_out;
  logic [SAMPLE_BITS-1:0] s11_delay_in;
  logic [SAMPLE_BITS-1:0] s11_delay_out;
  logic                   s11_saturated;
  logic [SAMPLE_BITS-1:0] s12_out;
  logic [SAMPLE_BITS-1:0] s12_delay_in;
  logic [SAMPLE_BITS-1:0] s12_delay_out;
  logic                   s12_saturated;
  logic                   d11_write_enable;
  logic [7:0]             d11_write_address;
  logic [127:0]           d11_write_word;
  logic                   d11_read_enable;
  logic [7:0]             d11_read_address;
  logic [127:0]           d11_read_word;
  logic                   d12_write_enable;
  logic [8:0]             d12_write_address;
  logic [127:0]           d12_write_word;
  logic                   d12_read_enable;
  logic [8:0]             d12_read_address;
  logic [127:0]           d12_read_word;
  logic [127:0]           d12a_read_word;
  logic [127:0]           d12b_read_word;
  logic                   d12_read_bank_q;

  ifft_fft_twiddle_ram #(.LAG(LAG_S10)) u_twiddle_w4096 (
    .clk               (clk_core),
    .gated_clk         (clk_pair6),
    .rst               (core_rst),
    .segment_table     (segment_table),
    .core_phase        (core_phase),
    .adv_next          (adv_next),
    .ifft_advance      (ifft_advance),
    .run_core          (run_core),
    .fft_busy          (fft_alive),
    .tw_req            (tw_req),
    .ring_rst          (ring_rst),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .collision_clear   (twiddle_collision_clear),
    .twiddle_collision (twiddle_collision),
    .ram_enable        (tw_enable),
    .ram_write_enable  (tw_write_enable),
    .ram_address       (tw_address),
    .ram_write_data    (tw_write_word),
    .ram_read_data     (tw_read_word),
    .twiddle_cos       (w4096_cos),
    .twiddle_sin       (w4096_sin),
    .twiddle_real      (w4096_real)
  );

  ifft_sram_1p #(.DEPTH(256), .WIDTH(64)) u_sram_tw (
    .clk          (clk_core),
    .enable       (tw_enable),
    .write_enable (tw_write_enable),
    .address      (tw_address),
    .write_data   (tw_write_word),
    .read_data    (tw_read_word)
  );

  ifft_fft_multiplier #(.WIDTH(W)) u_multiplier_w4096 (
    .clk          (clk_pair6),
    .in_sample    (s10_out),
    .twiddle_cos  (w4096_cos),
    .twiddle_sin  (w4096_sin),
    .twiddle_real (w4096_real),
    .out_sample   (m6_out),
    .saturated    (m6_saturated)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(11), .LAG(LAG_M6)) u_stage11 (
    .clk           (clk_pair6),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (m6_out),
    .delay_out     (s11_delay_out),
    .delay_in      (s11_delay_in),
    .out_sample    (s11_out),
    .saturated     (s11_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (1024),
    .LANES       (4),
    .SINGLE_PORT (1'b1)
  ) u_delay11 (
    .clk               (clk_pair6),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s11_delay_in),
    .delay_out         (s11_delay_out),
    .mem_write_enable  (d11_write_enable),
    .mem_write_address (d11_write_address),
    .mem_write_word    (d11_write_word),
    .mem_read_enable   (d11_read_enable),
    .mem_read_address  (d11_read_address),
    .mem_read_word     (d11_read_word)
  );

  ifft_sram_1p #(.DEPTH(256), .WIDTH(128), .GATED(1'b1)) u_sram_d11 (
    .clk          (clk_core),
    .clock_enable (gate_enable),
    .test_enable  (scan_en),
    .enable       (d11_write_enable | d11_read_enable),
    .write_enable (d11_write_enable),
    .address      (d11_write_enable ? d11_write_address : d11_read_address),
    .write_data   (d11_write_word),
    .read_data    (d11_read_word)
  );

  ifft_fft_stage #(.WIDTH(W), .STAGE(12), .LAG(LAG_S11)) u_stage12 (
    .clk           (clk_pair6),
    .rst           (core_rst),
    .segment_table (segment_table),
    .in_sample     (s11_out),
    .delay_out     (s12_delay_out),
    .delay_in      (s12_delay_in),
    .out_sample    (s12_out),
    .saturated     (s12_saturated)
  );

  ifft_fft_delay_sram #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .DELAY       (2048),
    .LANES       (4),
    .SINGLE_PORT (1'b1)
  ) u_delay12 (
    .clk               (clk_pair6),
    .rst               (core_rst),
    .advance           (ifft_advance),
    .delay_in          (s12_delay_in),
    .delay_out         (s12_delay_out),
    .mem_write_enable  (d12_write_enable),
    .mem_write_address (d12_write_address),
    .mem_write_word    (d12_write_word),
    .mem_read_enable   (d12_read_enable),
    .mem_read_address  (d12_read_address),
    .mem_read_word     (d12_read_word)
  );

  // Words 0-255 in d12a, 256-511 in d12b. A write and a read never share a
  // cycle, so each macro sees at most one access.
  ifft_sram_1p #(.DEPTH(256), .WIDTH(128), .GATED(1'b1)) u_sram_d12a (
    .clk          (clk_core),
    .clock_enable (gate_enable),
    .test_enable  (scan_en),
    .enable       ((d12_write_enable & ~d12_write_address[8]) | (d12_read_enable & ~d12_read_address[8])),
    .write_enable (d12_write_enable),
    .address      (d12_write_enable ? d12_write_address[7:0] : d12_read_address[7:0]),
    .write_data   (d12_write_word),
    .read_data    (d12a_read_word)
  );

  ifft_sram_1p #(.DEPTH(256), .WIDTH(128), .GATED(1'b1)) u_sram_d12b (
    .clk          (clk_core),
    .clock_enable (gate_enable),
    .test_enable  (scan_en),
    .enable       ((d12_write_enable & d12_write_address[8]) | (d12_read_enable & d12_read_address[8])),
    .write_enable (d12_write_enable),
    .address      (d12_write_enable ? d12_write_address[7:0] : d12_read_address[7:0]),
    .write_data   (d12_write_word),
    .read_data    (d12b_read_word)
  );

  always_ff @(posedge clk_pair6) begin
    if (d12_read_enable) begin
      d12_read_bank_q <= d12_read_address[8];
    end
  end

  assign d12_read_word = d12_read_bank_q ? d12b_read_word : d12a_read_word;

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  // Fillers and the empty pipeline after reset have real = 0 and never raise
  // y_valid.
  assign y_valid  = ifft_advance & out_real_q;
  assign y_first  = y_valid & out_first_q;
  assign y_last   = y_valid & out_last_q;
  assign y_sample = s12_out;
  assign y_cmd    = cmd_q[out_symbol_segment_q];

  // ---------------------------------------------------------------------------
  // Saturation flag
  // ---------------------------------------------------------------------------

  logic [16:0] saturation_events;

  assign saturation_events = {s1_saturated, s2_saturated, s3_saturated, s4_saturated,
                              s5_saturated, s6_saturated, s7_saturated, s8_saturated,
                              s9_saturated, s10_saturated, s11_saturated, s12_saturated,
                              m2_saturated, m3_saturated, m4_saturated, m5_saturated,
                              m6_saturated};

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ifft_saturation <= 1'b0;
    end else if (ifft_saturation_clear) begin
      ifft_saturation <= 1'b0;
    end else if (ifft_advance && saturation_events != '0) begin
      ifft_saturation <= 1'b1;
    end
  end

endmodule
