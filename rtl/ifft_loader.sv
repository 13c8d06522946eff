// -----------------------------------------------------------------------------
// ifft_loader.sv   Input stream matching and grid writes
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ifft_loader (
  input  logic                  clk_div4,
  input  logic                  div4_rst,
  input  logic                  scan_en,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [127:0]          s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [7:0]            s_axis_tuser,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic                  cmd_more,
  // The scheduler leaves received, zero and filler at 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [`CMD_WIDTH-1:0] cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  wr_en,
  output logic [2:0]            wr_macro,
  output logic [7:0]            wr_addr,
  output logic [127:0]          wr_data,
  output logic                  load_done,
  output logic [`CMD_WIDTH-1:0] load_cmd,
  output logic                  load_half,
  input  logic [1:0]            half_free,
  output logic                  beat_seen,
  output logic                  symbol_lost,
  output logic                  packet_dropped,
  output logic                  short_symbol,
  output logic                  long_symbol,
  input  logic                  symbol_lost_clear,
  input  logic                  packet_dropped_clear,
  input  logic                  short_symbol_clear,
  input  logic                  long_symbol_clear
);

  localparam int LOOKAHEAD   = 8;
  localparam int FIELD_BITS  = 108;
  localparam int RESYNC_POPS = 224;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_FLUSH,
    STATE_DROP
  } state_t;

  state_t state_q;
  logic   beat_take;

  // ---------------------------------------------------------------------------
  // Input beat buffer
  // ---------------------------------------------------------------------------

  // Two entries written straight from the port, so that the registered tready
  // still allows one beat per cycle. beat_seen marks beats taken into a symbol,
  // so the beats of a dropped packet do not restart the flush timer.
  logic [127:0] beat_data_q [2];
  logic [1:0]   beat_last_q;
  logic [7:0]   beat_user_q [2];
  logic [1:0]   beat_count_q;
  logic         beat_write_q;
  logic         beat_read_q;
  logic         tready_q;
  logic         beat_seen_q;
  logic         beat_push;
  logic [1:0]   beat_count_next;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [7:0]   head_user;

  assign beat_push       = s_axis_tvalid && tready_q;
  assign beat_count_next = beat_count_q + 2'(beat_push) - 2'(beat_take);

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      beat_count_q <= '0;
      beat_write_q <= 1'b0;
      beat_read_q  <= 1'b0;
      tready_q     <= 1'b0;
      beat_seen_q  <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      tready_q     <= beat_count_next < 2'd2;
      beat_seen_q  <= state_q == STATE_LOAD && head_valid;
      if (beat_push) begin
        beat_write_q <= !beat_write_q;
      end
      if (beat_take) begin
        beat_read_q <= !beat_read_q;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_beat
    logic         entry_clk;
    logic [127:0] data_q;
    logic         last_q;
    logic [7:0]   user_q;

    ifft_clock_gate u_cg_beat (
      .clk         (clk_div4),
      .enable      (beat_push && beat_write_q == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= s_axis_tdata;
      last_q <= s_axis_tlast;
      user_q <= s_axis_tuser;
    end

    assign beat_data_q[k] = data_q;
    assign beat_last_q[k] = last_q;
    assign beat_user_q[k] = user_q;
  end

  assign head_valid = beat_count_q != 2'd0;
  assign head_data  = beat_data_q[beat_read_q];
  assign head_last  = beat_last_q[beat_read_q];
  assign head_user  = beat_user_q[beat_read_q];

  assign s_axis_tready = tready_q;
  assign beat_seen     = beat_seen_q;

  // ---------------------------------------------------------------------------
  // Command lookahead
  // ---------------------------------------------------------------------------

  logic [FIELD_BITS-1:0] pending_q [LOOKAHEAD];
  logic [3:0]            pending_count_q;
  logic [2:0]            pending_head_q;
  logic [2:0]            pending_tail_q;
  logic                  pending_push;
  logic                  pending_pop;

  assign cmd_ready    = !pending_count_q[3];
  assign pending_push = cmd_valid && cmd_ready;

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      pending_count_q <= '0;
      pending_head_q  <= '0;
      pending_tail_q  <= '0;
    end else begin
      pending_count_q <= pending_count_q + 4'(pending_push) - 4'(pending_pop);
      if (pending_push) begin
        pending_tail_q <= pending_tail_q + 3'd1;
      end
      if (pending_pop) begin
        pending_head_q <= pending_head_q + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < LOOKAHEAD; e++) begin : g_pending
    logic                  entry_clk;
    logic [FIELD_BITS-1:0] entry_q;

    ifft_clock_gate u_cg_entry (
      .clk         (clk_div4),
      .enable      (pending_push && pending_tail_q == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= cmd[FIELD_BITS-1:0];
    end

    assign pending_q[e] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Packet matching
  // ---------------------------------------------------------------------------

  logic [FIELD_BITS-1:0] head_fields;
  logic                  head_exists;
  logic                  head_muted;
  logic [LOOKAHEAD-1:0]  match_entry;
  logic [LOOKAHEAD-1:0]  match_order;
  logic                  match_any;

  assign head_fields = pending_q[pending_head_q];
  assign head_exists = pending_count_q != 4'd0;
  assign head_muted  = head_fields[`CMD_ACTIVE] == 12'd0;

  // Muted entries never match, and tuser is {slot, symbol}.
  always_comb begin
    for (int e = 0; e < LOOKAHEAD; e++) begin
      match_entry[e] = pending_q[e][`CMD_ACTIVE] != 12'd0
                       && {pending_q[e][`CMD_SLOT], pending_q[e][`CMD_SYMBOL]} == head_user;
    end
    for (int i = 0; i < LOOKAHEAD; i++) begin
      match_order[i] = match_entry[3'(pending_head_q + 3'(i))] && 4'(i) < pending_count_q;
    end
  end

  assign match_any = match_order != '0;

  // ---------------------------------------------------------------------------
  // Packet engine
  // ---------------------------------------------------------------------------

  logic                  resync_q;
  logic [7:0]            pops_q;
  logic                  half_q;
  logic                  next_free;
  logic                  start_load;
  logic                  hand_zero;
  logic                  hand_muted;
  logic                  drop_start;
  logic                  finish;
  logic                  flush_next;
  logic                  load_done_next;

  logic [9:0]            beats_q;
  logic [9:0]            beats_limit_q;
  logic [9:0]            region_write_q;
  logic                  long_seen_q;
  logic [1:0]            flush_shift_q;
  logic                  beat_in_range;
  logic [FIELD_BITS-1:0] load_fields_q;
  logic                  lte_dc_q;
  logic [9:0]            region_carry;
  logic [1:0]            shift_low;
  logic [1:0]            shift_high;
  logic [1:0]            write_shift;
  logic [1:0]            carry_shift;

  assign next_free = half_free[half_q];

  // Decisions on the first beat of a packet. A muted head is handed over
  // before any packet is compared. A packet that matches no held command
  // waits while the lookahead holds fewer than eight and the scheduler
  // issues more, and is dropped only against all eight or, once the
  // scheduler has stopped, against those held.
  always_comb begin
    start_load = 1'b0;
    hand_zero  = 1'b0;
    hand_muted = 1'b0;
    drop_start = 1'b0;
    if (state_q == STATE_IDLE && head_exists) begin
      if (head_muted) begin
        hand_muted = next_free;
      end else if (head_valid) begin
        if (resync_q) begin
          if (match_order[0]) begin
            start_load = next_free;
          end else if (pops_q != 8'(RESYNC_POPS)) begin
            hand_zero = next_free;
          end else begin
            drop_start = 1'b1;
          end
        end else if (!match_any) begin
          drop_start = pending_count_q[3] || !cmd_more;
        end else if (match_order[0]) begin
          start_load = next_free;
        end else begin
          hand_zero = next_free;
        end
      end
    end
  end

  assign pending_pop = start_load || hand_zero || hand_muted;

  // Beats past A/4 are taken and dropped. The word that holds the last bins
  // is written one cycle after the tlast beat when that beat left a carry.
  assign beat_in_range = beats_q < beats_limit_q;
  assign finish        = state_q == STATE_LOAD && head_valid && head_last;
  assign flush_next    = beat_in_range ? carry_shift != 2'd0 : flush_shift_q != 2'd0;

  assign load_done_next = hand_zero || hand_muted || state_q == STATE_FLUSH
                          || (finish && !flush_next);

  always_comb begin
    case (state_q)
      STATE_IDLE: beat_take = drop_start;
      STATE_LOAD: beat_take = head_valid;
      STATE_DROP: beat_take = head_valid;
      default:    beat_take = 1'b0;
    endcase
  end

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      state_q  <= STATE_IDLE;
      resync_q <= 1'b0;
      pops_q   <= '0;
      half_q   <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start_load) begin
            state_q  <= STATE_LOAD;
            resync_q <= 1'b0;
          end else if (drop_start) begin
            if (!head_last) begin
              state_q <= STATE_DROP;
            end
            resync_q <= 1'b1;
            pops_q   <= '0;
          end else if (hand_zero) begin
            pops_q <= pops_q + 8'd1;
          end
        end
        STATE_LOAD: begin
          if (finish && flush_next) begin
            state_q <= STATE_FLUSH;
          end else if (finish) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_FLUSH: begin
          state_q <= STATE_IDLE;
        end
        STATE_DROP: begin
          if (head_valid && head_last) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
      if (load_done_next) begin
        half_q <= !half_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bin mapping and lane realignment
  // ---------------------------------------------------------------------------

  // Resource element r goes to bin N - H + r below H and to r - H + dc from H
  // on, so the lane offset of a beat is fixed within each region. Each beat
  // writes the word that holds its first bin, completed from the previous
  // beat. A beat that straddles H writes with the lower offset and leaves its
  // carry at the upper one.
  logic [11:0]  head_active;
  logic [10:0]  head_half_count;
  logic [9:0]   head_write_region;
  logic [9:0]   word_mask;
  logic [9:0]   word_q;
  logic [95:0]  previous_q;
  logic [1:0]   funnel_shift;
  logic [127:0] funnel_out;
  logic         write_beat;
  logic         write_flush;

  assign head_active       = head_fields[`CMD_ACTIVE];
  assign head_half_count   = 11'(head_active >> 1);
  assign head_write_region = 10'((12'(head_half_count) + 12'd3) >> 2);

  // The carry region (A/8), both lane offsets' high bit (bit 2 of A) and the
  // low offset's zero come from the beat limit A/4, so they have no flops.
  assign region_carry = beats_limit_q >> 1;
  assign shift_low    = {beats_limit_q[0], 1'b0};
  assign shift_high   = {beats_limit_q[0], lte_dc_q};

  assign write_shift = beats_q < region_write_q ? shift_low : shift_high;
  assign carry_shift = beats_q < region_carry ? shift_low : shift_high;

  assign word_mask = load_fields_q[`CMD_SIZE] ? 10'h3FF : 10'h1FF;

  assign write_beat  = state_q == STATE_LOAD && head_valid && beat_in_range;
  assign write_flush = state_q == STATE_FLUSH;

  assign funnel_shift = write_flush ? flush_shift_q : write_shift;

  always_comb begin
    case (funnel_shift)
      2'd0:    funnel_out = head_data;
      2'd1:    funnel_out = {head_data[95:0], previous_q[95:64]};
      2'd2:    funnel_out = {head_data[63:0], previous_q[95:32]};
      default: funnel_out = {head_data[31:0], previous_q};
    endcase
  end

  always_ff @(posedge clk_div4) begin
    if (start_load) begin
      beats_limit_q   <= 10'(head_active >> 2);
      region_write_q  <= head_write_region;
      lte_dc_q        <= head_fields[`CMD_LTE_DC];
      word_q          <= (10'd0 - head_write_region) & (head_fields[`CMD_SIZE] ? 10'h3FF : 10'h1FF);
      beats_q         <= '0;
      long_seen_q     <= 1'b0;
      flush_shift_q   <= '0;
    end else if (state_q == STATE_LOAD && head_valid) begin
      if (beat_in_range) begin
        beats_q       <= beats_q + 10'd1;
        word_q        <= (word_q + 10'd1) & word_mask;
        previous_q    <= head_data[127:32];
        flush_shift_q <= carry_shift;
      end else begin
        long_seen_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grid writes
  // ---------------------------------------------------------------------------

  logic         wr_en_q;
  logic [2:0]   wr_macro_q;
  logic [7:0]   wr_addr_q;
  logic [127:0] wr_data_q;

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= write_beat || write_flush;
    end
  end

  // The address and data registers load in every cycle and are meaningful
  // only with wr_en.
  always_ff @(posedge clk_div4) begin
    wr_data_q <= funnel_out;
    if (load_fields_q[`CMD_SIZE]) begin
      wr_macro_q <= {half_q, word_q[9:8]};
      wr_addr_q  <= word_q[7:0];
    end else begin
      wr_macro_q <= {half_q, word_q[8:7]};
      wr_addr_q  <= {1'b0, word_q[6:0]};
    end
  end

  assign wr_en    = wr_en_q;
  assign wr_macro = wr_macro_q;
  assign wr_addr  = wr_addr_q;
  assign wr_data  = wr_data_q;

  // ---------------------------------------------------------------------------
  // Hand-over to the grid
  // ---------------------------------------------------------------------------

  logic                  fields_clk;
  logic                  load_done_q;
  logic                  load_half_q;
  logic [9:0]            load_beats_q;
  logic                  load_zero_q;
  logic [9:0]            beats_final;
  logic                  long_final;

  assign beats_final = beat_in_range ? beats_q + 10'd1 : beats_q;
  assign long_final  = long_seen_q || !beat_in_range;

  always_ff @(posedge clk_div4) begin
    if (div4_rst) begin
      load_done_q <= 1'b0;
    end else begin
      load_done_q <= load_done_next;
    end
  end

  // The hand-over register holds the fields of the symbol being loaded from
  // its first decision on, so the write logic and load_cmd share it.
  ifft_clock_gate u_cg_fields (
    .clk         (clk_div4),
    .enable      (pending_pop),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    load_fields_q <= head_fields;
  end

  always_ff @(posedge clk_div4) begin
    if (hand_zero || hand_muted) begin
      load_beats_q <= '0;
      load_zero_q  <= hand_zero;
      load_half_q  <= half_q;
    end else if (finish) begin
      load_beats_q <= beats_final;
      load_zero_q  <= 1'b0;
      load_half_q  <= half_q;
    end
  end

  always_comb begin
    load_cmd                 = '0;
    load_cmd[FIELD_BITS-1:0] = load_fields_q;
    load_cmd[`CMD_RECEIVED]  = {1'b0, load_beats_q, 2'b00};
    load_cmd[`CMD_ZERO]      = load_zero_q;
  end

  assign load_done = load_done_q;
  assign load_half = load_half_q;

  // ---------------------------------------------------------------------------
  // Sticky status
  // ---------------------------------------------------------------------------

  logic symbol_lost_q;
  logic packet_dropped_q;
  logic short_symbol_q;
  logic long_symbol_q;

  always_ff @(posedge clk_div4) begin
    if (div4_rst || symbol_lost_clear) begin
      symbol_lost_q <= 1'b0;
    end else if (hand_zero) begin
      symbol_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (div4_rst || packet_dropped_clear) begin
      packet_dropped_q <= 1'b0;
    end else if (drop_start) begin
      packet_dropped_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (div4_rst || short_symbol_clear) begin
      short_symbol_q <= 1'b0;
    end else if (finish && beats_final < beats_limit_q) begin
      short_symbol_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (div4_rst || long_symbol_clear) begin
      long_symbol_q <= 1'b0;
    end else if (finish && long_final) begin
      long_symbol_q <= 1'b1;
    end
  end

  assign symbol_lost    = symbol_lost_q;
  assign packet_dropped = packet_dropped_q;
  assign short_symbol   = short_symbol_q;
  assign long_symbol    = long_symbol_q;

endmodule
