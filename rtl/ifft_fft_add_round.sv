// -----------------------------------------------------------------------------
// ifft_fft_add_round.sv   Butterfly add, optional halving, saturation
// -----------------------------------------------------------------------------

module ifft_fft_add_round #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  input  logic             scale,
  output logic [WIDTH-1:0] result,
  output logic             saturated
);

  logic [WIDTH+1:0] a_wide;
  logic [WIDTH+1:0] b_wide;
  logic [WIDTH+1:0] b_operand;
  logic [WIDTH+1:0] carry_in;
  logic [WIDTH+1:0] total;
  logic [WIDTH+1:0] shifted;
  logic [2:0]       top_bits;

  assign a_wide = {{2{a[WIDTH-1]}}, a};
  assign b_wide = {{2{b[WIDTH-1]}}, b};

  // a - b + scale is a + ~b + 1 + scale, so both ones enter as one small
  // constant and the sum needs a single carry-propagate adder.
  assign b_operand = b_wide ^ {(WIDTH+2){subtract}};
  assign carry_in  = {{WIDTH{1'b0}}, subtract & scale, subtract ^ scale};
  assign total     = a_wide + b_operand + carry_in;

  // Halving after the +1 gives the round-half-up of the specification
  assign shifted = scale ? {total[WIDTH+1], total[WIDTH+1:1]} : total;

  // Saturate to WIDTH bits
  assign top_bits  = shifted[WIDTH+1:WIDTH-1];
  assign saturated = (top_bits != 3'b000) && (top_bits != 3'b111);
  assign result    = saturated ? {shifted[WIDTH+1], {(WIDTH-1){~shifted[WIDTH+1]}}}
                               : shifted[WIDTH-1:0];

endmodule
