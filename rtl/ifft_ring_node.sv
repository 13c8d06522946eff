// -----------------------------------------------------------------------------
// ifft_ring_node.sv   Ring frame decode and control registers
// -----------------------------------------------------------------------------

`include "ifft_defs.svh"

module ifft_ring_node (
  input  logic                   clk_ring,
  input  logic                   ring_rst,

  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  output logic                   run,
  output logic                   commit_req,
  input  logic                   commit_ack,
  output logic [`DESC_WIDTH-1:0] desc_flat,

  output logic                   tw_req,
  output logic [7:0]             tw_addr,
  output logic [63:0]            tw_data,

  input  logic                   sync_error,
  input  logic                   twiddle_collision,
  input  logic                   ifft_saturation,
  input  logic                   rotator_saturation,
  input  logic                   symbol_lost,
  input  logic                   packet_dropped,
  input  logic                   short_symbol,
  input  logic                   long_symbol,
  input  logic                   filler_started,

  output logic                   sync_error_clear,
  output logic                   twiddle_collision_clear,
  output logic                   ifft_saturation_clear,
  output logic                   rotator_saturation_clear,
  output logic                   symbol_lost_clear,
  output logic                   packet_dropped_clear,
  output logic                   short_symbol_clear,
  output logic                   long_symbol_clear,
  output logic                   filler_started_clear
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_ID            = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL       = 10'h001;
  localparam logic [9:0]  ADDR_STATUS        = 10'h002;
  localparam logic [9:0]  ADDR_FLUSH_TIMEOUT = 10'h003;
  localparam logic [9:0]  ADDR_TWIDDLE_INDEX = 10'h004;
  localparam logic [9:0]  ADDR_TWIDDLE_DATA  = 10'h005;
  localparam logic [9:0]  ADDR_SLOT_FIRST    = 10'h010;
  localparam logic [9:0]  ADDR_SLOT_LAST     = 10'h04F;

  localparam logic [2:0]  FIELD_CONFIG       = 3'd0;
  localparam logic [2:0]  FIELD_CP           = 3'd1;
  localparam logic [2:0]  FIELD_SCALING      = 3'd2;
  localparam logic [2:0]  FIELD_RAMP_STEP    = 3'd3;
  localparam logic [2:0]  FIELD_PHASE_INC    = 3'd4;

  localparam logic [31:0] ID_VALUE           = 32'h1FF7_0001;

  localparam int          STATUS_REMOTE_BITS = 9;

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  localparam logic [1:0] WAIT_IDLE     = 2'd0;
  localparam logic [1:0] EXPECT_HEADER = 2'd1;
  localparam logic [1:0] EXPECT_DATA   = 2'd2;

  logic [1:0]  frame_state_q;
  logic        frame_take_q;
  logic        frame_read_q;
  logic [9:0]  frame_addr_q;

  logic        header_cycle;
  logic        data_cycle;
  logic        header_done;
  logic [6:0]  header_hop;
  logic        take_header;
  logic        pass_header;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_data;
  logic [31:0] forward_data;

  assign header_cycle = ring_in_valid && !ring_rst && (frame_state_q == EXPECT_HEADER);
  assign data_cycle   = ring_in_valid && !ring_rst && (frame_state_q == EXPECT_DATA);
  assign header_done  = ring_in_data[31];
  assign header_hop   = ring_in_data[30:24];
  assign take_header  = header_cycle && !header_done && (header_hop == 7'd0);
  assign pass_header  = header_cycle && !header_done && (header_hop != 7'd0);
  assign write_strobe = data_cycle && frame_take_q && !frame_read_q;
  assign read_strobe  = data_cycle && frame_take_q && frame_read_q;

  // Words are passed on undecoded until an idle cycle is seen, so a node
  // released from reset in the middle of a frame never takes its data word.
  // An idle cycle seen while still in reset counts.
  always_ff @(posedge clk_ring) begin
    if (ring_rst && ring_in_valid) begin
      frame_state_q <= WAIT_IDLE;
    end else if (!ring_in_valid) begin
      frame_state_q <= EXPECT_HEADER;
    end else if (frame_state_q == EXPECT_HEADER) begin
      frame_state_q <= EXPECT_DATA;
    end else begin
      frame_state_q <= WAIT_IDLE;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      frame_take_q <= 1'b0;
    end else if (header_cycle) begin
      frame_take_q <= take_header;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (header_cycle) begin
      frame_read_q <= ring_in_data[23];
      frame_addr_q <= ring_in_data[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  assign forward_data = take_header ? {1'b1, ring_in_data[30:0]}
                      : pass_header ? {1'b0, header_hop - 7'd1, ring_in_data[23:0]}
                      : read_strobe ? read_data
                      : ring_in_data;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= forward_data;
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic [5:0] slot_offset;
  logic [2:0] slot_index;
  logic [2:0] slot_field;
  logic       slot_hit;
  logic       write_control;
  logic       write_status;
  logic       write_twiddle_index;
  logic       write_twiddle_data;
  logic       descriptor_write;
  logic       descriptor_write_taken;
  logic       commit_pending;

  assign slot_offset = frame_addr_q[5:0] - ADDR_SLOT_FIRST[5:0];
  assign slot_index  = slot_offset[5:3];
  assign slot_field  = slot_offset[2:0];
  assign slot_hit    = (frame_addr_q >= ADDR_SLOT_FIRST) && (frame_addr_q <= ADDR_SLOT_LAST) && (slot_field <= FIELD_PHASE_INC);

  assign write_control       = write_strobe && (frame_addr_q == ADDR_CONTROL);
  assign write_status        = write_strobe && (frame_addr_q == ADDR_STATUS);
  assign write_twiddle_index = write_strobe && (frame_addr_q == ADDR_TWIDDLE_INDEX);
  assign write_twiddle_data  = write_strobe && (frame_addr_q == ADDR_TWIDDLE_DATA);

  assign descriptor_write       = write_strobe && (slot_hit || (frame_addr_q == ADDR_FLUSH_TIMEOUT));
  assign descriptor_write_taken = descriptor_write && !commit_pending;

  // ---------------------------------------------------------------------------
  // Descriptor registers
  // ---------------------------------------------------------------------------

  // No reset here, so that a ring reset during a commit cannot change the
  // values that clk_div4 is copying.

  logic        slot_enable_q           [8];
  logic        slot_stream_q           [8];
  logic        slot_size_q             [8];
  logic        slot_lte_dc_q           [8];
  logic [4:0]  slot_symbols_per_half_q [8];
  logic [11:0] slot_active_count_q     [8];
  logic [9:0]  slot_cp_normal_q        [8];
  logic [9:0]  slot_cp_long_q          [8];
  logic [11:0] slot_scaling_q          [8];
  logic [31:0] slot_ramp_step_q        [8];
  logic [31:0] slot_phase_inc_q        [8];
  logic [15:0] flush_timeout_q;

  always_ff @(posedge clk_ring) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (descriptor_write_taken && slot_hit && (slot_index == 3'(slot))) begin
        case (slot_field)
          FIELD_CONFIG: begin
            slot_enable_q[slot]           <= ring_in_data[0];
            slot_stream_q[slot]           <= ring_in_data[1];
            slot_size_q[slot]             <= ring_in_data[2];
            slot_lte_dc_q[slot]           <= ring_in_data[3];
            slot_symbols_per_half_q[slot] <= ring_in_data[12:8];
            slot_active_count_q[slot]     <= ring_in_data[27:16];
          end
          FIELD_CP: begin
            slot_cp_normal_q[slot]        <= ring_in_data[9:0];
            slot_cp_long_q[slot]          <= ring_in_data[25:16];
          end
          FIELD_SCALING: begin
            slot_scaling_q[slot]          <= ring_in_data[11:0];
          end
          FIELD_RAMP_STEP: begin
            slot_ramp_step_q[slot]        <= ring_in_data;
          end
          FIELD_PHASE_INC: begin
            slot_phase_inc_q[slot]        <= ring_in_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (descriptor_write_taken && (frame_addr_q == ADDR_FLUSH_TIMEOUT)) begin
      flush_timeout_q <= ring_in_data[15:0];
    end
  end

  // pack for the scheduler
  for (genvar slot = 0; slot < `DESC_SLOTS; slot++) begin : desc_pack
    logic [`DESC_SLOT_BITS-1:0] slot_bits;

    always_comb begin
      slot_bits                         = '0;
      slot_bits[`DESC_ENABLE]           = slot_enable_q[slot];
      slot_bits[`DESC_STREAM]           = slot_stream_q[slot];
      slot_bits[`DESC_SIZE]             = slot_size_q[slot];
      slot_bits[`DESC_LTE_DC]           = slot_lte_dc_q[slot];
      slot_bits[`DESC_SYMBOLS_PER_HALF] = slot_symbols_per_half_q[slot];
      slot_bits[`DESC_ACTIVE_COUNT]     = slot_active_count_q[slot];
      slot_bits[`DESC_CP_NORMAL]        = slot_cp_normal_q[slot];
      slot_bits[`DESC_CP_LONG]          = slot_cp_long_q[slot];
      slot_bits[`DESC_SCALING]          = slot_scaling_q[slot];
      slot_bits[`DESC_RAMP_STEP]        = slot_ramp_step_q[slot];
      slot_bits[`DESC_PHASE_INC]        = slot_phase_inc_q[slot];
    end

    assign desc_flat[`DESC_SLOT_BITS*slot +: `DESC_SLOT_BITS] = slot_bits;
  end

  assign desc_flat[`DESC_FLUSH_TIMEOUT] = flush_timeout_q;

  // ---------------------------------------------------------------------------
  // Run and commit handshake
  // ---------------------------------------------------------------------------

  logic run_q;
  logic commit_req_q;
  logic commit_ack_ring;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      run_q <= 1'b0;
    end else if (write_control) begin
      run_q <= ring_in_data[0];
    end
  end

  // The acknowledge is followed through a ring reset, so a new commit cannot
  // start until the scheduler has dropped the acknowledge of the old one.
  ifft_sync_bit u_commit_ack_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (commit_ack),
    .q   (commit_ack_ring)
  );

  assign commit_pending = commit_req_q || commit_ack_ring;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      commit_req_q <= 1'b0;
    end else if (write_control && ring_in_data[1] && !commit_pending) begin
      commit_req_q <= 1'b1;
    end else if (commit_ack_ring) begin
      commit_req_q <= 1'b0;
    end
  end

  assign run        = run_q;
  assign commit_req = commit_req_q;

  // ---------------------------------------------------------------------------
  // Twiddle pairing
  // ---------------------------------------------------------------------------

  logic [8:0]  twiddle_index_q;
  logic [31:0] twiddle_even_q;
  logic [63:0] tw_data_q;
  logic [7:0]  tw_addr_q;
  logic        tw_req_q;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      twiddle_index_q <= 9'd0;
    end else if (write_twiddle_index) begin
      twiddle_index_q <= ring_in_data[8:0];
    end else if (write_twiddle_data) begin
      twiddle_index_q <= twiddle_index_q + 9'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (write_twiddle_data && !twiddle_index_q[0]) begin
      twiddle_even_q <= ring_in_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (write_twiddle_data && twiddle_index_q[0]) begin
      tw_data_q <= {ring_in_data, twiddle_even_q};
      tw_addr_q <= twiddle_index_q[8:1];
    end
  end

  // Ring reset clears the toggle. The twiddle RAM's request logic masks that
  // change in clk_core, so it writes nothing.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      tw_req_q <= 1'b0;
    end else if (write_twiddle_data && twiddle_index_q[0]) begin
      tw_req_q <= ~tw_req_q;
    end
  end

  assign tw_req  = tw_req_q;
  assign tw_addr = tw_addr_q;
  assign tw_data = tw_data_q;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [STATUS_REMOTE_BITS-1:0] status_source;
  logic [STATUS_REMOTE_BITS-1:0] status_ring;
  logic [STATUS_REMOTE_BITS-1:0] clear_level_q;
  logic [1:0]                    clear_count_q [STATUS_REMOTE_BITS];
  logic                          write_during_commit_q;
  logic [STATUS_REMOTE_BITS-1:0] clear_request;

  assign status_source = {
    filler_started,
    long_symbol,
    short_symbol,
    packet_dropped,
    symbol_lost,
    rotator_saturation,
    ifft_saturation,
    twiddle_collision,
    sync_error
  };

  // STATUS bit 8 is local, so the remote bit 8 sits at STATUS bit 9
  assign clear_request = {ring_in_data[9], ring_in_data[7:0]};

  for (genvar bit_index = 0; bit_index < STATUS_REMOTE_BITS; bit_index++) begin : status_sync
    ifft_sync_bit u_sync (
      .clk (clk_ring),
      .rst (ring_rst),
      .d   (status_source[bit_index]),
      .q   (status_ring[bit_index])
    );
  end

  // The clear level stays high for four clk_ring cycles so that the slowest
  // source domain sees it through its own synchronizer.
  always_ff @(posedge clk_ring) begin
    for (int bit_index = 0; bit_index < STATUS_REMOTE_BITS; bit_index++) begin
      if (ring_rst) begin
        clear_level_q[bit_index] <= 1'b0;
        clear_count_q[bit_index] <= 2'd0;
      end else if (write_status && clear_request[bit_index]) begin
        clear_level_q[bit_index] <= 1'b1;
        clear_count_q[bit_index] <= 2'd3;
      end else if (clear_count_q[bit_index] != 2'd0) begin
        clear_count_q[bit_index] <= clear_count_q[bit_index] - 2'd1;
      end else begin
        clear_level_q[bit_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      write_during_commit_q <= 1'b0;
    end else if (descriptor_write && commit_pending) begin
      write_during_commit_q <= 1'b1;
    end else if (write_status && ring_in_data[8]) begin
      write_during_commit_q <= 1'b0;
    end
  end

  assign sync_error_clear         = clear_level_q[0];
  assign twiddle_collision_clear  = clear_level_q[1];
  assign ifft_saturation_clear    = clear_level_q[2];
  assign rotator_saturation_clear = clear_level_q[3];
  assign symbol_lost_clear        = clear_level_q[4];
  assign packet_dropped_clear     = clear_level_q[5];
  assign short_symbol_clear       = clear_level_q[6];
  assign long_symbol_clear        = clear_level_q[7];
  assign filler_started_clear     = clear_level_q[8];

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data = 32'd0;
    if (frame_addr_q == ADDR_ID) begin
      read_data = ID_VALUE;
    end else if (frame_addr_q == ADDR_CONTROL) begin
      read_data[0] = run_q;
      read_data[1] = commit_pending;
    end else if (frame_addr_q == ADDR_STATUS) begin
      read_data[7:0] = status_ring[7:0];
      read_data[8]   = write_during_commit_q;
      read_data[9]   = status_ring[8];
    end else if (frame_addr_q == ADDR_FLUSH_TIMEOUT) begin
      read_data[15:0] = flush_timeout_q;
    end else if (frame_addr_q == ADDR_TWIDDLE_INDEX) begin
      read_data[8:0] = twiddle_index_q;
    end else if (slot_hit) begin
      case (slot_field)
        FIELD_CONFIG: begin
          read_data[0]     = slot_enable_q[slot_index];
          read_data[1]     = slot_stream_q[slot_index];
          read_data[2]     = slot_size_q[slot_index];
          read_data[3]     = slot_lte_dc_q[slot_index];
          read_data[12:8]  = slot_symbols_per_half_q[slot_index];
          read_data[27:16] = slot_active_count_q[slot_index];
        end
        FIELD_CP: begin
          read_data[9:0]   = slot_cp_normal_q[slot_index];
          read_data[25:16] = slot_cp_long_q[slot_index];
        end
        FIELD_SCALING: begin
          read_data[11:0]  = slot_scaling_q[slot_index];
        end
        FIELD_RAMP_STEP: begin
          read_data        = slot_ramp_step_q[slot_index];
        end
        FIELD_PHASE_INC: begin
          read_data        = slot_phase_inc_q[slot_index];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
