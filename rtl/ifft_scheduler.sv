// -----------------------------------------------------------------------------
// ifft_scheduler.sv   Carrier symbol ordering and command issue
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ifft_scheduler (
  input  logic                   clk_div4,
  input  logic                   div4_rst,
  input  logic                   scan_en,
  // The stream bits and the padding of each slot are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [`DESC_WIDTH-1:0] desc_flat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   commit_req,
  output logic                   commit_ack,
  input  logic                   run_div4,
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [`CMD_WIDTH-1:0]  cmd,
  output logic                   cmd_more,
  output logic [15:0]            flush_timeout
);

  localparam int SLOTS = `DESC_SLOTS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_ISSUE,
    STATE_PRODUCT,
    STATE_OFFER
  } state_t;

  // ---------------------------------------------------------------------------
  // Commit handshake
  // ---------------------------------------------------------------------------

  logic   commit_sync;
  logic   commit_ack_q;
  logic   commit_take;
  logic   run_q;
  logic   restart;
  state_t state_q;

  ifft_sync_bit u_commit_sync (
    .clk (clk_div4),
    .rst (div4_rst),
    .d   (commit_req),
    .q   (commit_sync)
  );

  // A commit is taken only between commands, so a command that is being
  // built never mixes two descriptor sets.
  assign commit_take = commit_sync && !commit_ack_q
                       && (state_q == STATE_IDLE || state_q == STATE_OFFER);

  assign restart = (run_div4 && !run_q) || (commit_take && !run_div4);

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      commit_ack_q <= 1'b0;
      run_q        <= 1'b0;
    end else begin
      run_q <= run_div4;
      if (commit_take) begin
        commit_ack_q <= 1'b1;
      end else if (!commit_sync) begin
        commit_ack_q <= 1'b0;
      end
    end
  end

  assign commit_ack = commit_ack_q;

  // ---------------------------------------------------------------------------
  // Descriptor shadows
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] enable_q;
  logic [SLOTS-1:0] size_q;
  logic [SLOTS-1:0] lte_dc_q;
  logic [4:0]       symbols_per_half_q [SLOTS];
  logic [11:0]      active_count_q     [SLOTS];
  logic [9:0]       cp_normal_q        [SLOTS];
  logic [9:0]       cp_long_q          [SLOTS];
  logic [11:0]      scaling_q          [SLOTS];
  logic [31:0]      ramp_step_q        [SLOTS];
  logic [31:0]      phase_inc_q        [SLOTS];
  logic [15:0]      flush_timeout_q;

  logic [`DESC_SLOT_BITS-1:0] desc_slot [SLOTS];
  logic                       shadow_clk;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      desc_slot[c] = desc_flat[`DESC_SLOT_BITS*c +: `DESC_SLOT_BITS];
    end
  end

  ifft_clock_gate u_cg_shadow (
    .clk         (clk_div4),
    .enable      (commit_take),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      enable_q[c]           <= desc_slot[c][`DESC_ENABLE];
      size_q[c]             <= desc_slot[c][`DESC_SIZE];
      lte_dc_q[c]           <= desc_slot[c][`DESC_LTE_DC];
      symbols_per_half_q[c] <= desc_slot[c][`DESC_SYMBOLS_PER_HALF];
      active_count_q[c]     <= desc_slot[c][`DESC_ACTIVE_COUNT];
      cp_normal_q[c]        <= desc_slot[c][`DESC_CP_NORMAL];
      cp_long_q[c]          <= desc_slot[c][`DESC_CP_LONG];
      scaling_q[c]          <= desc_slot[c][`DESC_SCALING];
      ramp_step_q[c]        <= desc_slot[c][`DESC_RAMP_STEP];
      phase_inc_q[c]        <= desc_slot[c][`DESC_PHASE_INC];
    end
    flush_timeout_q <= desc_flat[`DESC_FLUSH_TIMEOUT];
  end

  assign flush_timeout = flush_timeout_q;

  // ---------------------------------------------------------------------------
  // Search for the earliest slot
  // ---------------------------------------------------------------------------

  // next_start is in units of 1/122.88 MHz and orders the slots; position
  // counts carrier samples from the subframe start for the precompensation.
  logic [16:0]      next_start_q [SLOTS];
  logic [17:0]      position_q   [SLOTS];
  logic [4:0]       symbol_q     [SLOTS];
  logic [SLOTS-1:0] wrap_q;

  logic [2:0]  search_slot_q;
  logic [2:0]  best_slot_q;
  logic        best_found_q;
  logic [17:0] best_key_q;
  logic [17:0] search_key;
  logic        search_better;

  assign search_key    = {wrap_q[search_slot_q], next_start_q[search_slot_q]};
  assign search_better = enable_q[search_slot_q] && (!best_found_q || search_key < best_key_q);

  // ---------------------------------------------------------------------------
  // Issue step for the chosen slot
  // ---------------------------------------------------------------------------

  logic [4:0]       issue_symbol;
  logic [4:0]       issue_symbols_per_half;
  logic             issue_size;
  logic             issue_long;
  logic [9:0]       issue_cp_len;
  logic [16:0]      issue_duration;
  logic [17:0]      issue_points;
  logic [17:0]      issue_start;
  logic [5:0]       issue_symbol_next;
  logic             issue_subframe_end;
  logic [SLOTS-1:0] issue_wrap;

  assign issue_symbol           = symbol_q[best_slot_q];
  assign issue_symbols_per_half = symbols_per_half_q[best_slot_q];
  assign issue_size             = size_q[best_slot_q];

  assign issue_long   = (issue_symbol == 5'd0) || (issue_symbol == issue_symbols_per_half);
  assign issue_cp_len = issue_long ? cp_long_q[best_slot_q] : cp_normal_q[best_slot_q];

  assign issue_duration = issue_size ? 17'd4096 + 17'(issue_cp_len)
                                     : 17'd8192 + 17'({issue_cp_len, 2'b00});
  assign issue_points   = issue_size ? 18'd4096 : 18'd2048;
  assign issue_start    = position_q[best_slot_q] + 18'(issue_cp_len);

  assign issue_symbol_next  = 6'(issue_symbol) + 6'd1;
  assign issue_subframe_end = issue_symbol_next == {issue_symbols_per_half, 1'b0};

  always_comb begin
    issue_wrap = wrap_q;
    if (issue_subframe_end) begin
      issue_wrap[best_slot_q] = 1'b1;
    end
    if ((issue_wrap | ~enable_q) == {SLOTS{1'b1}}) begin
      issue_wrap = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_div4) begin
    if (restart) begin
      for (int c = 0; c < SLOTS; c++) begin
        next_start_q[c] <= '0;
        position_q[c]   <= '0;
        symbol_q[c]     <= '0;
      end
      wrap_q <= '0;
    end else if (state_q == STATE_ISSUE) begin
      if (issue_subframe_end) begin
        next_start_q[best_slot_q] <= '0;
        position_q[best_slot_q]   <= '0;
        symbol_q[best_slot_q]     <= '0;
      end else begin
        next_start_q[best_slot_q] <= next_start_q[best_slot_q] + issue_duration;
        position_q[best_slot_q]   <= issue_start + issue_points;
        symbol_q[best_slot_q]     <= issue_symbol_next[4:0];
      end
      wrap_q <= issue_wrap;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        cmd_valid_q;
  logic [17:0] product_position_q;
  logic [31:0] product_increment_q;

  always_ff @(posedge clk_div4) begin
    if (div4_rst || !run_div4) begin
      state_q     <= STATE_IDLE;
      cmd_valid_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (run_q && !commit_take) begin
            state_q <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          if (search_slot_q == 3'(SLOTS - 1) && (best_found_q || search_better)) begin
            state_q <= STATE_ISSUE;
          end else if (search_slot_q == 3'(SLOTS - 1)) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_ISSUE: begin
          state_q <= STATE_PRODUCT;
        end
        STATE_PRODUCT: begin
          if (product_position_q == '0) begin
            state_q     <= STATE_OFFER;
            cmd_valid_q <= 1'b1;
          end
        end
        STATE_OFFER: begin
          if (cmd_ready) begin
            state_q     <= STATE_IDLE;
            cmd_valid_q <= 1'b0;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_div4) begin
    if (state_q == STATE_SEARCH) begin
      search_slot_q <= search_slot_q + 3'd1;
      if (search_better) begin
        best_slot_q  <= search_slot_q;
        best_key_q   <= search_key;
        best_found_q <= 1'b1;
      end
    end else begin
      search_slot_q <= '0;
      best_found_q  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Command fields and precompensation phase
  // ---------------------------------------------------------------------------

  logic [2:0]  cmd_slot_q;
  logic [4:0]  cmd_symbol_q;
  logic        cmd_size_q;
  logic [11:0] cmd_active_q;
  logic        cmd_lte_dc_q;
  logic [9:0]  cmd_cp_len_q;
  logic [11:0] cmd_scaling_q;
  logic [31:0] cmd_ramp_step_q;
  logic [31:0] cmd_precomp_q;
  logic        issue_clk;

  ifft_clock_gate u_cg_issue (
    .clk         (clk_div4),
    .enable      (state_q == STATE_ISSUE),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    cmd_slot_q      <= best_slot_q;
    cmd_symbol_q    <= issue_symbol;
    cmd_size_q      <= issue_size;
    cmd_active_q    <= active_count_q[best_slot_q];
    cmd_lte_dc_q    <= lte_dc_q[best_slot_q];
    cmd_cp_len_q    <= issue_cp_len;
    cmd_scaling_q   <= scaling_q[best_slot_q];
    cmd_ramp_step_q <= ramp_step_q[best_slot_q];
  end

  // The precompensation -f * pos is built by shift and subtract, one bit of
  // pos per cycle, because a command is needed only once per symbol.
  always_ff @(posedge clk_div4) begin
    if (state_q == STATE_ISSUE) begin
      cmd_precomp_q       <= '0;
      product_position_q  <= issue_start;
      product_increment_q <= phase_inc_q[best_slot_q];
    end else if (state_q == STATE_PRODUCT) begin
      if (product_position_q[0]) begin
        cmd_precomp_q <= cmd_precomp_q - product_increment_q;
      end
      product_position_q  <= product_position_q >> 1;
      product_increment_q <= product_increment_q << 1;
    end
  end

  always_comb begin
    cmd                 = '0;
    cmd[`CMD_SLOT]      = cmd_slot_q;
    cmd[`CMD_SYMBOL]    = cmd_symbol_q;
    cmd[`CMD_SIZE]      = cmd_size_q;
    cmd[`CMD_ACTIVE]    = cmd_active_q;
    cmd[`CMD_LTE_DC]    = cmd_lte_dc_q;
    cmd[`CMD_CP_LEN]    = cmd_cp_len_q;
    cmd[`CMD_SCALING]   = cmd_scaling_q;
    cmd[`CMD_RAMP_STEP] = cmd_ramp_step_q;
    cmd[`CMD_PRECOMP]   = cmd_precomp_q;
  end

  // Gated with run so that no command is taken in the cycle in which run has
  // already fallen and the offer is being withdrawn.
  assign cmd_valid = cmd_valid_q && run_div4;

  // With run set and a slot enabled every search finds a slot, so more
  // commands follow; with run clear the loader holds the only ones.
  assign cmd_more = run_div4 && enable_q != '0;

endmodule
