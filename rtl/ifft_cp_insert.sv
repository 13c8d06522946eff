// -----------------------------------------------------------------------------
// ifft_cp_insert.sv   Output buffer and cyclic prefix reader
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ifft_cp_insert #(
  parameter int IFFT_WIDTH = 16
) (
  input  logic                    clk_core,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic [1:0]              core_phase,
  input  logic                    y_valid,
  input  logic [2*IFFT_WIDTH-1:0] y_sample,
  input  logic                    y_first,
  input  logic                    y_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [`CMD_WIDTH-1:0]   y_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    out_space,
  input  logic                    out_advance,
  output logic                    cp_valid,
  output logic [31:0]             cp_sample,
  output logic                    cp_first,
  output logic                    cp_last,
  output logic [`CMD_WIDTH-1:0]   cp_cmd
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int         BUFFER_WORDS = 1280;
  localparam int         SHIFT        = 16 - IFFT_WIDTH;
  localparam logic [1:0] WRITE_PHASE  = 2'd0;
  localparam logic [1:0] READ_PHASE   = 2'd1;

  // The IFFT samples out_space at the end of core_phase 2. The count behind
  // it misses the words completed from core_phase 1 of that period to the end
  // of the next one, which is two at most.
  localparam int SPACE_LIMIT = BUFFER_WORDS - 2;

  function automatic logic [10:0] next_word(input logic [10:0] index);
    return (index == 11'(BUFFER_WORDS - 1)) ? 11'd0 : index + 11'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [31:0] y_word;
  logic [1:0]  pack_lane;
  logic [1:0]  pack_lane_q;
  logic [31:0] pack_q [3];
  logic [10:0] pack_index_q;
  logic        word_done;

  assign y_i       = 16'(y_sample[IFFT_WIDTH-1:0]) << SHIFT;
  assign y_q       = 16'(y_sample[2*IFFT_WIDTH-1:IFFT_WIDTH]) << SHIFT;
  assign y_word    = {y_q, y_i};
  assign pack_lane = y_first ? 2'd0 : pack_lane_q;
  assign word_done = y_valid & (pack_lane == 2'd3);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pack_lane_q  <= 2'd0;
      pack_index_q <= 11'd0;
    end else if (y_valid) begin
      pack_lane_q <= pack_lane + 2'd1;
      if (word_done) begin
        pack_index_q <= next_word(pack_index_q);
      end
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_q;

    ifft_clock_gate u_cg_lane (
      .clk         (clk_core),
      .enable      (y_valid & (pack_lane == 2'(lane))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= y_word;
    end

    assign pack_q[lane] = lane_q;
  end

  // hold register, written to the SRAM at WRITE_PHASE
  logic         hold_clk;
  logic [127:0] hold_data_q;
  logic [10:0]  hold_index_q;
  logic         hold_last_q;
  logic         hold_valid_q;
  logic         write_go;

  ifft_clock_gate u_cg_hold (
    .clk         (clk_core),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q  <= {y_word, pack_q[2], pack_q[1], pack_q[0]};
    hold_index_q <= pack_index_q;
    hold_last_q  <= y_last;
  end

  assign write_go = hold_valid_q & (core_phase == WRITE_PHASE);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      hold_valid_q <= 1'b0;
    end else if (word_done) begin
      hold_valid_q <= 1'b1;
    end else if (write_go) begin
      hold_valid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol queue
  // ---------------------------------------------------------------------------

  // One entry per symbol from its first IFFT sample until the reader has
  // finished its main pass. Pointers carry one extra bit to tell full from
  // empty. done_pointer passes an entry once its last word is in the SRAM.
  logic [2:0]  push_pointer_q;
  logic [2:0]  done_pointer_q;
  logic [2:0]  read_pointer_q;
  logic        push;
  logic        queue_full;

  logic [10:0] entry_tail_q  [4];
  logic [10:0] entry_base    [4];
  logic [2:0]  entry_slot    [4];
  logic [4:0]  entry_symbol  [4];
  logic        entry_size    [4];
  logic [9:0]  entry_cp_len  [4];
  logic [31:0] entry_ramp    [4];
  logic [31:0] entry_precomp [4];

  assign push       = y_valid & y_first;
  assign queue_full = (push_pointer_q - read_pointer_q) == 3'd4;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [10:0] base_q;
    logic [2:0]  slot_q;
    logic [4:0]  symbol_q;
    logic        size_q;
    logic [9:0]  cp_len_q;
    logic [31:0] ramp_q;
    logic [31:0] precomp_q;

    ifft_clock_gate u_cg_entry (
      .clk         (clk_core),
      .enable      (push & (push_pointer_q[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_q    <= pack_index_q;
      slot_q    <= y_cmd[`CMD_SLOT];
      symbol_q  <= y_cmd[`CMD_SYMBOL];
      size_q    <= y_cmd[`CMD_SIZE];
      cp_len_q  <= y_cmd[`CMD_CP_LEN];
      ramp_q    <= y_cmd[`CMD_RAMP_STEP];
      precomp_q <= y_cmd[`CMD_PRECOMP];
    end

    assign entry_base[entry]    = base_q;
    assign entry_slot[entry]    = slot_q;
    assign entry_symbol[entry]  = symbol_q;
    assign entry_size[entry]    = size_q;
    assign entry_cp_len[entry]  = cp_len_q;
    assign entry_ramp[entry]    = ramp_q;
    assign entry_precomp[entry] = precomp_q;
  end

  // Tail start (N - L) / 4 words after the base, modulo the buffer. It is
  // needed only once the whole symbol is written, so it takes two cycles.
  logic        tail_pending_q;
  logic [1:0]  tail_entry_q;
  logic [10:0] tail_base_q;
  logic [10:0] tail_offset_q;
  logic [11:0] tail_sum;
  logic [10:0] tail_index;

  assign tail_sum   = {1'b0, tail_base_q} + {1'b0, tail_offset_q};
  assign tail_index = (tail_sum >= 12'(BUFFER_WORDS)) ? 11'(tail_sum - 12'(BUFFER_WORDS))
                                                      : tail_sum[10:0];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tail_pending_q <= 1'b0;
    end else begin
      tail_pending_q <= push;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      tail_entry_q  <= push_pointer_q[1:0];
      tail_base_q   <= pack_index_q;
      tail_offset_q <= (y_cmd[`CMD_SIZE] ? 11'd1024 : 11'd512) - 11'(y_cmd[`CMD_CP_LEN] >> 2);
    end
    if (tail_pending_q) begin
      entry_tail_q[tail_entry_q] <= tail_index;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      push_pointer_q <= 3'd0;
      done_pointer_q <= 3'd0;
    end else begin
      if (push) begin
        push_pointer_q <= push_pointer_q + 3'd1;
      end
      if (write_go && hold_last_q) begin
        done_pointer_q <= done_pointer_q + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------

  // Every symbol is read as its CP tail words followed by all of its words.
  // rd_count_q holds the words left in the current pass, minus one.
  logic        rd_active_q;
  logic        rd_tail_q;
  logic        rd_first_q;
  logic [10:0] rd_index_q;
  logic [9:0]  rd_count_q;
  logic [1:0]  rd_entry;
  logic        rd_start;
  logic        rd_pass_end;
  logic        read_go;
  logic        next_valid_q;
  logic        next_pop;

  assign rd_entry    = read_pointer_q[1:0];
  assign rd_start    = ~rd_active_q & (done_pointer_q != read_pointer_q);
  assign rd_pass_end = (rd_count_q == 10'd0);
  assign read_go     = rd_active_q & (core_phase == READ_PHASE) & (~next_valid_q | next_pop);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rd_active_q    <= 1'b0;
      rd_tail_q      <= 1'b0;
      rd_first_q     <= 1'b0;
      read_pointer_q <= 3'd0;
    end else if (rd_start) begin
      rd_active_q <= 1'b1;
      rd_first_q  <= 1'b1;
      rd_tail_q   <= (entry_cp_len[rd_entry] != 10'd0);
    end else if (read_go) begin
      rd_first_q <= 1'b0;
      if (rd_pass_end) begin
        rd_tail_q <= 1'b0;
        if (!rd_tail_q) begin
          rd_active_q    <= 1'b0;
          read_pointer_q <= read_pointer_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_start) begin
      if (entry_cp_len[rd_entry] != 10'd0) begin
        rd_index_q <= entry_tail_q[rd_entry];
        rd_count_q <= 10'(entry_cp_len[rd_entry] >> 2) - 10'd1;
      end else begin
        rd_index_q <= entry_base[rd_entry];
        rd_count_q <= entry_size[rd_entry] ? 10'd1023 : 10'd511;
      end
    end else if (read_go) begin
      if (rd_pass_end) begin
        rd_index_q <= entry_base[rd_entry];
        rd_count_q <= entry_size[rd_entry] ? 10'd1023 : 10'd511;
      end else begin
        rd_index_q <= next_word(rd_index_q);
        rd_count_q <= rd_count_q - 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer occupancy
  // ---------------------------------------------------------------------------

  // A word is counted from the cycle it completes in the packer until its
  // main-pass read. Tail reads leave the count alone.
  logic [10:0] occupied_q;
  logic        word_freed;
  logic        out_space_q;

  assign word_freed = read_go & ~rd_tail_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      occupied_q <= 11'd0;
    end else if (word_done && !word_freed) begin
      occupied_q <= occupied_q + 11'd1;
    end else if (!word_done && word_freed) begin
      occupied_q <= occupied_q - 11'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      out_space_q <= 1'b0;
    end else begin
      out_space_q <= (occupied_q <= 11'(SPACE_LIMIT)) & ~queue_full;
    end
  end

  assign out_space = out_space_q;

  // ---------------------------------------------------------------------------
  // Output buffer SRAMs
  // ---------------------------------------------------------------------------

  // Word index bits [10:8] select the macro, bits [7:0] the address.
  logic [4:0]   sram_ce;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata [5];

  assign sram_addr = (core_phase == WRITE_PHASE) ? hold_index_q[7:0] : rd_index_q[7:0];

  assign sram_ce = (write_go ? 5'(5'd1 << hold_index_q[10:8]) : 5'd0)
                 | (read_go ? 5'(5'd1 << rd_index_q[10:8]) : 5'd0);

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_o0 (
    .clk          (clk_core),
    .enable       (sram_ce[0]),
    .write_enable (write_go),
    .address      (sram_addr),
    .write_data   (hold_data_q),
    .read_data    (sram_rdata[0])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_o1 (
    .clk          (clk_core),
    .enable       (sram_ce[1]),
    .write_enable (write_go),
    .address      (sram_addr),
    .write_data   (hold_data_q),
    .read_data    (sram_rdata[1])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_o2 (
    .clk          (clk_core),
    .enable       (sram_ce[2]),
    .write_enable (write_go),
    .address      (sram_addr),
    .write_data   (hold_data_q),
    .read_data    (sram_rdata[2])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_o3 (
    .clk          (clk_core),
    .enable       (sram_ce[3]),
    .write_enable (write_go),
    .address      (sram_addr),
    .write_data   (hold_data_q),
    .read_data    (sram_rdata[3])
  );

  ifft_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram_o4 (
    .clk          (clk_core),
    .enable       (sram_ce[4]),
    .write_enable (write_go),
    .address      (sram_addr),
    .write_data   (hold_data_q),
    .read_data    (sram_rdata[4])
  );

  // ---------------------------------------------------------------------------
  // Prefetch word
  // ---------------------------------------------------------------------------

  // Read data is valid only in the cycle after the read, so it is captured
  // there. A read is issued only when this register will be free by then.
  logic         land_q;
  logic [2:0]   land_macro_q;
  logic         land_first_q;
  logic         land_last_q;
  logic [1:0]   land_entry_q;
  logic         next_clk;
  logic [127:0] next_data_q;
  logic         next_first_q;
  logic         next_last_q;
  logic [1:0]   next_entry_q;
  logic [127:0] land_data;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      land_q <= 1'b0;
    end else begin
      land_q <= read_go;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_go) begin
      land_macro_q <= rd_index_q[10:8];
      land_first_q <= rd_first_q;
      land_last_q  <= ~rd_tail_q & rd_pass_end;
      land_entry_q <= rd_entry;
    end
  end

  always_comb begin
    case (land_macro_q)
      3'd0:    land_data = sram_rdata[0];
      3'd1:    land_data = sram_rdata[1];
      3'd2:    land_data = sram_rdata[2];
      3'd3:    land_data = sram_rdata[3];
      default: land_data = sram_rdata[4];
    endcase
  end

  ifft_clock_gate u_cg_next (
    .clk         (clk_core),
    .enable      (land_q),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data_q  <= land_data;
    next_first_q <= land_first_q;
    next_last_q  <= land_last_q;
    next_entry_q <= land_entry_q;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      next_valid_q <= 1'b0;
    end else if (land_q) begin
      next_valid_q <= 1'b1;
    end else if (next_pop) begin
      next_valid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample emitter
  // ---------------------------------------------------------------------------

  // A word is taken only at the clk_core edge in the middle of a clk_div2
  // period in which out_advance is high, so lane 0 is always taken in the
  // second cycle of a moving clk_div2 period, and lane 1 in the first cycle of
  // the next one. The serializer pairs samples on this phase.
  logic         emit_clk;
  logic         emit_valid_q;
  logic [1:0]   emit_lane_q;
  logic         emit_last_word_q;
  logic [127:0] emit_data_q;
  logic         emit_first_q;
  logic         emit_last_q;
  logic         take;
  logic         load_slot;

  assign take          = out_advance & emit_valid_q;
  assign load_slot     = out_advance & ~core_phase[0] & (~emit_valid_q | (emit_lane_q == 2'd3));
  assign next_pop      = load_slot & next_valid_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      emit_valid_q     <= 1'b0;
      emit_lane_q      <= 2'd0;
      emit_last_word_q <= 1'b0;
      emit_first_q     <= 1'b0;
      emit_last_q      <= 1'b0;
    end else if (load_slot) begin
      emit_valid_q     <= next_valid_q;
      emit_lane_q      <= 2'd0;
      emit_last_word_q <= next_last_q;
      emit_first_q     <= next_valid_q & next_first_q;
      emit_last_q      <= 1'b0;
    end else if (take) begin
      emit_lane_q  <= emit_lane_q + 2'd1;
      emit_first_q <= 1'b0;
      emit_last_q  <= emit_last_word_q & (emit_lane_q == 2'd2);
    end
  end

  ifft_clock_gate u_cg_emit (
    .clk         (clk_core),
    .enable      (next_pop | take),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (next_pop) begin
      emit_data_q <= next_data_q;
    end else begin
      emit_data_q[95:0] <= emit_data_q[127:32];
    end
  end

  // symbol command, taken with the first word of each symbol
  logic [2:0]  cmd_slot_q;
  logic [4:0]  cmd_symbol_q;
  logic        cmd_size_q;
  logic [9:0]  cmd_cp_len_q;
  logic [31:0] cmd_ramp_q;
  logic [31:0] cmd_precomp_q;

  always_ff @(posedge clk_core) begin
    if (next_pop && next_first_q) begin
      cmd_slot_q    <= entry_slot[next_entry_q];
      cmd_symbol_q  <= entry_symbol[next_entry_q];
      cmd_size_q    <= entry_size[next_entry_q];
      cmd_cp_len_q  <= entry_cp_len[next_entry_q];
      cmd_ramp_q    <= entry_ramp[next_entry_q];
      cmd_precomp_q <= entry_precomp[next_entry_q];
    end
  end

  // Fields that the output side does not use are driven to zero.
  always_comb begin
    cp_cmd                 = '0;
    cp_cmd[`CMD_SLOT]      = cmd_slot_q;
    cp_cmd[`CMD_SYMBOL]    = cmd_symbol_q;
    cp_cmd[`CMD_SIZE]      = cmd_size_q;
    cp_cmd[`CMD_CP_LEN]    = cmd_cp_len_q;
    cp_cmd[`CMD_RAMP_STEP] = cmd_ramp_q;
    cp_cmd[`CMD_PRECOMP]   = cmd_precomp_q;
  end

  assign cp_valid  = emit_valid_q;
  assign cp_sample = emit_data_q[31:0];
  assign cp_first  = emit_first_q;
  assign cp_last   = emit_last_q;

endmodule
