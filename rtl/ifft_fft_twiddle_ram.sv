// -----------------------------------------------------------------------------
// ifft_fft_twiddle_ram.sv   W4096 and W2048 twiddles from the RAM
// -----------------------------------------------------------------------------

module ifft_fft_twiddle_ram #(
  parameter int LAG = 1050
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic [59:0] segment_table,
  input  logic [1:0]  core_phase,
  input  logic        adv_next,
  input  logic        ifft_advance,
  input  logic        run_core,
  input  logic        fft_busy,
  input  logic        tw_req,
  input  logic        ring_rst,
  input  logic [7:0]  tw_addr,
  input  logic [63:0] tw_data,
  input  logic        collision_clear,
  output logic        twiddle_collision,
  output logic        ram_enable,
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,
  output logic [15:0] twiddle_cos,
  output logic [15:0] twiddle_sin,
  output logic        twiddle_real
);

  localparam logic [12:0] COUNT_START = 13'((8192 - (LAG - 4) % 8192) % 8192);
  localparam logic [15:0] OCTANT_CONSTANT = 16'd11585;

  // ---------------------------------------------------------------------------
  // Angle of the element four cycles ahead
  // ---------------------------------------------------------------------------

  logic [12:0] count_q;
  logic [2:0]  entry;
  logic [11:0] position;
  logic [9:0]  offset;
  logic [11:0] exponent;
  logic [11:0] angle;
  logic [9:0]  residue;
  logic        fold;
  logic [9:0]  octant;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_q <= COUNT_START;
    end else begin
      count_q <= count_q + 13'd1;
    end
  end

  // {real, half, size} of the element's segment
  assign entry    = segment_table[15*count_q[12:11] + 12 +: 3];
  assign position = {entry[1], count_q[10:0]};
  assign offset   = position[9:0];

  // 4,096 points: m = rev2(q) k with q = p[11:10]. 2,048 points: m = 2 q k
  // with q = p[10], the even entries of the same table.
  always_comb begin
    if (entry[0]) begin
      case (position[11:10])
        2'd0:    exponent = '0;
        2'd1:    exponent = {1'b0, offset, 1'b0};
        2'd2:    exponent = {2'b00, offset};
        default: exponent = {1'b0, offset, 1'b0} + {2'b00, offset};
      endcase
    end else begin
      exponent = position[10] ? {1'b0, offset, 1'b0} : '0;
    end
  end

  assign angle  = exponent;
  assign residue = angle[9:0];
  assign fold   = residue > 10'd512;
  assign octant = fold ? 10'(11'd1024 - {1'b0, residue}) : residue;

  // Stage A1 holds the next read, A0 the read whose data the next advancing
  // cycle uses.
  logic [7:0] address_1_q;
  logic       select_1_q;
  logic       constant_1_q;
  logic [1:0] quadrant_1_q;
  logic       fold_1_q;
  logic       real_1_q;
  logic [7:0] address_0_q;
  logic       select_0_q;
  logic       constant_0_q;
  logic [1:0] quadrant_0_q;
  logic       fold_0_q;
  logic       real_0_q;

  always_ff @(posedge gated_clk) begin
    address_1_q  <= octant[8:1];
    select_1_q   <= octant[0];
    constant_1_q <= octant[9];
    quadrant_1_q <= angle[11:10];
    fold_1_q     <= fold;
    address_0_q  <= address_1_q;
    select_0_q   <= select_1_q;
    constant_0_q <= constant_1_q;
    quadrant_0_q <= quadrant_1_q;
    fold_0_q     <= fold_1_q;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      real_1_q <= 1'b0;
      real_0_q <= 1'b0;
    end else begin
      real_1_q <= entry[2];
      real_0_q <= real_1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring write request
  // ---------------------------------------------------------------------------

  // The synchronizer and the edge register keep running through a core
  // reset, so a table load during reset is not lost.
  logic request_sync;
  logic request_seen_q;
  logic request;
  logic accept;
  logic write_q;

  ifft_sync_bit u_tw_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (tw_req),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen_q <= request_sync;
  end

  // Ring reset mask
  // Ring reset clears tw_req one clk_ring cycle after ring_rst rises. The
  // mask follows ring_rst two flops behind the toggle's edge register, so a
  // toggle made at the edge at which ring_rst rises is still taken, and the
  // clear and the release are not.
  logic ring_rst_sync;
  logic ring_rst_late_q;
  logic request_mask_q;

  ifft_sync_bit u_ring_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  always_ff @(posedge clk) begin
    ring_rst_late_q <= ring_rst_sync;
  end

  always_ff @(posedge clk) begin
    request_mask_q <= ring_rst_late_q;
  end

  assign request = (request_sync ^ request_seen_q) & ~request_mask_q;
  assign accept  = rst | (~run_core & ~fft_busy);

  always_ff @(posedge clk) begin
    write_q <= request & accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_collision <= 1'b0;
    end else if (collision_clear) begin
      twiddle_collision <= 1'b0;
    end else if (request & ~accept) begin
      twiddle_collision <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // RAM port
  // ---------------------------------------------------------------------------

  // The RAM runs on the free clock for the ring writes, and its read data is
  // lost one cycle after the read when the enable is low. In the last cycle
  // of a stall the A0 read is therefore repeated, so the data is present when
  // the pipeline moves again. A ring write wins the port, which only disturbs
  // elements of fillers because writes are refused while a symbol is inside.
  logic refresh;

  assign refresh          = ~ifft_advance & adv_next & (core_phase == 2'd3);
  assign ram_enable       = write_q | ifft_advance | refresh;
  assign ram_write_enable = write_q;
  assign ram_address      = write_q ? tw_addr : (ifft_advance ? address_1_q : address_0_q);
  assign ram_write_data   = tw_data;

  // ---------------------------------------------------------------------------
  // Entry select and octant swap
  // ---------------------------------------------------------------------------

  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [15:0] cos_2_q;
  logic [15:0] sin_2_q;
  logic [1:0]  quadrant_2_q;
  logic        real_2_q;

  always_comb begin
    if (constant_0_q) begin
      table_cos = OCTANT_CONSTANT;
      table_sin = OCTANT_CONSTANT;
    end else if (select_0_q) begin
      table_cos = ram_read_data[47:32];
      table_sin = ram_read_data[63:48];
    end else begin
      table_cos = ram_read_data[15:0];
      table_sin = ram_read_data[31:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    cos_2_q      <= fold_0_q ? table_sin : table_cos;
    sin_2_q      <= fold_0_q ? table_cos : table_sin;
    quadrant_2_q <= quadrant_0_q;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      real_2_q <= 1'b0;
    end else begin
      real_2_q <= real_0_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Quadrant
  // ---------------------------------------------------------------------------

  ifft_fft_quadrant u_quadrant (
    .clk          (gated_clk),
    .rst          (rst),
    .quadrant     (quadrant_2_q),
    .octant_cos   (cos_2_q),
    .octant_sin   (sin_2_q),
    .octant_real  (real_2_q),
    .twiddle_cos  (twiddle_cos),
    .twiddle_sin  (twiddle_sin),
    .twiddle_real (twiddle_real)
  );

endmodule
