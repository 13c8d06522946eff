// -----------------------------------------------------------------------------
// ifft_fft_stage.sv   Radix-2 delay-feedback butterfly stage
// -----------------------------------------------------------------------------

module ifft_fft_stage #(
  parameter int WIDTH = 16,
  parameter int STAGE = 1,
  parameter int LAG   = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [59:0]          segment_table,
  input  logic [2*WIDTH-1:0]   in_sample,
  input  logic [2*WIDTH-1:0]   delay_out,
  output logic [2*WIDTH-1:0]   delay_in,
  output logic [2*WIDTH-1:0]   out_sample,
  output logic                 saturated
);

  // ---------------------------------------------------------------------------
  // Control, one cycle ahead of the data
  // ---------------------------------------------------------------------------

  // count_q runs one element ahead of in_sample, so its reset value is the
  // element index -(LAG - 1) modulo four segments.
  localparam logic [12:0] COUNT_START = 13'((8192 - (LAG - 1) % 8192) % 8192);

  logic [12:0] count_q;
  logic [14:0] entry;
  logic [11:0] position;
  logic        rotate_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= COUNT_START;
    end else begin
      count_q <= count_q + 13'd1;
    end
  end

  assign entry    = segment_table[15*count_q[12:11] +: 15];
  assign position = {entry[13], count_q[10:0]};

  // Only the second stage of a pair turns its lower quarter by +j
  if (STAGE % 2 == 0) begin : g_rotate
    assign rotate_next = position[STAGE-2];
  end else begin : g_no_rotate
    assign rotate_next = 1'b0;
  end

  // A 2,048-point symbol has half = 0, so stage 12 never combines it and
  // passes it through as a plain delay.
  logic butterfly_q;
  logic rotate_q;
  logic scale_q;
  logic real_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_q <= 1'b0;
      rotate_q    <= 1'b0;
      scale_q     <= 1'b0;
      real_q      <= 1'b0;
    end else begin
      butterfly_q <= position[STAGE-1];
      rotate_q    <= rotate_next;
      scale_q     <= entry[STAGE-1];
      real_q      <= entry[14];
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] x_real;
  logic [WIDTH-1:0] x_imaginary;
  logic [WIDTH-1:0] b_real;
  logic [WIDTH-1:0] b_imaginary;

  assign x_real      = delay_out[WIDTH-1:0];
  assign x_imaginary = delay_out[2*WIDTH-1:WIDTH];

  // y * j = (-y_imaginary, y_real), so the rotation swaps the parts and
  // turns the real add into a subtract.
  assign b_real      = rotate_q ? in_sample[2*WIDTH-1:WIDTH] : in_sample[WIDTH-1:0];
  assign b_imaginary = rotate_q ? in_sample[WIDTH-1:0] : in_sample[2*WIDTH-1:WIDTH];

  logic [WIDTH-1:0] sum_real;
  logic [WIDTH-1:0] sum_imaginary;
  logic [WIDTH-1:0] difference_real;
  logic [WIDTH-1:0] difference_imaginary;
  logic [3:0]       clipped;

  ifft_fft_add_round #(
    .WIDTH (WIDTH)
  ) u_sum_real (
    .a         (x_real),
    .b         (b_real),
    .subtract  (rotate_q),
    .scale     (scale_q),
    .result    (sum_real),
    .saturated (clipped[0])
  );

  ifft_fft_add_round #(
    .WIDTH (WIDTH)
  ) u_sum_imaginary (
    .a         (x_imaginary),
    .b         (b_imaginary),
    .subtract  (1'b0),
    .scale     (scale_q),
    .result    (sum_imaginary),
    .saturated (clipped[1])
  );

  ifft_fft_add_round #(
    .WIDTH (WIDTH)
  ) u_difference_real (
    .a         (x_real),
    .b         (b_real),
    .subtract  (~rotate_q),
    .scale     (scale_q),
    .result    (difference_real),
    .saturated (clipped[2])
  );

  ifft_fft_add_round #(
    .WIDTH (WIDTH)
  ) u_difference_imaginary (
    .a         (x_imaginary),
    .b         (b_imaginary),
    .subtract  (1'b1),
    .scale     (scale_q),
    .result    (difference_imaginary),
    .saturated (clipped[3])
  );

  // ---------------------------------------------------------------------------
  // Delay feedback and output
  // ---------------------------------------------------------------------------

  assign delay_in = butterfly_q ? {difference_imaginary, difference_real} : in_sample;

  always_ff @(posedge clk) begin
    out_sample <= butterfly_q ? {sum_imaginary, sum_real} : delay_out;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= butterfly_q & real_q & (|clipped);
    end
  end

endmodule
