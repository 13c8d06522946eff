// -----------------------------------------------------------------------------
// ifft_out_serializer.sv   Sample pairing, skid buffer and m_axis port
// -----------------------------------------------------------------------------

module ifft_out_serializer (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        core_rst,
  input  logic        div2_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  core_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        phase_locked,
  input  logic        rot_valid,
  input  logic [31:0] rot_sample,
  input  logic        rot_last,
  input  logic [7:0]  rot_tuser,
  output logic        out_advance,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser
);

  // ---------------------------------------------------------------------------
  // Pairing, clk_core
  // ---------------------------------------------------------------------------

  // core_phase[0] is high in the clk_core cycle that ends at a clk_div2 edge.
  // A pair straddles that edge: the earlier sample is presented in the second
  // cycle of a clk_div2 period and the later one in the first cycle of the
  // next. The pair register therefore changes only between clk_div2 edges,
  // and the clk_div2 side never samples it in the cycle it is written.
  logic        div2_end;
  logic        out_advance_q;
  logic        room_q;
  logic [31:0] early_q;
  logic [63:0] pair_data_q;
  logic        pair_last_q;
  logic [7:0]  pair_tuser_q;
  logic        pair_valid_q;

  assign div2_end = core_phase[0];

  always_ff @(posedge clk_core) begin
    if (out_advance_q && div2_end) begin
      early_q <= rot_sample;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_advance_q && !div2_end) begin
      pair_data_q  <= {rot_sample, early_q};
      pair_last_q  <= rot_last;
      pair_tuser_q <= rot_tuser;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pair_valid_q <= 1'b0;
    end else if (!div2_end) begin
      pair_valid_q <= out_advance_q & rot_valid;
    end
  end

  // out_advance follows the clk_div2 room flag, sampled at clk_div2 edges
  always_ff @(posedge clk_core) begin
    if (core_rst || !phase_locked) begin
      out_advance_q <= 1'b0;
    end else if (div2_end) begin
      out_advance_q <= room_q;
    end
  end

  assign out_advance = out_advance_q;

  // ---------------------------------------------------------------------------
  // Skid buffer, clk_div2
  // ---------------------------------------------------------------------------

  // A beat admitted by room_q at one clk_div2 edge arrives two edges later:
  // out_advance takes room_q at the next edge, the pair completes in the
  // first cycle of that clk_div2 period, and it is captured at the edge after.
  // room_q is set only if the skid entries and the port register can hold
  // every beat that may still arrive with no further m_axis transfer.
  localparam int DEPTH    = 2;
  localparam int CAPACITY = DEPTH + 1;

  logic        arrive;
  logic [72:0] beat_in;
  logic [72:0] skid_q [DEPTH];
  logic        skid_write_q;
  logic        skid_read_q;
  logic [1:0]  skid_count_q;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        port_free;
  logic        port_valid_next;
  logic [1:0]  held_next;
  logic        port_valid_q;
  logic [72:0] port_beat_q;

  assign arrive    = pair_valid_q;
  assign beat_in   = {pair_tuser_q, pair_last_q, pair_data_q};
  assign port_free = ~port_valid_q | m_axis_tready;
  assign skid_pop  = port_free & (skid_count_q != 2'd0);
  assign skid_push = arrive & ~(port_free & (skid_count_q == 2'd0));

  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
  assign port_valid_next = port_free ? ((skid_count_q != 2'd0) | arrive) : 1'b1;
  assign held_next       = skid_count_next + {1'b0, port_valid_next};

  always_ff @(posedge clk_div2) begin
    if (skid_push) begin
      skid_q[skid_write_q] <= beat_in;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div2_rst) begin
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
      skid_count_q <= 2'd0;
      port_valid_q <= 1'b0;
      room_q       <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      skid_count_q <= skid_count_next;
      port_valid_q <= port_valid_next;
      room_q       <= ({1'b0, held_next} + {2'b0, room_q}) < 3'(CAPACITY);
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (port_free) begin
      port_beat_q <= (skid_count_q != 2'd0) ? skid_q[skid_read_q] : beat_in;
    end
  end

  assign m_axis_tvalid = port_valid_q;
  assign m_axis_tdata  = port_beat_q[63:0];
  assign m_axis_tlast  = port_beat_q[64];
  assign m_axis_tuser  = port_beat_q[72:65];

endmodule
