// -----------------------------------------------------------------------------
// ifft_grid.sv   Ping-pong grid and bit-reversed IFFT feeder
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ifft_grid #(
  parameter int IFFT_WIDTH = 16
) (
  input  logic                  clk_core,
  input  logic                  clk_div4,
  input  logic                  core_rst,
  input  logic                  div4_rst,
  input  logic                  scan_en,
  input  logic [1:0]            core_phase,
  input  logic                  wr_en,
  input  logic [2:0]            wr_macro,
  input  logic [7:0]            wr_addr,
  input  logic [127:0]          wr_data,
  input  logic                  load_done,
  // Filler and reserved bits of a loaded command are always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [`CMD_WIDTH-1:0] load_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  load_half,
  output logic [1:0]            half_free,
  input  logic                  run_div4,
  input  logic [15:0]           flush_timeout,
  input  logic                  beat_seen,
  input  logic                  fft_busy,
  // The feeder follows adv_next, which gives a whole clk_div4 period of
  // notice; ifft_advance carries the same decision one period later.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  ifft_advance,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  adv_next,
  output logic                  feed_ready,
  output logic [31:0]           feed_sample,
  output logic                  feed_first,
  output logic [`CMD_WIDTH-1:0] feed_cmd,
  output logic                  filler_started,
  input  logic                  filler_started_clear
);

  localparam int NARROW     = 16 - IFFT_WIDTH;
  localparam int SLOT_BITS  = `CMD_ZERO + 1;

  // ---------------------------------------------------------------------------
  // Half ownership
  // ---------------------------------------------------------------------------

  // A half is owned by the feeder from load_done until its last word has been
  // consumed by the IFFT, and the loader writes it only while it is free.
  logic [1:0]           loaded_q;
  logic [1:0]           slot_clk;
  logic [SLOT_BITS-1:0] slot0_q;
  logic [SLOT_BITS-1:0] slot1_q;
  logic                 advance_q;
  logic                 cur_valid_q;
  logic                 cur_filler_q;
  logic                 cur_half_q;
  logic                 cur_first_q;
  logic                 cur_last_q;
  logic                 cur_done;

  assign cur_done = advance_q && cur_valid_q && cur_last_q && !cur_filler_q;

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      loaded_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (load_done && load_half == 1'(h)) begin
          loaded_q[h] <= 1'b1;
        end else if (cur_done && cur_half_q == 1'(h)) begin
          loaded_q[h] <= 1'b0;
        end
      end
    end
  end

  assign half_free = ~loaded_q;

  ifft_clock_gate u_cg_slot0 (
    .clk         (clk_div4),
    .enable      (load_done && !load_half),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[0])
  );

  ifft_clock_gate u_cg_slot1 (
    .clk         (clk_div4),
    .enable      (load_done && load_half),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[1])
  );

  always_ff @(posedge slot_clk[0]) begin
    slot0_q <= load_cmd[SLOT_BITS-1:0];
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_q <= load_cmd[SLOT_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Flush timer
  // ---------------------------------------------------------------------------

  logic [15:0] idle_count_q;
  logic        fft_busy_q;
  logic        timer_expired;

  // idle_count counts clk_div4 cycles since the loader last took a beat into
  // a symbol (beat_seen) and stops at its maximum.
  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      idle_count_q <= '0;
      fft_busy_q   <= 1'b0;
    end else begin
      fft_busy_q <= fft_busy;
      if (beat_seen) begin
        idle_count_q <= 16'd1;
      end else if (idle_count_q != 16'hFFFF) begin
        idle_count_q <= idle_count_q + 16'd1;
      end
    end
  end

  assign timer_expired = idle_count_q >= flush_timeout;

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  // The word read in period P is taken into the current word at the end of P
  // unless the current word is still waiting for the IFFT, in which case the
  // same read is issued again.
  logic       read_valid_q;
  logic       read_filler_q;
  logic       read_half_q;
  logic [9:0] read_word_q;
  logic       read_first_q;
  logic       read_last_q;

  logic       take;
  logic       read_consumed;
  logic       cur_valid_next;
  logic       cur_real_next;
  logic       filler_start;
  logic       boundary;
  logic       next_valid;
  logic       next_filler;
  logic       next_half;
  logic [9:0] next_word;

  assign take           = advance_q || !cur_valid_q;
  assign read_consumed  = take && read_valid_q;
  assign cur_valid_next = take ? read_valid_q : cur_valid_q;
  assign cur_real_next  = take ? read_valid_q && !read_filler_q : cur_valid_q && !cur_filler_q;

  // A filler starts only at a symbol boundary with no symbol loaded, while
  // the IFFT or the feeder holds part of a real symbol.
  assign filler_start = (cur_real_next || fft_busy_q) && (!run_div4 || timer_expired);

  always_comb begin
    next_word   = read_word_q;
    next_half   = read_half_q;
    next_filler = read_filler_q;
    next_valid  = read_valid_q;
    boundary    = !read_valid_q;
    if (read_consumed) begin
      if (read_last_q) begin
        boundary  = 1'b1;
        next_word = '0;
        next_half = read_filler_q ? read_half_q : !read_half_q;
      end else begin
        next_word = read_word_q + 10'd1;
      end
    end
    if (boundary) begin
      next_valid  = loaded_q[next_half] || filler_start;
      next_filler = !loaded_q[next_half];
    end
  end

  // ---------------------------------------------------------------------------
  // Filler flag
  // ---------------------------------------------------------------------------

  logic filler_started_q;

  always_ff @(posedge clk_div4) begin
    if (div4_rst || filler_started_clear) begin
      filler_started_q <= 1'b0;
    end else if (boundary && next_valid && next_filler) begin
      filler_started_q <= 1'b1;
    end
  end

  assign filler_started = filler_started_q;

  // ---------------------------------------------------------------------------
  // Address and lane mask of the next read
  // ---------------------------------------------------------------------------

  // Position p = 4t + i takes bin rev(p) = {rev2(i), rev(t)}: one address and
  // one lane for the whole word t, and sample i from macro {i[0], i[1]}.
  logic                 next_size;
  logic [11:0]          next_active;
  logic [12:0]          next_received;
  logic                 next_lte_dc;
  logic                 next_zero;
  logic [10:0]          next_half_count;
  logic [12:0]          lower_end;
  logic [12:0]          upper_begin;
  logic [12:0]          upper_end;
  logic [9:0]           reversed_large;
  logic [8:0]           reversed_small;
  logic [9:0]           next_reversed;
  logic [7:0]           next_address;
  logic [1:0]           next_lane;
  logic [11:0]          next_bin [4];
  logic [3:0]           next_mask;
  logic                 next_first;
  logic                 next_last;
  logic                 read_issue;

  assign next_size       = (next_half ? slot1_q[`CMD_SIZE] : slot0_q[`CMD_SIZE]) && !next_filler;
  assign next_active     = next_half ? slot1_q[`CMD_ACTIVE] : slot0_q[`CMD_ACTIVE];
  assign next_received   = next_half ? slot1_q[`CMD_RECEIVED] : slot0_q[`CMD_RECEIVED];
  assign next_lte_dc     = next_half ? slot1_q[`CMD_LTE_DC] : slot0_q[`CMD_LTE_DC];
  assign next_zero       = next_half ? slot1_q[`CMD_ZERO] : slot0_q[`CMD_ZERO];
  assign next_half_count = 11'(next_active >> 1);

  assign lower_end   = next_received > 13'(next_half_count)
                       ? next_received - 13'(next_half_count) + 13'(next_lte_dc)
                       : 13'd0;
  assign upper_begin = (next_size ? 13'd4096 : 13'd2048) - 13'(next_half_count);
  assign upper_end   = upper_begin + (next_received < 13'(next_half_count)
                                      ? next_received : 13'(next_half_count));

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      reversed_large[j] = next_word[9 - j];
    end
    for (int j = 0; j < 9; j++) begin
      reversed_small[j] = next_word[8 - j];
    end
  end

  assign next_reversed = next_size ? reversed_large : {1'b0, reversed_small};

  assign next_address = next_size ? next_reversed[9:2] : {1'b0, next_reversed[8:2]};
  assign next_lane    = next_reversed[1:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (next_size) begin
        next_bin[i] = {1'(i), 1'(i >> 1), next_reversed};
      end else begin
        next_bin[i] = {1'b0, 1'(i), 1'(i >> 1), next_reversed[8:0]};
      end
    end
    next_mask[0] = (next_bin[0] != 12'd0 || !next_lte_dc) && 13'(next_bin[0]) < lower_end;
    next_mask[2] = 13'(next_bin[2]) < lower_end;
    next_mask[1] = 13'(next_bin[1]) >= upper_begin && 13'(next_bin[1]) < upper_end;
    next_mask[3] = 13'(next_bin[3]) >= upper_begin && 13'(next_bin[3]) < upper_end;
    if (!next_valid || next_filler || next_zero) begin
      next_mask = '0;
    end
  end

  assign next_first = next_word == 10'd0;
  assign next_last  = next_word == (next_size ? 10'd1023 : 10'd511);
  assign read_issue = next_mask != 4'd0;

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      read_valid_q  <= 1'b0;
      read_filler_q <= 1'b0;
      read_half_q   <= 1'b0;
      read_word_q   <= '0;
    end else begin
      read_valid_q  <= next_valid;
      read_filler_q <= next_filler;
      read_half_q   <= next_half;
      read_word_q   <= next_word;
    end
  end

  always_ff @(posedge clk_div4) begin
    read_first_q <= next_first;
    read_last_q  <= next_last;
  end

  // ---------------------------------------------------------------------------
  // SRAM pin registers
  // ---------------------------------------------------------------------------

  // Address, write enable and data are clk_div4 flops held for a whole
  // period. The chip enable is a clk_core pulse in core_phase 2, so each
  // macro is accessed once, at the last clk_core edge before the clk_div4
  // edge that captures the read data.
  logic [7:0]   sram_ce_q;
  logic [7:0]   sram_we_q;
  logic [7:0]   sram_addr_q [8];
  logic [127:0] sram_wdata_q;
  logic [7:0]   sram_pulse_q;
  logic [127:0] sram_rdata [8];

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      sram_ce_q <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        sram_ce_q[g] <= (wr_en && wr_macro == 3'(g)) || (read_issue && next_half == 1'(g >> 2));
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    for (int g = 0; g < 8; g++) begin
      sram_we_q[g]   <= wr_en && wr_macro == 3'(g);
      sram_addr_q[g] <= (wr_en && wr_macro == 3'(g)) ? wr_addr : next_address;
    end
    sram_wdata_q <= wr_data;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sram_pulse_q <= '0;
    end else begin
      sram_pulse_q <= core_phase == 2'd1 ? sram_ce_q : 8'd0;
    end
  end

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g0 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[0]),
    .write_enable (sram_we_q[0]),
    .address      (sram_addr_q[0]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[0])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g1 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[1]),
    .write_enable (sram_we_q[1]),
    .address      (sram_addr_q[1]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[1])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g2 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[2]),
    .write_enable (sram_we_q[2]),
    .address      (sram_addr_q[2]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[2])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g3 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[3]),
    .write_enable (sram_we_q[3]),
    .address      (sram_addr_q[3]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[3])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g4 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[4]),
    .write_enable (sram_we_q[4]),
    .address      (sram_addr_q[4]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[4])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g5 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[5]),
    .write_enable (sram_we_q[5]),
    .address      (sram_addr_q[5]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[5])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g6 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[6]),
    .write_enable (sram_we_q[6]),
    .address      (sram_addr_q[6]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[6])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_g7 (
    .clk          (clk_core),
    .enable       (sram_pulse_q[7]),
    .write_enable (sram_we_q[7]),
    .address      (sram_addr_q[7]),
    .write_data   (sram_wdata_q),
    .read_data    (sram_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Read data: lane select, mask and input width
  // ---------------------------------------------------------------------------

  // Each sample takes one lane of one of its two candidate macros. The select
  // is kept one-hot per sample with the mask folded in, so a masked bin and
  // the undriven output of a macro that was not read both give zero.
  logic [7:0]   read_select_q [4];
  logic [31:0]  read_lane_word [4];
  logic [15:0]  read_i [4];
  logic [15:0]  read_q [4];
  logic [127:0] word_in;

  always_ff @(posedge clk_div4) begin
    for (int i = 0; i < 4; i++) begin
      read_select_q[i] <= next_mask[i] ? 8'(1) << {next_half, next_lane} : 8'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_lane_word[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if (read_select_q[i][j]) begin
          read_lane_word[i] = read_lane_word[i]
                              | sram_rdata[{1'(j >> 2), 1'(i), 1'(i >> 1)}][32*(j % 4) +: 32];
        end
      end
      read_i[i]           = 16'(signed'(read_lane_word[i][15:0]) >>> NARROW);
      read_q[i]           = 16'(signed'(read_lane_word[i][31:16]) >>> NARROW);
      word_in[32*i +: 32] = {read_q[i], read_i[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Current word and feed handshake
  // ---------------------------------------------------------------------------

  logic         word_clk;
  logic [127:0] cur_word_q;
  logic         feed_ready_q;

  // The word is captured on clk_core at the edge that ends core_phase 3. A
  // clk_div4 flop at that edge would race the macro, whose output goes
  // undefined at the same edge once its enable pulse has passed.
  logic word_load;

  assign word_load = take && core_phase == 2'd3;

  ifft_clock_gate u_cg_word (
    .clk         (clk_core),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    cur_word_q <= word_in;
  end

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      advance_q    <= 1'b0;
      cur_valid_q  <= 1'b0;
      cur_filler_q <= 1'b0;
      cur_half_q   <= 1'b0;
      feed_ready_q <= 1'b0;
    end else begin
      advance_q    <= adv_next;
      feed_ready_q <= (adv_next || !cur_valid_next) ? next_valid : cur_valid_next;
      if (take) begin
        cur_valid_q  <= read_valid_q;
        cur_filler_q <= read_filler_q;
        cur_half_q   <= read_half_q;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (take) begin
      cur_first_q <= read_first_q;
      cur_last_q  <= read_last_q;
    end
  end

  assign feed_ready = feed_ready_q;

  // ---------------------------------------------------------------------------
  // Serializer into clk_core
  // ---------------------------------------------------------------------------

  // The current word holds the word of this period from its first clk_core
  // cycle, so the sample is a plain selection by core_phase. ifft_fft
  // registers feed_sample with no logic in front of the flop.
  logic feed_first_q;

  always_comb begin
    case (core_phase)
      2'd0:    feed_sample = cur_word_q[31:0];
      2'd1:    feed_sample = cur_word_q[63:32];
      2'd2:    feed_sample = cur_word_q[95:64];
      default: feed_sample = cur_word_q[127:96];
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      feed_first_q <= 1'b0;
    end else begin
      feed_first_q <= core_phase == 2'd3 && adv_next
                      && (take ? read_valid_q && read_first_q : cur_valid_q && cur_first_q);
    end
  end

  assign feed_first = feed_first_q;

  // ---------------------------------------------------------------------------
  // Command of the current word
  // ---------------------------------------------------------------------------

  always_comb begin
    feed_cmd = '0;
    if (cur_filler_q) begin
      feed_cmd[`CMD_FILLER] = 1'b1;
    end else begin
      feed_cmd[SLOT_BITS-1:0] = cur_half_q ? slot1_q : slot0_q;
    end
  end

endmodule
