// -----------------------------------------------------------------------------
// ilheus_ifft_tb.sv   Top-level self-checking testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ilheus_ifft_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 10.0;
  localparam real UL_PERIOD_NS   = 2.03451;
  localparam real SETTLE_NS      = 0.1;
  localparam real TASK_NS        = 0.2;

  localparam int MAX_CONFIG   = 1024;
  localparam int MAX_INPUT    = 65536;
  localparam int MAX_EXPECTED = 131072;
  localparam int MAX_SYMBOLS  = 2048;
  localparam int MAX_ERRORS   = 10;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int SCAN_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 4;
  localparam int UL_RESET_CYCLES   = 4;

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CONTROL  = 10'h001;
  localparam logic [9:0] ADDR_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_FLUSH    = 10'h003;
  localparam logic [9:0] ADDR_TW_INDEX = 10'h004;
  localparam logic [9:0] ADDR_TW_DATA  = 10'h005;
  localparam logic [9:0] ADDR_SLOT     = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h1FF7_0001;

  localparam int ST_SYNC_ERROR    = 0;
  localparam int ST_TW_COLLISION  = 1;
  localparam int ST_IFFT_SAT      = 2;
  localparam int ST_ROTATOR_SAT   = 3;
  localparam int ST_SYMBOL_LOST   = 4;
  localparam int ST_DROPPED       = 5;
  localparam int ST_SHORT         = 6;
  localparam int ST_LONG          = 7;
  localparam int ST_WRITE_COMMIT  = 8;
  localparam int ST_FILLER        = 9;
  localparam logic [31:0] STATUS_ALL = 32'h0000_03FF;

  // Ring cycles from the data word of a STATUS write to the header of a read
  // that must return the cleared value
  localparam int STATUS_CLEAR_CYCLES = 8;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_ul   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ul_rst_n   = 1'b0;
  logic         sync_in    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [7:0]   s_axis_tuser  = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         ul_in_valid = 1'b0;
  logic [255:0] ul_in_data  = '0;
  logic         ul_out_valid;
  logic [255:0] ul_out_data;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  ilheus_ifft dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_ul         (clk_ul),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ul_rst_n       (ul_rst_n),
    .sync_in        (sync_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ul_in_valid    (ul_in_valid),
    .ul_in_data     (ul_in_data),
    .ul_out_valid   (ul_out_valid),
    .ul_out_data    (ul_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options and verdict
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  int    seed      = 1;
  real   core_period_ns = 0.94118;
  int    error_count = 0;
  int    error_limit = MAX_ERRORS;

  task automatic finish_bench();
    check_clock_order();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL (stopped after %0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The planted stimulus fault +stop_core_in_ring_reset holds clk_core low
  // through one ring reset, which the stimulus check must reject.
  bit core_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.37;
    forever begin
      if (core_stopped)
        wait (!core_stopped);
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // +ring_start_ns moves clk_ring against clk_core for the crossing sweeps
  real ring_start_ns = 1.13;

  initial begin
    void'($value$plusargs("ring_start_ns=%f", ring_start_ns));
    #(ring_start_ns);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.71;
    forever begin
      clk_ul = 1'b1;
      #(UL_PERIOD_NS / 2.0);
      clk_ul = 1'b0;
      #(UL_PERIOD_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock order
  // ---------------------------------------------------------------------------

  // The divider multiplexer cells of tb/clock_order_cells.sv raise clk_div2
  // and clk_div4 in the same step as clk_core, so that the divided side of
  // every crossing samples as in silicon. A source that changes at a shared
  // edge is a race in silicon, so one run keeps the zero-delay order, in
  // which the divided side samples after the edge (+zero_delay_order). The
  // crossing-order runs bring cells of their own and judge the order
  // themselves (+crossing_cells).
  //
  // Sign-off's gate-level runs write every kit cell as an assignment, so no
  // cell is left for the model and those runs keep the zero-delay order. The
  // log says so.
  always_comb clock_order::core_reset = (core_rst_n !== 1'b1);

  function automatic void check_clock_order();
    bit silicon = !$test$plusargs("zero_delay_order");
    if ($test$plusargs("crossing_cells"))
      return;
    if (clock_order::cells == 0)
      note("divided clocks in zero-delay order: no divider multiplexer is a cell of tb/clock_order_cells.sv");
    else if (clock_order::cells != 2)
      fail($sformatf("%0d divider multiplexer cells found, expected 2", clock_order::cells));
    else if (silicon ? clock_order::early_edges == 0 || clock_order::late_edges != 0
                     : clock_order::early_edges != 0 || clock_order::flop_edges == 0)
      fail($sformatf("divided clocks in %s order: %0d rising edges with clk_core, %0d late, %0d after the divider flop",
                     silicon ? "silicon" : "zero-delay", clock_order::early_edges, clock_order::late_edges,
                     clock_order::flop_edges));
  endfunction

  // Edge counters. The interface processes act SETTLE_NS after a rising
  // edge, when the counters already hold the number of that edge.
  longint core_edge = 0;
  longint ring_edge = 0;
  longint ul_edge   = 0;

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_ring) ring_edge++;
  always @(posedge clk_ul)   ul_edge++;

  // Sequences resume TASK_NS after an edge, behind the interface processes,
  // so what they queue is driven from the next edge on.
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(TASK_NS);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
    #(TASK_NS);
  endtask

  task automatic ul_cycles(int count);
    repeat (count) @(posedge clk_ul);
    #(TASK_NS);
  endtask

  // ---------------------------------------------------------------------------
  // Divided clock phase
  // ---------------------------------------------------------------------------

  // The divided clocks rise together at clk_core edge E0 + 4 + 4k, E0 being
  // the edge that first samples sync_in high during core reset.
  bit     phase_known = 1'b0;
  longint sync_edge   = 0;

  function automatic bit is_div4_edge(longint number);
    return phase_known && number >= sync_edge + 4 && (number - sync_edge) % 4 == 0;
  endfunction

  function automatic bit is_div2_edge(longint number);
    return phase_known && number >= sync_edge + 4 && (number - sync_edge) % 2 == 0;
  endfunction

  // One-cycle sync pulse, placed so that E0 lies offset edges after a
  // clk_div4 edge. Only a pulse inside core reset moves the phase.
  task automatic pulse_sync(bit in_reset, int offset);
    core_cycles(1);
    while (phase_known && ((core_edge + 1 - sync_edge) % 4) != offset)
      core_cycles(1);
    sync_in = 1'b1;
    if (in_reset || !phase_known) begin
      sync_edge   = core_edge + 1;
      phase_known = 1'b1;
    end
    core_cycles(1);
    sync_in = 1'b0;
  endtask

  task automatic wait_div4_edge();
    do
      core_cycles(1);
    while (!is_div4_edge(core_edge));
  endtask

  // ---------------------------------------------------------------------------
  // Sync pulse spacing
  // ---------------------------------------------------------------------------

  // From the first edge that samples core_rst_n low to the first that samples
  // it high, rising edges of sync_in must be SYNC_SPACING edges apart. Closer
  // pulses keep clk_div4 from rising, which holds off div4_rst.
  localparam int SYNC_SPACING = 3;

  logic sync_sampled  = 1'b0;
  logic reset_sampled = 1'b0;
  int   sync_age      = -1;

  always @(posedge clk_core) begin
    if (sync_age >= 0)
      sync_age++;
    if (core_rst_n !== 1'b1 || reset_sampled) begin
      if (sync_in === 1'b1 && sync_sampled !== 1'b1) begin
        if (sync_age >= 0 && sync_age < SYNC_SPACING)
          fail($sformatf("sync_in rose %0d clk_core cycles after its last rise in core reset, at least %0d needed",
                         sync_age, SYNC_SPACING));
        sync_age = 0;
      end
    end else begin
      sync_age = -1;
    end
    sync_sampled  = sync_in;
    reset_sampled = (core_rst_n !== 1'b1);
  end

  // +sync_train_pitch=N adds pulses every N cycles in the first six cycles of
  // each core reset, ahead of the reset's own pulse. A pitch of 2 breaks the
  // spacing rule and must fail the run. The beats that leave while the train
  // runs are not judged, because the output process finds the clk_div2 edges
  // from the reset's own pulse only.
  initial begin
    int pitch = 0;
    if ($value$plusargs("sync_train_pitch=%d", pitch) && pitch > 0)
      forever begin
        wait (core_rst_n === 1'b0);
        out_discard = 1'b1;
        core_cycles(1);
        for (int offset = 1; offset <= 5; offset += pitch) begin
          sync_in = 1'b1;
          core_cycles(1);
          sync_in = 1'b0;
          core_cycles(pitch - 1);
        end
        wait (core_rst_n === 1'b1);
      end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [47:0]  config_mem   [MAX_CONFIG];
  logic [31:0]  twiddle_mem  [512];
  logic [139:0] input_mem    [MAX_INPUT];
  logic [75:0]  expected_mem [MAX_EXPECTED];
  logic [31:0]  symbol_mem   [MAX_SYMBOLS];
  logic [31:0]  count_mem    [4];
  logic [31:0]  status_mem   [1];
  int           symbol_first [MAX_SYMBOLS + 1];

  string case_name = "";
  int    config_count;
  int    input_count;
  int    expected_count;
  int    symbol_count;

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (count_mem[i]) count_mem[i] = '1;
    $readmemh({folder, "counts.hex"}, count_mem);
    if (count_mem[3] === '1 || $isunknown(count_mem[3])) begin
      fail({"cannot read ", folder, "counts.hex"});
      finish_bench();
    end
    config_count   = count_mem[0];
    input_count    = count_mem[1];
    expected_count = count_mem[2];
    symbol_count   = count_mem[3];
    if (config_count > MAX_CONFIG || input_count > MAX_INPUT || expected_count > MAX_EXPECTED
        || symbol_count > MAX_SYMBOLS || symbol_count < 1) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_bench();
    end
    $readmemh({folder, "config.hex"},   config_mem,   0, config_count - 1);
    $readmemh({folder, "twiddle.hex"},  twiddle_mem);
    $readmemh({folder, "input.hex"},    input_mem,    0, input_count - 1);
    $readmemh({folder, "expected.hex"}, expected_mem, 0, expected_count - 1);
    $readmemh({folder, "symbols.hex"},  symbol_mem,   0, symbol_count - 1);
    $readmemh({folder, "status.hex"},   status_mem);
    symbol_first[0] = 0;
    for (int s = 0; s < symbol_count; s++)
      symbol_first[s + 1] = symbol_first[s] + (symbol_mem[s][31:16] + symbol_mem[s][15:0]) / 2;
    if (symbol_first[symbol_count] != expected_count) begin
      fail($sformatf("case %s: symbols.hex gives %0d beats, counts.hex %0d", name,
                     symbol_first[symbol_count], expected_count));
      finish_bench();
    end
    case_name = name;
    note($sformatf("case %s: %0d config writes, %0d input beats, %0d output beats, %0d symbols",
                   name, config_count, input_count, expected_count, symbol_count));
  endtask

  // ---------------------------------------------------------------------------
  // Input stream (clk_div4)
  // ---------------------------------------------------------------------------

  bit     in_run       = 1'b0;
  bit     in_hold      = 1'b0;
  int     in_gap_pct   = 0;
  int     in_taken     = 0;
  int     in_limit     = MAX_INPUT;
  bit     in_ready_seen = 1'b0;

  function automatic void present_beat(int index);
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = input_mem[index][136];
    s_axis_tuser  = input_mem[index][135:128];
    s_axis_tdata  = input_mem[index][127:0];
  endfunction

  function automatic void input_step();
    bit taken;
    taken = s_axis_tvalid && in_ready_seen;
    if (taken) begin
      if (core_quiet)
        fail($sformatf("s_axis beat %0d taken during core reset", in_taken));
      in_taken++;
    end
    if (core_quiet && s_axis_tready !== 1'b0)
      fail("s_axis_tready high during core reset");
    if (in_hold) begin
      // keep the current beat on the bus
    end else if (in_run && in_taken < input_count && in_taken < in_limit) begin
      if (!(s_axis_tvalid && !taken)) begin
        if (in_gap_pct == 0 || $urandom_range(99) >= in_gap_pct)
          present_beat(in_taken);
        else
          s_axis_tvalid = 1'b0;
      end
    end else begin
      s_axis_tvalid = 1'b0;
    end
    in_ready_seen = (s_axis_tready === 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Output stream (clk_div2)
  // ---------------------------------------------------------------------------

  bit          out_run        = 1'b0;
  bit          out_discard    = 1'b0;
  int          out_stall_pct  = 0;
  int          out_index      = 0;
  int          out_transfers  = 0;
  int          out_symbol     = 0;
  bit          out_valid_seen = 1'b0;
  bit          out_ready_given = 1'b1;
  logic [72:0] out_beat_seen;
  realtime     symbol_start [MAX_SYMBOLS];

  function automatic void receive_beat(logic [72:0] beat);
    logic [72:0] want;
    if (out_discard || !core_reset_seen)
      return;
    if (!out_run || out_index >= expected_count) begin
      fail($sformatf("unexpected m_axis beat %0d: tlast %0b tuser %02h tdata %016h",
                     out_index, beat[72], beat[71:64], beat[63:0]));
      out_index++;
      return;
    end
    want = expected_mem[out_index][72:0];
    if (out_index == symbol_first[out_symbol])
      symbol_start[out_symbol] = $realtime - SETTLE_NS;
    if (beat !== want)
      fail($sformatf("%s m_axis beat %0d (symbol %0d): expected tlast %0b tuser %02h tdata %016h, got tlast %0b tuser %02h tdata %016h",
                     case_name, out_index, out_symbol, want[72], want[71:64], want[63:0],
                     beat[72], beat[71:64], beat[63:0]));
    out_index++;
    if (out_index == symbol_first[out_symbol + 1])
      out_symbol++;
  endfunction

  function automatic void output_step();
    if (out_valid_seen && out_ready_given) begin
      out_transfers++;
      receive_beat(out_beat_seen);
    end
    else if (out_valid_seen && !core_quiet && core_rst_n
             && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_beat_seen))
      fail($sformatf("m_axis beat %0d changed while m_axis_tready was low", out_index));
    if (core_quiet && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high during core reset");
    out_valid_seen = (m_axis_tvalid === 1'b1);
    out_beat_seen  = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    m_axis_tready  = (out_stall_pct == 0) ? 1'b1 : ($urandom_range(99) >= out_stall_pct);
    out_ready_given = m_axis_tready;
  endfunction

  // ---------------------------------------------------------------------------
  // clk_core process
  // ---------------------------------------------------------------------------

  // Outputs are judged only once a reset has acted on them, because the
  // registers may start in any state.
  bit core_quiet      = 1'b0;
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge core_quiet) core_reset_seen = 1'b1;
  always @(posedge ring_quiet) ring_reset_seen = 1'b1;

  initial forever begin
    @(posedge clk_core);
    #(SETTLE_NS);
    if (is_div2_edge(core_edge))
      output_step();
    if (is_div4_edge(core_edge))
      input_step();
  end

  // ---------------------------------------------------------------------------
  // Ring controller
  // ---------------------------------------------------------------------------

  typedef struct {
    logic        valid;
    logic [31:0] data;
    bit          header;
  } ring_word_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int          number;
  } ring_frame_t;

  ring_word_t  ring_tx [$];
  ring_frame_t ring_pending [$];
  longint      ring_sent_edge [$];
  logic [31:0] ring_result [int];
  int          ring_queued   = 0;
  int          ring_returned = 0;
  int          ring_rx_state = 0;
  logic [31:0] ring_rx_header;
  bit          ring_quiet    = 1'b0;
  bit          ring_raw      = 1'b0;
  logic [31:0] ring_raw_words [$];
  int          ring_raw_seen = 0;

  function automatic logic [31:0] make_header(logic [9:0] address, bit read, int hop = 0, bit done = 1'b0);
    return {done, 7'(hop), read, 13'd0, address};
  endfunction

  function automatic void ring_check_frame(logic [31:0] header, logic [31:0] data);
    ring_frame_t sent;
    logic [31:0] want;
    bit          taken;
    if (ring_pending.size() == 0) begin
      fail($sformatf("unexpected frame on ring_out: %08h %08h", header, data));
      return;
    end
    sent  = ring_pending.pop_front();
    taken = !sent.header[31] && sent.header[30:24] == 0;
    if (taken)
      want = sent.header | 32'h8000_0000;
    else if (!sent.header[31])
      want = {1'b0, sent.header[30:24] - 7'd1, sent.header[23:0]};
    else
      want = sent.header;
    if (header !== want)
      fail($sformatf("ring frame %0d header: expected %08h, got %08h", sent.number, want, header));
    if (taken && sent.header[23])
      ring_result[sent.number] = data;
    else if (data !== sent.data)
      fail($sformatf("ring frame %0d data word: expected %08h unchanged, got %08h", sent.number, sent.data, data));
    ring_returned = sent.number + 1;
  endfunction

  function automatic void ring_monitor_step();
    if (!ring_reset_seen)
      return;
    if (ring_quiet && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");
    // A frame that the reset cut is abandoned
    if (ring_rst_n !== 1'b1) begin
      ring_rx_state = 0;
      return;
    end
    if (ring_raw) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_out_data inside {ring_raw_words})
          ring_raw_seen++;
        else
          fail($sformatf("ring_out word %08h after reset is not the word sent", ring_out_data));
      end
      return;
    end
    case (ring_rx_state)
      0: if (ring_out_valid === 1'b1) begin
           ring_rx_header = ring_out_data;
           ring_rx_state  = 1;
           if (ring_sent_edge.size() > 0) begin
             int latency = int'(ring_edge - ring_sent_edge.pop_front());
             if (latency != 1)
               fail($sformatf("ring header %08h took %0d clk_ring cycles through the node", ring_out_data, latency));
           end
         end
      1: begin
           if (ring_out_valid !== 1'b1)
             fail($sformatf("ring header %08h returned without its data word", ring_rx_header));
           else
             ring_check_frame(ring_rx_header, ring_out_data);
           ring_rx_state = 2;
         end
      default: begin
           if (ring_out_valid === 1'b1)
             fail("ring_out has no idle cycle after a frame");
           ring_rx_state = 0;
         end
    endcase
  endfunction

  function automatic void ring_driver_step();
    ring_word_t word;
    if (ring_tx.size() == 0) begin
      ring_in_valid = 1'b0;
      return;
    end
    word = ring_tx.pop_front();
    ring_in_valid = word.valid;
    ring_in_data  = word.data;
    if (word.header)
      ring_sent_edge.push_back(ring_edge);
  endfunction

  initial forever begin
    @(posedge clk_ring);
    #(SETTLE_NS);
    ring_monitor_step();
    ring_driver_step();
  end

  // Queue one frame (header, data, idle). Returns the frame number.
  function automatic int ring_frame(logic [31:0] header, logic [31:0] data);
    ring_frame_t frame;
    frame.header = header;
    frame.data   = data;
    frame.number = ring_queued++;
    ring_pending.push_back(frame);
    ring_tx.push_back('{1'b1, header, 1'b1});
    ring_tx.push_back('{1'b1, data, 1'b0});
    ring_tx.push_back('{1'b0, 32'h0, 1'b0});
    return frame.number;
  endfunction

  task automatic ring_write(logic [9:0] address, logic [31:0] data);
    void'(ring_frame(make_header(address, 1'b0), data));
  endtask

  task automatic ring_wait(int number);
    int limit = 40 + 4 * ring_tx.size();
    while (ring_returned <= number && limit > 0) begin
      ring_cycles(1);
      limit--;
    end
    if (ring_returned <= number) begin
      fail($sformatf("ring frame %0d did not return", number));
      finish_bench();
    end
  endtask

  task automatic ring_read(logic [9:0] address, output logic [31:0] data);
    int number;
    number = ring_frame(make_header(address, 1'b1), 32'h0);
    ring_wait(number);
    data = ring_result.exists(number) ? ring_result[number] : 'x;
    ring_result.delete(number);
  endtask

  task automatic ring_drain();
    if (ring_queued > 0)
      ring_wait(ring_queued - 1);
  endtask

  // Forget frames that a ring reset may have cut
  task automatic ring_forget();
    ring_tx.delete();
    ring_pending.delete();
    ring_sent_edge.delete();
    ring_rx_state = 0;
    ring_returned = ring_queued;
    ring_in_valid = 1'b0;
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] got;
    ring_read(address, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("register %03h: expected %08h (mask %08h), got %08h", address, want, mask, got));
  endtask

  // ---------------------------------------------------------------------------
  // Uplink (clk_ul)
  // ---------------------------------------------------------------------------

  // ul_out in the cycle after edge m must hold what ul_in held at edge m - 1.
  // Around a ul_rst_n pulse the output may only drop valid, and it must be
  // idle from the third edge after the port falls until the port has been
  // high for two edges.
  logic [256:0] ul_sampled_prev = '0;
  bit     ul_check   = 1'b0;
  longint ul_fall_edge = -1;
  longint ul_rise_edge = -1;
  int     ul_checked = 0;

  function automatic void ul_step();
    logic [256:0] sampled;
    bit strict, quiet;
    sampled = {ul_in_valid, ul_in_data};
    strict  = ul_check;
    quiet   = 1'b0;
    if (ul_fall_edge >= 0) begin
      if (ul_edge >= ul_fall_edge && (ul_rise_edge < 0 || ul_edge <= ul_rise_edge + 2)) begin
        strict = 1'b0;
        quiet  = ul_edge >= ul_fall_edge + 3;
      end
    end
    if (ul_check) begin
      if (quiet) begin
        if (ul_out_valid !== 1'b0)
          fail("ul_out_valid high during uplink reset");
      end else if (strict) begin
        if (ul_out_valid !== ul_sampled_prev[256])
          fail($sformatf("ul_out_valid %b, expected %b", ul_out_valid, ul_sampled_prev[256]));
        else if (ul_sampled_prev[256] && ul_out_data !== ul_sampled_prev[255:0])
          fail($sformatf("ul_out_data %064h, expected %064h", ul_out_data, ul_sampled_prev[255:0]));
        ul_checked++;
      end else if (ul_out_valid !== 1'b0) begin
        if (!ul_sampled_prev[256] || ul_out_data !== ul_sampled_prev[255:0])
          fail("ul_out word near an uplink reset is not the input of two edges before");
      end
    end
    ul_sampled_prev = sampled;
    // A valid word in the first cycles after a release
    if (ul_rise_edge >= 0 && ul_edge >= ul_rise_edge - 1 && ul_edge <= ul_rise_edge + 2)
      ul_in_valid = 1'b1;
    else
      ul_in_valid = $urandom_range(1);
    for (int i = 0; i < 8; i++)
      ul_in_data[32*i +: 32] = $urandom();
  endfunction

  initial forever begin
    @(posedge clk_ul);
    #(SETTLE_NS);
    ul_step();
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Core reset of the given length, extended while core_hold is set. The
  // sync pulse comes 8 cycles in and moves the clk_div4 phase by phase_shift.
  // The port rises after a clk_core edge that is release_phase edges past a
  // clk_div4 rising edge.
  bit core_hold = 1'b0;

  task automatic core_reset(int length = CORE_RESET_CYCLES, int phase_shift = 0, int release_phase = -1,
                            bit already_low = 1'b0);
    longint fall_edge;
    if (!already_low) begin
      core_cycles(1);
      core_rst_n = 1'b0;
    end
    fall_edge = core_edge;
    core_cycles(7);
    pulse_sync(1'b1, phase_shift);
    core_cycles(7);
    core_quiet  = 1'b1;
    out_discard = 1'b0;
    while (core_edge < fall_edge + length || core_hold)
      core_cycles(1);
    if (release_phase >= 0)
      while ((core_edge - sync_edge) % 4 != release_phase)
        core_cycles(1);
    core_quiet = 1'b0;
    core_rst_n = 1'b1;
  endtask

  // The port rises after length cycles. With after = 1 the next frame queued
  // starts in the first ring cycle in which the node is out of reset.
  task automatic ring_reset(int length = RING_RESET_CYCLES, int after = 2);
    ring_cycles(1);
    ring_rst_n = 1'b0;
    ring_forget();
    ring_cycles(3);
    ring_quiet = 1'b1;
    ring_cycles(length - 3);
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    ring_cycles(after);
  endtask

  task automatic ul_reset(int length = UL_RESET_CYCLES);
    ul_cycles(1);
    ul_rst_n     = 1'b0;
    ul_fall_edge = ul_edge + 1;
    ul_rise_edge = -1;
    ul_cycles(length);
    ul_rst_n     = 1'b1;
    ul_rise_edge = ul_edge + 1;
  endtask

  // clk_core must run through every ring reset, because the twiddle request
  // path samples the ring reset in clk_core. Every clk_ring cycle from the
  // fall of ring_rst_n to RING_TAIL_CYCLES after its rise must hold at least
  // two clk_core rising edges.
  localparam int RING_TAIL_CYCLES = 4;

  longint ring_core_edge = -1;
  int     ring_tail      = 0;

  always @(posedge clk_ring) begin
    if (ring_rst_n !== 1'b1)
      ring_tail = RING_TAIL_CYCLES + 1;
    if (ring_tail > 0) begin
      ring_tail--;
      if (ring_core_edge >= 0 && core_edge - ring_core_edge < 2) begin
        fail($sformatf("stimulus: %0d clk_core edges in a clk_ring cycle of a ring reset, clk_core must run through every ring reset",
                       core_edge - ring_core_edge));
        finish_bench();
      end
    end
    ring_core_edge = core_edge;
  end

  // Planted fault for the check above
  initial begin
    if ($test$plusargs("stop_core_in_ring_reset")) begin
      wait (ring_rst_n === 1'b1);
      @(negedge ring_rst_n);
      core_stopped = 1'b1;
      note("clk_core stopped for the ring reset (+stop_core_in_ring_reset)");
      @(posedge ring_rst_n);
      core_stopped = 1'b0;
    end
  end

  // All three ports fall together and each rises after its minimum length
  task automatic reset_everything();
    core_cycles(1);
    core_rst_n   = 1'b0;
    ring_rst_n   = 1'b0;
    ul_rst_n     = 1'b0;
    ul_fall_edge = ul_edge + 1;
    ul_rise_edge = -1;
    ring_forget();
    fork
      core_reset(CORE_RESET_CYCLES, 0, -1, 1'b1);
      begin
        ring_cycles(3);
        ring_quiet = 1'b1;
        ring_cycles(RING_RESET_CYCLES - 3);
        ring_quiet = 1'b0;
        ring_rst_n = 1'b1;
        ring_cycles(2);
      end
      begin
        ul_cycles(UL_RESET_CYCLES);
        ul_rst_n     = 1'b1;
        ul_rise_edge = ul_edge + 1;
      end
    join
  endtask

  task automatic power_up(int release_phase = -1);
    fork
      begin
        core_cycles(2);
        core_reset(CORE_RESET_CYCLES, 0, release_phase);
      end
      begin
        ring_cycles(3);
        ring_quiet = 1'b1;
        ring_cycles(RING_RESET_CYCLES - 3);
        ring_quiet = 1'b0;
        ring_rst_n = 1'b1;
        ring_cycles(3);
      end
      begin
        ul_cycles(UL_RESET_CYCLES);
        ul_fall_edge = 0;
        ul_rise_edge = ul_edge + 1;
        ul_rst_n = 1'b1;
        ul_check = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Register access sequences
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] register_mask(logic [9:0] address);
    if (address >= ADDR_SLOT && address < ADDR_SLOT + 64)
      case (address[2:0])
        3'd0:    return 32'h0FFF_1F0F;
        3'd1:    return 32'h03FF_03FF;
        3'd2:    return 32'h0000_0FFF;
        3'd3:    return 32'hFFFF_FFFF;
        3'd4:    return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    case (address)
      ADDR_CONTROL:  return 32'h0000_0003;
      ADDR_FLUSH:    return 32'h0000_FFFF;
      ADDR_TW_INDEX: return 32'h0000_01FF;
      default:       return 32'h0;
    endcase
  endfunction

  task automatic load_twiddle();
    ring_write(ADDR_TW_INDEX, 32'd0);
    for (int e = 0; e < 512; e++)
      ring_write(ADDR_TW_DATA, twiddle_mem[e]);
  endtask

  task automatic send_config();
    for (int i = 0; i < config_count; i++)
      ring_write(config_mem[i][41:32], config_mem[i][31:0]);
  endtask

  task automatic wait_commit_done();
    logic [31:0] control;
    int polls = 0;
    do begin
      ring_read(ADDR_CONTROL, control);
      polls++;
    end while (control[1] !== 1'b0 && polls < 50);
    if (control[1] !== 1'b0)
      fail($sformatf("CONTROL.commit still reads %b after %0d polls", control[1], polls));
  endtask

  task automatic commit(bit run);
    ring_write(ADDR_CONTROL, {30'd0, 1'b1, run});
    wait_commit_done();
  endtask

  task automatic clear_status();
    ring_write(ADDR_STATUS, STATUS_ALL);
    ring_drain();
    ring_cycles(12);
  endtask

  task automatic bring_up(bit with_twiddle = 1'b1);
    if (with_twiddle)
      load_twiddle();
    send_config();
    commit(1'b0);
    clear_status();
    ring_write(ADDR_CONTROL, 32'd1);
    ring_drain();
  endtask

  // Write 1 to the given bits and read STATUS back as soon as the clear must
  // show. The idle words place the read header exactly STATUS_CLEAR_CYCLES
  // after the data word.
  task automatic clear_status_bits(logic [9:0] bits);
    logic [31:0] status;
    ring_write(ADDR_STATUS, {22'd0, bits});
    repeat (STATUS_CLEAR_CYCLES - 2)
      ring_tx.push_back('{1'b0, 32'h0, 1'b0});
    ring_read(ADDR_STATUS, status);
    if ((status[9:0] & bits) !== '0)
      fail($sformatf("%s STATUS bits %03h written with 1, STATUS reads %08h %0d clk_ring cycles later",
                     case_name, bits, status, STATUS_CLEAR_CYCLES));
  endtask

  task automatic wait_status_bit(int bit_index, bit want, int polls = 20);
    logic [31:0] status;
    do begin
      ring_read(ADDR_STATUS, status);
      polls--;
    end while (status[bit_index] !== want && polls > 0);
    if (status[bit_index] !== want)
      fail($sformatf("STATUS bit %0d did not read %b (STATUS %08h)", bit_index, want, status));
  endtask

  task automatic check_status(output logic [31:0] status, input logic [9:0] required = '0,
                              input logic [9:0] ignored = '0);
    logic [9:0]  want;
    logic [9:0]  mask;
    ring_cycles(8);
    ring_read(ADDR_STATUS, status);
    want = status_mem[0][9:0] | required;
    mask = ~ignored;
    if ((status[9:0] & mask) !== (want & mask))
      fail($sformatf("%s STATUS: expected %03h, got %03h (bits %03h not compared)",
                     case_name, want & mask, status[9:0], ~mask));
    if (status[31:10] !== '0)
      fail($sformatf("STATUS reserved bits read %08h", status));
  endtask

  // ---------------------------------------------------------------------------
  // Data cases
  // ---------------------------------------------------------------------------

  task automatic start_stream(int gap_pct, int stall_pct);
    in_gap_pct    = gap_pct;
    out_stall_pct = stall_pct;
    in_taken      = 0;
    in_limit      = MAX_INPUT;
    in_hold       = 1'b0;
    out_index     = 0;
    out_symbol    = 0;
    out_discard   = 1'b0;
    out_run       = 1'b1;
    in_run        = 1'b1;
  endtask

  // Abandon the case. Beats still leaving are dropped until the next core
  // reset or the next case.
  task automatic stop_stream();
    in_run      = 1'b0;
    out_run     = 1'b0;
    out_discard = 1'b1;
  endtask

  // Beat 0 of the case goes out in the first clk_div4 cycle after release
  task automatic start_stream_after_reset(int gap_pct, int stall_pct);
    wait_div4_edge();
    start_stream(gap_pct, stall_pct);
    present_beat(0);
  endtask

  function automatic int first_symbol_beats();
    return (symbol_mem[0][31:16] + symbol_mem[0][15:0]) / 2;
  endfunction

  task automatic wait_output(int beats, real limit_us);
    realtime limit = $realtime + limit_us * 1000.0;
    while (out_index < beats && $realtime < limit)
      core_cycles(64);
    if (out_index < beats) begin
      fail($sformatf("%s: %0d of %0d output beats and %0d of %0d input beats after %0.0f us",
                     case_name, out_index, beats, in_taken, input_count, limit_us));
      finish_bench();
    end
  endtask

  // Every expected beat, no beat after them, then STATUS, whose set bits are
  // cleared and must read 0
  task automatic finish_case(real limit_us, logic [9:0] required = '0, logic [9:0] ignored = '0);
    logic [31:0] status;
    wait_output(expected_count, limit_us);
    if (in_taken != input_count)
      fail($sformatf("%s: %0d of %0d input beats taken at the end", case_name, in_taken, input_count));
    core_cycles(400);
    check_status(status, required, ignored | (10'd1 << ST_FILLER));
    stop_stream();
    if (status[9:0] != '0)
      clear_status_bits(status[9:0]);
  endtask

  task automatic print_rate(string figure);
    real samples = 0.0;
    real span_ns;
    if (out_symbol < 10) begin
      fail($sformatf("%s has %0d output symbols, the rate needs at least ten", case_name, out_symbol));
      return;
    end
    for (int s = 1; s < out_symbol - 1; s++)
      samples += real'(symbol_mem[s][31:16]);
    span_ns = symbol_start[out_symbol - 1] - symbol_start[1];
    $display("FIGURE %s %0.1f", figure, samples * 1000.0 / span_ns);
  endtask

  task automatic run_plain_case(string name, int gap_pct, int stall_pct, string figure = "");
    load_case(name);
    power_up();
    bring_up();
    start_stream(gap_pct, stall_pct);
    if (figure != "") begin
      // Fillers must not start while the input is continuous.
      wait (in_taken >= input_count - 2);
      expect_register(ADDR_STATUS, 32'h0, 32'h1 << ST_FILLER);
    end
    finish_case(400.0);
    if (figure != "")
      print_rate(figure);
  endtask

  // ---------------------------------------------------------------------------
  // Command order
  // ---------------------------------------------------------------------------

  // Commands in the scheduler's order, from the case's descriptors. The bench
  // uses it to name the commands that follow the last symbol of a case.
  logic [31:0] slot_config  [8];
  logic [31:0] slot_cp      [8];
  int          order_start  [8];
  int          order_symbol [8];
  bit          order_wrap   [8];
  int          order_beats;

  function automatic void order_restart();
    logic [9:0] address;
    for (int c = 0; c < 8; c++) begin
      slot_config[c]  = '0;
      slot_cp[c]      = '0;
      order_start[c]  = 0;
      order_symbol[c] = 0;
      order_wrap[c]   = 1'b0;
    end
    for (int i = 0; i < config_count; i++) begin
      address = config_mem[i][41:32];
      if (address >= ADDR_SLOT && address < ADDR_SLOT + 64) begin
        if (address[2:0] == 3'd0)
          slot_config[(address - ADDR_SLOT) / 8] = config_mem[i][31:0];
        else if (address[2:0] == 3'd1)
          slot_cp[(address - ADDR_SLOT) / 8] = config_mem[i][31:0];
      end
    end
  endfunction

  // Returns the next command's tuser and leaves its output length in
  // order_beats
  function automatic logic [7:0] order_next();
    int  slot = -1;
    int  half, cp_len, points;
    bit  all_wrapped = 1'b1;
    logic [7:0] tuser;
    for (int c = 0; c < 8; c++)
      if (slot_config[c][0] && (slot < 0 || {order_wrap[c], 17'(order_start[c])}
                                             < {order_wrap[slot], 17'(order_start[slot])}))
        slot = c;
    if (slot < 0)
      return 8'hFF;
    half   = slot_config[slot][12:8];
    cp_len = (order_symbol[slot] % half == 0) ? slot_cp[slot][25:16] : slot_cp[slot][9:0];
    points = slot_config[slot][2] ? 4096 : 2048;
    tuser  = {3'(slot), 5'(order_symbol[slot])};
    order_beats = (points + cp_len) / 2;

    order_start[slot] = (order_start[slot] + (slot_config[slot][2] ? 1 : 4) * (points + cp_len)) % (1 << 17);
    order_symbol[slot]++;
    if (order_symbol[slot] == 2 * half) begin
      order_symbol[slot] = 0;
      order_start[slot]  = 0;
      order_wrap[slot]   = 1'b1;
    end
    for (int c = 0; c < 8; c++)
      if (slot_config[c][0] && !order_wrap[c])
        all_wrapped = 1'b0;
    if (all_wrapped)
      for (int c = 0; c < 8; c++)
        order_wrap[c] = 1'b0;
    return tuser;
  endfunction

  // Steps the order over the case's symbols, each checked against the
  // expected tuser
  task automatic order_after_case();
    logic [7:0] tuser;
    order_restart();
    for (int s = 0; s < symbol_count; s++) begin
      tuser = order_next();
      if (tuser !== expected_mem[symbol_first[s]][71:64]) begin
        fail($sformatf("%s: command order gives tuser %02h for symbol %0d, the case %02h",
                       case_name, tuser, s, expected_mem[symbol_first[s]][71:64]));
        finish_bench();
      end
    end
  endtask

  // Appends one packet of zero elements to the case input
  function automatic void append_packet(logic [7:0] tuser, int beats);
    for (int j = 0; j < beats; j++)
      input_mem[input_count++] = {3'd0, 1'(j == beats - 1), tuser, 128'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // test=fullscale
  // ---------------------------------------------------------------------------

  // The first three symbols set both saturation bits, and the fourth sets
  // both again. The input stops after three packets until the bits have been
  // cleared.
  task automatic test_fullscale();
    logic [9:0] saturation = (10'd1 << ST_IFFT_SAT) | (10'd1 << ST_ROTATOR_SAT);
    int limit   = 0;
    int packets = 0;
    load_case("fullscale");
    power_up();
    bring_up();
    while (packets < 3)
      if (input_mem[limit++][136])
        packets++;
    start_stream(0, 0);
    in_limit = limit;

    wait_output(symbol_first[3], 200.0);
    core_cycles(400);
    expect_register(ADDR_STATUS, saturation, saturation);
    clear_status_bits(saturation);
    in_limit = MAX_INPUT;
    finish_case(400.0);

    // A core reset with saturating symbols inside the IFFT leaves their
    // samples in the delay lines, and the segments after the reset are not
    // real. Their butterflies on those samples must not set ifft_saturation.
    ring_write(ADDR_CONTROL, 32'h0);
    ring_drain();
    core_reset();
    bring_up(1'b0);
    start_stream(0, 0);
    wait_output(symbol_first[2] + 100, 200.0);
    stop_stream();
    ring_write(ADDR_CONTROL, 32'h0);
    ring_drain();
    load_case("short");
    core_reset();
    bring_up(1'b0);
    start_stream(0, 0);
    finish_case(200.0);

    // One symbol that saturates the W64 multiplier and nothing else, in the
    // first segment after a core reset, while the other segment entries
    // still hold no real symbol
    ring_write(ADDR_CONTROL, 32'h0);
    ring_drain();
    load_case("twiddle64");
    core_reset();
    bring_up(1'b0);
    start_stream(0, 0);
    finish_case(200.0);
  endtask

  // ---------------------------------------------------------------------------
  // test=random
  // ---------------------------------------------------------------------------

  // m_axis_tready is held low for long enough that the IFFT fills the output
  // buffer (about 5,000 clk_core cycles) and the loader then fills the free
  // grid half (about 5,500 with the input gaps). No beat may be taken in the
  // last window.
  task automatic hold_output(int cycles, int window);
    int taken;
    int first_taken = in_taken;
    out_stall_pct = 100;
    core_cycles(cycles - window);
    taken = in_taken;
    core_cycles(window);
    if (in_taken != taken || in_taken >= input_count)
      fail($sformatf("%s: input beats %0d to %0d of %0d taken in the last %0d cycles of an output hold",
                     case_name, taken, in_taken, input_count, window));
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b1)
      fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b with the output held", case_name,
                     s_axis_tready, m_axis_tvalid));
    note($sformatf("m_axis_tready low for %0d clk_core cycles from input beat %0d, input stopped at beat %0d, output at beat %0d",
                   cycles, first_taken, in_taken, out_index));
  endtask

  // Main-pass samples in the first beats of the case's output. A symbol's CP
  // beats come first, and reading them frees no word of the output buffer.
  function automatic int main_samples(int beats);
    int samples = 0;
    for (int s = 0; s < symbol_count && symbol_first[s] < beats; s++) begin
      int cp_beats = symbol_mem[s][15:0] / 2;
      int sent     = (beats < symbol_first[s + 1] ? beats : symbol_first[s + 1]) - symbol_first[s];
      if (sent > cp_beats)
        samples += 2 * (sent - cp_beats);
    end
    return samples;
  endfunction

  // At the end of a hold the IFFT has stopped with the output buffer full, so
  // its input stands BUFFER_SAMPLES + IFFT_LATENCY past the main-pass samples
  // read out. The loader takes its next beat when the feeder has finished
  // that symbol, which needs room for the rest of it, and the port must have
  // sent just the main-pass samples that make that room. RESUME_SLACK covers
  // the samples between the CP reader and the port, the feeder's period of
  // lookahead and the loader's restart.
  localparam int BUFFER_SAMPLES = 5120;
  localparam int IFFT_LATENCY   = 4124;
  localparam int RESUME_SLACK   = 64;

  task automatic check_resume(int release_beats);
    int      held_in  = in_taken;
    int      position = main_samples(release_beats) + BUFFER_SAMPLES + IFFT_LATENCY;
    int      first = 0;
    int      last  = 0;
    int      wanted, sent;
    realtime limit = $realtime + 50us;
    for (int s = 0; s < symbol_count && last <= position; s++) begin
      first = last;
      last += symbol_mem[s][31:16];
    end
    if (last <= position || position - first < RESUME_SLACK || last - position <= RESUME_SLACK) begin
      fail($sformatf("%s: the IFFT input at %0d after the hold is too near a symbol boundary (%0d, %0d) to judge",
                     case_name, position, first, last));
      return;
    end
    while (in_taken == held_in && $realtime < limit)
      core_cycles(8);
    wanted = last - BUFFER_SAMPLES - IFFT_LATENCY;
    sent   = main_samples(out_index);
    if (in_taken == held_in)
      fail($sformatf("%s: no input beat taken within 50 us of the end of the hold", case_name));
    else if (sent > wanted + RESUME_SLACK || sent < wanted - RESUME_SLACK)
      fail($sformatf("%s: input resumed after %0d main-pass output samples, expected %0d (symbol end %0d at IFFT input %0d)",
                     case_name, sent, wanted, last, position));
  endtask

  // Seed 2 holds the output from its first beat, so that every buffer fills
  // from nearly empty. Seed 1 holds it in steady traffic.
  task automatic test_random();
    int release_beats;
    load_case($sformatf("random%0d", seed));
    power_up();
    bring_up();
    start_stream(25, 30);
    wait_output(seed == 2 ? 1 : expected_count / 5, 200.0);
    hold_output(20480, 4096);
    release_beats = out_index;
    out_stall_pct = 30;
    check_resume(release_beats);
    finish_case(400.0);
  endtask

  // ---------------------------------------------------------------------------
  // test=errors
  // ---------------------------------------------------------------------------

  // A three-beat packet for the next command that expects a packet, whose
  // tlast beat is held back until the loader has taken the first two. Then
  // a STATUS write clears short_symbol, and the tlast beat is taken at the
  // first clk_div4 edge at least after_ns past the edge that presents the
  // write's data word.
  //
  // The clear level is high for four clk_ring cycles from the next edge, and
  // the loader sees it two clk_div4 edges late. The loader ends the packet
  // and sets short_symbol one clk_div4 cycle after taking its tlast beat. An
  // event is therefore lost for a beat taken 13.8 to 53.8 ns after that edge,
  // or to 43.8 ns with a level of only three cycles. 47 ns aims at the middle
  // of the fourth cycle.
  task automatic short_symbol_during_clear(real after_ns, bit kept);
    logic [7:0]  tuser;
    logic [31:0] status;
    int          tlast_beat;
    real         div4_ns = 4.0 * core_period_ns;
    realtime     word_edge, taken_after, limit;
    do
      tuser = order_next();
    while (slot_config[tuser[7:5]][27:18] < 10'd3);
    append_packet(tuser, 3);
    tlast_beat = input_count - 1;
    in_limit   = tlast_beat;
    in_run     = 1'b1;

    // The loader holds the packet once both beats have left its buffer
    limit = $realtime + 50us;
    while ((in_taken < tlast_beat || s_axis_tready !== 1'b1) && $realtime < limit)
      wait_div4_edge();
    if (in_taken < tlast_beat) begin
      fail($sformatf("errors: the loader took %0d of the first 2 beats of packet %02h", in_taken + 2 - tlast_beat, tuser));
      return;
    end
    repeat (4)
      wait_div4_edge();

    ring_drain();
    ring_write(ADDR_STATUS, 32'h1 << ST_SHORT);
    while (ring_tx.size() > 1)
      ring_cycles(1);
    word_edge = $realtime - TASK_NS;
    do
      wait_div4_edge();
    while ($realtime - TASK_NS + 2.0 * div4_ns < word_edge + after_ns);
    in_limit    = MAX_INPUT;
    taken_after = $realtime - TASK_NS + 2.0 * div4_ns - word_edge;

    ring_cycles(12);
    ring_read(ADDR_STATUS, status);
    if (status[ST_SHORT] !== kept)
      fail($sformatf("errors: tlast of short packet %02h taken %0.1f ns after the data word of a short_symbol clear: STATUS %08h, short_symbol %s",
                     tuser, taken_after, status, kept ? "lost" : "kept"));
    if (status[ST_SHORT])
      clear_status_bits(10'd1 << ST_SHORT);
  endtask

  // After the case, with its STATUS bits cleared, three more packets set them
  // again: the command after the head with one beat (symbol_lost and
  // short_symbol), the next with one beat too many (long_symbol), and one for
  // a disabled slot (packet_dropped). Their output is not compared.
  task automatic test_errors();
    logic [9:0] loader_bits = (10'd1 << ST_SYMBOL_LOST) | (10'd1 << ST_DROPPED)
                            | (10'd1 << ST_SHORT) | (10'd1 << ST_LONG) | (10'd1 << ST_FILLER);
    logic [7:0] short_tuser, long_tuser;
    int         beats_left, beats_before, disabled;
    realtime    limit;
    run_plain_case("errors", 0, 0);

    order_after_case();
    void'(order_next());
    beats_left  = order_beats;
    short_tuser = order_next();
    beats_left += order_beats;
    long_tuser  = order_next();
    beats_left += order_beats;
    disabled = 7;
    while (slot_config[disabled][0])
      disabled--;
    append_packet(short_tuser, 1);
    append_packet(long_tuser, slot_config[long_tuser[7:5]][27:18] + 1);
    append_packet({3'(disabled), 5'd0}, 1);
    beats_before = out_transfers;
    beats_left  += beats_before;
    in_run = 1'b1;

    // More polls, because the filler waits for the flush timer
    for (int b = 0; b < 10; b++)
      if (loader_bits[b])
        wait_status_bit(b, 1'b1, 400);
    if (in_taken != input_count)
      fail($sformatf("errors: %0d of %0d input beats taken after the case", in_taken, input_count));

    // Fillers stop once the last of these symbols has left
    limit = $realtime + 100us;
    while (out_transfers < beats_left && $realtime < limit)
      core_cycles(64);
    if (out_transfers != beats_left)
      fail($sformatf("errors: %0d m_axis beats after the case, expected %0d", out_transfers - beats_before,
                     beats_left - beats_before));
    core_cycles(400);
    clear_status_bits(loader_bits);

    // A short symbol in the fourth clk_ring cycle of its clear is lost, and
    // one eight cycles after the data word of the clear is kept.
    short_symbol_during_clear(47.0, 1'b0);
    short_symbol_during_clear(80.0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // test=lookahead
  // ---------------------------------------------------------------------------

  // Each case starts from a core reset with its own slot set committed. The
  // fronthaul then sends at once, from an empty lookahead, the packets of the
  // case's commands, the first of which is a later command than the head.
  // 1,000 clk_div4 cycles of run leave the scheduler ample time to issue
  // eight commands.
  localparam int LOOKAHEAD_FILL_CYCLES = 4000;

  bit lookahead_table_loaded = 1'b0;

  task automatic lookahead_setup(string name);
    load_case({"lookahead/", name});
    ring_write(ADDR_CONTROL, 32'h0);
    ring_drain();
    core_reset();
    if (!lookahead_table_loaded)
      load_twiddle();
    lookahead_table_loaded = 1'b1;
    send_config();
    commit(1'b0);
    clear_status();
  endtask

  // symbol_lost and packet_dropped once every packet has been taken
  task automatic check_match_status();
    logic [9:0]  match_bits = (10'd1 << ST_SYMBOL_LOST) | (10'd1 << ST_DROPPED);
    logic [9:0]  want       = status_mem[0][9:0] & match_bits;
    logic [31:0] status;
    realtime     limit = $realtime + 100us;
    while (in_taken < input_count && $realtime < limit)
      core_cycles(16);
    if (in_taken < input_count) begin
      fail($sformatf("%s: %0d of %0d input beats taken", case_name, in_taken, input_count));
      return;
    end
    core_cycles(64);
    ring_read(ADDR_STATUS, status);
    if ((status[9:0] & match_bits) !== want)
      fail($sformatf("%s: STATUS %03h once the packets were taken, expected symbol_lost %b and packet_dropped %b",
                     case_name, status[9:0], want[ST_SYMBOL_LOST], want[ST_DROPPED]));
  endtask

  // Packets from the clk_div4 cycle after the data word of the run write
  task automatic lookahead_at_run(string name);
    lookahead_setup(name);
    ring_write(ADDR_CONTROL, 32'h1);
    while (ring_tx.size() > 1)
      ring_cycles(1);
    start_stream(0, 0);
    check_match_status();
    finish_case(200.0);
  endtask

  // The lookahead fills with run set and no packet sent, and a core reset
  // empties it with run still set. The schedule restarts at symbol 0 of every
  // slot, and the packets come from the first clk_div4 cycle after release.
  task automatic lookahead_after_reset(string name);
    lookahead_setup(name);
    ring_write(ADDR_CONTROL, 32'h1);
    ring_drain();
    core_cycles(LOOKAHEAD_FILL_CYCLES);
    core_reset();
    start_stream_after_reset(0, 0);
    check_match_status();
    finish_case(200.0);
  endtask

  // Run is cleared once the lookahead holds its eight, so the scheduler
  // issues nothing after the packets that the loader takes
  task automatic lookahead_stopped(string name);
    lookahead_setup(name);
    ring_write(ADDR_CONTROL, 32'h1);
    ring_drain();
    core_cycles(LOOKAHEAD_FILL_CYCLES);
    ring_write(ADDR_CONTROL, 32'h0);
    ring_drain();
    core_cycles(64);
    start_stream(0, 0);
    check_match_status();
    finish_case(200.0);
  endtask

  // A packet of entry i (1 to 7) loads there, and the entries before it leave
  // as zero symbols, with symbol_lost for those that expect a packet. The
  // first drop case sends the packet of the ninth command, which must wait
  // for the eighth and then be dropped; the head's packet after it loads by
  // resync. The second sends, with run clear and five commands held, a
  // packet of a command never issued.
  task automatic test_lookahead();
    string at_run [] = '{"entry1_slots2", "entry2_slots7", "entry3_slots1", "entry4_slots8",
                         "entry5_slots4", "entry6_slots3", "entry7_slots5", "drop_full_slots2"};
    string after_reset [] = '{"reset_entry7_slots6", "reset_entry1_slots1"};
    power_up();
    foreach (at_run[k])
      lookahead_at_run(at_run[k]);
    foreach (after_reset[k])
      lookahead_after_reset(after_reset[k]);
    lookahead_stopped("drop_stopped_slots1");
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_core
  // ---------------------------------------------------------------------------

  // Registers set again while the core is held in reset. run is cleared and
  // the commit left pending, it is taken once the core is released.
  task automatic set_up_in_core_reset(bit with_twiddle);
    logic [9:0]  address = config_mem[0][41:32];
    logic [31:0] value   = config_mem[0][31:0];
    expect_register(ADDR_ID, ID_VALUE);
    ring_write(ADDR_CONTROL, 32'h0);
    if (with_twiddle)
      load_twiddle();
    send_config();
    clear_status();
    ring_write(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h2);

    // The commit stays pending, so descriptor writes are refused
    for (int round = 0; round < 2; round++) begin
      ring_write(address, ~value);
      wait_status_bit(ST_WRITE_COMMIT, 1'b1);
      expect_register(address, value, register_mask(address));
      clear_status_bits(10'd1 << ST_WRITE_COMMIT);
    end
    core_hold = 1'b0;
  endtask

  // Beat 0 is on s_axis from the first clk_div4 cycle after release, before
  // the commit has finished and run is set.
  task automatic resume_after_core_reset();
    start_stream_after_reset(0, 0);
    wait_commit_done();
    ring_write(ADDR_CONTROL, 32'h1);
    ring_drain();
  endtask

  // With scan_mode = 1 the clk_div2 and clk_div4 domains run on clk_core, so
  // a core reset reaches their port registers within SCAN_RESET_CYCLES: three
  // for core_rst, one for each retiming stage and one for the clear. With the
  // dividers in use it takes up to 15.
  //
  // scan_mode rises just after a clk_div4 edge, while clk_core and both
  // divided clocks are high, and falls while clk_core is high, so that the
  // clock multiplexers add no rising edge.
  task automatic enter_scan_mode();
    int waited = 0;
    out_stall_pct = 100;
    do begin
      wait_div4_edge();
      waited++;
    end while (m_axis_tvalid !== 1'b1 && waited < 4096);
    if (m_axis_tvalid !== 1'b1)
      fail("no m_axis beat waiting before the scan_mode reset");
    scan_mode = 1'b1;
  endtask

  task automatic check_scan_mode_reset();
    longint fall_edge;
    wait (core_rst_n === 1'b0);
    fall_edge = core_edge;
    while (core_edge < fall_edge + SCAN_RESET_CYCLES)
      core_cycles(1);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("scan_mode = 1: s_axis_tready %b, m_axis_tvalid %b %0d clk_core cycles into a core reset",
                     s_axis_tready, m_axis_tvalid, SCAN_RESET_CYCLES));
    scan_mode = 1'b0;
  endtask

  task automatic test_reset_core();
    load_case("short");

    // Power-up with the twiddle table loaded entirely during core reset
    core_hold = 1'b1;
    fork
      power_up(0);
      begin
        wait (ring_rst_n);
        ring_cycles(3);
        set_up_in_core_reset(1'b1);
      end
    join
    note("core reset released 0 edges after a clk_div4 edge");
    resume_after_core_reset();

    // Mid-traffic resets released at the other three phases, each one moving
    // the divided clocks by a different amount
    for (int phase = 1; phase < 4; phase++) begin
      wait_output(expected_count * (30 + $urandom_range(50)) / 100, 200.0);
      note($sformatf("core reset after %0d output beats, scan_mode = %0d", out_index, phase == 1));
      in_hold   = 1'b1;
      core_hold = 1'b1;
      if (phase == 1)
        enter_scan_mode();
      fork
        core_reset(CORE_RESET_CYCLES, phase, phase);
        begin
          core_cycles(20);
          set_up_in_core_reset(1'b0);
        end
        if (phase == 1)
          check_scan_mode_reset();
      join
      note($sformatf("core reset released %0d edges after a clk_div4 edge", phase));
      resume_after_core_reset();
    end

    // A sync pulse outside reset at a wrong phase sets sync_error and keeps
    // the phase
    wait_output(expected_count / 3, 200.0);
    pulse_sync(1'b0, 2);
    wait_status_bit(ST_SYNC_ERROR, 1'b1);
    finish_case(400.0, 10'd1 << ST_SYNC_ERROR);
    expect_register(ADDR_CONTROL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_ring
  // ---------------------------------------------------------------------------

  // A run of valid words with no idle through a ring reset. The words look
  // like write headers for two phase-increment registers, so a node that
  // decoded any of them as a frame would change a register or a header.
  task automatic ring_reset_without_idle(int release_offset);
    logic [9:0]  address_6, address_7;
    logic [31:0] kept_6, kept_7;
    address_6 = ADDR_SLOT + 8 * 6 + 4;
    address_7 = ADDR_SLOT + 8 * 7 + 4;
    kept_6 = 32'h5A5A_A5A5;
    kept_7 = 32'hA5A5_5A5A;
    ring_write(address_6, kept_6);
    ring_write(address_7, kept_7);
    ring_drain();
    ring_cycles(2);

    ring_rst_n = 1'b0;
    ring_forget();
    ring_raw = 1'b1;
    ring_raw_words = '{make_header(address_7, 1'b0), make_header(address_6, 1'b0)};
    ring_raw_seen = 0;
    for (int i = 0; i < 24; i++)
      ring_tx.push_back('{1'b1, ring_raw_words[i % 2], 1'b0});
    ring_cycles(3);
    ring_quiet = 1'b1;
    ring_cycles(RING_RESET_CYCLES - 3 + release_offset);
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    while (ring_tx.size() > 0)
      ring_cycles(1);
    ring_cycles(6);
    ring_raw = 1'b0;
    if (ring_raw_seen < 8)
      fail($sformatf("only %0d words forwarded after the ring reset", ring_raw_seen));
    ring_forget();
    expect_register(address_6, kept_6);
    expect_register(address_7, kept_7);
  endtask

  task automatic test_reset_ring();
    int seen;
    load_case("workload");
    power_up();
    bring_up();
    start_stream(0, 0);

    // A refused pair leaves the twiddle request toggle at 1 for the reset
    // below, which comes with run set and symbols inside the IFFT
    twiddle_refused(200);
    twiddle_count_start();

    // Ring reset alone in mid-traffic, with a read in flight. run clears, so
    // the output must stop on a symbol boundary before the case ends, and
    // the symbols already issued must leave bit-exact.
    wait_output(expected_count * (10 + $urandom_range(20)) / 100, 200.0);
    note($sformatf("ring reset after %0d output beats", out_index));
    void'(ring_frame(make_header(ADDR_ID, 1'b1), 32'h0));
    ring_cycles(1);
    ring_reset(RING_RESET_CYCLES, 1);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h0, 32'h3);
    for (int i = 0; i < config_count; i++)
      expect_register(config_mem[i][41:32], config_mem[i][31:0], register_mask(config_mem[i][41:32]));
    twiddle_reset_kept("ring reset with run set", 0);
    do begin
      seen = out_index;
      core_cycles(8192);
    end while (out_index != seen);
    if (out_index != symbol_first[out_symbol] || out_index >= expected_count)
      fail($sformatf("output stopped at beat %0d of %0d after the ring reset", out_index, expected_count));
    note($sformatf("output stopped after %0d of %0d beats with run cleared", out_index, expected_count));
    stop_stream();

    // Reset released between a header and its data word, both parities
    ring_reset_without_idle(0);
    ring_reset_without_idle(1);

    // Ring reset in each ring cycle of a commit. The register file keeps the
    // set, so the old and new shadows are the case's and the output must be
    // bit-exact. The core reset before each one restarts the ramp phases.
    load_case("short");
    send_config();
    for (int offset = 0; offset < 10; offset++) begin
      core_reset();
      commit(1'b0);
      ring_write(ADDR_CONTROL, 32'h2);
      while (ring_tx.size() > 1)
        ring_cycles(1);
      ring_cycles(offset);
      ring_reset();
      expect_register(ADDR_CONTROL, 32'h0, 32'h3);
      clear_status();
      ring_write(ADDR_CONTROL, 32'h1);
      ring_drain();
      start_stream(0, 0);
      if (offset < 9) begin
        wait_output(first_symbol_beats(), 200.0);
        stop_stream();
        ring_write(ADDR_CONTROL, 32'h0);
        ring_drain();
      end else begin
        finish_case(400.0);
      end
    end

    // Ring reset with run clear and a refused word held. The case above
    // ended with run set, so the pair is refused.
    twiddle_refused(77);
    ring_write(ADDR_CONTROL, 32'h0);
    ring_drain();
    ring_cycles(4);
    twiddle_count_start();
    ring_reset();
    twiddle_reset_kept("ring reset with run clear and a refused word held", 0);

    // Ring reset in each cycle of a twiddle frame, then the table must
    // still give the case's first symbol
    twiddle_reset_sweep();
    restart_case(1'b0);

    // Table load cut by a ring reset and loaded again
    core_reset();
    twiddle_load_cut();
    restart_case(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Twiddle request through ring resets
  // ---------------------------------------------------------------------------

  // The ring node toggles tw_req at every odd TWIDDLE_DATA write, and ring
  // reset clears it. clk_core must take each toggle of a write exactly once
  // and never the one that a reset makes. The RAM model counts the writes.
  int unsigned twiddle_total_before;
  int unsigned twiddle_before [256];

  task automatic twiddle_count_start();
    if (twiddle_ram::cells != 1) begin
      fail($sformatf("twiddle: %0d write-counting RAM models at u_sram_tw, expected 1", twiddle_ram::cells));
      finish_bench();
    end
    twiddle_total_before = twiddle_ram::total;
    twiddle_before       = twiddle_ram::writes;
  endtask

  function automatic int twiddle_writes(int word = -1);
    if (word < 0)
      return int'(twiddle_ram::total - twiddle_total_before);
    return int'(twiddle_ram::writes[word] - twiddle_before[word]);
  endfunction

  task automatic twiddle_pair(int word, logic [31:0] even, logic [31:0] odd);
    ring_write(ADDR_TW_INDEX, 2 * word);
    ring_write(ADDR_TW_DATA, even);
    ring_write(ADDR_TW_DATA, odd);
  endtask

  // A pair of complemented entries while run is set, which toggles tw_req and
  // holds a word that differs from the RAM. twiddle_collision is cleared.
  task automatic twiddle_refused(int word);
    twiddle_pair(word, ~twiddle_mem[2 * word], ~twiddle_mem[2 * word + 1]);
    wait_status_bit(ST_TW_COLLISION, 1'b1);
    clear_status_bits(10'd1 << ST_TW_COLLISION);
  endtask

  // STATUS and the write count some cycles after a reset
  task automatic twiddle_reset_kept(string step, int writes, bit collision = 1'b0);
    logic [31:0] status;
    ring_cycles(8);
    ring_read(ADDR_STATUS, status);
    if (status[ST_TW_COLLISION] !== collision)
      fail($sformatf("twiddle: %s: twiddle_collision %b, expected %b", step, status[ST_TW_COLLISION], collision));
    if (twiddle_writes() != writes)
      fail($sformatf("twiddle: %s: %0d twiddle RAM writes, expected %0d", step, twiddle_writes(), writes));
    if (status[ST_TW_COLLISION])
      clear_status_bits(10'd1 << ST_TW_COLLISION);
  endtask

  // The port falls with the queued words still arriving, as words in flight
  // from upstream nodes do, and at most flight more of them follow. The next
  // frame queued starts after the minimum wait.
  task automatic ring_reset_in_flight(int flight);
    ring_rst_n = 1'b0;
    while (ring_tx.size() > flight)
      void'(ring_tx.pop_back());
    ring_pending.delete();
    ring_sent_edge.delete();
    ring_returned = ring_queued;
    ring_cycles(3);
    ring_quiet = 1'b1;
    ring_cycles(RING_RESET_CYCLES - 3);
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    ring_tx.delete();
    ring_sent_edge.delete();
    ring_cycles(1);
  endtask

  // A pair whose odd frame has its header sampled at edge H, with ring_rst_n
  // falling just after edge H + lead. The node decodes a data word up to the
  // second edge after the fall, at which ring_rst rises, so the write is
  // made for lead >= -1 and lead = -1 toggles at that very edge.
  function automatic bit twiddle_decoded(int lead);
    return lead >= -1;
  endfunction

  task automatic twiddle_frame_reset(int word, logic [31:0] even, logic [31:0] odd, int lead);
    while (ring_tx.size() > 0)
      ring_cycles(1);
    twiddle_pair(word, even, odd);
    ring_cycles(8 + lead);
    ring_reset_in_flight(4);
  endtask

  // Run clear and the IFFT idle: a decoded write is taken once with its own
  // word, and the reset writes nothing
  task automatic twiddle_reset_idle(int lead);
    int          word = 100 + 10 * lead;
    logic [63:0] value = {twiddle_mem[2 * word + 1], twiddle_mem[2 * word]};
    bit          decoded = twiddle_decoded(lead);
    string       step = $sformatf("frame %0d cycles from the ring reset, run clear", lead);
    twiddle_count_start();
    twiddle_frame_reset(word, value[31:0], value[63:32], lead);
    twiddle_reset_kept(step, decoded);
    if (twiddle_writes(word) != int'(decoded))
      fail($sformatf("twiddle: %s: word %0d written %0d times, expected %0d", step, word, twiddle_writes(word), decoded));
    else if (decoded && twiddle_ram::written[word] !== value)
      fail($sformatf("twiddle: %s: word %0d written as %016h, expected %016h", step, word,
                     twiddle_ram::written[word], value));
  endtask

  // Run set, with the toggle at 1 before the frame: twiddle_collision is set
  // by a decoded write and never by the reset
  task automatic twiddle_reset_running(int lead);
    int word = 100 + 10 * lead;
    ring_write(ADDR_CONTROL, 32'h1);
    twiddle_refused(word);
    twiddle_count_start();
    twiddle_frame_reset(word, ~twiddle_mem[2 * word], ~twiddle_mem[2 * word + 1], lead);
    twiddle_reset_kept($sformatf("frame %0d cycles from the ring reset, run set", lead), 0, twiddle_decoded(lead));
  endtask

  // Every cycle of a twiddle frame against the fall of ring_rst_n. Leaves
  // run clear.
  task automatic twiddle_reset_sweep();
    for (int lead = -3; lead <= 2; lead++)
      twiddle_reset_idle(lead);
    for (int lead = -3; lead <= 2; lead++)
      twiddle_reset_running(lead);
  endtask

  // A ring reset cuts a load of the complemented table after 51 pairs and
  // one even entry, so the toggle is at 1. The full load after the minimum
  // wait must write every word once, and a word that it missed would show in
  // the output.
  task automatic twiddle_load_cut();
    localparam int CUT_ENTRIES = 103;
    localparam int CUT_WORDS   = CUT_ENTRIES / 2;
    int mistakes = 0;
    twiddle_count_start();
    ring_write(ADDR_TW_INDEX, 32'd0);
    for (int e = 0; e < CUT_ENTRIES; e++)
      ring_write(ADDR_TW_DATA, ~twiddle_mem[e]);
    while (ring_tx.size() > 1)
      ring_cycles(1);
    ring_reset_in_flight(1);
    load_twiddle();
    ring_drain();
    twiddle_reset_kept("table load cut by a ring reset and loaded again", CUT_WORDS + 256);
    for (int word = 0; word < 256; word++) begin
      int want = word < CUT_WORDS ? 2 : 1;
      if (twiddle_writes(word) != want
          || twiddle_ram::written[word] !== {twiddle_mem[2 * word + 1], twiddle_mem[2 * word]}) begin
        if (mistakes++ < 4)
          fail($sformatf("twiddle: load cut by a ring reset: word %0d written %0d times, expected %0d, last %016h",
                         word, twiddle_writes(word), want, twiddle_ram::written[word]));
      end
    end
  endtask

  // The case from its start after a core reset and a commit, whole or its
  // first symbol
  task automatic restart_case(bit whole);
    core_reset();
    commit(1'b0);
    clear_status();
    ring_write(ADDR_CONTROL, 32'h1);
    ring_drain();
    start_stream(0, 0);
    if (whole) begin
      finish_case(400.0);
    end else begin
      wait_output(first_symbol_beats(), 200.0);
      stop_stream();
      ring_write(ADDR_CONTROL, 32'h0);
      ring_drain();
    end
  endtask

  // Sweep alone, for the crossing runs with late synchronizers. The table is
  // not loaded, because only the write count and STATUS are judged.
  task automatic test_twiddle_reset();
    load_case("short");
    power_up();
    send_config();
    commit(1'b0);
    clear_status();
    twiddle_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_ul
  // ---------------------------------------------------------------------------

  task automatic test_reset_ul();
    load_case("short");
    power_up();
    bring_up();
    start_stream(0, 0);
    for (int i = 0; i < 6; i++) begin
      ul_cycles(20 + $urandom_range(200));
      ul_reset(UL_RESET_CYCLES + $urandom_range(4));
    end
    finish_case(400.0);
    if (ul_checked < 1000)
      fail($sformatf("only %0d uplink cycles checked", ul_checked));
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_all
  // ---------------------------------------------------------------------------

  task automatic restart_after_reset_all(bit whole);
    bring_up(1'b0);
    start_stream(0, 0);
    if (whole)
      finish_case(400.0);
    else
      wait_output(first_symbol_beats(), 200.0);
  endtask

  task automatic test_reset_all();
    load_case("short");
    power_up();
    bring_up();
    start_stream(0, 0);

    // From a random point in traffic
    wait_output(expected_count * (10 + $urandom_range(70)) / 100, 200.0);
    note($sformatf("all resets after %0d output beats", out_index));
    stop_stream();
    reset_everything();
    restart_after_reset_all(1'b0);

    // In each ring cycle of a commit taken while symbols are in flight
    for (int offset = 0; offset < 10; offset++) begin
      ring_write(ADDR_CONTROL, 32'h3);
      while (ring_tx.size() > 1)
        ring_cycles(1);
      ring_cycles(offset);
      stop_stream();
      reset_everything();
      restart_after_reset_all(1'b0);
    end

    // In each clk_core cycle of a twiddle write. The word written is the one
    // the table already holds, so whatever the reset cuts, nothing changes.
    stop_stream();
    reset_everything();
    for (int offset = 0; offset < 36; offset++) begin
      int entry = 2 * $urandom_range(255);
      ring_write(ADDR_TW_INDEX, entry);
      ring_write(ADDR_TW_DATA, twiddle_mem[entry]);
      ring_write(ADDR_TW_DATA, twiddle_mem[entry + 1]);
      while (ring_tx.size() > 1)
        ring_cycles(1);
      core_cycles(offset);
      reset_everything();
    end
    restart_after_reset_all(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // test=ring
  // ---------------------------------------------------------------------------

  task automatic check_rw_register(logic [9:0] address);
    logic [31:0] value;
    value = $urandom();
    ring_write(address, value);
    expect_register(address, value & register_mask(address));
    ring_write(address, ~value);
    expect_register(address, ~value & register_mask(address));
  endtask

  // A wrong-phase sync pulse raised the given number of clk_ring edges after
  // the edge that presents the data word of a STATUS write clearing
  // sync_error. The clear level rises at the next edge and stays for four
  // clk_ring cycles.
  task automatic sync_error_during_clear(int cycles, bit kept);
    logic [31:0] status;
    ring_drain();
    ring_write(ADDR_STATUS, 32'h1 << ST_SYNC_ERROR);
    while (ring_tx.size() > 1)
      ring_cycles(1);
    ring_cycles(cycles);
    pulse_sync(1'b0, 2);
    ring_cycles(12);
    ring_read(ADDR_STATUS, status);
    if (status[ST_SYNC_ERROR] !== kept)
      fail($sformatf("sync pulse %0d clk_ring cycles after a sync_error clear: STATUS %08h, sync_error %s",
                     cycles, status, kept ? "lost" : "kept"));
    if (status[ST_SYNC_ERROR])
      clear_status_bits(10'd1 << ST_SYNC_ERROR);
  endtask

  task automatic test_ring();
    logic [9:0]  unused [7] = '{10'h006, 10'h00F, 10'h050, 10'h0FF, 10'h100, 10'h2AA, 10'h3FF};
    logic [9:0]  address;
    logic [31:0] previous, readback, status;
    load_case("short");
    power_up();

    // A STATUS bit is set by its first event after reset, with no clear
    // written before it
    pulse_sync(1'b0, 2);
    wait_status_bit(ST_SYNC_ERROR, 1'b1);
    clear_status_bits(10'd1 << ST_SYNC_ERROR);

    // Identification, read-write and unused registers
    expect_register(ADDR_ID, ID_VALUE);
    ring_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h0);
    check_rw_register(ADDR_FLUSH);
    check_rw_register(ADDR_TW_INDEX);
    for (int slot = 0; slot < 8; slot++)
      for (int offset = 0; offset < 8; offset++) begin
        address = ADDR_SLOT + 8 * slot + offset;
        if (offset < 5) begin
          check_rw_register(address);
        end else begin
          ring_write(address, 32'hFFFF_FFFF);
          expect_register(address, 32'h0);
        end
      end
    foreach (unused[i]) begin
      ring_write(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'h0);
    end

    // TWIDDLE_DATA reads 0 and steps TWIDDLE_INDEX modulo 512
    ring_write(ADDR_TW_INDEX, 32'd511);
    ring_write(ADDR_TW_DATA, twiddle_mem[511]);
    expect_register(ADDR_TW_INDEX, 32'd0);
    expect_register(ADDR_TW_DATA, 32'h0);

    // Frames for other nodes and frames already done pass untouched
    address = ADDR_SLOT + 2;
    ring_write(address, 32'h0000_0123);
    void'(ring_frame(make_header(address, 1'b0, 1), 32'h0000_0456));
    void'(ring_frame(make_header(address, 1'b0, 127), 32'h0000_0789));
    void'(ring_frame(make_header(address, 1'b0, 0, 1'b1), 32'h0000_0ABC));
    void'(ring_frame(make_header(ADDR_ID, 1'b1, 3), 32'hDEAD_BEEF));
    void'(ring_frame(make_header(ADDR_ID, 1'b1, 0, 1'b1), 32'hCAFE_F00D));
    expect_register(address, 32'h0000_0123);

    // Data case with the table loaded at back-to-back frame rate
    bring_up();
    expect_register(ADDR_CONTROL, 32'h1, 32'h3);
    start_stream(0, 0);
    wait_output(expected_count / 5, 200.0);

    // Twiddle writes while running are refused, and each refusal sets
    // twiddle_collision again after a clear
    for (int round = 0; round < 2; round++) begin
      int entry = round ? 510 : 0;
      ring_write(ADDR_TW_INDEX, entry);
      ring_write(ADDR_TW_DATA, ~twiddle_mem[entry]);
      ring_write(ADDR_TW_DATA, ~twiddle_mem[entry + 1]);
      wait_status_bit(ST_TW_COLLISION, 1'b1);
      expect_register(ADDR_TW_INDEX, (entry + 2) % 512);
      if (round == 0) begin
        // STATUS bits clear on 1 only
        ring_write(ADDR_STATUS, 32'h0);
        ring_cycles(12);
        expect_register(ADDR_STATUS, 32'h1 << ST_TW_COLLISION, 32'h1 << ST_TW_COLLISION);
      end
      clear_status_bits(10'd1 << ST_TW_COLLISION);
    end

    // Sync pulses outside reset, at two wrong phases
    for (int round = 0; round < 2; round++) begin
      pulse_sync(1'b0, round ? 3 : 1);
      wait_status_bit(ST_SYNC_ERROR, 1'b1);
      clear_status_bits(10'd1 << ST_SYNC_ERROR);
    end

    // A sync error in the fourth clk_ring cycle of its clear level is lost,
    // and one eight cycles after the data word of the clear is kept.
    sync_error_during_clear(4, 1'b0);
    sync_error_during_clear(8, 1'b1);

    // Commit of the same set while symbols are in flight
    send_config();
    commit(1'b1);

    // A descriptor write just behind a commit is either refused and flagged,
    // or taken once the commit has finished
    address = ADDR_SLOT + 8 * 7 + 3;
    for (int gap = 0; gap < 3; gap++) begin
      ring_read(address, previous);
      ring_write(ADDR_CONTROL, 32'h3);
      repeat (gap)
        ring_write(ADDR_ID, 32'h0);
      ring_write(address, ~previous);
      ring_read(address, readback);
      ring_cycles(10);
      ring_read(ADDR_STATUS, status);
      if (status[ST_WRITE_COMMIT] ? (readback !== previous) : (readback !== ~previous))
        fail($sformatf("write behind a commit: STATUS %08h, register %08h before, %08h after",
                       status, previous, readback));
      note($sformatf("descriptor write %0d frames behind a commit: %s", gap,
                     status[ST_WRITE_COMMIT] ? "refused" : "taken"));
      ring_write(ADDR_STATUS, 32'h1 << ST_WRITE_COMMIT);
      ring_write(address, previous);
      commit(1'b1);
    end

    finish_case(400.0);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($urandom(seed));
    note($sformatf("test=%s seed=%0d clk_core %0.5f ns", test_name, seed, core_period_ns));

    case (test_name)
      "workload":      run_plain_case("workload", 0, 0, "ifft_msps");
      "mixed":         run_plain_case("mixed", 0, 0, "mixed_msps");
      "random":        test_random();
      "fullscale":     test_fullscale();
      "errors":        test_errors();
      "lookahead":     test_lookahead();
      "reset_core":    test_reset_core();
      "reset_ring":    test_reset_ring();
      "twiddle_reset": test_twiddle_reset();
      "reset_ul":      test_reset_ul();
      "reset_all":     test_reset_all();
      "ring":          test_ring();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  initial begin
    #1ms;
    fail("watchdog: no verdict after 1 ms of simulated time");
    finish_bench();
  end

endmodule
